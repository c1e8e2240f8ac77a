==============================================
Run r22: first fixed layout of release 2.2
==============================================

1 Run
=====

Run r22 is the first sign-off run of the release 2.2 fix, at commit
c15a351 with the power-up bench of commit 6379d7c. ``make gds`` rebuilt
release 2.1 from ``rtl/`` and ``flow/``, and its ``final.def``, ``final.v``
and ``synth.v`` were byte for byte those of run r20 (``make base-check``,
against the hashes in ``eco/release_2_1.sha256``). ``make eco2`` then
applied ``eco/eco2_config_arm.patch`` to a copy of the project, synthesized
the copy with the settings of release 2.1 and ran the fix stage
(``eco/eco2.tcl``) on the final database of release 2.1, in 31 seconds on 8
threads. ``make eco2-signoff`` ran the sign-off command on
``signoff/lovech_bpu_eco2.toml`` at ``-j 4`` in 46 minutes. Every check
passed but ``record``, which needs a row in ``runs/signoff.csv`` that only
a ``--record`` run writes. The own checks, the scan flush, the power-up,
reset and four-state runs, the views and both LEF comparisons followed, and
passed. Four more DRC draws covered the windows of the changed wires
(section 5).

A first sign-off run on an earlier stage was stopped after 15 minutes,
because its equivalence check failed on one register. The stage had moved
the two named loads of the STATUS toggle, and ``ring_blocks[3]`` takes the
toggle directly in its own gate (``u_config_sync._553_``, input ``A3``):

.. code-block:: text

   fail registers: 1 of 17954 registers' next states differ from the
        synthesised netlist: u_config_sync.ring_blocks[3]

The stage now moves every load of each toggle net but its inverter and the
new gate, found from the net itself, and the check passed.

2 Change
========

The change of the configuration crossings is given in the specification,
section 6.2, and its review in the design review, section 7. In each
receiver the stage builds an armed flip-flop from a spare SDFH, gates the
toggle with it, clears the acknowledgement in reset, and takes the reset
term out of the sender's load enable by moving three pins of the two
enable gates. The spares come from the complete group nearest the
receiver's registers, found by query. The stage's log gives the choice and
each connection:

.. code-block:: text

   ECO2 load enables: ctrl_hold by u_config_sync._540_, status_hold by u_config_sync._598_
   ECO2 CTRL receiver takes spare_g85, 7.4 um away
   ECO2 STATUS receiver takes spare_g05, 8.3 um away
   ECO2 connect spare_g85_aoi22_0/A1 to u_config_sync.ctrl_armed_n (was spare_g85_low)
   ...
   ECO2 connect u_config_sync._598_/C to u_config_sync._006_ (was net6919)
   ECO2 chain 2: spare_g85_sdff_0 after u_config_sync.ctrl_ack$_DFFE_PP_, 1114 flip-flops, inverting
   ECO2 chain 16: spare_g05_sdff_0 after u_config_sync.status_ack$_DFFE_PP_, 136 flip-flops, non-inverting
   ECO2 nets changed: 34, wires removed from 13, extended 10
   ECO2 detailed route violations: 0

The 11 spares used are listed below. Every other spare stays on its tie
nets, and 106 of the 108 groups stay complete.

===================== =========================================== ========================================================
Spare                 Use                                         Function
===================== =========================================== ========================================================
``spare_g85_sdff_0``  ``u_config_sync.ctrl_armed``, on chain 2    armed flip-flop of the CTRL receiver
``spare_g85_aoi22_0`` next state of ``ctrl_armed``                ``~reset & (armed | ~request)``
``spare_g85_nor2_0``  CTRL capture                                toggle and armed
``spare_g85_inv_0``   CTRL capture, inverted                      keep term of ``core_ctrl_refine`` and ``core_ctrl_seen``
``spare_g85_nor2_1``  next state of ``ctrl_ack``                  ``~reset & request``
``spare_g05_sdff_0``  ``u_config_sync.status_armed``, on chain 16 armed flip-flop of the STATUS receiver, held inverted
``spare_g05_oai22_0`` next state of ``status_armed``              ``~(run & (armed | ~request))``
``spare_g05_nand2_0`` STATUS capture, inverted                    keep term of ``ring_status_err`` and ``ring_blocks``
``spare_g05_inv_0``   STATUS capture                              toggle and armed
``spare_g05_nand2_1`` next state of ``status_ack``, inverted      ``~(run & request)``
``spare_g05_inv_1``   next state of ``status_ack``                ``run & request``
===================== =========================================== ========================================================

The 34 nets whose pins changed are those of the stage's list
(``eco2_nets.txt``): 11 new nets between the spares and their loads, the
tie nets of the two groups, the toggle, request and reset nets that gained
or lost pins, the two leaf nets ``clknet_leaf_66_core_clk`` and
``clknet_leaf_1_ring_clk``, the scan enable nets ``net3415`` and
``net5246``, and the chain nets before the two new flip-flops. Thirteen
lost a pin and were routed again in full. Ten only gained pins, kept their
wires and were extended. The pictures below show each group used, with its
spares outlined green, the cells that they join yellow and the changed nets
magenta.

.. image:: r22_eco2_spare_g85.png
   :width: 600

.. image:: r22_eco2_spare_g05.png
   :width: 600

3 Frozen layout
===============

