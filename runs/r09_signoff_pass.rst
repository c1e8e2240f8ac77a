==============================================
Run r09: closing run, sign-off passes
==============================================

1 Run
=====

Run r09 is the closing run. ``make signoff SIGNOFF_FLAGS=--record`` built
commit ec2c9ca from a fresh clone through the ECO stage to GDS in 5 minutes
on 8 threads, ran the whole sign-off run on it in 75 minutes at ``-j 4``,
and then the own checks, the scan flush and the reset simulation. The
hand-off views, their read-back and the port slack comparison ran on the
same layout with the scripts of commit 01881e1, which change no flow input.
The layout is that of run r07 (same netlist, floorplan and tree), and the
figures of the README, the specification and the integration notes are
those of this run. ``runs/signoff.csv`` was written by the sign-off command.

2 Result
========

The sign-off command passed every check in both modes at SS, TT and FF, with
the outline goal:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1564 s
   PASS  clocks       16 of 16 items passed, 3525 s
   PASS  drc          3 of 3 items passed, 4334 s
   PASS  mutants      2 of 2 items passed, 4450 s
           note: survivor 20 (all): rtl/clock_gate.v:23: 'enable | test_enable'
           stuck at 1, in the logic of u_interp_l0.u_row_gate.enable_latched
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_cycles_per_block=96 synth_cells=80034 die_area_um2=42996
   cell_area_um2=15091 wire_length_um=6.3078e+05 power_mw=142.73
   setup_slack_ns=0.018235 hold_slack_ns=0.01142
   SIGNOFF PASS lovech_bpu: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   signoff: 4 passed, 0 failed

The main figures are listed below against r06.

========================================== ============== ==============
Figure                                     r06            r09
========================================== ============== ==============
Setup slack, worst mode and corner (ps)    +26.9          +18.2
Hold slack, worst mode and corner (ps)     +11.6          +11.4
Die area, goal 42,990 to 43,000 um2        42,995.5       42,995.5
Insertion delay, SS / FF (ps)              342.6 / 202.2  294.0 / 193.5
Clock skew across flops, SS / FF (ps)      18.4 / 16.2    23.8 / 19.7
Hold buffers, share of cell area           5.24%          4.80%
Global-route overflow (adjusted capacity)  9 tracks       8 tracks
Standard cells, synthesis / routed         80,034 /       80,034 /
                                           96,196         97,037
Logic cell area, routed (um2)              15,040.6       15,091.2
Static drop VDD / VSS (estimate)           2.01% / 1.78%  2.01% / 1.78%
Power on the workload, TT (mW, estimate)   142.5          142.7
Mutants caught, all / control              28 of 30,      29 of 30,
                                           20 of 20       20 of 20
========================================== ============== ==============

3 Worst paths
=============

The worst setup and hold path of each mode and corner, from the sign-off
report, are given below. Paths through the SRAMs are estimates.

===== ====== ===== ========== ============================================ ============================================
Mode  Corner Check Slack (ps) Path                                         Limited by
===== ====== ===== ========== ============================================ ============================================
func  SS     setup +18.2      ``rv_ready`` to ``u_rv_port.count[1]``       650 ps input budget from the mean arrival,
                                                                           seven cells of the count update, a 39 ps
                                                                           hold buffer on the path, and a capture clock
                                                                           45 ps before the mean
func  TT     setup +111.1     ``rv_ready`` to ``u_rv_port.count[1]``       as at SS
func  FF     setup +158.1     ``rv_ready`` to ``u_rv_port.count[1]``       as at SS
func  SS     hold  +29.3      L1 even bank 0 ``rd_out[2]`` to              macro clock lead over the capturing flop
                              ``even_read_data[2]``
func  TT     hold  +23.0      ``u_rv_port.rv_data[29]`` to ``rv_data[31]`` scan path, repaired to the 15 ps margin
                              scan in
func  FF     hold  +11.4      ``g_l1_entry[2].entry[197]`` to              scan path, repaired to the 15 ps margin on
                              ``g_l1_entry[6].entry[203]`` scan in         the flow's extraction
shift SS     setup +735.0     ``u_config_sync.ctrl_hold`` to               1 ns maximum delay of the CTRL crossing
                              ``core_ctrl_refine``
shift TT     setup +827.5     as at SS                                     as at SS
shift FF     setup +874.4     as at SS                                     as at SS
shift SS     hold  +29.3      as in func at SS                             as in func at SS
shift TT     hold  +23.0      as in func at TT                             as in func at TT
shift FF     hold  +11.4      as in func at FF                             as in func at FF
===== ====== ===== ========== ============================================ ============================================

The outputs have more margin: output setup +105.6 ps at SS (reset
synchronizer to ``rv_valid``) and output hold +50.3 ps at FF
(``rv_data[8]``). Setup is thinnest on the refined-vector input, whose
650 ps budget leaves 350 ps inside the block, and hold on the scan shift
paths at FF.

4 Hold margin
=============

The flow repairs hold after the clock tree with a 15 ps margin on placement
parasitics, after global routing with 10 ps where FF fails, and in the ECO
stage with none. The hold-buffer table of this run (``r09_hold_paths.rst``,
made by ``make checks``) counts 8,985 buffers, 4.80% of cell area: 5,727 on
scan shift paths, 1,915 on port paths, 1,083 on macro-to-flop paths, 260
flop to flop and none flop to macro. The window store holds 5,040 of them.

The same table estimates what each margin needs, by taking every path
without its hold buffers and keeping the fewest that bring it back to the
margin. A margin of 0 ps would need 1,363 buffers (0.87%), and 15 ps needs
7,355 (3.93%), so the margin costs about 6,000 buffers and 3.1% of cell
area, 84% of them on scan shift paths. The other 1,630 were placed against
placement and global-route parasitics and are not needed at the end. The
margin is kept: sign-off's extraction reads hold 0.9 ps worse than the
flow's at FF (+11.4 against +12.3 ps), and hold inside a block reads 4 to 6
ps worse in flat timing at a top than alone. The estimate leaves TT out and
uses the flow's extraction.

5 Notes of the run
==================

The sign-off command noted what it left out or estimated:

* equivalence and the RTL check compare with ``scan_en`` and ``test_mode``
  at 0, and 1,188 of 55,604 compare points of the RTL check rest on 20,000
  random cycles,
* the SRAMs are black boxes in DRC and LVS, asap7 has no LVS deck, and the
  DRC deck ran on 94 of the die's 468 windows,
* paths through the SRAMs, power and IR drop rest on the abstract SRAM
  models and are estimates,
* the false path inside ``core_clk`` in shift mode (``constraints/shift.sdc``)
  is not proved by the command; the specification's section 9.3 gives the
  proof.

6 Hand-off views
================

``make views`` and ``make views-selftest`` passed on this layout:

.. code-block:: text

   PASS views present: 15 files
   PASS func ss: 773 ports and the design, setup differs by up to 0.0 ps
   PASS func ff: 773 ports and the design, setup differs by up to 0.0 ps
   PASS shift ss: 773 ports and the design, setup differs by up to 0.0 ps
   PASS shift ff: 773 ports and the design, setup differs by up to 0.0 ps
   port slack comparison fails on a changed budget, as it must

The timing models agree with flat timing within 0.3 ps at SS, TT and FF,
except for hold at ``desc_valid`` and ``rv_ready``, where they ask up to
5.5 ps more (integration notes, section 1.3).

7 Not checked
=============

The mutant check counts the P0 read check of the second bench build, which
does not bind at a release; the open row gate (survivor 20) is caught only
by ``make bench-units``. The hand-off SDCs are compared with the project's
constraints at SS and FF only.
