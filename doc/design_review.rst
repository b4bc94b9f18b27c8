.. ===========================================================================
.. design_review.rst : architecture review findings and their fixes
.. ===========================================================================

===============================
HDR Renderer Design Review
===============================

1 Findings
==========

The architecture was reviewed before design work by reviewers who had no
part in it. They worked concrete cases through the plan and reported only
faults that they could show. The first review gave R1 to R10 and a second
gave S1 to S4. Each finding is listed below with its failing case, its
severity, the fix in the design and the test or run that covers it. Section
numbers refer to the HDR Renderer Interface Specification.

==== ======== ============================================== ============================================ ==============================
ID   Severity Failing case                                   Fix                                          Covered by
==== ======== ============================================== ============================================ ==============================
R1   high     A ring write is in flight with the request     The pixel half of the handshake is reset by  Top testbench: pixel reset
              toggle at 1 when pix_rst_n is pulsed alone.    the ring reset as the pixel domain sees it.  alone in each cycle of a ring
              The pixel half's toggle is cleared, so after   During a pixel reset it answers each request write and of a ring read.
              release it sees a new request and performs the with NOT_READY and touches no register
              write a second time, and the toggles then      (Interface Specification, section 9.2).
              agree, so nothing reports it.
R2   high     A tready that depends on tdest has 941 - 425 - A two-entry buffer with a registered tready  Sign-off timing of the
              425 - 28 = 63 ps inside the block, less than a that means not full. The oldest beat is      load_axis ports at 425 ps. Top
              buffer and the port driver. A registered       written when its own memory is free (section testbench: stream loads during
              tready that falls on any memory read stalls    7).                                          other ports' active video,
              the stream through all of active video once                                                 back-pressure, a beat for a
              the four ports' reads cover every cycle.                                                    busy memory.
R3   high     One pattern word served four cycles, so its    The raster reads the pattern memory in every Top testbench: latency on all
              groups reached the port register 24, 25, 26    active cycle, so each group has its own read 16 lanes and all four groups
              and 27 cycles after the read. The latency was  at a fixed latency before its output. The    of a word, equal to
              not fixed, and five added stages would take    stream writes a pattern memory only in       RENDER_LATENCY.
              the last group to 32, over 31.                 cycles without a read (sections 4.1 and 7).
R4   medium   The kit's scan flops have no reset pin, so a   Each reset acts at a fixed edge after        Top testbench reset tests:
              reset synchronizer can't assert                assertion and after release, with its clock  each reset alone and together
              asynchronously. A rule of tready low while the running. The edges and each reset's minimum  at its minimum length, in
              reset input is low fails for up to three       length are stated (section 9).               mid-traffic, with a transfer
              cycles after assertion.                                                                     in the first cycle after
                                                                                                          release. Four-state reset
                                                                                                          simulation.
R5   medium   Segments of two per octave chosen by the       The segment index is v for v < 2, otherwise  Model test. Tile testbench:
              leading one give no segment for black (0) and  2p + v[p-1] with p the position of the       curve inputs 0, 1, 2, 3 and
              leave one segment unreachable, so the model    leading one (section 2.4).                   65,535.
              and the RTL would each guess for the commonest
              value of a test pattern.
R6   high     A circle needs dx squared, dy squared and e    Three multipliers per evaluator, with the    First synthesis cell count per
              times k for each pixel. With two multipliers   scale operand clamped to the range of        evaluator. Tile testbench:
              an evaluator draws circles at half rate, and   fractional coverage. They are counted before circle at full rate.
              the third multiplier (700 to 2,000 cells a     OBJECTS is set.
              slot) was missing from the size estimate.
R7   medium   A sweep with its normal along the 8K diagonal  s, c0 and c1 are signed S15.8 and the normal Model test. Tile testbench:
              has s = 8,811 at pixel (7679, 4319), beyond    is S1.22 (section 2.2).                      sweep at the far corner with
              the 8,191.94 that 13.4 holds, and a falling                                                 negative normal components.
              normal makes s negative.
R8   high     Without a testbench of its own, the tile's     The tile has its own testbench.              The tile's own testbench, in
              sign-off would simulate the top's bench over                                                the tile's sign-off
              all sixteen copies, 448,000 cells at gate                                                   gate-level, coverage and
              level, about three times the size at which a                                                mutant runs.
              whole sign-off run has run out of memory on
              the build machine.
