.. ===========================================================================
.. integration.rst : notes for placing the renderer in a chip
.. ===========================================================================

===============================
HDR Renderer Integration Notes
===============================

1 Block
=======

The renderer is delivered as one hard macro, ``render_top``, with its
sixteen ``render_tile`` copies inside. Its outline is 651.186 x 325.620 um
(212,040 um2), twice as wide as tall, with the long side south against the
link layer. It uses every metal layer up to M9 (signals on M1 to M7, power on
M8 and M9), so no chip wiring can cross it. The outline is that of run
clean-2, the run of release 1.0. The ports and their behaviour are
given in the HDR Renderer Interface Specification, and the design in the HDR
Moving-Pattern Renderer Specification.

1.1 Instantiation
-----------------

The block is instantiated by its module name with every port connected, as
below. ``TOP_SCAN_CHAINS`` is 72 and ``PORT_DATA_BITS`` is 144.

.. code-block:: systemverilog

   render_top u_renderer (
     .pix_clk            (pix_clk),
     .pix_rst_n          (pix_rst_n),
     .out0_data          (out0_data),          // [143:0], likewise out1 to out3
     .out0_valid         (out0_valid),
     .out0_line          (out0_line),
     .out0_frame         (out0_frame),
     .link0_frame_strobe (link0_frame_strobe), // likewise link1 to link3
     .link0_line_strobe  (link0_line_strobe),
     .load_axis_tdata    (load_axis_tdata),    // [63:0]
     .load_axis_tvalid   (load_axis_tvalid),
     .load_axis_tlast    (load_axis_tlast),
     .load_axis_tdest    (load_axis_tdest),    // [2:0]
     .load_axis_tready   (load_axis_tready),
     .ring_clk           (ring_clk),
     .ring_rst_n         (ring_rst_n),
     .ring_in_data       (ring_in_data),       // [7:0]
     .ring_in_valid      (ring_in_valid),
     .ring_out_data      (ring_out_data),      // [7:0]
     .ring_out_valid     (ring_out_valid),
     .scan_en            (scan_en),
     .scan_in            (scan_in),            // [71:0]
     .scan_out           (scan_out)            // [71:0]
   );

The macro is placed unrotated (R0), with its long side south facing the
link layer. Its LEF obstructs M1 to M9 over the whole outline. The supplies
VDD and VSS are taken in on the block's vertical M9 straps, 1.6 um wide, and
the chip grid must land on every one of them (section 6.2). ``scan_en`` must be tied or driven to 0 in
functional operation, and the scan inputs may then be left at any value.

1.2 Release 1.1
---------------

Release 1.1 adds HOLD, bit 1 of each port's CONTROL register (offset 0x00),
with which software stops a moving pattern on a frame and resumes it later.
HOLD is read and write and resets to 0. While a port's HOLD is 1, its motion
loads leave every object where it stands, and once HOLD is 0 again motion
goes on from there with the velocities then in OBJ_VELOCITY. A load takes
HOLD at its frame strobe, as it takes COMMIT and the velocities, and a full
load sets new positions whatever HOLD is. Every write to CONTROL sets HOLD
to bit 1 of its data, so 0x3 requests a full load and sets HOLD, 0x1
requests one and clears HOLD, and 0x2 or 0x0 sets or clears HOLD alone.
Software changes HOLD alone by writing 0x2 or 0x0 and never by writing back
a value that it read, because a COMMIT read as 1 and written back can
request a second full load. Software written for release 1.0 behaves as
before if it writes 0 in bit 1 of CONTROL, which release 1.0 ignored. Each
port's HOLD acts on that port alone, a pixel reset clears it and a ring
reset leaves it (Interface Specification, sections 5.2, 6.1, 8 and 9).

Release 1.1 is made from the routed top of release 1.0 by an engineering
change order (HDR Moving-Pattern Renderer Specification, section 12). Its
ports, pins, pin order, outline, clocks, supplies and power grid, latency
and scan ports are those of release 1.0, and so are the tile and every view
of it. The top's netlist, SPEF, Liberty views, LEF, GDS and SDC files are
new (section 2), and four of the top's scan chains have two more flops each
(section 7).

1.3 Release 1.2
---------------

Release 1.2 lowers power at the targets of release 1.1 (HDR Moving-Pattern
Renderer Specification, section 13). Function, latency, throughput, the
ports, the pins, the pin order, the outline, the clocks, the supplies and
the power grid are those of release 1.1, so software and the link layer see
no difference. Both levels are laid out again, so every view of both levels
is new, and the scan chains have new lengths (section 7). Clock gates that
synthesis makes from register enables pass the clock whenever ``scan_en``
is 1, as the instantiated ones do, so the chains shift as before. The new
power figures are given in section 6.

