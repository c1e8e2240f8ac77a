==============================================
Run r10: release 1.0
==============================================

1 Run
=====

Run r10 ran ``signoff run signoff/lovech_bpu.toml -j 4 --release`` at commit
c83506d on the layout of the closing run r09, in 80 minutes. Commit c83506d
changes no flow input against ec2c9ca, the commit that r09 built: only the
own checks, the view scripts, the sign-off configuration's ``[[rebuilt]]``
tables and the documents. A clean checkout of c83506d, built by ``make gds``
on 8 threads, gave a final DEF, routed netlist and synthesized netlist
identical byte for byte to those of r09. CI (``.ci/run`` with an empty HOME)
passed at c83506d, 14 of 14 steps in 19 minutes. Release 1.0 is commit
c83506d.

2 Result
========

The sign-off command passed every check with the release bars, with
nothing pending, and found the run's figures within 2% of
``runs/signoff.csv`` and the committed tables equal to the built ones:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 810 s
   PASS  slack        39 of 39 items passed, 1146 s
   PASS  clocks       16 of 16 items passed, 3172 s
   PASS  drc          3 of 3 items passed, 4498 s
   PASS  mutants      2 of 2 items passed, 4509 s
           note: survivor 14 (all): rtl/pred_store.v:30: u_pred_store.rd_row[0]
           stuck at 1 in 'rd_valid & rd_row[0]'
           note: survivor 20 (all): rtl/clock_gate.v:23: 'enable | test_enable'
           stuck at 1, in the logic of u_interp_l0.u_row_gate.enable_latched
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_block=96 synth_cells=80034 die_area_um2=42996
   cell_area_um2=15091 power_mw=142.73 setup_slack_ns=0.018235
   hold_slack_ns=0.01142
   SIGNOFF PASS lovech_bpu: 30 passed; not applicable: frozen, antenna,
   levels, faults

The figures equal those of r09. The worst paths are those of the r09
record, section 3: setup is thinnest at ``rv_ready`` (+18.2 ps at SS) and
hold on the scan shift paths (+11.4 ps at FF).

3 Not checked
=============

* At a release the mutant check counts the main bench alone, so both r06
  survivors show again (28 of 30, 93.3%, against the bar of 85%). The P0
  read check of the second bench build catches survivor 14 outside a
  release, and ``make bench-units`` catches survivor 20.
* The SRAMs are black boxes in DRC and LVS, the DRC deck ran on 94 of the
  die's 468 windows, asap7 has no LVS deck, and paths through the SRAMs,
  power and IR drop are estimates.
* 1,188 of 55,604 compare points of the RTL check rest on random cycles.
* The sign-off run was not repeated on the clean checkout of c83506d. Its
  layout was compared with r09's instead.
