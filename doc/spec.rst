.. ===========================================================================
.. spec.rst : renderer specification, floorplan and clocking
.. ===========================================================================

=========================================
HDR Moving-Pattern Renderer Specification
=========================================

1 Design
========

The renderer is the only pixel source of a four-port UHD test-pattern
generator. Each port carries four pixels per clock (4.25 Gpixel/s at
1.0625 GHz), enough for 8K at 120 Hz in 12-bit RGB 4:4:4. Sixteen copies of
one hardened pixel-lane tile (``render_tile``) compute one pixel per clock
each, and the top level (``render_top``) holds what a port or the whole block
shares. The kit is ASAP7.

What is seen at the ports and in the registers is given in the HDR Renderer
Interface Specification. This document gives how the block is built,
floorplanned, clocked and signed off.

Release 1.0 is the design as laid out from its RTL. Release 1.1 adds HOLD,
bit 1 of each port's CONTROL register, which keeps a port's objects where
motion has brought them until it is cleared, after which motion resumes
from the held positions (Interface Specification, section 6.1). It is made from the routed top of release 1.0
by an engineering change order, and its tile is release 1.0's (section 12).
Figures in this document are release 1.0's unless they say otherwise.

The block has two levels, each also a sign-off configuration of the same
name. Their contents, the planned sizes and the sizes at synthesis are
listed below.

=========== ======================================== ================= ========================
Level       Contents                                 Cells (estimate)  Cells at synthesis
=========== ======================================== ================= ========================
render_tile palette, OBJECTS object slots with one   28,000            30,243 first (run
            coverage evaluator each, compositor,                       tile-p1), 31,172 latest
            output curve, table registers                              (run tile-s2)
render_top  sixteen render_tile instances, four      17,000 of its     39,797 of its own with
            raster units, four pattern memories,     own, and 8 SRAM   13,972 registers (run
            four curve stores, motion, gamut matrix, macros            top-s4), and 8 SRAM
            table loaders, ring node, register file,                   macros
            strip and output port registers
block       all of the above                         about 465,000     about 539,000
=========== ======================================== ================= ========================

The block figure at synthesis is sixteen tiles of the latest synthesis plus
the top's own cells.

``OBJECTS``, the number of object slots in a tile, is a constant of the
common package (accepted 2 to 4). The top reads the same constant, because
a hardened tile is instantiated with no parameter override. It was set once,
after the first synthesis, to the value that brings the tile nearest 28,000
cells. At ``OBJECTS = 3`` that synthesis gave 30,243 cells with 5,239
registers. A slot costs about 5,900 cells, so 2 would give about 24,000,
further from the estimate, and ``OBJECTS`` stays at 3. Throughput does not
depend on it. Figures in this document are for ``OBJECTS = 3``.

The top came out at 39,797 cells of its own against the estimate of 17,000,
2.3 times as many. Sign-off counted 39,781 logic cells on the routed top of
run top-s4, buffers and tie cells aside, which is the synthesized count less
its buffers and tie cells. The plan for the top is corrected to these
figures: 39,800 cells of its own, 14,000 of them registers, and about
539,000 cells for the block.

The top's cells are counted by unit on the synthesized netlist by the
project's own script (``make unit-cells``). Registers and clock gates keep
their RTL instance names in the netlist and are counted in the unit that
names them. Logic cells have generated names, so each is counted by its
cones. It goes to the unit whose registers, clock-gate enables, macro inputs
and output ports its output reaches through logic alone. Where these belong
to more than one unit, it goes to the unit whose registers, macro outputs
and input ports reach its inputs in the same way, and where these too
belong to more than one unit, to the unattributed row. Logic between two
units is therefore counted with the unit that registers its result. Sort,
divider and motion are parts of the table loader, told apart by their
registers (the sorted slot order, the circle terms with their results, and
the working positions with the motion stages). The ring node row holds both
halves of the register-access handshake, and the reset row also holds the
tile reset pipeline. Other and glue are the SRAM port multiplexers and the
constant scan outputs of the top module.

.. include:: top_cells.rst

The estimate was a single figure with no split by unit, so the difference
can't be set against planned figures unit by unit. The units that hold most
of it are listed below with what makes each large.

============= ==============================================================
Unit          Cause of its size
============= ==============================================================
gamut matrix  The nine products are split into nibble partial products over
              two register stages, because whole 16 x 17 products did not
              meet the 941 ps clock after placement. Each row and each
              product has its own copy of the input channels and the gamut
              select.
staging set   Every palette and object word of the four ports is held in
              registers of its own, apart from the tiles' copies, so that
              software writes reach the tiles only at a full load (Interface
              Specification, sections 5.2 and 6.1). Each word has a clock
              gate.
motion        Each loader keeps a working copy of its slots' four
              parameters, which the moves update, and selects and adds one
              field a cycle with saturation.
table loader  Each loader multiplexes every palette and object field onto its
              table bus and every colour to the gamut matrix.
tile feed     Each tile has its own table bus register and each pair of
              tiles another, and each tile has its own position and index
              registers.
register file Each port reads back every register word through a 32-bit
              multiplexer with registered word selects.
divider       Each loader works out k = 1/(2r) and r * r bit-serially and
              keeps the k of every slot.
============= ==============================================================


2 Data Flow and Pipeline
========================

2.1 Data flow
-------------

Each port has a raster unit driven by the link layer's frame and line
strobes. In every active cycle it reads the pattern-memory word that holds
its current four-pixel group, selects the four 4-bit indexes and sends each
of its four tiles a raster position and a background index. Lane l of a port
renders pixel x = 4n + l of group n. Reading in every active cycle, rather
than once for the four groups that share a word, gives every pixel the same
latency from its read.

Each tile returns one 36-bit pixel a fixed number of cycles later. The top
registers it in the strip below the tile's quarter and then in the output
port register beside its pin. The valid, line and frame marks pass through
a delay line of the same length in the top.

2.2 Latency budget
------------------

The latency is counted from the edge at which the pattern memory samples
its read address to the edge that loads the output port register. It is
fixed and equal on every lane. The planned budget is given below.

============== ====== ====================== ==================================================
Step           Level  Registers              Work
============== ====== ====================== ==================================================
pattern memory top    1                      read, data register
transport      top    2                      index select, two registers from the strip centre
                                             to the quarter
tile input     tile   1                      input register
evaluators     tile   7                      offsets, products, combine, scale, clamp
compositor     tile   2 x OBJECTS (6)        product, round and saturate for each slot
curve          tile   4                      segment find, parameter select, product, round and
                                             saturate
tile output    tile   1                      output register
output path    top    2                      strip register, output port register
total                 5 + TILE_LATENCY (24)  RENDER_LATENCY
============== ====== ====================== ==================================================

``TILE_LATENCY`` is ``13 + 2 * OBJECTS`` and ``RENDER_LATENCY`` is
``5 + TILE_LATENCY``, both constants of the common package. The
specification's limit of 31 cycles leaves the margin below for register
stages that timing closure may add.

======== ============= =============== ====================
OBJECTS  TILE_LATENCY  RENDER_LATENCY  Stages left under 31
======== ============= =============== ====================
2        17            22              9
3        19            24              7
4        21            26              5
======== ============= =============== ====================

A stage added in closure is added to the package constant of its level in
the same change, so that the testbench's expected latency stays equal to
the built one. No stage has been added. The top testbench's workload run
(``make function-render_top``) measures 24 cycles on all 16 lanes and all
four pixel groups of a word.

2.3 Stage timing
----------------

Each stage has 913 ps (941 ps less 28 ps of setup uncertainty) at SS,
0.63 V, 100 C. The evaluator and compositor multiplies are split so that the
stages balance at that period, because the latency leaves no room for
stages beyond the margin above.

Tile pipeline registers carry their stage in their names as the suffix
``_sNN``, with the tile input register as stage 01. The Tile Stage Table,
written from the routed tile by ``make stage-table``, gives the worst routed
setup slack of each stage and lists each register cloned from placed timing
with its fanout before and after. It is timed on sign-off's own extracted
parasitics, so that its worst slack is sign-off's within 2 ps. It also gives
the fanout at synthesis and after repair, with the worst slack of the paths
they start, for the table registers and the twenty registers of highest
fanout. A register is cloned where a path that it starts has less than 2 ps
of slack and it drives 16 leaf loads or more. No register qualifies, so none
has been cloned, and placement and its repairs met timing with buffers and
sizing alone. The table is written again from every new routed tile.


3 Tile
======

3.1 Coverage evaluators
-----------------------

Each object slot has one evaluator that handles all three kinds of shape,
selected by the slot's kind word, so any mix of shapes can be rendered. The
arithmetic is given in the Interface Specification, section 2.2.

An evaluator has three multipliers, because a circle needs three products
per pixel at full rate. Their use by kind is shown below.

======= ============== ============== ==============
Kind    First product  Second product Scale product
======= ============== ============== ==============
box     ox x oy        not used       not used
circle  dx x dx        dy x dy        e x k
sweep   nx x (2x + 1)  ny x (2y + 1)  not used
======= ============== ============== ==============

The two general multipliers are sized for the sweep's products (24 bits
signed by 14 bits). The scale operand e is clamped to plus or minus 16r
before the product, which is the range in which coverage lies between 0 and
1, so the scale multiplier stays at 17 by 20 bits.

Positions of boxes and circles are S15.4. This holds the 13.4 raster
position and lets an object lie partly or wholly beyond the left or top
edge. The sweep coordinate and edges are S15.8 and the normal is S1.22,
because s reaches about 8,811 pixels at the far corner of an 8K raster and
goes negative for a falling normal.

3.2 Compositor and curve
------------------------

The compositor blends the slots over the palette colour in slot order, two
stages a slot, in 16-bit linear light (Interface Specification, section
2.3). The table loader writes the objects into the slots sorted by priority,
so slot order is blend order. The output curve maps each channel to a 12-bit
code through 32 log-spaced segments in four stages (section 2.4). Every
stage rounds half up and saturates, bit-exact to the reference model.

3.3 Table registers
-------------------

The palette, the curve segments and the object slots are written over the
tile's ``cfg_`` bus by the top's table loader during vertical blanking
(Interface Specification, section 3), and are clock gated by bank. They
stay constant through active video but drive every multiplier and mux of
the tile, so each is cloned per consumer group where placed timing shows
the need.

They are timed as single-cycle paths. A multicycle exception would rest on
the loader writing only outside active video, which the timer can't check.

3.4 Tile pins
-------------

The tile's ports are listed in the Interface Specification, section 1.2.
All 126 signal pins sit on the tile's south edge on M5. The inputs take the
west half in the order in which their data is used, ``pix_clk`` is at the
centre under the middle of the tree, and the pixel and scan outputs take the
east half. The south edge is 72.3 um wide, about 1,500 M5 tracks.


4 Top Units
===========

4.1 Units
---------

The top's units are listed below.

