==============================================
Run r25: trial placement at 833 ps
==============================================

1 Run
=====

Run r25 is the trial of release 3.0 before any change for speed. ``make
place picture path-table path-table-repaired check-floorplan`` built commit
e548531 from the RTL of release 2.2 (release 2.1's RTL with the armed
receivers of the configuration crossing folded in) with ``core_clk`` at 833
ps. The crossing, reset and static scan bounds are one core period (833 ps),
and every other constraint is as locked: uncertainty 30 ps setup and 8 ps
hold, 5% derates on cells and nets, 10% on the SRAM models, the port budgets
of the specification and the driver and load of the limits. The netlist was
synthesized for 833 ps, its flip-flops were swapped for scan flip-flops after
the floorplan, the chains were stitched after global placement, and the 91
clock gates and the spare groups are in. Timing is at SS with ideal clocks
and placement parasitics, as the placement stage reports it. The outline,
the pins and the 17 macros are those of releases 2.0 to 2.2: the macro
positions in the floorplan report equal those of run r23.

2 Result
========

The placement misses 833 ps by 99.0 ps (period 932.0 ps) with 116 failing
ends and a total negative slack of 2,151.8 ps. The figures below compare
the synthesis with that of release 2.2 (run r23, 1.0 GHz).

=================================== ============== ==============
Figure                              r23 (1.0 GHz)  r25 (833 ps)
=================================== ============== ==============
Standard cells (synthesis)          75,727         86,357
Flip-flops                          17,952         17,954
Cell area (synthesis, um2)          11,990.3       13,048.9
Cells of RVT / LVT / SLVT           55,249 /       54,869 /
                                    20,478 / 0     31,488 / 0
Utilization at the floorplan        53.61%         56.38%
Utilization after placement         --             58.19%
Placed WNS at SS (ps)               -1.3           -99.0
Placed TNS at SS (ps)               -1.5           -2,151.8
Failing ends / ends within 60 ps    --             116 / 1,687
=================================== ============== ==============

The ends by unit and path class (``make path-table``; class rules in
``flow/path_classes.py``) are below. Depth is the largest count of cells
on a failing path, and the worst path names the registers, bit indices
left out.

================= ========== ======= ============ ========== ===== ======================================================
Unit              Class      Failing Within 60 ps Worst (ps) Depth Worst path
================= ========== ======= ============ ========== ===== ======================================================
u_matcher         adder tree 29      197          -99.0      23    ``e5_offset`` to ``rv_data`` (E6)
u_rv_port         port       41      77           -74.0      7     port ``rv_ready`` to ``count``
u_interp_l0       array      8       251          -32.4      19    ``row_phase`` to ``h1_part``
u_vector_unit     port       1       1            -19.6      6     ``stage_mv1`` to ``scan_out`` (flow only)
u_window_store    port       1       2            -19.4      5     ``g_l0_entry.entry`` to ``scan_out`` (flow only)
u_averager        port       2       2            -12.8      12    port ``smp_ready`` to ``space_ok``
u_matcher         array      31      830          -12.6      22    ``band_q`` to the E2 group sums
u_interp_l1       array      2       233          -9.1       21    ``row_phase`` to ``h1_part``
u_core_reset_sync port       1       2            -5.5       5     ``stages`` to port ``rv_valid``
u_interp_l1       port       0       2            26.4       --    ``line_head`` to ``scan_out`` (flow only)
u_averager        adder tree 0       2            27.6       --    ``p1_data`` to ``sum``
u_matcher         port       0       4            32.5       --    ``band_q`` to ``scan_out`` (flow only)
u_matcher         control    0       67           34.4       --    ``u_interp_l0.out_row`` to ``store_free``
u_fetch_ctrl      port       0       17           42.2       --    port ``fetch_req_ready`` to ``window_queue``
================= ========== ======= ============ ========== ===== ======================================================

No SRAM read or write path and no crossing is within 60 ps. The scan output
paths are timed by the flow's constraints alone, which give them a budget
of 500 ps from the clock edge; sign-off bounds them by a set_max_delay of
one period, which they meet. The failing register pairs, from the log of
``make path-table``:

.. code-block:: text

   -99.0   7 ends  depth 21  u_matcher.e5_offset -> u_matcher.rv_data
   -74.0   2 ends  depth  7  rv_ready -> u_rv_port.count
   -37.2  36 ends  depth  6  rv_ready -> u_rv_port.rv_data
   -32.4   4 ends  depth 20  u_interp_l0.row_phase -> u_interp_l0.h1_part
   -28.8   4 ends  depth 23  u_interp_l0.h_phase -> u_interp_l0.v1_part
   -28.4   1 end   depth  6  rv_ready -> u_rv_port.read_pointer
   -27.4   1 end   depth  6  rv_ready -> u_rv_port.write_pointer
   -23.1   1 end   depth  5  rv_ready -> u_rv_port.rv_valid
   -14.8  22 ends  depth 23  u_matcher E2 group sums -> E3 totals
   -12.8   1 end   depth 12  smp_ready -> u_averager.space_ok
   -12.6  20 ends  depth 23  u_matcher.band_q -> E2 group sums
    -9.1   1 end   depth 21  u_interp_l1.row_phase -> u_interp_l1.h1_part
    -8.3   8 ends  depth 25  u_window_store.odd_read_data -> E2 group sums
    -5.5   1 end   depth  5  u_core_reset_sync.stages -> rv_valid
    -4.3   3 ends  depth 21  u_window_store.even_read_data -> E2 group sums
    -3.0   1 end   depth 21  u_interp_l1.v1_part -> u_interp_l1.out_data