1.4 Release 1.3
---------------

Release 1.3 adds spare cells and decap cells to both levels, so that a
later fix can be made in metal alone (HDR Moving-Pattern Renderer
Specification, section 14). Function, latency, throughput, the ports, the
pins, the pin order, the outline, the clocks, the supplies and the power
grid are those of release 1.2, so software and the link layer see no
difference. Both levels are laid out again, so every view of both levels is
new and the scan chains have new orders. The spares, their names and their
use are given in section 9.

Release 1.3 was first built by run rel-2, in which the top's floorplan check
failed on one spare island. Run rel-3 built it again with the top laid out
anew and the tile as in rel-2. In rel-3 the top's placement regions hold
their registers for the first time (design review, finding V): the 588
output port registers stand in the 5.4 um band along the south edge, each
in the quarter of its pin, and the ring node's registers at the west end of
the strip. Up to rel-2 these regions stood empty: of the 576 output data
registers of rel-2, 340 stood within 10 um of the south edge and 148 more
than 20 um from it, up to 184 um in the channel between the tile rows. The
ports, their budgets and the pin order are unchanged. The views of rel-3
replace those of rel-2.

1.5 Release 1.4
---------------

Release 1.4 fixes one functional defect. A circle whose radius was under
half a pixel (OBJ_P2 bits [11:0] from 0 to 7, in 1/16 pixel) tinted every
pixel of its port, with a coverage of 128 - 16r. A circle of radius 0 now
covers no pixel, a circle of radius 1 to 8 is a dot of at most about
0.87 pixel radius, no pixel whose centre lies more than one pixel outside a
circle's edge is covered, and coverage never rises with the distance from
the centre (Interface Specification, section 6.2). Software that hid a
marker by writing a radius of 0 now gets an empty slot, and a circle that
grows from 0 shows as a dot from r = 1. Circles of radius 9 and more render
as before.

The fix is in the top's four table loaders, made in metal on release 1.3's
routed top with 108 of its 792 spare cells (Specification, section 15).
Every cell, decap and filler of the top stands where release 1.3 placed it,
and only the wires and vias of M2 to M5 (V1 to V4) changed. The tile is
unchanged: its GDS, LEF, Liberty, netlist and SPEF equal release 1.3's byte
for byte. Pins, pin order, outline, clocks, scan chains, the power grid,
latency (24 cycles on every lane) and throughput are those of release 1.3.

1.6 Release 1.5
---------------

Release 1.5 mends one functional defect. With frame strobes L + 1 cycles
apart on a port (35 cycles for motion loads, 114 for full loads, Interface
Specification, section 6.5), a ring access to that port's registers was not
performed while the strobes went on, and the ring controller, which keeps
one packet at a time on the ring, stalled with it. An access now waits for
one load at most, at any spacing of frame strobes, and is answered within
the 48 ring cycles of section 5.1. A write that takes effect at the
accepting edge of the next load counts for that load (section 8). Load
lengths, latency (24 cycles on every lane) and throughput are unchanged.

The top is laid out again from the RTL, which also holds release 1.4's
circle fix, so release 1.4's metal-only change order is not part of the
build. Pins, pin order, outline, clocks, scan chains, supplies and the power
grid are those of release 1.4, and the tile's views equal release 1.3's
byte for byte. Every spare cell of the new top is unused. The HDR
Moving-Pattern Renderer Specification, section 16, gives the change and the
layout.

2 Hand-off Views
================

``make signoff`` ends by collecting the views of both levels into
``build/handoff/`` from the same build (``make handoff`` does this on its
own after a build). The files are listed in the Hand-off Manifest of the
release run, with their sizes and SHA-256 digests, and each level's GDS there
is the one that its sign-off run read. They are listed below.

================== ============ =========== ==========================================================
View               render_tile  render_top  Contents
================== ============ =========== ==========================================================
GDS                yes          yes         final layout, the top with the tiles merged in
LEF                yes          yes         abstract with pins, obstructions and supply pins
Liberty            yes          yes         timing views at SS, TT and FF, written from the final
                                            layout
netlist            yes          yes         final Verilog netlist with the scan chains stitched
SPEF               yes          yes         parasitics of the final layout from the layout flow's
                                            extraction, from which the Liberty views were written
