==========================================
Run r15: release 2.0 layout
==========================================

1 Runs
======

Run r15 is the layout of release 2.0: the RTL with the gated line and sample
buffers (commit 1459d59) on the flow of commit 7466215. Three layouts came
before it in the same session, each built to GDS with ``make gds`` and
judged by ``make checks`` and by sign-off checks run alone, each with its own
output folder. None of the four is a closing run. Power figures rest on the
abstract SRAM models and are estimates.

============ ================================================================
Run          Change
============ ================================================================
r15a         gated line buffer and sample buffer, entries as elements of one
             array each; flow of r14 with the hold margin of 2 ps
r15b         each entry a register of its own (design review, G1), so lint
             finds one driver for every register; same flow
r15c         hold margin of 6 ps, and hold buffers taken out again after the
             repair where their paths kept the margin, then a second repair
r15          hold margin of 6 ps, and only the ends that miss it repaired
============ ================================================================

2 Power
=======

Against release 1.1 (run r13), the flip-flops of each interpolator draw
3.40 mW in r15 in place of 4.54, and those of the averager 0.66 mW in place
of 1.32. Each interpolator draws 5.21 mW in all in place of 6.29, and the
averager 0.82 mW in place of 1.48. The clock tree draws 4.59 mW in place of
5.51, because fewer flip-flops take a clock edge at each H group. Logic
power fell from 30.30 mW (r14) to 27.58 mW in r15a, and the lint change of
r15b moved it by 0.01 mW. In r15, with 1,661 fewer hold buffers than r15b,
logic power is 27.25 mW, 12.6% below release 1.1's 31.17 mW. The sign-off
command's power check gave ``power_mw`` = 138.83 with ``macro_power_mw`` =
111.57.

Power by kind of cell in r15, in mW, is given below, made by
``flow/power_breakdown.py`` from the check's ``power/instances.tsv``.

====================  =====  =======  =======  ======
kind                  cells  dynamic  leakage  total
====================  =====  =======  =======  ======
clock tree buffers    670    4.590    0.004    4.594
clock gates           91     0.112    0.001    0.112
flip-flops            17952  11.993   0.007    12.000
hold buffers          2035   0.743    0.000    0.743
setup repair buffers  6242   2.169    0.004    2.173
port buffers          769    0.396    0.000    0.396
logic                 56134  7.214    0.019    7.232
macros                17     51.382   2.191    53.574
logic total           83893                    27.252
====================  =====  =======  =======  ======

3 Hold
======

The gated RTL of r15a left 2,912 hold buffers (1.67% of logic area). The
same function with one register per entry (r15b) placed differently and
left 3,696, 2.09%, over the goal of 2.0%. Of those, 2,457 served input
ports and their paths kept a median of 28 ps of hold slack at FF with the
buffers in, against a margin of 2 ps. The repair log shows the cause. 620
ends missed the margin and took 3,685 buffers, because the repair also pads
ends that meet the margin narrowly, and the path from ``desc_data[0]`` to
``u_desc_queue.port_data[0]`` ended at +27.2 ps in the repair's own timing.

The flow's hold margin also rested on one pair of figures. In r15b the
flow's hold slack at FF was compared with the sign-off command's, end by
end, in both modes (``flow/checks/hold_gap.py``). Sign-off was at most
5.4 ps worse, at a line buffer entry of ``u_interp_l0``, and at most 4.7 ps
worse at 99.9% of the 27,343 ends that either put within 50 ps. No end that
the flow put above its margin was below zero in sign-off, because no end
was near the margin. The margin is now that largest gap rounded up, 6 ps
(``flow/config.tcl``).

Run r15c took the extra buffers out again after the repair, the one with
the most slack first, while every path through it kept the margin and 1 ps
more at both corners. It took out 1,923 of 3,948, but its removals left two
ends just under the margin, and the second repair that mended them padded
others again with 1,576 buffers. Run r15 repairs only the ends that miss the
margin instead (the router's option in ``tools/repair_options.tcl``): 715
ends took 2,024 buffers, and the final layout holds 2,035 hold buffers,
1.18% of logic area. The comparison with sign-off on r15 is given below.

===== ===== ======== ========== ========== ================ ========= ============= ======
Mode  Ends  Compared Worst (ps) Under 5 ps Largest gap (ps) Flow (ps) Sign-off (ps) Missed
===== ===== ======== ========== ========== ================ ========= ============= ======
func  37507 27738    4.3        5          5.3              26.5      21.2          0
shift 37539 27754    4.3        5          5.3              26.5      21.2          0
===== ===== ======== ========== ========== ================ ========= ============= ======

The largest gap is at ``u_interp_l0.g_line_row[5].g_store[0].stored[20]``.
Missed counts the ends that the flow puts at or above the 6 ps margin and
sign-off below zero. The worst sign-off hold end is
``u_window_store.l0_head[3]`` at +4.3 ps, which the flow puts at +6.1 ps.

4 Figures
=========

The figures of the four layouts are given below. Logic area and cells are
those of ``make checks`` (taps, fill and macros excluded), and the sign-off
command's ``cell_area_um2`` gave the same area for r15a (14,280). Slack is
the flow's after the ECO stage unless marked as sign-off's.

================================ ========== ========== ========= ==========
Figure                           r15a       r15b       r15c      r15
================================ ========== ========== ========= ==========
Logic power (mW, estimate)       27.58      27.57      not run   27.25
Logic cell area (um2)            14,280.3   14,286.5   not run   14,154.4
Logic cells                      85,115     85,554     not run   83,893
Hold buffers                     2,912      3,696      3,601     2,035
Hold share of logic area         1.67%      2.09%      not run   1.18%
Setup, flow, SS (ps)             +25.5      +29.0      +28.9     +28.5
Hold, flow, FF (ps)              +5.7       +5.8       +10.0     +6.1
Setup, sign-off, worst (ps)      not run    +29.0      not run   +34.9
Hold, sign-off, worst (ps)       not run    +5.9       not run   +4.3
Equivalence (sign-off)           pass       pass       not run   pass
Scan flush, final netlist        17 of 17   17 of 17   not run   17 of 17
Global route overflow            9 tracks   8 tracks   8 tracks  8 tracks
================================ ========== ========== ========= ==========

The hold buffer count of r15c is the repair log's (3,948 less 1,923 plus
1,576 and resized cells); no check ran on it. The scan flush ran on the
final netlist with the layout's own chain list (``scan_chains.txt``). Run
r15's sign-off slack and electrical checks passed in both modes at SS, TT
and FF.

5 Not run
=========

No whole sign-off run was made on these layouts. The closing run of release
2.0 (run r16) rebuilds r15 from a clean checkout. The function checks
(lock, design, bench, coverage and mutants) ran on the RTL of r15a and
passed, with 28 of 30 mutants caught. The two survivors were an address bit
of one window store bank inverted at its macro pin and the row register
gate of ``u_interp_l0`` held open. The second changes only the clocking of
registers that are loaded before use, and the project's gate check catches
it (``bench-units-selftest``, fault ``row_gate_open``), but the sign-off
command's mutant runs flatten the design, where that check cannot be bound.
