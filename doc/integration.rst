=====================================
Lovech-BPU integration
=====================================

Lovech-BPU (``lovech_bpu``) is delivered to the decoder's top level as one
hardened block in ASAP7, 250.776 x 171.450 um, with 17 SRAM macros inside.
It runs on ``core_clk`` at 1.0 GHz and ``ring_clk`` at 200 MHz, and takes a
single supply pair, ``VDD`` and ``VSS``, on M9. This document gives what the
top needs to place, connect, time and test it. It describes release 2.2,
the layout of release 2.1 with a metal-only fix of the configuration
crossings on its spare cells, and with the same ports, pin positions,
outline and base layers (sections 1.6 and 10). Release 2.2 builds from
commit 2dac314, and the make targets named here are those of that commit.
Release 3.0, at 833 ps, is not released yet, and these notes will give its
changes when it is. The figures are from run
r23, the closing run of release 2.2, unless stated otherwise, and those that rest on
the abstract SRAM models are estimates (section 9). The ports themselves are
described in the Lovech-BPU interface document.

1 Views
=======

1.1 Files
---------

``make eco2-views`` writes the views of the fixed layout into
``build/lovech_bpu_eco2/build/lovech_bpu/views/`` (``make views`` those of
release 2.1 into ``build/lovech_bpu/views/``), reads them back and compares their timing with
the block's own (section 1.4). The layout is rebuilt first if any of its
inputs has changed. The files are listed below.

=============================== ==============================================================
File                            Content
=============================== ==============================================================
``lovech_bpu.lef``              abstract with pins, supply pins and obstructions
``lovech_bpu.v``                routed netlist, without fill, decap and tap cells
``lovech_bpu.gds``              layout, with the SRAMs as empty cells (section 9)
``lovech_bpu_ss.lib``           timing model at SS, 0.63 V, 100 C
``lovech_bpu_tt.lib``           timing model at TT, 0.70 V, 25 C
``lovech_bpu_ff.lib``           timing model at FF, 0.77 V, 0 C
``lovech_bpu_ss.spef``          extracted parasitics for the slow corner
``lovech_bpu_ff.spef``          extracted parasitics for the fast corner
``lovech_bpu_func_ss.sdc``      constraints of the functional mode at SS, and likewise
                                ``_func_tt.sdc`` and ``_func_ff.sdc``
``lovech_bpu_shift_ss.sdc``     constraints of the scan shift mode at SS, and likewise
                                ``_shift_tt.sdc`` and ``_shift_ff.sdc``
``lovech_bpu_scan_chains.txt``  every scan chain's flip-flops in shift order (section 8)
=============================== ==============================================================

The abstract blocks every layer from M1 to M9 over the whole die, so the
top's wires cross the block only on Pad, the layer above M9. The signal pins
lie on the die edge, where the top's wires reach them from outside.

ASAP7 has one set of extraction rules, so the two SPEF files hold the same
extraction. They are given under both names so that a top with a slow and a
fast RC corner reads one file for each, and the TT views use the slow one.

1.2 Constraints
---------------

Each SDC file stands alone. It sources no other file and holds every value
as a number, with the reasons for its exceptions as comments. It is written
by ``flow/views_resolve.tcl`` from the project's constraints, which OpenROAD
reads on the hand-off netlist and SPEF of that corner as the sign-off run
does, with the clock trees built.

The project's constraints count each port budget from the mean clock
arrival at the block's flip-flops. They name as reference the flip-flop
whose arrival is nearest that mean, and the timer then takes that
flip-flop's late arrival for a maximum delay and its early arrival for a
minimum delay. The hand-off files hold the sum instead, with the budget
plus the reference arrival for an input and the budget less the reference
arrival for an output. The arrival differs by corner, so each mode has one
file for each corner. The reference arrivals at the clock pin, with the
sign-off's input driver on it, are given below for the functional mode
(ps).

======== ====== ======= ======= =======
Clock    Corner Mean    Early   Late
======== ====== ======= ======= =======
core_clk SS     288.775 264.924 312.626
core_clk TT     223.426 205.146 241.707
core_clk FF     186.784 171.189 202.378
ring_clk SS     66.121  60.568  71.671
ring_clk TT     49.924  45.844  54.002
ring_clk FF     40.662  37.495  43.843
======== ====== ======= ======= =======

The shift mode's mean and reference flip-flop are taken again under that
mode's case analysis. Its mean arrivals lie within 0.6 ps of these, and its
reference arrivals are given in the header of each file.

1.3 Timing models
-----------------

Each model describes the block as one cell, ``lovech_bpu``, in a library of
its own name (``lovech_bpu_ss`` and so on). Each is written in a session in
which only its own corner's libraries are loaded, from that corner's
functional constraints with the ``set_driving_cell`` line removed, so the
top's own drivers are counted once. With several corners loaded, every model
would take the slow corner's clock-to-output delays, which hides hold misses
at the top. ``test_mode`` is held at 0 in that mode, so it has no arcs. The
model writer leaves out the exceptions that name an end point (``-to``), so
those paths are timed in full. The only such exceptions are the bounds on
the crossings between the two clocks, whose paths lie inside the block, and
the bounds on the scan outputs.

