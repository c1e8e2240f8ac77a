==============================================
Run r24: release run of release 2.2
==============================================

Run r24 ran ``signoff run signoff/lovech_bpu_eco2.toml --release -j 4`` at
commit 2dac314, which carries the documents of release 2.2, on the build of
run r23 in a folder of its own. Between 6379d7c and 2dac314 only documents
and ``runs/signoff.csv`` changed, none of which the patched copy, its
synthesis or the fixed layout reads, so the build of run r23 is that of
2dac314. The run took 39 minutes and gave:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lovech_bpu-eco2: 31 passed; not applicable: antenna, levels, faults

A first attempt, run r24a, stopped after 14 minutes with ``SIGNOFF FAIL``,
because the disk that holds the build folders filled up while it ran, with
the window lists of the DRC draws of run r22, old layout snapshots and two
CI builds on it.
Its power, IR-drop and timing checks could not write their files:

.. code-block:: text

   ERROR power        0 of 1 items passed, 830 s
           error run: the bench does not build: %Error: Can't write file: ...
   ERROR parasitics   0 of 1 items passed, 834 s
           error run: openroad exited with 1: no output; ...

The checks that had run by then had passed. The old build folders were
removed, and run r24 started again from an empty output folder.

The release bars count coverage and mutants by the design's own bench
alone. The mutant check caught 28 of 30 (93.3%) and 20 of 20 in control
logic. Survivor 20, the clock gate of the list 0 row register held open, and
survivor 14, a read enable of the prediction store, are those of release
2.1, where the unit checks of the second bench build catch the first and the
P0 read check the second. Nothing was pending.