R9   medium   A tile run fed along whole M5 straps sees only The tile's run is fed only at the top's via  Tile sign-off IR run with its
              rail drop, while at the top current enters the landings, and the top's M8 pitch over the    sources at the top's via
              straps only at M8 via stacks 40 um apart. The  tiles is set so that the tile stays within   landings.
              strap drop between stacks, about 1.4%, is      its 1%.
              measured at neither level.
R10  medium   With scan_en held at 1 in the layout flow the  The layout flow leaves scan_en free. Only    Sign-off hold in the shift
              timer passes no clock through the clock gates, the sign-off modes set the case analysis.    mode at FF, at both levels.
              so about 2,200 gated flops per tile get no
              shift-mode hold repair, and sign-off then
              finds the misses.
S1   high     The top's IR run loaded only the memories (9.2 The top's run keeps sign-off's default,      Top sign-off IR run, and the
              mW) and not the sixteen tiles (about 12 mW     which counts each hardened tile with its own tile power check.
              each, an estimate), so its drop would pass at  run's power. A project check fails if any
              less than a twentieth of the real current.     render_tile instance has zero power in the
                                                             top's run.
S2   high     An object that moves past the left or top edge Positions are signed S15.4 through motion,   Top testbench: motion past the
              needs a negative position. With unsigned       loader, evaluators and model. Motion         left and top edges over
              positions it wraps to the far side of the      saturates, and an object wholly off screen   several frames. Tile
              raster.                                        stays where motion leaves it (sections 2.2   testbench: negative positions.
                                                             and 6.1).
S3   medium   A pixel reset cuts a stream packet. The loader After a pixel reset the stream loader        Top testbench: pixel reset in
              starts again at beat 0, so the rest of the     discards beats up to and including the next  the middle of a packet.
              packet is written from word 0 and the pattern  tlast, and software sends a one-beat packet
              is shifted.                                    if none was open. After its reset the ring
                                                             node takes no packet until it has seen a gap
                                                             (sections 7 and 9).
S4   medium   Software rewrites an object over several ring  Writes go to registers that reach the tiles  Top testbench: a half-written
              accesses. A frame strobe between them loads an only at a full load after COMMIT. Motion     object set without COMMIT.
              object of old and new words (new x0 with old   works on separate working positions, and an
              x1) for a frame.                               access during a load waits until the load
                                                             ends (sections 5.2, 6.1 and 8).
==== ======== ============================================== ============================================ ==============================

2 Status
========

Every fix above is part of the specification. The state of each covering
test or run at this revision is listed below. The top testbench's twelve
cases all run in sign-off's bench check, and again at gate level on the
synthesized and the final netlist.

==== ======================================================== ===========================================
ID   Covering test or run                                     State
==== ======================================================== ===========================================
R1   top testbench cases cdc_write and cdc_read               passed (run top-s4)
R2   load_axis timing at 425 ps in the top's sign-off         passed (run top-s4)
     top testbench case collide                               passed (run top-s4)
R3   latency on all 16 lanes and all four groups of a word    passed, 24 cycles (workload case, run
                                                              top-s4)
R4   four-state reset simulation                              passed (``make reset-sim``), and its bad
                                                              case fails
     top testbench cases pixrst, ringrst and bothrst          passed (run top-s4)
R5   model test and the tile testbench's curve case           passed (``make model-tests``, run tile-s2)
R6   cell count per evaluator at the first synthesis          about 5,900 cells a slot (run tile-p1)
     tile testbench circle case                               passed (run tile-s2)
R7   model test and the tile testbench's sweep case           passed (``make model-tests``, run tile-s2)
R8   tile sign-off gate-level, coverage and mutant runs on    passed (run tile-s2)
     the tile's own testbench
R9   tile IR run fed at the top's stack landings              passed, 0.68% against 1% (run tile-s2),
                                                              feed points from ``make tile-ir-sources``
     top sign-off IR run                                      passed, 1.36% against 2% (run top-s4)
R10  hold in the shift mode at FF                             passed, +14.6 ps on the tile (run
                                                              tile-s2) and +1.3 ps on the top (run
                                                              top-s4)
S1   top sign-off IR run and the tile power check             passed (run top-s4). The sixteen tiles
                                                              carry 135.66 mW against 16 x 8.479 mW,
                                                              and the check's bad case fails
                                                              (``make tile-power-check-bad``).