=============================== ===== ============================================================
Unit                            Count Function
=============================== ===== ============================================================
raster                          4     counts the position from its port's strobes and timing
                                      registers, reads the pattern memory in every active cycle,
                                      produces the marks
pattern memory                  4     fakeram_256x64, one 64 x 64 index tile of its port
curve store                     4     fakeram7_256x32, eight curves of 32 segment words for its
                                      port
stream loader                   1     two-entry buffer on load_axis, writes the pattern memories
                                      and curve stores
motion                          1     adds each object's velocity to its working position once a
                                      frame, and adds none on a port whose HOLD is set
gamut matrix                    1     converts palette and object colours from BT.2020 to the
                                      port's primaries at a full load
table loader                    4     writes palette, sorted objects, circle values and the
                                      selected curve into its port's four tiles
ring node                       1     register ring in the ring clock domain, request and response
                                      crossing
register file                   1     per-port registers in the pixel domain
strip and output port registers 1     576 strip registers below the tiles, 588 output port
                                      registers in pin order along the south edge
=============================== ===== ============================================================

4.2 Memories and stream
-----------------------

Each SRAM is single-ported and shared by its reader and the stream. A
pattern memory is read by its raster in every active cycle, so the stream
writes it only outside active lines. A curve store is read only by its
table loader during a full load.

The stream enters a two-entry buffer. ``load_axis_tready`` is a register
that means the buffer has a free entry. It can't depend on the incoming
beat's ``tdest``, because with 425 ps outside the block on both sides only
941 - 425 - 425 - 28 = 63 ps would be left inside, less than a buffer and
the port driver. The oldest beat is written in the first cycle in which its
memory is free, and beats behind it wait (Interface Specification,
section 7).

4.3 Loads, motion and gamut
---------------------------

Every accepted frame strobe starts a load of the port's four tiles. A full
load follows a COMMIT and takes every table word from the port's registers.
Otherwise a motion load adds each object's velocity to its working position
and writes the positions alone. Software's writes reach the tiles only at a
full load, so a half-written object set is never shown, and motion never
changes the registers that software wrote.

The table loader takes COMMIT and HOLD at the edge that accepts the frame
strobe, each into a register of its own (``full`` and ``held``). A motion
load that starts with ``held`` set takes every velocity as 0 in the motion
step. It therefore runs for the length of any motion load and writes every
position again unchanged, so a held port's loads, and the strobes that meet
them, behave as those of a port whose objects stand still. Motion resumes
from the working positions at the first load that takes HOLD at 0. A full
load does not depend on HOLD. The loads, their worst-case lengths and the
outcomes of requests that meet are given in the Interface Specification,
sections 6 and 8.

The gamut matrix is one 3 x 3 unit shared by the four ports. It converts
the palette and object colours of a port once at each full load, so its
cost does not scale with the pixel rate.

4.4 Ring node and register file
-------------------------------

The ring node runs on ``ring_clk`` at the west end of the strip. The
registers it reaches live in the pixel domain, and each access crosses over
the request and response handshake of section 5.5. The packets and register
map are given in the Interface Specification, section 5.

Each port's CONTROL register holds two flops, ``commit`` and, from release
1.1, ``hold``. Every write to CONTROL loads ``hold`` from bit 1 of its data,
a write with bit 0 set sets ``commit``, and a read returns both in bits
[1:0]. The pixel reset clears both.


5 Clocks, Resets and Modes
==========================

5.1 Clocks
----------

The block has two clocks, listed below.

====== ========= ================== ============ ==========================
Clock  Port      Functional period  Shift period Relation
====== ========= ================== ============ ==========================
pixel  pix_clk   0.941 ns           10 ns        source of the pixel domain
ring   ring_clk  10 ns              10 ns        asynchronous to pix_clk
====== ========= ================== ============ ==========================

Timing is closed at the corners below, with 5% on-chip variation in
sign-off.

====== ================== ============ ============
Check  Corner             Uncertainty  Modes
====== ================== ============ ============
setup  SS, 0.63 V, 100 C  28 ps        func, shift
hold   SS and FF          8 ps         func, shift
====== ================== ============ ============

5.2 Modes
---------

The block has two modes, listed below.

====== ======== ================================== ==========================================
Mode   scan_en  Clocks                             Use
====== ======== ================================== ==========================================
func   0        pix_clk 0.941 ns, ring_clk 10 ns   normal operation
shift  1        both at 10 ns                      scan load and unload through every chain
====== ======== ================================== ==========================================

The shift mode sets ``scan_en`` to 1 by case analysis in sign-off only. The
layout flow's constraints leave ``scan_en`` free, because a clock gate whose
test enable is held at 1 passes no clock edge in the timer, and the gated
banks would then get no shift-mode hold repair.

5.3 Clock gating and tree
-------------------------

Clock gates are ICGx1 cells, with the test enable on ``scan_en``. The RTL
places those of the tile's tables and the top's register files behind a
wrapper, and from release 1.2 synthesis makes one from every other register
enable (section 13.4). Scan is full, and every flop is an SDFH scan flop.

``pix_clk`` enters at the centre of the south edge. The top's tree drives
the sixteen tile clock pins, the strip registers and the SRAMs. Every path
that crosses a tile boundary runs between a tile pin and a strip register,
so the top's tree balances the latency at the tile clock pins plus the
tile's own insertion delay against the strip registers. The tile's insertion
delay reaches the top through the tile's Liberty view.

The trees of release 1.0 as measured by the project's target script on the
routed tile of run tile-s2 and the routed top of run top-s4 are given
below, and those of release 1.2 (run rel-1) after them. The top's figures
run from the pin to every register, memory and tile register, with the
tile's own insertion delay added at each tile pin.

=========== ========= ====== ================== ========
Level       Clock     Corner Insertion delay    Skew
=========== ========= ====== ================== ========
render_tile pix_clk   SS     229.7 to 242.9 ps  13.2 ps
render_tile pix_clk   FF     130.6 to 139.9 ps  9.3 ps
render_top  pix_clk   SS     465.4 to 593.9 ps  128.5 ps
render_top  pix_clk   FF     289.3 to 354.8 ps  65.5 ps
render_top  ring_clk  SS     195.9 to 198.2 ps  2.3 ps
render_top  ring_clk  FF     121.1 to 122.0 ps  0.9 ps
=========== ========= ====== ================== ========

=========== ========= ====== ================== ========
Level       Clock     Corner Insertion delay    Skew
=========== ========= ====== ================== ========
render_tile pix_clk   SS     235.8 to 256.3 ps  20.5 ps
render_tile pix_clk   FF     130.6 to 144.8 ps  14.1 ps
render_top  pix_clk   SS     585.4 to 680.4 ps  95.0 ps
render_top  pix_clk   FF     346.4 to 405.5 ps  59.1 ps
render_top  ring_clk  SS     261.1 to 292.2 ps  31.1 ps
render_top  ring_clk  FF     150.0 to 168.5 ps  18.5 ps
=========== ========= ====== ================== ========

In release 1.2 the tile's tree clusters up to 60 registers within 60 um on
BUFx4 and BUFx8 leaves, and every gated register of both levels sits behind
its gate and a tree of its own, which adds about 90 ps to the top's
insertion delay.

5.4 Resets
----------

Each domain has its own reset input, which passes a two-flop synchronizer
and then resets the logic behind it synchronously. No scan flop of the kit
has a reset pin, so the reset acts at a fixed edge after assertion and after
release, and each clock must run during its reset. The pixel reset reaches
the tiles through a register pipeline on their ``rst`` input. The edges,
the behaviour of each port in reset and each reset's minimum length are
given in the Interface Specification, section 9.

The pixel half of the register-access handshake is reset by the ring reset
as the pixel domain sees it, and not by the pixel reset. A pixel reset
alone therefore neither repeats nor loses a request.

The ring domain does not use the pixel reset. A pixel reset of the minimum
length (8 cycles, 7.5 ns) can fall between two ring clock edges, so the
pixel half of the handshake answers NOT_READY for it instead.

5.5 Clock-domain crossings
--------------------------

The crossings are listed below. The synchronizer cells sit behind a
wrapper.

========================= ====== =============== ============================================================
Crossing                  From   To              Scheme
========================= ====== =============== ============================================================
register-access request   ring   pixel           toggle through a two-flop synchronizer, address and data
                                                 held until the response
register-access response  pixel  ring            toggle through a two-flop synchronizer, read data and status
                                                 held
ring reset                ring   pixel           two-flop synchronizer, resets the pixel half of the
                                                 handshake
pix_rst_n                 port   pixel           two-flop synchronizer
ring_rst_n                port   ring and pixel  a two-flop synchronizer in each domain
========================= ====== =============== ============================================================


6 Ports
=======

The ports are listed in the Interface Specification, section 1. Their
budgets are given below by interface. The external figure is the delay
outside the block, counted from the mean clock arrival at the block's
registers (HDR Renderer Integration Notes, section 5), and the internal
figure is what is left of the period after it and the setup uncertainty.

=================== ========================== ============== ========= ============= ===========
Interface           Ports                      Edge           Clock     External      Left inside
=================== ========================== ============== ========= ============= ===========
pixel output        out{p}_data, _valid,       south          pix_clk   330 ps        583 ps
                    _line, _frame
link strobes        link{p}_frame_strobe,      south          pix_clk   330 ps        583 ps
                    link{p}_line_strobe
pattern load stream load_axis_*                south, east    pix_clk   425 ps        488 ps
                                               end
clock and reset     pix_clk, pix_rst_n         south, centre
register ring       ring_*                     west, beside   ring_clk  4 ns          5,972 ps
                                               the strip
scan                scan_en, scan_in, scan_out north          both      50% of 10 ns  4,972 ps
=================== ========================== ============== ========= ============= ===========

Every port is constrained as driven by a BUFx4_ASAP7_75t_R and loaded with
5 fF. The minimum external delay is 0 ps on every port.

The south edge carries the pins below.

====================== ======
Group                  Pins
====================== ======
pixel data, 4 x 144    576
marks, 4 x 3           12
link strobes, 4 x 2    8
pattern load stream    70
pix_clk, pix_rst_n     2
south edge total       668
====================== ======

The data pins follow the link layer's pin order, which interleaves the
ports bit by bit (port 0 bit 0, port 1 bit 0, port 2 bit 0, port 3 bit 0,
port 0 bit 1, and so on). Since pixel l of a port is in bits 36l to 36l + 35,
lane l of all four ports lands in quarter l of the edge. The pin-order file
fixes the whole south edge, marks, strobes and stream included, and the
pin-placement script reads it. The top's pins are on M5 on the south and
north edges and on M4 on the west edge. The 668 south pins on 651.2 um
leave about 0.97 um a pin.


7 Floorplan
===========

7.1 Placement
-------------

Tiles are placed by lane, so that each sits above the quarter of the south
edge that carries its output bits. Quarter q holds lane q of the four ports,
ports 0 and 1 in the south row and ports 2 and 3 in the north row. The
strip along the south edge holds the top's logic, the SRAMs and the output
path.

