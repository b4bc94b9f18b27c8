.. ===========================================================================
.. interface.rst : ports, registers and protocols of the renderer
.. ===========================================================================

=====================================
HDR Renderer Interface Specification
=====================================

The renderer (``render_top``) drives four pixel ports of four pixels per clock
from sixteen copies of one pixel-lane tile (``render_tile``). Software sets it
up over the register ring, and a DMA fabric loads the pattern memories and
curve stores over an AXI4-Stream port. This document states what is seen at
the ports and in the registers, fully enough to verify the block from it.

Where a number here depends on ``OBJECTS`` (the object slots per tile, a
constant of the common package) it is given as a formula and for the built
value ``OBJECTS = 3``.


1 Ports of render_top
=====================

1.1 Port list
-------------

The top's ports are listed below by interface. All pixel-domain ports are
synchronous to ``pix_clk``; ring ports are synchronous to ``ring_clk``.

=========================== ===== ====== ==========================================
Port                        Dir   Width  Function
=========================== ===== ====== ==========================================
pix_clk                     in    1      pixel clock, 1.0625 GHz
pix_rst_n                   in    1      pixel-domain reset, active low, section 9
out{p}_data                 out   144    port p pixels, lane l in [36l+35:36l]
out{p}_valid                out   1      port p group valid
out{p}_line                 out   1      first group of an active line
out{p}_frame                out   1      first group of a frame
link{p}_frame_strobe        in    1      frame strobe from the link layer
link{p}_line_strobe         in    1      line strobe from the link layer
load_axis_tdata             in    64     stream data
load_axis_tvalid            in    1      stream valid
load_axis_tlast             in    1      last beat of a packet
load_axis_tdest             in    3      destination memory and port
load_axis_tready            out   1      stream ready
ring_clk                    in    1      ring clock, 100 MHz
ring_rst_n                  in    1      ring-domain reset, active low, section 9
ring_in_data                in    8      ring byte in
ring_in_valid               in    1      ring byte valid
ring_out_data               out   8      ring byte out
ring_out_valid              out   1      ring byte out valid
scan_en                     in    1      scan shift enable
scan_in                     in    72     scan chain inputs
scan_out                    out   72     scan chain outputs
=========================== ===== ====== ==========================================

Here p is 0 to 3. A pixel is ``{R, G, B}`` with R in bits [35:24], G in [23:12]
and B in [11:0], each a 12-bit code. The pin-order file fixes the position of
every pin. On the south edge it interleaves ``out{p}_data`` bit by bit across
the four ports, so lane l of every port lies in quarter l of the edge.

Scan chain c, for c from 0 to 63, runs from ``scan_in[c]`` through chain
2(c mod 4) and then chain 2(c mod 4) + 1 of tile c div 4 (tile t is port
t div 4, lane t mod 4), then through a share of the top's own pixel-domain
flops, and leaves at ``scan_out[c]``. Chains 64 to 70 hold the rest of the
top's pixel-domain flops, and chain 71 holds the ring-domain flops, which
``ring_clk`` shifts. Every other chain is shifted by ``pix_clk``. Each chain
passes its input to its output unchanged, no chain is longer than 1,500
flops, and ``scan_out`` is defined only in shift mode (``scan_en`` high).

1.2 Ports of render_tile
------------------------

The tile's ports are listed below. Every tile port is synchronous to
``pix_clk``.

=========================== ===== ====== ==========================================
Port                        Dir   Width  Function
=========================== ===== ====== ==========================================
pix_clk                     in    1      pixel clock
rst                         in    1      synchronous reset, active high
in_x                        in    13     pixel column
in_y                        in    13     line
in_index                    in    4      background palette index
cfg_write                   in    1      table write strobe
cfg_addr                    in    8      table word address
cfg_data                    in    32     table word
out_pixel                   out   36     rendered pixel {R, G, B}
scan_en                     in    1      scan shift enable
scan_in                     in    8      scan chain inputs
scan_out                    out   8      scan chain outputs
=========================== ===== ====== ==========================================

The tile samples ``in_x``, ``in_y`` and ``in_index`` at every edge and
presents the pixel for them on ``out_pixel`` after ``TILE_LATENCY``
registers, ``13 + 2 * OBJECTS`` (19). That is, inputs sampled at edge E give
the output that is valid after edge ``E + TILE_LATENCY - 1``.


