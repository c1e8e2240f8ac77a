=====================================================
Run r39: release run of release 4.0
=====================================================

``signoff run signoff/lovech_bpu.toml --release`` ran at commit 55f1ae5 on
the layout of run r38 (clean checkout) and passed with nothing pending:

.. code-block:: text

   SIGNOFF PASS lovech_bpu: 30 passed; not applicable: frozen, antenna, levels, faults

The derivative's release run (``signoff run signoff/lovech_bpu_deep.toml
--release``) was started at the same commit but stopped unfinished when
the working session ended, so it has no verdict. Its full run in r38 failed
on ``slack`` (hold on ``rv_ready``), which a release run cannot pass, so the
derivative is not released as signed off.

CI (``.ci/run``, empty HOME, clean checkout of 55f1ae5) passed 45 of 45
steps, 27 of the base and 18 of the derivative, side by side, in about 16
minutes while both release runs shared the machine.