::

    north edge: scan ports
    +------+------+------+------+------+------+------+------+
    | p2l0 | p3l0 | p2l1 | p3l1 | p2l2 | p3l2 | p2l3 | p3l3 |   north row
    +------+------+------+------+------+------+------+------+   10 um channel
    | p0l0 | p1l0 | p0l1 | p1l1 | p0l2 | p1l2 | p0l3 | p1l3 |   south row
    +------+------+------+------+------+------+------+------+
    | ring | loaders, gamut, | 8 SRAMs, | strip and output  |   strip, 53.5 um
    | node | motion, regs    | rasters  | port registers    |
    +-------------------------------------------------------+
    west: ring         south: outputs by quarter, strobes, clock, stream

7.2 Tile size
-------------

The tile's core was sized from the first synthesis (run tile-p1) for the
specification's utilization of 58%, counted as cells and taps over core
area in the final layout. The derivation is below.

================================= ================== ===================================
Quantity                          Value              Source
================================= ================== ===================================
synthesized cells                 4,200 um2          first synthesis, 30,243 cells
scan swap of 4,837 flops          353 um2            the SDFH twins' extra area
tree, buffers and repair          10%                allowance (estimate)
taps                              34 um2             25 um tap spacing
placed area                       5,042 um2          (4,200 + 353) x 1.1 + 34
core for 58%                      8,690 um2          5,042 / 0.58
core as built                     70.146 x 124.20 um 8,712 um2, whole sites and pairs
                                                     of rows
die as built                      72.306 x 126.36 um 1.08 um margin, 9,136.6 um2
================================= ================== ===================================

The core keeps the first sizing's proportion of 64 by 113. Run tile-s2
measured 58.2% utilization with 5,032 um2 of cells.

7.3 Die outline
---------------

The die is twice as wide as tall with its long side south. Its height is
the strip, two tile rows with one channel, and a band along the north edge
for the scan port buffers. Its width is eight tile columns with seven
channels and a small margin at each side. Channels are the specification's
10 um taken down to the grids, so that the column pitch stays on the 0.432
um macro grid (82.08 um) and the row pitch on whole cell rows. The strip
takes the height that the 2:1 outline leaves, snapped to whole rows. The
die sums as below.

========== ================================================= ============
Dimension  Sum (um)                                          Value
========== ================================================= ============
width      2.16 + 8 x 72.306 + 7 x 9.774 + 2.16              651.186 um
height     53.46 + 126.36 + 9.99 + 126.36 + 9.45             325.620 um
area       651.186 x 325.620                                 212,040 um2
aspect     width / height                                    2.000
========== ================================================= ============

The first sizing gave 592 x 296 um from a tile of about 64 x 113 um. The
tile's own floorplan came out at 72.3 x 126.4 um, and the outline grew with
it. Utilization, channel width and aspect ratio are measured on the layout
by the project's checks. The outline joins the locked limits at RTL freeze.

7.4 Strip
---------

The strip is 53.46 um tall. The SRAMs need less. Both SRAM types are
42.0 um tall (fakeram_256x64 is 16.72 um wide and fakeram7_256x32 8.36 um),
so upright SRAMs with 1 um halos above the 5.4 um band of output port
registers need 49.4 um. The eight SRAMs stand upright in the centre of the
strip, mirrored in pairs so that their pins (M4, left edge) face the logic
beside them, with 20 um between pairs (15 um up to release 1.2) where the
pins of two pairs share one logic channel. The ring node takes a 40 um
region at the west end, and the output port registers a 5.4 um band along
the south edge, each in the quarter of its pin. Both are placement regions
that hold these registers. Up to the first layout of release 1.3 the scan
swap dropped every register from its region, so the regions stood empty,
kept other cells out, and the output port registers stood just north of
their band (design review, finding V). From the release run rel-3 on, the
registers stay in their regions, and the top's floorplan check holds them
there.

The first sizing gave the top's 17,000 estimated cells about a tenth of the
strip. At 39,797 cells after synthesis (section 1), and more after hold
repair, the top's logic fills much more of it. Run top-s3 placed and routed
it with no overflow.

The per-port positions and indexes fan out from the centre of the strip to
the four quarters through the two transport registers of the latency
budget. Tile outputs are registered in the strip below their quarter and
then spread within the quarter to the output port registers.

7.5 Routing layers
------------------

Tiles route on M1 to M5. The top routes signals on M1 to M7 and crosses the
tiles on M6 and M7, and M8 and M9 carry power. The 576 output bits meet the
south edge in an order unrelated to tile placement, so the north row's
outputs cross the south row on M7 to the strip. A north-row tile's 126 pins
cross the tile below it on about 1,130 M7 tracks (72.3 um at 0.064 um). The
top's M5 straps stand only in the strip and the channels, and M6 and M7
carry no straps, so they stay free for these wires.

SLVT cells are at most 35% of each level's cells. The project's target
script measures 8.8% on the routed tile of run tile-s2 and 7.1% on the
routed top of run top-s4. No threshold limit is set in synthesis or layout.


8 Power Grid
============

8.1 Structure
-------------

The supply nets are VDD and VSS. The grid layers of each level are listed
below.

============ ======= =========== ==============================================================
Level        Layer   Direction   Use
============ ======= =========== ==============================================================
render_tile  M1, M2  horizontal  cell rails
render_tile  M5      vertical    straps 0.216 um wide, 5.4 um apart for each net, and the
                                 tile's supply pins
render_top   M1, M2  horizontal  cell rails in the strip
render_top   M5      vertical    straps in the strip, 10.8 um apart
render_top   M8      horizontal  straps 0.6 um wide, 25 um apart for each net, VDD and VSS 12.5
                                 um apart, and over the strip a second set 12.5 um apart for
                                 each net between them
render_top   M9      vertical    straps 1.6 um wide, 25 um apart for each net, and the top's
                                 supply pins
render_top   vias                stacks from M8 to the tiles' M5 straps, to the strip's M5
                                 straps and to the SRAMs' M4 pins
============ ======= =========== ==============================================================

The M8 straps are narrower than the M9 straps because each stack from M8
down to M5 leaves M6 and M7 pads as tall as the M8 strap, and the kit allows
M6 no more than 0.64 um across its routing direction. The strip's M5 straps
are only 0.12 um wide (3.9 ohm/um), so the second set of M8 straps keeps
every strip row within 6.25 um of an M8 strap of each net.

8.2 IR-drop budget
------------------

The static drop along the path from the top's M9 pins to a tile cell is the
sum of the two levels' drops, so the specification's limit of 3% of the
supply per rail is shared between them. The top takes 2%, because it
carries the current of all sixteen tiles and the strip across the die, and
the tile takes 1%. The split is given below.

============ ====== ==================================== ====================================
Level        Share  Fed at                               Load
============ ====== ==================================== ====================================
render_tile  1%     the landing points of the top's via  its own cells, at its own bench's
                    stacks on its M5 straps              workload
render_top   2%     its M9 supply pins                   its own cells, the sixteen tiles and
                                                         the eight SRAMs
total        3%                                          per rail (VDD and VSS)
============ ====== ==================================== ====================================

The tile's run is fed only at the points where the top's via stacks land on
its M5 straps, so the drop along the straps between landings counts in the
tile's 1%. The M8 pitch was chosen from the estimate below. At about 12 mW
over 7,250 um2 (2.6 uA/um2), a 0.216 um VDD strap every 5.4 um (2.1 ohm/um)
fed every 25 um drops about 2.3 mV at mid-span, 0.4% of the 0.63 V supply.
The M1 and M2 rails between straps add under 0.2 mV. A feed pitch of 40 um
would give about 0.95% by the same figures, too close to the tile's share,
so the top's M8 straps are 25 um apart for each net over the tiles.

8.3 Tile feed points
--------------------

The feed points of the tile's run are generated from the two layouts by
``make tile-ir-sources``, which finds every stack from the top's M8 that
lands on a tile's M5 straps and writes the points, in tile coordinates, into
the tile's power settings in signoff/. The row pitch (136.35 um) is not a
multiple of 25 um, so the landings differ from tile to tile. Every tile
gets 65 landings a net, and the generator keeps the tile whose longest strap
run to its nearest landing is greatest (port 0, lane 0, 23.57 um). The file
is generated again whenever either grid changes.

The tile's run with these points (run tile-s2) gives the figures below.

================== ===================== ========================================
Figure             Value                 Note
================== ===================== ========================================
tile power         8.48 mW               tile bench workload, every slot in use
static IR drop     0.68% (4.75 mV)       as the sign-off command reports it
share limit        1%                    4.75 mV is also 0.75% of 0.63 V
================== ===================== ========================================

8.4 Top load
------------

The top's run counts each tile with the power of the tile's own sign-off
run, which is sign-off's default for a hardened block. A project check
(``make tile-power-check``) fails if any ``render_tile`` instance has zero
power in the top's run, or if the sixteen together carry less than 90% of
sixteen times the tile's own figure. The load of run top-s4 is given below.

================ ====== ========== =============== =========================================
Load             Count  Each       Total           Source
================ ====== ========== =============== =========================================
render_tile      16     8.479 mW   135.66 mW       run tile-s2, read back by the tile power
                                                   check in run top-s4
SRAMs            8                 33.1 mW         typical-only views and the locked figures
                                                   of 1.5 mW (pattern memory) and 0.8 mW
                                                   (curve store), an estimate
top's own cells                    20.9 mW         run top-s4
block                              189.6 mW        run top-s4, TT, on the top's workload
================ ====== ========== =============== =========================================

The tiles carry 72% of the block's power. The top's static drop in run
top-s4 is 1.36% (9.54 mV) on VSS and 1.32% (9.27 mV) on VDD, both at tile
sites, against its 2% share. With the tile's 0.68% the path from the top's
M9 pins to a tile cell stays under 2.1% of the 3% limit. The SRAMs' share of
the load rests on their abstract views, so the top's drop is an estimate.


9 Scan
======

Scan is full, with chains stitched by location within one clock domain
after global placement and the top's scan ports on the north edge. The
chains as built are listed below.

============ ========= ================ ====================================================
Level        Chains    Flops a chain    Made of
============ ========= ================ ====================================================
render_tile  0 to 7    654 or 655       the tile's 5,239 flops, balanced
render_top   0 to 63   at most 1,377    chains 2(c mod 4) and 2(c mod 4) + 1 of tile c div
                                        4, then 67 of the top's own pixel-domain flops
render_top   64 to 70  1,371 or 1,372   the rest of the top's pixel-domain flops
render_top   71        86               the ring-domain flops, shifted by ``ring_clk``
============ ========= ================ ====================================================

The plan kept the top's own flops on eight chains of their own. The first
placement of the top (run top-p1) had 12,691 of them, more than seven pixel
chains of 1,500 can hold, so a share of them now follows the tile chains on
every one of the 64 tile-fed chains. The 13,972 top flops of the present
netlist fill the chains as listed. The tile's chains enter and leave on its
south edge (``scan_in[7:0]``, ``scan_out[7:0]``). In the shift mode both
clocks run at 100 MHz.