2 Pixel Computation
===================

Every stage below uses integer arithmetic. "Round half up" of a value v/2^n
means ``floor((v + 2^(n-1)) / 2^n)`` on signed v (an arithmetic right shift
after adding the half). "Clamp" and "saturate" limit to the stated range.

2.1 Background
--------------

The background colour of a pixel is the palette entry that its 4-bit index
selects: 16-bit linear R, G and B.

2.2 Coverage
------------

Each object slot yields a coverage c from 0 to 256 (U1.8). Pixel (x, y) covers
the square from x to x+1 and y to y+1; its centre is (x + 1/2, y + 1/2).
Quantities below are integers in the units given.

Box (kind 1). x0 = P0, y0 = P1, x1 = P2, y1 = P3, each S15.4 in bits [19:0]
(1/16 pixel)::

    ox = clamp(min(x1, 16x + 16) - max(x0, 16x), 0, 16)
    oy = clamp(min(y1, 16y + 16) - max(y0, 16y), 0, 16)
    c  = ox * oy

Circle (kind 2). Centre cx = P0 and cy = P1 (S15.4 in bits [19:0]), radius
r = P2 (U8.4 in bits [11:0], in 1/16 pixel), squared radius R2 = P3 (U16.8,
written by the loader as r*r), and scale k = SCALE (U0.20)::

    dx = min(|16x + 8 - cx|, 8191)        (1/16 pixel)
    dy = min(|16y + 8 - cy|, 8191)
    e  = R2 - (dx*dx + dy*dy)             (1/256 pixel^2, signed)
    e  = clamp(e, -16r, 16r)
    c  = clamp(floor((e*k + 2^27 + 2^19) / 2^20), 0, 256)

Sweep (kind 3). Normal nx = P0 and ny = P1 (S1.22), edges c0 = P2 and c1 = P3
(S15.8, 1/256 pixel)::

    s = floor((nx*(2x + 1) + ny*(2y + 1) + 2^14) / 2^15)     (1/256 pixel)
    c = clamp(min(s + 128, c1) - max(s - 128, c0), 0, 256)

Kind 0 gives c = 0.

2.3 Compositor
--------------

The compositor starts from the background colour C and blends slot 0, then
slot 1, up to slot ``OBJECTS - 1``. For each slot with colour K and coverage
c, and for each channel::

    C = clamp(C + floor(((K - C) * c + 128) / 256), 0, 65535)

2.4 Output curve
----------------

Each 16-bit channel v is mapped to a 12-bit code through 32 segments. The
segment index is v for v < 2; otherwise, with p the position of the leading
one of v (1 to 15), it is ``2p + v[p-1]``. The offset into the segment is 0
for v < 4 and ``v mod 2^(p-1)`` otherwise. With the segment's base, slope and
shift::

    t    = (offset * slope + (shift > 0 ? 2^(shift-1) : 0)) >> shift
    code = min(base + t, 4095)


3 Tile Table Bus
================

The tile's tables are written over the ``cfg_`` bus. A write takes one cycle:
``cfg_write`` high with ``cfg_addr`` and ``cfg_data``. The tile registers the
bus at its pins, so the word is stored one edge after the edge that samples
it. A write to an address that is not in the table below is ignored, and bits
of a table word outside its listed fields are ignored. The loader writes
tables only while no active pixel is in the tile.

The table words are listed below.

============== ============================ ==================================
Address        Word                         Fields
============== ============================ ==================================
0x00 + 2i      palette entry i, R and G     [31:16] R, [15:0] G
0x01 + 2i      palette entry i, B           [15:0] B
0x20 + j       curve segment j              [11:0] base, [27:12] slope,
                                            [31:28] shift
0x40 + 8s      slot s kind                  [1:0] kind
0x41 + 8s      slot s colour, R and G       [31:16] R, [15:0] G
0x42 + 8s      slot s colour, B             [15:0] B
0x43 + 8s      slot s P0                    [23:0]
0x44 + 8s      slot s P1                    [23:0]
0x45 + 8s      slot s P2                    [23:0]
0x46 + 8s      slot s P3                    [23:0]
0x47 + 8s      slot s SCALE                 [19:0]
============== ============================ ==================================

