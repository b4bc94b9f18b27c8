.. ===========================================================================
.. release_1_5_rel_6.rst : release 1.5, ring access and a new top layout
.. ===========================================================================

================================================================
Run rel-6: Release 1.5, Ring Access Between Loads and a New Top
================================================================

1 Run
=====

Run rel-6 builds release 1.5: one ``make signoff RUN=rel-6
SIGNOFF_FLAGS=--release`` from a fresh clone of commit 4ee4939, with
``build/`` a link to an empty folder and four threads. It synthesized and
laid out the tile and the top from ``rtl/``, made the top's timing ECO,
and ran both sign-offs with the release bars and the power goals, every
project check and the hand-off. Both sign-offs passed, and every project step passed unaided. The verdict lines
were::

    SIGNOFF PASS render_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS render_top: 31 passed; not applicable: frozen, antenna,
    rebuilt

Lines of the top's sign-off report (``build/signoff/render_top``,
report.json and the run's log) follow, shortened to the worst item of each
check::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
      setup/func/SS  0.005014 ns (at least 0),
        g_port[2].u_table_loader.motion_value[0]$_DFF_P_/QN to
        g_port[2].u_table_loader.moved_value[19]$_DFF_P_/D
      hold/func/FF   0.005726 ns (at least 0),
        u_reset.u_pix_sync.meta$_DFF_P_/QN to u_reset.u_pix_sync.q$_DFF_P_/D
    PASS  clocks       16 of 16 items passed
      port_skew/func/SS/pix_clk  0.04287 ns (at most 0.04705)
    PASS  ir           2 of 2 items passed
      drop/VSS  1.14 % (at most 2)
    PASS  drc          3 of 3 items passed
      the deck ran on 436 of the die's 2178 windows
    PASS  goals        5 of 5 items passed
      power_mw 158.73 (at most 171), own_power_mw 12.178 (at most 15.7)
    PASS  faults       12 of 12 items passed
      access_accept_unblocked  the command exited with 2 and printed
        'access after the accepting edge'
      access_wait_last_removed  caught by bench:run/test=ring,ringloads:
        ring: no response within 48 ring cycles
    PASS  record       18 of 18 items passed

The steps and their wall times are listed below.

=================================== =========== ==================================================
Step                                Wall time   Result
=================================== =========== ==================================================
tile synthesis to GDS, tile         9 min 20 s  SIGNOFF PASS, 28 checks, power goal 7.092 mW
sign-off, release bars
top synthesis to GDS with timing    34 min 22 s SIGNOFF PASS, 31 checks, power goals 158.729 and
ECO, top sign-off, release bars                 12.178 mW, record within its bars, 12 faults
                                                caught
reset simulation, ring access       4 s         pass; the ring access bench's bad case fails on
bench                                           the accepting-edge rule
floorplan checks, spare bad cases   1 min 15 s  pass; top: 792 spares in 44 islands, widest
                                                3.10 um; bad cases fail
tile against release 1.3            2 s         7 of 7 views equal; an altered digest fails
scan shift, both levels             23 s        8 of 8 and 72 of 72 chains
stage table, targets, flat timing   1 min 24 s  targets 19 of 19, flat func setup +1.9 ps, hold
                                                +5.7 ps
clock arrival and its bad case      12 s        pix_clk 605.9 / 366.0 ps, ring_clk 129.8 /
                                                72.5 ps at SS / FF; an absent clock fails
tile power, latency, cells by unit  14 s        16 tiles, 24 cycles
other bad cases                     48 s        each fails as expected
power report                        6 min 44 s  both levels, classes add up to power_mw
flow against sign-off               41 s        both levels
enable proofs and their bad cases   4 min 37 s  pass, faults caught
decap cell bad cases, view checks,  14 s        bad cases fail; 23 files
hand-off
=================================== =========== ==================================================

The whole run took 60 min 18 s, and make ended with status 0.

.. image:: ../doc/layout_top.png
   :width: 640px
   :alt: routed layout of render_top, run rel-6

The picture is the routed top of run rel-6 (``make picture-render_top``).

2 Defect and Mend
=================

With frame strobes L + 1 cycles apart on one port, a ring access to that
port's registers was never performed while the strobes went on (design
review, finding Y). The block on accesses was the load's busy flag or an
accepted frame strobe. For a load accepted at edge S, busy is high from
edge S + 1 to S + L + 1, and the next strobe, first sampled at S + L + 1, is
accepted in the cycle that follows, so the block never fell and the ring
access stayed in its wait state. With 40 motion loads (H_ACTIVE 4, L = 34)
a read of H_ACTIVE was answered 118 ring cycles after its last byte, against
the 48 of the Interface Specification, section 5.1.

