==============================================
Run r26: first sign-off run at 833 ps
==============================================

1 Run
=====

Run r26 is the first layout of the release 3.0 RTL and its first whole
sign-off run. ``make signoff`` built commit 6a60bdc from a fresh clone with
an empty build folder: synthesis at 833 ps, the released floorplan, the scan
swap and stitching, placement with its new setup repair, the tree with the
port taps, the spare groups after the tree, routing, the ECO stage and the
GDS, in 8 minutes. The sign-off run on ``signoff/lovech_bpu.toml`` at ``-j
4`` took 37 minutes and gave:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
   FAIL  slack        37 of 39 items passed
           fail hold/func/FF: -0.00062 ns (at least 0), rv_ready to u_rv_port.rv_valid$_SDFF_PP0_/D
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.041983 ns (at most 0.04165), u_rv_port.rv_valid$_SDFF_PP0_/CLK
   PASS  goals        6 of 6 items passed
   SIGNOFF FAIL lovech_bpu (not signed off): 25 passed; failed: crossings, slack, clocks, rebuilt, record

Every other check passed: lock, design, size, structure, placement, bench
(96 cycles a block), grid, LVS, coverage, equivalence, parasitics,
electrical, corners, macros, rtl, power, IR drop, routing, exceptions, sdc,
constrained, gate-level simulation, DRC and mutants (29 of 30, 20 of 20 in
control logic). ``rebuilt`` and ``record`` failed as they must on a new
layout, since the committed tables and ``runs/signoff.csv`` are those of
release 2.2. Of the steps of ``make signoff``, ``checks`` failed (section
4) and the others passed.

2 Figures
=========

The figures are given below against run r23, the closing run of release
2.2 at 1.0 GHz. Power rests on the abstract SRAM models and is an estimate.

============================================ ================== ==================
Figure                                       r23 (2.2, 1.0 GHz) r26 (833 ps)
============================================ ================== ==================
Setup, func SS / TT / FF (ps)                +20.8 / 115.1 /    +9.1 / 51.3 /
                                             161.5              72.6
Setup, shift SS / TT / FF (ps)               +763.8 / 846.1 /   +611.9 / 689.0 /
                                             889.7              728.7
Hold, func SS / TT / FF (ps)                 +11.9 / 12.9 /     +9.1 / 2.9 /
                                             3.1                -0.6
Worst inner setup at SS (ps)                 about +18          +23.5 (E2)
Synthesized cells / placed cells             75,566 / 86,431    84,645 / 96,627
Registers                                    17,954             18,006
Logic cell area, spares included (um2)       14,510.5           15,599.7
Logic power (estimate, mW)                   27.27              33.43
Macro power (estimate, mW)                   111.58             121.81
Skew SS / FF (ps, own check)                 49.3 / 31.2        54.5 / 33.3
Insertion SS / FF (ps, own check)            339.2 / 218.4      324.3 / 204.0
Hold buffers, share without spares           2,676, 1.66%       1,486, 0.86%
IR drop                                      1.92%              2.12%
Wire length (um)                             649,860            694,923
============================================ ================== ==================

The placement of r26, after its setup repair, has no failing end (``make
path-table``): the worst placed end is +9.5 ps, E2 to E3 of the matcher,
with 1,319 ends within 60 ps. 780 of them are E2 ends, the class that
decides the inner timing, as it did at 1.0 GHz. E5 and E6, which missed in
the trial, are not among them.

3 Faults and fixes
==================

* **crossings.** The gate stages loaded from the reset synchronizer's first
  stage, and sign-off requires the first stage to feed the second alone.
  Commit 97f5434 loads them from the second stage. Each gate then opens one
  edge after ``rst_n_out``, while the gated registers are still 0, so the
  ports keep the release sequence.
* **slack and clocks, the refined-vector port.** The tree stage clocked
  ``u_rv_port.rv_valid`` from the net nearest 30 ps ahead of the mean,
  which gave 40.5 ps there and 42.0 ps in sign-off, over the 41.7 ps that
  sign-off allows a port register. With that lead, setup at SS met by 9.1 ps
  and hold at FF missed by 0.6 ps: the reference register at 167.2 ps
  early, the capture register at 168.4 ps late, and 15.2 ps of path (the
  port buffer and one AOI21) against 16.0 needed. Commit 5148f2d aims the
  tap 35 ps ahead within 3 ps, measures each candidate net, gives the
  register a buffer of its own where no net comes near enough, and makes
  the capture register an SDFHx4, whose hold time at FF is about 4 ps
  shorter than the SDFHx1's.

4 Own checks
============

``make checks`` passed skew, the hold-buffer share (0.86%, goal 2.0%), the
logic area goal, SLVT (none), the macro clock table and the spare checks,
and failed two goals of release 3.0:

.. code-block:: text

   FAIL insertion goal core_clk slow: 324.3 ps (goal 320)
   FAIL tap lead u_window_store.g_l1_bank\[0\].u_odd_bank.u_macro: 88.2 ps (aim 65 +/- 10)

Four SRAM taps led by 78 to 88 ps at the tree stage. Commit 7ed9481 builds
the tree with sink clusters of up to 48 and buffers up to 120 um apart,
which on the same placement took the latest flop from 337 to 312 ps at the
tree stage. The SRAM read paths took 176 hold buffers, against 1,093 in
release 2.1 and 9 in release 2.0.

5 Picture
=========

``runs/r26_first_signoff.png`` is the routed layout, with the floorplan and
macros of release 2.2.

Not run: the hand-off views were built by ``make signoff`` after the
sign-off run, and DRC ran on the sign-off command's own draw of windows
only.
