.. ===========================================================================
.. stage_table.rst : routed setup slack of the tile pipeline stages
.. ===========================================================================

.. Written by scripts/stage_table.py (make stage-table) from build/render_tile/final.odb.

=============================
Tile Stage Table
=============================

1 Setup Slack by Stage
======================

The routed tile was timed in the functional mode at the slow corner
(SS, 0.63 V, 100 C) with its extracted parasitics, its propagated clock
tree and the derates of its constraints. Every register data input is an
endpoint, and it is counted in the stage that its register's suffix
``_sNN`` names. Registers without a suffix (table registers, the reset
pipeline and the bus registers) are counted in the row marked none.

The worst slack of each stage is listed below. The tile's worst setup
slack is 17.2 ps over 5,239 endpoints.

===== ========= ================ =============================================================
Stage Endpoints Worst slack (ps) Worst endpoint
===== ========= ================ =============================================================
01    30        295.7            ``index_s01[2]$_DFF_P_``
02    256       39.8             ``evaluator[2].slot_evaluator.upper_x_s02[19]$_DFF_P_``
03    232       88.4             ``evaluator[2].slot_evaluator.multiplicand_x_s03[4]$_DFF_P_``
04    538       17.4             ``evaluator[1].slot_evaluator.partial_y_low_s04[28]$_DFF_P_``
05    121       22.6             ``evaluator[0].slot_evaluator.sum_s05[31]$_DFF_P_``
06    154       76.4             ``evaluator[0].slot_evaluator.value_s06[8]$_DFF_P_``
07    220       17.8             ``evaluator[0].slot_evaluator.term_high_s07[23]$_DFF_P_``
08    126       82.9             ``evaluator[0].slot_evaluator.coverage_s08[6]$_DFF_P_``
09    123       23.1             ``compositor.product_s09[51]$_DFF_P_``
10    117       38.0             ``compositor.slot1.difference_s10[33]$_DFF_P_``
11    114       18.5             ``compositor.slot1.product_s11[25]$_DFF_P_``
12    108       25.9             ``compositor.slot2.difference_s12[32]$_DFF_P_``
13    105       17.2             ``compositor.slot2.product_s13[25]$_DFF_P_``
14    48        75.8             ``compositor.slot2.color_s14[27]$_DFF_P_``
15    138       106.9            ``curve[2].channel_curve.base_s15[2]$_DFF_P_``
16    225       19.3             ``curve[1].channel_curve.partial_high_s16[21]$_DFF_P_``
17    141       88.3             ``curve[2].channel_curve.rounded_s17[27]$_DFF_P_``
18    75        150.0            ``curve[0].channel_curve.overflow_s18$_DFF_P_``
19    36        200.0            ``curve[1].channel_curve.code_s19[2]$_DFF_P_``
none  2,332     169.3            ``tables.segment[676]$_SDFFE_PP0P_``
===== ========= ================ =============================================================


2 Registers Cloned from Placed Timing
=====================================

No register was cloned. The routed netlist holds the same 5,239
registers under the same names as the synthesized netlist (5,239),
so placement and its repairs met timing with buffers and sizing alone.
