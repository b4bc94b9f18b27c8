.. ===========================================================================
.. release_1_3_rel_3.rst : release 1.3 built again, the top laid out anew
.. ===========================================================================

==============================================================
Run rel-3: Release 1.3 Built Again with the Top Laid Out Anew
==============================================================

1 Run
=====

Run rel-2 built release 1.3 and passed both sign-offs, but the top's
floorplan check failed on one spare island (record of run rel-2, section
6; design review, finding U). Tracing that island showed that the top's
placement regions had held none of their registers since release 1.0
(finding V). Both are fixed, and run rel-3 builds release 1.3 again: one
``make signoff RUN=rel-3 SIGNOFF_FLAGS=--release`` from a fresh clone of
commit 21a4054, with ``build/`` a link to an empty folder and four threads.
It synthesized and laid out both levels from ``rtl/``, ran both sign-offs
with the release bars and the power goals, every project check and the
hand-off. Both sign-offs passed, and every project step passed unaided.
The verdict lines were::

    SIGNOFF PASS render_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS render_top: 31 passed; not applicable: frozen, antenna,
    rebuilt

The steps and their wall times are listed below.

=================================== =========== ==================================================
Step                                Wall time   Result
=================================== =========== ==================================================
tile synthesis to GDS, tile         10 min 57 s SIGNOFF PASS, 28 checks, power goal 7.092 mW;
sign-off, release bars                          layout equal to rel-2's
top synthesis to GDS, top sign-off, 46 min 40 s SIGNOFF PASS, 31 checks, power goals 158.474 and
release bars                                    11.923 mW
reset simulation, floorplan checks  1 min 1 s   both pass; top: widest island 3.10 um, spread
                                                30.82 um, 174 of 174 ring node and 588 of 588
                                                output port registers in their regions; every bad
                                                case fails
spare bad cases                     1 min 14 s  planted faults named at each level (15 failures at
                                                the top), spare flop on a chain found by the scan
                                                check
scan shift, both levels             40 s        8 of 8 and 72 of 72 chains, 48 and 856 spare flops
                                                on none, bad cases fail
stage table, targets, flat timing   2 min 33 s  5,249 registers timed, targets 19 of 19, flat func
                                                setup +11.8 ps, hold +10.2 ps
tile power, latency, cells by unit  under 1 min 16 tiles, 24 cycles, 36,215 cells and 792 spares
other bad cases                     1 min 20 s  each fails as expected
power report                        9 min 53 s  both levels, classes add up to power_mw
flow against sign-off               55 s        both levels
enable proofs and their bad cases   6 min 40 s  6 of 6 jobs pass, 7 of 7 faults caught
decap cell bad cases, view checks,  19 s        bad cases fail; 23 files
hand-off
=================================== =========== ==================================================

The whole run took 82 min 41 s, and make ended with status 0.

.. image:: ../doc/layout_top.png
   :width: 480px
   :alt: routed layout of render_top, run rel-3

The picture was drawn after the run with ``make picture-render_top`` on
the build of run rel-3. The tile's layout equals rel-2's byte for byte
(its DEF, GDS and netlist have the digests of rel-2's), so its picture and
figures are those of the record of run rel-2. The run before it, reh-5, was
``make signoff-render_top`` with ``--record`` on the main build of commit
74add95, whose top layout equals rel-3's byte for byte. It wrote the top's
figures into the record of figures (runs/signoff.csv), since they had moved
past the record bar (section 4).

2 What Changed from Run rel-2
=============================

Three commits change the flow and the checks. The RTL, the constraints, the
floorplans and the tile's flow settings are those of rel-2; the top's
settings add one switch, ``spare_pack_fixed``.

- Finding V (commit e28717c). The scan swap destroyed every flop and made
  its scan twin without the old cell's placement group. The top's regions
  (the ring node's, 40 um at the west end of the strip, and the four
  output bands, 5.4 um along the south edge) hold only registers, so all
  of them stood empty from release 1.0 on: they kept other cells out, and
  the output port registers stood north of the band. The new flop now
  joins the old one's group, and the swap fails on a region left without
  members. A scratch script ran release 1.3's swap with that test added on
  the floorplan database of rel-2, and it stopped with ``scan_swap:
  placement group ring_node has no member left``. The top's floorplan check
  has a regions group (every ring node register in its region, every output
  port register traced from its pin through buffers into the band of its
  quarter), and its bad floorplan fails on both rules in CI.
- Finding U (commit f2aab6a). At the top the spare stage packs each island
  on the sites of its rows, clear of fixed cells, and fixes it before
  legalizing, which then moves the logic around it. The stage fails if a
  spare moved. The tile keeps the movable packing.
- Commit 74add95. Fixed, island spare_i00 (x 27, y 3.78) stood where the
  ring node's region overlaps the first output band (x 0 to 40, y 0 to
  5.4). It joined the ring node's group, so it broke the band's region, and
  sign-off's placement check failed on its 18 cells in run reh-4 (the
  flow's own placement check passed them). An island's rows now move north
  past any region of another group, which put spare_i00 at y 5.4 to
  5.9 um, and the spare stage fails if a spare lies outside its group's region or in
  another. A scratch script ran that test on the spare database of the
  layout that sign-off rejected and named the same 18 cells.

