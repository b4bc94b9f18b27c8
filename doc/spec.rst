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

The block has two levels, each also a sign-off configuration of the same
name. Their contents and planned sizes are listed below.

=========== ============================================================== ====================
Level       Contents                                                       Cells (estimate)
=========== ============================================================== ====================
render_tile palette, OBJECTS object slots with one coverage evaluator      28,000
            each, compositor, output curve, table registers
render_top  sixteen render_tile instances, four raster units, four pattern 17,000 of its own,
            memories, four curve stores, motion, gamut matrix, table       and 8 SRAM macros
            loaders, ring node, register file, strip and output port
            registers
block       all of the above                                               about 465,000
=========== ============================================================== ====================

``OBJECTS``, the number of object slots in a tile, is a constant of the
common package (planned 3, accepted 2 to 4). The top reads the same
constant, because a hardened tile is instantiated with no parameter
override. It is set once, after the first synthesis, to the value that
brings the tile nearest 28,000 cells. Throughput does not depend on it.
Figures in this document are for ``OBJECTS = 3`` unless stated.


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
the built one.

2.3 Stage timing
----------------

Each stage has 913 ps (941 ps less 28 ps of setup uncertainty) at SS,
0.63 V, 100 C. The evaluator and compositor multiplies are split so that the
stages balance at that period, because the latency leaves no room for
stages beyond the margin above.

Tile pipeline registers carry their stage in their names as the suffix
``_sNN``, with the tile input register as stage 01. The stage table
delivered with the layout gives the worst routed setup slack of each stage,
and lists each register cloned from placed timing with its fanout before
and after.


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
All 126 signal pins sit on the tile's south edge on M5. The south edge is 64 um
wide, about 1,300 M5 tracks.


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
                                      frame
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
changes the registers that software wrote. The loads, their worst-case
lengths and the outcomes of requests that meet are given in the Interface
Specification, sections 6 and 8.

The gamut matrix is one 3 x 3 unit shared by the four ports. It converts
the palette and object colours of a port once at each full load, so its
cost does not scale with the pixel rate.

4.4 Ring node and register file
-------------------------------

The ring node runs on ``ring_clk`` at the west end of the strip. The
registers it reaches live in the pixel domain, and each access crosses over
the request and response handshake of section 5.5. The packets and register
map are given in the Interface Specification, section 5.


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

Clock gates are ICGx1 cells behind a wrapper, with the test enable on
``scan_en``. Scan is full, and every flop is an SDFH scan flop.

``pix_clk`` enters at the centre of the south edge. The top's tree drives
the sixteen tile clock pins, the strip registers and the SRAMs. Every path
that crosses a tile boundary runs between a tile pin and a strip register,
so the top's tree balances the latency at the tile clock pins plus the
tile's own insertion delay against the strip registers. The tile's insertion
delay reaches the top through the tile's Liberty view. Skew and insertion
delay are to be measured.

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
outside the block, and the internal figure is what is left of the period
after it and the setup uncertainty.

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
north edges and on M4 on the west edge. The 668 south pins on 592 um leave
about 0.9 um a pin.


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
    | ring | loaders, gamut, | 8 SRAMs, | strip and output  |   strip, 50 um
    | node | motion, regs    | rasters  | port registers    |
    +-------------------------------------------------------+
    west: ring         south: outputs by quarter, strobes, clock, stream

7.2 Tile size
-------------

The tile's size follows from its cell estimate and the specification's
utilization, counted as cells and taps over core area in the final layout.
The first sizing is below. It is an estimate and will be replaced by the
first synthesis.

================= ============================== ============================
Quantity          Value                          Source
================= ============================== ============================
scan flops        about 5,000                    estimate
other cells       about 23,000                   estimate
placed cell area  about 4,200 um2                estimate, 0.15 um2 a cell
utilization       58%                            the specification's
tile core         4,200 / 0.58, about 7,250 um2  derived
tile outline      about 64 x 113 um              derived below
================= ============================== ============================

7.3 Die outline
---------------

The die is to be twice as wide as tall with its long side south. Its height
is the strip, two tile rows with one channel, and a band of about 9.5 um
along the north edge for the scan port buffers. Its width is eight tile
columns with seven 10 um channels and a margin of about 5.5 um at each side.
With tile width w and height h, the outline gives
8w + 70 + 11 = 2(50 + 2h + 10 + 9.5), and the tile area gives
w h = 7,250 um2. So w is about 63.9 um and h about 113.4 um. Channels and
margins are then snapped to the placement grids, and the die sums as below.