S2   tile testbench edges case                                passed (run tile-s2)
     top testbench case edges                                 passed (run top-s4)
S3   top testbench case pixrst                                passed (run top-s4)
S4   top testbench case edges                                 passed (run top-s4)
==== ======================================================== ===========================================

3 Review of the Signed-off Implementation
=========================================

The implementation was reviewed once both levels had passed sign-off in
separate runs. The findings are listed below with their fixes and the run
that settles them. Section numbers refer to the HDR Moving-Pattern Renderer
Specification.

==== ================================================ ================================================ ==================
ID   Finding                                          Fix                                              Settled by
==== ================================================ ================================================ ==================
T1   The stage table said that no register was        The table gives the fanout at synthesis and      stage table of run
     cloned without the figures behind it, and its    after repair and the start slack of the table    clean-2, +23.5 ps
     worst slack (14.4 ps) differed from sign-off's   registers and the twenty highest-fanout          against +24.4 ps
     (+24.4 ps).                                      registers, with a written clone rule, and is
                                                      timed on sign-off's parasitics (section 2.3).
T2   The top's hold slack at FF is +1.3 ps, with no   The record lists the worst endpoint of each      run clean-2, hold
     account of where it lies.                        boundary class. The margin lies on scan hops     +1.3 ps
                                                      and transport registers inside the top.
T3   The top floorplan check could not trace chain    The check walks through every cell with one      run clean-2, 72
     28 on the repair DEF.                            signal input and one output. Repair had          chains traced
                                                      upsized the chain's end inverter to CKINVDCx20.
T4   Two check makefiles had names that did not say   Renamed after what they hold.                    commit 23dc23e
     what they hold.
T5   The top's own logic came out at 2.3 times its    The cells are counted by unit from the           run clean-2,
     estimate, with no account by unit.               synthesized netlist, and the plan is corrected   39,797 cells
                                                      to 39,800 (section 1).
==== ================================================ ================================================ ==================

A later change to the architecture is reviewed in the same way, and its
findings are added here.

4 Review of Release 1.1
=======================

Release 1.1 adds HOLD, bit 1 of each port's CONTROL register, which stops
motion on a frame and resumes it later from the held positions (Interface
Specification, sections 5.2, 6.1 and 8). The change was worked through the
specification case by case: a ring write of CONTROL as a frame strobe is
accepted, COMMIT and HOLD in one write, a held sweep whose c0 or c1 has
saturated, a full load with HOLD at 1 followed by motion loads, and a held
port while another port's full load uses the gamut unit. The failing case
that the change could bring is listed below.

==== ======== ============================================== ============================================ ==============================
ID   Severity Failing case                                   Fix                                          Covered by
==== ======== ============================================== ============================================ ==============================
U1   medium   A box moves 2 pixels a frame and is held at    A load takes HOLD with COMMIT at its frame   Top testbench: hold case, run
              x0 = 120 for ten frames. A loader that wrote   strobe. A held motion load runs as any       with the loads case
              the held words but kept moving its working     motion load with every velocity taken as 0,  (``+test=loads,hold``).
              copy would resume at 142 instead of 122. One   so its length, its words and the working
              that skipped held loads would end them early,  positions are those of a load at zero
              so a line strobe that a moving port loses      velocity (sections 6.1 and 8).
              would start a line on a held port.
==== ======== ============================================== ============================================ ==============================

5 Review of Release 1.2
=======================

Release 1.2 recovers power at the targets of release 1.1 and lays out both
levels again (HDR Moving-Pattern Renderer Specification, section 13). The
review of release 1.1 and of the plan for release 1.2 raised findings J to
M, and the checks of the new enables found N. They are listed below.

==== ======== ============================================== ============================================ ==============================
ID   Severity Failing case                                   Fix                                          Covered by
==== ======== ============================================== ============================================ ==============================
J    high     Release 1.1's RTL and top testbench existed    The HOLD change is merged into ``rtl/`` and  ``signoff lock`` against the
              only as patches applied in the build, so an    ``tb/``, the design descriptions read them,  locked testbench of release
              integrator reading ``rtl/`` got release 1.0,   and the patches leave the build. The change  1.1, and the top bench's
              without HOLD, and the locked testbench of      order stays in the flow (section 13.1).      ``+test=loads,hold`` run on
              release 1.1 differed from ``tb/``.                                                          ``rtl/`` in the release run.
