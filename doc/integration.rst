=====================================
Lovech-BPU integration
=====================================

Lovech-BPU (``lovech_bpu``) is delivered to the decoder's top level as one
hardened block in ASAP7, 250.776 x 171.450 um, with 17 SRAM macros inside.
It is signed off with ``core_clk`` at 1.2 GHz (833 ps) and ``ring_clk`` at
200 MHz, and is specified for the clock range of the interface document,
section 1. It takes a single supply pair, ``VDD`` and ``VSS``, on M9. This
document
gives what the top needs to place, connect, time and test it. It describes
release 3.0, a new layout of the function of release 2.2 at 833 ps, with
the ports, pin positions, outline and abstract of releases 2.0 to 2.2
(section 1.7). The figures are from run r27, whose layout the closing run
of release 3.0 rebuilt, unless stated otherwise, and those that rest on the
abstract SRAM models are estimates (section 9). Release 2.2 builds from
commit 2dac314, and sections 1.5, 1.6 and 10.1 keep what changed in the
releases before. The ports themselves are
described in the Lovech-BPU interface document.

1 Views
=======

1.1 Files
---------

``make views`` writes the views into ``build/lovech_bpu/views/``, reads
them back and compares their timing with the block's own (section 1.4). The layout is rebuilt first if any of its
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

The derivative ``lovech_bpu_deep`` has the same files under its own name,
written into ``build/lovech_bpu_deep/views/`` by ``make
LEVEL=lovech_bpu_deep views``. Its views and the base's can stand in one
library.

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
core_clk SS     263.796 241.791 285.802
core_clk TT     202.680 187.082 218.278
core_clk FF     168.093 155.278 180.909
ring_clk SS     71.617  65.748  77.485
ring_clk TT     53.974  49.661  58.282
ring_clk FF     43.755  40.389  47.133
======== ====== ======= ======= =======

The shift mode's mean and reference flip-flop are taken again under that
mode's case analysis. Its mean arrivals lie within 0.6 ps of these, and its
reference arrivals are given in the header of each file.

1.3 Timing models
-----------------

Each model describes the block as one cell, ``lovech_bpu``, in a library of
its own name (``lovech_bpu_ss`` and so on). Each is written in a session in
which only its own corner's libraries and SPEF file are loaded (the slow
SPEF at TT), from that corner's functional constraints with the
``set_driving_cell`` line removed, so the top's own drivers are counted
once. With several corners loaded, every model would take the slow corner's
clock-to-output delays, which hides hold misses at the top. ``test_mode`` is
held at 0 in that mode, so it has no arcs. The model writer leaves out the
exceptions that name an end point (``-to``), so those paths are timed in
full. The only such exceptions are the bounds on the crossings between the
two clocks, whose paths lie inside the block, and the bounds on the scan
outputs.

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
``desc_valid``      setup                  17.9     17.9    -18.9    -18.8
``desc_valid``      hold                   185.8    185.7   131.8    131.8
``fetch_ret_data``  setup                  -65.2    -65.2   -69.0    -68.9
``fetch_ret_data``  hold                   186.8    186.9   135.0    135.1
``rv_ready``        setup                  -146.2   -146.2  -103.3   -103.2
``rv_ready``        hold                   213.8    213.8   141.0    141.0
``fetch_req_valid`` clock to output, late  501.3    501.0   291.0    290.9
``fetch_req_valid`` clock to output, early 412.2    412.4   245.5    245.6
``rv_data``         clock to output, late  395.5    395.4   240.8    240.5
``rv_data``         clock to output, early 331.0    331.0   203.2    203.3
``smp_valid``       clock to output, late  537.2    537.0   315.0    314.9
``smp_valid``       clock to output, early 400.7    400.6   238.3    238.4
=================== ====================== ======== ======= ======== =======

The models agree with flat timing within 0.3 ps (run r27). Without the
top's derates the latest clock to output would be 11 to 25 ps short of the
flat figure and the earliest one 11 to 22 ps long, which would hide setup
and hold misses at the top. The
full table, with TT, is ``build/lovech_bpu/model_arcs.rst``.

The models give the clock tree from each clock pin to the registers as
minimum and maximum clock tree path tables, against the transition at the
pin. The first point of each table, at zero transition, is given below with
the minimum period of ``core_clk``.

