==========================================
Run r16: closing run of release 2.0
==========================================

1 Run
=====

Commit 1342812 was cloned into an empty folder, with ``build/`` a link to an
empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there in 57
minutes. It built the layout to GDS and then ran the project's checks, the
whole sign-off run, the end-by-end hold comparison, the scan flush, the
four-state runs and the hand-off views. The sign-off run wrote
``runs/signoff.csv``. The layout is byte for byte that of run r15 (the same
``final.def``), and the tables of ``runs/r15_macro_clocks.rst`` and
``runs/r15_hold_paths.rst`` equal the ones that it built. Figures that rest
on the abstract SRAM models are estimates.

The steps and their results are given below.

==================== ======== ========================================================
Step                 Result   Notes
==================== ======== ========================================================
``gds``              passed   synthesis to GDS
``checks``           passed   skew, insertion, hold share and goal, logic area goal,
                              SLVT share, macro clocks, hold buffers by path
``signoff-full``     passed   ``SIGNOFF PASS``, 28 checks passed, 39 minutes at ``-j 4``
``hold-gap``         passed   no end above the margin in the flow and below zero in
                              sign-off (section 3)
``scan-shift``       passed   17 of 17 chains of the final netlist (section 5)
``reset-sim``        passed   no control output unknown after reset, four states
``power-up-sim``     passed   both resets held together, released in either order
``bench-four-state`` passed   12 runs of the bench in four states
``bench-units-four`` passed   4 runs of the bench with the unit checks, four states
``interp-reset``     passed   the interpolator's reset case at offsets 0, 3 and 4
``views``            passed   hand-off views written, read back and compared
``views-selftest``   passed   each of 5 broken copies of the views and 2 broken
                              constraint sets is refused
==================== ======== ========================================================

The sign-off run's verdict line is given below.

.. code-block:: text

   SIGNOFF PASS lovech_bpu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

2 Timing
========

The worst setup and hold path of each mode and corner, and the number of
ends within 5 ps of zero, are given below for release 1.1 (run r11, its
layout rebuilt from commit 288f4d1 and timed again by the sign-off slack
check, which gave the same worst figures) and release 2.0. The table is made
by ``flow/slack_summary.py`` from each run's sign-off timing. Paths through
the SRAMs are estimates.

===== ====== ===== ======== =========== ======== =========== =========================================================================================================
Mode  Corner Check r11 (ps) r11 under 5 r16 (ps) r16 under 5 r16 worst path
===== ====== ===== ======== =========== ======== =========== =========================================================================================================
func  SS     setup +17.9    0           +34.9    0           u_window_store.even_read_data[130]/QN to u_matcher.g_distance_dy[3].g_distance_dx[1].g_group[2].sum[11]/D
func  SS     hold  +29.3    0           +10.1    0           u_desc_queue.u_queue.u_macro/rd_out[4] to u_desc_queue.dq_data[4]/D
func  TT     setup +111.4   0           +125.2   0           rv_ready to u_rv_port.count[1]/D
func  TT     hold  +23.0    0           +12.4    0           ring_in_data[17] to u_ring_node.in_data[17]/D
func  FF     setup +158.1   0           +165.6   0           rv_ready to u_rv_port.count[1]/D
func  FF     hold  +11.4    0           +4.3     5           u_window_store.g_l0_entry[0].entry[3]/QN to u_window_store.l0_head[3]/D
shift SS     setup +735.0   0           +791.1   0           u_config_sync.status_hold[5]/QN to u_config_sync.ring_blocks[5]/D
shift SS     hold  +29.3    0           +10.1    0           u_desc_queue.u_queue.u_macro/rd_out[4] to u_desc_queue.dq_data[4]/D
shift TT     setup +827.5   0           +864.3   0           u_config_sync.status_hold[5]/QN to u_config_sync.ring_blocks[5]/D
shift TT     hold  +23.0    0           +12.4    0           ring_in_data[17] to u_ring_node.in_data[17]/D
shift FF     setup +874.4   0           +902.0   0           u_config_sync.ctrl_hold/QN to u_config_sync.core_ctrl_refine/D
shift FF     hold  +11.4    0           +4.3     5           u_window_store.g_l0_entry[0].entry[3]/QN to u_window_store.l0_head[3]/D
===== ====== ===== ======== =========== ======== =========== =========================================================================================================

Setup at SS improves from +17.9 to +34.9 ps, since ``rv_ready`` no longer
limits it. The worst hold end moves from a scan path at +11.4 ps to a
functional path at +4.3 ps (``u_window_store.g_l0_entry[0].entry[3]`` to
``l0_head[3]``), because hold is now repaired to a 6 ps margin on the
flow's extraction where release 1.1 padded every path to 15 ps on
placement parasitics. Five ends lie within 5 ps of zero at FF in each mode,
none in release 1.1.

3 Hold comparison
=================

``make hold-gap`` compared the flow's hold slack of every end at FF with
the sign-off run's, in each mode. An end that the flow puts at or above its
margin must not be below zero in sign-off.

===== ===== ======== ========== ========== ================ ========================================================= ========= ============= ======
Mode  Ends  Compared Worst (ps) Under 5 ps Largest gap (ps) At end                                                    Flow (ps) Sign-off (ps) Missed
===== ===== ======== ========== ========== ================ ========================================================= ========= ============= ======
func  37507 27738    4.3        5          5.3              u_interp_l0.g_line_row[5].g_store[0].stored[20]$_DFF_P_/D 26.5      21.2          0
shift 37539 27754    4.3        5          5.3              u_interp_l0.g_line_row[5].g_store[0].stored[20]$_DFF_P_/D 26.5      21.2          0
===== ===== ======== ========== ========== ================ ========================================================= ========= ============= ======