K    high     Run eco-1's ``make signoff`` failed at its     Every step of ``make signoff`` was run on    The release run of 1.2, one
              last step, the hand-off, and passed only       the main build before the release run, and   ``make signoff`` from a fresh
              after a fix, so no one run had passed every    a step that fails in the release run is      clone (record of release
              step unaided.                                  fixed and the whole run made again from a    1.2).
                                                             fresh clone.
L    high     The flow's extraction read 10.8% more wire     ``make correlate`` sets the flow's           Correlation tables of the
              capacitance than sign-off's, and the change    extraction, slack and power of each level's  release run (record of
              order's own estimate read -0.0 ps where        final layout against sign-off's, per layer   release 1.2).
              sign-off read -166 ps, so power and slack      and per net, in every release run. The
              traded in the flow could not be trusted.       router's extractor reads M2 21% higher than
                                                             sign-off's. The tile's setup is repaired
                                                             with 10 ps of margin for it.
M    medium   Release 1.1's top closed at +0.9 ps setup      Both levels are laid out again, and the      Timing figures of the release
              and +0.3 ps hold through its change order, so  record sets each level's slack beside        run beside runs clean-2 and
              a small change in extraction or libraries      release 1.0's (tile +24.4 and +14.6 ps, top  eco-1 (record of release
              would fail it.                                 +18.9 and +1.3 ps) and names the power that  1.2).
                                                             any thinner margin bought.
N    medium   The first enable of ``edge_low_s06`` loaded    Under its enable the register takes what the ``make gating-proofs``
              the sweep value at any slot load, so when a    present kind gives, as release 1.1 loads it  (evaluator_equivalence and
              load turned a circle into a sweep the pixel    (section 13.3). Found by the bounded check   evaluator_cosimulation), and
              three clocks later differed from release       of the evaluator against release 1.1.        the planted fault
              1.1. The locked benches do not reach that                                                   gating_sweep_edge_kind.
              pixel.
==== ======== ============================================== ============================================ ==============================

6 Review of Release 1.3
=======================

Release 1.3 adds spare cells and decoupling to both levels and lays them out
again (HDR Moving-Pattern Renderer Specification, section 14). The review of
release 1.2 raised findings O to Q, and R as an observation. The first top
sign-off of this release found S and T, and the project's floorplan check
found U. Tracing U showed V, which dates from release 1.0. Both were fixed
before the release run rel-3, which laid out the top again. They are listed
below.

==== ======== ============================================== ============================================ ==============================
ID   Severity Failing case                                   Fix                                          Covered by
==== ======== ============================================== ============================================ ==============================
O    low      Four run records did not parse as              The tables are realigned, every word and     ``make check-rst`` on every
              reStructuredText ("Malformed table. Text in    figure kept. ``scripts/check_rst.py``        committed document, and
              column margin"), so their tables did not       parses a document with docutils and fails    ``make check-rst-bad`` on a
              render: the run table, the flow against        on any warning or error.                     committed malformed table,
              sign-off table of release 1.2, and runs                                                     both in CI.
              top-s1 and top-s4.
P    high     Neither layout held a spare cell or a decap    Spare islands of one mix at both levels,     The floorplan checks (spares
              cell, so no fix could be made in metal alone   created after global placement and kept      group, chains) with
              after the base layers, and the fill stage      through repair, the tree and routing. Decap  ``make floorplan-check-bad``,
              placed fillers only.                           cells ahead of the fillers, hottest bins     ``spares-check-bad-render_tile``
                                                             first, up to twice the switched capacitance  and ``-render_top``, and the
                                                             per cycle (section 14).                      release run of 1.3.
Q    low      The buffering of short gated clocks was        One copy, in the clock tree stage of both    The release run of 1.3 (the
              written twice, in the clock tree stage and in  levels, named from the gate's name without   tree stage log counts the
              the top's clock script, so a change to one     its brackets and dots.                       buffered gates; sign-off's
              could silently differ from the other.                                                       clocks check passes).
S    high     The flow read the constraints before its       The stages after the tree read the           The release run of 1.3 (flow
              parasitics, so the register from whose clock   constraints again once their parasitics are  against sign-off, record of
              the port budgets count was picked on other     in (Specification, section 14.6).            release 1.3).
              arrivals than sign-off's: in the first top of
              release 1.3 the stream input
              ``load_axis_tdata[26]`` read +6.8 ps in the
              flow and -24.3 ps at sign-off. Found by this
              release's first top sign-off.
T    medium   Setup repair removed the input buffer of       The port buffers are marked dont_touch once  Sign-off's electrical check
              ``ring_rst_n`` in the first top of release     placed, and the global routing stage runs    (port_buffers) in the release
              1.3, and sign-off requires a buffer at every   ``buffer_ports`` again after its repairs     run of 1.3.
              switching port. Global placement had buffered  (Specification, section 14.6).
              the port itself, so ``buffer_ports`` had
              placed none there.
U    medium   In the first layout of release 1.3 (runs reh-3 At the top the spare stage packs each island ``check-floorplan-render_top``
              and rel-2), four cells of the top's spare      on the sites of its rows, clear of fixed     (spares group) in run rel-3:
              island spare_i12 (x 22, y 20) stood 15.1 um    cells, and fixes it before legalizing, which widest island 3.10 um.
              from its centre, against the floorplan check's then moves the logic around it; the stage
              6 um. The island had joined the ring node's    fails if a spare moved (Specification,
              region, which held no other cell (finding V),  section 14.6). The tile keeps the movable
              and legalizing moved its cells apart. Found by packing.
              the project's own check. A trial with the
              island moved out of the region (tp-15) left
              the south-west corner 44.8 um from an island.
