.. ===========================================================================
.. top_s4.rst : top sign-off pass
.. ===========================================================================

==============================
Run top-s4: Top Signed Off
==============================

The routed top of run top-s3 (commit 8da4b14's layout, unchanged) was given
to the sign-off command with every check and --record, after the scan
inputs were listed as static crossings in the func mode (37 min 14 s). The
tile of run tile-s2 entered it as a hardened block. The verdict line was::

    SIGNOFF PASS render_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The main figures of the top's runs are listed below.

=================== ========== ========== =========== ===========
Figure              top-s1     top-s2     top-s3      top-s4
=================== ========== ========== =========== ===========
setup slack (SS)    not run    +32.6 ps   passed      +18.9 ps
hold slack (FF)     not run    +4.3 ps    passed      +1.3 ps
port skew           not run    passed     passed      35.1 ps
clock slew (TT)     not run    passed     passed      32.3 ps
IR drop             not run    2.27% VDD  passed      1.36%
DRC (judged rules)  596        0          not run     0
crossings           not run    not run    64 unlisted passed
mutants             baseline   not run    passed      passed
verdict             FAIL       FAIL       stopped     PASS
=================== ========== ========== =========== ===========

Power on the workload was 189.6 mW, of which 168.7 mW are the sixteen
tiles at their own run's 8.48 mW and the SRAMs at their locked figures. The
project's tile power check reads 135.66 mW for the tiles in the top's run
against 16 times the tile's own 8.479 mW, so the top's IR run carried every
tile (second review case S1). Logic cells were 39,781 against sign-off's bar
of 51,000; the whole design holds 538,405 cells. DRC ran on 436 of 2,178
windows and found only the 269,082 markers of the 14 rules that stock
blocks also break. The SRAMs' power and timing views are typical only, so
their figures are estimates.
