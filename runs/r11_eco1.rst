==============================================
Run r11: ECO 1, reset of the row address
==============================================

1 Run
=====

Run r11 is the closing run of ECO 1 and release 1.1. ``make signoff
SIGNOFF_FLAGS=--record`` built commit 8d70b70 from a fresh clone. It
rebuilt release 1.0 to GDS, and its final DEF and both netlists were byte
for byte those of run r09. It then applied ``eco/eco1_row_reset.patch`` to a
copy of the project, synthesized the copy with the settings of release 1.0,
ran the ECO stage (``eco/eco1.tcl``) on the final database of release 1.0
and streamed the GDS, all in 14 minutes on 8 threads. The own
checks, the sign-off run on ``signoff/lovech_bpu_eco1.toml`` at ``-j 4``
(103 minutes, while the extra DRC runs and a CI run shared the machine), the scan flush, the four-state reset simulation,
the four-state benches and the hand-off views followed on the ECO layout.
``runs/signoff.csv`` was written by the sign-off command. Two further DRC
runs drew other windows (section 7).

2 Change
========

Release 1.0 left ``row_address`` of ``interp`` without a reset, so the first
arrival compare after a reset used an unknown address, and in four states
``rd_valid`` of both interpolators was unknown for one cycle (design review,
E1). The patch resets ``row_address`` to 31, which no row count exceeds, so
the first compare after a reset fails and the first row waits for a compare
against its own address (specification, section 6.2). The patch also holds
the tests: the four-state runs of the bench with and without the unit
checks, an arrival check bound into ``interp``, a fourth core reset in the
``core_reset`` run after which the fetch returns come at the earliest edge,
and a case of ``interp`` alone at row offsets 0, 3 and 4 that fails with
the reset value 0 planted.

The synthesis of the patched copy is the reference netlist. It has 82,756
logic cells against 80,034 in release 1.0, the 17 SRAM macros excluded in
both, most of the difference in the matcher, because synthesis is not
incremental. An earlier version of this record gave 82,203, which is no
count of the netlist (it is 82,756 less its 551 buffers and 2 tie cells).
The ECO does not take that netlist. It adds the logic that the patch needs
to the netlist of release 1.0, and the sign-off command proved the two
equal, register by register.

The ECO stage ORs each bit's next state with the complement of the reset.
The complement is taken from the reset tree, the synchronized core reset
and the buffers and inverters that repeat it, at the net of inverted
polarity whose nearest pin is closest to the unit's five registers. No
inverter is needed. The stage's log gives the choice and the places:

.. code-block:: text

   ECO1 reset tree: 22 nets from _3883_
   ECO1 u_interp_l0 reset complement from net net7187, 7.0 um away
   ECO1 u_interp_l1 reset complement from net net9464, 2.7 um away
   ECO1 cell u_interp_l0.row_address_reset_0 at (35.100, 82.350), 0.5 um from
        u_interp_l0.row_address\[0\]$_DFFE_PP_, 1 fill cells removed
   ...
   ECO1 logic cells added: 10
   ECO1 fill cells removed: 10, added: 11
   ECO1 start cells moved or changed: 0
   ECO1 nets rewired: 22

Each ``OR2x2_ASAP7_75t_R`` takes the place of one fill cell within 0.7 um
of its register, and the rest of that fill cell's gap is filled again. The
ten next-state nets that the OR gates cut were routed anew, as were the ten
new nets into the registers. The two reset nets kept their wires, and the
router added the branches to their five new loads each. A first version of
the stage rerouted those two nets in full, which moved wire in 25 of the
die's DRC windows, against 4 now. Detailed routing ended with no violation
and ``check_wiring`` found no open. The pictures below show the new cells
(outlined green), their registers (yellow) and the rewired nets (magenta).

.. image:: r11_eco1_cells_u_interp_l0.png
   :width: 400

.. image:: r11_eco1_cells_u_interp_l1.png
   :width: 400

The OR gates cost the row address paths 30 to 41 ps of setup slack at SS,
from 306.8 to 265.8 ps at the worst, and add 14 to 16 ps of hold slack at
FF (45.8 to 60.4 ps at the worst), in the flow's extraction. The block's
worst slacks in the flow did not move (setup +19.0 ps at SS, hold +12.3 ps
at FF), so the stage repaired nothing.

After this run, the release commit (288f4d1) gave the stage a repair for
the case that it leaves a slack below zero: ``repair_routed_timing`` with the
fill taken out and laid again, and a fresh extraction before the slack is
judged. It is not reached on this layout, and the release run rebuilt the
ECO layout byte for byte with it (run r12 record). It was tried once on a
scratch copy of the stage with the setup uncertainty of ``core_clk`` raised
from 30 to 50 ps, which left a miss of 1.0 ps at SS:

.. code-block:: text

   ECO1 repair: slow max -1.004272 ps
   eco1_repaired slow   setup  wns      4.0 tns        0.0 failing 0
   eco1_repaired fast   hold   wns     12.3 tns        0.0 failing 0
   ECO1 start cells moved or changed: 7 input10217 hold17140 hold17539 ...

