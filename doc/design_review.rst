=====================================
Lovech-BPU design review
=====================================

1 Scope
=======

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and received only the requirements and the
plan. They worked concrete cases through it and recomputed its budgets. A
second review of the plan was made later in the same way. This document
keeps the result. Each finding names the failing case, its severity, the fix
that the specification now carries (or the reason for none) and the test or
run that covers it. Test runs are those of the top-level testbench
(``+test=NAME``); model checks are those of ``model/test_model.py``.

2 First review
==============

The findings of the first review are listed below.

===== ======== ================================================ ================================================ ==========================================
Item  Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ==========================================
R1    serious  A flat area of 600 with integer vectors gives    Both passes carry the -8,192 offset, words are   ``phases`` run (every phase pair on flat
               P0 = 9,600, which a 14-bit field stores as       16 bits, the averager adds 16,400 and the        0, 512, 1023 and alternating 0/1023);
               -6,784, so the output is 0, not 600.             matcher uses clip((P0 + 8,200) >> 4).            range assertions in the model
R2    serious  Pair 1 serves prediction rows -4, -2 and 0, so   Per-dy enables: dy -2 on pairs 1..8, -1 and 0    ``ties`` run (ramp case); model check of
               adding every row sum gives each cost 10 terms,   on 2..9, +1 and +2 on 3..10 (specification,      the row-pair schedule against the formula
               and on a ramp the centre loses to (-2, +1).      section 2.3).
R3    serious  A 23-beat list 0 window locks the list 0         Reads win over writes, with a list 0 return      ``zero_gap`` and ``long_latency`` runs
               interpolator out of its banks for 23 cycles      buffer and a list 1 row buffer; a list 1 row is  (figure at most 96)
               (114 to 119 cycles a block).                     written once; sizes derived in section 7.1.
R4    serious  After an even number of CTRL writes, a core      The handshakes run continuously, so the next     ``core_reset`` and ``ring_reset`` runs
               reset leaves the core refining while CTRL reads  transfer always carries the current value
               0; a ring reset delivers the defaults only after (specification, section 5.4, config_sync).
               an odd number of writes.
R5    serious  A handshake completes at the first edge of a     Gated outputs ANDed with the asynchronously      ``core_reset`` and ``ring_reset`` runs
               reset, and the first flit after a ring reset is  asserted reset; flits are taken from the third
               lost in the synchronizer.                        ``ring_clk`` edge after release.
R6    serious  The east band and the matcher channel were too   Bands sized from synthesized area at about 65%   first placement run and the floorplan
               small (east band at 84% before growth).          after growth; ``u_interp_l0`` west, P0 banks     check
                                                                east.
R7    serious  The matcher was underestimated, and E2 does not  Parallel-prefix differences and carry-save       first synthesis and placed slack on the
               fit in 970 ps with ripple adders.                sums; the outline follows the first synthesis.   E2 paths
R8    serious  The sizing rule could pick 3 columns, which      COLUMNS is chosen within 4 to 6 (section 7.4).   ``workload`` run (figure)
               misses 8K60 (144 cycles a block).
R9    moderate A 40 ps macro clock lead built at SS is 22 ps    The lead is set at FF against the earliest       macro clock table at SS and FF; hold-buffer
               at FF, so queue write data miss hold by 23 ps.   launching flop; remaining buffers counted.       share
R10   moderate A gated beat counter keeps its count through a   ``clock_gate`` ORs the synchronized reset into   ``core_reset`` run (``smp_ready`` low
               core reset while ``smp_ready`` is low.           its enable.                                      across the reset); four-state simulation
R11   moderate A merge x of 32,766 with dx = +1 wraps to        An out-of-range offset takes the largest cost.   ``extremes`` run, whose ``range`` case
               -32,766.                                                                                          gives a rejected offset the lowest cost
R12   minor    With C(-2,-2) = C(0,0) the two-level minimum     The centre's flag is carried through both        ``ties`` run
               picks (-2, -2).                                  levels.
R13   minor    72 cycles at 6 columns is not reachable: 77      The plan quotes 77; 4 columns are built          none needed
               return beats bound the interval.                 (section 7.4).
R14   minor    198 x 132 um gives 55.4%, not 54%.               The outline follows the first synthesis at       floorplan check (utilization)
                                                                exactly 54%.
