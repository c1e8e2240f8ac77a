=====================================
Lovech-BPU integration
=====================================

Lovech-BPU (``lovech_bpu``) is delivered to the decoder's top level as one
hardened block in ASAP7, 250.776 x 171.450 um, with 17 SRAM macros inside.
It runs on ``core_clk`` at 1.0 GHz and ``ring_clk`` at 200 MHz, and takes a
single supply pair, ``VDD`` and ``VSS``, on M9. This document gives what the
top needs to place, connect, time and test it. It describes release 1.1,
which is release 1.0 with ECO 1 (section 1.5). The figures are from run r11,
the closing run of release 1.1, unless stated otherwise, and those that rest on the abstract SRAM models are
estimates (section 9). The ports themselves are described in the Lovech-BPU
interface document.

1 Views
=======

1.1 Files
---------

``make eco1-views`` writes the views of release 1.1 from the ECO layout into
``build/lovech_bpu_eco1/build/lovech_bpu/views/``, reads them back and compares their timing with the block's
own (section 1.4). ``make views`` does the same for release 1.0 in
``build/lovech_bpu/views/``. The layout is rebuilt first if any of its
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
core_clk SS     260.596 239.487 281.705
core_clk TT     201.636 184.431 218.841
core_clk FF     168.599 154.553 182.644
ring_clk SS     66.266  60.755  71.779
ring_clk TT     49.742  45.737  53.747
ring_clk FF     40.293  37.176  43.408
======== ====== ======= ======= =======

The shift mode's mean and reference flip-flop are taken again under that
mode's case analysis. Its reference arrivals lie within 3.0 ps of these and
are given in the header of each file.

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
``desc_valid``      setup                  72.0     71.9    1.6      1.6
``desc_valid``      hold                   136.8    131.3   113.2    110.1
``fetch_ret_data``  setup                  -19.3    -19.3   -51.2    -51.2
``fetch_ret_data``  hold                   141.7    141.6   118.1    118.0
``rv_ready``        setup                  20.1     20.1    -19.8    -19.8
``rv_ready``        hold                   159.5    156.1   117.5    117.2
``fetch_req_valid`` clock to output, late  576.5    576.2   317.3    317.0
``fetch_req_valid`` clock to output, early 443.2    443.4   257.4    257.4
``rv_data``         clock to output, late  423.5    423.2   252.9    252.6
``rv_data``         clock to output, early 343.0    343.3   210.1    210.1
``smp_valid``       clock to output, late  660.3    660.0   371.7    371.5
``smp_valid``       clock to output, early 432.6    432.6   248.8    248.8
=================== ====================== ======== ======= ======== =======

The models agree with flat timing within 0.3 ps, except for hold at
``desc_valid`` and ``rv_ready``, where they ask up to 5.5 ps and 3.4 ps more
than the flat netlist needs. Without the top's derates the latest clock to
output would be 12 to 32 ps short of the flat figure and the earliest one
11 to 23 ps long, which would hide setup and hold misses at the top. The
full table, with TT, is ``build/lovech_bpu_eco1/build/lovech_bpu/model_arcs.rst``.

The models give the clock tree from each clock pin to the registers as
minimum and maximum clock tree path tables, against the transition at the
pin. The first point of each table, at zero transition, is given below with
the minimum period of ``core_clk``.

====== ============================ ============================= =============================
Corner core_clk minimum period (ps) core_clk tree, min / max (ps) ring_clk tree, min / max (ps)
====== ============================ ============================= =============================
SS     976.0                        110.2 / 270.7                 52.8 / 58.2
TT     689.6                        88.5 / 212.0                  40.6 / 44.6
FF     541.7                        76.1 / 179.8                  33.8 / 37.1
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

In run r11 the largest difference in the last item was below 0.05 ps. The
comparison and the worst slack of each port group are in
``build/lovech_bpu_eco1/build/lovech_bpu/port_slacks.rst``, and the pin, supply and scan chain tables of
sections 3, 4 and 8 in ``build/lovech_bpu_eco1/build/lovech_bpu/handoff.rst``.

``make eco1-views-selftest`` (``make views-selftest`` for release 1.0) runs the check on broken copies of the views. It
must fail on a model without ``smp_last``, on an abstract without
``smp_last``, on a slow and a fast model that have changed places and on
functional constraints that source the sign-off helper. The comparison must
fail on hand-off constraints in which one input budget is 20 ps longer, and
the filter that removes the driving cells must refuse one that it cannot
remove.