The mend (commit 2330bd4, Specification, section 16.1) gives the table
loader a second flag, ``access_busy``, that is low in the load's last
cycle. A write performed there takes effect at the edge that ends the
load, at which the load samples the old value, and at the accepting edge
of a load that follows without a gap, for which it counts as a write by
the accepting edge may (Interface Specification, section 8). A frame
strobe blocks the access only in the cycle in which it starts a load. An
access thus waits for one load at most. Taking the frame strobe out of the
block alone would have ended the hang too, but a write one edge after the
accepting edge would then count for the load that the strobe started.

The other waits of the top on a busy flag were read against their bounds.
A stream beat waits for a pattern memory only while its raster reads it,
and line strobes H_ACTIVE + 1 cycles apart leave one free cycle between
lines, which the beat takes;
a curve beat waits for two free cycles of its store, which every group of
a full load leaves; the ring node's busy time ends with its last byte out.
No bound is given for the first two, and the new case shows that beats go
in at both (section 3). None needed a change.

3 Tests
=======

The tests of the mend are listed below.

============================== ===========================================================
Test                           Content and result
============================== ===========================================================
top case ringloads (run with   frame strobes 35 cycles apart on ports 0 and 3 (60 each,
ring)                          offset by 17 cycles, port 3 held) and 114 apart on port 1
                               (30 full loads with COMMIT written before and during them),
                               with ring reads and writes that must be answered within 48
                               ring cycles of their last byte, STATUS read as 0 after (no
                               strobe late), and the writes' effects checked in later frames
                               where the specification fixes them (a P0 write at the next
                               full load, a velocity once HOLD is cleared). Port 2 repeats
                               one access in eleven trains of 26 strobes, each started one
                               pixel cycle later after a ring edge. Stream beats go into a
                               pattern memory between lines H_ACTIVE + 1 cycles apart (18 to
                               22 beats over 20 lines) and curve beats during full loads.
                               On release 1.4's RTL it fails: ``ring: no response within 48
                               ring cycles`` to the read of port 0's H_ACTIVE. On release
                               1.5's RTL it passes, the slowest response 7 ring cycles after
                               its request. The case was written from the Interface
                               Specification by an engineer who did not write the RTL.
``make ring-access-check``     an own bench at RTL (``tb/ring_access_tb.sv``) with random
(CI and sign-off)              strobes around L and L + 1 cycles apart on every port and
                               random ring packets at three seeds, asserting on the top's
                               own signals that no access is performed in a cycle whose end
                               edge is 1 to L edges after an accepting edge, that busy lasts
                               L, that a waiting access is performed within 115 pixel cycles
                               and that a response leaves within 48 ring cycles. Seed 1: 608
                               accesses, 515 in a load's last cycle, 380 in the cycle before
                               an accepting edge, 8,548 loads with no gap before them. Its
                               bad case plants ``access_accept_unblocked`` and must fail.
faults                         ``access_wait_last_removed`` (the block of release 1.4) fails
                               the bench on ringloads and passes the locked cases alone;
                               ``access_accept_unblocked`` (no block in the accepting cycle)
                               passes every bench run, since the ports cannot tell its write
                               from one at the accepting edge, and fails the ring access
                               bench with ``access after the accepting edge``. Sign-off's
                               faults check takes both with the ten of earlier releases.
============================== ===========================================================

The locked cases pass on the new RTL at RTL and at gate level, and so does
the new case, in CI and in the top's sign-off, whose gate-level check runs
the twelve bench runs on the synthesized and on the final netlist. The case
generator took a line strobe up to S + H_ACTIVE + 1 as falling during the
line (finding AD); it now takes the window of section 4.1, and every
earlier case regenerates byte for byte.

4 Layout and Timing ECO
=======================

The top is laid out again from ``rtl/`` by the same stages as release 1.3,
with a timing ECO stage between detailed routing and the final stage. The
first trial, tr-1, had no such stage and missed setup at sign-off by 1.8
ps on the write data of port 0's curve store (two endpoints, 2.5 ps in
all)::

    FAIL slack 35 of 36 items passed
    fail setup/func/SS: -0.001766 ns (at least 0),
    u_stream_loader.curve_data[24]$_DFFE_PP_/QN to
    g_port[0].u_curve_store.u_macro/wd_in[24]

That path carries 14 hold buffers, which the flow puts on every SRAM input
because it repairs hold there with 50 ps more uncertainty than at the
registers, and the flow had no timing repair after detailed routing. The
timing ECO stage (Specification, section 16.2) takes every cell on a path
under the target to the next faster threshold of its footprint, so no wire
or place changes. The flow's figures on its own extraction are listed
below.

