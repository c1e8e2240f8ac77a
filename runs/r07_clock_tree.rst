==============================================
Run r07: clock tree from the clock pin
==============================================

1 Run
=====

Run r07 rebuilt the r06 placement (commit 9fbe913, unchanged floorplan) with
a new clock tree stage and took it through routing and the ECO stage to GDS
on 8 threads. The own checks ran on the final layout, and the sign-off
command ran its ``slack``, ``electrical``, ``clocks`` and ``sdc`` checks on
it. The tree stage was judged first on the r06 placement, one idea at a
time, with the tree report and the picture of the tree.

2 Cause
=======

Insertion delay at SS was 342.6 ps in run r06 against the limit of 350 ps.
The slowest path of the tree, to ``u_matcher.g_store[1].samples[32]``, was
read from the routed r06 database:

.. code-block:: text

   core_clk (in)                     23.8   fanout 6, 21.3 fF, slew 78 ps
   clkbuf_0_core_clk       BUFx12    15.6 + 48.9
   clkbuf_1_1__f_core_clk  BUFx12     2.5 + 38.5
   clkbuf_leaf_0_core_clk  BUFx8      6.8 + 49.2
   clkbuf_leaf_10_core_clk BUFx12     4.4 + 43.9
   clkbuf_leaf_25_core_clk BUFx8      2.6 + 40.3
   u_matcher.g_store[1].u_gate.u_icg  0.6 + 21.5
   clkbuf_leaf_2_..._03724_ BUFx4     0.7 + 41.4
   samples[32]/CLK                    2.0   342.6 ps

The clock pin is at x = 129 um on the south edge, and the tree's root buffer
stood 70 um north of it, in the middle of the core. The port's driving cell
(BUFx4, as the specification's port limits give it) drove that wire, the
root buffer and the five macro column buffers, so the root buffer saw a
78 ps edge and took 49 ps. The flops that end the slowest paths lie behind
the matcher's clock gates, about 150 um from the pin, and every path went
through 6 to 8 buffers of at most BUFx12, each of 38 to 49 ps at SS. The skew
bound of 60 ps was not binding (skew 18 ps).

3 Fix
=====

The tree stage (``flow/cts.tcl``) now finds the clock pin by query and puts
a BUFx24 beside it. Its net, the trunk, runs on M6 and M7 at twice the
width and spacing up to the tree's root and also feeds the macro column
buffers. The tree builder may use BUFx16f and BUFx24 with a BUFx24 root,
which cuts its path depth from 6-8 to 5-6. The tap buffers of the two-port
macros, with two clock pins of 25 fF, are BUFx24, and the others BUFx16f. A
picture of the tree by arrival time is made at the clock tree stage
(``build/lovech_bpu/4_cts_tree.png``, committed as ``r07_clock_tree.png``).

Each idea was judged at the clock tree stage on the r06 placement, with
placement parasitics, before any routing. The latest flop clock arrival at
SS is given as the flow reports it at that stage (r06 reached 357.8 ps
there and 342.6 ps routed). Hold buffers are those of the stage's repair.

==== ================================================ ========= ========== ============ =============
Try  Change                                           Latest    Path depth Hold buffers  Macro leads
                                                      (ps, SS)                           at FF (ps)
==== ================================================ ========= ========== ============ =============
r06  tree of BUFx4 to BUFx12 from the port            357.8     6-8        8,170        49 to 84
A    BUFx24 at the clock pin, macros behind a BUFx12  343.4     6-8        7,975        49 to 69
B    A, with BUFx16f and BUFx24 in the tree           293.0     5-6        6,883        26 to 56
C    A, slew aim 55 ps and clusters of 64             315.7     5-6        7,327        31 to 61
D    B, macro column buffers on the trunk, larger     304.4     5-6        7,101        29 to 65
     tap buffers
E    D, trunk and column nets on M6-M7 at twice the   294.0     5-6        7,265        51 to 72
     width and spacing
F    E, macros on a trunk of their own from the pin   295.6     5-6        7,342        19 to 58
==== ================================================ ========= ========== ============ =============

Try E was kept. Try F gave the macros their own pin buffer and trunk, with
a buffer beside each column, but one BUFx24 driving the long net to all five
columns came out slower than E's column buffers at the end of the shared
trunk.

4 Result
========

The own checks on the routed and extracted layout gave:

.. code-block:: text

   PASS skew core_clk slow: 23.8 ps over 17807 flops (limit 80)
   PASS insertion core_clk slow: 294.0 ps (limit 350)
   PASS skew core_clk fast: 19.7 ps over 17807 flops (limit 80)
   PASS insertion core_clk fast: 193.5 ps (limit 350)
   PASS hold buffers: 8985 cells, 724.4 of 15091.2 um2, 4.80% of cell area

The sign-off command's checks on the same layout gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   figures: period_ns=1 setup_slack_ns=0.018235 hold_slack_ns=0.01142

================================================ ============== ==============
Figure                                           r06            r07
================================================ ============== ==============
Insertion delay, SS / FF (ps)                    342.6 / 202.2  294.0 / 193.5
Clock skew across flops, SS / FF (ps)            18.4 / 16.2    23.8 / 19.7
Hold buffers, share of cell area                 5.24%          4.80%
Macro leads at FF (ps)                           52 to 84       35 to 62
Setup slack, worst mode and corner (ps)          +26.9          +18.2
Hold slack, worst mode and corner (ps)           +11.6          +11.4
Global-route overflow (adjusted capacity)        9 tracks       8 tracks
================================================ ============== ==============

Insertion delay at SS is 294.0 ps, within the aim of 315 ps, with 56 ps of
margin to the limit. The macro leads are shorter than in r06, because the
register tree now reaches the launching flops 20 ps sooner while the
macros' path (pin buffer, column buffer, tap buffer) stayed about as long.
Seven macros lead by less than 45 ps at FF against the tree stage's aim of
65 ps. The hold repair still needed fewer buffers than in r06, and hold
into every macro at FF has at least 54 ps of slack (macro clock table of
this run).

5 Not checked
=============

The run used the r06 floorplan. Only the four sign-off checks named above
ran on this layout, and the macro leads rest on the abstract SRAM models,
so they are estimates.