====== ============================ ============================= =============================
Corner core_clk minimum period (ps) core_clk tree, min / max (ps) ring_clk tree, min / max (ps)
====== ============================ ============================= =============================
SS     817.4                        143.0 / 274.3                 56.4 / 61.1
TT     579.6                        111.7 / 211.3                 43.6 / 47.2
FF     455.9                        95.5 / 176.8                  36.3 / 39.5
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

In run r27 the largest difference in the last item was 0.001 ps. The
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

1.7 Changes from release 2.2
----------------------------

Release 3.0 is a new synthesis and layout of the function of release 2.2
with ``core_clk`` at 833 ps, in the same outline and floorplan, with the
same macro places and pins (specification, section 10). The views of run
r23 were compared with those of run r27, and the differences are listed
below.

========================= ===================================================================
View                      Difference
========================= ===================================================================
LEF abstract              none. The file is byte for byte that of releases 2.0 to 2.2
                          (``make lef-check``), with the same 775 pins, outline and 13
                          obstruction rectangles
Netlist and SPEF          the same port declarations, 96,356 placed cells in place of 86,431
                          and 103,037 nets in the SPEF. The layout holds 1,424 hold buffers
                          in place of 2,676
Scan chains               the same 17 chains between the same pins, in a new order: 14 core
                          chains of 1,116 flip-flops, 2 of 1,115 and the ring chain of 136
                          (section 8)
Liberty and constraints   ``core_clk`` at 833 ps, and the crossing, reset and static scan
                          bounds at one period. The reference arrivals of ``core_clk`` are
                          25 ps earlier at SS and 19 ps earlier at FF (section 1.2), since
                          the tree is shallower, and those of ``ring_clk`` 5.5 and 3.1 ps
                          later
Power                     167.02 mW on the workload at TT in place of 138.85 mW, of which
                          33.62 mW is logic power in place of 27.27 mW and 133.40 mW the
                          SRAMs at their fixed figures for 1.2 GHz (run r40, estimates). The
                          static drop is given in section 4.3
GDS                       a new layout under the same top cell, with the same extent and
                          layers. The three SRAM masters are still empty cells
========================= ===================================================================

The refined-vector port behaves as the interface document, section 5.3,
gives: after a transfer ``rv_valid`` is low for one cycle, so vectors leave
at most one every two cycles, and a vector whose predecessor leaves at the
seventh edge after E0 is offered at the eighth. The block still makes one
vector every 96 cycles. The top needs new test patterns, because the chains'
order and lengths have changed.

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
Utilization at the floorplan   56.07% (54% at the RTL freeze)
SRAM macros                    17, 7174.0 um2
Logic cells after layout       96,356, 15,615.0 um2 (run r27)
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
Rail   Block's drop (r40)  Share of limit   Top's share, at the block's M9 pins
====== =================== ================ ====================================
VDD    16.1 mV, 2.30%      77%              4.9 mV, 0.70%
VSS    15.3 mV, 2.19%      73%              5.7 mV, 0.81%
====== =================== ================ ====================================

The figures are those of the IR check in the sign-off report of run r40,
on the layout of run r27. The worst drop of both rails lies at the P0
register files (``u_pred_store``) in the east column, at (213.2, 55.3) um
for VDD and (213.2, 90.8) um for VSS. The block drew 167.0 mW in that run,
with each SRAM at its fixed figure for 1.2 GHz (section 9).

5 Clocks
========

The two clocks are asynchronous to each other. The only crossings are
inside the block (specification, section 6.1), so the top needs no relation
between them. Clock uncertainty is 30 ps for setup and 8 ps for hold in
every mode. In shift mode both clock ports are driven at 125 MHz.

The arrival of each clock at the block's flip-flops is given below, as
measured in r27 by the own checks with the input driver of sign-off on the
clock port and with the timing derates. The mean is taken midway between
early and late arrival at each flip-flop, and the latest arrival is the
insertion delay that the specification limits to 350 ps.

========== ====== ========= ============== ================ =========
Clock      Corner Flops     Mean arrival   Latest arrival   Skew
                            (ps)           (ps)             (ps)
========== ====== ========= ============== ================ =========
core_clk   SS     17,864    263.8          297.8            46.6
core_clk   FF     17,864    168.1          190.4            28.5
ring_clk   SS     142       71.6           78.2             1.5
ring_clk   FF     142       43.8           48.0             1.4
========== ====== ========= ============== ================ =========

