==============================================
Run r23: closing run of release 2.2
==============================================

1 Run
=====

Run r23 is the closing run of release 2.2. ``make signoff
SIGNOFF_FLAGS=--record`` built commit 6379d7c from a fresh clone with an
empty build folder. It rebuilt release 2.1, whose ``final.def``, ``final.v``
and ``synth.v`` matched the hashes of run r20 (``make base-check``), made
the patched copy and its synthesis, ran the fix stage and streamed the GDS.
The fixed layout's ``final.def`` and ``final.v`` are byte for byte those of
run r22. The sign-off run on ``signoff/lovech_bpu_eco2.toml`` at ``-j 4``
took 41 minutes while a CI run shared the machine for its first part, and
gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS lovech_bpu-eco2: 30 passed; not applicable: antenna, levels, faults, record

The record was written to ``runs/signoff.csv`` by the run, and all 16 steps
of ``make signoff`` passed, in 64 minutes in all: the checks' self-test, the fix's own
checks, the hold comparison, the scan flush and its self-test, the power-up
runs with their self-test and random starts, the reset runs, the four-state
benches, the views with their self-test, and both LEF comparisons.

2 Figures
=========

The figures of the fixed layout are given below against run r20, the
closing run of release 2.1. Power rests on the abstract SRAM models and is
an estimate.

============================================ ================== ==================
Figure                                       r20 (release 2.1)  r23 (release 2.2)
============================================ ================== ==================
Cells added, removed, moved, resized         --                 0, 0, 0, 0
Nets rerouted (goal at most 34)              --                 34
Spares used                                  none               2 SDFH, 9 gates in
                                                                spare_g85 and
                                                                spare_g05
Logic power / total power                    27.27 / 138.85 mW  27.27 / 138.85 mW
Setup, func SS / TT / FF                     +20.8 / 115.1 /    +20.8 / 115.1 /
                                             163.2 ps           161.5 ps
Setup, shift SS / TT / FF                    +764.6 / 846.5 /   +763.8 / 846.1 /
                                             890.0 ps           889.7 ps
Hold, SS / TT / FF, both modes               +11.9 / 13.3 /     +11.9 / 12.9 /
                                             4.8 ps             3.1 ps
Hold ends under 5 ps at FF, func / shift     1 / 1              11 / 12
Skew SS / FF                                 49.3 / 31.2 ps     49.3 / 31.2 ps
Insertion SS / FF                            339.2 / 218.4 ps   339.2 / 218.4 ps
Logic cell area, spares included             14,510.5 um2       14,510.5 um2
Hold buffers, share without spares           2,676, 1.66%       2,676, 1.66%
IR drop VDD / VSS                            1.92 / 1.83%       1.92 / 1.83%
Registers                                    17,952             17,954
DRC windows checked, of 468                  246                256 (sign-off and
                                                                seeds 30, 31, 42,
                                                                52, run r22)
DRC windows of the changed wires checked     --                 7 of 11
Mutants caught                               29 of 30           29 of 30
============================================ ================== ==================

The thinner hold at FF and the ten more ends under 5 ps are all input ports,
whose budgets moved with their reference register, as the record of run r22
gives (section 4). The DRC draws ran on the layout of run r22, which is the
same as this one.

3 Hold comparison
=================

``make eco2-hold-gap`` compared the flow's hold slack at FF with the
sign-off run's, end by end. No end that the flow put above its 8 ps margin
failed in sign-off, and the largest gap stayed under the margin.

===== ===== ======== ========== ========== ================ ======================================================== ========= ============= ======
Mode  Ends  Compared Worst (ps) Under 5 ps Largest gap (ps) At end                                                   Flow (ps) Sign-off (ps) Missed
===== ===== ======== ========== ========== ================ ======================================================== ========= ============= ======
func  37511 27456    3.1        11         7.5              u_fetch_ctrl.port_valid$_SDFF_PP0_/D                     16.3      8.7           0
shift 37543 27471    3.1        12         7.6              u_matcher.g_cost_dy[4].g_cost_dx[4].total[12]$_DFF_P_/SI 19.6      12.1          0
===== ===== ======== ========== ========== ================ ======================================================== ========= ============= ======

4 Clock tree of release 2.1
===========================

Releases 2.0 and 2.1 share their placement up to scan stitching, because
the ``3_2_scan_stitch.odb`` files of runs r16 and r20 are equal byte for
byte. The spare stage and the incremental placement around its fixed cells
then leave the flip-flops of r20 1.2 um on average from their places in r16
(8.1 um at the 99th percentile, ``3_place.odb`` of both). The tree built on
that placement has about the same buffers, depth, leaf nets and wire as
r16's, and the spare cells neither crowded nor moved its buffers, but its
top is slower. The root stands 10.5 um west and 4.3 um south of r16's and
splits into five branches on smaller buffers, where r16 had three BUFx16f.
Timed on each ``final.odb`` with the SPEF of the checks, the mean
flip-flop's clock leaves its level-2 buffer 17.2 ps later at SS, and the
rest of its path is 4.5 ps shorter. The specification (section 6.5) names
the matcher's gated cost registers as the cause. They end the tree only because they sit
on its slowest branch, a BUFx12 whose output switches at 166.5 ps, and the
latest flip-flop of every unit is later in r20, by 6.5 to 30.4 ps at SS.

The figures of both runs are given below, each read from the named file in
that run's build folder. Figures from ``cts.log``
and the tap report use the placement estimate, and the others use extracted
parasitics.