The scan shift simulation (``make scan-sim-render_tile`` and
``make scan-sim-render_top``) shifts a pattern through every chain of the
final netlist of each level and passes on both.

The chains above are release 1.0's. Release 1.1 adds its eight new flops to
the top's pixel-domain chains in pairs, two to each of four chains, which
are then two flops longer than listed (section 12.5).


10 Verification
===============

10.1 Reference model
--------------------

A Python reference model comes before the RTL. It is bit-exact to the
Interface Specification, sections 2 and 6, and gives the expected pixels for
both testbenches. Its own test (``make model-tests``) covers the corner
cases of the arithmetic, among them curve inputs 0, 1, 2, 3 and 65,535 and
sweeps at the far corner with negative normals. Its tests of HOLD cover the
register and its read-back, held and resumed motion with the sign bits of
held positions, a full load while held, the value taken at the frame
strobe, the ports' independence and both resets.

10.2 Tile testbench
-------------------

The tile has a testbench of its own, so that its gate-level runs simulate
one tile rather than sixteen. It loads the tables over ``cfg_``, drives
positions and indexes, and checks ``out_pixel`` against the model. Its cases
are listed below. The tile's sign-off runs all of them.

========= ======== ============================================================================
Case      Covers   Content
========= ======== ============================================================================
edges     S2       boxes, circles and sweeps over the corners of an 8K raster and off screen,
                   at negative positions
circle    R6       circles at full rate, one pixel each clock
sweep     R7       sweeps at the far corner of an 8K raster, negative normal components
overlap   function a box, a circle and a sweep over one another in each slot order
curve     R5       curve inputs 0, 1, 2, 3 and 65,535 on every curve
reset     function reset in mid-traffic, table writes during reset and in the first cycle
                   after it
motion    function positions rewritten between frames as a motion load writes them
segments  function every segment of the curve, with terms near saturation
workload  power    every slot in use at full rate, which gives the activity for power
========= ======== ============================================================================

10.3 Top testbench
------------------

The self-checking top testbench is written from the specifications alone,
by an engineer who does not write the RTL. It runs on reduced raster
timings, so that all its runs together stay under 40 seconds. It prints
``FIGURE latency_cycles`` (pattern-memory read to output port register, the
same on all 16 lanes) and ``FIGURE pixels_per_cycle`` (valid pixels of the
four ports over one port's active cycles, with the four ports on equal
timing, 16 being full rate). A lane whose latency differs from
``RENDER_LATENCY`` fails the run. Its cases are listed below.

=========== ========== ==========================================================================
Case        Covers     Content
=========== ========== ==========================================================================
workload    R3,        four ports on equal timing over several frames with motion, latency on
            throughput all 16 lanes and all four groups of a pattern word, activity for power
raster      function   ports on different timings, lines back to back, long strobes
collide     R2,        strobes, ring accesses and stream writes that meet a load or an active
            outcomes   line, a beat for a busy memory, blanking shorter than the load
ring        ring       packets of wrong length, for other nodes and while the node is busy
ringloads   Y          release 1.5: frame strobes L + 1 cycles apart on three ports (motion
                       and full loads), ring reads and writes of those ports that must be
                       answered within 48 ring cycles and whose writes show in later frames,
                       one access in each of eleven trains of strobes at another pixel cycle
                       after a ring edge, stream beats between lines H_ACTIVE + 1 cycles apart
                       and curve beats during full loads
cdc_write   R1         pixel reset alone in each cycle of a ring write
cdc_read    R1         pixel reset alone in each cycle of a ring read
pixrst      R4, S3     pixel resets in mid-traffic and in the middle of a stream packet
ringrst     R4         ring resets in each cycle of an access, with video running
bothrst     R4         both resets at their minimum lengths, together, across an access
edges       S2, S4     objects leaving by the left and top edges, an uncommitted object set
circles     W          release 1.4: the failing frame of finding W, circles of radius 0 to 8
                       and above on two ports, a radius written from 0 upward with COMMIT each
                       frame, and object 0 at radius 0 and 8 over motion loads of every phase
geometry    function   40 lines on every port with palettes just below a rounding step of each
                       gamut row, a test curve with every shift, boxes with odd 1/16 edges and
                       non-zero blue in every slot moving across all lanes
loads       function   line and frame strobes inside full and motion loads on all four ports,
                       then a pixel reset that must leave every tile's tables at zero
hold        U1         release 1.1: HOLD on some ports while others move, new velocities and
                       positions while held, COMMIT and HOLD in one write and in either order,
                       HOLD written during a motion and a full load, a ring reset that keeps
                       HOLD and a pixel reset that clears it, read-back of CONTROL
=========== ========== ==========================================================================

The loads and hold cases share one simulation (``+test=loads,hold``), in
which the hold case follows the loads case, and so do the edges and circles
cases (``+test=edges,circles``) and the ring and ringloads cases
(``+test=ring,ringloads``), because sign-off takes at most twelve runs. Each case of such a run starts as a run does, with both resets
asserted, the ring clock stopped and nothing expected. Sign-off's bench
check (``make function-render_top``) therefore makes twelve runs for the
fifteen cases, and its gate-level check makes the same twelve on the
synthesized and on the final netlist. Release 1.0 had no
hold case. In its run top-s4 all 12 bench runs and all 24 gate-level runs
passed, and the workload case measured 24 cycles on every lane and group
and 16.00 pixels per cycle.

10.4 Project checks
-------------------

Sign-off covers function, logic, layout, decks and timing at each level.
The project's own scripts cover the rest. Each has a bad input among the
test cases that must make it fail, and a check that can't run fails. They
are listed below.

========================= ================================ ===== ============================================
Check                     Target                           Level Fails when
========================= ================================ ===== ============================================
four-state reset          ``reset-sim``                    top   a control output is unknown from the third
simulation                                                       edge after reset
scan shift simulation     ``scan-sim-LEVEL``               both  a pattern shifted through any chain comes
                                                                 out changed, the top's chain report
                                                                 states a chain length other than its
                                                                 flops and tile chains add up to, a spare
                                                                 flop is on a chain, or a flop that is not
                                                                 a spare is on none
stage table               ``stage-table``                  tile  a stage has no routed worst setup slack, a
                                                                 cloned register lacks its fanouts, a register
                                                                 calls for a clone and has none, a table
                                                                 register lacks a figure, a routed net has no
                                                                 parasitics, or the worst slack is more than
                                                                 2 ps from sign-off's
target measurements       ``measure-targets``              both  utilization, channels, outline, SLVT share,
                                                                 clock tree or lane latency misses its target
flat timing               ``flat-timing``                  top   setup or hold is negative across the tile
                                                                 boundary in either mode or corner
tile power                ``tile-power-check``             top   a render_tile instance has zero power in the
                                                                 top's run, or the sixteen carry too little
tile feed points          ``tile-ir-sources``              tile  a tile has no stack from M8 on its straps
tile floorplan and scan   ``floorplan-check``              tile  utilization, keep-outs, pin sides, taps,
                                                                 chains or routing layers differ from this
                                                                 document
top floorplan and scan    ``check-floorplan-render_top``   top   outline, pins, macro placement, layers or
                                                                 chains differ from this document
spare islands (in both    ``spares-check-bad-LEVEL``       both  an island's mix, count, compactness,
floorplan checks)                                                spread, ties or flop clocks differ from
                                                                 section 14, or a spare flop is on a chain
documents                 ``check-rst``                    all   a committed document gives a parser
                                                                 warning or error
ring access next to loads ``ring-access-check``            top   at RTL, with random frame strobes around
                                                                 L and L + 1 cycles apart and random ring
                                                                 packets at three seeds: a register access
                                                                 is performed in a cycle whose end edge is
                                                                 1 to L edges after a load's accepting
                                                                 edge, a load's busy time is not L, an
                                                                 access waits more than 115 pixel cycles,
                                                                 or a response leaves more than 48 ring
                                                                 cycles after its request
clock arrival             ``clock-arrival``                top   a clock has no register with a propagated
                                                                 arrival at SS or FF, or a report line is
                                                                 missing
top cells by unit         ``unit-cells``                   top   a register or clock gate belongs to no unit
                                                                 or is missing from the register record, a
                                                                 net has two drivers, the logic has a loop,
                                                                 or a netlist statement is not read
========================= ================================ ===== ============================================

Their state in run clean-2 is given below. Each check's bad case fails as it
must. CI runs the bad cases that need no layout, and the scan shift and flat
timing bad cases were run on the build of run clean-2 after it.

========================= ======================================================================
Check                     State
========================= ======================================================================
reset simulation          passes
scan shift simulation     passes on all 8 tile chains and all 72 top chains
stage table               written from the routed tile, +23.5 ps on sign-off's parasitics
                          against sign-off's +24.4 ps, no register calls for a clone
target measurements       19 of 19 pass on the routed tile and top
flat timing               passes in both modes at both corners. The worst func setup is +19.0
                          ps at SS and the worst hold +1.3 ps at FF, both within the top.
tile power                passes, 135.66 mW for the sixteen tiles against 16 x 8.479 mW
tile feed points          generated, and used by the tile's sign-off IR run
floorplan checks          pass on the placed tile and on the routed top, all 72 chains traced
top cells by unit         written from the synthesized netlist, 39,797 cells
latency table             24 cycles on all 16 lanes and 4 groups
view checks               pass on both levels' views at three corners
========================= ======================================================================


11 Sign-off
===========

11.1 Runs
---------

Sign-off is the installed command ``signoff``, with one configuration per
level, each including the locked limits of the same name. The tile is
signed off first and enters the top as a hardened macro with its GDS, LEF,
Liberty and netlist. The runs are listed below.

============= ================================ ============================================================
Run           Where                            Contents
============= ================================ ============================================================
make ci       every landing, about 20 minutes  sign-off lock, design and bench on both levels (mutants from
                                               the first passing bench, coverage from RTL freeze), the
                                               model test, the tile's flow through global placement, an
                                               equivalence proof of that netlist against the RTL, the
                                               early sign-off run on both levels, the tile floorplan check
                                               with its bad case, and the reset simulation with its bad
                                               case
make signoff  outside CI                       both levels rebuilt from a clean checkout to GDS, the full
                                               sign-off run of each level, and the project's checks
============= ================================ ============================================================

The design is signed off when one ``make signoff`` run gives SIGNOFF PASS at
both levels and the project's checks pass. Until then each miss stands in
the pending list with its figure. Figures that rest on the abstract SRAM
views are estimates.

11.2 Results
------------

The design is signed off in run clean-2 (commit a74d5df): one ``make
signoff`` from a fresh clone with an empty build folder rebuilt both levels
to GDS and gave SIGNOFF PASS at both with the release bars, the tile with 28
checks passed and the top with 30 and the tile as a hardened block, and
every project check passed (section 10.4). The pending list is empty. The
figures equal those of the runs that first passed (tile-s2 and top-s4),
which were brought up stage by stage.

