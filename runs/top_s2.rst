.. ===========================================================================
.. top_s2.rst : top grid DRC, extraction names and strip IR drop
.. ===========================================================================

=====================================================
Run top-s2: Top Grid DRC, Net Names and Strip IR Drop
=====================================================

The top was rebuilt from the gamut RTL of this run and with the typical
tile view, then given to the sign-off command with the timing, power, IR
and DRC groups (``--only sdc,constrained,exceptions,corners,parasitics,
slack,clocks,electrical,power,ir,drc``). Three layouts were judged. The
tile was not rebuilt.

1 Causes and Fixes
==================

**Grid DRC.** The stacks from the 1.6 um M8 straps down to the M5 straps
left M6 pads 1.6 um tall (M6.W.2 allows 0.64 um across M6). The same
stacks put 21 rows of V7 over 20 rows of V6, so the outer V7 cuts had no
M7 around them (V7.M7.EN.1, seen in the strip at y = 19.53 um). The M8
straps are now 0.6 um wide about the same centres, so the tiles' landing
points do not move. V6 and V7 then get 8 rows each, with 11 nm of M7 at
both ends. On four windows of the floorplan GDS the kit's deck gave 31
M6.W.2 markers before and none after, and the sign-off deck on three
smaller windows gave 5 and none.

**Net names.** The first rebuild could not be timed. Extraction wrote
``g_port\_0\_\.u_registers...gate_short_clock14905`` into SS.spef (``ERROR
STA-1670 ... SS.spef line 43864, syntax error``), because the buffers that
the cts stage puts on short gated clocks took their net name from the
escaped gate name. The top's clock script now buffers those eight clocks
itself under names without brackets or dots. The power and IR runs failed
on ``Cannot add cell `\scan_en_leaf_0' because a signal with the same name
was already created``: the scan enable tree gave each buffer the name of
its net. Buffers are now ``scan_en_*_buffer_N``.

**Strip IR drop.** With timing clean, the IR run failed in the strip:

.. code-block:: text

   fail drop/VDD: 4.6686 % (at most 2), 32.7 mV at g_port[1].u_pattern_memory.u_macro (301.256, 29.808)
   fail drop/VSS: 6.5 % (at most 2), 45.5 mV at g_port[1].u_tile_feed.near_cfg_data[18]$_DFF_P_ (290.979, 49.68)

Over the tiles the worst point lay 9.3 mV down. In the strip the drop
followed the distance to the nearest M8 strap of the net: the strip's M5
straps are 0.12 um wide (0.463 ohm a square in sign-off, so 3.9 ohm/um),
and the rows at the south edge were 19 um from a VDD strap, those at the
strip's top 18 um from a VSS strap. A second set of M8 straps, 12.5 um
apart for each net and over the strip alone, now puts every strip row
within 6.25 um of both nets. The narrower M8 added stack resistance (8 cuts
a level in place of 20), but the M5 runs dominate.

2 Results
=========

The table below compares the runs. Slack and skew are sign-off's, with its
own extraction, at the worse of func and shift.

================================ ============== ============== ============== ==============
Check                            top-s1         rebuild 1      rebuild 2      rebuild 3
================================ ============== ============== ============== ==============
M8 straps                        1.6 um         1.6 um         0.6 um         0.6 um, strip
                                                                              set added
setup WNS, SS                    not run        not run        +51.4 ps       +32.6 ps
hold WNS, FF                     not run        not run        +1.4 ps        +4.3 ps
port skew, SS (limit 47.05 ps)   not run        not run        28.3 ps        passed
clock slew, TT (limit 60 ps)     not run        not run        29.3 ps        passed
slew, cap, port buffers          not run        not run        0 over         0 over
IR drop VDD / VSS (limit 2%)     not run        not run        4.67% / 6.5%   2.27% / not
                                                                              finished
DRC M6.W.2                       561            not run        0              not finished
DRC V7.M7.EN.1                   35             not run        0              not finished
power                            not run        not run        189.9 mW       passed
================================ ============== ============== ============== ==============

Rebuild 3 passed every timing, clock, electrical and power item. Its VSS
IR run and its DRC had not finished when this record was written, so its
port skew and clock slew are given as passed without their figures. Its
worst setup path runs inside the gamut unit (product_low[179] to
result_color[13]), and its worst hold path from one palette register to
the SI pin of another. The remaining VDD drop (15.9 mV) lies at the top of
the strip (y = 50.49 um, near the tile feed registers), 6.7 um above the
highest VDD strap of the strip.

Rebuild 2 had its worst setup path from load_axis_tdata[4] to the stream
loader's pattern_data[4], and its worst hold path from the tile feed's
tile_cfg_data[26] to the SI pin of a palette register, at the fast corner
in both modes. The mean register clock arrival was 739 ps at SS, 545 ps at
TT and 435 ps at FF. Of the 189.9 mW, 168.7 mW are the tiles' own runs and
the SRAMs' fixed values.

3 Open Items
============

The VDD drop of rebuild 3 is still over the top's 2% share. The next run
needs a VDD strap over the top rows of the strip (near y = 50 um, where the
strip's M5 straps still run), or the second set offset so that its highest
VDD strap lies there while the south rows keep a VDD strap within 6.25 um.
The VSS drop and DRC of rebuild 3 are unknown until then.

Every group of these runs that passed still fails on its row in
signoff/pending ("nothing fails under the pending row"), so those rows
must go. DRC sampled 436 of the die's 2,178 windows, and the deck cannot
see inside the SRAMs, which have no layout. The SRAM power is the fixed
figure of the specification, so the IR figure is an estimate. The ECO
stage was not needed and has still never run. Hold at the fast corner
had only 1.4 ps to spare in rebuild 2 and 4.3 ps in rebuild 3, on
scan-input paths between flops that sit on different branches of the tree.