Here i is 0 to 15, j is 0 to 31 and s is 0 to ``OBJECTS - 1``. The tile
registers ``rst`` at its pin like the bus, and a reset clears every table
word to zero one edge after the edge that samples ``rst`` high. If a reset
and a write reach the tables at one edge, the reset takes effect and the
write is lost.

The tile's pipeline has no reset. ``out_pixel`` is defined from
``TILE_LATENCY`` edges after the inputs are first defined. A pixel inside the
tile while its tables change, by a write or a reset, may be computed from a
mixture of old and new words.

A circle covers as section 2.2 intends only with the circle values that the
tile expects on its ``cfg_`` bus: P2 with bit 3 set, so at least 8 wherever
SCALE is 2^20 - 1, and no slot of kind 2 with R2 = 0. The top sends every
circle's P2 with bit 3 set and turns a circle of radius 0 into a slot of
kind 0, so it never sends other circle values (section 6.2). With a P2 under
8 and SCALE saturated, the clamp of e to 16 * P2 holds every pixel of the
raster at a coverage of 128 - 16 * P2 or more.


4 Raster and Pixel Ports
========================

4.1 Strobes and lines
---------------------

Each port p has its own raster, driven by ``link{p}_frame_strobe`` and
``link{p}_line_strobe``. A strobe is a pulse of one or more cycles; it is
acted on at the edge at which it is first sampled high (edge S).

An accepted frame strobe sets the port's line count to 0 and starts the
port's table load (section 6). An accepted line strobe whose line count is
below ``V_ACTIVE`` starts an active line: the raster reads the pattern
memory for groups 0 to ``H_ACTIVE - 1`` in consecutive cycles, the first at
edge S + 2, and then adds one to the line count. The raster takes
``H_ACTIVE`` and ``V_ACTIVE`` when it accepts the line strobe, so a change of
either takes effect at the next line. A line strobe with the line count at
``V_ACTIVE`` or above starts nothing and leaves the count as it is, also
during a load, where it still sets STATUS.LOAD_LATE.

The line started at edge S is active until its last read at edge
S + 1 + ``H_ACTIVE``. A strobe sampled at an edge S' with
S < S' <= S + ``H_ACTIVE`` - 1 falls during that line, so the next line
strobe can follow the last group without a gap.

A line strobe during a load (section 6.5) starts no line but still adds one
to the line count, so that line is lost and the lines after it keep their
positions. A frame whose line 0 is lost carries no frame mark. When a frame
strobe and a line strobe are sampled at one edge, whether or not a load is
running, the frame strobe is acted on first and the line is then lost as a
line strobe during a load. A strobe that is high as the pixel logic leaves
reset is first sampled high at the first edge at which the logic runs.

Group n of line y carries pixels x = 4n to 4n + 3; lane l carries x = 4n + l.
The group whose read is issued at edge R (the edge at which the pattern memory
samples its read address) is loaded into the output port
register at edge ``R + RENDER_LATENCY``, where ``RENDER_LATENCY`` is
``5 + TILE_LATENCY`` (24). So group 0 of a line appears after edge
``S + 2 + RENDER_LATENCY``.

4.2 Marks
---------

``out{p}_valid`` is high for every group of an active line. ``out{p}_line``
is high with group 0 of every active line, and ``out{p}_frame`` with group 0
of line 0. ``out{p}_data`` is zero whenever ``out{p}_valid`` is low.

4.3 Pattern lookup
------------------

The pattern memory of a port holds one 64 x 64 tile of 4-bit indexes,
repeated over the raster. Pixel (x, y) uses word ``(y mod 64) * 4 +
(x mod 64) div 16``, and in it the index in bits ``[4j+3:4j]`` with
``j = x mod 16``.


5 Register Ring
===============

5.1 Packets
-----------

The ring carries bytes with a valid flag. A packet is a run of consecutive
cycles with ``ring_in_valid`` high, ended by a cycle with it low. A packet
has eight bytes, listed below.

