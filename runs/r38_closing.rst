=====================================================
Run r38: closing run of release 4.0
=====================================================

Run r38 built commit 8b80542 from two clean checkouts with ``build/``
empty, side by side: ``make signoff-level SIGNOFF_FLAGS=--record`` for the
base and ``make LEVEL=lovech_bpu_deep signoff-level SIGNOFF_FLAGS=--record``
for the derivative, which are the two halves of ``make signoff
SIGNOFF_FLAGS=--record``. CI (``.ci/run``, empty HOME, a third clean
checkout of the same commit) ran beside them and passed all 45 steps, 27
of the base and 18 of the derivative, in 16 min 11 s with both levels side
by side, while the two sign-off runs shared the machine.

1 Results
=========

========================================= ========================= =========================
Figure                                    Base ``lovech_bpu``       Derivative ``lovech_bpu_deep``
========================================= ========================= =========================
Sign-off                                  ``SIGNOFF PASS``, 29      ``SIGNOFF FAIL``, 27
                                          checks                    passed, ``slack`` and
                                                                    ``rebuilt`` failed
Steps of the level                        17 of 17 passed           ``checks`` and
                                                                    ``signoff-full`` failed,
                                                                    the other 11 passed
Final DEF and netlist                     byte for byte run r28's   the layout of run r36,
                                                                    with the module renamed
Setup func SS / TT / FF (ps)              +16.3 / +55.6 / +75.1     +17.8 / +54.6 / +74.5
Setup shift SS / TT / FF (ps)             +621.2 / +695.2 / +733.6  +534.6 / +636.8 / +690.8
Hold func and shift SS / TT / FF (ps)     +16.8 / +5.4 / +3.4       -8.3 / -11.7 / -9.8
Refined-vector window (ps)                +19.7                     +8.1
Logic power (estimate)                    33.62 mW                  34.65 mW (goal 37.0)
Logic cell area                           15,615.0 um2              15,937.7 um2 (goal 16,900)
IR drop VDD / VSS (estimate)              2.12% / 2.02%             2.12% / 2.47%
Insertion at SS / FF                      297.8 / 190.4 ps          333.0 / 219.9 ps
Skew at SS / FF                           46.6 / 28.5 ps            37.9 / 30.0 ps
Hold buffers                              1,424 (0.81%)             2,277 (1.19%)
Hold buffers on SRAM read paths           3                         397
SRAM taps within 65 +/- 10 ps             1 of 17 (16 listed)       15 of 17 (2 listed)
========================================= ========================= =========================

The base's sign-off line:

.. code-block:: text

   SIGNOFF PASS lovech_bpu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The derivative's:

.. code-block:: text

   fail hold/func/SS: -0.008294 ns (at least 0), rv_ready to u_rv_port.rv_valid$_SDFF_PP0_/D; 1 of 38062 endpoints miss
   fail hold/func/TT: -0.011667 ns (at least 0), rv_ready to u_rv_port.rv_valid$_SDFF_PP0_/D; 1 of 38062 endpoints miss
   fail hold/func/FF: -0.00977 ns (at least 0), rv_ready to u_rv_port.rv_valid$_SDFF_PP0_/D; 1 of 38062 endpoints miss
   FAIL  rebuilt      0 of 3 items passed
   SIGNOFF FAIL lovech_bpu_deep (not signed off): 27 passed; failed: slack, rebuilt; not applicable: frozen, antenna, levels, faults, record

and of its ``make checks``:

.. code-block:: text

   FAIL insertion goal core_clk slow: 333.0 ps (goal 320)
   MISS tap lead u_pred_store.g_bank\[0\].u_bank.u_macro: 53.2 ps (aim 65 +/- 10), listed miss
   MISS tap lead u_pred_store.g_bank\[1\].u_bank.u_macro: 43.8 ps (aim 65 +/- 10), listed miss

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``); the
base's equal those of run r28, so its lines are unchanged.

2 Diagnosis
===========

The derivative's layout is that of run r36: the same failing end, with
the same slacks, and the same own-check figures. ``rebuilt`` failed because
the committed tables were still those of run r31; the tables of this
layout are now ``r38_macro_clocks.rst``, ``r38_hold_paths.rst`` and
``r38_spare_groups.rst``, named under ``[[rebuilt]]``. The window table is
``r38_port_window.rst``.

The hold miss on ``rv_ready`` is what three attempts left (record of runs
r34 to r37). The insertion miss came with this pass's tree changes (r31:
312.4 ps); its cause was not traced. The earlier macro taps (15 of 17
within the aim, against 5 of 17 in r31) cost the SRAM read paths 397 hold
buffers, against 18 in run r31; the worst hold slack out of a macro is +6.4 ps
at SS and +78.1 ps at FF (``make checks``).

3 The layout
============

.. image:: r38_deep_release.png