The top balances its own registers that talk to the block against the
block's mean arrival, which is where the port budgets of section 6 count
from. The 17 SRAM clock pins are reached earlier, at 168.0 ps on average at
SS and 113.6 ps at FF, and are no concern of the top, since no SRAM pin is a
port. The capture register of ``rv_ready`` and the gate stage of
``rv_valid`` are clocked about 35 ps ahead of the mean, within the 5% of
the period that sign-off allows a port register (specification, section
10.4). The timing models give the tree without the input driver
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

The 0 ps minimum costs hold buffers at the inputs. Of the 1,424 hold
buffers of release 3.0, 1,393 are on input paths, 734 of them on
``desc_data``, 607 on ``fetch_ret_data`` and 48 on ``ring_in_data`` (run
r27, ``runs/r27_hold_paths.rst``). Without them the worst of these paths
would lack the hold slack below. A top that guarantees a minimum input
delay at least that large for a group, counted as the budgets are, does not
need that group's buffers, and a later release built with that minimum in
its constraints can leave them out. A guarantee below the figure saves
none of them.

============================= ======= ================ ================
Ports                         Buffers Lacking at SS    Lacking at FF
                                      (ps)             (ps)
============================= ======= ================ ================
``desc_data``                 734     38.5             34.2
``fetch_ret_data``            607     18.8             27.7
``ring_in_data``              48      none             5.1
``scan_en``                   3       6.3              9.6
``fetch_req_ready``           1       none             none
============================= ======= ================ ================

A top register that launches into ``desc_data``, for example, has 450 ps
from the block's mean ``core_clk`` arrival to the pin, and the block has the
remaining 383 ps less the 30 ps uncertainty. Seen from the block's clock
pin, as the hand-off files give it, the same budget is a maximum input
delay of 450 ps plus the late reference arrival of section 1.2, which is
735.8 ps at SS and 630.9 ps at FF. At the refined-vector port the block
has 153 ps in each direction, and its capture register of ``rv_ready``
meets hold by 3.4 ps at FF and setup by 16.3 ps at SS (run r27). The top's clock arrival at its own
registers, relative to the block's mean arrival, is part of its budget.

The reset inputs are bounded to one core period (833 ps) from the pin to
the reset synchronizers and to the gated outputs, with clock latency
ignored, and have no hold or removal check. In the functional mode
``scan_en``, the scan inputs and the scan outputs are bounded to 833 ps in
the same way, with no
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
``ring_out`` when ``ring_rst_n`` falls is delivered whole. A core reset
ends a block that is leaving without ``smp_last`` and loses the refined
vectors not yet transferred, so reconstruction and the motion-vector
predictor must be reset with the core, or drop a partial block.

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

===== ======== ====== ============= ======================================================= =======================================================
Chain Clock    Length Polarity      First flip-flop                                         Last flip-flop
===== ======== ====== ============= ======================================================= =======================================================
0     core_clk 1116   non-inverting u_window_store.g_l1_entry[2].entry[68]$_DFF_P_          u_rv_port.entry[1][26]$_DFFE_PP_
1     core_clk 1116   non-inverting u_window_store.segment_samples[45]$_DFF_P_              u_window_store.g_l1_entry[6].entry[120]$_DFF_P_
2     core_clk 1116   non-inverting u_window_store.g_l1_entry[6].entry[139]$_DFF_P_         u_window_store.g_l1_entry[0].entry[79]$_DFF_P_
3     core_clk 1116   inverting     u_window_store.g_l1_entry[0].entry[71]$_DFF_P_          u_window_store.g_l1_entry[2].entry[66]$_DFF_P_
4     core_clk 1116   non-inverting u_desc_queue.dq_data[194]$_DFF_P_                       u_interp_l0.g_line_row[2].g_store[2].stored[18]$_DFF_P_
5     core_clk 1116   inverting     u_interp_l1.line_head[6][44]$_DFF_P_                    u_window_store.segment_samples[24]$_DFF_P_
6     core_clk 1116   inverting     u_rv_port.entry[1][24]$_DFFE_PP_                        u_interp_l0.row_samples[143]$_DFF_P_
7     core_clk 1116   non-inverting u_interp_l0.row_samples[129]$_DFF_P_                    u_desc_queue.dq_data[157]$_DFF_P_
8     core_clk 1116   non-inverting u_window_store.even_read_data[13]$_DFF_P_               u_window_store.odd_read_data[67]$_DFF_P_
9     core_clk 1116   non-inverting u_interp_l0.g_line_row[2].g_store[2].stored[16]$_DFF_P_ u_interp_l0.g_line_row[3].g_store[1].stored[58]$_DFF_P_
10    core_clk 1116   non-inverting u_interp_l0.g_line_row[3].g_store[1].stored[57]$_DFF_P_ u_matcher.g_store[29].samples[13]$_DFF_P_
11    core_clk 1116   non-inverting u_matcher.g_store[29].samples[8]$_DFF_P_                u_matcher.band_q[1][136]$_DFF_P_
12    core_clk 1115   non-inverting u_matcher.band_q[1][139]$_DFF_P_                        u_averager.beat_data[26]$_DFF_P_
13    core_clk 1116   inverting     u_window_store.odd_read_data[60]$_DFF_P_                u_interp_l1.g_line_row[5].g_store[1].stored[8]$_DFF_P_
14    core_clk 1116   non-inverting u_interp_l1.g_line_row[4].g_store[1].stored[8]$_DFF_P_  u_interp_l1.line_head[6][41]$_DFF_P_
15    core_clk 1115   inverting     u_averager.beat_data[23]$_DFF_P_                        u_averager.g_entry[15].stored[27]$_DFF_P_
16    ring_clk 136    non-inverting u_ring_node.in_data[15]$_DFF_P_                         u_config_sync.status_armed$_SDFFE_PP0P_
===== ======== ====== ============= ======================================================= =======================================================

