.. ===========================================================================
.. top_p1.rst : first placement of the top
.. ===========================================================================

===================================
Run top-p1: First Top Placement
===================================

The first top RTL (45,998 cells, 12,691 flops at synthesis) was placed with
stand-in views written from the placed tile, four threads, through the clock
tree. The headline figures came from scan paths, which the layout mode timed
at 941 ps, so the functional endpoints are listed apart.

============ ========= ========== =========== ===============
Stage        WNS ps    TNS ps     Functional  Functional WNS
============ ========= ========== =========== ===============
global place -785.3    -3,752,787
repair       -689.3    -3,272,904 255 failing -326.1
cts          -666.8    -3,269,930 241 failing -320.3
============ ========= ========== =========== ===============

The worst functional paths were the 3 x 3 gamut products (-200 to -400 ps),
which fit in no single cycle, and the register-file read mux (-200 ps). The
scan paths failed because scan_en reaches 12,707 pins from one north-edge
pin (1.1 to 1.3 ns) and repair kept rebuilding its tree for a limit that no
sign-off mode has.

The fixes that followed were a four-stage gamut unit with nibble partial
products, registered one-hot register decode, the shift budget for scan
ports in the layout mode alone, and top flops appended to the tile chains,
since seven pixel chains of 1,500 could not hold 12,691 flops.