The largest gap is 5.3 ps, under the 6 ps margin, so the margin derived in
run r15b holds. The worst sign-off hold end, ``u_window_store.l0_head[3]``
at +4.3 ps, has +6.1 ps in the flow.

4 Before and after
==================

The main figures of release 1.1 and release 2.0 are listed below. Release
1.1's figures are those of run r11 and, for power, run r13 on the same
layout.

========================================== ============== ==============
Figure                                     r11 (1.1)      r16 (2.0)
========================================== ============== ==============
Setup slack, worst mode and corner (ps)    +17.9          +34.9
Hold slack, worst mode and corner (ps)     +11.4          +4.3
Ends within 5 ps of zero, worst corner     0              5 (hold, FF)
Die area, goal 42,990 to 43,000 um2        42,995.5       42,995.5
Insertion delay, SS / FF (ps)              294.0 / 193.5  312.6 / 206.4
Clock skew across flops, SS / FF (ps)      23.8 / 19.7    28.4 / 22.8
Clock gates                                69             91
Hold buffers                               8,985          2,035
Hold buffers, share of logic cell area     4.80%          1.18%
Logic cells, routed                        97,047         83,893
Logic cell area, routed (um2)              15,092.1       14,154.4
Cells at synthesis                         82,756         75,727
Wire length (um)                           630,810        639,321
Static drop VDD / VSS (estimate)           2.01% / 1.78%  1.92% / 1.83%
Power on the workload, TT (mW, estimate)   142.75         138.83
Logic power (mW, estimate)                 31.17          27.25
Mutants caught, all / control              29 of 30,      29 of 30,
                                           20 of 20       20 of 20
RTL check points on random cycles          1,186          1,182
========================================== ============== ==============

Power by component, from the sign-off power check, is given below in mW.

============== ======== ========
Component      r13      r16
============== ======== ========
internal       71.164   67.651
switching      11.359   10.949
leakage        2.230    2.225
clock          5.592    4.706
sequential     14.913   12.000
combinational  10.663   10.545
macro          111.585  111.574
total          142.753  138.825
logic          31.168   27.252
============== ======== ========

Power by kind of cell, made by ``flow/power_breakdown.py`` from the power
check's ``power/instances.tsv``, is given below in mW.

==================== ======= ======= ======= =======
Kind                 r13     r13 mW  r16     r16 mW
                     cells           cells
==================== ======= ======= ======= =======
clock tree buffers   767     5.505   670     4.594
clock gates          69      0.087   91      0.112
flip-flops           17,948  14.913  17,952  12.000
hold buffers         8,985   1.206   2,035   0.743
setup repair buffers 6,441   1.829   6,242   2.173
port buffers         768     0.384   769     0.396
logic                62,069  7.243   56,134  7.232
logic total          97,047  31.167  83,893  27.252
==================== ======= ======= ======= =======

Hold buffers by the kind of path that they repair are given below, from
``runs/r11_hold_paths.rst`` and ``runs/r15_hold_paths.rst``.

================ ============ ============ ============ ============
Path             r11 buffers  r11 (um2)    r16 buffers  r16 (um2)
================ ============ ============ ============ ============
macro to flop    1,083        89.80        9            0.66
flop to macro    0            0.00         0            0.00
scan shift       5,727        439.92       24           1.90
port             1,915        175.32       1,859        153.34
flop to flop     260          19.33        143          10.48
all              8,985        724.38       2,035        166.37
================ ============ ============ ============ ============

Most of the saving is on scan shift paths, whose neighbours now share a
leaf of the clock tree, and on paths out of the SRAMs, which release 1.1
padded to 15 ps on placement parasitics. The input port paths keep about
as many as before, because their minimum input delay of 0 ps leaves them
short at FF before repair (``desc_data[0]`` by about 36 ps).

5 Scan flush
============

``make scan-shift`` flushed 64 bits through each of the 17 chains of the
final netlist (``final.v``), in the order of the layout's own chain list
(``scan_chains.txt``, written by the clock tree stage), and every chain
passed. CI flushes the chains of the placement stage instead.

6 Views
=======

``make views`` wrote the hand-off views from the final layout and read them
back. The LEF abstract and the timing models at SS, TT and FF carry all 773
ports, with 1,322 arcs from ``core_clk`` and 203 from ``ring_clk`` at each
corner, and only ``test_mode`` without an arc. The port slacks of the
hand-off constraints, timed on the routed netlist and SPEF, equal the
project's own within 0.05 ps in both modes at SS and FF. Clock to output of
``smp_valid`` is 422.2, 309.2 and 245.3 ps at SS, TT and FF. The LEF pins
of release 2.0 are compared with those of release 1.1 in the integration
notes, section 1.5.

7 Not run
=========

The sign-off command's lock check was not applicable in the clean
checkout, which has no locked copy beside it. It ran in the release run (run
r17). The DRC deck ran on 94 of the die's 468 windows, as in every sign-off
run of this project, and no other seed was drawn for this layout. 1,182 of
55,616 compare points of the RTL check rest on 20,000 random cycles rather
than on proof. One mutant survives, the row register gate of ``u_interp_l0``
held open, which changes only the clocking of registers that are loaded
before use. The project's gate check catches it in ``make bench-units``
(planted fault ``row_gate_open``), but the mutant runs flatten the design,
where that check cannot be bound. A second draw, an address bit inverted at
an SRAM pin, was set aside by the command's own rule and redrawn. The
multicycle and false path exception of the shift mode into the reset
synchronizers' stages is argued in the specification, section 9.3, and has
no testbench assertion.
