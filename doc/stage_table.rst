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
slack is 14.4 ps over 5,239 endpoints.

===== ========= ================ ================================================================
Stage Endpoints Worst slack (ps) Worst endpoint
===== ========= ================ ================================================================
01    30        266.1            ``x_s01[9]$_DFF_P_``
02    256       44.5             ``evaluator[2].slot_evaluator.upper_y_s02[7]$_DFF_P_``
03    232       101.6            ``evaluator[1].slot_evaluator.multiplicand_x_s03[3]$_DFF_P_``
04    538       14.4             ``evaluator[1].slot_evaluator.partial_x_middle_s04[27]$_DFF_P_``
05    121       24.9             ``evaluator[0].slot_evaluator.sum_s05[30]$_DFF_P_``
06    154       30.1             ``evaluator[1].slot_evaluator.value_s06[8]$_DFF_P_``
07    220       22.8             ``evaluator[0].slot_evaluator.term_high_s07[23]$_DFF_P_``
08    126       65.1             ``evaluator[1].slot_evaluator.coverage_s08[8]$_DFF_P_``
09    123       24.3             ``compositor.product_s09[76]$_DFF_P_``
10    117       21.3             ``compositor.slot1.difference_s10[49]$_DFF_P_``
11    114       19.4             ``compositor.slot1.product_s11[50]$_DFF_P_``
12    108       23.8             ``compositor.slot2.difference_s12[16]$_DFF_P_``
13    105       21.5             ``compositor.slot2.product_s13[24]$_DFF_P_``
14    48        99.8             ``compositor.slot2.color_s14[8]$_DFF_P_``
15    138       107.6            ``curve[1].channel_curve.slope_s15[1]$_DFF_P_``
16    225       20.7             ``curve[2].channel_curve.partial_high_s16[21]$_DFF_P_``
17    141       66.7             ``curve[2].channel_curve.rounded_s17[27]$_DFF_P_``
18    75        186.6            ``curve[0].channel_curve.overflow_s18$_DFF_P_``
19    36        167.2            ``curve[1].channel_curve.code_s19[8]$_DFF_P_``
none  2,332     161.7            ``tables.segment[670]$_SDFFE_PP0P_``
===== ========= ================ ================================================================


2 Registers Cloned from Placed Timing
=====================================

No register was cloned. The routed netlist holds the same 5,239
registers under the same names as the synthesized netlist (5,239),
so placement and its repairs met timing with buffers and sizing alone.