The setup and hold arcs already hold the derates of the constraints that
they were written with. The clock-to-output arcs hold no derate. The top
must therefore derate the block's cell delays as it derates its own cells
(0.95 early, 1.05 late), and leave the block's setup and hold checks without
a derate, as is the default. The table below compares a few arcs of each
model, timed in sta in a wrapper with the top's derates, with flat timing of
the netlist and SPEF at the same corner. Setup and hold are the block's
requirement at the pin and the clock to output is the delay from the clock
pin, all against the clock edge at the clock pin, in ps.

=================== ====================== ======== ======= ======== =======
Port                Arc                    SS model SS flat FF model FF flat
=================== ====================== ======== ======= ======== =======
``desc_valid``      setup                  41.0     40.6    -16.4    -16.6
``desc_valid``      hold                   222.2    219.9   156.6    155.6
``fetch_ret_data``  setup                  -83.7    -83.7   -84.1    -84.1
``fetch_ret_data``  hold                   206.4    206.4   157.1    157.0
``rv_ready``        setup                  -11.3    -11.3   -43.0    -43.0
``rv_ready``        hold                   208.7    201.9   152.8    149.6
``fetch_req_valid`` clock to output, late  626.1    625.6   351.9    351.6
``fetch_req_valid`` clock to output, early 479.8    480.2   282.0    282.0
``rv_data``         clock to output, late  476.1    475.7   288.2    287.9
``rv_data``         clock to output, early 377.8    378.0   235.8    235.8
``smp_valid``       clock to output, late  644.9    644.5   379.3    379.1
``smp_valid``       clock to output, early 430.0    430.0   250.2    250.3
=================== ====================== ======== ======= ======== =======

The models agree with flat timing within 0.5 ps, except for hold at
``desc_valid`` and ``rv_ready``, where they ask up to 2.2 ps and 6.8 ps more
than the flat netlist needs. Without the top's derates the latest clock to
output would be 13 to 30 ps short of the flat figure and the earliest one
12 to 25 ps long, which would hide setup and hold misses at the top. The
full table, with TT, is ``build/lovech_bpu/model_arcs.rst``.

The models give the clock tree from each clock pin to the registers as
minimum and maximum clock tree path tables, against the transition at the
pin. The first point of each table, at zero transition, is given below with
the minimum period of ``core_clk``.

====== ============================ ============================= =============================
Corner core_clk minimum period (ps) core_clk tree, min / max (ps) ring_clk tree, min / max (ps)
====== ============================ ============================= =============================
SS     980.3                        109.0 / 313.8                 53.9 / 58.3
TT     691.0                        87.2 / 242.6                  41.4 / 44.7
FF     541.4                        75.2 / 203.4                  34.4 / 37.3
====== ============================ ============================= =============================

The minimum tree path of ``core_clk`` ends at an SRAM clock pin, since the
SRAMs are clocked ahead of the flip-flops (specification, section 6.4). It
and the minimum period are estimates (section 9).

1.4 Read-back and comparison
----------------------------

The views end with a check that reads each view back the way the top
will. It passes only if all of the items below hold:

* every view file is present and not empty,
* OpenROAD reads the abstract, whose signal pins match the ports of the
  netlist by name and direction, with one power and one ground pin,
* sta reads each of the three models, whose ports match the netlist, with
  setup, hold and clock-to-output arcs from both clocks and no port other
  than ``scan_en`` and ``test_mode`` without an arc,
* the clock-to-output delay from ``core_clk`` to ``smp_valid`` falls from
  SS to TT to FF,
* the ports of each SPEF file match the netlist,
* no SDC file sources another file or names a reference pin, the mean
  arrival or a switch of the flow, and each creates its clocks, propagates
  them and sets port delays,
* in each mode at SS and FF, the worst setup and hold slack of every port
  and of the whole block in sta with the hand-off constraints lie within
  1 ps of those in OpenROAD with the project's constraints.

In run r20 the largest difference in the last item was under 0.05 ps. The
comparison and the worst slack of each port group are in
``build/lovech_bpu/port_slacks.rst``, and the pin, supply and scan chain
tables of sections 3, 4 and 8 in ``build/lovech_bpu/handoff.rst``.

``make views-selftest`` runs the check on broken copies of the views. It
must fail on a model without ``smp_last``, on an abstract without
``smp_last``, on a slow and a fast model that have changed places and on
functional constraints that source the sign-off helper. The comparison must
fail on hand-off constraints in which one input budget is 20 ps longer, and
the filter that removes the driving cells must refuse one that it cannot
remove.

1.5 Changes from release 2.0
----------------------------

Release 2.1 is the netlist of release 2.0 with 108 groups of spare cells
placed after global placement, inputs tied and outputs open (section 10).
The flow then placed, built the clock tree and routed the block again, and
repaired hold to an 8 ps margin in place of 6 ps. The views of release 2.0
(run r16) were compared with those of run r20. The differences are listed
below. The timing model figures are the arcs of section 1.3 at zero
transition and, for the clock to output, a 10 fF load.