Run clean-2 is release 1.0. The results of release 1.1, whose top is the
routed top of release 1.0 after its change order, are given in the record
of run eco-1, and those of release 1.2, laid out again at both levels, in
the record of run rel-1 (section 13).

The results of release 1.0 are listed below. Figures of the top are the sign-off
command's own, and the top's timing takes each tile through its Liberty
view.

======================== ======================= ======================= ===============
Figure                   render_tile (clean-2)   render_top (clean-2)    Limit
======================== ======================= ======================= ===============
setup slack, SS          +24.4 ps                +18.9 ps                0 ps
hold slack, worst corner +14.6 ps (FF)           +1.3 ps (FF)            0 ps
port skew, pix_clk       4.8 ps                  35.1 ps                 47 ps
clock slew, TT           27.6 ps                 32.3 ps                 60 ps
static IR drop           0.68% (4.75 mV)         1.36% (9.54 mV)         1% and 2%
power, workload          8.48 mW                 189.6 mW
logic cells              31,164                  39,781                  84,000, 51,000
cell area                5,032 um2               10,525 um2
utilization              58.2%                                           58%
outline                  72.306 x 126.36 um      651.186 x 325.620 um    2:1
SLVT share               8.8%                    7.1%                    35%
judged DRC markers       0                       0                       0
line coverage            100%                    99.6%                   90%
branch coverage          100%                    98.2%                   90%
mutants caught           30 of 30                28 of 30                85%
latency                  19 cycles               24 cycles               31
throughput                                       16.00 pixels a cycle    16
======================== ======================= ======================= ===============

The port skew limit is 5% of the pixel period. The block holds 538,405
cells in run clean-2, the tiles' included. The project's flat timing, which
links both levels with each tile's own extraction, gives +19.0 ps func setup
at SS and +1.3 ps hold at FF on the parasitics of run clean-2.

Two mutants survive at the top, both inside the tile, and neither can be
caught by any test, because neither changes an output for any input. One
holds bit 6 of a compositor product at 1 ahead of the rounding
``(x + 128) >>> 8``, whose result depends on bit 7 and above alone. The
other turns the evaluator's ``upper < 0`` into ``upper < 1``, which differs
only where ``upper`` is zero. The distance is used for circles alone, where
the lower value is the negated upper one, so both choices then give zero.

Some figures rest on less than a full check. They are listed below.

=================== ==================================================================
Item                Basis
=================== ==================================================================
RTL check           the tile rests 981 of 15,753 compare points (the compositor's
                    restructured products) on 20,000 random cycles, and the top rests
                    48 of 44,298 (the gamut matrix's results) on the same (run clean-2)
DRC                 the deck ran on 36 of the tile's 104 windows and on 436 of the top's
                    2,178 windows (run clean-2)
SRAMs               typical-only views, so paths through them and their power are
                    estimates. The worst setup path of run clean-2 starts at a curve
                    store's read data.
=================== ==================================================================

11.3 RTL freeze
---------------

The RTL is frozen at commit c84d54f, with ``OBJECTS = 3`` and a latency of
24 cycles from the pattern-memory read to the output port register on every
lane (``RENDER_LATENCY = 5 + TILE_LATENCY``). From the freeze on, CI measures
the coverage of both levels, and an RTL change needs a reason from a report,
a review or a failing test, named in its commit. Release 1.1 changes no
file of the RTL, because its change is a patch applied to a copy (section
12.1). The outline at the freeze is listed below, for the locked limits.

=========== ====================== ============ ==================
Level       Width x height         Die area     Basis
=========== ====================== ============ ==================
render_tile 72.306 x 126.360 um    9,136.6 um2  58% utilization
render_top  651.186 x 325.620 um   212,040 um2  tiles by lane
=========== ====================== ============ ==================


12 Release 1.1 Change Order
===========================

12.1 Change
-----------

Release 1.1 adds HOLD, bit 1 of each port's CONTROL register (Interface
Specification, sections 5.2, 6.1, 8 and 9). The change lies in the register
file and the table loaders of the top (sections 4.3 and 4.4). Latency,
throughput, the ports, the tile and every other register are those of
release 1.0.

Release 1.0 was frozen for the change. Its RTL, layout scripts and
constraints were as they were at commit a74d5df, so make rebuilt its routed
top, from which the change started. The change was held in the two patches
listed below. ``make eco-source`` applied them to a copy of the RTL and the
testbench in ``build/eco/src``, and every step of release 1.1 read that
copy. The top's sign-off read it through the design description of release
1.1 (``eco/render_top.json``). Release 1.2 merged both patches into
``rtl/`` and ``tb/`` (section 13.1).

=============================== ===========================================================
Patch                           Content
=============================== ===========================================================
eco/render_top_hold.patch       top_registers.sv (``hold``, its write and its read-back),
                                top_table_loader.sv (``held``, taken at the start of a load,
                                and the velocity taken as 0 while it is set), render_top.sv
                                (``hold`` wired per port)
eco/render_top_hold_bench.patch top testbench: the hold case, and a list of cases run one
                                after another in one simulation
=============================== ===========================================================

12.2 Flow
---------

The change order (``make eco-render_top``) edits the routed top of release
1.0 in place. The tile is not laid out again. The steps are listed below.

========== ======================================================================
Step       Work
========== ======================================================================
synthesis  the patched RTL, with the same script and settings as the top of
           release 1.0
plan       both RTL versions elaborated to simple gates without optimization,
           so that a local RTL change stays local, and every endpoint (register
           input, macro input, output port) compared by the structure of its
           fan-in cone. The cone of each changed endpoint is taken from the new
           netlist back to registers, ports and macros. A net whose structure
           the routed netlist of release 1.0 already has is reused from it.
start      the routed top of release 1.0, timed on the sign-off command's
           extraction of it
netlist    new registers created as scan flops beside the register of their
           module whose fan-in has most in common with theirs (``commit`` for
           ``hold``, ``full`` for ``held``), on that register's clock leaf and
           scan enable. The cone cells are created, the changed registers are
           connected to them, and the old logic that nothing else reads is
           swept. The places of the swept cells are kept for each register.
placement  each cone cell on a place freed by its own register's old cone, and
           the cones of the new registers packed beside them. Each group of
           new inputs reads the nearest copy of its source in the source's
           buffer tree through a buffer of its own, so that the start's nets
           carry one buffer input for each group. Legalization moves new cells
           alone, with every cell of the start locked.
repair     slew and load by buffering and sizing, setup by sizing, then hold,
           with every cell of the start locked and untouchable
scan       the new registers stitched into the chains in pairs (section 12.5)
routing    the wires of nets that lost a pin taken off, and the touched nets
           routed by incremental global routing and detailed routing, with
           the untouched port nets held as special nets, then a check of the
           whole layout that fails the stage on any violation, and fill
reports    the change report (every cell added, swept or changed) and the new
           chain report
extraction the sign-off command's extraction of the ECO's layout
correction a repair round on that extraction: the change's cells sized with
           every cell of the start untouchable, then thresholds swapped where
           paths still miss, and the touched nets routed again as above
final      the usual final extraction, GDS merge and views, in
           ``build/render_top/eco/repair``
========== ======================================================================

The changed endpoints are the velocity term of the motion step in each table
loader (``motion_delta``), bit 1 of each port's read data, and the new
registers. These are ``hold`` and ``held`` of each of the four ports, eight
in all.

12.3 Limits of the flow
-----------------------

The flow makes a functional change inside the routed top and nothing more.
The changes that it can't make are listed below with what happens to them.

============================================ ===============================================
Change                                       Outcome
============================================ ===============================================
a pin or port added or moved                 outside the flow, and the frozen table fails
                                             it
a macro added                                outside the flow
the clock or power structure changed         outside the flow, which connects new
                                             registers to existing clock leaves
the tile changed                             outside the flow, which edits the top alone
an endpoint of release 1.0 removed           the plan fails
the logic of a macro input or an output      the plan stops with a message
port changed
a cell of the start moved                    outside the flow, which locks every cell of
                                             the start, and the frozen table fails it
============================================ ===============================================

A change whose cones no longer fit the places freed by the old cones and the
free places near their registers needs a new layout of the top.

12.4 Sign-off
-------------

The top's sign-off configuration of release 1.1 includes the same locked
limits as release 1.0 and a frozen table. It reads the patched RTL and
testbench, and proves the final netlist against the synthesis of the patched
RTL. Its layout is that of the change order.

The frozen table is generated by ``make frozen-except`` from the change
report of the change order. It names the DEF of the routed top of release
1.0 as the start and keeps the ports, the pins, the pin order, the outline
and the placement. Its exceptions are the cells that the change order swept,
grouped by the changed register whose old logic each one was, and no
others. ``make signoff`` fails before the top's sign-off runs when the
committed table differs from the one that the build's change report gives.

The new logic has deliberate faults of its own. In release 1.1 each was a
patch planted in the patched copy after the change (``make eco-source
ECO_FAULT=PATCH``), and from release 1.2 each is planted in ``rtl/`` of a
copy of the project. Twelve
were written and kept among the test cases, and each made the bench fail
when it was tried. The seven listed below are fault entries of the top's
sign-off, and the run of the loads and hold cases must fail on each.

======================== ==================================================================
Fault                    Planted fault
======================== ==================================================================
hold_motion_ignored      motion ignores HOLD, so a held port goes on moving
hold_not_cleared         a write with bit 1 at 0 leaves HOLD set
hold_read_zero           CONTROL reads HOLD as 0
hold_defers_full_load    HOLD also holds a full load, which waits until HOLD is cleared
hold_kept_by_pixel_reset the pixel reset leaves HOLD as it was
hold_commit_lost         a COMMIT written together with HOLD (0x3) is lost
hold_next_port           the loader of port p takes the HOLD of port p + 1
======================== ==================================================================

The project's checks of the top read release 1.1. The routed checks and the
flat timing read the layout of the change order, and the cell count by unit
reads the synthesis of the patched RTL.

12.5 Scan chains
----------------

The eight new registers join the top's pixel-domain chains in pairs, each
paired with the nearest one left in the order of the plan. A pair goes in
after the nearest top flop whose scan output feeds the next flop of its
chain directly. The kit's scan flop has only an inverting output, so a pair
keeps the parity of its chain, and every chain still passes its input to
its output unchanged. The four pairs go into four chains, which gain two
flops each. The tile chains, the ring-domain chain and the scan ports are
unchanged.

The change order writes the top's chain report again, with the length of
each tile chain traced in the tile's netlist by the shift simulation's
script. The report of release 1.0 took every tile chain as 655 flops, and so
stated one flop too many for chains 0, 4, ..., 60. The shift simulation now
fails on a report whose stated length differs from what its top flops and
tile chains add up to, and its bad case (``make scan-report-bad``) is
chains 0 and 1 of the report of release 1.0.