The repair resized five cells there, so such a layout would fail the goal
``cells_resized = 0``, whose bound assumes that nothing needs repair.

3 Frozen figures
================

The sign-off command compared the ECO layout with the final DEF of release
1.0 and passed every kept item (ports, pins, pin order, outline, placement
and clock tree: 0 changes). Fill cells are not counted as start cells. The
bounds of the ECO's goals follow from the change, as given below.

============== ===== ======== ==============================================================
Figure         Bound Measured Derivation of the bound
============== ===== ======== ==============================================================
cells_added    10    10       one OR gate for each of the 5 bits of the 2 row addresses
cells_removed  0     0        no logic cell goes, and fill is not counted
cells_moved    0     0        new cells go into fill, and nothing is legalized around them
cells_resized  0     0        the stage repairs nothing while the flow's slack stays positive
nets_rerouted  22    22       10 next-state nets cut at the OR gates, 10 new nets into the
                              registers, and the 2 reset nets with their new loads
============== ===== ======== ==============================================================

4 Result
========

The sign-off command passed every check in both modes at SS, TT and FF,
with the frozen layout, the outline goal and the ECO's goals:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1030 s
   PASS  equiv        6 of 6 items passed, 2390 s
           pass registers: 17948 of 17948 registers' next states proved equal
           to the synthesised netlist
   PASS  slack        39 of 39 items passed, 3091 s
   PASS  drc          3 of 3 items passed, 6070 s
   PASS  mutants      2 of 2 items passed, 6153 s
           note: survivor 20 (all): .../lovech_bpu_eco1/rtl/clock_gate.v:23:
           'enable | test_enable' stuck at 1, in the logic of
           u_interp_l0.u_row_gate.enable_latched
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_cycles_per_block=96 synth_cells=82756 die_area_um2=42996
   cell_area_um2=15092 wire_length_um=6.3081e+05 power_mw=142.75
   setup_slack_ns=0.017901 hold_slack_ns=0.01142
   SIGNOFF PASS lovech_bpu-eco1: 30 passed; not applicable: antenna, levels,
   faults, record
   signoff step eco1-checks: passed in 51 s
   signoff step eco1-signoff: passed in 6186 s
   signoff step eco1-scan-shift: passed in 13 s
   signoff step eco1-reset-sim: passed in 1 s
   signoff step eco1-bench: passed in 30 s

The own checks gave the figures of run r09 (skew 23.8 / 19.7 ps, insertion
294.0 / 193.5 ps, hold buffers 4.80%, SLVT 0%), and the macro clock table
equals r09's. The hold table counts one buffer under the 5 ps margin rather
than 15, and the cell area is 0.87 um2 larger. All 17 chains were flushed,
and the bench, the bench with the unit checks and the interpolator reset
case passed in four states.

The hand-off views of the ECO layout passed their read-back and
self-test:

.. code-block:: text

   PASS func ss: 773 ports and the design, setup differs by up to 0.0 ps
        (desc_data[114]), hold differs by up to 0.0 ps (fetch_req_data[19])
   PASS shift ff: 773 ports and the design, setup differs by up to 0.0 ps
        (ring_out_data[0]), hold differs by up to 0.0 ps (ring_out_data[27])
   signoff step eco1-views: passed in 2226 s
   signoff step eco1-views-selftest: passed in 159 s
   signoff: 7 passed, 0 failed

The abstract, the scan chain list and the functional constraints equal
those of run r09, and the table of model arcs against flat timing is the
same to 0.1 ps. The timing models differ by 0.875 um2 of area and by at
most 0.29 ps on the clock to output of ``fetch_req_data[16]`` at SS
(integration notes, section 1.5).

5 Worst paths
=============

The worst setup and hold path of each mode and corner, from the sign-off
report, are given below. They are the paths of run r09, none of them
through the ECO's cells or nets. Setup at SS is 0.3 ps below r09 on the
same path, whose cause was not looked for. Paths through the SRAMs are
estimates.

===== ====== ===== ========== ============================================ ============================================
Mode  Corner Check Slack (ps) Path                                         Limited by
===== ====== ===== ========== ============================================ ============================================
func  SS     setup +17.9      ``rv_ready`` to ``u_rv_port.count[1]``       650 ps input budget from the mean arrival,
                                                                           the count update and a capture clock early
                                                                           of the mean (run r09 record)
func  TT     setup +111.5     ``rv_ready`` to ``u_rv_port.count[1]``       as at SS
func  FF     setup +158.1     ``rv_ready`` to ``u_rv_port.count[1]``       as at SS
func  SS     hold  +29.3      L1 even bank 0 ``rd_out[2]`` to              macro clock lead over the capturing flop
                              ``even_read_data[2]``
func  TT     hold  +23.0      ``u_rv_port.rv_data[29]`` to ``rv_data[31]`` scan path, repaired to the 15 ps margin
                              scan in
func  FF     hold  +11.4      ``g_l1_entry[2].entry[197]`` to              scan path, repaired to the 15 ps margin on
                              ``g_l1_entry[6].entry[203]`` scan in         the flow's extraction
