==============================================
Run r21: release 2.1
==============================================

1 Run
=====

Run r21 is the release run of release 2.1. A clean checkout of commit
a5d5f22, placed beside the locked copy of the specification's files, took
the build folder of run r20 and ran ``make gds checks``. The final DEF came
out byte for byte as in run r20, and the checks gave the same tables.
Commit a5d5f22 differs from 9dfbb8a, the commit that r20 built, only in
documents, run records, ``runs/signoff.csv`` and the power breakdown script
for the records (``flow/power_breakdown.py``). ``signoff run
signoff/lovech_bpu.toml -j 4 --release`` then ran on that build in 38
minutes. Release 2.1 is commit a5d5f22.

2 Result
========

The sign-off command passed every check with the release bars, with nothing
pending, found the run's figures within 2% of ``runs/signoff.csv``,
the committed tables equal to the built ones and the locked files equal to
the project's copies. Some lines of the report are given below.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 37 s
   PASS  slack        39 of 39 items passed, 712 s
   PASS  drc          3 of 3 items passed, 2194 s
   PASS  mutants      2 of 2 items passed, 2267 s
           note: survivor 14 (all): rtl/pred_store.v:30: u_pred_store.rd_row[0]
           stuck at 1 in 'rd_valid & rd_row[0]', in the logic of
           u_pred_store.read_enable
           note: survivor 20 (all): rtl/clock_gate.v:23: 'enable | test_enable'
           stuck at 1, in the logic of u_interp_l0.u_row_gate.enable_latched
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lovech_bpu: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the mutants are judged by the design's own bench alone, which
caught 28 of 30 (93.3%, the bar is 85%) and 20 of 20 in control logic.
Survivor 14, an extra P0 read, is caught by the P0 read check of the second
bench, which a release does not count. Survivor 20 is the row register gate
held open, which the project's gate check catches. Both are listed in the
README. Coverage by the own bench alone was 831 of 831 lines and 400 of 400
branches. The goals gave logic power 27.272 mW (estimate, at most 28.05)
and cell area 14,510 um2 with the spare cells (at most 14,640).

3 Not run
=========

The DRC deck ran on the same 94 of 468 windows as the sign-off run of run
r20. The three further draws of ``make drc-seeds`` ran in run r20 on the
same GDS and were not repeated. The spare check, the hold comparison, the
scan flush, the four-state runs and the views are the project's own and ran
in run r20, and only ``make checks`` ran again here.
