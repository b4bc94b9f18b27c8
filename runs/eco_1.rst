.. ===========================================================================
.. eco_1.rst : release 1.1, the HOLD change order on the routed 1.0 top
.. ===========================================================================

=======================================================
Run eco-1: Release 1.1, HOLD by a Functional ECO
=======================================================

1 Run
=====

Release 1.1 adds HOLD, bit 1 of each port's CONTROL register, by an
engineering change order on the routed top of release 1.0 (HDR
Moving-Pattern Renderer Specification, section 12). Run eco-1 is one
``make signoff RUN=eco-1 SIGNOFF_FLAGS=--release`` from a fresh clone of
commit fa226e2, with ``build/`` a link to an empty folder and four threads.
It rebuilt the tile and the 1.0 top from their frozen sources, made the
change order and its repair round, ran both sign-offs with the release bars
and every project check, and collected the hand-off. Later commits change
documents alone. The verdict lines were::

    SIGNOFF PASS render_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS render_top: 32 passed; not applicable: antenna, rebuilt

The steps and their wall times are listed below.

Every project check passed. The last step, the hand-off, failed: the
manifest script took the top's GDS that sign-off read from a path ending in
``render_top/final.gds``, and release 1.1's lies in
``render_top/eco/repair``. The script was mended (commit 666dc7d), the
clone was brought to that commit, and ``make handoff RUN=eco-1`` passed on
eco-1's build in 7 s, with every GDS the one that sign-off read. The steps
and their wall times are listed below, read from the log and the build's
file times. The machine ran a CI run and a second sign-off beside it.

=================================== =========== ==================================================
Step                                Wall time   Result
=================================== =========== ==================================================
tile synthesis to GDS and views     1 min 23 s  built
tile sign-off, release bars         14 min 45 s SIGNOFF PASS
1.0 top synthesis to GDS            about 5 min built, the frozen start
sign-off extraction of the 1.0 top  12 min 23 s parasitics for the ECO
synthesis of the change and plan    under 1 min 108 endpoints, 509 cone cells
ECO stage                           2 min 41 s  routed, the whole-layout check clean
ECO final and GDS                   42 s        built
sign-off extraction of the ECO      10 min 54 s parasitics for the repair round
repair round                        1 min 18 s  routed, the whole-layout check clean
final, views and GDS                58 s        built
top sign-off, release bars          45 min 27 s SIGNOFF PASS
project checks and bad cases        5 min 36 s  all pass, the hand-off as above
=================================== =========== ==================================================