The flip-flops of the reset and clock-crossing synchronizers are in no
chain, and neither are the spare flip-flops that no fix uses (section 10). The clock gates are transparent while ``scan_en`` is 1. In the
functional mode ``scan_en`` and ``test_mode`` must be held at 0.

The paths from each ``scan_in`` pin to the first flip-flop of its chain
meet hold in shift mode at every corner, with the port delays counted from
the block's mean clock arrival (run r27). In run r03 they missed by up to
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
  SRAM counts with a fixed figure at 1.2 GHz (3.6 mW for
  ``fakeram7_128x64``, 6.0 mW for ``fakeregfile_128x64`` and 7.2 mW for
  ``fakeram7_64x256``, 69.6 mW for the 17 together),
* the GDS, in which the 17 SRAMs are empty cells under their macro names.
  The real macros' layout must replace them before the chip's DRC and LVS.

10 Spare cells and metal-only fixes
===================================

Release 3.0 carries 108 groups of spare cells in its base layers, placed
after the clock tree, 1,620 spare cells and 216 tie cells in all, 277.1 um2
or 1.77% of the logic cell area (specification, section 9.5). Each group holds two INVx2, a BUFx4, a
BUFx2, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x2, two
SDFHx1, a DFFASRHQNx1 and an ICGx2, all RVT, with every input on the
group's own tie cells and every output open. Every logic flip-flop lies
within 16.4 um of a complete group, and 90% of them have three or more
groups within 25 um (run r27). The spares are not ports and change nothing that the
top sees, but the netlist and the timing views, which hold 17 more cells a
group.

The groups are listed in ``runs/r27_spare_groups.rst``, made by
``flow/checks/spares.py`` with ``make checks``, with each group's centre,
cell count and nearest unit. ``make spares`` draws them on the placement
after the tree (``4_1_spares.png``). Spare cells are named ``spare_g<NN>_<kind>_<N>``, their tie cells
``spare_g<NN>_tiehi`` and ``spare_g<NN>_tielo``, and the tie nets
``spare_g<NN>_high`` and ``spare_g<NN>_low``.

A fix after the masks may change only the wires of M2 to M7 and the vias V1
to V6, since the cells carry their pins on M1 and the supply rails run on
M1 and M2, and M8 and M9 hold only the supply mesh. It reconnects spares on
the routed database of the release and routes the changed nets again with
no placement step (specification, section 9.6), as release 2.2 did on
release 2.1. It must re-time every path
through a changed net, and every path of a clock leaf that gained a pin,
setup at SS and hold at FF in both modes. A spare SDFH that takes new state
is stitched into the chain of its leaf, so the top's test patterns and the
chain list (section 8) change with it. The sign-off run of such a fix
freezes the base layers, pins and outline of the release that it fixes
under ``[frozen]``, with that release's final DEF as its start, so the
top's LEF, pin positions and GDS base layers stay those of that release.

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

11 Derivative lovech_bpu_deep
=============================

The derivative ``lovech_bpu_deep`` is a second cell, not a variant of the
base's: its netlist module, GDS top cell, LEF macro, Liberty cell, SPEF
design and constraint files are all named ``lovech_bpu_deep``, and its
views stand beside the base's in one library. Its instance names are the
base's, so the constraints of section 1.2 serve it as they are. It is built
with ``make LEVEL=lovech_bpu_deep`` into ``build/lovech_bpu_deep``, and
its views are made by ``make LEVEL=lovech_bpu_deep views``. The figures
below are those of run r38, the closing run of release 4.0, in which the
derivative does not sign off (section 11.6).

