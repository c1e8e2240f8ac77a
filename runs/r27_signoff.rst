==================================================
Run r27: sign-off run with the port and tree fixes
==================================================

1 Run
=====

Run r27 is the second layout of release 3.0. ``make signoff`` built commit
5148f2d from a fresh clone with an empty build folder, with the gate stages
loaded from the second synchronizer stage, the shallower tree, and the port
taps aimed 35 ps ahead of the mean with an SDFHx4 capture register for
``rv_ready``. The tree stage tapped both registers directly:

.. code-block:: text

   port tap u_rv_port.rv_valid$_SDFF_PP0_ from clknet_leaf_110_core_clk to clknet_5_1__f_core_clk
       directly, lead 36.0 ps on a mean of 278.8 at SS
   port tap u_core_reset_sync.g_gate.gate_stage\[3\]$_DFF_PN0_ from clknet_leaf_110_core_clk to
       clknet_5_1__f_core_clk directly, lead 35.5 ps on a mean of 278.8 at SS

The sign-off run at ``-j 4`` took 37 minutes and gave:

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF FAIL lovech_bpu (not signed off): 28 passed; failed: rebuilt, record

Only ``rebuilt`` and ``record`` failed, as they must at this commit, whose
committed tables and record are those of release 2.2.

2 Figures
=========

The figures are given below against runs r23 (release 2.2) and r26. Power
rests on the abstract SRAM models and is an estimate.

============================================ ============== ============== ==============
Figure                                       r23 (2.2)      r26            r27
============================================ ============== ============== ==============
Setup, func SS / TT / FF (ps)                +20.8 / 115.1  +9.1 / 51.3    +16.3 / 55.6
                                             / 161.5        / 72.6         / 75.1
Setup, shift SS / TT / FF (ps)               +763.8 / 846.1 +611.9 / 689.0 +621.1 / 695.2
                                             / 889.7        / 728.7        / 733.5
Hold, SS / TT / FF, both modes (ps)          +11.9 / 12.9   +9.1 / 2.9     +16.8 / 5.4
                                             / 3.1          / -0.6         / 3.4
Ends within 5 ps, func and shift at FF       11 / 12        1 / 1 (< 0)    1 / 1
Largest port register offset                 24.7 ps        42.0 ps        34.7 ps
Synthesized cells / placed cells             75,566 /       84,645 /       85,004 /
                                             86,431         96,627         96,356
Registers                                    17,954         18,006         18,006
Logic cell area, spares included (um2)       14,510.5       15,599.7       15,615.0
Logic power (estimate, mW)                   27.27          33.43          33.62
Skew, sign-off (ps)                          49.0           53.9           45.6
Insertion SS / FF (ps, own check)            339.2 / 218.4  324.3 / 204.0  297.8 / 190.4
Hold buffers, share without spares           2,676, 1.66%   1,486, 0.86%   1,424, 0.81%
Hold buffers on the SRAM read paths          1,093          176            3
IR drop                                      1.92%          2.12%          2.12%
Mutants caught                               29 of 30       29 of 30       29 of 30
============================================ ============== ============== ==============

The one end within 5 ps is ``rv_ready`` into ``u_rv_port.rv_valid``: hold
+3.4 ps at FF with setup +16.3 ps at SS. Every other end has 7.7 ps of hold
or more at FF, and the next setup end is ``smp_ready`` at +21.2 ps.

3 Reading
=========

* **The port.** Taking the capture register from 42.0 to 34.7 ps ahead of
  the mean in sign-off cost setup 6 ps less than it gave, since the shallower
  tree also took 24 ps out of the mean (288.8 to 265.4 ps at SS), and the
  SDFHx4 gave back the hold that the smaller lead took. The port now meets
  both checks with the clock check's 41.7 ps limit 7 ps away.
* **The tree.** Clusters of 48 sinks and buffers up to 120 um apart took
  insertion at SS from 324.3 to 297.8 ps, within the 320 ps goal.
* **The SRAM taps.** All but one tap now leads by 30 to 51 ps at the tree
  stage, short of the 65 +/- 10 ps aim, since the setup repair after the
  tree takes the launching flops of the macros' inputs earlier and no tap
  comes earlier than the roots at the trunk's end. The read paths kept 3
  hold buffers, and the SRAM inputs' hold is +13 to +89 ps at FF
  (``runs/r27_macro_clocks.rst``). The 16 taps are listed misses of ``make
  checks``.

4 Own checks and steps
======================

``make checks`` passed skew, insertion and its goal, the hold-buffer share
and its goal, the logic area goal, SLVT (none), the macro clock table and
the spare checks, and failed the tap lead goal on 16 macros, which commit
645f829 lists as misses. The reset simulation's selftest failed at the
later commit 2e1187c in CI: the gate stages, one edge later, hide a
``smp_valid`` without reset from the ports, and commit 19fcae0 keeps that
fault as a listed miss and adds one that the run shows. The tables that
``make checks`` made here are committed as ``runs/r27_macro_clocks.rst``,
``runs/r27_hold_paths.rst`` and ``runs/r27_spare_groups.rst``.

The layout is that of run r26's floorplan and macros.

Not run: further DRC draws.
