=====================================================
Run r30: trial placement of lovech_bpu_deep at 833 ps
=====================================================

1 Run
=====

Run r30 is the trial of the derivative ``lovech_bpu_deep`` (specification,
section 11). ``make LEVEL=lovech_bpu_deep place picture path-table
path-table-repaired check-floorplan`` built commit ff45fd1 with
``core_clk`` at 833 ps and every other constraint as the derivative's
locked limits give. The netlist was synthesized for 833 ps with eight
window slots and the 256x64 banks, its flip-flops were swapped for scan
flip-flops after the floorplan, the chains were stitched after global
placement, and the 91 clock gates are in. Timing is at SS with ideal clocks
and placement parasitics, after the placement stage's setup repair.

2 Outline and floorplan
=======================

The floorplan script sized the outline from the derivative's netlist, as
specification section 9.1 gives.

=================================== ===================== =====================
Figure                              Plan (section 11.5)   r30
=================================== ===================== =====================
Cells after the scan swap           about 14,550 um2      14,526.0 um2
Macros by LEF size                  11,949.3 um2          11,949.3 um2
Core                                about 271 x 181 um    271.188 x 180.900 um
Die                                 about 283 x 193 um    282.636 x 192.780 um
Starting utilization                54%                   53.97%
=================================== ===================== =====================

The bands follow section 11.6, with positions from the core's west edge:
west 0.00 to 35.04 um, l0 35.04 to 53.97, list0 53.97 to 75.35, banks 75.35
to 111.05, matcher 111.05 to 200.51, odd 200.51 to 244.64 and east 244.64
to 271.19. Three changes to the plan came from the floorplan check:

* The list 0 stack starts 38.16 um above the column bottom, two keep-outs
  above the queue macro, because the queue's pins face east and would
  otherwise face the stack's back. The stack's top keep-out ends 0.5 um
  below the core edge.
* The P0 banks form a stack of their own east of odd banks 3 and 4 and
  above them. In that stack's first place they left a 10.5 um channel
  beside odd bank 2, where rows would get no taps.
* No single site shift gave every pin edge of the odd column an M5 track,
  so the column is split into runs of stacks that one shift serves. The
  base's columns keep their single shift.

3 Result
========

The placement meets 833 ps with 10.9 ps to spare and no failing end. The
figures below compare the synthesis with that of release 3.0 (run r28).

=================================== ============== ==============
Figure                              r28 (base)     r30 (deep)
=================================== ============== ==============
Standard cells (synthesis)          85,004         86,692
Flip-flops                          18,006         18,308
Cell area (synthesis, um2)          12,928.3       13,192.5
``u_fetch_ctrl`` cells / flip-flops 2,130 / 833    3,005 / 1,077
Utilization after placement         --             55.4%
Placed WNS at SS (ps)               --             +10.9
Placed TNS at SS (ps)               --             0
Ends within 60 ps                   --             1,201
=================================== ============== ==============

The ends by unit and path class (``make path-table``) are below. No SRAM
path and no crossing is within 60 ps.

================= ========== ======= ============ ========== ======================================================
Unit              Class      Failing Within 60 ps Worst (ps) Worst path
================= ========== ======= ============ ========== ======================================================
u_matcher         array      0       697          10.9       ``band_q`` to the E2 group sums
u_matcher         adder tree 0       137          12.2       E2 group sums to E3 totals
u_interp_l1       array      0       169          13.1       ``h_phase`` to ``v1_part``
u_interp_l0       array      0       147          16.6       ``h_phase`` to ``v1_part``
u_rv_port         port       0       37           19.0       ``rv_data`` to port ``rv_data``
u_averager        port       0       2            20.2       port ``smp_ready`` to ``space_ok``
u_core_reset_sync port       0       2            22.4       gate stage to port ``rv_valid``
u_fetch_ctrl      port       0       2            28.6       ``queue_count`` to ``scan_out`` (flow only)
================= ========== ======= ============ ========== ======================================================

The placed timing is within 5% of 833 ps, so no RTL change is needed for
timing. The layout picture is ``r30_deep_trial.png``.

.. image:: r30_deep_trial.png

4 Not run
=========

The tree, routing and sign-off of this layout are run r31.
