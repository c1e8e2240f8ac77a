=====================================================
Run r33: both levels from a clean checkout
=====================================================

Run r33 built commit e09e293 from a clean checkout with ``build/`` empty.
``make signoff`` ran the base's 17 steps, and ``make LEVEL=lovech_bpu_deep
signoff-level`` ran the derivative's in a second clean checkout of the same
commit, side by side, since the derivative's part of ``make signoff``
would only repeat it. The derivative's layout is built there from the
outline and bands fixed at its RTL freeze.

The results are given below.

========================================= ========================= =========================
Figure                                    Base                      Derivative
========================================= ========================= =========================
Final DEF                                 byte for byte run r28's   byte for byte run r31's
Sign-off                                  ``SIGNOFF PASS``, 30      ``SIGNOFF FAIL``, 28
                                          checks                    passed, ``slack`` and
                                                                    ``record`` failed
Steps of the level                        17 of 17 passed           ``checks`` and
                                                                    ``signoff-full`` failed,
                                                                    the other 5 passed
========================================= ========================= =========================

The base's sign-off line was:

.. code-block:: text

   SIGNOFF PASS lovech_bpu: 30 passed; not applicable: frozen, antenna, levels, faults

The derivative's failures are those of run r31, with the same figures
(setup at SS -28.3 ps on ``rv_ready``, 34 failing ends). Its ``rebuilt``
check now passes, since the committed tables of r31 equal the rebuilt
ones. The base's figures are those of run r28, whose layout it rebuilds, so
``record`` passes without a new record.