====== ======================================================================
Byte   Content
====== ======================================================================
0      [7:6] operation: 01 write, 10 read, 11 response; [5:0] node
1      register address [15:8]
2      register address [7:0]
3 to 6 data [31:24], [23:16], [15:8], [7:0]
7      status (0 in requests)
====== ======================================================================

The renderer is ring node 1. The node handles packets as follows.

- A packet of eight bytes with node 1 and operation write or read is a request
  to this node. The node performs the access and sends a response of eight
  bytes: operation 11 and node 1, the address, the data (the register's value
  for a read, the data received for a write) and the status.
- Any other packet of eight bytes is forwarded unchanged.
- A packet of any other length is dropped, with no response.

The statuses are listed below.

====== ================ =====================================================
Status Name             Meaning
====== ================ =====================================================
0x00   OK               the access was performed
0x01   NOT_READY        the pixel logic is in reset; no register was touched
0x02   NO_REGISTER      no register at that address; nothing was written, and
                        read data is 0
====== ================ =====================================================

The node sends each packet as eight consecutive bytes with
``ring_out_valid`` high, and holds ``ring_out_valid`` low otherwise. The node
is busy from the first byte of a packet until the last byte of its response
or forwarded copy has been sent; a packet whose first byte arrives while the
node is busy is dropped whole. A packet whose first byte arrives in the
cycle of the node's last byte out, or later, is taken. The controller
therefore keeps one packet at a time on the ring. A response leaves the node
within 8 ring cycles of the request's last byte, or within 48 when the
access waits for a load of its port (section 8). A forwarded copy leaves
within 8 ring cycles of the packet's last byte. The data of a NOT_READY or NO_REGISTER response is the
data received for a write and 0 for a read.

5.2 Register map
----------------

Registers are 32 bits wide, at word addresses. Bits [9:8] of the address
select the port, and bits [7:0] the register; addresses of 0x400 and above
hold no register. Unused bits read as 0. The registers of one port are
listed below.

============== ============ ====== ==========================================
Offset         Name         Access Fields
============== ============ ====== ==========================================
0x00           CONTROL      RW     [0] COMMIT: write 1 to request a full load
                                   at the next frame; reads 1 until taken.
                                   [1] HOLD: 1 stops motion (section 6.1)
0x01           STATUS       RW1C   [0] LOAD_LATE, [1] STROBE_ERROR
0x02           H_ACTIVE     RW     [10:0] groups of four pixels per line
0x03           V_ACTIVE     RW     [12:0] active lines per frame
0x04           GAMUT        RW     [1:0] 0 BT.709, 1 P3 (D65), 2 and 3 BT.2020
0x05           CURVE        RW     [2:0] curve in the port's curve store
0x10 + 2i      PALETTE_RG   RW     [31:16] R, [15:0] G of entry i
0x11 + 2i      PALETTE_B    RW     [15:0] B of entry i
0x40 + 0x10o   OBJ_KIND     RW     [1:0] kind, [15:8] priority
0x41 + 0x10o   OBJ_COLOR_RG RW     [31:16] R, [15:0] G
0x42 + 0x10o   OBJ_COLOR_B  RW     [15:0] B
0x43 + 0x10o   OBJ_P0       RW     [23:0]
0x44 + 0x10o   OBJ_P1       RW     [23:0]
0x45 + 0x10o   OBJ_P2       RW     [23:0]
0x46 + 0x10o   OBJ_P3       RW     [23:0]
0x47 + 0x10o   OBJ_VELOCITY RW     [15:0] vx, [31:16] vy (S11.4 per frame)
============== ============ ====== ==========================================

Here o is the object, 0 to ``OBJECTS - 1``; other offsets hold no register.
Palette and object colours are linear BT.2020 light. Writing 0 to COMMIT has
no effect. Every write to CONTROL sets HOLD to bit 1 of its data, so one write
can request a full load and set HOLD (0x3) or clear it (0x1), and a write of
0x2 or 0x0 sets or clears HOLD and leaves COMMIT as it is. To change HOLD
alone, software writes 0x2 or 0x0 and not a value read back, because a COMMIT
read as 1 and written back requests a second full load if the first was taken
in between. A STATUS bit that hardware sets in the cycle in which software
clears it stays set.

The object parameters mean, by kind:

