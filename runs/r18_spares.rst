==========================================
Run r18: first layouts with spare cells
==========================================

1 Runs
======

The spare-cell stage (``flow/spares.tcl``) was added between scan stitching
and placement, on the netlist and global placement of release 2.0, and the
flow ran on to the GDS and the own checks at each step below. Run r18 is
the layout of commit e4d211d, which the sign-off run then judged. Run
r19 is the same layout with the hold margin of the flow's repair raised to
8 ps (commit 8692575), timed by the sign-off slack and electrical checks.
Figures that rest on the abstract SRAM models are estimates.

========= ================================================ ===========================================
Run       Change                                           Result
========= ================================================ ===========================================
r18a      72 groups at 20 um, two flip-flops with          ``make checks`` failed: 216 clock pins of
          asynchronous reset in each group                 spare flip-flops and clock gates left open
r18b      clock pins tied as well                          every own check passed; 72 groups, 159.6
                                                           um2 (1.12%), farthest flop 23.4 um
r18       108 groups at 16 um, two SDFH and one            every own check passed; sign-off slack
          asynchronous flip-flop in each (review S3, S4)   +0.6 ps hold at FF in shift
r19       hold margin 8 ps in place of 6                   every own check passed; sign-off hold +4.8
                                                           ps, one end under 5 ps
========= ================================================ ===========================================

2 Spare stage
=============

In run r18a the stage connected only the pins of signal type, so the clock
pins of the spare flip-flops and clock gates, which the library marks as
clock pins, stayed open. The own check caught it on the final layout:

.. code-block:: text

   FAIL spare inputs: 2160 of 2376 pins of 1008 spares on their own group's tie nets, not
        spare_g00_dff_0/CLK on -, spare_g00_dff_1/CLK on -, spare_g00_icg_0/CLK on - and 213 more

The stage now ties every input pin, clock pins included. In the same run
the clock gate check failed on the spare clock gates, whose ``SE`` is tied
low rather than taken from ``scan_en``. The collection leaves the spare
gates out of that check, since the spare check judges their pins, and the
floorplan check leaves the spare SDFH out of its count of flip-flops that no
chain holds.

After the review of the plan (design review, section 6) the groups were
placed at 16 um in place of 20 um, with two SDFH for added state and one
flip-flop with asynchronous set and reset in each group. The stage chose 108
groups for the 17,952 flip-flops of the global placement. The tree builder
did not meet the spare flip-flops, whose clock pins are on tie nets, and
stopped on nothing, with all 1,836 spare and tie cells kept from repair.

The placement picture with the groups marked (``runs/r18_spares.png``, made
by ``make picture`` as ``build/lovech_bpu/3_place_spares.png``) was read
before routing. Every group stands on the logic, none lies in the channels
between the bank columns or in front of an SRAM's pins, and the ring node
at the south edge has two groups (g04 and g05). Where the logic is densest,
west of the L0 banks and in the window store, the 500-flop cap set pairs of
groups a few um apart (g26 and g92, g50 and g96), as planned.

.. image:: r18_spares.png
   :width: 800

3 Own checks
============

``make checks`` on the final layout of run r18 gave the lines below.

.. code-block:: text

   PASS spare groups: 108 groups, 108 complete, cells by kind inv 216, buf 108, delay 108,
        nand2 216, nor2 216, aoi22 108, oai22 108, xor2 108, sdff 216, dff 108, icg 108,
        tiehi 108, tielo 108
   PASS spare inputs: 3996 of 3996 pins of 1620 spares on their own group's tie nets
   PASS spare outputs: 1620 of 1620 pins open
   PASS tie nets: 216 nets, loads only of their own group's spares
   PASS spare places: 1836 of 1836 cells at their planned places
   PASS scan chains: 17 chains, 17940 flops, 0 spares
   PASS spare share: 277.1 of 14497.6 um2, 1.91% of logic cell area (limit 3%)
   PASS spare reach: 17952 logic flops, farthest u_interp_l1.g_line_row\[1\].g_store\[0\].stored\[19\]$_DFF_P_
        at 19.7 um from a complete group (limit 25 um)
   spare groups within 25 um of a flop: 4.3 on average, 3 or more for 90% of flops, 1 at least
   PASS unit groups: 12 of 12 units have a complete group within 25 um of their median flop