SDC                yes          yes         the constraint source, which selects its mode by
                                            ``SDC_MODE``, and the resolved constraints of the func
                                            and shift modes (``LEVEL_func.sdc``, ``LEVEL_shift.sdc``)
pin-order file                  yes         order of every south-edge pin, shared with the link layer
stage table        yes                      routed setup slack per tile stage, and the fanout and
                                            slack behind each clone decision
latency table                   yes         latency of every lane and pixel group (section 4)
================== ============ =========== ==========================================================

In release 1.1 the top's views are written from the layout of the change
order, the resolved SDC files of both modes included. The top's LEF keeps
the pins and outline of release 1.0, and the constraint source is unchanged.
Every GDS is now written with zero dates in place of its write time, so a
rebuild of the same commit gives the same digest. The GDS files of release
1.0 carried their write dates, so the tile's GDS of release 1.1 has a digest
other than the one in the manifest of release 1.0, although the tile is not
laid out again.

In release 1.5 the tile's views and the pin order are release 1.3's byte for
byte. Every view of the top is written from its new layout. The manifest of
run rel-6 marks each file against release 1.4.

In release 1.4 the tile's views, the pin order, the top's LEF and the top's
constraint files are release 1.3's byte for byte. The top's GDS, netlist,
SPEF and Liberty views are written from the changed top. The manifest of
run rel-5 marks each file against release 1.3.

In release 1.3 every view of both levels is new but the pin order, the
tile's LEF and the constraint sources of both levels. The top's LEF keeps
its pins and outline, and its obstructions follow the new routing. The
manifest of run rel-3 marks each file against release 1.2. Between rel-2 and
rel-3 the tile's views are equal byte for byte, and of the top's only the
LEF and the SDC source are.

The Liberty views are written one corner to a session, because with
several corners loaded every view gets the slow corner's clock-to-output.
Their constraints leave out the port driving cells, which would otherwise be
counted into every arc. The typical (TT) view is needed by the top's
sign-off, which reads a hardened block at that corner as well. Each level's
views are checked against its LEF pins and for corner order (clock to
output rising from FF to TT to SS) before they are collected.

In the top's Liberty views the memory arcs come from the kit's typical-only
memory models at every corner, so the top's SS and FF views are exact for
the standard cells and the tiles only. The sign-off runs extract their own
parasitics, which read about 10% less wire capacitance than the flow's SPEF.
The flow's SPEF is therefore the more pessimistic of the two.

3 Pins
======

The pins are placed by edge as listed below.

====== ====================================================================== ======
Edge   Pins                                                                   Count
====== ====================================================================== ======
south  out{p}_data, out{p}_valid, out{p}_line, out{p}_frame,                  668
       link{p}_frame_strobe, link{p}_line_strobe, load_axis_*, pix_clk,
       pix_rst_n
west   ring_clk, ring_rst_n, ring_in_data, ring_in_valid, ring_out_data,      20
       ring_out_valid
north  scan_en, scan_in[71:0], scan_out[71:0]                                 145
east   none                                                                   0
total                                                                         833
====== ====================================================================== ======

The south edge follows the link layer's pin order. The data pins interleave
the four ports bit by bit, so lane l of every port lands in quarter l of the
edge. The 668 south pins leave about 0.97 um a pin. Pins are on M5 on the
south and north edges and on M4 on the west edge. The pin-order file gives
the position of every pin, marks, strobes and stream included, and is the
reference for the link layer's own pin placement. The stream pins are at the east end of the south edge and
``pix_clk`` and ``pix_rst_n`` at its centre. The ring pins are on the west
edge beside the strip.

4 Clocks and Resets
===================

``pix_clk`` runs at 1.0625 GHz and ``ring_clk`` at 100 MHz, asynchronous to
each other. In the shift mode both run at 100 MHz and ``scan_en`` is 1.

``pix_rst_n`` and ``ring_rst_n`` are active low and independent, and may be
asserted and released in any order. Each is synchronized inside the block,
so its clock must run while it is low. The edges at which each reset acts
and the minimum lengths are given in the Interface Specification, section 9.

The link layer inserts its sync a fixed count after its strobe. The figures
it needs are below.

====================== ===================== ============================================================
Figure                 Value at OBJECTS = 3  Definition
====================== ===================== ============================================================
RENDER_LATENCY         24 cycles             pattern-memory read to output port register
strobe to first group  26 cycles             edge S that accepts a line strobe to the edge that loads
                                             group 0 of the line, S + 2 + RENDER_LATENCY
