.. ===========================================================================
.. release_1_3.rst : release 1.3, spare cells and decoupling
.. ===========================================================================

==================================================
Run rel-2: Release 1.3, Spare Cells and Decoupling
==================================================

Run rel-2 was the first build of release 1.3. It is superseded by run
rel-3, which laid the top out again with findings U and V fixed (record of
run rel-3). This record is kept as it was written, but for this note and
the one at the end of section 6.

1 Run
=====

Release 1.3 lays both levels out again with spare cells and decap cells,
so that the next fix can be made in metal alone (HDR Moving-Pattern
Renderer Specification, section 14). Run rel-2 is one ``make signoff
RUN=rel-2 SIGNOFF_FLAGS=--release`` from a fresh clone of commit
2e0832d, with ``build/`` a link to an empty folder and four threads. It
synthesized and laid out both levels from ``rtl/``, ran both sign-offs with
the release bars and the power goals, every project check and the hand-off.
Both sign-offs passed. One project check failed, the top's floorplan check,
on the compactness of spare island spare_i12 (section 6), and every other
step passed unaided. The verdict lines were::

    SIGNOFF PASS render_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS render_top: 31 passed; not applicable: frozen, antenna,
    rebuilt

The steps and their wall times are listed below.

=================================== =========== ==================================================
Step                                Wall time   Result
=================================== =========== ==================================================
tile synthesis to GDS, tile         11 min 25 s SIGNOFF PASS, 28 checks, power goal 7.092 mW
sign-off, release bars
top synthesis to GDS, top sign-off, 52 min 13 s SIGNOFF PASS, 31 checks, power goals 158.083 and
release bars                                    11.532 mW
reset simulation, floorplan checks  under 1 min tile pass; top FAIL, 4 cells of spare_i12 15.1 um
                                                from its centre against 6 um; every bad case fails
spare bad cases                     under 1 min 13 planted faults named at each level, spare flop
                                                on a chain found by the scan check
scan shift, both levels             under 1 min 8 of 8 and 72 of 72 chains, 48 and 856 spare flops
                                                on none, bad cases fail
stage table, targets, flat timing   under 2 min 5,249 registers timed, targets pass, flat func
                                                setup +31.0 ps, hold +10.1 ps
tile power, latency, cells by unit  under 1 min 16 tiles, 24 cycles, 36,215 cells and 792 spares
power report                        8 min 51 s  both levels, classes add up to power_mw
flow against sign-off               48 s        both levels
enable proofs and their bad cases   6 min 53 s  6 of 6 jobs pass, 7 of 7 faults caught
decap cell bad cases, view checks,  21 s        three bad cases fail; 23 files
hand-off
=================================== =========== ==================================================

The whole run took 85 min 53 s, and make ended with status 2 for the failed
step.

.. image:: ../doc/layout_tile.png
   :width: 160px
   :alt: routed layout of render_tile, run rel-2

.. image:: ../doc/layout_top.png
   :width: 480px
   :alt: routed layout of render_top, run rel-2

The pictures were drawn after the run with ``make
picture-render_tile picture-render_top`` on the build of run reh-3,
whose layouts equal rel-2's byte for byte. Decap cells are drawn pale green
and spare cells magenta, which shows only when the pictures are drawn
wider. The run before it, reh-2, was ``make signoff`` with
``--record`` on the main build of commit 5292464, whose layouts are
those of rel-2 (section 6). It wrote the record of figures
(runs/signoff.csv), because the tile's power had moved past the record bar
(7.092 mW against 6.946 mW, within 2%).

2 Spares and Decaps
===================

Each level's spares and decaps are listed below, from the layouts of run
rel-2. Areas come from the cells' LEF sizes. The decaps' capacitance and
leakage come from the Decap and Filler Cells table (run decap-1, TT, 0.70 V),
since the cells have no Liberty view and sign-off's power leaves them out.
The spares' own leakage is in sign-off's power, in the spare class of the
power report.

