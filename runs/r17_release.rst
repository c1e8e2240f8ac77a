==============================================
Run r17: release 2.0
==============================================

1 Run
=====

Run r17 is the release run of release 2.0. A clean checkout of commit
b0a6a98, placed beside the locked copy of the specification's files, took
the build folder of run r16 and ran ``make gds checks``. The final DEF came
out byte for byte as in run r16, and the checks gave the same tables.
Commit b0a6a98 differs from 1342812, the commit that r16 built, only in
documents, run records, ``runs/signoff.csv`` and two scripts that make
tables for the records (``flow/slack_summary.py`` and
``flow/checks/lef_pins.py``). ``signoff run signoff/lovech_bpu.toml -j 4
--release`` then ran on that build in 38 minutes. Release 2.0 is commit
b0a6a98.

2 Result
========

The sign-off command passed every check with the release bars, with nothing
pending, found the run's figures within 2% of ``runs/signoff.csv``, the
committed tables equal to the built ones and the locked files equal to the
project's copies. Some lines of the report are given below.

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 821 s
   PASS  slack        39 of 39 items passed, 883 s
   PASS  drc          3 of 3 items passed, 2218 s
   PASS  mutants      2 of 2 items passed, 2256 s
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
branches. The goals gave logic power 27.252 mW (estimate, at most 28.05)
and cell area 14,154 um2 (at most 14,640).

3 Not run
=========

The DRC deck ran on the same 94 of 468 windows as in run r16. The LEF pin
comparison of the integration notes (section 1.5) was made once by hand
with ``flow/checks/lef_pins.py`` against the abstract of release 1.1 rebuilt
from 288f4d1. The script was seen to fail on a copy of the abstract with
``smp_valid`` moved by 0.048 um, and on a missing file, and is not part of
``make signoff``.