3 Reading of the paths
======================

* **Refined-vector port.** 153 ps are left inside the block (833 - 650 -
  30). ``rv_ready`` selects the next state of 41 flip-flops: the port data
  (36), ``rv_valid``, the two-entry queue's count and both pointers. The
  path runs through the port buffer, the ``port_open`` term, a buffer tree
  of 18 to 41 loads and the count's adder. The data and ``rv_valid`` paths
  miss as well as the count, so no sizing of the count alone closes it.
* **E6, refined vector.** ``e5_offset`` passes the refine select, the
  step subtraction and a 16-bit addition to ``mv1`` before ``rv_data``.
  The adder was built small (depth 21) because the synthesis estimate did
  not see the path as late; it depends only on the chosen offset and on
  ``mv1``, which is steady for the whole block.
* **Interpolator phase.** The one-hot phase registers (``row_phase`` of
  the horizontal pass, ``h_phase`` of the vertical pass) each drive the
  term selection of four lanes, 22 bits wide: about 40 pins a bit, two
  buffer levels before the first adder.
* **E2 and E3 of the matcher.** 830 ends lie within 60 ps of E2 (absolute
  differences summed in groups of four) and 197 of E3 and later (four group
  sums into each accumulator). They are the widest population, but their
  worst ends miss by 9 to 15 ps only.
* **Reset gate.** ``gate_n`` of the core reset synchronizer leaves the
  stage that also drives the reset tree, so the four gated valid and ready
  outputs wait behind that tree's first buffers.
* **smp_ready.** The averager already prepares both outcomes of
  ``smp_ready``; the path to ``space_ok`` has 12 cells, which the next
  repair shortens (section 4).

4 Setup repair of the placement
===============================

``make path-table-repaired`` repairs setup on the same placement in a
session of its own, by sizing, buffering, threshold swaps and logic
rebuilds with RVT and LVT cells, and does not keep the result. It inserted
1,100 buffers and resized 66,411 cells (53,364 threshold swaps), and leaves:

================= ========== ======= ============ ========== ===== ======================================================
Unit              Class      Failing Within 30 ps Worst (ps) Depth Worst path
================= ========== ======= ============ ========== ===== ======================================================
u_rv_port         port       37      77           -24.2      5     port ``rv_ready`` to ``count``
u_matcher         array      3       273          -6.1       22    ``u_window_store.odd_read_data`` to the E2 group sums
u_interp_l1       array      1       57           -3.9       16    ``h_phase`` to ``v1_part``
u_matcher         adder tree 0       75           1.0        --    E2 group sums to the E3 totals
u_interp_l0       array      0       50           3.0        --    ``row_phase`` to ``h1_part``
u_averager        port       0       1            7.9        --    port ``smp_ready`` to ``space_ok``
u_core_reset_sync port       0       1            10.1       --    ``stages`` to port ``rv_valid``
u_matcher         port       0       1            26.3       --    ``e5_offset`` to ``scan_out`` (flow only)
u_window_store    port       0       1            29.5       --    ``g_l0_entry.entry`` to ``scan_out`` (flow only)
================= ========== ======= ============ ========== ===== ======================================================

41 ends fail, 37 of them from ``rv_ready``, and 536 lie within 30 ps. The
port cannot be repaired by cells: it needs the new port of the
specification, section 10.3. The E6 path closes under repair, as do the
interpolator paths, by a few picoseconds. The inner ends that remain miss
by up to 6.1 ps, in E2 and the interpolator's vertical pass. The repair's
threshold swaps are into LVT, which costs leakage; it used no SLVT cell,
since SLVT is not among the flow's libraries.

At 1.0 GHz the placement of release 2.1 missed by 1.3 ps before repair, and
its sign-off run (r20) met setup by 20.8 ps. By that measure the repaired
figures above are the ones to judge the layout by: the inner paths are
within reach of the layout's own repair, and the port is not.

5 Picture
=========

``runs/r25_trial_833.png`` is the placed layout: the matcher in the middle
band, the list 0 and list 1 interpolators south of it and in the east band,
the window store and fetch controller west of the list 0 banks, and the
refined-vector port against the west pins.

Not checked in this run: clock trees, routing, hold, power and the
sign-off command's own timing.
