.. ===========================================================================
.. clean_2.rst : clean sign-off run of both levels, release 1.0
.. ===========================================================================

=============================================
Run clean-2: Clean Sign-off of Both Levels
=============================================

1 Run
=====

Run clean-2 is one ``make signoff RUN=clean-2 SIGNOFF_FLAGS=--release`` from
a fresh clone of commit a74d5df, with ``build/`` a link to an empty folder
and four threads. It synthesized both levels, laid them out to GDS, wrote
their views, ran both sign-offs with the release bars and every project
check, and collected the hand-off. It took 51 min 40 s and every step
passed. Release 1.0 is made from it. The verdict lines were::

    SIGNOFF PASS render_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS render_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

The steps and their wall times are listed below.

=============================== =========== =======================================================
Step                            Wall time   Result
=============================== =========== =======================================================
tile synthesis to GDS and views 1 min 26 s  built
tile sign-off, release bars     8 min 45 s  SIGNOFF PASS
top synthesis to GDS and views  4 min 19 s  built on the tile's routed views
top sign-off, release bars      33 min 0 s  SIGNOFF PASS
reset simulation                1 s         pass
tile floorplan check, bad case  2 s         pass, and the bad case fails with 12 faults
top floorplan check, bad case   38 s        pass (72 chains traced), and the bad cases fail
scan shift, tile and top        20 s        8 of 8 and 72 of 72 chains
stage table                     7 s         worst +23.5 ps, sign-off +24.4 ps, no clone
target measurements             13 s        19 of 19
flat timing, 2 modes, 2 corners 1 min 53 s  func setup +19.0 ps at SS, hold +1.3 ps at FF
tile power in the top's IR run  4 s         135.66 mW over 16 tiles
latency table                   1 s         24 cycles on 16 lanes and 4 groups
cells by unit                   13 s        39,797 cells, 13,972 registers
view checks                     4 s         both levels, three corners in order
hand-off and manifest           14 s        23 files, both GDS those that sign-off read
bad cases of the new checks     3 s         each fails as it must
=============================== =========== =======================================================

2 Figures
=========

The main figures are listed below beside those of the runs that first
passed. They are equal to the last digit, because the flow repeats exactly
at a fixed thread count and no input of the layout changed.

======================== ========== ========== ========== ==========
Figure                   tile-s2    clean-2    top-s4     clean-2
======================== ========== ========== ========== ==========
setup slack, SS          +24.4 ps   +24.4 ps   +18.9 ps   +18.9 ps
hold slack, FF           +14.6 ps   +14.6 ps   +1.3 ps    +1.3 ps
port skew                4.8 ps     4.8 ps     35.1 ps    35.1 ps
clock slew, TT           27.6 ps    27.6 ps    32.3 ps    32.3 ps
IR drop                  0.68%      0.68%      1.36%      1.36%
power, workload          8.48 mW    8.48 mW    189.6 mW   189.6 mW
judged DRC markers       0          0          0          0
synthesized cells        31,172     31,172     39,797     39,797
mutants caught           100%       100%       93.3%      93.3%
======================== ========== ========== ========== ==========

The bad cases of the scan shift simulation (both levels), the flat timing,
the tile power check, the tile feed points and the target measurements were
not yet steps of ``make signoff`` at a74d5df. They were run on the build of
run clean-2 after it, and each failed as it must. They are steps of the
target now.

Since the figures lie within the record bar of runs/signoff.csv, the run was
not made with --record.

3 What Failed on the Way
========================

Run clean-1 built the top on the placed tile's stand-in views, because make
chose the tile's views when it read the makefiles, before the tile was
routed (Run clean-1). The sign-off target now runs each step as a make of
its own and holds the top to the routed tile's views. The generated tables
of run clean-2 first named the commit as modified, because the run writes
them into the checkout. The hand-off rules now leave the run's own
documents out of that test.

4 Findings Settled with This Run
================================

4.1 Stage table
---------------

