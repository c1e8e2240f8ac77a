==========================================
Run r20: closing run of release 2.1
==========================================

1 Run
=====

Commit 9dfbb8a was cloned into an empty folder beside the locked copy, with
``build/`` a link to an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record`` ran there in 59 minutes. It built the layout to GDS, with the
spare cells, and then ran the project's checks, the whole sign-off run, the
end-by-end hold comparison, the scan flush, the four-state runs and the
hand-off views. The sign-off run wrote ``runs/signoff.csv``. The layout is
that of run r19, and the tables of ``runs/r19_macro_clocks.rst``,
``runs/r19_hold_paths.rst`` and ``runs/r19_spare_groups.rst`` equal the ones
that it built. Its placement is byte for byte that of run r18 (the same
``3_place.def``), so ``runs/r18_spares.png`` shows its spare groups. While
the sign-off run went on, ``make drc-seeds`` drew three more DRC window sets
on the same GDS (section 6). Figures that rest on the abstract SRAM models
are estimates.

The steps and their results are given below.

==================== ======== ========================================================
Step                 Result   Notes
==================== ======== ========================================================
``gds``              passed   synthesis to GDS, spare stage included
``checks``           passed   skew, insertion, hold share and goal, logic area goal,
                              SLVT share, macro clocks, hold buffers by path, spares
``signoff-full``     passed   ``SIGNOFF PASS``, 29 checks passed, 40 minutes at ``-j 4``
``hold-gap``         passed   no end above the margin in the flow and below zero in
                              sign-off (section 3)
``scan-shift``       passed   17 of 17 chains of the final netlist, 64 bits each
``reset-sim``        passed   no control output unknown after reset, four states
``power-up-sim``     passed   both resets held together, released in either order
``bench-four-state`` passed   12 runs of the bench in four states
``bench-units-four`` passed   4 runs of the bench with the unit checks, four states
``interp-reset``     passed   the interpolator's reset case at offsets 0, 3 and 4
``views``            passed   hand-off views written, read back and compared
``views-selftest``   passed   each of 5 broken copies of the views and 2 broken
                              constraint sets is refused
==================== ======== ========================================================

The sign-off run's verdict line is given below. The lock check passed: no
locked file is missing or changed.

.. code-block:: text

   SIGNOFF PASS lovech_bpu: 29 passed; not applicable: frozen, antenna, levels, faults, record

2 Timing
========

The worst setup and hold path of each mode and corner, and the number of
ends within 5 ps of zero, are given below for release 2.0 (run r16) and
release 2.1. The table is made by ``flow/slack_summary.py`` from each run's
sign-off timing. Paths through the SRAMs are estimates.

===== ====== ===== ======== =========== ======== =========== ==================================================================================
Mode  Corner Check r16 (ps) r16 under 5 r20 (ps) r20 under 5 r20 worst path
===== ====== ===== ======== =========== ======== =========== ==================================================================================
func  SS     setup +34.9    0           +20.8    0           rv_ready to u_rv_port.count[1]/D
func  SS     hold  +10.1    0           +11.9    0           u_window_store.g_l1_bank[1].u_odd_bank.u_macro/rd_out[59] to odd_read_data[119]/D
func  TT     setup +125.2   0           +115.1   0           rv_ready to u_rv_port.count[1]/D
func  TT     hold  +12.4    0           +13.3    0           smp_ready to u_averager.block_done/D
func  FF     setup +165.6   0           +163.2   0           rv_ready to u_rv_port.count[1]/D
func  FF     hold  +4.3     5           +4.8     1           smp_ready to u_averager.block_done/D
shift SS     setup +791.1   0           +764.6   0           u_config_sync.status_hold[23]/QN to u_config_sync.ring_blocks[23]/D
shift SS     hold  +10.1    0           +11.9    0           u_window_store.g_l1_bank[1].u_odd_bank.u_macro/rd_out[59] to odd_read_data[119]/D
shift TT     setup +864.3   0           +846.5   0           u_config_sync.status_hold[23]/QN to u_config_sync.ring_blocks[23]/D
shift TT     hold  +12.4    0           +13.3    0           smp_ready to u_averager.block_done/D
shift FF     setup +902.0   0           +890.0   0           u_config_sync.status_hold[23]/QN to u_config_sync.ring_blocks[23]/D
shift FF     hold  +4.3     5           +4.8     1           smp_ready to u_averager.block_done/D
===== ====== ===== ======== =========== ======== =========== ==================================================================================

