.. ===========================================================================
.. top_p2.rst : top routed to GDS
.. ===========================================================================

=================================
Run top-p2: Top Routed to GDS
=================================

With the reworked RTL (39,801 cells at placement), the real routed tile
views, and the scan and SRAM-clock fixes, the top was taken to a routed GDS
with four threads. The figures are the flow's own extraction; no sign-off
run was made on this database.

============= ======== ====== ======= ========= ===== ==========
Stage         WNS ps   TNS ps Hold ps Overflow  DRC   Own cells
============= ======== ====== ======= ========= ===== ==========
global place  -100.6   -827.4 -61.8                   39,801
repair        +53.5    0      -53.7                   47,940
cts           +20.3    0      +9.9                    52,575
global route  -12.0    -15.5  -12.3   0               67,629
final         +7.4     0      +1.7            0       67,629
============= ======== ====== ======= ========= ===== ==========

The final worst path is the loader's motion adder (11 adder levels, about
730 ps of logic) with a capture clock 51 ps early. Two weaknesses remain for
sign-off: the register latency reaches about 700 ps with port registers up
to 77 ps from the mean arrival, and hold repair added 7,527 buffers (3,945 on
scan inputs between gated and free clock branches, 1,040 on SRAM inputs).
An earlier route of this run read -49 ps of hold at the fast corner because
the final stage read parasitics for the slow corner alone; the stage now
reads them per corner.

The outline is 651.2 x 325.6 um (aspect 2.000), larger than the plan's
592 x 296 um, because the tile's own floorplan came out at 72.3 x 126.4 um.
Chains 0 to 63 hold 1,377 flops, 64 to 70 hold 1,371 or 1,372, and chain 71
holds the 86 ring flops.