The ``frozen`` check passed with the base layers, pins and outline of
release 2.1 kept, and with M8, M9, V7 and V8 unchanged. Its figures are
cells added, removed, resized and moved 0, and nets rerouted 34, against the
goal of at most 34, the plan's count. A check with M1 among the kept
layers, made once by hand on the same layout, fails on the landing pads of
the new and removed V1 vias:

.. code-block:: text

   fail layer/M1: 31 changes: _2065_ (VIA12 new at 88.911 10.611), clknet_leaf_1_ring_clk (VIA12 new at 89.883 11.529), ...

``make eco2-m1-mask`` (``flow/checks/m1_mask.py``) found each of these
pads inside the M1 shape of the pin that its via lands on, on a cell that
is the same in both layouts, and no M1 wire in either layout. The M1 mask
is therefore unchanged, and the fix changes M2 to M7 and V1 to V6 only.

.. code-block:: text

   PASS components: 206702 and 206702, 0 differ
   PASS special nets: 2944 M1 shapes and vias with M1, 0 removed, 0 added
   PASS M1 wires: 0 differ, none may (0 and 0 M1 wires, rects and points in all)
   PASS m1 mask: 59 vias added, 51 removed, all M1 pads inside pin shapes

4 Function and timing
=====================

The equivalence check proved the fixed netlist equal to the synthesis of
the new RTL, register by register (6 of 6 items), and the RTL check proved
all but 1,185 of 55,622 points, which rest on its random runs, as in run
r20. The bench, coverage and mutants passed on the new RTL (29 of 30
mutants caught, survivor 20 in ``clock_gate`` as before). The power-up
bench passed its 12 orders and showed the two listed misses, the random
starts passed at 16 seeds for each early order, and its selftest failed as
it must on receivers armed from reset and on receivers that never arm.

The stage timed every path through a changed net and every path into or out
of the two leaves that gained a pin (``make eco2-timing``). The worst was
362.3 ps of setup at SS and 7.2 ps of hold at FF in both modes. The
sign-off figures are given below against run r20.

============================ ================ ================ ==========
Figure                       r20 (2.1)        r22 (2.2 fix)    Limit
============================ ================ ================ ==========
Setup, func SS / TT / FF     +20.8 / 115.1 /  +20.8 / 115.1 /  0
                             163.2 ps         161.5 ps
Setup, shift SS / TT / FF    +764.6 / 846.5 / +763.8 / 846.1 / 0
                             890.0 ps         889.7 ps
Hold, SS / TT / FF (both     +11.9 / 13.3 /   +11.9 / 12.9 /   0
modes)                       4.8 ps           3.1 ps
Hold ends under 5 ps at FF   1 and 1          11 and 12        none
(func and shift)
Skew SS / FF                 49.3 / 31.2 ps   49.3 / 31.2 ps   80 ps
Insertion SS / FF            339.2 / 218.4 ps 339.2 / 218.4 ps 350 ps
Logic power (estimate)       27.27 mW         27.27 mW         28.05 mW
Logic cell area              14,510.5 um2     14,510.5 um2     14,640 um2
Hold buffers                 2,676, 1.66%     2,676, 1.66%     2.0%
IR drop VDD                  1.92%            1.92%            3%
Registers                    17,952           17,954
============================ ================ ================ ==========

The worst hold end is still ``smp_ready`` into ``u_averager.block_done``,
1.7 ps thinner. The input budgets are referred to the clock pin of one port
register, which the sign-off command's SDC helper chooses from the port
registers' clock arrivals against their mean. The extraction of the fixed
layout moved those arrivals by hundredths of a picosecond (0.04 ps at SS at
the old reference in the flow's ``checks/final/clock_pins.tsv``), and the
choice moved from ``u_interp_l0.h1_part[5][3]`` to
``u_interp_l0.g_line_row[1].g_store[1].stored[58]``, whose clock at FF
comes 1.7 ps earlier (171.7 ps against 173.4 ps in the hold reports). Every
input port's hold path at FF loses the same, which brings the ten more ends
under 5 ps. No path of the fix itself is among them.
The hold comparison of ``make eco2-hold-gap`` gives a largest gap of 7.5 ps
(func) and 7.6 ps (shift) between the flow and sign-off, within the 8 ps
margin, with no end that the flow passes and sign-off fails.

5 DRC
=====

The sign-off run's DRC checked 94 of the 468 windows of 10 um and passed.
The changed wires lie in 11 windows. Seeds 1 to 54 were drawn to list their
windows, and seeds 30, 31, 42 and 52 (``make eco2-drc-seeds``) together
with the sign-off run's draw took the 7 of those windows that any draw
took. All four passed, and ``make eco2-drc-windows`` gives 256 of 468
windows checked (54.7%):

.. code-block:: text

   FAIL window 6,0 was checked by no draw and holds _2065_
   FAIL window 7,0 was checked by no draw and holds _2065_
   FAIL window 7,1 was checked by no draw and holds net6919
   FAIL window 10,0 was checked by no draw and holds net5246
   11 windows hold the listed nets, 4 unchecked

No draw of the 53 took any of these four windows, which hold the rerouted
ring and core reset nets and the extended scan enable net, so they remain
unchecked by DRC.

6 Not checked
=============

The race of a reset against a send edge (design review, C1) is shown by no
simulation, only by the equivalence of the netlist with the RTL. The
stopped-clock order of design review C2 is a listed miss of the power-up
bench, and the top must avoid it. Four DRC windows of the changed wires are
unchecked (section 5).
