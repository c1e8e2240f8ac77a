==============================================
Run r28: closing run of release 3.0
==============================================

1 Run
=====

Run r28 is the closing run of release 3.0. ``make signoff
SIGNOFF_FLAGS=--record`` built commit 19fcae0 from a fresh clone with an
empty build folder, in 9 minutes to the GDS, while a CI run shared the
machine for its first part. The final DEF is byte for byte that of run r27,
whose tables the commit carries. The sign-off run on
``signoff/lovech_bpu.toml`` at ``-j 4`` took 36 minutes and gave:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lovech_bpu: 29 passed; not applicable: frozen, antenna, levels, faults, record

All 16 steps of ``make signoff`` passed: the checks' self-test, the own
checks (with the 16 listed tap lead misses), the sign-off run, the hold
comparison, the scan flush and its self-test, the reset runs and their
self-test (with the listed ``smp_valid`` miss), the power-up runs with their
self-test and random starts, the four-state benches, the interpolator's reset
case, and the views with their self-test. ``make lef-check``, added after
commit 19fcae0, was run on this build's abstract by hand and passed.

2 Figures
=========

The figures are given below against run r23, the closing run of release
2.2. Power rests on the abstract SRAM models and is an estimate.

============================================ ================== ==================
Figure                                       r23 (2.2, 1.0 GHz) r28 (3.0, 833 ps)
============================================ ================== ==================
Setup, func SS / TT / FF (ps)                +20.8 / 115.1 /    +16.3 / 55.6 /
                                             161.5              75.1
Setup, shift SS / TT / FF (ps)               +763.8 / 846.1 /   +621.1 / 695.2 /
                                             889.7              733.5
Hold, SS / TT / FF, both modes (ps)          +11.9 / 12.9 /     +16.8 / 5.4 / 3.4
                                             3.1
Ends within 5 ps at FF, func / shift         11 / 12            1 / 1
Worst inner setup at SS (ps)                 about +18          +23.5 (E2)
Synthesized cells / placed cells             75,727 / 86,431    85,004 / 96,356
Registers                                    17,954             18,006
Logic cell area, spares included (um2)       14,510.5           15,615.0
Logic power / total power (mW)               27.27 / 138.85     33.62 / 155.42
Skew SS / FF (ps, own check)                 49.3 / 31.2        46.6 / 28.5
Insertion SS / FF (ps, own check)            339.2 / 218.4      297.8 / 190.4
SRAM tap leads at the tree stage (ps)        43 to 87           30 to 56
Setup repair buffers                         5,754              8,179
Hold buffers, share without spares           2,676, 1.66%       1,424, 0.81%
Hold buffers on inputs / SRAM read paths /   1,557 / 1,093 /    1,393 / 3 / 28
scan shift                                   --                 
IR drop VDD / VSS                            1.92 / 1.83%       2.12 / 2.02%
DRC windows checked, of 468                  94 in the run      94 in the run
Mutants caught, all / control                29 of 30,          29 of 30,
                                             20 of 20           20 of 20
============================================ ================== ==================

What each change gained, from the runs of release 3.0:

* The refined-vector port, loaded only while empty, took ``rv_ready`` from
  41 loads to one: its ends went from -74.0 ps placed and -24.2 ps repaired
  (run r25) to +16.3 ps setup and +3.4 ps hold in sign-off.
* The port tap and the SDFHx4 capture register made setup and hold meet
  together: at 42.0 ps ahead of the mean hold missed by 0.6 ps (run r26),
  at 34.7 ps with the SDFHx4 it met by 3.4 ps.
* The gate stages, one for each gated output, leave the gated outputs
  +54.4 ps and more at SS (``rv_valid``, whose stage hangs on the port
  tap), where ``stages[1]`` with the reset tree had missed by 5.5 ps placed
  (run r25).
* The E5 keys and E6 select took E5 and E6 out of the failing classes: E6
  was the worst placed end of run r25 (-99.0 ps), and neither class was
  within 60 ps of the placement of run r26.
* The per-lane phase registers took the interpolator phase ends from -32.4
  ps placed (run r25) to +15.4 ps and more (run r26).
* The setup repair after placement left the placement of run r26 with no
  failing end (worst +9.5 ps), within the 5% of the period that placed
  timing had to reach.
* The spare groups after the tree and the shallower tree took the SRAM
  read paths' hold buffers from 1,093 to 3 and insertion from 339.2 to
  297.8 ps.

The setup repair buffers are counted by ``flow/power_breakdown.py`` from
the power check's instance table, as in run r20. They draw 3.20 mW of the
33.62 mW of logic power, the flip-flops 14.35 mW and the clock tree 5.37 mW.

3 Open
======

The 16 SRAM taps short of the 65 +/- 10 ps aim are listed misses of ``make
checks``, and ``rv_ready``'s hold of 3.4 ps at FF is the one end within 5
ps (README, section 5). DRC ran on the sign-off command's own draw of 94
windows, and no further draws were made.