========================= ===================================================================
View                      Difference
========================= ===================================================================
LEF abstract              none. The file is byte for byte that of release 2.0, and every one
                          of the 775 pins has the same name, direction, use, layer and
                          rectangle, with the same outline and the same 13 obstruction
                          rectangles (``flow/checks/lef_pins.py``)
Netlist and SPEF          the same port declarations, 86,448 instances in place of 83,910
                          (the 17 SRAMs and 1,836 spare and tie cells included), and 95,045
                          nets in the SPEF in place of 94,219. The layout holds 2,676 hold
                          buffers in place of 2,035
Scan chains               the same 17 chains between the same pins, with 17,940 flip-flops,
                          13 core chains of 1,113 and 3 of 1,112, in a new order with new
                          end flip-flops. Chains 0, 3 and 4 have changed polarity
Liberty arcs and figures  the same arcs on every pin at every corner. Area 21,394.1 um2 in
                          place of 21,038.0. The ``core_clk`` tree paths are 11 to 25 ps
                          longer at SS and the clock to output of the sampled ports 12 to
                          89 ps later at SS and 6 to 33 ps later at FF, since the tree is
                          deeper (specification, section 6.5). Hold at the sampled inputs
                          is 1 to 37 ps larger at SS and 10 to 19 ps larger at FF
Power                     138.85 mW on the workload at TT in place of 138.83 mW, with the
                          SRAMs at the same fixed figures, and 27.27 mW of logic power in
                          place of 27.25 mW. The spare cells draw 0.27 uW. Static drop
                          1.92% on VDD and 1.83% on VSS, as before (section 4.3)
Constraints               the same commands, budgets and exceptions. The reference arrivals
                          of ``core_clk`` are 7.4 to 12.1 ps later and those of
                          ``ring_clk`` 0.9 to 1.0 ps later, and the port delays that
                          include them move with them
GDS                       a new layout under the same top cell, with the same extent and
                          layers. The three SRAM masters are still empty cells
========================= ===================================================================

With the hand-off constraints the least setup slack at a data port is that
of ``rv_ready`` at SS, 19.7 ps in place of 42.0 ps, and the least hold slack
at a data port that of ``smp_ready`` at FF, 3.6 ps in place of 6.6 ps. The
top needs new test patterns, because the chains' order and polarity have
changed.

1.6 Changes from release 2.1
----------------------------

Release 2.2 reconnects 11 spare cells of release 2.1 and routes 34 nets
again, with no cell added, removed, moved or resized (section 10.1). The
views of run r20 were compared with those of the fixed layout, and the
differences are listed below.

========================= ===================================================================
View                      Difference
========================= ===================================================================
LEF abstract              none. The file is byte for byte that of release 2.1
                          (``make eco2-lef``)
GDS base layers           none. The same cells stand in the same places, fill and taps
                          included, and only the wires and vias of M2 to M7 and V1 to V6
                          change (``[frozen]`` of the sign-off run and ``make eco2-m1-mask``)
Netlist and SPEF          the same port declarations and 86,431 instances, with 11 more nets
                          and the connections of section 10.1
Scan chains               chain 2 holds 1,114 flip-flops and is inverting, and chain 16
                          holds 136 and is non-inverting, each with one new flip-flop
                          (section 8). The other 15 chains are unchanged
Liberty and constraints   the same pins and arcs at every corner. The reference arrivals of
                          ``core_clk`` move by less than 0.01 ps and those of ``ring_clk``
                          by up to 0.12 ps, and the port delays that include them move with
                          them. The arcs' figures were not compared one by one with
                          release 2.1's
Power                     138.85 mW on the workload at TT, and 27.27 mW of logic power,
                          as in release 2.1
========================= ===================================================================

The power-up order that release 2.1 required of the top is no longer owed
(section 7). The core now takes its first CTRL value after a core reset
one transfer later than before, because its receiver must first see the
ring's request at 0. In the ``core_reset`` run of the sign-off bench the
first fetch request after the last core reset came at edge e44 in run r23,
against e24 in run r21, the release run of release 2.1, and the figure
varies with the phase of the two clocks. The top needs new test patterns for chains 2 and 16.

2 Outline
=========

The block's outline and rows are given in the table below. Coordinates are
in um from the lower-left corner of the die.

============================== ==========================================
Item                           Value
============================== ==========================================
Die                            250.776 x 171.450 um
Core                           239.328 x 159.570 um at (5.724, 5.940)
Rows                           591, 0.270 um high, site 0.054 um
Starting utilization           53.61%
SRAM macros                    17, 7174.0 um2
Logic cells after layout       83,893, 14,154.4 um2
Signal layers                  M2 to M7
Supply layers                  M8 and M9
============================== ==========================================

The die margin of 5.7 to 5.9 um holds the supply ring and a clear strip for
the pins' escape on M4 and M5.

3 Pins
======

The signal pins are 0.024 x 0.084 um shapes at the die edge, on M4 on the
west and east edges and on M5 on the north and south edges. They lie on the
routing tracks (0.048 um pitch), at least two tracks apart, and keep 2 um
clear of each corner. Each group sits beside the logic that it serves, at the
positions of release 1.1. The table gives each group's edge and its span
along that edge, in um from the die's lower-left corner (y on the west and
east edges, x on the north and south edges). It is taken from the final DEF by ``flow/checks/handoff_tables.py``.

