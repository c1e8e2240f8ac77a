==============================================
Run r12: release 1.1
==============================================

1 Run
=====

Run r12 is the release run of release 1.1. A clean checkout of commit
288f4d1 ran ``make gds eco1 eco1-checks`` on 8 threads in 8 minutes. The
final DEF, the routed and the synthesized netlists of release 1.0 and of
the ECO came out byte for byte as in run r11, and ``strmcmp`` found no
difference in the ECO's GDS. Commit 288f4d1 differs from 8d70b70, the
commit that r11 built, by the ECO stage's repair for a slack below zero,
which this layout does not reach, the make targets of the extra DRC draws,
``runs/signoff.csv`` and documents. ``signoff run
signoff/lovech_bpu_eco1.toml -j 4 --release`` then ran on that build in 86
minutes. CI (``.ci/run`` from a fresh clone with an empty HOME) passed at
2d33f2c, a documents-only commit after 288f4d1, 17 of 17 steps in 19
minutes. Release 1.1 is commit 288f4d1.

2 Result
========

The sign-off command passed every check with the release bars, with
nothing pending, and found the run's figures within 2% of
``runs/signoff.csv`` and the committed tables equal to the built ones:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 753 s
   PASS  slack        39 of 39 items passed, 1728 s
   PASS  drc          3 of 3 items passed, 5078 s
   PASS  mutants      2 of 2 items passed, 5125 s
           note: survivor 14 (all): .../lovech_bpu_eco1/rtl/pred_store.v:30:
           u_pred_store.rd_row[0] stuck at 1 in 'rd_valid & rd_row[0]', in the
           logic of u_pred_store.read_enable
           note: survivor 20 (all): .../lovech_bpu_eco1/rtl/clock_gate.v:23:
           'enable | test_enable' stuck at 1, in the logic of
           u_interp_l0.u_row_gate.enable_latched
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_block=96 synth_cells=82756 die_area_um2=42996
   cell_area_um2=15092 power_mw=142.75 setup_slack_ns=0.017901
   hold_slack_ns=0.01142
   SIGNOFF PASS lovech_bpu-eco1: 31 passed; not applicable: antenna, levels,
   faults

The figures equal those of r11, and the worst paths are those of the r11
record, section 5.

3 Not checked
=============

* At a release the mutant check counts the main bench alone, so survivors
  14 and 20 show as in run r10 (28 of 30, 93.3%, against the bar of 85%).
  The P0 read check of the second bench build catches survivor 14 outside a
  release, and ``make bench-units`` catches survivor 20.
* The four-state runs, the scan flush and the hand-off views are the
  project's own and were not repeated on this build. They ran on the same
  layout in run r11.
* The DRC deck ran on 94 of the die's 468 windows in this run. The windows
  of the ECO were checked in run r11 (record, section 7).
* The SRAMs are black boxes in DRC and LVS, asap7 has no LVS deck, and
  paths through the SRAMs, power and IR drop are estimates. 1,186 of 55,604
  compare points of the RTL check rest on random cycles.