====== ======================= ======================= ==================
Kind   P0, P1                  P2                      P3
====== ======================= ======================= ==================
box    x0, y0 (S15.4, [19:0])  x1 (S15.4, [19:0])      y1 (S15.4, [19:0])
circle cx, cy (S15.4, [19:0])  r (U8.4, [11:0])        not used
sweep  nx, ny (S1.22)          c0 (S15.8)              c1 (S15.8)
====== ======================= ======================= ==================

Positions are signed, so an object can lie partly or wholly off the raster.


6 Table Load, Motion and Gamut
==============================

6.1 Loads
---------

Every accepted frame strobe starts a load of the port's four tiles. If COMMIT
is set, the load is full: it takes the port's registers as they are, clears
COMMIT and writes every table word except the P3 word of a circle of radius
0, which it leaves as it was (section 6.2). Otherwise it is a motion load:
it moves each object by its velocity and writes each slot's P0 to P3. A load
takes COMMIT, HOLD and the velocities as they are at its frame strobe
(section 8).

Motion acts on the port's working positions, which a full load sets from
OBJ_P0 to OBJ_P3. A motion load uses the slot order, kinds and circle values
of the last full load, and the velocities that OBJ_VELOCITY holds at the
frame strobe. It adds the velocity to each position, saturating:

====== ===================================================================
Kind   Motion
====== ===================================================================
box    x0 and x1 += vx, y0 and y1 += vy, within S15.4
circle cx += vx, cy += vy, within S15.4
sweep  c0 and c1 += 16 vx, within S15.8
none   no change
====== ===================================================================

A position that reaches the limit of its field stays there while its
velocity points past the limit. A moved box or circle position is written to the tile
with bits [23:20] equal to the sign of bits [19:0]. The registers OBJ_P0 to
OBJ_P3 are never changed by motion.

HOLD stops motion on a frame. A motion load that takes HOLD at 1 writes
every slot's P0 to P3 exactly as a motion load with every velocity 0 would,
so the working positions stay as they are. Its length and the words it
writes are those of any motion load (section 6.5). When a later load takes
HOLD at 0, motion resumes from the held positions with the velocities that
OBJ_VELOCITY holds at that frame strobe. A full load does not depend on
HOLD. With HOLD at 1 it still sets the working positions from OBJ_P0 to
OBJ_P3, and the motion loads after it hold those positions. Each port's HOLD
acts only on that port's loads.

6.2 Slot order and circle values
--------------------------------

A full load sorts the objects by priority, lowest first, and equal
priorities by object number. The first goes to slot 0, which is blended
first, so the last slot is on top. Objects other than circles get P0 to P3
as given and SCALE = 0.

A circle gets P0, P1, P3 = r * r (U16.8) and
SCALE = ``min(floor((2^24 + r) / (2r)), 2^20 - 1)``, where w is the value of
OBJ_P2 and r = w[11:0] is the radius in 1/16 pixel (r = 0 gives 2^20 - 1).
SCALE saturates for r up to 8, and the tile clamps the edge distance to
16 * P2, so the load sends every circle's radius word with bit 3 set, and
the word after it as listed below.

============ ====================== ==========================================
Radius r     Radius word            Next word (data r * r)
============ ====================== ==========================================
1 to 4095    w with bit 3 set to P2 r * r to P3
0            w with bit 3 set to P2 0 to the slot's KIND word instead of P3
============ ====================== ==========================================

For r = 0 the second KIND word follows the load's own, so the slot ends with
kind 0 and P2 = w with bit 3 set, and that load leaves its P3 as it was. The
kinds and working positions that motion loads use are the words written,
with a working P3 of r * r, so every circle moves with P2 = w with bit 3 set.
A circle of radius 0 is a slot of kind 0, which motion does not move. Its
motion loads write P0 to P2 unchanged and P3 = 0.

On the raster, a circle of radius 0 covers no pixel. At every radius from 0
to 4095/16 pixel, no pixel whose centre lies more than one pixel outside the
circle's edge is covered, that is where d > r + 16 with d the distance of
the pixel's centre from the circle's centre in 1/16 pixel. Coverage never
rises with d.