The stage table is now timed on sign-off's own parasitics and finds +23.5
ps against sign-off's +24.4 ps. The earlier 14.4 ps came from the layout
flow's extraction, which reads 10.8% more wire capacitance (25.13 pF against
22.68 pF). The table gives the fanout at synthesis, after repair (own net
and leaf loads) and the start slack of the table registers and the twenty
highest-fanout registers. ``table_rst`` has the most leaves (1,556, behind
53 buffers) and starts paths with 251.6 ps of slack. No register drives 16
or more leaves while starting a path with less than 2 ps, so none was
cloned.

4.2 Top hold
------------

The top's hold slack at FF is +1.3 ps. The worst endpoint of each class,
from sign-off's own FF timing of the func mode (``scripts/hold_classes.py``
on the run's timing tables), is listed below.

=============== ========= ========= =============================================================
Class           Endpoints Worst     Worst endpoint
=============== ========= ========= =============================================================
scan inputs     13,959    +1.3 ps   ``g_port[2].u_registers.g_object[0].g_param[2].value[13]/SI``
top registers   14,095    +2.0 ps   ``g_port[1].u_tile_feed.port_index[13]/D``
crossings       5         +21.7 ps  ``u_ring_access.u_request_sync.meta/SI``
tile pins       1,184     +28.1 ps  ``g_port[0].g_lane[0].u_tile/in_y[0]``
ring domain     83        +34.2 ps  ``u_ring_node.u_response_sync.q/D``
output ports    598       +52.3 ps  ``out3_data[58]``
memories        464       +61.8 ps  ``g_port[3].u_pattern_memory.u_macro/we_in``
=============== ========= ========= =============================================================

The small margins lie inside the top, on scan hops between neighbouring
flops of the register file and on the tile feed's transport registers,
where the capture clock of the worst path arrives 62 ps after the launch. The tile pins, the
memories and the crossings keep 21 ps or more. Three endpoints lie below
5 ps and 22 below 10 ps, against 2,020 below 20 ps. Hold repair aims at
+10 ps on the flow's estimated parasitics, and sign-off's extraction reads about
10% less wire capacitance, so the shortest repaired paths come out a few
ps faster at sign-off. The slack is positive, so nothing was changed. A
negative result would be mended by a hold margin of 20 ps in the top's
repair, as in the tile.

4.3 Other findings
------------------

The top floorplan check now traces chains through every cell with one
signal input and one output, so chain 28, whose end inverter repair had
upsized to CKINVDCx20, traces on the repair, tree and final DEFs. The check
makefiles are named after what they hold. The top's cells are counted by
unit in the specification, and its planned size is corrected to 39,800.

5 Not Checked or Weak
=====================

- The top's scan chain report gives 1,377 flops for chains 0, 4, ..., 60,
  which hold 1,376, because the stitch script counts each tile chain as
  655 flops and tile chain 0 holds 654. The shift simulation counts the
  chains from the netlist and passes on all 72. The report is not part of
  the hand-off.
- Two mutants survive at the top (2 of 30). Both lie inside the tile and
  change nothing that any input can show: bit 6 of a compositor product is
  below the rounding bit of ``(x + 128) >>> 8``, and the evaluator's
  ``upper < 0`` chooses between two values that are both zero when
  ``upper`` is zero.
- DRC ran on sampled windows (36 of 104 at the tile, 436 of 2,178 at the
  top). Further draws on the layouts of run clean-2, with sign-off's DRC
  check alone and seeds 1 to 3 at the tile and 1 to 4 at the top, each
  passed with no judged marker. Windows can repeat between draws, so the
  share of the die that was checked is not known.
- The RTL check rests 981 of 15,753 compare points of the tile and 48 of
  44,298 of the top on 20,000 random cycles.
- The SRAMs' views are typical only, so the top's worst setup path (a curve
  store's read data, +18.9 ps) and the SRAMs' share of power and IR drop are
  estimates.