============================ ======================== ========================
Item                         render_tile (each tile)  render_top (own rows)
============================ ======================== ========================
spare islands                24                       44
spare cells                  432 (1.3% of 34,209)     792 (1.1% of 73,906)
of which spare flops         48                       88
spare cell area              54.9 um2                 100.7 um2
decap cells                  11,082                   17,257
decap area                   1,737.5 um2              2,775.3 um2
decap capacitance            26.50 pF                 42.50 pF
free sites taken by decaps   48.3%                    11.9%
decap leakage, TT            114 nA, 0.080 uW         183 nA, 0.128 uW
============================ ======================== ========================

The sixteen tiles and the top hold 466.5 pF of decap between them, which
leaks 1.41 uW at TT, against 155 mW of block power. Each island holds
INVx2 (2), BUFx2, BUFx4, NAND2x1 (2), NOR2x1 (2), AOI21x1, OAI21x1,
AOI22x1, OAI22x1, AO22x1, the LVT XOR2x1, SDFHx1 (2), TIELOx1 and TIEHIx1.

3 Figures beside Release 1.2
============================

The figures of run rel-2 are listed below beside release 1.2's (run rel-1).
Slack is sign-off's, at SS for setup and the worse corner for hold.

================================ ======================= =======================
Figure                           rel-1 (release 1.2)     rel-2 (release 1.3)
================================ ======================= =======================
tile setup / hold                +36.5 / +15.6 ps        +32.9 / +17.6 ps
top setup / hold (FF)            +30.2 / +10.4 ps        +35.9 / +16.3 ps
flat timing, func setup (SS)     +29.9 ps                +31.0 ps
flat timing, func hold (FF)      +7.9 ps                 +10.1 ps
port skew, top                   28.0 ps                 33.1 ps
static IR drop                   tile 0.48%, top 1.12%   tile 0.47%, top 1.14%
tile placed cells, cell area     33,503, 5,004.3 um2     34,209, 5,074.9 um2
tile utilization                 57.9%                   58.7%
top placed cells, cell area      69,995, 10,548.1 um2    73,906, 10,906.8 um2
top cells at synthesis           36,487                  36,215
SLVT share                       tile 7.8%, top 6.9%     tile 9.6%, top 6.2%
pix_clk insertion at SS, top     585 to 680 ps           586 to 695 ps
pix_clk skew at SS, top          95 ps                   108.7 ps
tile power                       6.946 mW                7.092 mW
top's own cells                  11.167 mW               11.532 mW
block power                      155.381 mW              158.083 mW
================================ ======================= =======================

Every margin is within 5 ps of release 1.2's or wider, except the tile's
setup, which is 3.6 ps thinner. The top's insertion delay and skew (finding
R) are set by its tree: 14,092 clock pins over a strip 651 um long and a
channel 130 um above it, 381 clock gates of the enables of release 1.2 with
their own trees, and tiles whose clock pins stand for 230 to 260 ps of
insertion inside them, to which the registers of the top are balanced. The
gated registers of the register file and the tile feed come last, which
sets the top of the range. The spare flops add 88 pins to the top's tree and
48 to each tile's.

The spares and the decaps cost power as listed below, from sign-off's power
at TT on the locked benches' workloads.

================================ =========== =========== ===========
Part                             tile        top own     block
================================ =========== =========== ===========
release 1.2 (rel-1)              6.946 mW    11.167 mW   155.381 mW
release 1.3 (rel-2)              7.092 mW    11.532 mW   158.083 mW
spare flops' clock pins          0.061 mW    0.113 mW    1.096 mW
other spare cells (leakage)      0.09 uW     0.17 uW     1.68 uW
decap leakage, not in sign-off   0.08 uW     0.13 uW     1.41 uW
================================ =========== =========== ===========

The rest of the change comes from the new layouts: the tile's logic took
0.055 mW more and its register clock pins 0.024 mW more on another
placement, and the top's clock buffers 0.285 mW more (section 4).
All three stay under the power goals (7.63, 15.7 and 171.0 mW).

4 Power by Class
================

The power of each level by class is listed below, from the sign-off
command's power tables (``make power-report``) of runs rel-1 and rel-2. The
full tables are kept as runs/power_rel_2_tile.rst and runs/power_rel_2_top.rst,
written again after the run with the generator of commit dc47636 (which
quotes the spare and decap names) on the build of run reh-3, whose layouts
and sign-off figures equal rel-2's.