================================================ ===== ===== ==== ==============================
Ports                                            Edge  Layer Pins Span (um)
================================================ ===== ===== ==== ==============================
desc_data, desc_ready, desc_valid                west  M4    258  54.828 to 79.500
rv_data, rv_ready, rv_valid                      west  M4    38   79.596 to 84.300
fetch_req_data, fetch_req_ready, fetch_req_valid north M5    39   25.452 to 40.332
fetch_ret_data, fetch_ret_valid                  north M5    257  63.084 to 100.236
smp_data, smp_last, smp_ready                    east  M4    42   59.244 to 77.004
smp_valid                                        east  M4    1    89.676
scan_in                                          south M5    17   6.252 to 232.812, in 13 places
test_mode                                        south M5    1    41.388
core_rst_n                                       south M5    1    48.204
ring_rst_n                                       south M5    1    59.244
ring_in_data, ring_in_valid                      south M5    49   79.212 to 105.708
ring_out_data, ring_out_valid                    south M5    49   79.692 to 106.956
ring_clk                                         south M5    1    91.404
scan_en                                          south M5    1    101.580
scan_out                                         south M5    12   110.220 to 114.828
scan_out                                         south M5    5    125.388 to 125.964
core_clk                                         south M5    1    129.036
================================================ ===== ===== ==== ==============================

Every port has a buffer or a register of its own at the edge. Sign-off
times the inputs as driven by ``BUFx4_ASAP7_75t_L`` and the outputs with a
load of 10 fF. The timing models give the output delays against the load,
so the top times its own.

4 Supply
========

4.1 Grid
--------

The block's grid runs from the cell rails on M1 and M2 up to M9. Its
straps are listed below. The pitch is that of each net, and the ``VDD`` and
``VSS`` straps alternate at half of it.

====== ============ ============ =============================================
Layer  Width (um)   Pitch (um)   Direction and reach
====== ============ ============ =============================================
M1, M2 0.018        row height   rails along the row edges
M5     0.120        5.400        vertical, with extra straps over the SRAMs
M6     0.288        5.400        horizontal
M7     0.544        10.800       vertical
M8     1.600        21.600       horizontal, out to the ring
M9     1.600        12.000       vertical, out to the ring
====== ============ ============ =============================================

A ring of 1.6 um wide wires on M8 and M9, 1.0 um apart, lies 0.5 um outside
the core. The SRAMs' supply pins on M4 are reached by M5 straps at 2.7 um
pitch over each macro.

4.2 Connection at the top
-------------------------

The block's supply pins are its M9 shapes and nothing else. They are listed
below from the final DEF, with x as the left edge of each shape.

=== ===== =========================================== ================
Net Layer Shapes                                      Extent in y (um)
=== ===== =========================================== ================
VDD M9    20 straps, 1.6 um wide, at x = 12.924 + 12k 1.240 to 170.210
VDD M9    1 shape, 1.6 um wide, at x = 1.024          1.240 to 170.210
VDD M9    1 shape, 1.6 um wide, at x = 248.152        1.240 to 170.210
VSS M9    19 straps, 1.6 um wide, at x = 18.924 + 12k 1.240 to 170.210
VSS M9    1 shape, 1.6 um wide, at x = 3.624          3.840 to 167.610
VSS M9    1 shape, 1.6 um wide, at x = 245.552        3.840 to 167.610
=== ===== =========================================== ================

The top connects to these shapes from Pad, the layer above M9, through V9.
The IR figures of section 4.3 take every shape as held at the supply along
its whole length, so the top must connect to each of them with vias along
the shape rather than at one end. M8 and everything below it are closed to
the top over the whole die.

4.3 IR drop
-----------

The specification's limit of 3% static drop on each rail holds for the
whole path from the chip's supply to the cells. In a hierarchy the drops of
the levels add, so the limit is shared out between the top and the block.
The block's own drop is measured with an ideal supply on each of its M9
pin shapes, which is what the top must deliver to within its share. The
measured drop, the share of the limit that it takes and the share left to
the top are given below, at TT and 0.70 V on the workload. They rest on
the SRAM power figures and are estimates (section 9).

====== =================== ================ ====================================
Rail   Block's drop (r20)  Share of limit   Top's share, at the block's M9 pins
====== =================== ================ ====================================
VDD    13.5 mV, 1.92%      64%              7.5 mV, 1.08%
VSS    12.8 mV, 1.83%      61%              8.2 mV, 1.17%
====== =================== ================ ====================================

The figures are those of the IR check in the sign-off report of r20. The
worst drop of both rails lies at the P0 register files (``u_pred_store``)
in the east column, at (213.2, 55.3) um for VDD and (213.2, 90.8) um for
VSS. The block drew 138.8 mW in that run, with each SRAM at the fixed figure
given in section 9.

5 Clocks
========