11.1 Outline and pins
---------------------

============================== ==========================================
Item                           Value
============================== ==========================================
Die                            282.636 x 192.780 um (54,486.6 um2)
Core                           271.188 x 180.900 um at (5.724, 5.940)
Utilization at the floorplan   53.97% at the RTL freeze
SRAM macros                    17: fourteen 256x64 window banks, one
                               128x64 queue register file, two 64x256 P0
                               banks
Logic cells after layout       99,519, 15,937.7 um2 (run r38)
Signal layers                  M2 to M7
Supply layers                  M8 and M9
============================== ==========================================

The pins have the base's shapes, layers, track rules and edges (section 3),
and lie at the positions of run r31, fixed in
``flow/lovech_bpu_deep/pin_positions.tcl``. Their groups and spans are
given in ``handoff.rst`` of the derivative's view step, and its LEF is held
byte for byte from the release on by ``make LEVEL=lovech_bpu_deep
lef-check``.

11.2 Ports
----------

The ports, widths, formats and budgets are the base's (section 6), with
the differences of the interface document, section 8:

* the reference cache must accept sixteen outstanding window requests, not
  eight, and return them in request order;
* the derivative is built for a return latency of 500 cycles at 96 cycles a
  block, and its bench measured 547 cycles as the highest latency that
  keeps 96.00 cycles a block (specification, section 11.3);
* no return beat of a request made before a core reset may reach
  ``fetch_ret`` after that reset ends.

11.3 Supply and IR drop
-----------------------

The grid and the supply pins follow the base's rules (section 4) over the
derivative's larger die. Each SRAM counts with a fixed power, so the power
and drop below are estimates (section 9): 4.0 mW for each
``fakeram_256x64``, 6.0 mW for ``fakeregfile_128x64`` and 7.2 mW for each
``fakeram7_64x256``, 76.4 mW for the 17 together.
In run r38 the block drew 173.7 mW on the workload at TT, 34.65 mW of it
in logic, and its own static drop with ideal supplies on its M9 pins is
14.8 mV (2.12%) on ``VDD`` and 17.3 mV (2.47%) on ``VSS``, the worst at the
P0 banks in the east column. The top's share of the 3% limit is therefore
0.88% on ``VDD`` and 0.53% on ``VSS`` at the block's pins.

11.4 Clocks
-----------

The arrivals of run r38's own checks, measured as in section 5, are given
below.

========== ====== ========= ============== ================ =========
Clock      Corner Flops     Mean arrival   Latest arrival   Skew
                            (ps)           (ps)             (ps)
========== ====== ========= ============== ================ =========
core_clk   SS     18,166    291.0          333.0            37.9
core_clk   FF     18,166    192.2          219.9            30.0
ring_clk   SS     142       64.1           70.2             1.2
ring_clk   FF     142       38.8           42.7             1.3
========== ====== ========= ============== ================ =========

The 17 SRAM clock pins are reached at 158.5 ps on average at SS and 113.4
ps at FF. The port budgets count from the register that sign-off takes as
nearest the mean, whose clock arrives at 321.8 ps (late) at SS and 179.9
ps (early) at FF in run r38. The capture register of ``rv_ready`` is
clocked 38.5 ps ahead of the mean at SS and level with it at FF, and
misses hold by 8.3, 11.7 and 9.8 ps at SS, TT and FF (specification,
section 11.14), so a top that drives ``rv_ready`` must hold it for 11.7
ps, the worst of the corners checked, beyond the budget's 0 ps until a
later release closes the window.

11.5 Scan
---------

The derivative has the base's 17 chains, 16 on ``core_clk`` and one on
``ring_clk``, with the same ports; their lengths and ends are given in
``handoff.rst`` of its view step, and ``make LEVEL=lovech_bpu_deep
scan-shift`` flushes every chain.

11.6 State
----------

Release 4.0 hands the derivative over from its best routed layout, run
r38, which does not sign off: hold on ``rv_ready`` fails by 8.3 to 11.7
ps at SS, TT and FF in both modes, the only failing end, and the tree's
latest flop at SS (333.0 ps) misses the block's own aim of 320 ps, within
the specification's 350 ps. README section 5 lists both with their causes.