R15   minor    The ring domain has about 200 flops against      The 16 core chains are balanced and the ring     floorplan check (chains); scan shift
               560 to 600 a core chain.                         chain is shorter.                                simulation
===== ======== ================================================ ================================================ ==========================================

3 Second review
===============

The findings of the second review are listed below. All four held for the
plan. S5 was found later, when the constraints were first checked against
the specification's limits, and was reviewed in the same way.

===== ======== ================================================ ================================================ ==========================================
Item  Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ==========================================
S1    serious  Four window pairs returned back to back through  Separate buffers: list 0 beats in an 8-entry     ``zero_gap`` run after a long stall of
               one return buffer that releases a beat a cycle   buffer that drains during every list 1 window,   requests; buffer overflow assertions
               leave 21 beats waiting, and ``fetch_ret`` has no list 1 rows in an 8-row buffer written a row
               ready, so beats are lost.                        at a time (section 7.1).
S2    serious  After a core reset alone with CTRL = 0, the      No descriptor is taken from the queue until the  ``core_reset`` run (CTRL 0 programmed
               first descriptor is read within a few cycles,    core has received CTRL from the ring             before the reset, checked after it)
               long before CTRL crosses from the ring, and is   (``ctrl_seen``); the port still accepts.
               refined with the default enable.
S3    serious  A response flit with hop 0 is taken again by     Only request flits are taken or decremented; a   ``ctrl`` run (responses pass unchanged)
               the next node on the ring, so the second BPU     taken flit leaves as a response; responses pass
               also disables its refinement.                    unchanged (interface, section 3.1).
S4    moderate The P0 word stores 14-bit values, but a half-    P0 words hold four full 16-bit samples.          ``phases`` run (1023 under the positive
               sample P0 of 14,314 then reads as -2,070 and                                                      taps); model check of the same case
               the output is 895 instead of 1023.
S5    serious  R5 gates ``ring_out_valid`` with the ring reset  The ring output is cleared at the first edge of  ``ring_reset`` run (a flit on the port
               input. That path must meet the 1.0 ns bound of   a ring reset instead, so a flit already on the   at the reset is delivered); early
               an asynchronous input while the port keeps a     port is delivered. The core gates stay, and are  sign-off run
               2.0 ns output budget, so it fails by 1.0 ns in   held open in test mode.
               every layout. The core gates fail in the same
               way in shift mode, whose budgets are 4 ns each
               way.
===== ======== ================================================ ================================================ ==========================================

4 Review of ECO 1
=================

ECO 1 gives the interpolators' row address a reset on the layout of release
1.0. The change was reviewed by a reviewer who had no part in it and
received only the requirements, the specification and the change. The
reviewer worked the first block after a core reset, a ring reset and both,
a core reset in the middle of a block with reads in flight, and the first
cycle after a reset through the changed logic, cycle by cycle, and found no
fault in it. The reset value of 31 fails the first compare for every row
offset that the ports allow (0 to 7), and a later block still starts from
the address that the previous block left (24 or more). The defect that the
ECO removes and the findings on its tests are listed below.

===== ======== ================================================ ================================================ ==========================================
Item  Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ==========================================
E1    moderate In release 1.0 ``row_address`` has no reset. In  ``row_address`` resets to 31, which no row count ``bench-four-state`` and
               four states the first arrival compare after a    exceeds, so the first compare after a reset      ``bench-units-four-state`` (pass) and
               reset is unknown, ``rd_valid`` of both           fails and the first row issues in the second     ``bench-release-selftest`` (release 1.0
               interpolators is unknown for one cycle, and the  cycle of the block at the earliest               fails) in ``make eco1-bench`` and
               read spacing assertion fails in ``u_interp_l1``. (specification, section 6.2).                    ``eco1-bench-selftest``; ``interp-reset``
               A reset value of 0 would issue row 3 of an                                                        with the reset value 0 planted
               interpolator at offset 3 when one row has
               arrived.
E2    moderate The new four-state runs and the planted low      ``make eco1-bench`` and ``eco1-bench-selftest``  CI steps ``eco1-bench`` and
               reset value are make targets of the patched copy run them on the patched copy, in CI and in       ``eco1-bench-selftest``; ``make signoff``
               that no rule of the patch runs, so the only case ``make signoff``.
               that reaches the hazard would run by hand.