=========================== =========== =========== =========== ===========
Class                       tile 1.2    tile 1.3    top 1.2     top 1.3
=========================== =========== =========== =========== ===========
clock buffers and gates     1.358 mW    1.358 mW    4.701 mW    4.977 mW
register clock pins         2.977 mW    3.001 mW    4.796 mW    4.791 mW
registers, data side        0.886 mW    0.892 mW    0.168 mW    0.165 mW
combinational logic         1.724 mW    1.779 mW    1.503 mW    1.486 mW
spare cells                             0.061 mW                0.113 mW
own cells                   6.946 mW    7.092 mW    11.167 mW   11.532 mW
tiles and SRAMs                                     144.214 mW  146.551 mW
block                                               155.381 mW  158.083 mW
=========================== =========== =========== =========== ===========

5 Flow against Sign-off
=======================

The flow's final reports are set against sign-off's below, from ``make
correlate`` on the layouts of rel-2. The flow now reads its constraints
again once the parasitics are in, so its port paths count from the register
that sign-off picks (finding S).

=============================== ============ ============ ============ ============
Figure                          tile flow    tile so      top flow     top so
=============================== ============ ============ ============ ============
worst setup                     +27.8 ps     +32.9 ps     +17.1 ps     +35.9 ps
worst hold                      +18.2 ps     +17.6 ps     +15.1 ps     +16.3 ps
net capacitance, median ratio   1.159        1            1.154        1
power of cells and views, TT    7.242 mW     7.092 mW     35.639 mW    35.409 mW
=============================== ============ ============ ============ ============

The flow's extraction still reads M2 about 21% above sign-off's, so the
flow's setup is pessimistic: by 5.1 ps at the tile and 18.8 ps at the top.
Hold and power agree within 1.2 ps and 2.1%.

6 Runs on the Way
=================

The first layouts of this release were made on the main build, stage by
stage, and judged at each stage's flow report and by sign-off runs with
``--out`` folders of their own. Each top synthesized again, since the
tile's new views change the timing that the top's synthesis reads, and
small changes moved the top's placement a long way. What each run found is
listed below. The tile needed no change after its first layout.

====== =========================================== =====================================================
Run    Top as laid out                             Result and what followed
====== =========================================== =====================================================
sp-1   tile, spares, 2 pF of decap as a trial      SIGNOFF PASS, setup +36.5 ps, hold +17.2 ps,
                                                   6.966 mW: spares and decaps pass structure, equiv,
                                                   rtl, gatesim, LVS and DRC unaided
tp-1   spares in the strip, gaps, channel and      fill stopped on overlapping decaps: gaps were taken
       north band                                  past the end of a row into the next row's span.
                                                   Fixed in the fill stage
tp-2   as tp-1, fill fixed                         flow setup -16.2 ps. 58 table loader flops stood in
                                                   the north band and the tree grew from 1,560 to
                                                   1,849 buffers (95 of them in the north band)
tp-3   north band without islands                  the legalizer still moved 42 flops into the north
                                                   band; 69 routing violations in the gap between SRAM
                                                   pairs 3 and 4; extraction stopped
tp-4   a placement region for the top's logic      legalization failed (DPL-0036) on a region of two
                                                   boxes. Replaced by a soft blockage
tp-5   soft blockage over the north band           no flop north, tree 1,502 buffers; 97 routing
                                                   violations above port 3's pattern memory, where the
                                                   router's count stopped falling
tp-6   no island in the SRAM gaps (filled to over  routed clean, flow setup +9.3 ps, hold +11.8 ps.
       90% with their logic), detailed routing     Sign-off FAIL: setup -24.7 ps at the stream input
       called again while violations remain        ``load_axis_tdata[26]`` (15 endpoints), and no buffer
                                                   on ``ring_rst_n``
tp-7   as tp-6, setup repaired to 20 ps            global routing overflowed in the gap between pairs
                                                   3 and 4. Reverted
nosp   as tp-6 without spares or decaps, on a      flow setup +14.9 ps, hold -2.8 ps: the same top
       copy                                        synthesis without spares closed 5.6 ps better in
                                                   the flow
tp-8   spare flops hung on a leaf after the tree   setup -22.2 ps at global route, 9 routing violations.
                                                   Reverted
sp-2   tile with the constraints read again and    sign-off passes every check but the record: power
       port buffers held                           7.092 mW against 6.946 mW recorded