From r = 9 the wider clamp changes no coverage. There k = SCALE is below
2^20 - 1, and 16r * k lies within 8r of 2^27, so c is already 256 at
e = 16r and 0 at e = -16r. A clamp at 16 * (r with bit 3 set) therefore
gives the same c for every e, and at 16 * 4095 it still fits the tile's
17-bit signed edge term.

A circle of radius 1 to 8 is a dot. With SCALE = 2^20 - 1 and P2 = r + 8
(P2 = 8 at r = 8), the clamp of section 2.2 does not act while the coverage
is above 0, and the coverage reduces to::

    c = max(128 + r*r - d*d, 0)           (d*d = dx*dx + dy*dy)

The dot peaks at 128 + r * r, about half of full coverage, where a pixel's
centre meets the circle's, and ends at d = sqrt(128 + r * r), 0.71 to 0.87
pixel. It covers at most four pixels, and a dot centred on a pixel covers
that pixel alone. Its figures are listed below.

====== ========== =================
r      Peak c     Extent (pixel)
====== ========== =================
1      129        0.71
2      132        0.72
3      137        0.73
4      144        0.75
5      153        0.77
6      164        0.80
7      177        0.83
8      192        0.87
====== ========== =================

6.3 Gamut
---------

A full load converts the palette and object colours from BT.2020 to the
primaries that GAMUT selects, by the matrix M in Q14::

    out_i = clamp(floor((sum_j M[i][j] * in_j + 2^13) / 2^14), 0, 65535)

The matrices are listed below (rows give R, G and B out).

============ ================================================
GAMUT        M (Q14)
============ ================================================
0 BT.709     [27205 -9628 -1194] [-2041 18561 -137] [-297 -1648 18329]
1 P3 (D65)   [22013 -4623 -1006] [-1070 17626 -172] [46 -321 16659]
2, 3 BT.2020 [16384 0 0] [0 16384 0] [0 0 16384]
============ ================================================

6.4 Curve
---------