============================================ ================ ========================= =================================
Figure                                       r16              r20                       Read from
============================================ ================ ========================= =================================
Latency of core_clk when built (ps)          255.7 to 279.3   280.2 to 309.0            ``logs/cts.log`` (CTS-0901)
Buffers built, path depth                    641, 6 to 7      656, 5 to 7               ``logs/cts.log``
Tree wire when built (um)                    39,862           39,770                    ``logs/cts.log``
Largest move when legalized after the tree   1.2 um           1.5 um                    ``logs/cts.log`` (DPL)
Root buffer place (um)                       117.9, 73.3      107.4, 69.0               ``final.odb``
Level-2 buffers                              3 BUFx16f        BUFx4, BUFx8, 2 BUFx12,   ``final.odb``
                                                              BUFx16f
Root net wire, routed (um)                   183              281                       ``final.odb``
Buffers from port to flip-flop, mean         6.34             6.36                      ``final.odb``
Leaf nets, flip-flops a leaf, leaf wire      533, 33.4,       537, 33.2,                ``final.odb``
                                             59.4 um          61.9 um
Cell share in 10 um squares at tree buffers  58.0%            58.5%                     ``3_place.odb``, ``4_cts.odb``
Cell share in 10 um squares at SRAM taps     42.1%            42.4%                     ``3_place.odb``, ``final.odb``
Clock at level-2 output, mean flop, SS (ps)  139.0            156.2                     ``final.odb``, ``final.spef``
Clock at flip-flops, mean, SS (ps)           299.8            312.5                     ``checks/final/clock_pins.tsv``
Insertion delay, SS / FF (ps)                312.6 / 206.4    339.2 / 218.4             ``checks/final/clock_pins.tsv``
SRAM taps on clknet_0 and on each            3, and 2, 7, 5   4, and 2, 2, 9            ``final.odb``
macro_clk_root net
Stages from port to SRAM clock pin           3                3                         ``final.odb``
SRAM clock arrival, FF (ps)                  81.9 to 97.4     75.2 to 109.0             ``checks/final/macros.tsv``
Earliest launching flip-flop, FF (ps)        157.8 to 160.6   159.1 to 175.0            ``checks/final/macros.tsv``
SRAM clock ahead of that flip-flop, FF (ps)  43.8 to 62.6     43.2 to 86.6              ``checks/final/macros.tsv``
Same at the tree stage (ps), aim 65 +/- 10   58.4 to 72.5     61.6 to 96.0              ``reports/4_cts_macro_taps.rpt``
Macros warned above the aim                  0                7                         ``logs/cts.log``
Earliest capture after SRAM clock, SS (ps)   106.9 to 129.6   103.9 to 170.9            ``checks/final/macros.tsv``
SRAM read-path hold buffers                  9                1,093                     ``checks/final/hold_buffers.tsv``
Same needed at a 0 ps hold margin            0                924                       ``hold_paths.rst``
============================================ ================ ========================= =================================

The flow's tree command, with the same options in a scratch session,
rebuilt each run's tree from its ``3_place.odb`` with exactly the figures of
its ``cts.log``. On r20's placement with the 1,836 spare and tie cells
deleted, it gave 260.9 to 286.6 ps, a root at (123.4, 74.7) um and level-2
buffers of BUFx12 to BUFx24. With the spare cells kept and all their pins
disconnected, or only their clock pins opened, it gave r20's tree to the
last buffer. Of the 29.7 ps that r20's tree adds at its latest sink when
built, about 22 ps therefore come with the spare cells standing in the rows
and about 7 ps with the moved flip-flops. With the spare cells present the
builder also skips its trial of skew on purpose (CTS-0925 in place of
CTS-0911), but where the trial ran it kept the balanced tree. The builder
reports no reason for its choice of root and branches, so how the fixed
cells steer it was not seen.

Every SRAM clock pin hangs three stages from the port in both runs, and its
arrival follows the top of the tree. The flip-flops that launch into the
window store and the descriptor queue sit seven or eight stages down and
came 11 to 16 ps later at FF. The tap trial also regrouped the taps. The
descriptor queue moved from ``macro_clk_root_3`` (seven taps, 231 um) to
``macro_clk_root_4`` (two taps, 98 um), and its clock came 24 ps earlier at
SS. The 1,093 read-path hold buffers all stand on the ten macros whose
earliest capturing flip-flop is clocked 139.4 ps or more after the SRAM at
SS. The seven at 130.2 ps or less need none, and in r16 only one macro had
any (9 buffers at 122.5 ps). The 8 ps hold margin is not the cause, since
r20 needs 924 of these buffers at 0 ps.

The base layers of release 2.1 stay as built, within the 350 ps insertion
limit and the 2.0% hold-buffer goal (1.66%). A later base-layer release
would place the spare groups after the tree and the macro taps, on the
sites left free, so that the placement and tree up to that point are those
of release 2.0. That follows from the equal placement before the spare
stage and the repeatable builder, and was not run. The 25 um reach and 3%
share of the groups must then be checked again on the sites left after the
tree. The macro clock check would bound the SRAM clock's advance at 65 ps
within 10 ps, because it now passes any positive advance and the tree stage
only warns. The r16 build has no spare stage, so it has no ``spares.log``,
``3_3_spares.odb`` or spare table, and its checks lack ``flops.tsv`` and
``spare_pins.tsv``, which the collection gained in release 2.1. Its
flip-flop places were read from its layouts.

5 Not checked
=============

The items of the record of run r22 (section 6) stand: the race of a reset
against a send edge is covered by equivalence only, the stopped-clock order
is a listed miss that the top must avoid, and four DRC windows of the
changed wires are unchecked. The tree figures of section 4 that come from
scratch runs of the tree builder were made in a session of their own and
are not part of ``make``.