=========== ====== ======= =========== ========== ========== ===============
Run         Target Swaps   Setup       Setup      Hold       Sign-off setup,
                           before      after      after      hold
=========== ====== ======= =========== ========== ========== ===============
tr-1        none   0       -6.4 ps     -6.4 ps    +8.0 ps    -1.8, +5.7 ps
tr-2        2 ps   9       -6.4 ps     +2.1 ps    +8.0 ps    +5.0, +5.7 ps
reh-6       10 ps  104     -6.4 ps     +2.5 ps    +8.0 ps    +5.0, +5.7 ps
rel-6       10 ps  104     -6.4 ps     +2.5 ps    +8.0 ps    +5.0, +5.7 ps
=========== ====== ======= =========== ========== ========== ===============

With a target of 10 ps the swaps reach the next paths too (the gamut unit's
worst rose to +20.4 ps at sign-off), but the worst path is the same in
both: the motion adder of port 2's table loader (motion_value[0] to
moved_value[19]), whose cells are all SLVT once swapped, so a threshold
swap cannot take it further. Sizing would change footprints, which the
stage does not do. The worst hold slack is the pixel reset synchronizer's
second stage (meta to q, +5.7 ps at FF), which no swap touches.

5 Results
=========

The release's figures are listed below beside release 1.4's (run rel-5).

======================================= ===================== =====================
Figure                                  release 1.4 (rel-5)   release 1.5 (rel-6)
======================================= ===================== =====================
top setup slack, SS                     +13.0 ps              +5.0 ps
top hold slack, FF                      +10.2 ps              +5.7 ps
flat timing, func setup / hold          +11.8 / +10.2 ps      +1.9 / +5.7 ps
port skew, pix_clk                      37.6 ps (shift 46.7)  42.9 ps in both modes
pix_clk insertion at SS, top's sinks    520.0 to 637.3 ps     597.2 to 727.8 ps
mean pix_clk arrival, SS / FF                                 605.9 / 366.0 ps
mean ring_clk arrival, SS / FF                                129.8 / 72.5 ps
own cells' power, TT                    11.993 mW             12.178 mW
block power, TT                         158.544 mW            158.729 mW
static IR drop, top                     1.14%                 1.14%
cells at synthesis, top                 36,421                36,495
cell area, top                          10,802 um2            11,204 um2
wire length, top                        899,013 um            924,057 um
SLVT share, top                         7.1%                  7.5%
spares used, top                        108 of 792            0 of 792
tile                                    views of release 1.3  views of release 1.3
======================================= ===================== =====================

The flow's final report read setup 2.5 ps under sign-off's and hold 2.3 ps
over it (``make correlate``), so its extraction stays pessimistic for setup
and is slightly optimistic for hold at the synchronizer.

6 Runs on the Way
=================

The runs that led to the release are listed below. Each built from an empty
folder unless noted.

=========== ========== =====================================================
Run         Commit     Result
=========== ========== =====================================================
tr-1        b873e4a    top laid out from the new RTL without a timing ECO;
                       sign-off FAIL on setup (-1.8 ps), every other top
                       check passed up to the point where it was stopped
tr-2        894bd69    timing ECO at 2 ps: SIGNOFF PASS at the tile, top
                       FAIL only on the record (figures moved), every
                       project check passed but the hand-off, which needs
                       two passing verdicts. A first start of it at
                       decb7eb stopped in the ECO stage on a Tcl error
reh-6       a729e7f    timing ECO at 10 ps, ``make signoff --record``:
                       SIGNOFF PASS at both levels, figures written to
                       runs/signoff.csv (commit 4ee4939); stopped after the
                       top's sign-off
rel-6       4ee4939    release 1.5 (section 1)
=========== ========== =====================================================

7 Weak Points and What Was Not Checked
======================================

- The top's setup margin, +5.0 ps, is 8.0 ps thinner than release 1.4's,
  and its hold margin, +5.7 ps, 4.5 ps thinner. Both lie within the bars,
  and the cause of each is above. No sizing ECO was tried.
- The ring access bench reads internal signals of the RTL and times some
  strobes to the access's own states; the locked bench alone cannot catch a
  write one edge late (``access_accept_unblocked``).
- The bounds on a pattern-memory and a curve-store write are not given by
  the Interface Specification, so only the ringloads case's beat counts
  show them.
- As before, dynamic IR drop, SRAM timing beyond typical views, DRC outside
  the sampled windows, ATPG and the random RTL compare points are not
  judged.