Setup at SS falls from +34.9 to +20.8 ps, on the ``rv_ready`` input path,
which also limited release 1.1. Hold at FF rises from +4.3 to +4.8 ps, with
one end within 5 ps in each mode in place of five, since the repair now
keeps an 8 ps margin.

3 Hold comparison
=================

``make hold-gap`` compared the flow's hold slack of every end at FF with
the sign-off run's, in each mode. An end that the flow puts at or above its
margin must not be below zero in sign-off.

===== ===== ======== ========== ========== ================ ========================================================= ========= ============= ======
Mode  Ends  Compared Worst (ps) Under 5 ps Largest gap (ps) At end                                                    Flow (ps) Sign-off (ps) Missed
===== ===== ======== ========== ========== ================ ========================================================= ========= ============= ======
func  37507 27452    4.8        1          6.3              u_interp_l0.g_line_row[0].g_store[0].stored[42]$_DFF_P_/D 42.9      36.6          0
shift 37539 27468    4.8        1          6.3              u_interp_l0.g_line_row[0].g_store[0].stored[42]$_DFF_P_/D 42.9      36.6          0
===== ===== ======== ========== ========== ================ ========================================================= ========= ============= ======

The largest gap is 6.3 ps, under the 8 ps margin derived in run r18.

4 Before and after
==================

The main figures of release 2.0 and release 2.1 are listed below.

========================================== ============== ==============
Figure                                     r16 (2.0)      r20 (2.1)
========================================== ============== ==============
Setup slack, worst mode and corner (ps)    +34.9          +20.8
Hold slack, worst mode and corner (ps)     +4.3           +4.8
Ends within 5 ps of zero, worst corner     5 (hold, FF)   1 (hold, FF)
Die area, goal 42,990 to 43,000 um2        42,995.5       42,995.5
Insertion delay, SS / FF (ps)              312.6 / 206.4  339.2 / 218.4
Clock skew across flops, SS / FF (ps)      28.4 / 22.8    49.3 / 31.2
Hold buffers                               2,035          2,676
Hold buffers, share of logic cell area     1.18%          1.66%
Logic cells, routed                        83,893         86,431
Logic cell area, routed (um2)              14,154.4       14,510.5
Spare and tie cells                        none           1,836
Spare area (um2, share of logic area)      none           277.1, 1.91%
Farthest logic flop from a complete group  --             19.7 um
Cells at synthesis                         75,727         75,727
Wire length (um)                           639,321        649,700
Static drop VDD / VSS (estimate)           1.92% / 1.83%  1.92% / 1.83%
Power on the workload, TT (mW, estimate)   138.83         138.85
Logic power (mW, estimate)                 27.25          27.27
Mutants caught, all / control              29 of 30,      29 of 30,
                                           20 of 20       20 of 20
RTL check points on random cycles          1,182          1,182
DRC windows checked, of 468                94             246
========================================== ============== ==============

The logic cell area includes the spare cells, as the goal counts it, and
the hold-buffer share leaves them out, as its goal does. Power by kind of
cell, made by ``flow/power_breakdown.py`` from the power check's
``power/instances.tsv``, is given below in mW.

==================== ======= ======= ======= =======
Kind                 r16     r16 mW  r20     r20 mW
                     cells           cells