====================== ===================== ============================================================

Both figures change if timing closure adds a register stage, so the link
layer takes them from the release that it integrates.

.. include:: latency_table.rst

The minimum reset lengths are 8 cycles of ``pix_clk`` for ``pix_rst_n`` and
4 cycles of ``ring_clk`` for ``ring_rst_n``, each with its clock running.

5 Timing at the Boundary
========================

The port budgets are external delays that count from the mean arrival of
``pix_clk`` or ``ring_clk`` at the block's registers, as the constraints and
sign-off count them. They are listed below.

============ ========= ======== ======== ========================================
Interface    Clock     Maximum  Minimum  Counterpart
============ ========= ======== ======== ========================================
out{p}_*     pix_clk   330 ps   0 ps     link layer input registers
link{p}_*    pix_clk   330 ps   0 ps     link layer strobe registers
load_axis_*  pix_clk   425 ps   0 ps     DMA fabric, in and out
ring_*       ring_clk  4 ns     0 ns     neighbouring ring nodes
scan_*       either    5 ns     0 ns     tester, shift mode at 100 MHz
============ ========= ======== ======== ========================================

The mean arrivals of release 1.5 are listed below, from ``make
clock-arrival`` in run rel-6, which reads the routed top with its
extraction at one corner a session.

========== =========== ===========
Clock      SS          FF
========== =========== ===========
pix_clk    605.9 ps    366.0 ps
ring_clk   129.8 ps    72.5 ps
========== =========== ===========

The link layer, the DMA fabric and the neighbouring ring nodes must clock
their registers at that arrival, or take the difference from their own
share of the budget. A counterpart clocked at the block's clock pin instead
sees its edge that much earlier, which costs the outputs that much of their
330 ps and the inputs that much of their hold, since the minimum delays of
0 ps then no longer cover it.

The block is closed with every input driven by a BUFx4_ASAP7_75t_R and every
output loaded with 5 fF. A stronger load or a weaker driver is outside the
closed budget. Setup is closed at SS, 0.63 V, 100 C and hold at SS and FF,
with 28 ps and 8 ps of uncertainty.

6 Power
=======

6.1 Supplies and load
---------------------

The block has one supply, VDD, and one ground, VSS, taken in on its M9
straps. Every tile's current flows through the top's grid, so the tiles
are part of the top's load. The load is listed below.

================ ====== ========== =============== ============================================
Load             Count  Each       Total           Basis
================ ====== ========== =============== ============================================
render_tile      16     7.09 mW    113.5 mW        tile sign-off run rel-3, on its workload
                                                   (release 1.2: 6.95 mW each)
SRAMs            8                 33.1 mW         typical-only views and fixed values, an
                                                   estimate (run rel-3)
top's own cells                    11.9 mW         top sign-off run rel-3 (release 1.2: 11.2 mW)
block                              158.5 mW        top sign-off run rel-3, TT (release 1.2:
                                                   155.4 mW)
================ ====== ========== =============== ============================================

Power is taken from the testbench workloads at full rate. The tile's figure
comes from its own run, with every object slot in use, and the top's run
counts each of the sixteen copies with it. From release 1.2 most registers
that load only while tables load or on a valid entry sit behind clock
gates, so the block draws less while it idles or blanks and more in a frame
that loads every table. The workloads include table loads, and the figures
above are their averages. The power of each class and unit is given in the
records of runs rel-2 (the tile) and rel-3 (the top). The spare flops' clock
pins take 0.061 mW in each tile and 0.114 mW at the top, and the decap cells, which these figures leave out,
leak 1.41 uW for the block at TT.

6.2 IR drop
-----------

The specification allows 3% static drop per rail, shared between the levels
as below.

============================================== ==================== ================================
Part of the path                               Share of the supply  Judged by
============================================== ==================== ================================
chip grid down to the top's M9 pins            not included         chip integration
M9 pins to the tile landings, strip and SRAMs  2%                   run rel-3, 1.14% (7.98 mV)
landings to the tile's cells                   1%                   run rel-3, 0.47% (3.28 mV)
============================================== ==================== ================================

The tile's run is fed at the points where the top's stacks from M8 land on
its M5 straps, taken from the two layouts, so the tile's figure holds only
for the top's grid with M8 straps 25 um apart for each net at the centres
of run top-p2. Run top-s2 narrowed the M8 straps to 0.6 um about the same
centres, which leaves the landing points in place. A change of pitch or
position needs a new tile run. The top's run
feeds each M9 strap along its whole length, so the chip's grid must meet
every M9 strap of the block. Its own drop down to those straps is not part
of the block's 3% and must be budgeted at chip level. The SRAMs count with
the estimate above, so the top's figure is an estimate until real memory
views replace the abstract ones.

