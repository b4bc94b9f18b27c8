.. ===========================================================================
.. tile_p1.rst : first tile layout to GDS
.. ===========================================================================

=================================
Run tile-p1: First Tile to GDS
=================================

The tile RTL at OBJECTS = 3 was synthesized at SS (30,243 cells, 5,239
registers) and taken through every stage with four threads. The core was
sized from this synthesis for 58% utilization, 70.1 x 124.2 um.

The stage results are listed below (slow and fast corners in one session,
final on extracted parasitics).

============== ======= ===== ====== ============
Stage          WNS ps  TNS   Hold   Utilization
============== ======= ===== ====== ============
global place   -12.3   -46.7 -3.2
repair         +28.0   0     -3.9   56.1%
clock tree     +18.2   0     +20.0  58%
global route   +14.2   0     +18.9  58%
final          +46.3   0     +0.5   57.5%
============== ======= ===== ====== ============

The worst placed path ran from a coverage register of slot 0 into the
compositor product of stage 9: 35 cell stages in 845 ps, all logic. At the
final stage it starts at the scale register of slot 0 and ends in the
evaluator's stage 7 term. The cell mix at final is 64.7% RVT, 25.1% LVT and
10.3% SLVT, against the specification's limit of 35% SLVT.

Hold was the tight figure. A hold margin of 25 ps with a 25 ps skew bound
missed by 0.1 ps on a scan path between the free-running tree and a gated
table bank, and 30 ps added 4,151 hold buffers. The run keeps 20 ps with a
15 ps skew bound (1,146 buffers).

The fast RVT views of XOR2 and XNOR2 group their arcs unlike the slow ones,
so the timer dropped those arcs at the fast corner; the RVT flavours of both
are barred from synthesis and layout.