The self-test of the check (``make checks-selftest``) fails it, as it must,
on a spare input left floating, a group removed, a spare output on a
functional net, a spare flip-flop in a chain, a tie net with a foreign load,
spare area over the share, an unparsed line and a spare cell moved from its
planned place.

The clock tree of run r18 is deeper than that of release 2.0. Its insertion
delay is 339.2 ps at SS (312.6 ps in run r16) and its skew 49.3 ps, with the
latest flip-flops in the matcher's gated cost registers. The macro taps then
lead their launching flip-flops by up to 94 ps at FF, against the aim of 65
ps, and 1,083 hold buffers mend the SRAM read paths, where run r16 needed 9.
The hold buffers still take 1.57% of the logic cell area, under the 2.0%
goal. Run r18b, with 72 groups, had 303.5 ps of insertion and 1,464 hold
buffers, so the tree responds to where the groups fall rather than to their
number, and no setting was changed for it.

4 Sign-off of run r18
=====================

The whole sign-off run on the layout of run r18 was stopped in its DRC and
mutant checks, after 28 of its checks had ended, because the layout of run r19
had replaced it. Every check that finished passed but one. The ``rebuilt``
check failed, as it had to, because the committed tables were still those
of release 2.0 (``runs/r15_macro_clocks.rst`` and
``runs/r15_hold_paths.rst``). The structure, equivalence, RTL, placement,
crossings and gate-level checks passed with the spares in the netlist, with
no entry for them in the configuration. Logic power on the workload was
27.23 mW (estimate), of which the spare cells take less than 1 uW.

The sign-off timing is given below, as ``flow/slack_summary.py`` made it.

===== ====== ===== ========== =============== =====================================================
Mode  Corner Check Slack (ps) Ends under 5 ps Worst path
===== ====== ===== ========== =============== =====================================================
func  SS     setup +28.7      0               ``u_matcher.band_q[2][110]`` to a distance sum
func  FF     hold  +2.0       134             ``desc_valid`` to ``u_desc_queue.count[0]``
shift FF     hold  +0.6       137             ``scan_in[12]`` to ``u_matcher.g_store[5].samples[34]``
===== ====== ===== ========== =============== =====================================================

``make hold-gap`` found no end that the flow put above its 6 ps margin and
sign-off below zero, but the largest gap was 7.8 ps
(``u_fetch_ctrl.port_valid``, 16.3 ps in the flow and 8.5 ps in sign-off),
more than the margin. The margin was therefore raised to 8 ps, which the
margin table of ``make checks`` put at about 40 more buffers.

5 Run r19
=========

With the 8 ps margin the repair added 2,676 hold buffers, 89 more than in
run r18 (1.66% of the logic cell area without the spares) and the logic cell area became
14,510.5 um2 with the spares, under the goal of 14,640 um2. The sign-off
slack and electrical checks passed, with the figures below.

===== ====== ===== ========== ===============
Mode  Corner Check Slack (ps) Ends under 5 ps
===== ====== ===== ========== ===============
func  SS     setup +20.8      0
func  SS     hold  +11.9      0
func  FF     hold  +4.8       1
shift FF     hold  +4.8       1
===== ====== ===== ========== ===============

The largest flow-to-sign-off hold gap fell to 6.3 ps, under the new margin.
Setup at SS lost 7.9 ps to the added buffers and is limited by ``rv_ready``
to ``u_rv_port.count[1]``. The layout of run r19 was committed as release
2.1's (``runs/r19_macro_clocks.rst``, ``runs/r19_hold_paths.rst`` and
``runs/r19_spare_groups.rst``) and rebuilt in the closing run r20.

6 DRC draws
===========

The sign-off DRC deck runs on 94 of the die's 468 windows of about 10 um. To
choose further draws, sign-off runs with ``--only drc --seed N`` for seeds 2
to 12 were started on the layout of run r18 and stopped once each had
streamed its windows, before the deck ran. With the sign-off run's own
draw, seeds 2, 7 and 9 together cover 246 windows, the most of any three,
so ``make drc-seeds`` runs those. ``flow/checks/drc_windows.py`` gives the
union, and it fails, as it must, on a draw whose window has no report:

.. code-block:: text

   FAIL /tmp/sp/badwin/window7.gds has no report: the deck did not finish there

7 Not run
=========

The scan flush, the four-state runs and the hand-off views were not run on
these layouts, and the DRC and mutant checks of the sign-off run on run r18
were stopped before they ended. All of them ran in the closing run r20.