V    medium   The top's placement regions (the ring node at  The scan swap puts each new flop in the old  ``check-floorplan-render_top``
              the west end and the output port registers in  one's group and fails on a region left       (regions group) in run rel-3
              the 5.4 um band of their quarter,              without members (it fails on release 1.3's   and
              Specification, section 7.4) held no cell from  swap). The top's floorplan check gets a      ``check-floorplan-render_top-bad``
              release 1.0 on. They hold only registers, and  regions group: every ring node register in   (CI).
              the scan swap made every flop anew without its its region and every output port register,
              group, so the regions only kept other cells    traced from its pin, in its band, with a bad
              out and the output port registers stood just   case for each.
              north of the band. Found while tracing finding
              U: the groups counted 174 and 588 registers in
              the floorplan and none after the swap.
W    high     A circle under half a pixel tints every pixel  The four table loaders send every circle's   The top case circles (top
              of its port: port 0, GAMUT 2, palette 0 black, radius word with bit 3 set, and a radius of  testbench, at RTL in CI and at
              object 0 a white circle at (100, 100) with     0 turns the next word into kind 0 (Interface gate level in sign-off), the
              OBJ_P2 = 0 gives pixel (500, 500) at 32768 per Specification, section 6.2). Made in metal   model-independent property
              channel, and radii 0 to 7 a coverage of 128 -  on release 1.3's top with 108 spares         test of every radius 0 to 4095
              16r everywhere. The tile clamps the edge       (Specification, section 15). A first         and of boxes and sweeps at
              distance to 16 times P2 while the top          revision of the fix also cleared the field   their limits, and three
              saturates the scale for radii up to 8. The     of a moved word in one motion load of four   planted faults that fail the
              benches passed, because the model had the same when object 0 was a circle of radius 0 or 8; new case and pass the locked
              formulas and every expected file came from it. the zero test now takes no moved word, and   cases. The sweep found no
              Found by a reading of the RTL against the      the new case holds that case.                further fault in boxes or
              Specification.                                                                              sweeps.
X    medium   The Specification (section 14.5) read the      Section 14.5 reads the list as the layers    ``make frozen-layers-bad`` in
              ``layers`` key of the frozen table as the      held as released, and the top's table holds  the release run of 1.4: one M6
              layers that a fix may change, with M1 to M5 as V0 and V5 to M9. Sign-off's help and its     wire of the changed top moved
              its example, while sign-off compares every     runs agree: with M6 to M9 listed a moved M6  by a track fails the top's own
              listed layer. Configured so, the table would   wire failed and a moved M3 wire passed, and  table; ``mask-diff`` fails if
              have held the layers that the fix uses and let the reverse with M1 to M5 listed. M1 is not  a held layer differs.
              M6 to M9 change.                               held, because sign-off counts each new via
                                                             to a cell pin as an M1 shape, although the
                                                             M1 geometry does not change.