The figures of release 1.1 are given in the record of run eco-1. They
include the plan's counts, the timing before and after the change, the
chains that gained flops with their lengths, and the sign-off results.

13 Release 1.2 Power Recovery
=============================

13.1 Sources
------------

Release 1.2 recovers power at the targets of release 1.1. Function, latency
(24 cycles on every lane), throughput, the pins and the pin order are those
of release 1.1, and both levels are laid out again. The HOLD change of
release 1.1 is merged into ``rtl/`` and ``tb/``, so the sources hold the
released design, and the change order's patches are gone. The change order
stage of section 12 stays in the flow for a later change. It last ran in run
eco-1, from the routed top of release 1.0.

13.2 Where the power went
-------------------------

Release 1.1 spent most of its power on clocking registers. Split by class
on the sign-off command's own power tables of run eco-1 (``make
power-report``), the register clock pins took 3.72 of the tile's 8.48 mW and
10.88 of the top's own 20.92 mW, and the clock buffers 2.08 and 6.66 mW.
Of the tile's 5,239 registers, 2,290 table registers sat behind five gates.
The other 2,949 were clocked on every edge, and 442 of them saw their data
change in under 1% of the cycles of the tile workload, 334 of them in the
coverage evaluators, whose y side holds its values along a line. Of
the top's 13,980 registers, only the 5,420 of the register files were gated,
and the table loaders, the tile feed's table bus and the gamut matrix were
clocked on every edge while they work only while tables load. The record of
release 1.2 gives the tables.

13.3 Measures
-------------

Each register enable below is a clock gate after synthesis (section 13.4).
Each enable that release 1.2 adds was chosen so that a register that does not
load is never read before it loads again, and has a proof against release
1.1 (section 13.5). The enables that the RTL already had are gated as they
are, and the sign-off command proves the gated netlist against the RTL.

=================== ======================================== =========================================================
Unit                Registers                                Loads when
=================== ======================================== =========================================================
tile pins           ``table_addr``, ``table_data``           ``cfg_write``; the tables read them only with a write
tile evaluators     y side of stages 2 to 4 (``upper_y``,    its inputs changed at the last edge: ``y_s01``
                    ``lower_y``, ``multiplicand_y``,         (``y_moved_s01``) or the slot's registers
                    ``multiplier_y``, ``partial_y_*``)       (``slot_load`` a clock earlier) for stage 2, stage 2 or
                                                             the slot for stage 3, stage 3 for stage 4
tile evaluators     ``edge_low_s06``                         the slot holds a sweep, or the slot loads now
tile evaluators     ``term_low_s07``, ``term_high_s07``      the slot holds a circle, or the slot loads now
top gamut matrix    data of each stage                       the stage before holds a valid entry; the loaders read the
                                                             result only with ``result_valid``
top tile feed       ``near_cfg_addr``/``_data``,             the write that they carry; a tile reads them only with its
                    ``tile_cfg_addr``/``_data``              write
top, every unit     registers with an enable in the RTL      their enable (table loaders, raster, stream loader, ring)
=================== ======================================== =========================================================

The tile's clock tree is built for power. Its leaves are clusters of up to
60 registers within 60 um, each on one BUFx4 or BUFx8 under an LVT BUFx12
trunk, where release 1.1 had BUFx12 at every level and clusters of the
builder's default size. The top's tree keeps its settings, because larger
clusters there saved 0.48 mW of the top's own power and cost 37 ps of the
flow's setup slack (record of release 1.2).

The candidates listed below were not taken.

============================================ ===================================================================
Candidate                                    Outcome
============================================ ===================================================================
empty slots and invalid pixels at the tile   the tile has no valid pin, and every slot of the tile workload is
                                             filled, so a gate would save nothing on that workload
output and strip registers during blanking   they take the tiles' outputs on every clock, and holding them
                                             during blanking could make the output pins show other values
                                             there than release 1.1 does; not attempted
register widths                              not attempted; synthesis already removes bits that nothing reads
                                             or that equal another
operand isolation of the multipliers         taken only where a register holds the operands (gamut matrix); the
                                             evaluators' scale product keeps its operand path
size and threshold recovery after routing    not attempted; leakage is 0.5% of the tile's power at the typical
                                             corner of the power check
============================================ ===================================================================

13.4 Flow
---------

Synthesis turns each register enable of four bits or more into one ICGx1
gate, up to 128 bits behind a gate, with the layout's tree behind it. Left to
itself, synthesis split each enable into gates of five or six bits, 133 in
the tile. It puts no gate behind a gate that the RTL places. The gates come
with their test enable tied low, and the scan stage joins it to ``scan_en``,
so the shift mode clocks every flop (section 9). The stage fails on a gate
whose test enable is neither ``scan_en`` nor tied low.

13.5 Proofs of the enables
--------------------------

``make gating-proofs`` checks each enable of section 13.3 against the RTL
of release 1.1 (commit eb8f303), whose units it takes from the repository
under new names, and fails unless every job ends in a pass. An error, a
time-out or an undecided proof is a failure. The jobs are listed below.

====================== ============================= =====================================================
Job                    Kind                          Property
====================== ============================= =====================================================
gamut_equivalence      proof, miter of both releases ``result_valid`` equal at every clock, port and colour
                                                     equal with it
tile_feed_equivalence  proof, miter of both releases tile coordinates and writes equal, address and data
                                                     equal with a write
table_bus_independence proof, one table unit         without a write or a reset no table register and no
                                                     slot load changes, and a reset clears every table
evaluator_equivalence  proof, miter of both releases the coverage of both releases equal at every clock
                                                     once the pipeline has filled after a reset, with each
                                                     product cut to a value that equal operands share
evaluator_cosimulation simulation, 200,000 clocks    both evaluators side by side on random pixels, runs of
                                                     equal y and slot loads of every kind
tile_equivalence       simulation, 200,000 clocks    both tiles side by side, with random address and data
                                                     between writes and about 60 resets
====================== ============================= =====================================================

The evaluator's proof starts both releases with every register at zero.
From an arbitrary start it stayed undecided after 13 minutes, so power-up
states are checked by the two simulations alone, which start their
registers at random values. Seven planted faults of the enables, among them
the band-end enable that first took the sweep value at a kind change, must
each fail the jobs listed for them (``make gating-proofs-bad``). Both targets
run in CI and in ``make signoff``.

14 Release 1.3 Spare Cells and Decoupling
=========================================

14.1 Scope
----------

Release 1.3 lays both levels out again with spare cells and decap cells, so
that a later fix can be made in metal alone once the base layers of the
block are made. The RTL, the synthesized netlists, function, latency (24
cycles on every lane), throughput, the pins and their order, the outline,
the clocks, scan, the power grid and every target are those of release 1.2.
Release 1.1's change order added 1,456 cells and removed 537 (section 12),
which no spare budget could hold, so the spares are sized for the small
fixes that follow a tape-out, not for a change of function.

14.2 Spare cells
----------------

A metal-only fix rewires gates that stand ready in the base layers. Small
fixes invert or gate a signal, add a term to a condition, select between two
values, force a constant or add a register stage. Each level therefore holds
islands of one mix, listed below. The kit has no two-input multiplexer, so
an AO22 with one of the island's inverters on its select stands in for one.

========= ===================== ===== ==============================================
Kind      Master                Count Use in a fix
========= ===================== ===== ==============================================
inv       INVx2_ASAP7_75t_R     2     inversion, multiplexer select
buf2      BUFx2_ASAP7_75t_R     1     delay or a short repeater
buf4      BUFx4_ASAP7_75t_R     1     a longer or heavier net
nand2     NAND2x1_ASAP7_75t_R   2     gating and AND terms
nor2      NOR2x1_ASAP7_75t_R    2     gating and OR terms
aoi21     AOI21x1_ASAP7_75t_R   1     a term added to a condition
oai21     OAI21x1_ASAP7_75t_R   1     a term added to a condition
aoi22     AOI22x1_ASAP7_75t_R   1     two-way selection, inverted
oai22     OAI22x1_ASAP7_75t_R   1     two-way selection of OR terms
ao22      AO22x1_ASAP7_75t_R    1     two-input multiplexer with an inv
xor2      XOR2x1_ASAP7_75t_L    1     compare or invert under control
flop      SDFHx1_ASAP7_75t_R    2     a register stage or a held bit
tielo     TIELOx1_ASAP7_75t_R   1     ties the island's inputs, a constant 0
tiehi     TIEHIx1_ASAP7_75t_R   1     a constant 1
========= ===================== ===== ==============================================

An island holds 14 gates, 2 flops and 2 tie cells, 18 cells in all. XOR2 is
the LVT cell, because the RVT cell's fast view drops its A to Y arcs (the
layout's own rule for every XOR2 and XNOR2). One island serves a fix of up
to 14 gates and 2 flops within about 10 um of the change. Each level is
meant to take a fix of up to 42 gates and 6 flops from the three islands
nearest the change without new base layers. A larger fix needs new base
layers, as release 1.1's did.

The islands stand on lines across the placeable rows, and a candidate is
dropped where a macro covers it. The counts and the spread are listed below.
Spread is the largest distance from any point of a row to the centre of the
nearest island, and the project's floorplan check holds each level to its
limit.

=========== ======= ===== ===================================================== ============
Level       Islands Cells Lines (y in um, pitch in um)                          Spread limit
=========== ======= ===== ===================================================== ============
render_tile 24      432   six lines of four (y 11.43 to 114.93 every 20.7,      15 um
                          pitch 17.54), over the whole core
render_top  44      792   the strip at y 3.78 (under the SRAMs), 20 and 40,     33 um
                          and the channel between the tile rows (y 184.8),
                          all at a pitch of 54
=========== ======= ===== ===================================================== ============

The tile's spares are in each of its sixteen instances, since a fix in the
tile is made in its master. They come to 1.3% of the tile's placed cells
and 1.1% of the top's, within the 1 to 2% planned. The top's islands
lie where its logic lies. The strip holds the units among the SRAMs, and
the channel between the tile rows holds the tile-feed registers and
repeaters. Three areas get none, and their rows are left out of the spread.
The gaps between SRAM pairs are filled to over 90% with the memories'
interface logic, and with an island in each the router could not close the
wires above them. The north band holds only the buffers of the scan ports.
The side channels between tile columns have no rows.

Every spare input is tied low by the island's own TIELO cell, and every
output but the tie's is left open. The TIEHI cell is left open for a fix
that needs a constant 1. Spares are named ``spare_iNN_KIND_N`` (island NN
from 00, for example ``spare_i07_nand2_1``), with ``spare_iNN_tielo``,
``spare_iNN_tiehi`` and the tie net ``spare_iNN_lo``, so ``get_cells
spare_i*`` finds them at either level, and inside a tile instance at the
top. The layout flow lists each island's centre in its spares report.