==================== ======= ======= ======= =======
clock tree buffers   670     4.594   687     4.626
clock gates          91      0.112   91      0.109
flip-flops           17,952  12.000  17,952  12.008
hold buffers         2,035   0.743   2,676   0.687
setup repair buffers 6,242   2.173   5,754   2.159
port buffers         769     0.396   769     0.399
spare cells          --      --      1,836   0.000
logic                56,134  7.232   56,666  7.283
logic total          83,893  27.252  86,431  27.272
==================== ======= ======= ======= =======

The spare cells draw 0.27 uW of leakage at TT, since every input is tied
and nothing in them switches. The hold buffers grow by 641, mostly on the
SRAM read paths (1,093 in place of 9), because the deeper tree leaves the
SRAM clocks up to 87 ps ahead of their launching flip-flops at FF. They
draw 0.687 mW on the workload in place of 0.743 mW.

1,557 of the 2,676 hold buffers are on input paths (1,859 of 2,035 in run
r16), because the constraints take a minimum delay of 0 ps at every input,
counted from the mean clock arrival at the block's flip-flops. Without
their buffers the paths of ``desc_data`` (756 buffers) would lack 54.3 ps
at SS and 30.8 ps at FF, and those of ``fetch_ret_data`` (751) 41.9 ps and
33.5 ps, as ``runs/r19_hold_paths.rst`` gives by port group. The
integration notes, section 6, say what a top that launches later may save.

5 Spare cells
=============

``make checks`` found all 108 groups complete, every one of the 3,996 spare
inputs on its group's tie net, the 1,620 spare outputs open, each tie net
loading only its own group, every spare cell at its planned place and none
in a scan chain. The spare area is 277.1 um2, 1.91% of the logic cell area,
against the limit of 3%. Every logic flip-flop lies within 19.7 um of a
complete group, against the limit of 25 um, and 90% have three or more
groups within 25 um (4.3 on average). Each of the 12 units has a complete
group within 25 um of its median flip-flop. The group table is
``runs/r19_spare_groups.rst``.

6 DRC windows
=============

``make drc-seeds`` ran the sign-off DRC check alone with seeds 2, 7 and 9,
each at ``-j 3`` with its own ``--out``, on the GDS of this run, and each
passed. ``make drc-windows`` gave the union below.

======== ======= === ===== =========
Draw     Windows New Union Share (%)
======== ======= === ===== =========
sign-off 94      94  94    20.1
seed-2   94      64  158   33.8
seed-7   93      49  207   44.2
seed-9   94      39  246   52.6
======== ======= === ===== =========

The deck ran on 246 of the die's 468 windows, 52.6%, with no violation. The
other 222 windows are unchecked.

7 Views
=======

``make views`` wrote the hand-off views from the final layout and read them
back. The LEF abstract and the timing models at SS, TT and FF carry all 773
ports, with 1,322 arcs from ``core_clk`` and 203 from ``ring_clk`` at each
corner, and only ``test_mode`` without an arc. The port slacks of the
hand-off constraints, timed on the routed netlist and SPEF, equal the
project's own within 0.001 ps in both modes at SS and FF. Clock to output of
``smp_valid`` is 435.1, 317.6 and 251.8 ps at SS, TT and FF.

``flow/checks/lef_pins.py`` compared the abstract with that of release 2.0
(run r16):

.. code-block:: text

   PASS outline: CLASS BLOCK, FOREIGN lovech_bpu 0 0, SIZE 250.776 BY 171.45
   PASS pins: 775 and 775 pins (773 signal, 816 shapes), 0 differ in name, direction, use, layer or rectangle
   PASS obstructions: 13 layers, 13 rectangles, 0 layers differ

The file is byte for byte that of release 2.0. The other differences of the
views are listed in the integration notes, section 1.5.

8 Not run
=========

1,182 of 55,616 compare points of the RTL check rest on 20,000 random
cycles rather than on proof. One mutant survives, the row register gate of
``u_interp_l0`` held open, which changes only the clocking of registers
that are loaded before use. The project's gate check catches it in ``make
bench-units`` (planted fault ``row_gate_open``), but the mutant runs
flatten the design, where that check cannot be bound. The metal-only
procedure of the specification, section 9.6, was not run on a change.