The project checks' results were: reset simulation; both floorplan checks
with their bad cases (the top's traces all 72 chains); scan shift 8 of 8
tile chains and 72 of 72 top chains, with the new flops; stage table (no
clone); targets 19 of 19 (SLVT tile 8.8%, top 7.0%); flat timing in both
modes and corners (func setup +0.3 ps at SS and hold +0.3 ps at FF, shift
setup +488.3 ps); tile power 135.66 mW over 16 tiles; latency 24 cycles on
every lane and group; cells by unit; view checks; and every bad case,
``scan-report-bad`` among them.

2 Change
========

The plan (``build/render_top/eco/reports/plan.rpt``) compared 17,154
endpoints of the patched RTL with the 17,146 of release 1.0, elaborated
without optimization. The changed ones are listed below.

======================================= ===== ==============================================
Registers                               Count Change
======================================= ===== ==============================================
g_port[*].u_table_loader.motion_delta   96    the velocity is taken as 0 while ``held``
g_port[*].u_registers.read_data[1]      4     CONTROL reads HOLD in bit 1
g_port[*].u_registers.hold              4     new, next to ``commit``
g_port[*].u_table_loader.held           4     new, next to ``full``
======================================= ===== ==============================================

Their cones in the resynthesized netlist came to 509 cells from 815
sources, of which 85 were nets that the routed 1.0 netlist already had. A
first plan that compared the two syntheses gate by gate found 5,515 of
14,700 endpoints changed even with buffers, inverter pairs, sizes and
thresholds set aside, because synthesis restructures the whole top for a
local change, so the plan compares the RTL instead.

The ECO stage swept 537 cells of the start, the old cones that nothing
else read, and added the cone cells, the 8 registers, 845 buffers through
which the new cones read their sources, and the repair's buffers. The four
pairs of new registers went into chains 6, 24, 67 and 70. The repair round
then sized the change's cells and swapped 9 cells on the paths that still
missed to SLVT.

3 Frozen Table
==============

Sign-off's frozen check compared the final layout with the routed 1.0 top
(``build/render_top/final.def``) and passed with the 537 exceptions of the
generated table. Its figures are listed below.

============== ===== ===============================================================
Figure         Value Meaning
============== ===== ===============================================================
cells_added    1,456 8 registers, 509 cone cells, 845 source buffers, and the
                     repairs' buffers and tie cells
cells_removed  537   the swept old cones, each one an exception of the table
cells_resized  9     cells of the start swapped to SLVT by the repair round, in
                     their places and footprints
cells_moved    0
nets_rerouted  8,465 nets whose wires differ, the router's neighbours included
============== ===== ===============================================================

4 Figures
=========

The main figures are listed below beside those of release 1.0 (run
clean-2).

======================== ========== ==========
Figure (render_top)      clean-2    eco-1
======================== ========== ==========
setup slack, SS          +18.9 ps   +0.9 ps
hold slack, FF           +1.3 ps    +0.3 ps
port skew                35.1 ps    35.9 ps
IR drop                  1.36%      1.36%
power, workload          189.6 mW   189.7 mW
cells at synthesis       39,797     39,494
registers                13,972     13,980
placed cells             69,196     70,115
cell area                10,525 um2 10,600 um2
wire length, um          1,006,041  1,024,511
timed endpoints          60,930     60,962
======================== ========== ==========

The tile is that of release 1.0, and its figures are unchanged (setup +24.4
ps, hold +14.6 ps, IR 0.68%, 8.48 mW). The worst setup path of the top is
now a path of the change, from the load counter of port 2's table loader to
``motion_delta[4]`` through its new cone, met by 0.9 ps after the repair
round. The repair round's 9 SLVT swaps lie on a path of the start
(``g_port[2].u_registers.read_data[9]``) that the new loads on
``field_select`` had left 0.6 ps short. The cell count at synthesis fell by 303
because the patched RTL synthesizes differently as a whole. Only its cones
of the changed registers enter the layout.

Finding H. The worst hold slack at FF moved from +1.3 ps to +0.3 ps. The
classes of hold endpoints (``scripts/hold_classes.py`` on sign-off's FF
tables) are listed below beside those of run clean-2.

==================== ========== ==========================================================
Class                eco-1      Worst endpoint in eco-1
==================== ========== ==========================================================
top registers        +0.3 ps    g_port[1].u_tile_feed.port_index[13] from data_index[13]
scan input           +0.4 ps    g_port[2] register file, SI of g_param[2].value[13]
crossings            +21.7 ps   u_ring_access.u_request_sync.meta, SI
tile pins            +28.4 ps   g_port[0].g_lane[0].u_tile/in_y[0]
memories             +63.9 ps   g_port[3].u_pattern_memory.u_macro/we_in
==================== ========== ==========================================================

In run clean-2 the same two classes were worst, at +2.0 ps (tile-feed
transport) and +1.3 ps (scan hops of the register file). No cell of either
worst path is new or changed. Their clocks hang on leaves that the change
gave new loads (8 flops, and buffers of the change beside them), and the
router moved wires around them (8,465 nets rerouted), which shifted both
ends by a fraction of a picosecond. The likely cause is read from the paths
and was not isolated by a trial. A negative result would be mended by a
hold margin in the repair round, which pads only the change's nets.

5 Wall Time
===========

A full layout of the 1.0 top, synthesis to GDS, took about 5 minutes in
this run (4 min 19 s in run clean-2). The change order's own stages took 4
min 59 s (ECO 2 min 41 s, repair round 1 min 18 s, finals 1 min 40 s), but
each needs a sign-off extraction of the layout before it (12 min 23 s and 10
min 54 s), so the change order costs about 28 minutes against 5 for a new
layout. Its worth lies in what it keeps: every cell of the start in its
place, the pins, the outline and the frozen sign-off of release 1.0.

6 Failures on the Way
=====================

The trials below ran the ECO stage on the main build, each on the routed
1.0 top. Their figures are the router's, with the sign-off extraction of
the start for old nets and estimates for new ones, unless the sign-off
command is named.

=========================================== ===========================================================
Trial                                       Result and the fix that followed
=========================================== ===========================================================
cone cells at the mean of their neighbours  places inside tiles, 135 cells legalized over 12 rows away
                                            (72 um), -710.9 ps before repair. Cells go to the places
                                            that their register's old cone freed.
repair free to size and move every cell     +2.3 ps with 459 buffers, but cells of the start grew and
                                            moved. Cells of the start are locked and untouchable.
start untouchable, no buffering             one end (hold of port 2) at -397 ps: its cone spread between
                                            the strip and the channel. New registers go beside
                                            ``commit`` and ``full``, and their cones are packed there.
setup buffering on                          +0.01 ps, but 453 buffers crowded the channel at (272, 186)
                                            and detailed routing left 8,357 violations. Setup is
                                            repaired by sizing.
whole wire off every touched net            8 to 16 port nets at the south and north edges left open by
                                            the detailed router, also with no overflow rounds, without
                                            timing-driven global routing, with a full global route (75
                                            open), with the edge rule off, with the start's wires put
                                            back (16, 5, 15, 6, 12 open in turn) and with the antenna
                                            cure off. Untouched port nets are held as special nets
                                            while the router runs, and a full check follows: 0.
sign-off of that layout                     FAIL slack only: -166 ps, 27 ends (port 2 ``motion_delta``
                                            from the loader's counter, and ``read_data[9]``, a start
                                            path slowed by new loads). Isolating buffers, and a repair
                                            round on sign-off's extraction.
repair round buffering start nets           +18.1 ps, but 238 buffers crowded the channel and detailed
                                            routing left 1,113 violations. The round sizes and swaps
                                            thresholds only.
threshold swap round alone                  left -0.6 ps (``read_data[9]`` of port 2). Cells on missing
                                            paths are swapped to SLVT by script; a swapped clock buffer
                                            left ``pix_clk`` open at its pin, so clock cells are left out.
=========================================== ===========================================================

7 Findings of the Review of Release 1.0
=======================================

G. The chain report of release 1.0 stated 1,377 flops for chains 0, 4, ...,
60, whose tile chain 0 has 654. The ECO writes the report again with each
tile chain's length traced in the tile's netlist (``scan_sim.py lengths``),
and the shift simulation's expectation fails on a stated length that
disagrees. On the 1.0 report it fails 16 chains; its bad case (``make
scan-report-bad``) is that report's chains 0 and 1.

H. The hold figure after the change is given in section 4.

I. Every GDS is written with zero dates. Two merges of the same DEF gave
identical files for the tile and the top, and the old script gave two
digests. The manifest says so, and which views it expects to repeat.

8 Not Checked
=============

- The seven fault entries ran in sign-off. The other five faults in
  tests/cases/faults (twelve in all) were each run once with the simulator
  on the 1.1 testbench in a scratch build, and each failed the loads and
  hold run. Two candidate faults were judged equivalent (motion reading the
  live ``hold``, since a port's ring access waits while its load runs, and
  no reset on ``held``, which every load sets before it is read) and were
  not added.
- The hold case fails on the 1.0 RTL (40 errors), run once in a scratch
  build.
- The setup margin of the top is +0.9 ps and the hold margin +0.3 ps. Both
  are positive at sign-off but thin.
- The ECO's own timing, before the repair round, read -0.0 ps where sign-off
  then read -166 ps, so the router's estimate of new wires is not a guide
  for a change of this flow. Only the repair round on sign-off's extraction
  closed timing.
- DRC samples windows, as in release 1.0.