1.5 Changes from release 1.0
----------------------------

Release 1.1 adds ten ``OR2x2_ASAP7_75t_R`` cells to the layout of release
1.0, five in each interpolator (``u_interp_l0.row_address_reset_0`` to
``_4`` and likewise in ``u_interp_l1``), in sites that held fill, and
reroutes 22 nets beside them. No other cell moved or changed, and the
outline, pins and clock tree are those of release 1.0. The views of the two
releases differ as listed below (run r11 against run r09).

========================= ===================================================================
View                      Difference
========================= ===================================================================
LEF abstract              none
Netlist and SPEF          the ten cells and the 22 nets
Scan chains               none
Timing models             area 0.875 um2 larger; clock to output of ``fetch_req_data[16]``
                          and ``[20]`` up to 0.29 ps later at SS, 0.18 ps at TT and 0.12 ps
                          at FF; setup at ``desc_valid`` up to 0.14 ps larger; every other
                          value within 0.01 ps
Constraints               the reference arrival in the header of the shift mode's SS file,
                          0.001 ps later; the functional files are the same
GDS                       the ten cells, their wires and the fill around them
========================= ===================================================================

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
Starting utilization           54.16%
SRAM macros                    17, 7174.0 um2
Logic cells after layout       97,047, 15,092.1 um2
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
clear of each corner. Each group sits beside the logic that it serves. The
table
gives each group's edge and its span along that edge, in um from the die's
lower-left corner (y on the west and east edges, x on the north and south
edges). It is taken from the final DEF by ``flow/checks/handoff_tables.py``.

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
Rail   Block's drop (r11)  Share of limit   Top's share, at the block's M9 pins
====== =================== ================ ====================================
VDD    14.1 mV, 2.01%      67%              6.9 mV, 0.99%
VSS    12.5 mV, 1.78%      59%              8.5 mV, 1.22%
====== =================== ================ ====================================

The figures are those of the IR check in the sign-off report of r11. The
worst drop of both rails lies at the P0 register files (``u_pred_store``)
in the east column, at (212.7, 55.3) um for VDD and (212.7, 90.8) um for
VSS. The block drew 142.8 mW in that run, with each SRAM at the fixed figure
given in section 9.

5 Clocks
========

The two clocks are asynchronous to each other. The only crossings are
inside the block (specification, section 6.1), so the top needs no relation
between them. Clock uncertainty is 30 ps for setup and 8 ps for hold in
every mode. In shift mode both clock ports are driven at 125 MHz.

The arrival of each clock at the block's flip-flops is given below, as
measured in r11 by the own checks with the input driver of sign-off on the
clock port and with the timing derates. The mean is taken midway between
early and late arrival at each flip-flop, and the latest arrival is the
insertion delay that the specification limits to 350 ps.

========== ====== ========= ============== ================ =========
Clock      Corner Flops     Mean arrival   Latest arrival   Skew
                            (ps)           (ps)             (ps)
========== ====== ========= ============== ================ =========
core_clk   SS     17,807    260.6          294.0            23.8
core_clk   FF     17,807    168.6          193.5            19.7
ring_clk   SS     141       66.3           73.0             2.5
ring_clk   FF     141       40.3           44.6             1.6
========== ====== ========= ============== ================ =========

The top balances its own registers that talk to the block against the
block's mean arrival, which is where the port budgets of section 6 count
from. The 17 SRAM clock pins are reached earlier, at 138.3 ps on average at
SS and 96.8 ps at FF, and are no concern of the top, since no SRAM pin is a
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

A top register that launches into ``desc_data``, for example, has 450 ps
from the block's mean ``core_clk`` arrival to the pin, and the block has the
remaining 550 ps less the 30 ps uncertainty. Seen from the block's clock
pin, as the hand-off files give it, the same budget is a maximum input
delay of 450 ps plus the late reference arrival of section 1.2, which is
731.7 ps at SS and 632.6 ps at FF. The top's clock arrival at its own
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
power-up      both inputs low together, with both clocks   released in either order, the copies of CTRL,
              running, for at least four ``ring_clk``      STATUS and BLOCKS at their reset values until
              cycles                                       the first transfer
============= ============================================ =================================================

``ring_out_valid`` is not gated by the reset input, so a flit that is on
``ring_out`` when ``ring_rst_n`` falls is delivered whole.

