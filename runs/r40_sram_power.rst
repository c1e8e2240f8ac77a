=====================================================
Run r40: the base at its SRAM powers for 1.2 GHz
=====================================================

The locked limits of the base now give each SRAM its power at the block's
own clock of 1.2 GHz, the requirements' 1.0 GHz figures scaled by 1.2:
3.6 mW for a ``fakeram7_128x64``, 6.0 mW for a ``fakeregfile_128x64`` and
7.2 mW for the ``fakeram7_64x256``, 69.6 mW for the 17 together in place
of 58 mW. The IR check of runs r27 to r39 took the 1.0 GHz figures. The
derivative's limits already took its figures at 1.2 GHz.

Run r40 built commit 4e65c54, which holds the new limits and nothing else,
from a clean checkout with ``build/`` empty: ``make signoff-level
SIGNOFF_FLAGS=--record``. Its final DEF (md5 398c6d88...) and synthesized
netlist (md5 cb3e61ab...) are byte for byte those of run r28, so the
layout is release 3.0's, as in README's picture.

Run r40d built commit 1d5966c, at which the derivative's ``make ci`` and
``make signoff`` run the unit checks and the interpolator reset case as the
base's do, the same way: ``make LEVEL=lovech_bpu_deep signoff-level
SIGNOFF_FLAGS=--record``. CI (``.ci/run`` with an empty HOME, clean
checkout of 31cf6f8) ran beside both and passed 49 of 49 steps, 27 of the
base and 22 of the derivative, in about 11 minutes.

1 Base
======

Every step of the level passed (17 of 17), and the sign-off run ended:

.. code-block:: text

   PASS drop/VDD: 2.303 % (at most 3), 16.1 mV at u_pred_store.g_bank[0].u_bank.u_macro (213.16, 55.296)
   PASS drop/VSS: 2.1891 % (at most 3), 15.3 mV at u_pred_store.g_bank[1].u_bank.u_macro (213.16, 90.816)
   SIGNOFF PASS lovech_bpu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures that moved are given below, against run r38 on the same
layout. The drops rest on the SRAMs' fixed figures and are estimates. The
top's share is what remains of the 3% limit (21.0 mV at 0.70 V) at the
block's M9 pins.

================================ ================ ================
Figure                           r38              r40
================================ ================ ================
Power on the workload at TT      155.42 mW        167.02 mW
SRAM power                       121.80 mW        133.40 mW
Logic power                      33.62 mW         33.62 mW
Static drop, VDD                 14.9 mV, 2.12%   16.1 mV, 2.30%
Static drop, VSS                 14.1 mV, 2.02%   15.3 mV, 2.19%
Top's share, VDD / VSS           0.88% / 0.98%    0.70% / 0.81%
================================ ================ ================

The worst drop of each rail stays at the P0 register files in the east
column. Slack, clock, area and every other figure equal those of run r28.
The command wrote ``power_mw`` (167.022) into ``runs/signoff.csv``. It
does not record its IR figures: ``report.json`` marks ``ir_drop_pct`` and
``ir_drop_mv`` as not recorded, so they stand in this record and in the
integration notes, section 4.3.

2 Derivative
============

The four targets passed in CI (``bench-units``,
``bench-units-four-state``, ``interp-reset`` and
``interp-reset-verilator``) and the two in sign-off:

.. code-block:: text

   signoff lovech_bpu_deep step bench-units-four-state: passed in 2 s
   signoff lovech_bpu_deep step interp-reset: passed in 1 s
   SIGNOFF FAIL lovech_bpu_deep (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

The layout is that of run r38, and the 18 recorded figures equal its own.
``rebuilt`` now passes on the tables of run r38. ``slack`` fails on hold
into ``u_rv_port.rv_valid`` from ``rv_ready`` alone, by 8.3, 11.7 and 9.8
ps at SS, TT and FF, and ``make checks`` on the insertion aim (333.0 ps
against 320), as in run r38.

3 Runs r41 and r41d
===================

Run r41 is a release run of the base (``signoff run
signoff/lovech_bpu.toml --release``) on the build of run r40, with the
``runs/signoff.csv`` that run r40 recorded and the derivative's rows in
``signoff/pending``. The record check passed on the new power, and the
derivative's rows do not touch the base:

.. code-block:: text

   SIGNOFF PASS lovech_bpu: 30 passed; not applicable: frozen, antenna, levels, faults

Run r41d is ``make LEVEL=lovech_bpu_deep signoff-level`` at commit 93bdaca
on the build of run r40d, after the RTL comments of 31cf6f8. Synthesis ran
again and gave the same netlist (md5 1099f1fb...), so every later stage
was kept and the final DEF is r40d's (md5 dd945118...). With the two misses
in ``signoff/pending`` the run ends open, not signed off, and 14 of its 15
steps pass; ``checks`` fails on the insertion aim:

.. code-block:: text

   FAIL insertion goal core_clk slow: 333.0 ps (goal 320)
   OPEN  slack        33 of 39 items passed, 917 s
   SIGNOFF OPEN lovech_bpu_deep (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, levels, faults
   signoff lovech_bpu_deep: 14 passed, 1 failed

CI (``.ci/run`` with an empty HOME, clean checkout of 75640ad, which holds
``signoff/pending``) passed 49 of 49 steps, 27 of the base and 22 of the
derivative.

4 Not run
=========

No release run was made at a commit of its own, and the derivative had
none. DRC ran on the sign-off draw's windows only, as in every run.