A full load copies curve CURVE (words ``32 * CURVE`` to ``32 * CURVE + 31``
of the port's curve store) into segments 0 to 31 of the port's tiles.

6.5 Load length and blanking
----------------------------

A load lasts a fixed number of cycles L from the edge that accepts the frame
strobe, whatever the strobe's phase or the other ports do. A strobe sampled
at any of the L edges after the accepting edge falls during the load. The
lengths are listed below.

=========== ========================================== ===============
Load        L                                          OBJECTS = 3
=========== ========================================== ===============
full        TILE_LATENCY + 6 + 4 * (16 + 2 * OBJECTS)  113
motion      TILE_LATENCY + 3 + 4 * OBJECTS             34
=========== ========================================== ===============

The first line strobe of a frame must come later than that. The outcome of
strobes during a load is given in section 8.


7 Pattern Load Stream
=====================

``load_axis_tdest[2]`` selects the memory (0 pattern memory, 1 curve store)
and ``load_axis_tdest[1:0]`` the port. A beat is transferred at an edge at
which ``load_axis_tvalid`` and ``load_axis_tready`` are both high. Beat n of
a packet (n counts from 0 and restarts after a beat with ``load_axis_tlast``)
writes:

- pattern memory: word n from ``tdata[63:0]``, for n below 256;
- curve store: word 2n from ``tdata[31:0]`` and word 2n + 1 from
  ``tdata[63:32]``, for n below 128.

A curve beat is written as two words, low word first, in two free cycles of
its store. Beats past the end of the memory are accepted and dropped. These
beats, and those discarded after a pixel reset, write nothing and never wait
for a memory. Each beat goes to the destination of its own ``tdest``.

``load_axis_tready`` is a register: it is high when the renderer's two-entry
stream buffer has a free entry. The oldest beat in the buffer is written in
the first cycle in which its memory is free. A pattern memory is free in
every cycle in which its raster does not read it, that is outside active
lines. A curve store is free in every cycle in which its loader does not
read it. Beats are written in the order received, so a beat waiting for a
busy memory holds every beat behind it.


8 Outcomes Where Requests Meet
==============================

The outcomes wherever two requests can meet on one register, memory word or
bus are listed below.

================================== ==========================================
Case                               Outcome
================================== ==========================================
stream write and raster read of    never in one cycle; the write waits for
one pattern memory                 the end of the active line, and reads
                                   after the write see the new word
stream write and loader read of    never in one cycle; the write waits; each
one curve store                    segment is loaded from the word as it is
                                   at the loader's read
ring access and a load of the      the access to that port's registers waits
same port                          until the load ends, and for one load at
                                   most at any spacing of frame strobes; a
                                   write that takes effect at the accepting
                                   edge of the next load counts for that load
ring write of COMMIT or HOLD       takes effect at the next accepted frame
during a load of the same port     strobe; the load keeps the COMMIT and HOLD
                                   that it took
ring write of CONTROL as a frame   counts for the load that the strobe starts
strobe is accepted                 if it takes effect by the accepting edge,
                                   and otherwise as in the row above; the
                                   ring can't choose which, and every slot
                                   of the load takes the same HOLD
COMMIT and HOLD in one write       both take effect at one edge: the next
                                   load is full whatever HOLD is, and the
                                   motion loads after it take the HOLD
                                   written
ring write and motion              motion changes only working positions;
                                   the OBJ registers keep what software wrote
line strobe during a load          starts no line; the line is lost but
                                   counted, and STATUS.LOAD_LATE is set
frame strobe during a load         no new load; the line count is set to 0
                                   and STATUS.LOAD_LATE is set
line or frame strobe during an     ignored; STATUS.STROBE_ERROR is set
active line
frame blanking shorter than the    as the two rows above: the frame's first
load                               lines are lost
truncated or long ring packet      dropped, with no response
ring packet while the node is busy dropped whole
stream beat past the memory's end  accepted and dropped
================================== ==========================================


9 Resets
========

9.1 Pixel reset
---------------

``pix_rst_n`` passes a two-flop synchronizer. Counting edge 1 as the first
edge of ``pix_clk`` that samples it low, the top's pixel logic is in reset
after edge 3 and stays in reset until the third edge that samples it high,
which is the first edge at which the logic runs. The tiles' ``rst`` follows
two edges later, and their tables clear one edge after that. While the pixel
logic is in reset:

- ``load_axis_tready`` is low, and no beat is accepted;
- ``out{p}_valid``, ``out{p}_line`` and ``out{p}_frame`` are low and
  ``out{p}_data`` is zero;
- the ring node answers every request to node 1, whatever its address, with
  NOT_READY and touches no register.

A pixel reset clears every register of section 5.2 (HOLD among them), the
rasters, the loads, the stream buffer and the tiles' tables, and leaves the
pattern memories and curve stores as they were. After a pixel reset the stream
loader discards beats up to and including the next beat with
``load_axis_tlast``, because a packet may have been cut. Software that was
sending no packet sends a one-beat packet with tlast to close it.

``pix_rst_n`` must stay low for at least 8 cycles of ``pix_clk``, with the
clock running. The ring domain does not see the pixel reset, which can be
shorter than one ring cycle. The pixel half of the handshake answers
NOT_READY while it lasts.

9.2 Ring reset
--------------

``ring_rst_n`` passes a two-flop synchronizer in the ring domain and another
in the pixel domain. The ring logic is in reset after the third edge of
``ring_clk`` that samples it low, and until the third that samples it high,
which is the first edge at which the ring logic runs.
While it is in reset, ``ring_out_valid`` is low and ring input is dropped.
After it, the node takes no packet until it has seen ``ring_in_valid`` low
for a cycle.

The pixel half of the register-access handshake is reset by the ring reset
as the pixel domain sees it, and not by the pixel reset, so a pixel reset
alone neither repeats nor loses a request. A request whose response has not
been sent when the ring reset acts may or may not have been performed. In
the ring cycles between the resets of the two halves, a response that the
ring half sends carries NOT_READY. A ring reset alone leaves every register
of section 5.2 as it is, so a held port stays held.

``ring_rst_n`` must stay low for at least 4 cycles of ``ring_clk``, with
both clocks running.

9.3 Both resets
---------------

The resets are independent and may overlap in any order. A port accepts a
transfer again in the first cycle after its logic leaves reset: the stream
from the edge after ``load_axis_tready`` rises, and the ring at the first
byte after the gap that the node waits for.
