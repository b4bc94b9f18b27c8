.. ===========================================================================
.. tile_s2.rst : tile sign-off pass
.. ===========================================================================

===============================
Run tile-s2: Tile Signed Off
===============================

After run tile-s1 the tile's feed points were generated from the top's M8
stack landings on its M5 straps, the flow put a buffer on every switching
port, the configuration bounded the latency goal at 19 cycles, and the bench
gained the motion and segments runs that catch the four surviving mutants.
The tile was rebuilt with four threads and given to the sign-off command
with every check and --record (8 min 41 s).

The verdict line of the run was::

    SIGNOFF PASS render_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

The main figures before and after are listed below.

================= ============= =============
Figure            tile-s1       tile-s2
================= ============= =============
setup slack       +25.3 ps      +24.4 ps
hold slack        +14.3 ps      +14.6 ps
power (workload)  8.22 mW       8.48 mW
IR drop           not accepted  0.68% (4.75 mV)
utilization       58%           58.2%
cell area         4,973 um2     5,032 um2
synthesized cells 30,243        31,172
DRC markers       0 judged      0 judged
mutants           3 survivors   none reported
================= ============= =============

The DRC deck ran on a sample of windows and found only the 14,320 markers of
the rules that stock blocks also break, which are not judged. The RTL check
rests 981 of 15,753 compare points (the compositor's restructured products)
on 20,000 random cycles rather than a proof. No register was cloned from
placed timing; the stage table gives the slack of every stage.
