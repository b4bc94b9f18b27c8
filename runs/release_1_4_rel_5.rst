.. ===========================================================================
.. release_1_4_rel_5.rst : release 1.4, the circle fix as a metal-only change
.. ===========================================================================

==============================================================
Run rel-5: Release 1.4, the Circle Fix as a Metal-Only Change
==============================================================

1 Run
=====

Run rel-5 builds release 1.4: one ``make signoff RUN=rel-5
SIGNOFF_FLAGS=--release`` from a fresh clone of commit afd050c, with
``build/`` a link to an empty folder and four threads. It synthesized and
laid out the tile and release 1.3's top from their RTL, checked the top's
GDS against run rel-3's digest, made the change order, and ran both
sign-offs with the release bars, the power goals and the frozen table,
every project check and the hand-off. Both sign-offs passed, and every
project step passed unaided. The verdict lines were::

    SIGNOFF PASS render_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS render_top: 32 passed; not applicable: antenna, rebuilt

The first build, run rel-4 of commit 1f40bfc, gave the same verdicts and
the same layouts byte for byte, and failed one step of its own:
``check-floorplan-render_top-unlisted``, the run of the top's floorplan
check without the list of used spares, failed as it must on 228 spare pins,
but the step's test wanted one of the five lines printed to name a net of
the fix, and they named tapped nets. Commit afd050c accepts any net there
and changes nothing else that the build reads but a picture target. Run
rel-4 took 113 min 19 s.

The steps and their wall times are listed below.

=================================== =========== ==================================================
Step                                Wall time   Result
=================================== =========== ==================================================
tile synthesis to GDS, tile         13 min 8 s  SIGNOFF PASS, 28 checks, power goal 7.092 mW;
sign-off, release bars                          views equal rel-3's
release 1.3's top to GDS, digest    61 min 18 s base GDS equals rel-3's; SIGNOFF PASS, 32 checks,
check, change order, top sign-off,              power goals 158.544 and 11.993 mW, frozen table
release bars
reset simulation, floorplan checks  1 min 46 s  pass; top: 108 spares used in 12 islands, 684
                                                unused; without the list it fails on the rewired
                                                spares; bad cases fail
tile against release 1.3            3 s         7 of 7 views equal; an altered digest fails
GDS layers against the base         9 min 57 s  M2 to M5 and V1 to V4 differ, held layers equal
frozen table's bad case             4 min 18 s  one M6 wire moved fails on layer/M6
spares table, spare bad cases       56 s        108 spares written; planted faults named at each
                                                level
scan shift, both levels             37 s        8 of 8 and 72 of 72 chains
stage table, targets, flat timing   2 min 23 s  targets 19 of 19, flat func setup +11.8 ps, hold
                                                +10.2 ps
tile power, latency, cells by unit  24 s        16 tiles, 24 cycles
other bad cases                     1 min 18 s  each fails as expected
power report                        11 min 48 s both levels, classes add up to power_mw
flow against sign-off               1 min 11 s  both levels
enable proofs and their bad cases   9 min 53 s  pass, faults caught
decap cell bad cases, view checks,  1 min 10 s  bad cases fail; 23 files
hand-off
=================================== =========== ==================================================

The whole run took 120 min 11 s, and make ended with status 0.

.. image:: ../doc/layout_top_fix.png
   :width: 640px
   :alt: loader 0's circle fix, run rel-5

The close-up shows loader 0 of run rel-5's top between x 120 and 200 um
and y 5 and 55 um (``scripts/fix_picture.py``): its registers in blue,
other cells in grey, the spares that the fix uses in magenta and the
unused ones in pink, and the fix's wires by layer (M2 green, M3 blue, M4
orange, M5 red). The whole top (doc/layout_top.png) looks as in release 1.3.

2 Defect and Fix
================

A circle whose radius is under half a pixel tinted every pixel of its port
(design review, finding W). With OBJ_P2 = 0 the failing case of the finding
gave pixel (500, 500) a value of 32768 per channel where black was due, and
radii 0 to 7 gave every pixel of the raster a coverage of 128 - 16r. The
tile clamps the edge distance to 16 times P2, and the top's scale saturates
for radii up to 8, so the clamp stopped short of coverage 0. The benches
missed it, because the model had the same formulas and every expected file
came from the model.

