==========================================
Run r14: release 2.0 flow, first layout
==========================================

The flow of commit be02195 (synthesis at high effort, pins at the positions
of release 1.1, scan chains stitched in the order of the clock tree, hold
repaired on the routed layout only) was run to GDS, and the sign-off
command's power, gate simulation and equivalence checks ran on it with
their own output folders. It is not a closing run: the other sign-off checks
were not run.

A first version of the chain stitch (run r14a) cut the chain tails at the
last flop. Where that flop's output wire also fed logic through a shared
buffer, the functional loads moved to the new tail. The equivalence check
failed (184 registers and 2 macro inputs differ) and the gate simulation
failed all 12 final-netlist tests. The stitch now cuts where the wire stops
being shared and counts inverters on the head and tail wires. After that the
equivalence check passed, the scan flush passed all 17 chains and ``make
checks`` passed.

============================= ============ ============
Figure                        r11 (1.1)    r14
============================= ============ ============
logic power (mW, estimate)    31.17        30.30
hold buffers                  8,985        2,373
hold buffer share             see r11      1.41%
setup, flow, SS (ps)          see r11      +23.2
hold, flow, FF (ps)           see r11      +5.3
============================= ============ ============

Power by kind of cell, from the check's ``power/instances.tsv`` by
``flow/power_breakdown.py``:

Power by kind of cell (r14), mW

====================  =====  =======  =======  ======
kind                  cells  dynamic  leakage  total
====================  =====  =======  =======  ======
clock tree buffers    599    5.125    0.003    5.128
clock gates           69     0.095    0.000    0.095
flip-flops            17948  14.961   0.007    14.968
hold buffers          2373   0.761    0.000    0.761
setup repair buffers  5589   1.845    0.003    1.849
port buffers          769    0.412    0.000    0.412
logic                 58392  7.062    0.021    7.083
macros                17     51.391   2.191    53.582
logic total           85739                    30.295
====================  =====  =======  =======  ======