The two clocks are asynchronous to each other. The only crossings are
inside the block (specification, section 6.1), so the top needs no relation
between them. Clock uncertainty is 30 ps for setup and 8 ps for hold in
every mode. In shift mode both clock ports are driven at 125 MHz.

The arrival of each clock at the block's flip-flops is given below, as
measured in r20 by the own checks with the input driver of sign-off on the
clock port and with the timing derates. The mean is taken midway between
early and late arrival at each flip-flop, and the latest arrival is the
insertion delay that the specification limits to 350 ps.

========== ====== ========= ============== ================ =========
Clock      Corner Flops     Mean arrival   Latest arrival   Skew
                            (ps)           (ps)             (ps)
========== ====== ========= ============== ================ =========
core_clk   SS     17,811    288.8          339.2            49.3
core_clk   FF     17,811    186.8          218.4            31.2
ring_clk   SS     141       66.1           72.3             1.5
ring_clk   FF     141       40.7           44.5             1.1
========== ====== ========= ============== ================ =========

The top balances its own registers that talk to the block against the
block's mean arrival, which is where the port budgets of section 6 count
from. The 17 SRAM clock pins are reached earlier, at 156.8 ps on average at
SS and 107.9 ps at FF, and are no concern of the top, since no SRAM pin is a
port. The timing models give the tree without the input driver
(section 1.3), and the top counts its own tree and driver to the clock pin
instead.

6 Port timing
=============

The port delays of the functional mode are budgets for the logic outside
the block. Each is counted from the mean arrival of the port's clock at
the block's flip-flops (section 5), not from the clock pin. The block meets
its side within the rest of the period, less the uncertainty. Every minimum
delay is 0, so the block meets hold at its ports for data that changes no
earlier than its mean clock arrival. The maximum delays are given below.

========================================== ====== ========= =========== ============
Ports                                      Edge   Clock     Input (ps)  Output (ps)
========================================== ====== ========= =========== ============
``desc_valid``, ``desc_data``,             west   core_clk  450         450
``desc_ready``
``rv_ready``, ``rv_valid``, ``rv_data``    west   core_clk  650         650
``fetch_req_*``                            north  core_clk  450         450
``fetch_ret_*``                            north  core_clk  500
``smp_*``                                  east   core_clk  400         400
``ring_in_*``, ``ring_out_*``              south  ring_clk  2000        2000
========================================== ====== ========= =========== ============

The 0 ps minimum costs hold buffers at the inputs. Of the 2,676 hold
buffers of release 2.1, 1,557 are on input paths, 756 of them on
``desc_data``, 751 on ``fetch_ret_data`` and 48 on ``ring_in_data`` (run
r20, ``runs/r19_hold_paths.rst``). Without them the worst of these paths
would lack the hold slack below. A top that guarantees a minimum input
delay at least that large for a group, counted as the budgets are, does not
need that group's buffers, and a later release built with that minimum in
its constraints can leave them out. A guarantee below the figure saves
none of them.

============================= ======= ================ ================
Ports                         Buffers Lacking at SS    Lacking at FF
                                      (ps)             (ps)
============================= ======= ================ ================
``desc_data``                 756     54.3             30.8
``fetch_ret_data``            751     41.9             33.5
``ring_in_data``              48      none             4.3
``fetch_req_ready``,          2       none             none
``fetch_ret_valid``
============================= ======= ================ ================

A top register that launches into ``desc_data``, for example, has 450 ps
from the block's mean ``core_clk`` arrival to the pin, and the block has the
remaining 550 ps less the 30 ps uncertainty. Seen from the block's clock
pin, as the hand-off files give it, the same budget is a maximum input
delay of 450 ps plus the late reference arrival of section 1.2, which is
762.6 ps at SS and 652.4 ps at FF. The top's clock arrival at its own
registers, relative to the block's mean arrival, is part of its budget.

The reset inputs are bounded to 1.0 ns from the pin to the reset
synchronizers and to the gated outputs, with clock latency ignored, and
have no hold or removal check. In the functional mode ``scan_en``, the scan
inputs and the scan outputs are bounded to 1.0 ns in the same way, with no
hold check, as they are static in that mode. In shift mode every port has
4.0 ns of the 8 ns period outside the block, on each side.

7 Resets
========

Each clock domain has its own active-low reset input, ``core_rst_n`` and
``ring_rst_n``. Each is asserted asynchronously and released inside the
block two edges of its clock after the input rises (interface, section 6).
Either may be asserted while the other domain runs. The reference cache
must share the core reset, so that no return is outstanding when it ends. The
sequence after each release is given below, with e0 the last edge of the
domain's clock before the input rises.

============= ============================================ =================================================
Reset         While low                                    After release
============= ============================================ =================================================
core_rst_n    ``desc_ready``, ``fetch_req_valid``,         out of reset at e2, ``desc_ready`` high after e3,
              ``smp_valid`` and ``rv_valid`` low from the  first descriptor transferred at e4, none taken
              fall, with no clock needed, and return beats from the queue until CTRL has arrived from the
              ignored                                      ring