3 Spares and Decaps of the Top
==============================

The top's spares and decaps are listed below beside rel-2's, from the
layouts of both runs. Areas come from the cells' LEF sizes, and the decaps'
capacitance and leakage from the Decap and Filler Cells table (run decap-1,
TT, 0.70 V). The tile's are those of rel-2 (record of run rel-2, section 2).

============================ ======================== ========================
Item                         rel-2                    rel-3
============================ ======================== ========================
spare islands                44                       44
spare cells                  792 (1.1% of 73,906)     792 (1.1% of 72,270)
of which spare flops         88                       88
spare cell area              100.7 um2                100.7 um2
widest island                15.17 um (limit 6)       3.10 um (limit 6)
worst spread                 32.36 um (limit 33)      30.82 um (limit 33)
decap cells                  17,257                   18,215
decap area                   2,775.3 um2              2,800.1 um2
decap capacitance            42.50 pF                 42.50 pF
free sites taken by decaps   11.9%                    11.9%
decap leakage, TT            183 nA, 0.128 uW         183 nA, 0.128 uW
============================ ======================== ========================

The island spare_i00, whose line puts it in the corner where the ring
node's region overlaps the first output band, stands above the band in
rel-3; in rel-2 the legalizer had moved its cells out of the corner.
With the tiles' 16 x 26.5 pF, the block holds 466.5 pF of decap, which
leaks 1.41 uW at TT.

4 Figures beside Releases 1.2 and Run rel-2
===========================================

The figures of run rel-3 are listed below beside release 1.2's (run rel-1)
and rel-2's. Slack is sign-off's, at SS for setup and the worse corner for
hold. Insertion and skew come from the project's target check (``make
measure-targets``). The tile's figures in rel-3 equal rel-2's, as its layout
does.

================================ ======================= ======================= =======================
Figure                           rel-1 (release 1.2)     rel-2                   rel-3 (release 1.3)
================================ ======================= ======================= =======================
tile setup / hold                +36.5 / +15.6 ps        +32.9 / +17.6 ps        +32.9 / +17.6 ps
top setup / hold (FF)            +30.2 / +10.4 ps        +35.9 / +16.3 ps        +13.0 / +10.1 ps
flat timing, func setup (SS)     +29.9 ps                +31.0 ps                +11.8 ps
flat timing, func hold (FF)      +7.9 ps                 +10.1 ps                +10.2 ps
port skew, top, func / shift     28.0 ps                 33.1 / 33.1 ps          37.5 / 46.9 ps
static IR drop                   tile 0.48%, top 1.12%   tile 0.47%, top 1.14%   tile 0.47%, top 1.14%
tile placed cells, cell area     33,503, 5,004.3 um2     34,209, 5,074.9 um2     34,209, 5,074.9 um2
tile utilization                 57.9%                   58.7%                   58.7%
top placed cells, cell area      69,995, 10,548.1 um2    73,906, 10,906.8 um2    72,270, 10,801.8 um2
top cells at synthesis           36,487                  36,215                  36,215
SLVT share                       tile 7.8%, top 6.9%     tile 9.6%, top 6.2%     tile 9.6%, top 7.1%
pix_clk insertion at SS, top     585 to 680 ps           586 to 695 ps           520.0 to 637.3 ps
pix_clk skew at SS, top          95 ps                   108.7 ps                117.3 ps
top clock buffers                n/a                     1,601                   1,743
tile power                       6.946 mW                7.092 mW                7.092 mW
top's own cells                  11.167 mW               11.532 mW               11.923 mW
block power                      155.381 mW              158.083 mW              158.474 mW
================================ ======================= ======================= =======================

