.. ===========================================================================
.. release_1_2.rst : release 1.2, power recovery at both levels
.. ===========================================================================

==================================================
Run rel-1: Release 1.2, Power Recovery
==================================================

1 Run
=====

Release 1.2 lowers power at the targets of release 1.1 (HDR Moving-Pattern
Renderer Specification, section 13). Run rel-1 is one ``make signoff
RUN=rel-1 SIGNOFF_FLAGS=--release`` from a fresh clone of commit 02f58d3,
with ``build/`` a link to an empty folder and four threads. It synthesized
and laid out both levels from ``rtl/``, ran both sign-offs with the release
bars and the power goals, every project check and the hand-off, and every
step passed unaided. The verdict lines were::

    SIGNOFF PASS render_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS render_top: 31 passed; not applicable: frozen, antenna,
    rebuilt

The steps and their wall times are listed below.

=================================== =========== ==================================================
Step                                Wall time   Result
=================================== =========== ==================================================
tile synthesis to GDS, tile         8 min 51 s  SIGNOFF PASS, 28 checks, power goal 6.946 mW
sign-off, release bars
top synthesis to GDS, top sign-off, 38 min 45 s SIGNOFF PASS, 31 checks, power goals 155.381 and
release bars                                    11.167 mW
reset simulation, floorplan checks  under 1 min pass, and each bad case fails
scan shift, both levels             under 1 min 8 of 8 and 72 of 72 chains, bad cases fail
stage table, targets, flat timing   under 2 min worst stage +36.2 ps, 19 of 19 targets, flat
                                                func setup +29.9 ps, hold +7.9 ps
tile power, latency, cells by unit  under 1 min 111.14 mW over 16 tiles, 24 cycles, 36,487 cells
power report                        8 min 9 s   both levels, classes add up to power_mw
flow against sign-off               53 s        both levels
enable proofs and their bad cases   7 min 12 s  6 of 6 jobs pass, 7 of 7 faults caught
view checks and hand-off            15 s        23 files
=================================== =========== ==================================================

The whole run took 67 min 50 s.

.. image:: ../doc/layout_tile.png
   :width: 160px
   :alt: routed layout of render_tile, run rel-1

.. image:: ../doc/layout_top.png
   :width: 480px
   :alt: routed layout of render_top, run rel-1

The run draws no picture. Both were drawn from its build after it, with
``make picture-render_tile picture-render_top``.

The run before it, reh-1, was the same ``make signoff`` with ``--record``
from a fresh clone of commit a7ee5f8. It wrote the record of figures
(runs/signoff.csv) and found the six project steps that failed (section 6).
The layouts of rel-1 equal those of reh-1 byte for byte.

2 Power
=======

Power is the sign-off command's own, at TT on the workload of the locked
benches: the tile bench's workload run for the tile, and the top bench's
for the top, which counts each tile at its own run's power. The split by
class comes from ``make power-report``, whose full tables are kept in
runs/ (power_eco_1_tile.rst and power_eco_1_top.rst for release 1.1,
power_rel_1_tile.rst and power_rel_1_top.rst for this run). The register
clock pins are split from the registers' data side by a second power run
with every register pin but the clock held still.

The tile's power by class is listed below.

================================ ============= ============= ==========
Class                            eco-1 (1.1)   rel-1 (1.2)   Change
================================ ============= ============= ==========
clock buffers                    2.079 mW      1.337 mW      -0.742 mW
clock gates                      0.003 mW      0.021 mW      +0.018 mW
register clock pins              3.722 mW      2.977 mW      -0.745 mW
registers, data side             0.900 mW      0.886 mW      -0.014 mW
combinational logic              1.775 mW      1.724 mW      -0.051 mW
total (power_mw)                 8.479 mW      6.946 mW      -1.533 mW (-18.1%)
clock gates, count               5             21
clock buffers, count             222           215
registers behind a gate          2,290         3,050
================================ ============= ============= ==========