7 Scan
======

The block has 72 full-scan chains on ``scan_in[71:0]`` and
``scan_out[71:0]``, enabled by ``scan_en``. Each chain holds flops of one
clock domain, and every chain passes its input to its output unchanged.
Both levels were laid out again in release 1.3, so every chain has a new
order, and the chains hold no spare flop. The chains are listed below with
their lengths in the delivered netlist of release 1.3.

========== ============== ============== ====================================================
Chains     Clock          Flops a chain  Content
========== ============== ============== ====================================================
0 to 63    pix_clk        1,379 or 1,380 two chains of one tile (656 or 657 flops each), then
                                         67 of the top's own flops
64 to 70   pix_clk        1,372 or 1,373 the top's own flops
71         ring_clk       86             the ring-domain flops
========== ============== ============== ====================================================

A chain c below 64 has 1,380 flops where c mod 4 is 3, because the tile's
chain 7 has 657, and 1,379 otherwise. The lengths are those of release 1.2.

Chain c for c below 64 passes chains 2(c mod 4) and 2(c mod 4) + 1 of tile
c div 4 (Interface Specification, section 1.1). Every clock gate takes
``scan_en`` as its test enable. ``scan_en`` must be 0 in functional
operation. The chain order is the one in the delivered netlist. A shift
simulation passes on all 72 chains of the top and all 8 of the tile (run
rel-3, release 1.3). The clock gates that synthesis makes from register
enables take ``scan_en`` as their test enable too.

8 What Is Not Signed Off
========================

Release 1.0 comes from run clean-2 (commit a74d5df), one ``make signoff``
from a fresh clone that rebuilt both levels and gave SIGNOFF PASS at both
with the release bars (top setup slack +18.9 ps at SS, hold slack +1.3 ps at
FF), and in which every project check passed. Release 1.1 comes from run
eco-1 (commit fa226e2), one ``make signoff`` from a fresh clone that rebuilt
release 1.0, made the change order with its repair round and gave SIGNOFF
PASS at both levels with the release bars (top setup slack +0.9 ps at SS,
hold slack +0.3 ps at FF). Release 1.2 comes from run rel-1 (commit
02f58d3), one ``make signoff`` from a fresh clone that laid out both
levels again and gave SIGNOFF PASS at both with the release bars and the
power goals (top setup slack +30.2 ps at SS, hold slack +10.4 ps at FF), and
in which every step passed unaided. Release 1.3 comes from run rel-3
(commit 21a4054), one ``make signoff`` from a fresh clone that laid out
both levels with spares and decaps and gave SIGNOFF PASS at both with the
release bars and the power goals (top setup slack +13.0 ps at SS, hold
slack +10.1 ps at FF), and in which every step passed unaided. Its first
build, run rel-2 (commit 2e0832d), failed the top's floorplan check on one
spare island and is superseded. The top's setup slack is 17.2 ps thinner
than release 1.2's, for the cause given in the record of run rel-3
(section 4). Release 1.4 comes from run rel-5 (commit afd050c), one ``make
signoff`` from a fresh clone that rebuilt release 1.3's top, checked it
against run rel-3's GDS digest, made the metal-only change order and gave
SIGNOFF PASS at both levels with the release bars, the power goals and the
frozen table (top setup slack +13.0 ps at SS, hold slack +10.2 ps at FF),
and in which every step passed unaided. Its first build, run rel-4 (commit
1f40bfc), failed one bad case of its own checks and is superseded. Release
1.5 comes from run rel-6 (commit 4ee4939), one ``make signoff`` from a
fresh clone that laid out the top again from the RTL with its timing ECO
and gave SIGNOFF PASS at both levels with the release bars and the power
goals (top setup slack +5.0 ps at SS, hold slack +5.7 ps at FF), and in
which every step passed unaided. The items below lie outside sign-off or
rest on estimates and samples.

==================================== ================================================================
Item                                 State
==================================== ================================================================
SRAM timing and power                the memories are abstract views with typical-only Liberty, so
                                     their timing at SS and FF and their power are estimates. The
                                     worst setup path of run clean-2 started at a curve store's read
                                     data, and the top's IR drop and power count the SRAMs'
                                     estimated power.
