==============================================================
Run r31: first full pass of lovech_bpu_deep
==============================================================

1 Run
=====

Run r31 is the first layout and sign-off run of the derivative
``lovech_bpu_deep`` (specification, section 11). ``make
LEVEL=lovech_bpu_deep gds`` and then ``make LEVEL=lovech_bpu_deep
signoff-level`` built commit a436b73 through scan, the clock tree with its
SRAM and port taps, the spare groups after the tree, routing, the ECO
stage, fill and the GDS, ran the own checks, and ran ``signoff run
signoff/lovech_bpu_deep.toml`` in both modes at SS, TT and FF. The outline
and floorplan are those of run r30. A rebuild at the RTL freeze, with that
outline and its bands fixed in the flow settings, gave the same final DEF
byte for byte.

The sign-off run ended ``SIGNOFF FAIL``, with 27 checks passed, ``slack``
and ``record`` failed, and ``frozen``, ``antenna``, ``rebuilt``,
``levels`` and ``faults`` not applicable:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 956 s
           fail setup/func/SS: -0.028266 ns (at least 0), rv_ready to
           u_rv_port.rv_valid$_SDFF_PP0_/D; 34 of 56468 endpoints miss, by
           0.1559 ns in all
   PASS  ir           2 of 2 items passed, 1194 s
   PASS  drc          3 of 3 items passed, 2439 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL lovech_bpu_deep (not signed off): 27 passed; failed: slack,
   record; not applicable: frozen, antenna, rebuilt, levels, faults

Of the steps of ``make signoff-level``, ``checks`` and ``signoff-full``
failed, and ``hold-gap``, ``scan-shift``, its selftest, ``bench-four-state``
and ``views`` passed.

2 Figures
=========

The worst slack of each mode and corner is given below, in ps.

===== ====== ============== ============
Mode  Corner Setup          Hold
===== ====== ============== ============
func  SS     -28.3          +13.4
func  TT     +22.1          +18.4
func  FF     +51.7          +7.7
shift SS     +538.9         +13.4
shift TT     +639.9         +18.4
shift FF     +692.6         +7.7
===== ====== ============== ============

The other figures are compared with release 3.0 (run r28) below.

========================================== ============= ===============
Figure                                     r28 (base)    r31 (deep)
========================================== ============= ===============
Die                                        250.776 x     282.636 x
                                           171.450 um    192.780 um
Logic power on the workload (estimate)     33.62 mW      34.55 mW
Logic cell area with spares                15,615.0 um2  15,831.3 um2
Hold buffers                               1,424, 0.81%  1,675, 0.95%
Hold buffers on SRAM read paths            3             18
Insertion at SS (own check)                297.8 ps      312.4 ps
Skew at SS / FF (own check)                46.6 / 28.5   46.5 / 24.2 ps
Port register skew                         34.7 ps       31.6 ps
IR drop (estimate)                         2.12%         2.47%
SRAM taps within 65 +/- 10 ps              1 of 17       5 of 17
Cells, routed / registers                  96,356 /      98,209 /
                                           18,006        18,308
Spare groups                               108           118
========================================== ============= ===============

The drop of 2.47% lies close to the plan's 2.5% (specification, section
11.8), under the limit of 3%. The goals of the derivative are met: 0.833
ns, 34.55 mW against 37.0 and 15,831.3 um2 against 16,900. DRC found no
violation in the 116 of the die's 580 windows that it ran on. The macro clock, hold-buffer and
spare tables of this layout are ``r31_macro_clocks.rst``,
``r31_hold_paths.rst`` and ``r31_spare_groups.rst``.

3 Failures and causes
=====================

**Refined-vector port, -28.3 ps.** The path from ``rv_ready`` is the port
buffer and two gates, 78 ps, as in release 3.0. Sign-off refers the 650 ps
input delay to a register at 298.5 ps (late, at SS), and the capture
register's clock arrives at 224.6 ps (early), so 73.9 ps of the window go
to the clocks. The tree stage put the capture register 31.9 ps ahead of the
mean of 284.6 ps, the base's lead, but the derivative's insertion is 15 ps
longer and its early and late arrivals lie further apart. The same path
holds by 10.7 ps at FF (timed by hand on the sign-off run's layout, SPEF
and constraints), so setup and hold together leave -17.6 ps, against +19.7
ps in release 3.0 (run r28). A shorter or longer lead moves setup at SS
about 1.5 times as far as hold at FF, so no lead closes both, and the
window must come back from the clocks.

**Matcher group sums, -15.2 ps and less.** 33 ends from the list 1 read
registers ``even_read_data`` and ``odd_read_data`` to the E2 group sums
miss by up to 15.2 ps. The read registers hang behind a clock gate and two
buffer levels and are clocked 48 ps after the sums' leaf, and the
placement's repair left rebuffered fan-outs on them. The flow's ECO stage
added 1,639 hold buffers, mostly on input ports, and repaired no setup
after them, so the flow's own figure fell from -35.3 ps with 2 failing
ends after routing to -34.7 ps with 106.

**Record.** ``runs/signoff.csv`` has no figures of the derivative yet, so
the record check fails until a closing run writes them with ``--record``.

**Own checks.** ``make checks`` failed on the SRAM tap lead aim, which 12
of 17 taps miss, all by leading too little (24.9 to 54.8 ps), and on the
clock of P0 bank 1, which reaches the macro 1.8 ps after its earliest
launching flop at FF. Its hold into the macro is +23.9 ps at FF. The
derivative has no listed misses, so these stand as failures.

4 Fixes that follow
===================

None of the failures needs an RTL change: each is a clock or repair matter
of the layout. The RTL is therefore frozen as it is (specification,
section 11.13). The next pass takes these changes:

* about 18 ps of window for the refined-vector port from the clocks: a
  shallower tree for the derivative, whose insertion at SS (312.4 ps)
  spreads the early and late arrivals by 5% each, and the capture register
  on a branch that shares more of its path with the reference register,
  with the lead then set on sign-off's basis;
* a setup repair in the ECO stage after the hold buffers, with the hold
  margin kept, for the matcher's read-register ends, and the list 1 read
  registers clocked from a leaf no later than the sums' leaf;
* the matcher ends mended in the ECO stage. Trials on this layout (run
  r32, not kept, figures of the flow) found the cause. A second setup
  repair after the hold buffers left 104 ends failing against 106, and a
  second ECO round on the routed and extracted result changed no cell,
  whatever weight area had. The repair stalls on the refined-vector end,
  which no resizing mends. With that one end left out of the repair alone
  (as the flow already leaves out ends that miss by over 300 ps), the
  second round resized 192 cells and the other ends came to -0.9 ps with
  3 failing after routing. The ECO stage of the next pass leaves that end
  out of its setup repair;
* the SRAM taps of the derivative's tree, whose leads fall short like the
  base's (specification, section 10.7), and the clock of P0 bank 1.

5 Not run
=========

DRC ran on the sign-off run's own draw of 116 windows only, and no further
draws were run. The closing run,
with ``--record``, and the derivative's release are not part of this pass.

.. image:: r31_deep_signoff.png