shift SS     setup +735.0     ``u_config_sync.ctrl_hold`` to               1 ns maximum delay of the CTRL crossing
                              ``core_ctrl_refine``
shift TT     setup +827.6     as at SS                                     as at SS
shift FF     setup +874.4     as at SS                                     as at SS
shift SS     hold  +29.3      as in func at SS                             as in func at SS
shift TT     hold  +23.0      as in func at TT                             as in func at TT
shift FF     hold  +11.4      as in func at FF                             as in func at FF
===== ====== ===== ========== ============================================ ============================================

The row address paths through the new OR gates keep at least 265.8 ps of
setup slack at SS and 60.4 ps of hold slack at FF in the flow's extraction
(section 2).

6 Before and after
==================

The main figures are listed below against run r09, the closing run of
release 1.0.

========================================== ============== ==============
Figure                                     r09            r11
========================================== ============== ==============
Setup slack, worst mode and corner (ps)    +18.2          +17.9
Hold slack, worst mode and corner (ps)     +11.4          +11.4
Die area, goal 42,990 to 43,000 um2        42,995.5       42,995.5
Insertion delay, SS / FF (ps)              294.0 / 193.5  294.0 / 193.5
Clock skew across flops, SS / FF (ps)      23.8 / 19.7    23.8 / 19.7
Hold buffers, share of cell area           4.80%          4.80%
Standard cells, routed                     97,037         97,047
Logic cell area, routed (um2)              15,091.2       15,092.1
Wire length (um)                           630,780        630,810
Reference netlist, synthesis cells         80,034         82,756
Static drop VDD / VSS (estimate)           2.01% / 1.78%  2.01% / 1.78%
Power on the workload, TT (mW, estimate)   142.7          142.8
Mutants caught, all / control              29 of 30,      29 of 30,
                                           20 of 20       20 of 20
RTL check points on random cycles          1,188          1,186
Four-state bench (make eco1-bench)         fails          passes
========================================== ============== ==============

The reference netlist of r11 is the synthesis of the patched copy, against
which the ECO layout's netlist was proved. The layout itself carries the
netlist of release 1.0 with ten cells more.

7 DRC windows
=============

The DRC deck ran on 94 of the die's 468 windows in the sign-off run, and
4 windows hold a new cell or a new or removed wire of the ECO. Two more runs
of ``signoff run signoff/lovech_bpu_eco1.toml --only drc --seed N``, each
with its own ``--out``, drew seeds 2 and 3 on the same layout (``make eco1-drc-seeds``, about 48
minutes each at ``-j 4``) (its DEF is
byte for byte that of this run, and ``strmcmp`` found no difference in its
GDS). Their draws were seen before the deck ran, and seeds 4 to 8 were
stopped there because they added no window of the ECO. Both runs passed.
``eco/drc_windows.py`` gives the table below from the ECO's cell and net
lists, the DEF of release 1.0 and the windows of each run.

The die is divided into 26 x 18 windows of 9.645 x 9.525 um. The table lists each window that holds a cell or a wire of the ECO and the sign-off DRC runs whose draw included it (sign-off, seed-2, seed-3).

====== ========== =========== ================
Window Place (um) ECO objects Checked in
====== ========== =========== ================
2,8    19.3, 76.2 1           seed-2, seed-3
3,8    28.9, 76.2 16          sign-off, seed-2
3,9    28.9, 85.7 1           seed-3
10,8   96.5, 76.2 16          sign-off, seed-3
====== ========== =========== ================

Over the three draws the deck ran on 198 of the 468 windows. With seed 2
alone the table's script ends with exit code 1 and leaves windows 3,9 and
10,8 unchecked, as it must.

8 Not checked
=============

The following were not run or not shown in this run:

* The sign-off command runs the bench in Verilator, in two states, where
  the defect of release 1.0 does not show. The four-state runs are the
  project's own (``make eco1-bench``), on the RTL only, and no four-state
  run was made on the netlists.
* The top-level bench cannot fail with a low reset value of
  ``row_address``. The first row of ``u_interp_l0`` is row 0, and
  ``u_interp_l1`` starts with its whole window written, so a stale compare
  cannot issue a row early there. Only the case of ``interp`` alone, with a
  row offset of 3 or more, shows the hazard (``interp-reset-selftest``).
* The arrival check bound into ``interp`` runs in ``make eco1-bench`` and
  in the sign-off command's coverage runs. The mutant runs simulate a
  flattened copy that holds no ``interp``, so it has no part there.
* The four-state reset simulation (``make eco1-reset-sim``) also passes on
  release 1.0, since it watches only the control outputs at the ports with
  quiet inputs. The four-state bench is what fails on release 1.0.
* 1,186 of 55,604 compare points of the RTL check rest on 20,000 random
  cycles, the SRAMs are black boxes in DRC and LVS, and the deck ran on 198
  of 468 windows over the three draws.
* The repair step of the ECO stage did not run, as nothing missed. It was
  tried once outside this run on a planted miss (section 2).
* CI (``.ci/run`` from a fresh clone of 59f24ad, with an empty HOME) passed
  17 of 17 steps in 26 minutes while this run shared the machine, over the
  20 minutes that CI aims at.
