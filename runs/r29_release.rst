==============================================
Run r29: release run of release 3.0
==============================================

Run r29 ran ``signoff run signoff/lovech_bpu.toml --release -j 4`` at
commit 10561d3, which carries the documents of release 3.0, on the build of
run r28 in a folder of its own. Between 19fcae0 and 10561d3 only documents,
``runs/signoff.csv`` and the ``lef-check`` make target changed, none of
which the flow's stages read, so the build of run r28 is that of 10561d3.
The run took 37 minutes and gave:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lovech_bpu: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's figures with those that run r28 wrote
to ``runs/signoff.csv``, and all 19 lay within their bounds. Nothing was
pending. CI passed at the same commit, 27 of 27 steps in 10 minutes from a
clean clone while this run shared the machine.