ring_rst_n    flits on ``ring_in`` dropped,                first flit taken at e3, CTRL at its reset value in
              ``ring_out_valid`` low from the first        the core within 40 ``ring_clk`` cycles
              ``ring_clk`` edge after the fall
power-up      each input low while its clock starts, or    released in any order, the copies of CTRL,
              before it, in any order of the two resets    STATUS and BLOCKS at their reset values until
              and clocks                                   the first transfer
============= ============================================ =================================================

``ring_out_valid`` is not gated by the reset input, so a flit that is on
``ring_out`` when ``ring_rst_n`` falls is delivered whole.

The block asks no order of the two resets or clocks at power-up. Each
domain must be reset when its clock starts, or before, and from then on
each domain may be reset alone, with the other clock running or stopped. One
case remains that the top must avoid: if a domain's clock is stopped while
the other domain is reset, the stopped domain must be reset when its clock
restarts, or before. Otherwise a transfer that its synchronizer held when
the clock stopped can capture a holding register as it changes, for one
transfer (specification, section 6.2).

In test mode (``test_mode`` = 1) both reset inputs reach the registers
directly and the outputs are not gated. The core then leaves reset at e1,
and the ring node takes a flit from the first ``ring_clk`` edge after
``ring_rst_n`` rises.

8 Scan
======

The block has 17 scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. They shift with ``test_mode`` = 1 and ``scan_en`` = 1 on the
rising edge of their clock. Every flip-flop inverts, and so does any
inverter between a pin and the end of its chain, so a chain's polarity does
not follow from its length alone. The chains are listed below with their
polarity from ``scan_in`` to ``scan_out`` and the flip-flop at each end.
``lovech_bpu_scan_chains.txt`` gives every chain's polarity and flip-flops
in shift order, from ``scan_in`` on, for the top's test patterns.

===== ======== ====== ============= ====================================================================== ======================================================================
Chain Clock    Length Polarity      First flip-flop                                                        Last flip-flop
===== ======== ====== ============= ====================================================================== ======================================================================
0     core_clk 1112   non-inverting u_fetch_ctrl.ctx_mv1[58]$_SDFFE_PP0P_                                  u_window_store.l0_head[41]$_DFF_P_
1     core_clk 1112   non-inverting u_window_store.g_l0_entry[5].entry[114]$_DFF_P_                        u_matcher.mv1[13]$_DFFE_PP_
2     core_clk 1114   inverting     u_config_sync.status_hold[8]$_DFFE_PP_                                 u_desc_queue.port_data[5]$_DFF_P_
3     core_clk 1112   inverting     u_window_store.g_l1_entry[1].entry[113]$_DFF_P_                        u_window_store.g_l0_entry[5].entry[119]$_DFF_P_
4     core_clk 1113   inverting     u_window_store.g_l1_entry[3].entry[111]$_DFF_P_                        u_window_store.g_l1_entry[1].entry[62]$_DFF_P_
5     core_clk 1113   inverting     u_matcher.g_distance_dy[1].g_distance_dx[4].g_group[3].sum[12]$_DFF_P_ u_window_store.g_l1_entry[3].entry[117]$_DFF_P_
6     core_clk 1113   non-inverting u_matcher.e4_cost[64]$_DFF_P_                                          u_matcher.g_distance_dy[1].g_distance_dx[2].g_group[3].sum[12]$_DFF_P_
7     core_clk 1113   inverting     u_desc_queue.port_data[92]$_DFF_P_                                     u_matcher.g_store[31].samples[7]$_DFF_P_
8     core_clk 1113   inverting     u_interp_l0.line_head[0][15]$_DFF_P_                                   u_interp_l0.g_line_row[1].g_store[0].stored[51]$_DFF_P_
9     core_clk 1113   inverting     u_interp_l1.h1_part[6][11]$_DFF_P_                                     u_interp_l0.line_head[2][15]$_DFF_P_
10    core_clk 1113   non-inverting u_matcher.g_cost_dy[4].g_cost_dx[4].total[12]$_DFF_P_                  u_matcher.g_store[5].samples[31]$_DFF_P_
11    core_clk 1113   inverting     u_matcher.g_store[31].samples[12]$_DFF_P_                              u_matcher.g_cost_dy[4].g_cost_dx[4].total[11]$_DFF_P_
12    core_clk 1113   inverting     u_matcher.g_store[5].samples[34]$_DFF_P_                               u_interp_l1.h1_part[6][10]$_DFF_P_
13    core_clk 1113   inverting     u_averager.sum[49]$_DFF_P_                                             u_matcher.e4_cost[67]$_DFF_P_
14    core_clk 1113   inverting     u_interp_l0.g_line_row[2].g_store[0].stored[51]$_DFF_P_                u_interp_l1.g_line_row[2].g_store[2].stored[52]$_DFF_P_
15    core_clk 1113   inverting     u_interp_l1.g_line_row[2].g_store[2].stored[54]$_DFF_P_                u_averager.beat_data[38]$_DFF_P_
16    ring_clk 136    non-inverting u_ring_node.in_data[28]$_DFF_P_                                        u_config_sync.ctrl_request$_SDFFE_PP0P_
===== ======== ====== ============= ====================================================================== ======================================================================