Every margin is within 5 ps of release 1.2's or wider except the top's
setup, which is 17.2 ps thinner (+13.0 against +30.2 ps), and the flat
setup that follows it (+11.8 against +29.9 ps). The cause is the placement
of the gamut unit. With the regions holding their registers, global
placement put the unit's 1,419 cells into the channel between the tile
rows, over x 220.6 to 562.2 um (in rel-2 they stood in the strip, x 425.8
to 539.9 um), and the unit's single-cycle path from its product registers
to its result colour sets the slack: the five worst endpoints at SS are
``u_gamut.result_color`` registers, and the worst path takes 0.82 ns from
the clock pin of ``u_gamut.product_low[26]`` to the D pin of
``u_gamut.result_color[47]``. The trials rg-1, rg-4 and rg-7, which share
that global placement and differ only in the spare islands, read +6.3,
+23.8 and +13.0 ps at sign-off, so the margin moves by about 9 ps either way
with small changes after global placement. The top's tree holds 142 more
buffers than rel-2's (1,743 against 1,601), which take 0.357 mW of the
0.391 mW that the top's own cells rose by. The port skew rose from 33.1 to
37.5 ps in the func mode (sign-off's limit 47.05 ps) and to 46.9 ps in the
shift mode (limit 500 ps), where a tile feed register counts. The top's insertion delay at SS fell to 520 to 637 ps
(finding R: 585 to 680 ps in release 1.2), and its skew is 117.3 ps.

5 Power by Class
================

The top's power by class is listed below from the sign-off command's power
tables (``make power-report``) of runs rel-1, rel-2 and rel-3. The full
table of rel-3 is kept as runs/power_rel_3_top.rst. The tile's table of
rel-3 equals rel-2's (runs/power_rel_2_tile.rst).

=========================== =========== =========== ===========
Class                       top 1.2     top rel-2   top rel-3
=========================== =========== =========== ===========
clock buffers and gates     4.701 mW    4.977 mW    5.325 mW
register clock pins         4.796 mW    4.791 mW    4.814 mW
registers, data side        0.168 mW    0.165 mW    0.168 mW
combinational logic         1.503 mW    1.486 mW    1.501 mW
spare cells                             0.113 mW    0.114 mW
own cells                   11.167 mW   11.532 mW   11.923 mW
tiles and SRAMs             144.214 mW  146.551 mW  146.551 mW
block                       155.381 mW  158.083 mW  158.474 mW
=========================== =========== =========== ===========

All three levels' figures stay under the power goals (7.63, 15.7 and
171.0 mW).

6 Flow against Sign-off
=======================

The flow's final reports are set against sign-off's below, from ``make
correlate`` on the layouts of rel-3. The tile's rows are rel-2's.

=============================== ============ ============ ============ ============
Figure                          tile flow    tile so      top flow     top so
=============================== ============ ============ ============ ============
worst setup                     +27.8 ps     +32.9 ps     +2.6 ps      +13.0 ps
worst hold                      +18.2 ps     +17.6 ps     +9.2 ps      +10.1 ps
net capacitance, median ratio   1.159        1            1.163        1
power of cells and views, TT    7.242 mW     7.092 mW     35.991 mW    35.799 mW
=============================== ============ ============ ============ ============

As in rel-2 the flow's extraction reads net capacitance about 16% above
sign-off's, so its setup is pessimistic, by 10.4 ps at the top. Hold and
power agree within 0.9 ps and 0.6%.

7 Runs on the Way
=================

The trials were made on copies of the main build (tile unchanged, top
from its floorplan or its spare stage on) and judged by the flow's reports,
by ``signoff run --only timing`` with an ``--out`` folder of their own, by
the project's floorplan check and, for rg-4 and fx-1, by the project's flat
timing at FF on sign-off's parasitics. Global placement of rg-1, rg-4 and
rg-7 is the same. What each run found is listed below.

====== =========================================== =====================================================
Run    Top as laid out                             Result and what followed
====== =========================================== =====================================================
rg-1   the regions keep their registers through    flow setup -10.0 ps, hold +6.6 ps; sign-off (timing
       the scan swap; islands movable as in rel-2  only) setup +6.3 ps, hold +8.3 ps at FF. Every island
                                                   compact (widest 3.20 um) and the regions full, but
                                                   the gamut unit (1,419 cells) went into the channel
                                                   between the tile rows, over 340 um, and its worst
                                                   path had 71 ps of adverse skew in the flow's report.
                                                   Not taken