E3    minor    ``bench-release-selftest`` reads the release 1.0 None needed. The project's own ``rtl/`` holds    CI step ``eco1-bench-selftest``
               RTL from a folder outside the copy.              release 1.0, and ``eco1-bench-selftest`` names
                                                                the project's root.
E4    minor    The unit case checks only ``rd_valid`` for       The case checks ``rd_valid``, ``done_valid``,    ``interp-reset`` and
               unknown values, runs one row offset (3) and      ``out_valid``, ``out_reserve`` and ``blk_slot``  ``interp-reset-selftest`` (four planted
               never starts with the window present, so the     in every cycle, runs offsets 0, 3 and 4, and     faults, each must fail)
               first row's latency is not checked.              checks that the first row is read two edges
                                                                after the start edge with the window full.
===== ======== ================================================ ================================================ ==========================================

5 Review of release 2.0
=======================

Release 2.0 keeps the function, ports, pin positions and outline of release
1.1 and changes the clocking of two register arrays and the back-end flow.
The line buffer of each interpolator keeps a head group and three stored
groups for each row, with the stored groups written in turn under three
clock gates, and each entry of the averager's sample buffer has its own
clock gate. The scan chains are stitched after the clock tree in the order of
its leaves, and hold is repaired on the routed layout only. The change was
reviewed by a reviewer who had no part in it and received only the
requirements, the specification of release 1.1 and the change.