tp-11  constraints read again after parasitics,    global routing overflowed in the gap between pairs
       port buffers held, islands in regions       3 and 4 (2,678 nets across its edge on 2,745 tracks)
tp-12  SRAM pair gaps 20 um                        routed clean, flow setup +13.7 ps, hold +3.4 ps
reh-2  ``make signoff --record`` on tp-12 (commit  tile SIGNOFF PASS and its record written; top
       dbcb319)                                    passed slack (36 of 36) and all but one other check:
                                                   ``ring_rst_n`` again had no buffer, because global
                                                   placement had buffered it, so buffer_ports had placed
                                                   none to hold. Stopped in the top's DRC
tp-13  buffer_ports again after setup repair, on   the buffer came back, but the top took another path
       a copy                                      from repair on: flow setup +21.2 ps, hold -3.9 ps on
                                                   a scan hop at FF. Not taken
tp-14  buffer_ports again at the end of global     routed clean, flow setup +17.1 ps, hold +15.1 ps;
       routing's repairs                           run reh-3 on this build: SIGNOFF PASS at both
                                                   levels, record written, every project step but
                                                   the top's floorplan check passed
====== =========================================== =====================================================

Sign-off's -24.7 ps in tp-6 against +9.3 ps in the flow had one cause. The
port budgets count from a register whose clock arrives at the mean arrival,
and the constraints pick that register when they are read. The flow read
them before its parasitics, so a session on tp-6's layout with sign-off's
parasitics read the stream input at +6.8 ps, and at -24.3 ps once the
constraints were read again after the parasitics (design review, finding
S). Setup repair had removed the ``ring_rst_n`` input buffer that sign-off
requires (finding T). Release 1.2's top already counted 2,525 nets across
the gap between pairs 3 and 4 against 2,750 tracks, and the router's report
named it as the place where a small change decides whether the route
finishes, so the gaps were widened rather than the repair or the density
tuned.

The top's floorplan check failed in reh-3 and rel-2 on one island, and the
failure stays in as a listed miss::

    FAIL spares: spare_i12_ao22_0 lies 15.10 um from the centre of spare_i12
    (20.97, 24.48), limit 6.0 um
    FAIL spares: spare_i12_flop_1 lies 15.17 um from the centre of spare_i12
    (20.97, 24.48), limit 6.0 um

Island spare_i12 (x 22, y 20) stands in the ring node's placement region,
so it joined the region's group, and the region had no free sites near the
centre for four of its cells (AO22, XOR2 and both flops). The island is
complete, tied and clocked, and the spread limit still holds (worst point
32.36 um from an island against 33 um). The fix is to move that island's
centre out of the ring node's region, or to leave room for it there, and
to lay the top out again (design review, finding U). It was found after the
record run had started, and a new top with its record and release runs
takes about two and a half hours, so it was not made in this release.

After the release run, a trial on a copy (tp-15) started the island line at
y 20 at x 45, outside the ring node's region. Every island then passed the
compactness rule (widest 3.03 um), but the south-west corner of the strip
was left 44.8 um from the nearest island against 33 um, and the flow's
final hold read -1.5 ps. Moving one island is therefore not the whole fix:
the islands near the ring node's region and the output band must be placed
together with those regions.

Tracing the island afterwards showed that the ring node's region held none
of its registers, since the scan swap had dropped them (finding V). Run
rel-3 fixes both findings; its record gives the fix and the runs on the way.

7 Not Checked
=============

- No fix has used a spare. The metal-only change order stage and its
  ``[frozen]`` configuration with ``base_layers`` are written with the
  first real change (Specification, section 14.5), so no sign-off run has
  judged a metal-only change of these layouts.
- Dynamic IR drop is not judged, so what the decaps do for supply noise is
  not measured. Their capacitance and leakage are simulated from the kit's
  cell netlists, not measured, and the netlists carry the typical
  extraction only.
- The ratio of 2 between decap and switched capacitance is a stated
  choice, not derived from a droop limit.
- The top's spare flops hang on ungated leaves of the tree, and their
  timing is not judged beyond sign-off's own checks of the layout.
- As in release 1.2: SRAM views typical-only, DRC on sampled windows, some
  RTL compare points on random cycles, no ATPG.