The fix is in the four table loaders (Specification, section 15.2; Interface
Specification, section 6.2): every circle's radius word goes out with bit 3
set, and a radius of 0 turns the next word, P3, into KIND with kind 0. Far
from the circle every radius now gives coverage 0, and a circle of radius 1
to 8 is a dot of peak 128 + r * r that ends 0.71 to 0.87 pixel from its
centre. For radii of 9 and more the coverage is that of release 1.3: every
locked top and tile case regenerates from the fixed model byte for byte.

The fix went through three revisions before the change order could meet
timing (section 6). The first set bit 3 from a zero test of the word's own
bits [11:4] and rewrote the address from a test of all twelve, on the bus
register's inputs; the second set bit 3 for every circle and took the radius
word's bit 3 from the data path into a flop. The bench author's hazard case
then found that the third revision cleared the field of a moved word in one
motion load of four when object 0 was a circle of radius 0 or 8, because the
word selects rest on the absent slot 3 between loads, which reads object 0.
The zero test now takes no moved word, and the new case holds that case.

3 Tests
=======

The tests of the fix do not lean on the model's formulas. They are listed
below.

============================== ===========================================================
Test                           Content and result
============================== ===========================================================
property test (the             every radius 0 to 4095 built as the top's load builds it
coverage limits test of        and taken through the model's tile coverage: radius 0 covers
``make model-tests``, in CI)   nothing, no pixel whose centre is more than one pixel
                               outside the edge is covered, coverage never rises with the
                               distance, on rays and a grid of sub-pixel centres; P2 with
                               bit 3 set gives the same coverage as P2 = r for every r of 9
                               to 4095; boxes of zero width or height and sweeps of zero
                               width cover nothing, and nothing more than one pixel outside
                               a box or a band is covered, with edges at the raster's ends.
                               148 model tests pass in 10 s. With release 1.3's words 39
                               fail, with the first revision's 25. No further fault was
                               found in boxes or sweeps.
top case circles (run with     the failing frame of finding W, radii 0 to 8, 9, 15, 16 and
edges)                         40 on ports 0 and 2, a radius written from 0 upward with
                               COMMIT each frame, and object 0 at radius 0 and then 8 in the
                               top slot with a moving box in slot 0 over motion loads of
                               all four phases. Its generator checks every pixel more than
                               one pixel outside every circle against the background,
                               without the model. 48 us simulated, 1.5 s at RTL.
faults                         ``circle_fix_removed``, ``circle_zero_kept`` and
                               ``circle_zero_on_moved`` each fail the bench (15 of 16
                               items) and pass with the locked cases alone (16 of 16),
                               run on patched copies of the project; sign-off's faults
                               check takes all three with the seven of release 1.1
============================== ===========================================================

The locked cases pass on the fixed RTL at RTL and at gate level, and so
does the new case, in CI (``make function-render_top``) and in both
sign-offs of the top (cf-1, rel-4 and rel-5), whose gate-level check runs the
twelve bench runs on the synthesized and on the final netlist.

4 Change Order
==============