DRC                                  the kit's flow deck only, on a sample of windows: 436 of 2,178
                                     at the top and 36 of 104 at the tile (runs clean-2, rel-1,
                                     rel-2 and rel-3).
                                     No class of error beyond a stock block's was found.
RTL check                            some compare points rest on 20,000 random cycles rather than a
                                     proof: 970 of 15,783 in the tile and 48 of 44,322 in the top
                                     (runs rel-2 and rel-3)
enables of release 1.2               proved against release 1.1 from a reset state; the
                                     evaluator's proof starts from all registers at zero, and its
                                     proof from an arbitrary start was undecided, so random power-up
                                     states rest on two co-simulations of 200,000 clocks
power                                the sign-off command's figures at TT on the testbench workloads,
                                     without glitches; the SRAMs' share is an estimate
dynamic IR drop and current density  not judged. Only the static drop is, so what the decaps of
                                     release 1.3 do for supply noise is not measured.
spare cells                          checked for mix, places, ties and scan by the project's
                                     floorplan checks; every spare of release 1.5 is unused
decap cells                          no Liberty view, so their leakage (1.4 uW for the block at TT,
                                     simulated from the kit's netlists) is outside the power
                                     figures
antennas                             the kit has no antenna rules, so none are checked
test patterns                        no ATPG has been run. The chains are checked by a shift
                                     simulation alone. The chain report of release 1.0 gave one
                                     flop too many for chains 0, 4, ..., 60. From release 1.1 the
                                     report takes each tile chain's length from the tile's
                                     netlist, and the shift simulation fails on a report that
                                     states another length.
clock skew to the link layer         outside the block: the counterparts clock their registers at the
                                     mean arrival at the block's registers (section 5), or take the
                                     difference from their own share
chip grid drop                       outside the block's 3%
==================================== ================================================================

9 Spare Cells and Decoupling
============================

Each level holds islands of spare cells for metal-only fixes. An island
holds 14 gates (two INVx2, BUFx2, BUFx4, two NAND2x1, two NOR2x1, AOI21x1,
OAI21x1, AOI22x1, OAI22x1, AO22x1 and the LVT XOR2x1), two SDFHx1 flops, a
TIELO and a TIEHI cell. The kit has no two-input multiplexer, so AO22 with
an inverter on its select stands in for one. The islands are listed below.

=========== ======= ============================================ ==================================
Level       Islands Where                                        Count
=========== ======= ============================================ ==================================
render_tile 24      six rows of four over the whole core          432 cells in each of the 16 tiles
render_top  44      the strip (three lines, under and beside the  792 cells
                    SRAMs) and the channel between the tile rows
=========== ======= ============================================ ==================================

Release 1.5 lays the top out again, so every spare of both levels is
unused: 792 cells at the top and 432 in each tile. Release 1.4 had used 108
of the top's spares for its circle fix, which the new layout carries in its
netlist.

Every spare is named ``spare_iNN_KIND_N``, for example ``spare_i07_nand2_1``
or ``spare_i07_flop_0``, with the island's ``spare_iNN_tielo``,
``spare_iNN_tiehi`` and tie net ``spare_iNN_lo``. Inside a tile instance
the names carry the instance's path. Every unused spare input is on its
island's tie net and every unused output is open. The spare flops are clocked from the
nearest leaf of ``pix_clk``, with data, scan input and scan enable tied
low, and they are on no scan chain. A fix that uses a spare disconnects its
inputs from the tie net, wires them and its output in metal, and leaves
every cell, decap and filler in place. Sign-off then holds the changed
layout to the released one with ``base_layers`` frozen (Specification,
section 14.5). A fix in the tile is made in its master, so it reaches all
sixteen instances, and needs a new tile view set and a new top.

Every island meets the plan: its cells stand within 3.10 um of its centre
at the top and 2.84 um in the tile, against the 6 um allowed. In rel-2
four cells of the top's island ``spare_i12`` stood 15.1 um from its centre.
The top's island ``spare_i00`` stands above the first output band (y 5.4 to
5.9 um), where the ring node's region overlaps the band, rather than on its
line at y 3.78 um.

Decap cells fill about half of the tile's free sites and a tenth of the
top's, hottest places first, and fillers the rest. They hold 26.5 pF in
each tile and 42.5 pF in the top's own rows, twice each level's switched
capacitance per cycle, and they leak 1.41 uW in all at TT. The decap cells have no
Liberty view, so the power figures of section 6 leave them out.

