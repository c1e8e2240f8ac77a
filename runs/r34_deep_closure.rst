=====================================================
Runs r34 to r36: the derivative's port window
=====================================================

Three layouts of the derivative, each judged by
``signoff run signoff/lovech_bpu_deep.toml --only slack`` (its own
``--out``) and by the window table of ``flow/port_window.py``. Runs r34
and r35 were built from a02b874 with tree-stage changes that were then
replaced, and are not kept; run r36 is commit aa1eab8 but for the port
search settings of section 4.

1 Failing lines
===============

Run r34 (the capture register clocked for the window through a buffer of
its own, the rv_ready logic repaired against 720 ps of input delay, the
read gates left where they were, the second setup repair in the ECO):

.. code-block:: text

   fail setup/func/SS: -0.009407 ns (at least 0), rv_ready to u_rv_port.rv_valid$_SDFF_PP0_/D; 1 of 56468 endpoints miss
   fail hold/func/FF: -0.000798 ns (at least 0), rv_ready to u_rv_port.rv_valid$_SDFF_PP0_/D; 1 of 38062 endpoints miss

Run r35 (as r34, the read gates hung higher, the port repair alone with the
other failing ends left out):

.. code-block:: text

   fail setup/func/SS: -0.01134 ns (at least 0), rv_ready to u_rv_port.rv_valid$_SDFF_PP0_/D; 1 of 56468 endpoints miss
   fail hold/func/FF: -0.000441 ns (at least 0), rv_ready to u_rv_port.rv_valid$_SDFF_PP0_/D; 1 of 38062 endpoints miss

Run r36 (the rv_ready logic split into one OAI21, commit aa1eab8's tree
stage):

.. code-block:: text

   fail hold/func/SS: -0.008294 ns (at least 0), rv_ready to u_rv_port.rv_valid$_SDFF_PP0_/D; 1 of 38062 endpoints miss
   fail hold/func/TT: -0.011667 ns (at least 0), rv_ready to u_rv_port.rv_valid$_SDFF_PP0_/D; 1 of 38062 endpoints miss
   fail hold/func/FF: -0.00977 ns (at least 0), rv_ready to u_rv_port.rv_valid$_SDFF_PP0_/D; 1 of 38062 endpoints miss
   figures: period_ns=0.833 setup_slack_ns=0.017846 hold_slack_ns=-0.011667

The shift mode's hold lines repeat the func mode's.

2 Diagnosis
===========

**Matcher ends.** From r34 on, no matcher end fails: the ECO stage's second
setup repair after the hold buffers, without the rv_valid end, took them
from -15.2 ps (r31) to met. In r35 and r36 the list 1 read gates hang on
``clknet_3_0__f_core_clk`` in place of a leaf buffer of their own, which
is removed, and their latest register comes 24 to 26 ps earlier at SS in
the tree stage's estimate (295.6 to 271.2 ps and 294.9 to 268.4 ps, aim
275.5).

**Data path.** The repair against a longer input delay did not rebuild the
logic before ``rv_valid``: in r34 it stopped on the worst other end, and in
r35, with the other ends left out, its rebuilding moves were taken back and
it resized 14,426 cells. Both kept NOR2 and OA331 (78 ps at SS). The split
of r36, the logic copied at rv_ready 0 and 1 and joined by an OAI21, gives
one gate: 38.2 ps at SS and 16.3 ps at FF, against 77.9 and 31.8 in r31.

**Clock of the capture register.** The window went from -17.6 ps (r31) to
-10.2 (r34), -11.8 (r35) and +8.1 ps (r36), but each tap that the tree stage
chose leads the reference by 27 to 39 ps at SS and by nothing at FF (r36:
+38.5 and -0.1 ps), so 38.6 ps of the window go to a lead that does not
scale from SS to FF. The tree stage's own estimate of the two slacks read
setup 4.2 ps short of sign-off's and hold 7.2 ps beyond it (r36: +13.7 and
-2.6 ps, against +17.9 and -9.8), so it took a split that sign-off finds
short of hold. The candidates came from the six nets nearest a 20 ps lead,
all far up the tree with long stubs.

The tables: ``r35_port_window.rst`` (r34 and r35) and
``r36_port_window.rst`` (r31 and r36).

============================== ======== ======== ======== ========
Figure (ps, sign-off)          r31      r34      r35      r36
============================== ======== ======== ======== ========
Setup at SS, rv_valid          -28.3    -9.4     -11.3    +17.9
Hold at FF, rv_valid           +10.7    -0.8     -0.4     -9.8
Window                         -17.6    -10.2    -11.8    +8.1
Data path at SS / FF           77.9 /   78.1 /   79.2 /   38.2 /
                               31.8     32.0     32.3     16.3
Lead at SS / FF (nominal)      47.8 /   27.3 /   27.8 /   38.5 /
                               2.6      -6.5     -6.4     -0.1
Failing ends, setup            34       1        1        0
Failing ends, hold             0        1        1        1
============================== ======== ======== ======== ========

3 The layout
============

.. image:: r36_deep_window.png

4 Fix that follows
==================

The repair against a longer input delay is dropped, and the split stays.
The search for the capture register's clock tries the tree nets nearest its
clock pin first, within 40 um directly and within 60 um through a buffer,
16 of each, and allows for the tree stage's estimate: it takes the choice
whose smaller of setup + 4.2 ps and hold - 7.2 ps is largest.

5 Run r37: two trials at the tree stage
=======================================

Run r37 tried two further clocks for the capture register at the tree stage
alone, on the placement of aa1eab8, and neither went on to routing:

* the search of section 4: it chose a tap that led by 44.3 ps at SS,
  beyond the 38 ps allowed, and the stage stopped (its best choice read
  setup -8.9 ps and hold +1.7 ps in the tree stage's estimate);
* a chain of three BUFx2 from ``clknet_leaf_2_core_clk`` (186.2 ps at SS,
  16.8 um from the register), meant to lead by cell delay alone: the tree
  stage read setup +16.3 ps and hold -12.5 ps, a narrower window than r36's
  choice in the same estimate (+13.7 and -2.6 ps).

Both were taken out again, and the derivative's flow keeps r36's search.
The window of r36, +8.1 ps with hold at FF 9.8 ps short, is the best of the
three attempts (r34, r35, r36) and of r37's trials; what limits it is the
lead that no tap near the register keeps from SS to FF (section 2).