R    obs.     Release 1.2's gates raised the top's           No fix asked. The record of release 1.3      Record of release 1.3.
              insertion delay to 585 to 680 ps at SS, over   gives its insertion delay and skew beside
              60% of the period, with a pix_clk skew of      these, and what limits them.
              95 ps (release 1.0: 465 to 594 ps, 128.5 ps).
==== ======== ============================================== ============================================ ==============================

7 Review of Release 1.5
=======================

Release 1.5 changes when a ring access may meet a load and lays the top out
again from the RTL, with the circle fix of release 1.4 in its netlist
(HDR Moving-Pattern Renderer Specification, section 16). A reading of the
RTL against the Interface Specification found Y, and a reading of the
documents against the constraints found Z to AB. The first layout of this
release found AC, and the new top case found AD in its own generator. They
are listed below.

==== ======== ============================================== ============================================ ==============================
ID   Severity Failing case                                   Fix                                          Covered by
==== ======== ============================================== ============================================ ==============================
Y    high     Frame strobes L + 1 cycles apart on one port   An access waits only to the load's last      The top case ringloads (fails
              (motion loads, L = 34) left no cycle in which  cycle, whose write takes effect at the edge  on release 1.4's RTL with no
              a ring access to that port could be            that ends the load, and is blocked in the    response within 48 ring
              performed: the block on accesses was the       accepting cycle only when the strobe starts  cycles), the fault
              load's busy flag or an accepted frame strobe,  a load (Specification, section 16.1). A      access_wait_last_removed, and
              and the next load's accepting cycle followed   write in the last cycle counts for a load    ``make ring-access-check``
              the last busy cycle. A read of H_ACTIVE was    that follows without a gap, as the           with the fault
              answered 118 ring cycles after its last byte,  Interface Specification allows for a write   access_accept_unblocked as its
              after 40 strobes, against the 48 of section    by the accepting edge (section 8).           bad case.
              5.1.
Z    medium   The Integration Notes (section 5) gave the     Section 5 names the mean arrival at the      ``make clock-arrival`` in the
              port budgets against the clock at the block's  block's registers as the reference and       release run, with a bad case.
              pin. The constraints and sign-off count them   gives it at SS and FF from the release
              from the mean arrival at the registers, about  run. The row on clock skew to the link
              600 ps later at SS, so a link layer clocked at layer and the Specification, section 6,
              the pin would lose that much of its 330 ps and refer to it.
              of its hold.
AA   low      The Interface Specification (section 6.1) said The sentence reads that a position at its    Documents only.
              that an object at the limit of its field stays limit stays there while its velocity points
              there until software commits new positions. A  past the limit.
              motion load takes the velocities at every
              strobe, so a saturated position moves back as
              soon as its velocity turns.
AB   low      Nine outcomes were not stated: a line strobe   Each is stated where a reader looks          Documents only. Each was read
              at or above V_ACTIVE during a load, frame and  (sections 4.1, 5.1, 7 and 9.1).              against the raster, the ring
              line strobe at one edge during a load, a                                                    node, the stream loader and
              strobe across a pixel reset, the end of the                                                 the ring access RTL.
              node's busy time, the bound on forwarded
              copies, the curve beat's two words, dropped
              and discarded beats, and NOT_READY for any
              address in a pixel reset.
AC   medium   The first top laid out from this release's RTL A timing ECO stage between detailed routing  Sign-off's slack check in the
              missed setup at sign-off by 1.8 ps on the      and the final stage swaps the cells of paths release run.
              write data of port 0's curve store, a path     under 10 ps of slack to the next faster
              that hold repair had lengthened with 14        threshold of their footprint, with no place
              buffers, and the flow had no timing repair     or wire changed and hold held above 8 ps
              after detailed routing.                        (Specification, section 16.2).
AD   low      The top case generator took a line strobe up   The generator takes the window of section    The ringloads case, whose
              to edge S + H_ACTIVE + 1 as falling during the 4.1. No existing case changes.               lines H_ACTIVE + 1 cycles apart
              line, where section 4.1 gives S + H_ACTIVE -                                                pass the bench.
              1, so no case could put lines H_ACTIVE + 1
              cycles apart.
==== ======== ============================================== ============================================ ==============================