The evaluators carry the saving among the tile's units: each slot's
evaluator fell from 0.82 to 0.89 mW to 0.59 to 0.66 mW, with 240 of its 511
registers behind gates. The compositor (1.86 mW), the three curve channels
(0.50 mW each) and the tables (0.22 mW) are as they were, since their data
change on every pixel of the workload.

The top's own cells by class are listed below, and the block beside them.

================================ ============= ============= ==========
Class                            eco-1 (1.1)   rel-1 (1.2)   Change
================================ ============= ============= ==========
clock buffers                    6.664 mW      4.439 mW      -2.225 mW
clock gates                      0.173 mW      0.262 mW      +0.089 mW
register clock pins              10.877 mW     4.796 mW      -6.081 mW
registers, data side             0.460 mW      0.168 mW      -0.292 mW
combinational logic              2.749 mW      1.503 mW      -1.246 mW
own cells (power_mw less macros) 20.922 mW     11.167 mW     -9.755 mW (-46.6%)
sixteen tiles                    135.667 mW    111.138 mW    -24.529 mW
SRAMs                            33.077 mW     33.077 mW     0
block (power_mw)                 189.666 mW    155.381 mW    -34.285 mW (-18.1%)
clock gates, count               240           381
registers behind a gate          5,420         10,482
================================ ============= ============= ==========

By unit, the table loaders fell from 4.29 to 1.39 mW, the tile feed from
3.15 to 1.43 mW and the gamut matrix from 2.54 to 0.13 mW. The output and
strip registers (0.77 and 0.76 mW), the register files' ungated part, the
mark delay and the raster are as they were. The SRAMs' share is the sign-off
command's sum of their Liberty power and the fixed values of the locked
limits, both estimates.

Of the registers still clocked on every edge, 3,375 of 3,498 at the top see
their data change in under 1% of the workload's cycles (4.35 mW), most of
them in the tile feed, the output and strip registers and the table
loaders' ungated part. These follow the raster on every clock during active
lines, and the top workload is mostly blanking. The record of release 1.1
and this run's full tables give them by unit.

The clock network, register clock pins included, costs 0.68 uW a register
at the top and 0.83 uW at the tile, against 1.27 and 1.11 uW in release
1.1. Its floor, with no wire, no
gates and no buffer inputs, is the registers' own clock-pin power plus their
pin switching driven at the present tree's rate: 6.43 mW at the top against
9.50 mW of clock network, and 3.86 mW at the tile against 4.34 mW. Most of
the rest is wire (6.19 pF of the top's 15.99 pF of clock net capacitance,
0.99 of the tile's 3.74 pF).

3 Measures
==========

Each measure was judged alone on the sign-off command's power check of a
routed layout (``signoff run ... --only power``), on the workload of the
locked benches, before measures were combined. The tile routes in about two
minutes, so its measures were judged routed rather than at global routing.
The runs are listed below with the tile's power and its clock network's
share, or the top's own cells. Setup and hold are sign-off's where the run
timed them and the flow's final figures otherwise.

=========== ================================================ ========== ========== =======================
Run         Tile measure                                     Power      Clock      Slack
=========== ================================================ ========== ========== =======================
eco-1       release 1.1: BUFx12 tree, five table gates       8.479 mW   2.082 mW   +24.4 / +14.6 ps
pw-c1       tree: BUFx4 and BUFx8 leaves, clusters of 24     8.166 mW   1.785 mW   flow +16.7 / +16.8 ps
            within 30 um
pw-c2       tree: BUFx3, BUFx4 and BUFx8, 30 within 40 um    8.077 mW   1.667 mW   flow +13.8 / +13.2 ps
pw-c3       tree: BUFx4 and BUFx8, 40 within 50 um           8.008 mW   1.586 mW   flow +14.3 / +15.1 ps
pw-c4       tree: BUFx4 and BUFx8, 60 within 60 um           7.750 mW   1.357 mW   +21 / +13 ps
pw-c5       tree: BUFx4 and BUFx8, 80 within 80 um           7.834 mW   1.400 mW   +19 / +15 ps
pw-r1       RTL enables (y side, band end, scale product,    7.766 mW   2.126 mW   flow +17.6 / +15.5 ps
            table bus) with synthesis's own gate split
            (133 gates of 5 or 6 bits), stock tree
pw-t1       pw-r1 with the tree of pw-c4                     7.665 mW   1.969 mW   +25.5 / +17.3 ps
pw-t2       pw-t1 with one gate per enable (16 gates)        6.847 mW   1.231 mW   +21.3 / +15.0 ps
pw-t3       pw-t2 with 10 ps of setup margin in repair       6.916 mW   1.230 mW   +38.4 / +14.7 ps
=========== ================================================ ========== ========== =======================

The tree alone saved 0.73 mW (pw-c4) and the enables alone 0.71 mW (pw-r1).
Together they saved only 0.81 mW (pw-t1), because the 133 small gates each
took a tree of their own: the clock network rose to 1.97 mW with 138 gates
and 221 buffers. With one gate per enable (pw-t2) the two measures saved
1.63 mW. Clusters of 80 (pw-c5) were worse than 60, because the builder
needed more BUFx8 leaves to drive them. The 10 ps setup margin (pw-t3) cost
0.07 mW and bought 17 ps of setup slack.

=========== ================================================ ========== ========== =======================
Run         Top measure                                      Own cells  Clock      Slack
=========== ================================================ ========== ========== =======================
eco-1       release 1.1: gates in the register files only    20.922 mW  6.837 mW   +0.9 / +0.3 ps
pw-g1       synthesis gates the RTL's enables (485 gates,    19.100 mW  8.176 mW   n/a
            2,714 bits), release 1.1 RTL
