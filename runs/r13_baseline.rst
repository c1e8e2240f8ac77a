==========================================
Run r13: power baseline of release 1.1
==========================================

1 Run
=====

Release 1.1 (commit 288f4d1) was built again from its commit with ``make gds
eco1`` and the sign-off command ran its power check alone on that layout
(``--only power -j 4``, own output folder). The layout is the one of run r11.
The check passed with ``power_mw`` = 142.753 on the locked workload
(4,544.1 ns, 648.69 nJ). The macro figures are the abstract SRAM models'
Liberty and the limits' fixed figures, so every power figure here is an
estimate.

The sign-off command's breakdown is given below in mW.

============== ========
Component      mW
============== ========
internal       71.164
switching      11.359
leakage        2.230
clock          5.592
sequential     14.913
combinational  10.663
macro          111.585
total          142.753
============== ========

Logic power is ``power_mw - macro_power_mw`` = 31.17 mW. The 85 mW that was
quoted for the logic earlier counted the SRAMs' Liberty power (53.6 mW) as
logic. Release 2.0's goal of at least 10% less logic power is therefore at
most 28.05 mW.

2 Where the power goes
======================

The tables below are made by ``flow/power_breakdown.py`` from the check's
``power/instances.tsv`` (generated, not edited).

Power by kind of cell (r13), mW

====================  =====  =======  =======  ======
kind                  cells  dynamic  leakage  total
====================  =====  =======  =======  ======
clock tree buffers    767    5.501    0.004    5.505
clock gates           69     0.087    0.000    0.087
flip-flops            17948  14.906   0.007    14.913
hold buffers          8985   1.206    0.001    1.206
setup repair buffers  6441   1.825    0.004    1.829
port buffers          768    0.384    0.000    0.384
logic                 62069  7.220    0.023    7.243
macros                17     51.394   2.191    53.585
logic total           97047                    31.167
====================  =====  =======  =======  ======

Logic power by unit (r13), mW

=================  =====  =====  =====  =====  ======  =====  =====  =====
unit               flops  gates  clock  hold   repair  logic  ports  total
=================  =====  =====  =====  =====  ======  =====  =====  =====
(top)              0.010  0.000  5.505  1.206  1.829   0.387  0.384  9.321
u_averager         1.324  0.000  0.000  0.000  0.000   0.153  0.000  1.476
u_config_sync      0.104  0.000  0.000  0.000  0.000   0.003  0.000  0.108
u_core_reset_sync  0.002  0.000  0.000  0.000  0.000   0.000  0.000  0.002
u_desc_queue       0.110  0.001  0.000  0.000  0.000   0.008  0.000  0.120
u_fetch_ctrl       1.386  0.000  0.000  0.000  0.000   0.180  0.000  1.567
u_interp_l0        4.538  0.014  0.000  0.000  0.000   1.735  0.000  6.286
u_interp_l1        4.532  0.016  0.000  0.000  0.000   1.754  0.000  6.302
u_matcher          0.936  0.035  0.000  0.000  0.000   1.922  0.000  2.893
u_pred_store       0.101  0.000  0.000  0.000  0.000   0.017  0.000  0.118
u_ring_node        0.039  0.000  0.000  0.000  0.000   0.005  0.000  0.045
u_ring_reset_sync  0.000  0.000  0.000  0.000  0.000   0.000  0.000  0.000
u_rv_port          0.132  0.000  0.000  0.000  0.000   0.001  0.000  0.132
u_vector_unit      0.233  0.000  0.000  0.000  0.000   0.003  0.000  0.235
u_window_store     1.465  0.021  0.000  0.000  0.000   1.074  0.000  2.560
=================  =====  =====  =====  =====  ======  =====  =====  =====

Flip-flops take 14.9 mW, the clock tree 5.5 mW, hold and setup repair buffers
3.0 mW. Leakage of the logic is 0.04 mW in all, so a threshold-voltage swap
gains nothing. The registers that toggle to no effect, by name:

======================== ========== ====== ======== =============================
Register                 Unit       Flops  mW       Behaviour
======================== ========== ====== ======== =============================
``line``                 interp L0  1,792  2.724    shifts every H group
``line``                 interp L1  1,792  2.715    shifts every H group
``fifo_entry``           averager   656    0.809    clocked every cycle, one
                                                    entry written
======================== ========== ====== ======== =============================

The line buffer moves every stored group on each H group, though each group
is read only at the head of its row. The sample buffer's 16 entries are
clocked every cycle with a recirculating enable.

3 Changes chosen and expected savings
=====================================

============================================ ===================================
Change                                       Expected saving
============================================ ===================================
scan chains in tree order (hold buffers)     about 0.4 mW, 6,000 buffers
hold repaired on the routed layout only      about 0.1 mW
line buffer: heads shift, other groups       about 2.5 mW (half of the line
written in turn under 3 gates                buffers' clocks stopped)
per-entry clock gates on the sample buffer   about 0.6 mW
============================================ ===================================

The hold tables of r11 (``r11_hold_paths.rst``) give 8,985 hold buffers, of
which 5,727 are on scan shift paths.