rg-2   no placement regions at all                 global routing setup -93.1 ps, flow setup -24.0 ps.
                                                   Global placement put logic into the band and the west
                                                   end that the empty regions of rel-2 had kept clear
                                                   (gamut cells down to y 0). Not taken
rg-3   the output bands alone hold their           global routing setup -31.0 ps; detailed routing left
       registers; no ring node region              three nets touching others and the flow's extraction
                                                   stopped (RCX-0577). Not taken
fx-1   rel-2's floorplan (regions empty); islands  flow setup +23.0 ps, hold +1.3 ps; sign-off (timing
       fixed before legalizing                     only) +21.8 / +9.5 ps, flat hold +9.5 ps; islands
                                                   pass, but the regions group fails on all 174 and 588
                                                   registers (finding V). Not taken
rg-4   the regions keep their registers; islands   flow setup +11.2 ps, hold +0.6 ps; sign-off (timing
       fixed before legalizing                     only) +23.8 / +5.7 ps, flat hold +5.8 ps; the
                                                   floorplan check passes. Its full sign-off (run reh-4,
                                                   commit f2aab6a) failed the placement check on the 18
                                                   cells of spare_i00, which stood where the ring node's
                                                   region overlaps the first output band
rg-5   rg-4 with setup repaired to 15 ps at the    global routing +3.7 ps, flow setup -16.0 ps, hold
       top                                         -0.7 ps after detailed routing. Not taken
fx-2   fx-1 with setup repaired to 15 ps at the    flow setup +20.4 ps, hold -0.1 ps. Not taken
       top
rg-6   the ring node's region starting above the   a new global placement (setup -115.1 ps at it);
       output band, so that the regions do not     detailed routing left 12 output port nets open
       overlap                                     (out0_data[78] and others) and the flow's extraction
                                                   stopped. Not taken
rg-7   rg-4 with each island's rows moved north    global placement equal to rg-4's; flow setup +2.6 ps,
       out of any region that it does not join     hold +9.2 ps; sign-off (timing only) +13.0 / +10.1
       (spare_i00 left the band's corner)          ps; the floorplan check passes. Taken: commit
                                                   74add95, runs reh-5 and rel-3
====== =========================================== =====================================================


Run reh-4 was ``make signoff --record`` on the main build of commit
f2aab6a, whose top is rg-4's layout. The tile passed with its record
unchanged, and the top's sign-off failed one check::

    fail legal: check_placement: region placement (18): spare_i00_ao22_0,
    spare_i00_aoi21_0 and 16 more

The run was stopped there. Island spare_i00 (x 27, y 3.78) lay in the
corner where the ring node's region (x 0 to 40, y 0 to 52.46 um) overlaps
the first output band (y 0 to 5.4 um). Left movable in rel-2, its cells had
been legalized out of the corner; fixed, they broke the band's region. The
flow's placement check had passed them. Trial rg-6 removed the overlap by
starting the ring node's region above the band, which changed global
placement and did not route, so commit 74add95 moves such an island north
instead and keeps rg-4's global placement (rg-7). Run reh-5 was ``make
signoff-render_top`` with ``--record`` on the main build of commit 74add95:
SIGNOFF PASS render_top (30 passed), and the top's figures written into the
record of figures, commit 21a4054.

8 Not Checked and Weak Points
=============================

- The top's setup margin rests on where global placement puts the gamut
  unit (section 4). No region holds the unit in the strip, and the trials
  moved the margin by about 9 ps with small changes after global
  placement. A region or fence for the unit, judged at global routing, is
  the next step.
- The ring node's region still overlaps the first output band (x 0 to 40,
  y 0 to 5.4 um). No register stands there, because the legalizer keeps
  each group's members out of the other's region, and the spare stage moves
  islands out of it. A floorplan without the overlap (rg-6) gave a new
  placement that did not route, and was not pursued.
- The flow's own placement check passed fixed cells in another group's
  region. The spare stage now tests its own cells, and sign-off's placement
  check judges every cell; no flow stage tests other fixed cells.
- The flow has no timing repair after detailed routing. Between global
  routing and the final extraction the top's setup moved by -19.7 to +28.4
  ps across the trials and releases, so the margin is what global
  routing's repair happens to leave.
- As in rel-2: no fix has used a spare, and the metal-only change order
  stage is written with the first real change; dynamic IR drop is not
  judged; the decap ratio of 2 is a stated choice; SRAM views are
  typical-only, DRC runs on sampled windows, some RTL compare points rest on
  random cycles, and there is no ATPG.