The power-up row is a requirement on the top. Once it has been met, the
inputs may rise in either order and at any interval, and from then on each
domain may be reset alone. A domain that is reset while the other has not yet
been reset, because the other clock is stopped or its reset input has not yet
fallen, can later capture an arbitrary CTRL value into the core or arbitrary
STATUS and BLOCKS values into the ring. Section 6.2 (Resets) of the
specification derives the count of four cycles.

In test mode (``test_mode`` = 1) both reset inputs reach the registers
directly and the outputs are not gated. The core then leaves reset at e1,
and the ring node takes a flit from the first ``ring_clk`` edge after
``ring_rst_n`` rises.

8 Scan
======

The block has 17 scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. They shift with ``test_mode`` = 1 and ``scan_en`` = 1 on the
rising edge of their clock. Every stage inverts, so a chain of odd length
delivers its data inverted. The chains are listed below with the flip-flop
at each end. ``lovech_bpu_scan_chains.txt`` gives every chain's flip-flops
in shift order, from ``scan_in`` on, for the top's test patterns.

===== ======== ====== ============= ======================================= =====================================================================
Chain Clock    Length Polarity      First flip-flop                         Last flip-flop
===== ======== ====== ============= ======================================= =====================================================================
0     core_clk 1113   inverting     u_desc_queue.port_data[135]$_DFF_P_     u_desc_queue.port_data[0]$_DFF_P_
1     core_clk 1113   inverting     u_desc_queue.dq_data[4]$_DFF_P_         u_interp_l0.h1_part[8][0]$_DFF_P_
2     core_clk 1113   inverting     u_desc_queue.dq_data[2]$_DFF_P_         u_window_store.l1_head[51]$_DFF_P_
3     core_clk 1113   inverting     u_desc_queue.dq_data[24]$_DFF_P_        u_window_store.l0_head[227]$_DFF_P_
4     core_clk 1113   inverting     u_config_sync.ctrl_ack$_DFFE_PP_        u_fetch_ctrl.port_data[175]$_DFF_P_
5     core_clk 1113   inverting     u_window_store.l0_rd_data[4]$_DFF_P_    u_window_store.l1_head[162]$_DFF_P_
6     core_clk 1113   inverting     u_config_sync.status_hold[3]$_DFFE_PP_  u_matcher.g_distance_dy[3].g_distance_dx[2].g_group[3].sum[2]$_DFF_P_
7     core_clk 1113   inverting     u_interp_l0.line[21][18]$_DFF_P_        u_window_store.even_read_data[192]$_DFF_P_
8     core_clk 1113   inverting     u_interp_l0.line[21][26]$_DFF_P_        u_matcher.band_q[2][136]$_DFF_P_
9     core_clk 1112   non-inverting u_interp_l0.line[9][3]$_DFF_P_          u_window_store.even_read_data[27]$_DFF_P_
10    core_clk 1112   non-inverting u_interp_l0.line[15][1]$_DFF_P_         u_matcher.band_q[1][127]$_DFF_P_
11    core_clk 1112   non-inverting u_interp_l0.line[26][4]$_DFF_P_         u_matcher.g_distance_dy[2].g_distance_dx[1].g_group[3].sum[2]$_DFF_P_
12    core_clk 1112   non-inverting u_interp_l1.line[20][6]$_DFF_P_         u_matcher.g_store[16].samples[35]$_DFF_P_
13    core_clk 1112   non-inverting u_interp_l1.line[2][32]$_DFF_P_         u_interp_l1.line[14][32]$_DFF_P_
14    core_clk 1112   non-inverting u_interp_l1.line[22][32]$_DFF_P_        u_interp_l1.v1_part[8][1]$_DFF_P_
15    core_clk 1112   non-inverting u_interp_l1.line[21][37]$_DFF_P_        u_averager.beat_data[36]$_DFF_P_
16    ring_clk 135    inverting     u_config_sync.ctrl_request$_SDFFE_PP0P_ u_config_sync.ring_blocks[14]$_SDFFE_PP0P_
===== ======== ====== ============= ======================================= =====================================================================

The flip-flops of the reset and clock-crossing synchronizers are in no
chain. The clock gates are transparent while ``scan_en`` is 1. In the
functional mode ``scan_en`` and ``test_mode`` must be held at 0.

The paths from each ``scan_in`` pin to the first flip-flop of its chain
meet hold in shift mode at every corner, with the port delays counted from
the block's mean clock arrival (run r11). In run r03 they missed by up to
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