pw-g2       pw-g1 with the gamut and table-bus enables       13.492 mW  7.068 mW   flow +33.9 / +6.5 ps
            (886 gates, 5,062 bits)
pw-g3       pw-g2 with clusters of 60 within 60 um           13.012 mW  6.567 mW   +7.4 / +3.2 ps; flow
                                                                                   -3.3 / +1.7 ps
=========== ================================================ ========== ========== =======================

Gating the RTL's existing enables (pw-g1) saved 3.05 mW in the registers
and cost 1.34 mW in the tree and its gates. The gamut matrix's and the table
bus's enables saved another 5.6 mW. Larger clusters at the top (pw-g3)
saved 0.48 mW more, but took 37 ps of the flow's setup slack, so the top's
tree keeps its settings. The top runs pw-g1 to pw-g3 were judged on the
top's own cells alone, with the tile of run pw-r1.

The measures that were weighed and not taken are listed in the
Specification, section 13.3.

4 Figures beside Releases 1.0 and 1.1
=====================================

The main figures of both levels are listed below. Slack and skew are the
sign-off command's, insertion delay and SLVT share the project's target
measurements, and the flat timing links both levels with each tile's own
parasitics.

========================= ============== ============== ============== =================
Figure                    clean-2 (1.0)  eco-1 (1.1)    rel-1 (1.2)    Note
========================= ============== ============== ============== =================
tile setup, SS            +24.4 ps       +24.4 ps       +36.5 ps
tile hold, FF             +14.6 ps       +14.6 ps       +15.6 ps
tile port skew            4.8 ps         4.8 ps         11.6 ps
tile clock skew           n/a            n/a            19.0 ps        sign-off
tile insertion, SS        229.7-242.9 ps 229.7-242.9 ps 235.8-256.3 ps
tile IR drop              0.68%          0.68%          0.48%
tile utilization          58.2%          58.2%          57.9%          58% +/- 1
tile SLVT cells           8.7%           8.8%           7.8%
tile cells at synthesis   31,172         31,172         30,808
top setup, SS             +18.9 ps       +0.9 ps        +30.2 ps
top hold, FF              +1.3 ps        +0.3 ps        +10.4 ps
top port skew             35.1 ps        35.9 ps        28.0 ps        limit 47 ps
top insertion, SS         465.4-593.9 ps n/a            585.4-680.4 ps
top pix_clk skew, SS      128.5 ps       n/a            95.0 ps        target script
ring_clk insertion, SS    195.9-198.2 ps n/a            261.1-292.2 ps
top IR drop               1.36%          1.36%          1.12%
top SLVT cells            n/a            7.0%           6.9%
top cells at synthesis    39,797         39,494         36,487
flat timing, func         +19.0 / +1.3   +0.3 / +0.3    +29.9 / +7.9   setup SS / hold FF
========================= ============== ============== ============== =================