The change order read release 1.3's top as rebuilt by the run, whose GDS
digest equalled rel-3's (``circle-fix: the base top's GDS equals release
1.3's``). Its input nets came from the base netlist by their logic function
(``flow/lib/eco_taps.py``, 16 taps in the four loaders), and one register
output with an M6 jog (loader 1's data bit 2) was taken from its hold
buffer's copy. Each loader's bit 3 is forced through the input, of those
that force it alone, with the most slack on the base's extraction; each
gate's other inputs keep their nets. They are listed below.

====== ============ ===== ====================== ==========
Loader Gated input  Value Net (base)             Slack, ps
====== ============ ===== ====================== ==========
0      _45139_/E    0     _22137_                +241.7
1      _45587_/E    0     _22585_                +295.9
2      _46021_/D    0     _23018_                +353.1
3      _46448_/E    0     _23446_                +311.3
====== ============ ===== ====================== ==========

Each loader takes 26 gates and one flop from three islands, 108 spares in
all (4 flops, 16 NAND2, 24 NOR2, 12 AOI21, 12 AOI22, 12 OAI21, 4 OAI22,
12 AO22, 8 INV and 4 XOR2, where a complex gate with tied inputs stands in
for a NAND2, NOR2 or AND and the XOR2 for an inverter). The Spares Used by
the Circle Fix table (runs/release_1_4_spares.rst, generated by the run)
names each spare, the gate that it stands for, its island and the island's
distance. The islands are listed in the Specification, section 15.3.

The slack at the fix's endpoints, timed by the flow on its own extraction
of the final layout, is listed below with the base's at the same pins.

====== ==================== ==================== ==================== ===========
Loader cfg_data[3] (base)   cfg_addr[2] (base)   cfg_addr[1]          flop D
====== ==================== ==================== ==================== ===========
0      +48.6 (+170.3)       +169.0 (+490.3)      +222.0               +94.8
1      +69.5 (+140.4)       +254.8 (+497.5)      +234.0               +236.6
2      +91.0 (+184.1)       +259.6 (+518.6)      +223.7               +75.1
3      +86.0 (+177.5)       +177.8 (+469.0)      +272.8               +199.5
====== ==================== ==================== ==================== ===========

Setup slack is at SS, in ps; hold slack at these pins is +34.0 ps or more.
The fix's paths are not among sign-off's worst (section 5).

The change touched 228 nets: 116 new (the fix's own and eight
tie-high nets), 24 that lost a pin (the four gated inputs, the eight
address inputs and the twelve islands' tie-low nets), whose wires came off,
and 88 that only gained a pin, which kept their wires. The router
worked on those alone, on M2 to M5, with the other 73,879 nets held, and
the check of the whole layout found no violation. Sign-off's frozen table
gives the figures below.

==================== ======= ==================================================
Figure               Value   Note
==================== ======= ==================================================
cells_added          8       the eight tie-high cells that the fix connected; the
                             base netlist writes an open cell without pins, so
                             sign-off reads them as new, while base_layers finds
                             every cell of the start in its place
cells_removed        0
cells_resized        0
cells_moved          0
nets_rerouted        228
==================== ======= ==================================================

The GDS of the changed top and of the base were compared layer by layer
(``make mask-diff``, ``scripts/gds_layer_diff.py``). The layers that differ
are the masks that the change costs, listed below with their changed
shapes and XOR area; every other layer, M1 and M6 to M9 among them, is
equal.

====== ===== ============== =============
Layer  GDS   Shapes changed XOR area, um2
====== ===== ============== =============
M2     20/0  1,364          6.75
V1     21/0  (vias)         0.20
V2     25/0  (vias)         0.36
M3     30/0  1,154          10.45
V3     35/0  (vias)         0.35
M4     40/0  1,081          84.48
V4     45/0  (vias)         0.67
M5     50/0  584            40.28
====== ===== ============== =============

The comparison counts the shapes of each cell of the same name and, since
the cell trees differ, takes the XOR of each layer flattened. The vias are
instances of via cells, so only their XOR area counts. The frozen table's
held layers (V0 and V5 to M9) are equal, which ``make mask-diff`` checks
against the table itself. M1 is equal too, although sign-off's frozen check
counts the 211 new VIA12 as M1 shapes, so the table does not hold it.

5 Figures beside Release 1.3
============================

The top's figures of run rel-5 are listed below beside release 1.3's (run
rel-3), from the sign-off command's reports and the project's checks. The
tile's are those of rel-3 in every figure, since its views are.

=============================== ======================== ========================
Figure                          rel-3 (release 1.3)      rel-5 (release 1.4)
=============================== ======================== ========================
setup slack, SS                 +13.0 ps                 +13.0 ps
hold slack, FF                  +10.1 ps                 +10.2 ps
flat timing, func setup / hold  +11.8 / +10.2 ps         +11.8 / +10.2 ps
port skew, func / shift         37.5 / 46.9 ps           37.6 / 46.7 ps
pix_clk insertion, skew, SS     520 to 637 ps, 117.3 ps  520 to 637 ps, 117.1 ps
own cells' power                11.923 mW                11.993 mW
block power                     158.474 mW               158.544 mW
static IR drop                  1.14%                    1.14%
cells at synthesis              36,215                   36,421 (fixed RTL)
placed cells                    72,270                   72,270
wire length                     899,013 um               904,658 um
timed endpoints                 61,232                   61,240
spare cells used                0 of 792                 108 of 792
=============================== ======================== ========================

The worst setup path is release 1.3's, from the gamut unit's product
registers to its result colour, which the change order does not touch. The
fix's own paths have the slack of the gated inputs less their detour
(section 4). The own cells' power rose by 0.070 mW, the fix's gates and the
longer wires of the tapped nets.

6 What Failed on the Way
========================

The change order was brought up on the main build's copy of release 1.3's
top (co runs, judged at the change order's own final report, timed by the
flow's extraction) and signed off once before the release runs (cf-1). Each
trial that decided something is listed below.

======= ================================================ ===================================
Trial   Change                                           Outcome
======= ================================================ ===================================
co-1    first revision: zero tests of the word's bits on WNS -499.6 ps: the tests added
        the bus register's inputs, two islands a loader  about 580 ps to data that arrive
                                                         85 ps before the edge
co-2    second revision: bit 3 set for every circle by   WNS -72.8 ps (loader 1), -8.9 ps
        an AO22 before the register, the zero test one   (loader 0): the AO22 and 60 um of
        cycle later on the register's outputs            wire on the data path; M6 and M7
                                                         changed in 673 shapes
co-3    bit 3 forced through an early input of the gate  fix paths out of the worst 20;
        that drives the register, three islands a        worst slack +2.6 ps, the gamut
        loader; every other net held, router top M5      path of release 1.3; two tapped
                                                         nets with an M6 jog routed anew
co-4    as co-3 with the router's top at M7              86 of the fix's nets took M6 or M7
co-5    nets with wire above M5 in a pass of their own,  their M6 jogs moved within the
        M6 and M7 blocked but for windows on their       windows
        shapes
co-6    a buffered copy for a tap with an M6 jog, and    no shape above M5 changed; the
        the radius's bit 3 from the object's register    layout of cf-1, rel-4 and rel-5
        in place of a working register with one
cf-1    top sign-off of co-6 (commit 68b97fb)            SIGNOFF FAIL on the frozen table
                                                         alone: M1 held, and sign-off counts
                                                         the 211 new VIA12 as M1 shapes;
                                                         every other check passed, the
                                                         record among them
======= ================================================ ===================================

Before co-6 the hazard case of the bench author failed on the third RTL
revision (section 2), which co-6 already carried fixed. After cf-1 the
frozen table stopped holding M1 (commit 28f3246), and a frozen-only run on
cf-1's layout passed, as did the bad case with one M6 wire moved (FAIL on
layer/M6, as required). Trial cf-1 gave setup +13.0 ps and hold +10.2 ps at
the top, the figures of rel-3, because the top's worst paths do not pass
the fix.

7 Not Checked and Weak Points
=============================

- The fix's inputs are found by function among the nets of the bus
  register's fan-in; a netlist built otherwise could hold no such net, and
  the stage then fails rather than builds the function from gates.
- A touched net with wire above M5 cannot keep its exact shapes there; the
  stage avoids such taps by a buffered copy where one exists and otherwise
  lets the mask comparison fail.
- radius_sent reads the object's radius register at the radius word; a ring
  write to OBJ_P2 between the circle terms and the radius word would mix
  the terms of two radii, as in release 1.3.
- The change order's timing was judged by sign-off alone; the flow has no
  timing repair after it, and none was needed.
- Unchanged from release 1.3: dynamic IR drop, SRAM views, sampled DRC,
  random RTL compare points, no ATPG (HDR Renderer Integration Notes,
  section 8).