The flip-flops of the reset and clock-crossing synchronizers are in no
chain, and neither are the spare flip-flops that no fix uses (section 10). The clock gates are transparent while ``scan_en`` is 1. In the
functional mode ``scan_en`` and ``test_mode`` must be held at 0.

The paths from each ``scan_in`` pin to the first flip-flop of its chain
meet hold in shift mode at every corner, with the port delays counted from
the block's mean clock arrival (run r20). In run r03 they missed by up to
51 ps, before the flow timed the scan ports for hold repair.

9 Estimates
===========

The SRAMs are the kit's fakeram models, which have a LEF, a single
typical timing view and no layout. The following therefore rest on them and
are estimates:

* timing through every SRAM, which uses the one view at all three corners
  with 10% on-chip variation on its cell delays, and with it the slacks of
  section 1.4 and the design's worst slack,
* the minimum period of ``core_clk`` and its minimum clock tree path in the
  timing models, which include the SRAMs' paths and clock pins,
* the power of the block and the IR drop of section 4.3, in which each
  SRAM counts with a fixed figure (3 mW for ``fakeram7_128x64``, 5 mW for
  ``fakeregfile_128x64`` and 6 mW for ``fakeram7_64x256``),
* the GDS, in which the 17 SRAMs are empty cells under their macro names.
  The real macros' layout must replace them before the chip's DRC and LVS.

10 Spare cells and metal-only fixes
===================================

Release 2.1 carries 108 groups of spare cells in its base layers, 1,620
spare cells and 216 tie cells in all, 277.1 um2 or 1.91% of the logic cell
area (specification, section 9.5). Each group holds two INVx2, a BUFx4, a
BUFx2, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x2, two
SDFHx1, a DFFASRHQNx1 and an ICGx2, all RVT, with every input on the
group's own tie cells and every output open. Every logic flip-flop lies
within 19.7 um of a complete group, and 90% of them have three or more
groups within 25 um. The spares are not ports and change nothing that the
top sees, but the netlist and the timing views, which hold 17 more cells a
group.

The groups are listed in ``runs/r19_spare_groups.rst``, made by
``flow/checks/spares.py`` with ``make checks``, with each group's centre,
cell count and nearest unit. ``runs/r18_spares.png`` shows them on the
placement. Spare cells are named ``spare_g<NN>_<kind>_<N>``, their tie cells
``spare_g<NN>_tiehi`` and ``spare_g<NN>_tielo``, and the tie nets
``spare_g<NN>_high`` and ``spare_g<NN>_low``.

A fix after the masks may change only the wires of M2 to M7 and the vias V1
to V6, since the cells carry their pins on M1 and the supply rails run on
M1 and M2, and M8 and M9 hold only the supply mesh. It reconnects spares on
the routed database of release 2.1 and routes the changed nets again with
no placement step (specification, section 9.6). It must re-time every path
through a changed net, and every path of a clock leaf that gained a pin,
setup at SS and hold at FF in both modes. A spare SDFH that takes new state
is stitched into the chain of its leaf, so the top's test patterns and the
chain list (section 8) change with it. The sign-off run of such a fix
freezes the base layers, pins and outline of release 2.1 under
``[frozen]``, with the final DEF of release 2.1 as its start, so the top's
LEF, pin positions and GDS base layers stay those of release 2.1.

10.1 Fix of release 2.2
-----------------------

Release 2.2 is the first such fix. Its stage (``eco/eco2.tcl``) took the
spares of ``spare_g85`` for the CTRL receiver in the core domain and of
``spare_g05`` for the STATUS receiver in the ring domain, the complete
groups nearest each receiver's registers, 7.4 um and 8.3 um away. The
other 106 groups stay complete, and every logic flip-flop still lies within
19.7 um of one. The spares in use are listed below.

===================== =========================================== ========================================================
Spare                 Use                                         Function
===================== =========================================== ========================================================
``spare_g85_sdff_0``  ``u_config_sync.ctrl_armed``, on chain 2    armed flip-flop of the CTRL receiver
``spare_g85_aoi22_0`` next state of ``ctrl_armed``                ``~reset & (armed | ~request)``
``spare_g85_nor2_0``  CTRL capture                                toggle and armed
``spare_g85_inv_0``   CTRL capture, inverted                      keep term of ``core_ctrl_refine`` and ``core_ctrl_seen``
``spare_g85_nor2_1``  next state of ``ctrl_ack``                  ``~reset & request``
``spare_g05_sdff_0``  ``u_config_sync.status_armed``, on chain 16 armed flip-flop of the STATUS receiver, held inverted
``spare_g05_oai22_0`` next state of ``status_armed``              ``~(run & (armed | ~request))``
``spare_g05_nand2_0`` STATUS capture, inverted                    keep term of ``ring_status_err`` and ``ring_blocks``
``spare_g05_inv_0``   STATUS capture                              toggle and armed
``spare_g05_nand2_1`` next state of ``status_ack``, inverted      ``~(run & request)``
``spare_g05_inv_1``   next state of ``status_ack``                ``run & request``
===================== =========================================== ========================================================