The reviewer ran the interpolator and the averager of release 1.1 and of the
change side by side on the same random inputs and compared every output in
every cycle, with unknown values counted as differences. The cases were
window rows arriving with gaps of up to 8,000 cycles, blocks back to back
(the line pointer's phase moves by 2 at each block of 92 H groups), core
resets in the middle of a block with H groups in flight, and long stalls of
``smp_ready`` with the sample buffer full and with the bypass in use. No
output differed, and a pointer that wraps at 3 in place of 2 was caught. The
reviewer found no fault in scan shift and capture through the 22 new gates
(each opens on ``scan_en``), in the change between modes, or in the new
paths at the fast corner, which start at about 35 ps of clock to output
against 20 ps of skew, so the sign-off hold check in both modes covers them.
The faults found are listed below.

===== ======== ================================================ ================================================ ==========================================
Item  Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ==========================================
G1    minor    ``line_entry`` and ``fifo_entry`` are each       Each entry is a register of its own inside the   Lint of ``interp`` and ``averager`` with
               written from several always blocks, one for      generate block, read through a wire array, so    all warnings (clean); ``bench-units``,
               each gated clock, and a lint run with all        every register has one driver.                   the four-state benches and the sign-off
               warnings reports them as driven more than once.                                                   equivalence check on the new netlist
G2    minor    The specification still shows the line buffer    Sections 3.1, 3.2, 5.4, 6.2 and 6.3 describe the ``bench-units`` and its gate checks, which
               as one shift register and lists ``line_pointer`` heads and entries, the three entry gates, the    count every head and entry edge, and the
               nowhere, says that every gated register is a     pointer and its reset, the gated sample buffer   planted faults ``line_entry_open``,
               data register without a reset, and gives no      entries and the chain lengths and order.         ``line_entry_closed``,
               chain lengths, so a testbench written from it                                                     ``sample_entry_open`` and
               would be given false statements.                                                                  ``sample_entry_closed``
===== ======== ================================================ ================================================ ==========================================

6 Review of the spare cells
===========================

Release 2.1 adds a fabric of spare cells to the layout of release 2.0, with
the same RTL, ports, pin positions and outline (specification, section
9.5). The spare plan was reviewed before the flow stage was written, by a
reviewer who had no part in it and received only the requirements, the
specification of release 2.0 and the plan. The reviewer worked a fix in the
matcher, a fix beside ``u_config_sync`` that needs a flip-flop with
asynchronous reset, a spare flip-flop's clock connection at FF hold and in
scan shift, the flow's repair and clock tree steps meeting the spares, and
the sign-off checks on a netlist with spares. The plan's own figures were
recomputed and found right (one group of the first plan 8.208 um of row,
72 groups 159.6 um2, 1.1% of logic cell area), as were the tie levels and
the leakage of the spares (2.5 uW at SS). The faults found are listed below,
with the run of the first layout with spares (run r18) that covers each.

===== ======== ================================================ ================================================ ==========================================
Item  Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ==========================================
S1    serious  The spares are kept from repair (dont_touch),    The spare flip-flops' clock pins are on their    Run r18: the clock tree stage passed with
               and the sign-off command's notes say that a      group's low tie net, not on a clock net, so the  all 1,836 spare and tie cells dont_touch;
               dont_touch spare flip-flop stops the tree        tree builder never meets them, and the spares    ``make checks`` found every cell at its
               builder, so the run could stop at the clock      are fixed in place. The own check compares every planned place
               tree.                                            spare with its planned place on the final
                                                                layout.
S2    moderate The first step puts a group at each unit's       Every group, the unit groups included, takes the Run r18: ``u_desc_queue``'s group stands
               median flip-flop, which for ``u_desc_queue`` and candidate place nearest its target, and          at 26.8, 57.8 um, above the queue macro
               ``u_interp_l1`` lies on a macro, and the 5 um    candidates lie on free rows at least 5 um from
               macro clearance was stated only for the later    every macro (section 9.5, steps 1 and 2).
               steps.
S3    moderate With 72 groups of 2 flip-flops and one AOI22, a  The groups are placed at 16 um in place of 20 um Run r18: ``make checks`` counts 4.3
               fix in the matcher is sure of one group in       (108 groups), and each has two scan flip-flops   groups in reach on average, 3 or more
               reach, which gives it 2 flip-flops and one       and one asynchronous flip-flop. Section 9.5      for 90% of the flip-flops
               select, too few for a register of a few bits.    states the fix that the spares serve, four bits
                                                                of added state with a select each within 25 um
                                                                of 90% of the flip-flops.
S4    moderate A spare flip-flop with asynchronous reset that a Each group holds two SDFH, the design's scan     Run r18: ``make checks`` finds no spare on
               fix puts into use is a register that scan does   cell, for added state, which a fix stitches into a chain of the base; a fix's chains are
               not reach, so the block is no longer full scan,  the chain of its leaf. The asynchronous          checked by its own scan flush
               and holding it through the reset input forces    flip-flop is kept for reset fixes and takes its
               every control register of its domain.            reset gated by ``scan_en`` (sections 9.5 and
                                                                9.6).
S5    minor    The plan asked a fix that joins a spare          Section 9.6 lists what a fix re-times: every     Not run: the procedure is written for the
               flip-flop to a leaf to re-time only that leaf's  path through a changed net and every path of a   next fix and not run on a made-up change
               skew and the flip-flop's hold, while the added   leaf that gained a pin, setup at SS and hold at
               load also delays every sink of the leaf at SS    FF in both modes, recovery and removal, and
               and FF, and the asynchronous flip-flop has       chain hops in shift mode, with a spare delay
               recovery and removal checks.                     buffer for a hold miss.
S6    minor    The cap of 500 flip-flops for one group did not  A group covers its 500 nearest uncovered         Run r18: the stage's group table gives the
               say whether the flip-flops beyond it count as    flip-flops, and the rest stay for later groups   flip-flops that each group covered
               covered, which would leave dense logic with no   (section 9.5, step 3).
               more groups than sparse logic.
S7    minor    A group of 8.2 um of row placed without a site   The cells of a group fill free, site-aligned     Run r18: the placement check of the
               check can straddle a tap cell, and a fixed cell  places between the tap cells, on two rows        placement stage and of sign-off
               on a tap fails the placement check.              (section 9.5).
S8    minor    The names ``spare_g<NN>_<kind>_<N>`` took the    The table of section 9.5 gives each kind a name  Run r18: the own check parses every spare
               table's kind names, which hold spaces and        of letters and digits, which the stage and the   name
               hyphens (``delay buffer``, ``flip-flop``).       check read from one group file.
===== ======== ================================================ ================================================ ==========================================

7 Review of the crossing fix
============================

Release 2.2 changes the receivers of the two configuration crossings on the
routed layout of release 2.1 (specification, section 6.2). The change was
reviewed before the fix stage was written, by a reviewer who had no part in
it and received the requirements, the specification and the change. The
reviewer worked each reset alone in mid-transfer in both directions with
the other clock running and stopped, the first transfer after each reset,
power-up in every order of the two resets and clocks, back-to-back resets,
four-state simulation and test mode, by hand edge by edge and on a bench of
``config_sync`` with both reset synchronizers, clock stops, jitter and late
synchronizer resolution. The reviewed version had acknowledgements that
followed the request in reset and load enables that held the reset. The
faults found are listed below with the fix that the specification now
carries and the run that covers each, with one found by the power-up bench.

===== ======== ================================================ ================================================ ==========================================
Item  Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ==========================================
C1    moderate The reset races the senders' load enables.       The load enables take registers alone:           No simulation shows a race at the
               ``core_rst_n`` falls just before a core edge at  ``ctrl_hold`` loads on the compare of request    assertion of a reset. The equiv and rtl
               which ``status_send`` is 1, and the synchronized and acknowledgement, ``status_hold`` on          checks of the sign-off run prove the fixed
               reset falls at once, so the enable of all 33     ``settled`` and the compare. The reset decides   netlist equal to the RTL, whose enables
               bits of ``status_hold`` changes inside the setup only the synchronous clear of the request        hold no reset.
               window. Some bits load and some do not while the (section 6.2). The fix moves three pins of the
               request clears, and the armed ring captures the  two enable gates.
               mixed word (counts 0x0FF and 0x100 give 0x1FF or
               0x000) and keeps it through the reset and 32
               cycles. ``ctrl_send`` races the same way at the
               first send after power-up, where ``ctrl_hold``
               was never loaded.
C2    minor    A clock stops while a transfer towards its       None in the RTL, because a receiver cannot tell  Power-up bench orders
               domain has passed the synchronizer, the other    that its clock stopped. Section 6.2 requires     ``ring-stopped-reload`` and
               domain is reset, and the clock restarts at the   that a domain whose clock was stopped while the  ``core-stopped-reload``, which show the
               edge at which the sender loads its holding       other domain was reset is reset when its clock   mixed capture and are listed misses of
               register after the reset. The receiver takes the restarts, and states the period that             ``make eco2-power-up-sim``.
               stale request as a toggle and captures the       ``settle_count`` covers.
               register while it changes. ``settle_count`` also
               assumes ``ring_clk`` edges at 8 ns or less.
C3    moderate The power-up bench decided a capture on the      The bench decides a capture as armed and request ``make eco2-power-up-sim`` (14 orders, 12
               request and the acknowledgement alone, so the    unequal to acknowledgement, the early orders     passing) and ``make
               orders ``ring-early`` and ``core-early`` still   join the passing orders, and the selftest plants eco2-power-up-sim-selftest``.
               failed with the new RTL, its selftest still      receivers armed from reset (``armed_set``, the
               passed, and no run showed the orders that the    release 2.1 behaviour) and receivers that never
               change repairs.                                  arm (``arm_never``).
C4    minor    The reset table of section 6.2 claimed that the  Section 6.2 gives the current CTRL value, the    Power-up bench, every order: each output
               first transfer after a ring reset carries CTRL's first toggle from 0 to 1 that the receiver sees  takes only its reset value or values that
               reset value, which is false once CTRL is written after it is armed, and values loaded after the   the bench wrote or set, in order.
               in the first cycle, and its wording did not      sender's first reset.
               cover a toggle caught in the synchronizer at the
               arming edge or the value in transfer.
C5    minor    A ring reset that covers one ``ring_clk`` edge   None. The core captures each toggle within four  Top-level bench ``ring_reset`` run, whose
               in test mode leaves two toggles in the CTRL      ``core_clk`` cycles, ahead of the next           third reset is in test mode. No run counts
               loop, and the ring then sends at every edge      ``ring_clk`` edge, so the values stay correct.   the transfers.
               until a functional ring reset. The fault         Section 6.2 states it.
               predates the change.
C6    minor    The fix stitches ``ctrl_armed`` and              Section 6.3 and the integration notes give the   ``make eco2-scan-shift`` on the fixed
               ``status_armed`` into chains 2 and 16, which     new lengths, which the fix stage writes into the netlist and chain list.
               then hold 1,114 and 136 flip-flops, against the  chain list.
               lengths of section 6.3 and the chain table of
               the integration notes.
C7    minor    The integration notes and the README still       Both give the new rule of section 6.2.           None (documents).
               required both resets together at power-up.
C8    moderate Found by the power-up bench's random starts, not Each acknowledgement is cleared by its domain's  ``make eco2-power-up-sim-random``: the
               by the review. In ``core-early`` the ring's      reset, so the sender sees a constant             early orders from 16 random starts each,
               synchronizer and ``status_ack`` start at         acknowledgement and starts one transfer at most  and a sweep of seeds 17 to 48 by hand, all
               arbitrary values while the core already sends,   while the receiver is in reset (section 6.2).    passing.
               and the acknowledgement followed them through
               the ring reset. The core took the glitches for
               acknowledgements, two toggles stayed in flight,
               and the core reloaded ``status_hold`` 2 to 3 ns
               before the ring's capture edge (6 of 32 seeds).
===== ======== ================================================ ================================================ ==========================================

8 Review of the speed plan of release 3.0
=========================================

The plan of release 3.0 (specification, section 10) was reviewed before its
RTL was committed, by a reviewer who had no part in it and received the
requirements, the specification, the interface document, the RTL and the
trial run r25. The reviewer worked the longest reference cache latency,
back-to-back blocks, the refined-vector span with the new stages,
``rv_ready`` low for many cycles and toggling, a reset of each domain alone
in mid-block, shift mode through the new registers and the port budgets at
SS and FF. To test the timing claims the reviewer built the port, the gate
stage and the E5 and E6 changes in a copy of the project and ran it through
the clock tree stage, and ran the top-level bench on it, with a return
latency sweep (``+latency=N``) and one extra matcher cycle for fallback 2.
Those figures are from placement parasitics and are estimates. The
interpolator phase copies were not built. The faults found are listed below
with the fix that the specification now carries and the run or test that
covers each.

===== ======== ================================================ ================================================ ==========================================
Item  Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ==========================================
V1    serious  ``rv_ready`` to ``u_rv_port.rv_valid`` cannot    Section 10.4 budgets the port on the sign-off    Sign-off ``slack`` setup/func/SS and
               meet setup and hold at once. Sign-off takes the  basis. The capture register is clocked from a    hold/func/FF on ``rv_ready`` in the first
               reference register's late arrival against the    tree net ahead of the mean (``port_tap_lead``,   layout of the new RTL, run r26.
               capture register's early one with no common-path 30 ps), which shifts the window towards hold,
               credit (313.9 against 264.0 ps at SS in the      and ``rv_ready`` passes one gate after the port
               reviewer's trial), and hold is checked at FF     buffer.
               with a 0 ps minimum delay. With the tree built
               the path had +3.7 ps of setup and -6.8 ps of
               hold, and no buffer closes both, since every
               cell slows more from FF to SS (2.2 to 2.7 times)
               than the window allows (2.26).
V2    moderate After the tree, ``rv_valid`` misses from its     Each gated output has a gate stage of its own,   Sign-off setup/func/SS and
               register (-1.5 to -7.9 ps) and from the gate     placed by its port, four in all. The stage of    output_hold/func/FF on ``rv_valid`` and
               stage (-7.4 to -15.6 ps), and ``rv_data`` down   ``rv_valid`` is clocked with the capture         ``rv_data``, and the ``clocks`` check on
               to -7.6 ps. The 132 ps of section 10.4 were      register, ahead of the mean, which the outputs   the port registers, run r26.
               timed with ideal clocks, and one gate stage      gain, and ``rv_data`` launches from a plain
               serves outputs on three edges of the die.        leaf.
V3    moderate The classes of section 10.2 come from one        The classes are taken again from the path table  ``make path-table`` and ``make
               synthesis. In the reviewer's rebuilds E5 was the of the new RTL (run r26). The E5 keys stay,      path-table-repaired`` on the new RTL, run
               worst placed end (-54.9 to -57.5 ps) and E3 fell because they equal the tie rule and take a       r26.
               to -104.1 ps, against +54.7 and -14.8 ps in r25. select out of every comparator.
V4    serious  Fallback 2 costs the rate. One extra matcher     Fallback 2 is dropped. A stage that takes work   The reviewer's bench run with the extra
               cycle gives 96.03 cycles a block in ``zero_gap`` out of E2 would be built only with a bench run   cycle. No fallback is built.
               and ``long_latency`` at return latencies up to   showing 96.00 at the stated latency limit.
               160 cycles, against the locked 96. It also aimed
               at E3, which met after repair in r25 (+1.0 ps).
V5    moderate Section 7.3 gives 96 cycles a block up to a      Sections 7.3 and 10.6 give 163 cycles, and 96.17 ``make latency-limit``: 96.00 at 163
               return latency of 165 cycles. The bench gives    at 164.                                          cycles and more at 164 (its selftest fails
               96.00 up to 163, 96.17 at 164 and 96.39 at 165,                                                   at 164).
               on the RTL of release 2.2 and on the plan's.
V6    minor    The port's rate and one latency change at the    Interface 5.3 gives the rate of one vector in    The bench's ``backpressure`` and
               port. With ``rv_ready`` low and three vectors    two cycles, the low cycle after each transfer    ``full_queue`` runs, which check order and
               held, transfers come at T, T+2 and T+4 (T, T+1,  and the 8-cycle case.                            count. No run checks the edges of either
               T+2 in release 2.2). A vector whose predecessor                                                   case.
               leaves at E7 itself is offered after E8.
V7    minor    ``settle_count`` waits 32 core cycles, 26.7 ns   Section 6.2 gives 6.6 ns. The functional ring at Power-up bench (``make power-up-sim``).
               at 833 ps, so it covers four ``ring_clk`` edges  5 ns is covered.
               at periods up to 6.66 ns, not the 8 ns of
               section 6.2.
V8    minor    The gate stage and the second stage sample the   The gate stages load from the second stage, one  ``make sync-proof`` and its selftest;
               first stage, which may be metastable at release, edge behind it, because sign-off's crossing      sign-off ``crossings``, and ``exceptions``
               so they may resolve one edge apart. The          check also requires the first stage to feed the  in shift mode.
               shift-mode false path and the proof did not      second alone (run r26). The shift-mode false
               cover the new stage or the parameter.            path names the gate stages, and the proof runs
                                                                with no gate, one and four.
V9    minor    Documents and the configuration still describe   The block's configuration carries the goal       Sign-off ``goals``; the documents.
               1.0 GHz. The locked limits allow a period up to  ``period_ns`` at most 0.833, and the documents
               1.0 ns, so nothing holds release 3.0 to 833 ps.  are updated with the release.
V10   minor    Fallback 1 (SLVT) is not in the flow's           Section 10.8 says what fallback 1 needs and adds None (estimates).
               libraries, and 28% of the cells in SLVT would    its leakage. The added registers are 17.9 um2.
               add 0.35 to 0.4 mW of leakage, more than the
               estimate leaves under the goal.
===== ======== ================================================ ================================================ ==========================================

The reviewer found nothing wrong in these cases: the E5 keys give the
centre every tie it is part of and the lower raster index every other tie,
for every order of the five winners; the E6 select equals the present
arithmetic bit for bit, for ``refine`` at 0 too, and ``mv1`` is steady at
E6; back-to-back blocks stay at 96.00 cycles; the span stays 7 cycles
whenever the port register is empty at E7; a cycle model of the port lost,
duplicated and reordered nothing for ``rv_ready`` held high, held low for
300 cycles, toggling and random, over 20 seeds each; the bench's reset runs
pass; and the budget, power and area arithmetic of the plan is right.

9 Review of the derivative plan
===============================

The plan of the derivative ``lovech_bpu_deep`` (specification, section 11)
was reviewed before its RTL was committed, by a reviewer who had no part in
it and received the requirements, the specification with the plan, the
interface document, release 3.0's RTL and the derivative's targets. The
reviewer worked a block at the latency limit and one cycle beyond, sixteen
windows outstanding with gaps in the returns, the slot wrap over eight slots
with back-to-back blocks, a core reset and a ring reset alone in mid-traffic
with all eight slots in use, shift mode through the new bits, the return
buffers, the bank-to-matcher wires, and the pins, outline and IR drop. To
test the plan the reviewer built an eight-slot copy of release 3.0's RTL
and a throughput testbench of its own, and ran them in Verilator with the
RTL's assertions on. The faults found are listed below with the fix that
the documents and the RTL now carry and the run or test that covers each.

===== ======== ================================================ ================================================ ==========================================
Item  Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ==========================================
D1    minor    The P0 hold count starts "at list 0 start",      The count rises at the start of list 0           The derivative's ``full_queue`` run, which
               which ``interp`` did not show. Counting from     interpolation (``blk_start``, a new output of    holds ``smp_ready`` low until every queue
               ``done_valid`` of ``u_interp_l0`` instead is one ``interp``) and falls at the averager's read of  is full. With the count removed it fails on
               low for 7 cycles after each block, and with a    a block's last P0 word. It is cleared by the     the samples of block 0 and on the
               sample port stalled for 1,500 of every 3,000     core reset and built only at eight slots, so     ``p0_blocks_bounded`` assertion.
               cycles at latency 500 the reviewer's copy read   that the base's netlist is unchanged.
               648 P0 words of the wrong block (3,016 with no
               count).
D2    minor    Table 11.4 gave "+1 each" for ``interp`` and     Section 11.4 lists the slot tags of every unit.  The derivative's bench, whose runs wrap
               ``matcher``, but each ``interp`` carries ten     Every slot tag takes its width from ``SLOTS``.   the eight slots many times over, with
               slot tags. With ``done_slot`` left at 2 bits the                                                  samples checked against the model.
               reviewer's copy hung after 4 blocks, since slot
               4 set the done flag of slot 0.
D3    minor    Interface section 6.1 relies on the reference    Interface section 8 requires that no beat of a   The derivative's ``core_reset`` run, whose
               cache sharing the core reset. Behind a system    request made before a core reset reach           cache model drops what is in flight at
               cache a return can be up to about 545 cycles     ``fetch_ret`` after it. Return beats carry no    the reset.
               old at a core reset. A stale list 0 and list 1   slot tag, so the block cannot tell such a beat.
               pair whose first beat follows the first new
               request matches the expected rows and is
               written as the new block's windows.
D4    minor    The two levels share the module name             Builds, sign-off configurations and records are  ``make views`` on the derivative, each of
               ``lovech_bpu``, so their abstracts define the    named by level. The define that selects eight    whose views names ``lovech_bpu_deep``, and
               same cell at two sizes.                          slots also names the module ``lovech_bpu_deep``. the byte comparison of the base's
                                                                Only the module is renamed, and every instance   ``synth.v`` and ``final.def`` with run
                                                                name inside stays, so the constraints, the flow  r28's.
                                                                scripts and the sign-off configurations'
                                                                instance paths are unchanged. The derivative's
                                                                netlist, GDS, LEF, Liberty, SPEF and hand-off
                                                                constraints carry its name, and the two
                                                                abstracts can stand in one library
                                                                (specification, section 11.4).
D5    note     The densest supply load is a P0 bank (6.0 mW on  Section 11.8 names the odd column's east stack   The derivative's sign-off ``drop`` check
               281 um2), not a 256x64 bank, and the odd         (20 mW), where the drop is reported and where    and the drop figure of its first full
               column's east stack carries 20 mW. The 2.5%      the finer M9 pitch would go first.               pass.
               estimate itself is right.
D6    note     Interface section 8 pointed to chain lengths     Interface section 8 gives the contract latency   The derivative's ``make latency-limit``;
               that section 6.3 does not give, and to the       of 500 cycles with the measured limit, the chain the derivative's scan chain list.
               latency estimate as a contract. The ID register  lengths of the derivative's layout, and the
               keeps ``0x4C425055``.                            reason the ID stays: the register map is that
                                                                of the base, and each SoC carries one level.
D7    note     "At four slots the base's netlist must not       The base's synthesized netlist and final DEF     Byte comparison of ``synth.v`` and
               change" had no stated check.                     are compared byte for byte with release 3.0's    ``final.def`` with run r28's, recorded in
                                                                closing build.                                   the derivative's first record.
===== ======== ================================================ ================================================ ==========================================

The reviewer found nothing wrong in these cases. Tracing the RTL gives
221 cycles of fixed pipeline, so 4 x 96 - 221 = 163 cycles for the base
and 768 - 221 = 547 for the derivative, and the reviewer's copy measured
both, with 96.125 cycles a block one cycle beyond. Sixteen windows were
reached with beat gaps of 10 to 20% at latency 545 without a queue or
buffer assertion. Two hundred blocks (25 wraps) kept flags, context, row
counts and ``l1_full`` right, and the even-row store is free about 7 cycles
before the next block's row 7. A core reset in mid-traffic with a cache
that drops its returns recovered, and a ring reset alone touches no slot
state. The return buffer bounds hold at eight slots. The matcher never reads the
samples of bank 4 of either list, so of the four banks that do not face the
matcher only bank 3 of each list (50 bits) crosses a stack. The outline, pin pitch and stack heights of the plan
recompute to the same figures.