========== ====================================== ===============
Dimension  Sum (um)                               Value
========== ====================================== ===============
width      5.6 + 8 x 63.94 + 7 x 9.94 + 5.6       about 592.3 um
height     49.95 + 113.4 + 9.99 + 113.4 + 9.45    about 296.2 um
aspect     width / height                         2.0
========== ====================================== ===============

Utilization, channel width and aspect ratio are measured on the layout by
the project's checks. The outline joins the locked limits at RTL freeze.

7.4 Strip
---------

The strip's height is set by the SRAMs, not by the top's cells. Both SRAM
types are 42.0 um tall (fakeram_256x64 is 16.72 um wide and fakeram7_256x32
8.36 um). Upright SRAMs with 1 um halos, above a 5.4 um band of output
port registers along the south edge, need about 50 um. The eight SRAMs stand upright in the centre of the strip, about
100 um wide in all, mirrored in pairs so that their pins (M4, left edge)
face the logic beside them. At the tile's average of 0.15 um2 a cell, the
top's 17,000 cells need about 2,550 um2, about a tenth of the strip (an
estimate). The rest carries the output path and its routing.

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
cross the tile below it on about 1,000 M7 tracks (64 um at 0.064 um).

SLVT cells are at most 35% of each level's cells.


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
render_top   M8      horizontal  straps 1.6 um wide, 25 um apart for each net, VDD and VSS 12.5
                                 um apart
render_top   M9      vertical    straps 1.6 um wide, 25 um apart for each net, and the top's
                                 supply pins
render_top   vias                stacks from M8 to the tiles' M5 straps, to the strip's M5
                                 straps and to the SRAMs' M4 pins
============ ======= =========== ==============================================================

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
tile's 1%. At about 12 mW over 7,250 um2 (2.6 uA/um2, an estimate), a
0.216 um VDD strap every 5.4 um (2.1 ohm/um) fed every 25 um drops about
2.3 mV at mid-span, 0.4% of the 0.63 V supply. The M1 and M2 rails between
straps add under 0.2 mV. A feed pitch of 40 um would give about 0.95% by the
same figures, too close to the tile's share, so the top's M8 straps are
25 um apart for each net over the tiles.

The tile row pitch (123.4 um) is not a multiple of 25 um, so the landings
on a north-row tile lie 1.6 um higher than on a south-row tile. The spans
between landings are the same, and the tile's run uses the south-row
points. The tile's sign-off run measures the drop.

8.3 Top load
------------

The top's run counts each tile with the power of the tile's own sign-off
run, which is sign-off's default for a hardened block. The tiles carry
nearly all of the top's current, as the load below shows. A project check
fails if any ``render_tile`` instance has zero power in the top's run.

================ ====== ============ =============== ==============================
Load             Count  Each         Total           Source
================ ====== ============ =============== ==============================
render_tile      16     about 12 mW  about 192 mW    estimate, then the tile's run
pattern memory   4      1.5 mW       6.0 mW          the specification's
curve store      4      0.8 mW       3.2 mW          the specification's
top's own cells                      to be measured  the top's run
================ ====== ============ =============== ==============================

The SRAM figures are fixed values because the memories are abstract views
with typical-only Liberty. The tile's figure rests on its own bench's
workload, which must render at full rate with every slot in use.


9 Scan
======

Scan is full, with chains stitched by location within one clock domain and
the scan ports on the north edge. The chains of each level are listed
below.

============ ======= ======================= ==================================================
Level        Chains  Flops a chain           Made of
============ ======= ======================= ==================================================
render_tile  8       about 625 (estimate)    the tile's flops, balanced, stitched by location
render_top   64      about 1,250 (estimate)  two neighbouring tile chains each
render_top   8       to be measured          the top's own flops, with the ring-domain flops on
                                             a chain of their own
============ ======= ======================= ==================================================

In the shift mode both clocks run at 100 MHz. No top-level chain is longer
than about 1,500 flops. The tile's chains enter and leave on its south edge
(``scan_in[7:0]``, ``scan_out[7:0]``), and the top joins each pair of
neighbouring tile chains with a short wire from one tile's output to the
next tile's input.


10 Verification
===============

10.1 Reference model
--------------------

A Python reference model comes before the RTL. It is bit-exact to the
Interface Specification, sections 2 and 6, and gives the expected pixels for
both testbenches. Its own test covers the corner cases of the arithmetic,
among them curve inputs 0, 1, 2, 3 and 65,535 and sweeps at the far corner
with negative normals.