The two new flip-flops join the leaves ``clknet_leaf_66_core_clk`` and
``clknet_leaf_1_ring_clk`` and the scan chains after ``ctrl_ack`` and
``status_ack``. No asynchronous spare flip-flop is used, so the block stays
full scan. The nets whose connections changed are listed below, as the
stage's list gives them. Those that lost a pin were routed again in full,
and those that only gained pins kept their wires.

============================================ ======================================================================
Net                                          Change
============================================ ======================================================================
``spare_g85_low``                            loses 13 spare pins
``u_config_sync.ctrl_armed_n``               new net, gains spare_g85_aoi22_0/A1, spare_g85_sdff_0/QN,
                                             spare_g85_nor2_0/B, u_config_sync.core_ctrl_refine$_SDFFE_PP1P_/SI
``u_config_sync._180_``                      gains spare_g85_aoi22_0/A2; loses u_config_sync.ctrl_ack$_DFFE_PP_/D
``net6919``                                  gains spare_g85_aoi22_0/B1, spare_g85_aoi22_0/B2, spare_g85_nor2_1/A;
                                             loses u_config_sync._598_/C
``u_config_sync.ctrl_armed_next``            new net, gains spare_g85_aoi22_0/Y, spare_g85_sdff_0/D
``u_config_sync._243_``                      gains spare_g85_nor2_0/A; loses u_config_sync._684_/A2,
                                             u_config_sync._670_/A2
``u_config_sync.ctrl_capture``               new net, gains spare_g85_nor2_0/Y, spare_g85_inv_0/A,
                                             u_config_sync._683_/A2
``u_config_sync.ctrl_capture_n``             new net, gains spare_g85_inv_0/Y, u_config_sync._684_/A2,
                                             u_config_sync._670_/A2
``u_config_sync._244_``                      loses u_config_sync._683_/A2
``u_config_sync.u_ctrl_request_sync._01_``   gains spare_g85_nor2_1/B
``u_config_sync.ctrl_ack_next``              new net, gains spare_g85_nor2_1/Y, u_config_sync.ctrl_ack$_DFFE_PP_/D
``spare_g05_low``                            loses 14 spare pins
``u_config_sync.status_armed``               new net, gains spare_g05_oai22_0/A1, spare_g05_sdff_0/QN,
                                             spare_g05_nand2_0/B, u_ring_node.ring_out_data\[33\]$_DFF_P_/SI
``u_config_sync.u_status_request_sync._01_`` gains spare_g05_oai22_0/A2
``_2065_``                                   gains spare_g05_oai22_0/B1, spare_g05_oai22_0/B2, spare_g05_nand2_1/A;
                                             loses u_config_sync._540_/A2
``u_config_sync.status_armed_next_n``        new net, gains spare_g05_oai22_0/Y, spare_g05_sdff_0/D
``u_config_sync._205_``                      gains spare_g05_nand2_0/A; loses u_config_sync._553_/A3,
                                             u_config_sync._549_/A
``u_config_sync.status_capture_n``           new net, gains spare_g05_nand2_0/Y, spare_g05_inv_0/A,
                                             u_config_sync._548_/B
``u_config_sync.status_capture``             new net, gains spare_g05_inv_0/Y, u_config_sync._553_/A3,
                                             u_config_sync._549_/A
``u_config_sync._206_``                      loses u_config_sync._548_/B
``u_config_sync._176_``                      gains spare_g05_nand2_1/B
``u_config_sync.status_ack_next_n``          new net, gains spare_g05_nand2_1/Y, spare_g05_inv_1/A
``u_config_sync.status_ack_next``            new net, gains spare_g05_inv_1/Y, u_config_sync.status_ack$_DFFE_PP_/D
``u_config_sync._282_``                      loses u_config_sync.status_ack$_DFFE_PP_/D
``u_config_sync._006_``                      gains u_config_sync._598_/C
``u_config_sync._182_``                      gains u_config_sync._540_/A2
``u_config_sync._238_``                      loses u_config_sync._540_/B2
``u_config_sync.u_ctrl_ack_sync._01_``       gains u_config_sync._540_/B2
``clknet_leaf_66_core_clk``                  gains spare_g85_sdff_0/CLK
``net3415``                                  gains spare_g85_sdff_0/SE
``u_config_sync._108_``                      gains spare_g85_sdff_0/SI; loses
                                             u_config_sync.core_ctrl_refine$_SDFFE_PP1P_/SI
``clknet_leaf_1_ring_clk``                   gains spare_g05_sdff_0/CLK
``net5246``                                  gains spare_g05_sdff_0/SE
``u_config_sync._104_``                      gains spare_g05_sdff_0/SI; loses
                                             u_ring_node.ring_out_data\[33\]$_DFF_P_/SI
============================================ ======================================================================

The sign-off run's frozen check found the base layers, pins and outline of
release 2.1 unchanged, and M8, M9, V7 and V8 unchanged. M1 changes only by
the landing pads of the 59 added and 51 removed V1 vias, each inside the
M1 shape of its pin, so the M1 mask is that of release 2.1. The mask layers
that change are M2 to M7 and V1 to V6.