The spare flops hang on ``pix_clk``, so the tree gives each one a place on
the nearest leaf like any register, and a fix that uses one needs no clock
wiring. Their data, scan input and scan enable are tied low, and they stay
out of the scan chains (the chains are stitched before the spares exist).
Their clock pins cost power on every cycle (section 14.7). Tied clocks would
cost nothing, but sign-off holds every register to a clock, and a later fix
would have to route a clock to the flop.

14.3 Decoupling
---------------

Decap cells are placed ahead of the fillers, first where switching is
densest. Each level's target is twice its switched capacitance per cycle,
which is the dynamic power of release 1.2's power sign-off (run rel-1, TT)
over V squared times f. The ratio of 2 keeps a cycle's charge supplied
from local capacitance while the grid answers, and it fills less than half
of each level's free sites (section 14.7). The tiles hold their own decaps,
so the top's target counts its own cells alone, and the SRAMs' decoupling is
inside the macros.

=========== ================ ==================== ===== =======
Level       Dynamic power mW Switched C per cycle Ratio Target
=========== ================ ==================== ===== =======
render_tile 6.909            13.3 pF              2     26.5 pF
render_top  11.054 (own)     21.2 pF              2     42.5 pF
=========== ================ ==================== ===== =======

The capacitance of each decap cell was simulated from the kit's cell
netlists and device models, since the cells have no Liberty view (Decap and
Filler Cells, section 1). DECAPx10 holds 5.36 fF in 0.321 um2 (16.7 fF/um2)
and leaks 23.5 pA at TT, so a tile's 26.5 pF leaks about 0.1 uA. Because the
cells have no Liberty view, sign-off's power does not count them, and the
release record gives their leakage separately.

The fill stage ranks bins of 5.4 um by the power of their cells at the
typical corner (clocks at their periods, an activity of 0.1 on every data
net). It fills the hottest bin's free sites first, widest cell first
(DECAPx10, x6, x4, x2b and x1), until the target stands, and then fills
every remaining site with fillers. In the tile the hottest bins hold about
35 flops each, register banks with their clock pins, beside the full-adder
arrays of the products. The stage runs after global routing and before detailed routing, because
decap cells placed after routing can break spacing to the wires.

14.4 Utilization
----------------

Spare cells are logic cells and count in the utilization, as sign-off
counts them. Decaps and fillers are not counted. The tile's spares add
about 0.8 points to its 58% target (section 14.7). This is within the point
that the tile holds, so the tile's outline, and the top's with it, are
those of release 1.2.

14.5 Metal-only change orders
-----------------------------

A metal-only change order starts from the released routed database of the
level, and its script is written with the change that needs it. It finds
the islands nearest each changed net by the spares report or by a query of
``spare_i*`` cells and their places. It disconnects each chosen spare's
inputs from the island's tie net and connects them, and the spare's output,
to the nets of the fix. A spare flop's clock is already on the tree. Then
the router works on the touched nets alone: ``global_route
-start_incremental``, ``odb::dbWire_destroy`` on each touched net,
``global_route -end_incremental`` and ``detailed_route``. Every cell, decap
and filler stays where it is. The change order writes its own database and
views.

Sign-off then compares the result with the released layout in a
``[frozen]`` table:

.. code-block:: toml

   [frozen]
   start  = "<released final DEF of the level>"
   keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
   layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
   reason = "metal-only change order on the spare islands"

``base_layers`` holds every cell, decap and filler in its place. The
``layers`` list names the layers that must stay as released, every shape
of their wires, vias and fill: here the layers above M5 and V4, so that a
fix routes on M1 to M5 and their vias. The list was first read the other
way round, as the layers that a fix may change. Sign-off compares every
listed layer, and a bad case settles the reading: a wire of a held layer
moved by one track fails (section 15.5, design review, finding X).
``equiv`` takes the resynthesized netlist of the changed RTL as
``files.synth``, and a spare that the fix uses is matched by its new
function.

14.6 Flow
---------

The spare stage runs after scan stitching, which follows global placement,
so the chains are stitched before the spares exist. It finds the island
centres on the level's lines, creates each island's cells in rows around its
centre, ties their inputs and hangs the spare flops on ``pix_clk``, and then
legalizes the whole placement. At the top the islands are packed on the
sites of their rows, clear of taps, end caps and the islands packed before,
and fixed before legalizing, which then moves the logic around them; the
stage fails if a spare moved. Left movable, four cells of the island
spare_i12 in the ring node's region were legalized 15.1 um from its centre
in the first layout of this release (design review, finding U). An
island's rows move north past the region of any group that it does not
join, since a cell in two regions is legal in neither: the ring node's
region overlaps the first output band at the south-west corner, and the
island spare_i00 there stands above the band (y 5.4 to 5.9 um) rather than
on its line. The stage fails if a spare lies outside its group's region or
in another. The tile keeps the movable packing, since its widest island
came out at 2.84 um and its layout stays as released. From there on the
spares are fixed in place,
and the gates, the tie cells and the tie nets are marked dont_touch, so
repair neither sizes nor buffers them. The spare flops are left free of that
mark, because the tree builder stops at a register that it may not touch.
The RTL and the synthesized netlist do not change.

The fill stage, with its decaps ahead of the fillers, now runs between
global and detailed routing. The buffering of short gated clocks is done
once, in the clock tree stage of both levels (it was also written in the
top's own clock script). At the top, a soft placement blockage keeps global
placement out of the north band, which repair then fills with the scan port
buffers: in the first layouts of this release, global placement put one
table loader's registers there, 130 um from the rest of the unit, and the
clock tree grew by a third to reach them. The router stops once its count
of violations no longer falls. The detailed routing stage then calls it up
to twice more, each call going on from the wires of the last, because the
wires above the SRAM pairs of the top have needed it.

The gaps between SRAM pairs are 20 um wide, up from 15 um. In release 1.2
global routing counted 2,525 nets across the edge of the gap between pairs
3 and 4 against 2,750 tracks, and in a top of this release 2,678 against
2,745, so global routing overflowed there. The wider gaps leave the outline,
the pins and the strip as they were.

Two faults of the flow came to light in the first top of this release, and
both are mended at both levels. The port budgets count from a register
whose clock arrives at the mean arrival, and the constraints pick that
register when they are read. The flow read them before its parasitics, so
it judged the port paths against another register than sign-off did: the
stream input ``load_axis_tdata[26]`` read +6.8 ps in the flow and -24.3 ps
at sign-off. The stages after the tree now read the constraints again once
their parasitics are in. Setup repair also removed the input buffer of
``ring_rst_n``, which sign-off requires at every switching port. Global
placement had buffered that port itself, so the port had no buffer of
``buffer_ports`` to hold. The port buffers are now marked dont_touch once
placed, and the global routing stage runs ``buffer_ports`` again after its
repairs, which puts back a buffer on any port that lost one.

14.7 Results
------------

Run rel-2 laid out both levels with the spares and decaps of this
section and gave SIGNOFF PASS at both, but the top's floorplan check failed
on one island (design review, finding U). Run rel-3 laid the top out again
with the islands fixed before legalizing and the placement regions holding
their registers (finding V), and gave SIGNOFF PASS at both levels with the
release bars and the power goals and every project check. The tile's layout
is rel-2's. The results of rel-3 are listed below, and the release records
give them beside release 1.2's.

=============================== ======================== ========================
Result                          render_tile              render_top
=============================== ======================== ========================
spares                          24 islands, 432 cells    44 islands, 792 cells
                                (1.3% of 34,209 placed)  (1.1% of 72,270 placed)
widest island                   2.84 um (limit 6)        3.10 um (limit 6)
worst spread from an island     13.97 um (limit 15)      30.82 um (limit 33)
decaps                          11,082 cells, 26.5 pF,   18,215 cells, 42.5 pF,
                                48.3% of free sites      11.9% of free sites
utilization                     58.7% (57.9% in 1.2)     not a target
setup / hold                    +32.9 / +17.6 ps         +13.0 / +10.1 ps
power, spare flops' clock pins  0.061 mW                 0.114 mW
decap leakage at TT             0.08 uW                  0.13 uW
=============================== ======================== ========================

The top's setup slack is 17.2 ps thinner than release 1.2's. With its
regions holding their registers, global placement put the gamut unit into
the channel between the tile rows, and the unit's path from its product
registers to its result colour sets the slack (record of run rel-3,
section 4).


15 Release 1.4 Circle Fix
=========================

Release 1.4 made the circle fix as a metal-only change order on release
1.3's routed top, as this section describes. From release 1.5 the top is
laid out again from the RTL, which holds the fix (section 16), and the
change order's make include ``mk/circle_fix.mk`` and its scripts are kept
outside the build. They run at commit afd050c.

15.1 Defect
-----------

A circle whose radius is under half a pixel tinted every pixel of its port.
The tile clamps a circle's edge distance e to 16 times P2 (Interface
Specification, section 2.2), and the top saturates the circle's scale k at
2^20 - 1 for a radius of 8 or less (1/16 pixel). With the clamp under 128 the
coverage no longer reached 0, and every pixel of the raster took a coverage
of 128 - 16r: 128 at r = 0 and 16 at r = 7. The benches passed because the
model had the same formulas and every expected file came from it (design
review, finding W).

15.2 Fix
--------

The fix is made in the four table loaders of the top, so the tile's masks
and views stay as released. The rule that a user sees, and the circle values
that the tile expects at its pins, are stated in the Interface
Specification (sections 3 and 6.2). The loader gets three terms, listed
below.

=============== ====================================================================
Term            Function
=============== ====================================================================
radius_word     the word mux is on a circle's radius word: phase 1 of an object's
                second group, no moved word due, and the kind of the word's object
                is 2; bit 3 of the table bus register's next word is then set
radius_sent     a register: radius_word, and bit 3 of the object's radius is 0
radius_zero     radius_sent, no moved word due, and bits [11:4] and [2:0] of the word
                in the table bus register are 0; address bits [2:1] of the next word
                are then cleared, so P3 becomes KIND with data r * r = 0
=============== ====================================================================

For a radius of 9 or more the wider clamp changes no coverage, and the
locked cases regenerate byte for byte. Between loads the word selects rest
on the absent slot 3, which reads object 0, so radius_word also rises on
words that are never written. The moved-word term of radius_zero keeps such
a rise from clearing the field of a moved word that follows it, which one
motion load in four would otherwise have met.

15.3 Change order
-----------------

The fix is made in metal on the routed top of release 1.3, with every cell,
decap and filler of it in place. Each loader takes 26 gates and one flop from
three spare islands. The gates and their roles are listed below. d, q and a
stand for the table bus register's next data, its data outputs and its next
address, and a name ending in _low is the inverse, as registers drive it.

============ ===================================== ===============================
Gate         Inputs                                Role
============ ===================================== ===============================
word         word_full, circle                     NAND: a full-load word of a
                                                   circle
phase        phase 0, phase 1 low                  NAND: phase 1
radius       word, phase                           NOR: radius_word
radius_n     radius                                inverter
gated        an early input of d3's gate, radius_n AND (AO22): forces d3 to 1
bit_3_o      object o not selected, radius bit 3   NOR, one for each object
             low of object o