10.2 Tile testbench
-------------------

The tile has a testbench of its own, so that its gate-level runs simulate
one tile rather than sixteen. It loads the tables over ``cfg_``, drives
positions and indexes, and checks ``out_pixel`` against the model. Its cases
are listed below.

========= ==============================================================================
Covers    Case
========= ==============================================================================
function  table load over ``cfg_``, then positions and indexes, checked against the
          model
R6        circle at full rate, one pixel each clock
R7        sweep at the far corner of an 8K raster, negative normal components
R5        curve inputs 0, 1, 2, 3 and 65,535 on every curve
S2        box and circle at negative positions
power     workload with every slot in use at full rate
========= ==============================================================================

10.3 Top testbench
------------------

The self-checking top testbench is written from the specifications alone,
by an engineer who does not write the RTL. It runs on reduced raster
timings, so that all its runs together stay under 40 seconds. It prints
``FIGURE latency_cycles`` (pattern-memory read to output port register, the
same on all 16 lanes) and ``FIGURE pixels_per_cycle`` (valid pixels of the
four ports over one port's active cycles, with the four ports on equal
timing, 16 being full rate). A lane whose latency differs from
``RENDER_LATENCY`` fails the run. Its workload run gives the activity for
the top's power. Its cases are listed below.

=========== ====================================================================================
Covers      Case
=========== ====================================================================================
R3          latency on all 16 lanes and all four groups of a pattern word
throughput  sustained workload with the four ports on equal timing, which also gives the
            activity for power
R1          pixel reset alone in each cycle of a ring write and of a ring read
R4          each reset alone and together at its minimum length, from a random start state, in
            mid-traffic, with a transfer in the first cycle after release
R2          stream loads during other ports' active video, back-pressure, a beat for a busy
            memory, beats past a memory's end
S3          pixel reset in the middle of a stream packet
S2          motion past the left and top edges over several frames
S4          a half-written object set without COMMIT, then COMMIT
outcomes    strobes during a load and during an active line, blanking shorter than the load
            (Interface Specification, section 8)
ring        packets of wrong length, for other nodes, for absent registers and while the node is
            busy (section 5)
=========== ====================================================================================

10.4 Project checks
-------------------

Sign-off covers function, logic, layout, decks and timing at each level.
The project's own scripts cover the rest, as listed below.

============================ ====== ======================================================================
Check                        Level  Fails when
============================ ====== ======================================================================
scan shift simulation        both   a pattern shifted through any chain comes out changed
four-state reset simulation  top    any control output is unknown after reset
flat timing                  top    setup or hold is negative across the tile boundary
lane latency                 top    any lane's latency differs from RENDER_LATENCY
tile power in the top's run  top    any render_tile instance has zero power
floorplan and scan           both   utilization, keep-outs, pin sides, macro orientation, chains or
                                    routing layers differ from this document
outline and channels         top    the outline is not 2:1 with the long side south, or a channel is wider
                                    than 10 um
threshold mix                both   SLVT cells are more than 35% of the level's cells
stage table                  tile   a tile stage has no routed worst setup slack, or a register cloned
                                    from placed timing is listed without its fanout before and after
============================ ====== ======================================================================

A check that can't run fails.


11 Sign-off
===========

Sign-off is the installed command ``signoff``, with one configuration per
level, each including the locked limits of the same name. The tile is
signed off first and enters the top as a hardened macro with its GDS, LEF,
Liberty and netlist. The runs are listed below.

============= ================================ ============================================================
Run           Where                            Contents
============= ================================ ============================================================
make ci       every landing, about 20 minutes  sign-off lock, design and bench on both levels (mutants from
                                               the first passing bench, coverage from RTL freeze), the
                                               tile's flow through global placement, an equivalence proof
                                               of that netlist against the RTL, the early sign-off run on
                                               both levels, and the floorplan and scan check
make signoff  outside CI                       both levels rebuilt from a clean checkout to GDS, the full
                                               sign-off run of each level, and the project's checks
============= ================================ ============================================================

The design is signed off when one ``make signoff`` run gives SIGNOFF PASS at
both levels and the project's checks pass. Until then each miss stands in
the pending list with its figure. Figures that rest on the abstract SRAM
views are estimates. No figure in this document has been measured yet, and
each is to be measured by the run named for it above.