Both levels close wider than release 1.0 in setup and hold, so no margin
was traded for power. The top's insertion delay grew by about 90 ps,
because every gated register now sits behind an ICGx1 and a tree of its
own; the tiles' own insertion enters it through their Liberty views. The
ring clock now reaches most of its registers through gates as well.

5 Flow against Sign-off
=======================

``make correlate`` sets the layout flow's extraction, slack and power of
each level's final layout against sign-off's. The flow's final extraction
runs in the router, and sign-off's is its own. Per layer, the flow reads M2
about 21% higher than sign-off and the other layers within 6%. The
estimates that placement and global routing use (the platform's
``set_layer_rc``) read the wire resistance of M2 to M4 1.13 to 1.55 times
the extraction rules', and M3 capacitance at the top 1.85 times.

=========================== ============== ============== ============== ==============
Figure                      tile flow      tile sign-off  top flow       top sign-off
=========================== ============== ============== ============== ==============
wire capacitance, all nets  25.04 pF       22.62 pF       157.66 pF      148.89 pF
per net C, median (p5-p95)  1.156 (1.047-1.484) x         1.144 (1.001-1.540) x
--------------------------- ----------------------------- -----------------------------
per net R, median           0.979 x                       0.982 x
--------------------------- ----------------------------- -----------------------------
worst setup                 +29.0 ps       +36.5 ps       +31.5 ps       +30.2 ps
worst hold                  +16.8 ps       +15.6 ps       +2.6 ps        +10.4 ps
power, own cells            7.110 mW       6.946 mW       35.26 mW       35.04 mW
=========================== ============== ============== ============== ==============

The flow predicts sign-off's power within 2.4% at the tile and 0.6% at the
top (its cells and views, the tiles counted by their Liberty power), and
its setup within 8 ps, on the pessimistic side at the tile. The top's hold
reads 7.8 ps worse in the flow than at sign-off, so the flow's hold margin
is kept. The release 1.1 change order's own estimate (-0.0 ps against
sign-off's -166 ps) is not explained by unit values, since the estimate's
total capacitance is near sign-off's at both levels; no change order ran
here.

6 What Failed on the Way
========================

- Judged alone, the tile's tree and the RTL enables each saved about
  0.7 mW, and together only 0.81 mW, because synthesis split each enable
  into gates of five or six bits (pw-t1). One gate per enable fixed it.
- The bounded check of the evaluator against release 1.1 found the first
  band-end enable wrong at a kind change (review finding N), fixed in
  commit f63480b. The first proofs of the evaluator and of the table bus
  ran into the solver's limits on the multipliers. The evaluator's proof
  now cuts the products, the table bus's property was reduced to one copy,
  and two co-simulations were added. The evaluator's proof from an
  arbitrary start state is still undecided and is not claimed.
- The top's first layout with gates (run pw-s1) missed hold at FF by 0.9 ps
  at sign-off on two scan hops into gated table-loader branches, from
  ``motion_delta[4]`` to ``working[225]`` of port 3's table loader. The
  top's hold margin before routing went from 10 to 25 ps. The tile's whole
  sign-off of run pw-t2 failed only the record, whose figures it moved.
- A first rehearsal asked for ``--release --record`` together, which the
  sign-off command refuses (the record is written in a run of its own).
- Rehearsal reh-1 passed both sign-offs, and six project steps failed: the
  top's scan shift and its bad case (the chain report stated the planned
  tile chain length), the chain-report bad case, the stage table, the cell
  count by unit and the power report. All six were mended in commit
  af34504 without a change to the layouts.