clear_01,    bit_3_0, bit_3_1; bit_3_2, radius_n   NOR, NOR
clear_2
sent_next    clear_01, clear_2                     AND (AO22): radius_sent's input
sent         sent_next                             spare flop: radius_sent
bits_n       q_low of a pair of bits               NAND, five pairs of bits 11 to 1
bits_0       q0_low, moved_valid low               AND (AO22)
clear_11_8,  bits_11, bits_9; bits_7, bits_5       NOR, NOR
clear_7_4
sent_clear   bits_2, sent                          NOR
zero_a,      sent_clear, bits_0; clear_11_8,       NAND, NAND: radius_zero low
zero_b       clear_7_4
address_n    zero_b, zero_a, a_n (n = 2, 1)        OAI21 and an inverter each:
                                                   address bit n of the next word
============ ===================================== ===============================

The inputs word_full (no moved word and a word group above 15 and odd),
circle (the kind of the word's object is 2), phase 0 and 1 and the object
selects are nets of the release 1.3 netlist, found by their logic function
from the registers (``flow/lib/eco_taps.py``). Bit 3 is forced through an
input of the gate that drives the register's input: of the inputs that
force it to 1 alone, through inverters and nets of one load, the one with
the most slack on the base's own extraction takes the AND gate, so the late
data path keeps its cells and wires. The island's own tie cells give the
constant inputs of gates that stand in for a NAND or NOR, and the AO22
stands in for an AND with its second pair tied low.

The islands are taken by a query of the ``spare_i*`` cells and their
places: first the island nearest the gated gate, then the two nearest the
centre of the loader's cells that the fix reads, nearest pairs first over
all loaders and each island once. They are listed below with their distance
(Manhattan, um) from that gate or centre.

====== ================== ================== ==================
Loader Island a           Island b           Island c
====== ================== ================== ==================
0      spare_i15, 20.9    spare_i24, 39.6    spare_i14, 44.0
1      spare_i17, 17.4    spare_i27, 29.8    spare_i08, 52.4
2      spare_i26, 23.6    spare_i25, 25.7    spare_i16, 48.3
3      spare_i18, 23.5    spare_i28, 27.3    spare_i29, 44.2
====== ================== ================== ==================

Island a holds the radius word, the gated input, the flop and the address
outputs, b the radius bit 3 of the word's object and c the zero test of the
bus register's data. 108 spares are used in 12 islands (4 flops and 104
gates) and 684 are left in 32 islands and in the unused cells of the 12.
The nets that the fix cuts are the gated input of each loader's bit 3
gate, the address inputs of bits 2 and 1 of its bus register, and the spare
inputs that leave the islands' tie nets. The new nets are the fix's own and
the islands' tie-high nets.

The fix routes on M2 to M5 and their vias (V1 to V4). V5 to V9, M6 to M9 and
the layers below M2 keep their geometry, so the tiles' crossings on M6 and
M7 and the supply layers keep their masks. The record of the release run gives
the GDS layers that differ from release 1.3's, measured by
``scripts/gds_layer_diff.py``.

15.4 Flow
---------

The layout stages built release 1.3's top from its own RTL: the table
loader of release 1.3 is kept in ``eco/release_1_3/``, and the rest of the
RTL was unchanged. The change order (``make circle-fix``) then ran the steps
listed below.

=========== =================================================================
Step        Work
=========== =================================================================
base        the base top's GDS digest must equal run rel-3's
            (``eco/release_1_3/render_top.gds.sha256``), or the stage fails
taps        the fix's input nets, found by their logic function in the base
            netlist; a register output with wire above M5 is taken from a
            buffered copy where one exists
islands     three a loader, by query
rewiring    each spare's inputs leave the tie net for the fix's nets, its
            output drives a net of its own, and the gated input and the two
            address inputs move to the fix's outputs; the stage fails if a
            cell moved, changed master, came or went
routing     the touched nets alone: wires taken off nets that lost a pin,
            incremental global routing on M2 to M5, and detailed routing on
            M2 to M5 with every other net held as a special net, which the
            router leaves alone; a touched net with wire above M5 waits for
            a pass of its own behind blockages, which keeps it off other
            places of the upper layers but not on its exact shapes, so the
            taps avoid such nets (none is left in this change); then a
            check of the whole layout that fails on any violation
final       extraction, netlist, DEF and reports in ``build/render_top/metal``
views       GDS, LEF, Liberty at each corner, SDC and the picture, as for a
            level
=========== =================================================================

With guides on M2 to M5 alone, and every net free, the detailed router took
M6 and M7 for the fix's branches and moved other nets there: 673 shapes
on M6 and M7 changed in a trial. With M5 as its top and every net free it
took the 10,185 nets with wire above M5 as unrouted.

15.5 Sign-off
-------------

The top's sign-off configuration of release 1.4 read the changed top
(``top_dir = build/render_top/metal``), the synthesis of the fixed RTL as
``files.synth``, and the frozen table ``signoff/render_top.frozen.toml``,
which is listed below.

.. code-block:: toml

   [frozen]
   start  = "build/render_top/final.def"
   keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
   layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

The start is the base that the digest check holds to release 1.3. M1 is not
held, although its geometry does not change: the fix's new vias to cell pins
(VIA12) lie within the pins' M1 shapes, and sign-off counts each of them as
an M1 shape (211 in trial cf-1). ``equiv``
proves the final netlist against the synthesis of the fixed RTL, and
``rtl`` against the fixed RTL. ``make frozen-layers-bad`` moves one M6 wire
of the changed top by a track and runs the same table on it, which must
fail on M6. Three faults of the fix are planted in the RTL of a copy of the
project (``circle_fix_removed``, ``circle_zero_kept`` and
``circle_zero_on_moved``), and the bench must fail on each. The locked
cases alone pass on each of them, so the new case is the one that catches
them.

The release run of 1.4 added these project checks: ``tile-unchanged`` holds
the tile's GDS, LEF, Liberty, netlist and SPEF to release 1.3's digests,
with a bad case of one altered digest; ``mask-diff`` compares the base and
the changed top's GDS layer by layer and fails if a held layer differs; the
top's floorplan check takes the rewired spares from the change order's
report (``--used``) and holds them to the rules of used spares, with a bad
case of misused spares in CI and a run without the list that must fail.

15.6 Results
------------

Run rel-5 built release 1.4 from a fresh clone and gave SIGNOFF PASS at both
levels with the release bars, the power goals and the frozen table, and
every project check passed. Its results are listed below, and the record of
run rel-5 gives them beside release 1.3's.

=============================== ==============================================
Result                          render_top
=============================== ==============================================
spares used                     108 of 792 (4 flops, 104 gates) in 12 islands
frozen figures                  no cell moved, resized or removed; 228 nets
                                rerouted; 8 tie-high cells read as added
layers changed                  M2 to M5 and V1 to V4; V0 and V5 to M9 held
setup / hold                    +13.0 / +10.2 ps (release 1.3: +13.0 / +10.1)
fix's own endpoints             +48.6 ps or more (flow's extraction)
own cells' power                11.993 mW (release 1.3: 11.923 mW)
tile                            views equal release 1.3's by digest
=============================== ==============================================


16 Release 1.5 Ring Access and Top Layout
=========================================

16.1 Access next to a load
--------------------------

A ring access to a port's registers waits while that port's load may still
take them. The table loader gives two flags, and ``render_top`` joins them
with the raster's frame accept, as listed below. L is the load's length
(Interface Specification, section 6.5), counted from the cycle of start.

================== ===============================================================
Signal             High
================== ===============================================================
busy               in the L cycles of a load, from the cycle of start to the last
                   cycle; the raster takes a strobe in these cycles as one during
                   the load
access_busy        as busy, but low in the load's last cycle
access_blocked     access_busy, or a frame strobe accepted with busy low, which
                   starts a load
================== ===============================================================

The ring access performs a waiting access in the first cycle in which
``access_blocked`` of its port is low. A write performed in a load's last
cycle takes effect at the edge that ends the load, at which the load samples
the old value. The cycle of a frame strobe that starts a load is blocked, so
that the load takes the registers as they are at its accepting edge, while a
strobe that falls during a load blocks nothing. With frame strobes L + 1
cycles apart the last cycle of one load is followed by the accepting cycle
of the next. An access is then performed in the last cycle, takes effect at
the next load's accepting edge and counts for that load, which the Interface
Specification allows for a write that takes effect by the accepting edge
(section 8). An access therefore waits for one load at most, at any spacing
of frame strobes: 115 pixel cycles for a full load (about 108 ns), against
the 48 ring cycles (480 ns) of section 5.1.

16.2 Layout
-----------

Release 1.5 lays the top out again from the RTL, which holds the circle fix
of release 1.4 (section 15.2) and the access rule above. The floorplan,
pins, outline, power grid, clock tree, spare islands and decaps follow the
same scripts as release 1.3, and the tile is not laid out again: its views
equal release 1.3's by digest (``make tile-unchanged``). Every spare cell of
the new top is unused.

After detailed routing the top takes a timing ECO stage
(``flow/lib/timing_eco.tcl``). It extracts the routed wires, and every cell
on a path under 10 ps of setup slack on the flow's extraction takes the next
faster threshold of its own footprint (RVT to LVT, LVT to SLVT), so no cell
moves and no wire changes. Registers, clock cells, hold buffers, spares and
cells held by the flow keep their threshold, and the swaps of a path are
taken back if they bring the worst hold slack below 8 ps. A second session
(``flow/lib/timing_eco_apply.tcl``) makes the swaps on the routed database,
since extraction drops the router's patches from the database it runs on.
The final stage then extracts and reports as before. The stage is needed
because the flow repairs hold into the SRAMs with 50 ps more uncertainty
than at the registers, since their typical-only views need about that much
more hold at every corner, which lengthens the SRAMs' input paths, and the
flow has no other timing repair after detailed routing.

16.3 Results
------------

Run rel-6 built release 1.5 from a fresh clone and gave SIGNOFF PASS at both
levels with the release bars and the power goals, and every project check
passed. Its results are listed below, and the record of run rel-6 gives
them beside release 1.4's.

=============================== ==============================================
Result                          render_top
=============================== ==============================================
setup / hold                    +5.0 / +5.7 ps (release 1.4: +13.0 / +10.2)
worst setup path                the motion adder of port 2's table loader
worst hold path                 the pixel reset synchronizer's second stage
timing ECO                      104 cells to a faster threshold; the flow's
                                setup from -6.4 to +2.5 ps, hold +8.0 ps
flat timing                     func setup +1.9 ps at SS, hold +5.7 ps at FF
port skew                       42.9 ps (limit 47.05 ps)
own cells' power                12.178 mW (release 1.4: 11.993 mW)
cells at synthesis              36,495 (release 1.4: 36,421)
spares                          792 in 44 islands, all unused
tile                            views equal release 1.3's by digest
=============================== ==============================================
