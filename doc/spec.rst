=====================================
Lovech-BPU specification
=====================================

1 Design
========

Lovech-BPU takes one 16x16 luma block descriptor at a time, forms the list 0
vector, refines the list 1 merge vector by bilateral matching over 25 integer
offsets, and sends the bi-predicted 10-bit samples to reconstruction. Each of
the SoC's two decoder cores carries one. It is one flat level,
``lovech_bpu``, implemented in ASAP7 at 833 ps (1.2 GHz at SS, 0.63 V,
100 C) from release 3.0, and at 1.0 GHz up to release 2.2, with 17 SRAM
macros. What is visible at the ports and registers is given in the
Lovech-BPU interface document; this document gives the internal design, the
derived sizes and the implementation plan.

The sizing parameter ``COLUMNS`` is the number of samples produced per cycle by
each interpolator pass. It is 4 (section 7.4). Each pass then takes 24 row
slots of 4 cycles, 23 window rows and one slot for the drain and the change of
block, so the block interval is 96 cycles. This covers 8K at 60 frames per
second with every block bi-predicted, which needs at most 128.6 cycles a
block.

2 Operation
===========

2.1 Block flow
--------------

A block passes four stages, each of which holds its own block, so up to four
blocks are in flight:

1. Fetch. The vector unit forms MV0 and MV1 and the window origins. The fetch
   controller allocates a window slot and requests both windows, list 0 first.
2. List 0 interpolation. ``u_interp_l0`` reads the list 0 window as its rows
   arrive and writes P0 to the P0 store. The matcher captures the even rows of
   P0 at 10-bit precision as they are written.
3. Matching. Once the whole list 1 window has been written, the matcher reads
   its rows 2..21 as ten row pairs and chooses the winning offset. The refined
   vector leaves on ``rv_data``.
4. List 1 interpolation and averaging. ``u_interp_l1`` interpolates at the
   refined vector, the averager combines each group of four samples with P0,
   and the samples leave on ``smp_data``.

Slots are used in the order 0, 1, 2, 3, 0. Every stage follows its own slot
pointer in that order, and waits on flags that the fetch controller keeps for
each slot (table 5.3). A slot is freed when list 1 interpolation of its block
has issued its last read, and is then reallocated to the next descriptor.

2.2 Refined vector schedule
---------------------------

The refined vector must reach ``rv_data`` at most 9 cycles after the edge that
reads the last row pair. The schedule uses 7 of them. Edge E0 is the edge at
which the ten list 1 banks capture the address of the last pair.

===== ===================================================================
Edge  Stage
===== ===================================================================
E0    address of the last row pair captured by the ten list 1 banks
E1    bank read data registered (600 bits)
E2    400 absolute differences, summed in groups of four
E3    row sums added into the 25 accumulators, costs final
E4    minimum of each group of five offsets (one dy)
E5    minimum of the five group winners, offset index
E6    refined vector selected from the components formed from ``mv1``, range
      already checked
E7    ``rv_data`` port register loaded, ``rv_valid`` high
===== ===================================================================

An assertion in ``rv_port`` checks that ``rv_valid`` rises no later than 9
cycles after E0 when the refined vector queue is empty and ``rv_ready`` is
high. The matcher marks E0 of the last pair with ``last_read``.

2.3 Matching by row pairs
-------------------------

Pair k (k = 1..10) is window rows 2k and 2k+1 of the list 1 window, read from
bank address ``32 * slot + k`` of all ten list 1 banks in one cycle. It serves
prediction rows 2k-6, 2k-4 and 2k-2:

* the even row 2k serves dy = +1 against prediction row 2k-6 and dy = -1
  against 2k-4,
* the odd row 2k+1 serves dy = +2 against 2k-6, dy = 0 against 2k-4 and
  dy = -2 against 2k-2.

Only prediction rows 0..14 count, so an enable for each dy adds dy = -2 on
pairs 1 to 8, dy = -1 and 0 on pairs 2 to 9, and dy = +1 and +2 on pairs 3 to
10. Each of the 25 costs then gets exactly its 8 row sums of 16 differences.
The window columns used are 3..22.

The even prediction rows are held in the even-row store of the matcher, 8
rows of 16 samples at 10 bits (1,280 flip-flops), written from the list 0
interpolator's output as P0 is written. Capture of the next block's row 0
waits until matching of the current block has passed E2 on its last pair.

The minimum is found in two levels. Each level compares costs with the centre
flag as the first key (the centre wins every tie it is part of) and the raster
index as the second, and the centre's flag is carried through both levels.

3 Arithmetic
============

3.1 Interpolators
-----------------

Both interpolators are the same module. The horizontal pass reads one window
row every 4 cycles and produces 4 samples ``H`` a cycle. The vertical pass
keeps the 7 previous horizontal rows of 16 samples in a line buffer and
produces 4 samples of P a cycle once 8 rows are present. Each buffered row is
a head group, which holds the group that the vertical filter reads next, and
three stored groups. At every H group the heads are loaded from the stored
groups and one stored group of each row is written, in turn, so that each
stored group is clocked at one H group in three. Phase 0 is carried
as the coefficient set (0, 0, 0, 64, 0, 0, 0, 0), so there is one datapath for
all 16 phase pairs. The ranges are:

============= ===================== ===========
Value         Range                 Word
============= ===================== ===========
Window sample 0..1023               10 bits
H             -14,330..14,314       16 bits
P0, P1        -25,072..25,055       16 bits
Q (matcher)   0..1023               10 bits
Cost          0..130,944            17 bits
============= ===================== ===========

3.2 Averager
------------

The averager computes ``clip((P0 + P1 + 16400) >>> 5, 0, 1023)`` on the 16-bit
offset samples, four a beat, in two register stages. It reads P0 from the P0
store two cycles ahead of the list 1 samples that it is combined with. Beats
that the port cannot take at once wait in a sample buffer of 16 entries, and
each entry is clocked only when a beat is written to it.

4 Memories
==========

4.1 Macros
----------

Every macro is behind a wrapper. The macros and their maps are listed below.

=============== ================== ============ ========================== ============================================
Instance        Macro              Content      Address                    Word
=============== ================== ============ ========================== ============================================
L0 bank 0..3    fakeram7_128x64    L0 windows   32 * slot + row (0..22)    samples 6b..6b+5 of the row, 10 bits each,
                                                                           sample 6b in bits 9:0, bits 63:60 zero
L1 bank 0..9    fakeram7_128x64    L1 windows   32 * slot + row / 2        banks 0..4 even rows, 5..9 odd rows;
                                                (0..13)                    samples 6w..6w+5, w = bank mod 5
P0 bank 0, 1    fakeregfile_128x64 P0           32 * slot + 4 * (row / 2)  bank = row mod 2; four 16-bit samples,
                                                + group                    the leftmost in bits 15:0
Queue           fakeram7_64x256    descriptors  circular, 64 entries       one descriptor
=============== ================== ============ ========================== ============================================

Samples of a bank word beyond the window (L0 bank 3 sample 23, L1 samples
27..29) are written with whatever the return beat holds there and are never
used.

4.2 Port use
------------

The count of accesses per block at 4 columns is given below. Every macro is
within its one access a cycle.

============ ========= ================================= ==============
Bank         Writes    Reads                             Cycles used/96
============ ========= ================================= ==============
L0 bank      23        23 (list 0 interpolator)          46
L1 even bank 14        10 (matcher), 12 (interpolator)   36
L1 odd bank  13        10 (matcher), 11 (interpolator)   34
P0 bank      32        32                                separate ports
Queue        1         1                                 2
============ ========= ================================= ==============

Interpolator reads win over return writes. A list 0 return that loses waits in
the list 0 return buffer. A list 1 row is written to its five banks once, when
its segment 1 beat is taken, with segment 0 held in a register, and waits in
the list 1 row buffer while the banks are busy. The matcher reads all ten
list 1 banks in a cycle in which the list 1 interpolator does not read, and
wins over writes. A window or P0 slot is reused only after its last reader
has finished, so a read and a write never meet on one address.

5 Units
=======

5.1 Modules
-----------

The block is built from the modules below, one per file. The cell counts are
from the first synthesis (section 7.5).

=================== =================================================================== ==================
Module              Function                                                            Storage
=================== =================================================================== ==================
``lovech_bpu``      top: reset synchronizers, gated port outputs, scan ports
``desc_queue``      descriptor port register and 64-entry queue                         64x256 macro
``vector_unit``     MV0, MV1, window origins, refine enable
``fetch_ctrl``      slot allocation, requests, return tag check, slot flags and context
``window_store``    14 window banks, return buffers, arbitration, read registers        14 x 128x64
``interp``          horizontal pass, line buffer, vertical pass (``u_interp_l0``,
                    ``u_interp_l1``)
``pred_store``      P0 store                                                            2 x 128x64 2-port
``matcher``         even-row store, differences, 25 accumulators, minimum, vector add
``averager``        P0 + P1 average, clip, sample buffer and port register
``rv_port``         refined-vector queue and port register
``ring_node``       flit decode and forwarding, CTRL and register copies
``config_sync``     toggle handshakes between ring and core domains
``sram_128x64``     wrapper of fakeram7_128x64
``rf_128x64``       wrapper of fakeregfile_128x64
``sram_64x256``     wrapper of fakeram7_64x256
``clock_gate``      integrated clock gate, enable ORed with the reset
``sync_2ff``        two-flop synchronizer
``reset_sync``      reset synchronizer with test-mode bypass
=================== =================================================================== ==================

5.2 Conventions
---------------

Every unit in the core domain has ``clk`` and ``rst_n``, the synchronized core
reset, and a unit with clock gates also has ``scan_en`` for their test
enable. Every reset other than that of the ``reset_sync`` stages is
synchronous (ASAP7's scan flip-flops have no reset pin), and data registers
that need no reset have none (section 6.2). Valid signals between units come
from registers. A stage reads the slot context (table 5.4) with its own slot
pointer. Widths are in bits; ``[4][5]`` means four 5-bit fields packed into a
20-bit vector, field 0 lowest.

5.3 Slot flags
--------------

The fetch controller keeps the flags below for each slot. Every flag is
cleared when the slot is allocated.

=========== ================================== ======================== =========================
Flag        Set by                             Read by                  Meaning
=========== ================================== ======================== =========================
busy        allocation                         list 0 interpolator,     slot holds a block
                                               list 1 interpolator
l0_done     ``u_interp_l0`` block done         matcher                  P0 written and captured
matched     matcher done                       ``u_interp_l1``          offset known
(cleared)   ``u_interp_l1`` block done clears  fetch controller         slot free again
            busy
=========== ================================== ======================== =========================

The window store keeps, for each slot, the count of list 0 rows written to
the banks (``l0_rows``, 0..23) and a flag ``l1_full`` set when row 26 of the
list 1 window is written. Both are cleared at allocation.

A stage starts the block in the slot at its pointer when:

* ``u_interp_l0``: busy and not l0_done; then each window row r is read only
  once ``l0_rows`` > r,
* matcher: l0_done, ``l1_full`` and not matched,
* ``u_interp_l1``: busy and matched.

5.4 Unit interfaces
-------------------

The tables in this section give the ports between units. Every core-domain
unit also has ``clk`` and ``rst_n``. Data are valid in the cycle of their
valid signal unless a latency is given.

**desc_queue**

==================== ===== === ==========================================================
Port                 Width Dir Function
==================== ===== === ==========================================================
``desc_valid``       1     in  from the port
``desc_data``        256   in  from the port
``desc_ready``       1     out register; gated in the top (section 6.2)
``ctrl_seen``        1     in  CTRL received since the core reset; no read before it
``dq_valid``         1     out descriptor for the vector unit
``dq_data``          256   out
``dq_ready``         1     in  taken at an edge with ``dq_valid`` high
==================== ===== === ==========================================================

The port register captures the descriptor at the transfer edge and writes the
macro in the next cycle. A read is planned one cycle ahead, which drops
``desc_ready`` for one cycle (interface, section 5.1), and its data are held
in an output register until taken.

**vector_unit**

==================== ===== === ==========================================================
Port                 Width Dir Function
==================== ===== === ==========================================================
``dq_valid``         1     in
``dq_data``          256   in
``dq_ready``         1     out
``ctrl_refine``      1     in  core copy of CTRL bit 0, sampled with the descriptor
``cmd_valid``        1     out command for the fetch controller, held until taken
``cmd_ready``        1     in
``cmd_l0_x``         16    out list 0 window column
``cmd_l0_y``         16    out list 0 window row
``cmd_l1_x``         16    out list 1 window column
``cmd_l1_y``         16    out list 1 window row
``cmd_ref_l0``       4     out
``cmd_ref_l1``       4     out
``cmd_frac_l0``      4     out {MV0y & 3, MV0x & 3}
``cmd_mv1``          32    out MV1 {y, x}
``cmd_refine``       1     out descriptor refine bit AND ``ctrl_refine``
==================== ===== === ==========================================================

**fetch_ctrl**

==================== ======== === ======================================================
Port                 Width    Dir Function
==================== ======== === ======================================================
``cmd_*``            as above in  command from the vector unit, ``cmd_ready`` out
``fetch_req_valid``  1        out port register; gated in the top (section 6.2)
``fetch_req_data``   37       out port register
``fetch_req_ready``  1        in
``fetch_ret_valid``  1        in  from the port, registered here
``fetch_ret_data``   256      in
``alloc_valid``      1        out pulse: slot allocated
``alloc_slot``       2        out
``ret_valid``        1        out beat for the window store, tags as expected
``ret_list``         1        out
``ret_slot``         2        out
``ret_row``          5        out
``ret_seg``          1        out
``ret_samples``      250      out
``status_err``       1        out sticky return tag error
``slot_busy``        4        out
``slot_l0_done``     4        out
``slot_matched``     4        out
``ctx_frac_l0``      [4][4]   out
``ctx_mv1``          [4][32]  out
``ctx_refine``       4        out
``ctx_ref_l1``       [4][4]   out
``ctx_offset``       [4][6]   out {dy + 2, dx + 2} of the winner, 3 bits each
``l0_done_valid``    1        in  pulse from ``u_interp_l0``, with ``l0_done_slot``
``l0_done_slot``     2        in
``match_valid``      1        in  pulse from the matcher
``match_slot``       2        in
``match_offset``     6        in  {dy + 2, dx + 2}
``l1_done_valid``    1        in  pulse from ``u_interp_l1``, clears busy
``l1_done_slot``     2        in
==================== ======== === ======================================================

The fetch controller allocates the slot at its allocation pointer when it is
not busy and a command is waiting, then offers the list 0 and the list 1
request. It keeps a queue of the outstanding windows (list and slot, eight at
most) and counts rows and segments of the window at its head. Each return
beat is passed on one cycle after the port register with the expected tags;
a mismatch sets ``status_err``.

**window_store**

==================== ======== === ======================================================
Port                 Width    Dir Function
==================== ======== === ======================================================
``alloc_valid``      1        in  clears the slot's row count and ``l1_full``
``alloc_slot``       2        in
``ret_*``            as above in  return beats
``l0_rows``          [4][5]   out list 0 rows written, per slot
``l1_full``          4        out list 1 window written, per slot
``l0_rd_valid``      1        in  list 0 row read, always granted
``l0_rd_slot``       2        in
``l0_rd_row``        5        in  window row 0..22
``l0_rd_data``       240      out samples 0..23 of the row, two cycles after the read
``l1i_rd_valid``     1        in  list 1 interpolator row read, always granted
``l1i_rd_slot``      2        in
``l1i_rd_row``       5        in  window row 0..26; reads the group of its parity
``m_rd_valid``       1        in  matcher pair read
``m_rd_slot``        2        in
``m_rd_pair``        4        in  pair 1..10
``m_rd_grant``       1        out combinational: ``m_rd_valid`` and not ``l1i_rd_valid``
``l1_rd_data``       600      out two cycles after a granted read: even group (samples
                                  0..29 of the even row) in 299:0, odd group in 599:300
==================== ======== === ======================================================

A list 1 interpolator read fills only the half of ``l1_rd_data`` of its row's
parity; the other half is undefined. Return beats enter the list 0 return
buffer (8 entries) or, for list 1, the segment 0 register and then the list 1
row buffer (8 rows). A buffered list 0 row is written in a cycle without
``l0_rd_valid``. A buffered list 1 row is written in a cycle in which its
group is neither read by the interpolator nor by a granted matcher read.

**interp**

==================== ======== === ======================================================
Port                 Width    Dir Function
==================== ======== === ======================================================
``blk_slot``         2        out own slot pointer
``blk_ready``        1        in  the block at ``blk_slot`` may start (table 5.3)
``blk_frac``         4        in  {fy, fx} of that block
``blk_off_x``        3        in  first window column: 0 for list 0, dx + 2 for list 1
``blk_off_y``        3        in  first window row: 0 for list 0, dy + 2 for list 1
``rows_avail``       5        in  list 0: ``l0_rows`` of the slot; list 1: 27
``space_ok``         1        in  a row that gives output may be issued (list 1: averager
                                  room; list 0: tied high)
``store_free``       1        in  list 0: matcher even-row store free; list 1: tied high
``rd_valid``         1        out row read
``rd_slot``          2        out
``rd_row``           5        out window row
``rd_data``          240      in  list 0: ``l0_rd_data``; list 1: the 24 samples from
                                  column ``blk_off_x`` of the row's group, selected in the
                                  top from ``l1_rd_data``
``out_valid``        1        out four samples of P
``out_slot``         2        out
``out_row``          4        out
``out_group``        2        out
``out_data``         64       out four 16-bit samples, leftmost in 15:0
``out_last``         1        out last group of the block
``out_reserve``      1        out pulse when a row that gives output is issued
``done_valid``       1        out pulse: block done, with ``done_slot``
``done_slot``        2        out
==================== ======== === ======================================================

Row slots are 4 cycles. Window rows 0..22 of a block are read in order, one a
slot; rows 7..22 each give one output row. A block takes 24 slots when nothing
waits. ``store_free`` is checked before issuing window row 7 of a block,
``space_ok`` before each row that gives output. ``done_valid`` follows the
last read of the block for list 1 (the slot may then be reallocated) and the
last output for list 0.

The row register and the line buffer are the gated registers of the unit. The
enable of each gate is the load condition of its register, so the gated
clock pulses only at the edges given below, counted from edge 0, the edge
that raises ``rd_valid``. Every gate is also open during reset and while
``scan_en`` is high (sections 6.2 and 6.3).

====================== ========================== ========== ========================================
Register               Gate                       Edges      Load
====================== ========================== ========== ========================================
row register           ``u_row_gate``             3          the returned row and its tags
row register           ``u_row_gate``             4 to 7     shift by one group
line buffer heads      ``u_line_gate``            6 to 9     the stored group at ``line_pointer``,
                                                             and ``line_pointer`` advances
line buffer entry e    ``g_line_entry[e].u_gate`` one of 6   the incoming group, when
                                                  to 9       ``line_pointer`` is e
====================== ========================== ========== ========================================

The incoming group of the first buffered row (r-1) is ``h_data``, and that of
each other row is the head of the row before it.

``line_pointer`` counts the H groups modulo 3 from 0 after a reset, so entry
0 is written at the first H group after a reset and the entries follow in
turn. An entry written at one H group is loaded into its head at the third
H group after it and is read by the filter at the fourth, exactly as the
group would have reached the head of a shift register of four groups. The
filter's taps read the heads directly.

**pred_store**

==================== ===== === ==========================================================
Port                 Width Dir Function
==================== ===== === ==========================================================
``wr_valid``         1     in  from ``u_interp_l0`` output
``wr_slot``          2     in
``wr_row``           4     in
``wr_group``         2     in
``wr_data``          64    in
``rd_valid``         1     in  from the averager
``rd_slot``          2     in
``rd_row``           4     in
``rd_group``         2     in
``rd_data``          64    out two cycles after ``rd_valid``
==================== ===== === ==========================================================

Bank 0 holds the even rows of P0 and bank 1 the odd rows. The read enable of
a bank is asserted only in a cycle with ``rd_valid`` for a row of its parity,
so each bank is read 32 times a block, at addresses ``32 * slot`` to
``32 * slot + 31`` in order, and reads each word once after it is written.
The averager reads each row as four groups in consecutive cycles, as
``u_interp_l1`` presents them, so the banks take turns row by row, bank 0
first. The writes from ``u_interp_l0`` are divided between the banks in the
same way.

**matcher**

==================== ===== === ==========================================================
Port                 Width Dir Function
==================== ===== === ==========================================================
``cap_valid``        1     in  ``u_interp_l0`` output, even rows captured
``cap_row``          4     in
``cap_group``        2     in
``cap_data``         64    in
``store_free``       1     out to ``u_interp_l0``
``blk_slot``         2     out own slot pointer
``blk_ready``        1     in  l0_done, ``l1_full`` and not matched at ``blk_slot``
``blk_mv1``          32    in  MV1 of the block
``blk_refine``       1     in
``blk_ref_l1``       4     in
``rd_valid``         1     out pair read request
``rd_slot``          2     out
``rd_pair``          4     out
``rd_grant``         1     in
``rd_data``          600   in  ``l1_rd_data``
``match_valid``      1     out pulse, with ``match_slot`` and ``match_offset``
``match_slot``       2     out
``match_offset``     6     out {dy + 2, dx + 2}
``rv_valid``         1     out refined vector for ``rv_port``
``rv_data``          36    out
``rv_ready``         1     in  ``rv_port`` has room; the matcher starts a block only then
``last_read``        1     out pulse in the cycle after E0 of the last pair of a block
==================== ===== === ==========================================================

**averager**

==================== ===== === ==========================================================
Port                 Width Dir Function
==================== ===== === ==========================================================
``in_valid``         1     in  ``u_interp_l1`` output
``in_slot``          2     in
``in_row``           4     in
``in_group``         2     in
``in_data``          64    in
``in_last``          1     in
``in_reserve``       1     in  ``u_interp_l1`` ``out_reserve``
``space_ok``         1     out room for four more beats beyond those reserved
``p0_rd_valid``      1     out read of the P0 store
``p0_rd_slot``       2     out
``p0_rd_row``        4     out
``p0_rd_group``      2     out
``p0_rd_data``       64    in
``smp_valid``        1     out port register; gated in the top (section 6.2)
``smp_data``         40    out
``smp_last``         1     out
``smp_ready``        1     in
``block_done``       1     out pulse when a last beat is transferred
==================== ===== === ==========================================================

Each entry ``i`` of the sample buffer has its own gate
``g_entry[i].u_gate``, with the enable ``beat_valid`` and ``write_pointer``
equal to ``i``. The entry at the write pointer is free whenever a beat
arrives, so a beat is written there whether it is pushed or passes to the
port register, and the entry is clocked only at that edge. The gates are also
open during reset and while ``scan_en`` is high.

**rv_port**

==================== ===== === ==========================================================
Port                 Width Dir Function
==================== ===== === ==========================================================
``in_valid``         1     in  refined vector from the matcher
``in_data``          36    in
``in_ready``         1     out room in the queue
``last_read``        1     in  from the matcher, for the latency assertion
``rv_valid``         1     out port register, loaded only while empty; gated in the top
``rv_data``          36    out
``rv_ready``         1     in
==================== ===== === ==========================================================

**ring_node** (``ring_clk`` domain)

==================== ===== === ==========================================================
Port                 Width Dir Function
==================== ===== === ==========================================================
``ring_in_valid``    1     in
``ring_in_data``     48    in
``ring_out_valid``   1     out port register, cleared at the first edge of a ring reset
``ring_out_data``    48    out port register
``ctrl_refine``      1     out CTRL bit 0
``status_err``       1     in  ring copy of STATUS bit 0
``blocks``           32    in  ring copy of BLOCKS
==================== ===== === ==========================================================

**config_sync**

==================== ===== === ==========================================================
Port                 Width Dir Function
==================== ===== === ==========================================================
``core_clk``         1     in
``core_rst_n``       1     in  synchronized core reset
``ring_clk``         1     in
``ring_rst_n``       1     in  synchronized ring reset
``ring_ctrl_refine`` 1     in  from ``ring_node``
``core_ctrl_refine`` 1     out core copy
``core_ctrl_seen``   1     out a CTRL transfer has arrived since the core reset
``core_status_err``  1     in  from ``fetch_ctrl``
``core_block_done``  1     in  averager ``block_done``; BLOCKS is counted here
``ring_status_err``  1     out to ``ring_node``
``ring_blocks``      32    out to ``ring_node``
==================== ===== === ==========================================================

Each direction is a toggle handshake that runs continuously: the sender loads
a holding register and toggles its request, the receiver synchronizes the
request in two flip-flops, captures the holding register when it sees the
toggle once it is armed (section 6.2) and returns the toggle as its
acknowledgement, and the sender starts
the next transfer as soon as it has synchronized the acknowledgement. The
holding registers have no reset, so they are stable whenever the receiver
captures them, and a reset of either side cannot lose a transfer: the next
one carries the current value. This replaces the plan's forced transfer on
release.

**Wrappers**

================= ========================================================================================
Wrapper           Ports
================= ========================================================================================
``sram_128x64``   ``clk``, ``ce``, ``we``, ``addr[6:0]``, ``wdata[63:0]``, ``rdata[63:0]``
``rf_128x64``     ``clk``, ``wen``, ``waddr[6:0]``, ``wdata[63:0]``, ``ren``, ``raddr[6:0]``, ``rdata[63:0]``
``sram_64x256``   ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``
``clock_gate``    ``clk``, ``enable``, ``test_enable``, ``rst_n``, ``gclk``
``sync_2ff``      ``clk``, ``d``, ``q``
``reset_sync``    ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``, ``gate_n[GATES-1:0]``
================= ========================================================================================

Read data of a macro appear after the clock edge that captures the address
and are registered by the user at the next edge.

6 Clocks, resets, modes and test
================================

6.1 Clocks
----------

The clocks are ``core_clk`` and ``ring_clk``, asynchronous to each other.
Timing is signed off with ``core_clk`` at 1.2 GHz (833 ps) and ``ring_clk``
at 200 MHz (5.0 ns). The block is specified for ``core_clk`` at 1.0 to 1.2
GHz and ``ring_clk`` periods of 5.0 to 6.6 ns (interface, section 1), whose
bounds are derived below.

============= ======== ==========================================================
Bound         Period   Reason
============= ======== ==========================================================
Core, fastest 833 ps   the sign-off period
Core, slowest 1.0 ns   the requirements' core clock. A receiver captures a
                       toggle within four core cycles, ahead of the next ring
                       edge (section 6.2), which holds up to 1.25 ns.
Ring, fastest 5.0 ns   the sign-off period
Ring, slowest 6.6 ns   the status sender's settle wait of 32 core cycles covers
                       four ring edges (section 6.2), 26.7 ns at 833 ps against
                       26.4 ns
============= ======== ==========================================================

The modes are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift``
(``test_mode`` 1, ``scan_en`` 1), in which both clock ports are driven at
125 MHz. Uncertainty is 30 ps for setup and 8 ps for hold in both modes.

The only crossings are the two toggle handshakes of ``config_sync`` and the
reset inputs. Each request and acknowledgement toggle passes a ``sync_2ff``,
and the holding registers that they qualify are captured only after it. The
crossings are bounded by ``set_max_delay`` of one core period with the clock latency
ignored, and their hold checks are removed.

6.2 Resets
----------

Each domain has its own reset, asserted asynchronously and released through a
``reset_sync``. The two stages of a synchronizer are cleared asynchronously by
its reset input. Every other reset is synchronous, taken from the
synchronizer's ``rst_n_out`` at the edges of the domain's clock. Every
control register resets, and so do the request, return tag and slot context
registers of the fetch controller. Data, tag and pipeline registers that are
loaded before they are used have no reset. The registers of each unit are
listed below, with ``u_config_sync`` split by clock domain.

================================= ================================================== ============================================ ============================
Unit                              Reset, to 0 unless given                           No reset                                     Used only with
================================= ================================================== ============================================ ============================
``lovech_bpu``                    none                                               ``l1_parity_delayed``, ``l1_parity_select``, ``return_valid`` of
                                                                                     ``l1_column_delayed``, ``l1_column_select``  ``u_interp_l1``
``u_core_reset_sync``             ``stages`` and the four ``gate_stage``, cleared    none
                                  asynchronously by ``core_rst_n``
``u_ring_reset_sync``             ``stages``, cleared asynchronously by              none
                                  ``ring_rst_n``
``u_desc_queue``                  ``port_valid``, ``count``, ``write_pointer``,      ``port_data``, ``dq_data`` (gated)           ``port_valid``, ``dq_valid``
                                  ``read_pointer``, ``desc_ready``,
                                  ``read_planned``, ``read_active``,
                                  ``read_returned``, ``dq_valid``
``u_vector_unit``                 ``stage_valid``, ``cmd_valid``                     vector stage fields, command fields          ``stage_valid``,
                                                                                                                                  ``cmd_valid``
``u_fetch_ctrl``                  ``request_state`` (idle), ``alloc_pointer``,       ``port_data``, ``ret_samples``               ``port_valid``,
                                  ``alloc_valid``, ``alloc_slot``,                                                                ``ret_valid``
                                  ``fetch_req_valid``, ``fetch_req_data``,
                                  ``list1_request``, ``window_queue``,
                                  ``queue_count``, ``port_valid``, ``expected_row``,
                                  ``expected_seg``, ``status_err``, ``ret_valid``,
                                  ``ret_list``, ``ret_slot``, ``ret_row``,
                                  ``ret_seg``, slot flags, slot context
``u_window_store``                head valids, pointers and counts of both return    buffer entries and heads,                    head valids, counts, the
                                  buffers, ``l0_rows``, ``l1_full``,                 ``segment_samples``, ``l0_rd_data``,         readers' valids
                                  ``l0_read_issued``, ``even_read_issued``,          ``even_read_data``, ``odd_read_data`` (all
                                  ``odd_read_issued``                                gated)
``u_interp_l0``, ``u_interp_l1``  ``active``, ``blk_slot``, ``row``, ``row_drain``,  ``frac``, read and return tags, row register the valid of the same stage
                                  ``row_first_output``, ``row_has_output``,          and its tags (gated), partial sums,
                                  ``wait_count``, ``row_arrived``, ``rd_valid``,     ``h_data``, stage tags, line buffer (gated),
                                  ``out_reserve``, ``return_valid``, ``h_active``,   ``out_data``, output tags, ``done_slot``,
                                  ``h_group``, ``h1_valid``, ``h_valid``,            ``read_last`` (list 1)
                                  ``v1_valid``, ``out_valid``, ``done_valid``,
                                  ``row_address`` to 31, ``line_pointer``
``u_pred_store``                  none                                               ``read_bank``, ``rd_data``                   ``p1_valid`` of
                                                                                                                                  ``u_averager``
``u_matcher``                     ``busy``, ``blk_slot``, ``rd_valid``, ``rd_pair``, ``mv1``, ``refine``, ``ref_l1``, range       the stage valids,
                                  ``e0_valid``, ``e1_valid``, ``e2_valid``,          flags, pair tags, ``e2_first``, even-row     ``e2_live``,
                                  ``e2_live``, ``e3_last``, ``e4_valid``,            store, ``band_q``, group sums and costs      ``result_valid``
                                  ``e5_valid``, ``last_read``, ``result_valid``,     (gated), E4 and E5 minimum registers,
                                  ``store_free`` to 1                                ``match_slot``, ``match_offset``,
                                                                                     ``rv_data``
``u_rv_port``                     ``read_pointer``, ``write_pointer``, ``count``,    ``entry``, ``rv_data``                       ``count``, ``rv_valid``
                                  ``rv_valid``
``u_averager``                    ``p1_valid``, ``sum_valid``, ``beat_valid``,       ``p1_data_early``, ``p1_data``, ``sum``,     the stage valids,
                                  ``write_pointer``, ``read_pointer``,               ``beat_data``, ``p1_last``, ``sum_last``,    ``fifo_count``,
                                  ``fifo_count``, ``reserved``, ``smp_valid``,       ``beat_last``, ``smp_data``, ``smp_last``,   ``smp_valid``
                                  ``block_done``, ``space_ok`` to 1                  ``fifo_entry`` (gated)
``u_config_sync``, core side      ``core_ctrl_seen``, ``block_count``,               ``status_hold``                              a new request toggle
                                  ``settle_count``, ``status_request``,
                                  ``ctrl_ack``, ``ctrl_armed``,
                                  ``core_ctrl_refine`` to 1
``u_config_sync``, ring side      ``ctrl_request``, ``ring_status_err``,             ``ctrl_hold``                                a new request toggle
                                  ``ring_blocks``, ``status_ack``,
                                  ``status_armed``
``u_ring_node``                   ``ctrl_bit`` to 1, ``in_valid``,                   ``in_data``, ``ring_out_data``               ``in_valid``,
                                  ``ring_out_valid``                                                                              ``ring_out_valid``
four ``sync_2ff``                 none                                               ``stage1``, ``stage2``                       none, see below
================================= ================================================== ============================================ ============================

A register without a reset is used only in a cycle in which the last column,
whose registers reset, shows that it has been loaded. Its state after
a reset therefore cannot reach a valid, ready, pulse or slot flag, between
units or at a port. It can reach only the data outputs ``rv_data``,
``smp_data``, ``smp_last`` and ``ring_out_data``, and only while their valid
is low. Each cost of ``u_matcher`` starts from 0 at the first pair of its band
(``e2_first``), so an earlier total never enters a cost. The macros have no
reset either. A word is read only after it has been written, as the slot
flags (section 5.3) and the queue's ``count`` ensure.

The four ``sync_2ff`` of ``u_config_sync`` have no reset. Each follows its
input within two edges of its clock. A receiver's acknowledgement
(``ctrl_ack`` or ``status_ack``) is cleared by its domain's reset and then
follows the synchronized request at every edge, so the request and the
acknowledgement differ for one edge after each toggle. While the receiver is
in reset its sender sees a constant acknowledgement and starts one transfer
at most, so exactly one toggle is in flight when the reset ends, whatever
the synchronizer held when the clock started.

The sender loads its holding register (``ctrl_hold`` or ``status_hold``) at
the edge at which it toggles the request, so that register is loaded and
stable when it is captured. The load enable is the compare of the request
with the synchronized acknowledgement, and for ``status_hold`` also
``settled``. It takes no reset term, because the reset input clears the
synchronized reset at once, and an enable that held it could fall just
ahead of an edge and load some bits of the word and not others. A reset
that falls across a send edge therefore loads the whole word, and the
synchronous clear of the request is the only term that the reset decides.
After a core reset the status sender waits 32 core cycles
(``settle_count``) before it loads ``status_hold`` again, because the ring
may still be capturing it for the request that the reset cleared. The wait
covers four ``ring_clk`` edges at periods up to 6.6 ns (26.7 ns at 833 ps),
and the functional ring runs at 5 ns. During a ring reset
``ctrl_hold`` loads only when the request equals the acknowledgement, which
is after the core has captured the toggle (within four ``core_clk`` cycles,
ahead of the next ``ring_clk`` edge).

A receiver captures the holding register only while it is armed. Its reset
clears ``ctrl_armed`` or ``status_armed``, and the register is set at the
first edge after the reset at which the synchronized request is 0, the
sender's reset value. A request that has never been reset, or a clear from
1 by the sender's first reset, is therefore followed without a capture. A
holding register that was never loaded cannot reach ``core_ctrl_refine``,
``core_ctrl_seen``, ``ring_status_err`` or ``ring_blocks``, whatever the
order in which the two domains are reset and their clocks started. Each of
these outputs holds its reset value, or a value that the sender loaded
into its holding register after its first reset and sent. In four-state
simulation the receiver stays unarmed while the request is unknown, so its
outputs are known as soon as its own reset has acted.

A reset of one domain alone has the following effect on the crossings, with
the other domain's clock running, or stopped and restarted as given below.

========================= ================================================= =================================================
Reset                     In the domain that is reset                       In the other domain
========================= ================================================= =================================================
``core_rst_n`` alone      ``core_ctrl_refine`` is 1 and ``core_ctrl_seen``  ``ring_status_err`` and ``ring_blocks`` keep the
                          is 0 until the first request toggle from 0 to 1   last value sent, or take once more the value that
                          that the core sees after it is armed. The core    was in transfer when the reset began. The first
                          arms at the first edge at which the ring's        transfer that the core starts 32 cycles or more
                          request is 0, at most one transfer after the      after its reset delivers the cleared count and
                          reset.                                            status.
``ring_rst_n`` alone      ``ring_status_err`` and ``ring_blocks`` are 0     ``core_ctrl_refine`` keeps the last CTRL value
                          until the first request toggle from 0 to 1 that   sent, or takes once more the value that was in
                          the ring sees after it is armed, and CTRL is 1    transfer when the reset began. The first transfer
                          (section 5.4).                                    after the reset carries the current CTRL value,
                                                                            which is 1 unless CTRL has been written since.
========================= ================================================= =================================================

With both clocks running each transfer takes at most three cycles of each
clock (17.5 ns at the sign-off clocks, 22.8 ns at 1.0 GHz and 6.6 ns), so after a reset of either domain the crossing outputs carry
the current values within 40 ``ring_clk`` cycles. No reset order and no
order of starting the clocks is required of the top. Each domain must be
reset when its clock starts or before it, as for every register of the
block, because a domain whose clock runs unreset sends arbitrary values.

When both domains are reset close together, STATUS and BLOCKS on the ring
may read 0, then once the value that was in transfer when the core reset
began, then the cleared values.

One order of events remains that the top must avoid. If a clock is stopped
while a transfer towards its domain has passed the synchronizer but has not
been captured, and the other domain is reset while it is stopped, the
receiver takes the stale request as a new toggle when its clock restarts.
Where that restart falls on the edge at which the sender loads its holding
register after its reset, the capture can take a mix of the old and the new
word for one transfer. A domain whose clock was stopped while the other
domain was reset must therefore be reset when its clock restarts, or
before.

A ring reset that covers a single ``ring_clk`` edge in test mode can leave
two toggles in the CTRL loop, so that the ring sends at every edge. The core
captures each toggle within four ``core_clk`` cycles, ahead of the next
``ring_clk`` edge, so the values stay correct at the clocks of section 6.1,
and the next functional ring reset restores one toggle.

``desc_ready``, ``fetch_req_valid``, ``smp_valid`` and ``rv_valid`` are ANDed
with ``gate_n`` of ``u_core_reset_sync``, which falls with the reset input,
so no handshake completes at an edge during reset. ``gate_n`` is held at 1 in
test mode, and no path then runs from a reset input to an output port in
shift mode. ``ring_out_valid`` is not gated (design review, S5). Its register
clears at the first ``ring_clk`` edge of a ring reset, and a flit already on
the port is delivered.

Each ``clock_gate`` ORs the synchronized core reset into its enable, so a
gated register is clocked at every edge of a reset. The gated registers are
data registers without a reset, which load whatever their inputs hold during
the reset, except ``line_pointer`` of each interpolator. That pointer is
clocked by ``u_line_gate`` and takes its reset value at those edges. The
enable latch of the gate has no reset. The ring domain
has no clock gates.

In test mode the reset input reaches the registers at once in both
directions, through an OR term gated by ``test_mode`` after the stages. A
multiplexer is not used there, because synthesis covers it against glitches
with a term that joins the raw input to the output in any mode, which is a
path around the synchronizer.

An interpolator decides on a row with ``row_arrived``, the compare of
``rows_avail`` with ``row_address``, registered one cycle earlier. After a
reset ``wait_count`` is 0, so the first decision falls in the first cycle of
the first block and uses the compare registered at the start edge. That
compare was made on the reset address 31, which no row count exceeds, and
fails. The first row is therefore issued in the second cycle of the block at
the earliest, after a compare against its own address. For ``u_interp_l0``
that row is window row 0. It is issued in the second cycle if ``l0_rows`` of
its slot exceeds 0 in the first, and otherwise in the cycle after the count
first does. ``u_interp_l1`` has all 27 rows of its window before it
starts (``rows_avail`` is tied to 27) and issues its first row in the second
cycle. Release 1.0 left ``row_address`` without a reset, and its first
compare was made on an unknown address. In two-state simulation this was
harmless, because a compare that passes for ``u_interp_l0`` means that row 0
has been written, and every row of ``u_interp_l1`` is present. In four-state
simulation the first decision was unknown.

6.3 Scan
--------

Every flip-flop outside ``reset_sync`` and ``sync_2ff`` is a scan flip-flop,
but for the spare flip-flops, which stay off the chains (section 9.5).
The 16 core chains are balanced within one flip-flop, at 1,115 or 1,116
flip-flops in release 3.0 (run r27), with the per-lane phase registers. The
ring chain holds the 136 ``ring_clk`` flip-flops, ``status_armed`` among
them. The chains
are stitched after the clock tree is built, in the order of the tree's
leaves, so that neighbours in a chain share a leaf buffer or hang on sibling
branches. No chain crosses a domain, and none
ends on a synchronizer's first stage. ASAP7's SDFH cells have only an inverted
output, so a chain inverts at every stage, and the buffers and inverters on
its head and tail wires count too. A chain's polarity therefore does not
follow from its length alone, and the chain list of each layout gives it.
Clock gates are ICGs behind
``clock_gate``, with SE on ``scan_en``.

6.4 Macro clocks
----------------

The macros' clock pins are clocked ahead of the flip-flops that launch into
them, with the lead set at the fast corner against the earliest such
flip-flop, which covers most of the macros' input hold without buffer chains.
Flop-to-macro setup keeps about 500 ps, and the macro-to-flop read path gains
the lead. The remaining hold buffers are counted in the hold-buffer share.

6.5 Clock tree
--------------

``core_clk`` enters at x = 129 um on the south edge. A BUFx24 beside the pin
drives the trunk, which runs on M6 and M7 at twice the width and spacing to
the tree's root in the middle of the core, 65 um north. The port's driver
then sees one buffer input, and the root buffer gets a sharp edge. The tree
below the root is built by the tree builder from BUFx4 to BUFx24, 5 to 6
buffers deep, with the clock gates balanced against the free branches. The
end of the trunk also feeds one buffer for each column of SRAMs, and each
SRAM hangs on it, or on a nearby net of the tree, through a tap buffer
beside its clock pin (section 6.4). The tree's figures with extracted
parasitics are given below for run r09 and for release 2.1 (run r20).

============================== ========== ========== ========== ==========
Figure                         r09 SS     r09 FF     r20 SS     r20 FF
============================== ========== ========== ========== ==========
Insertion delay, latest flop   294.0 ps   193.5 ps   339.2 ps   218.4 ps
Skew across flops              23.8 ps    19.7 ps    49.3 ps    31.2 ps
SRAM lead on earliest launch   --         35 to 62   --         43 to 87
                                          ps                    ps
============================== ========== ========== ========== ==========

In release 2.1 the tree is deeper than in release 2.0 (339.2 ps against
312.6 ps at SS, runs r20 and r16). The tree builder, run on the placement
with the spare cells standing in the rows, chose a root 11 um from release
2.0's with five smaller level-2 buffers in place of three BUFx16f, so every
flip-flop's clock comes later, and the matcher's gated cost registers, on
the slowest branch, end the tree. The macro taps then find no net late
enough for the 65 ps lead, and the SRAM read paths take about 1,090 hold
buffers, which the hold-buffer goal allows. The record of run r23 gives the
measurements. Release 2.2 keeps these base layers.

7 Derived sizes
===============

7.1 Return buffers
------------------

Returns arrive in the order L0 window, L1 window, L0 window, so two list 0
windows are always separated by the 54 beats of a list 1 window. The list 0
interpolator reads the list 0 banks at most once in any 4 cycles, so in 23
back-to-back list 0 beats at least 17 cycles are free for writes and at most
ceil(23 / 4) = 6 beats wait. They are written in the first 8 cycles of the
following list 1 window. Four window pairs returned back to back therefore
never hold more than 6 list 0 beats. The buffer has 8 entries.

List 1 rows complete at most once in 2 cycles. A row waits only while the
matcher is granted (at most 10 cycles a block) or while the interpolator
reads its group (one cycle in 8). In the 14 cycles of one matching at most 7
rows complete, and afterwards the buffer drains at least one row a cycle
against one arriving every 2 cycles. The row buffer has 8 entries. Note that
this bound rests on matchings being at least a block apart, which the
even-row store enforces: without it two matchings could run nearly back to
back and fill all 8 entries. Both buffers are a head register and a 7-entry
queue, so that a single 2:1 multiplexer drives the macro data pins.

7.2 Matcher duration
--------------------

The matcher needs 10 granted cycles. It loses only the cycles in which the
list 1 interpolator reads, at most one in 4, so it takes at most 14 cycles
from its first request, plus 7 cycles to E7. The even-row store is needed
again when window row 7 of the next block is issued, 28 cycles after that
block starts, so a single store does not cost the rate and is not
double-buffered.

7.3 Reference cache latency
---------------------------

A slot is freed when list 1 interpolation of its block issues its last read,
about 220 cycles after list 0 interpolation of the same block started. The
request for the block four descriptors later goes out a few cycles after
that, and list 0 interpolation of that block starts 384 cycles after that of
the first, so its first row is needed about 160 cycles after its request.
List 0 rows are read as they arrive, so only the first row is on that path.
The testbench measures the limit by its return latency setting: the rate is
96 cycles a block up to a latency of 163 cycles and 96.17 at 164 (``make
latency-limit``). The long-latency run uses 150 cycles.

7.4 COLUMNS
-----------

Only 4 to 6 columns meet the rate (3 columns give 144 cycles a block). The
count at 4 columns (section 7.5) is already above the requirements' estimate
of 50,000 cells, and 5 or 6 columns add interpolator lanes, so 4 is the value
nearest 50,000 and the only one built.

7.5 Cell count
--------------

The counts by unit below come from the synthesis of the frozen RTL, with
clock gates and before the scan swap (run r06). The block is larger than
the requirements' estimate of 50,000 cells, mostly because the matcher's 400
absolute differences must finish in one cycle to keep the refined vector
within 9 cycles, and are built for speed at the core clock.

=================== ========= =========== ============
Unit                Cells     Flip-flops  Area (um2)
=================== ========= =========== ============
``u_matcher``       35,717    3,715       5,080.8
``u_interp_l1``     11,981    2,904       1,775.8
``u_interp_l0``     11,886    2,902       1,772.4
``u_window_store``  10,422    5,499       2,095.9
``u_averager``      3,288     946         487.7
``u_fetch_ctrl``    2,144     833         334.0
``u_desc_queue``    1,166     537         189.4
``u_vector_unit``   954       204         133.2
other units, top    2,476     408         331.5
Total               80,034    17,948      12,200.7
=================== ========= =========== ============

The scan swap adds 1,307.5 um2, and clock trees, hold buffers and repair
bring the routed block to 97,037 cells and 15,091.2 um2 of logic (run r09).

Release 2.0 synthesizes the same function at high effort, with the gated
line and sample buffers, to 75,727 cells, 17,952 flip-flops and 11,990.3
um2. Its routed block holds 83,893 cells and 14,154.4 um2 of logic (run
r15). Release 2.1 adds 1,836 spare and tie cells (277.1 um2, section 9.5)
to the same netlist, and its routed block holds 86,431 cells and 14,510.5
um2 of logic (runs r19 and r20).

9 Implementation
================

9.1 Outline
-----------

The core is a 1.5:1 rectangle sized so that the standard cells after the
scan swap and the 17 macros fill 54% of it. With 13,447.8 um2 of cells and
7,174.0 um2 of macros (by LEF size) that gave a core of 239.328 x 159.570
um and, with a margin of 5.724 x 5.940 um for the supply ring and pin
escape, a die of 250.776 x 171.450 um (run r05). The outline is fixed at
these figures from the RTL freeze on, and the sign-off limits hold the die
area of 42,995.5 um2 to between 42,990 and 43,000 um2. The frozen RTL fills
it to 54.16% (13,508.3 um2 of cells, run r06).

9.2 Floorplan
-------------

The core is divided into vertical bands that follow the data flow from west
to east. Logic bands hold standard cells, and column bands hold stacks of
SRAM macros. Each logic band is sized for the units planned in it
(``u_interp_l0`` in list0, ``u_matcher`` and the window store in matcher) at
65% density after 15% growth, and the width left over in the core is shared
by the logic bands in proportion to their logic. The bands of run r08 are
given below, with positions from the core's west edge and the logic that
placement put in them.

========= ================= =================================================
Band      x (um)            Content
========= ================= =================================================
west      0.00 to 34.68     queue macro in the south-west corner, fetch,
                            descriptor, vector and refined-vector logic
list0     34.68 to 57.32    window store buffers and list 0 read register,
                            input stage of ``u_interp_l0``
banks     57.32 to 93.02    4 L0 banks facing west, 5 even L1 banks facing
                            east, window store buffers above the L0 banks
matcher   93.02 to 182.56   ``u_matcher``, with ``u_interp_l0`` and part of
                            ``u_interp_l1`` south of it
odd       182.56 to 209.91  5 odd L1 banks facing west, 2 P0 banks facing east
east      209.91 to 239.33  ``u_interp_l1``, averager, P0 read register,
                            sample port
========= ================= =================================================

Every macro has its pins on one edge, and each column is turned so that its
pins face the logic that uses them. The L0 banks face the list 0 return
buffer and read register of the window store in the list0 band. The even and
odd L1 banks face each other across the matcher band, from which the matcher
reads all ten in one cycle. The P0 banks face the averager in the east band,
and the queue macro faces east into the west band.

The bank columns start 10.8 um above the core's south edge, which holds the
ring node and the scan ports, and the P0 column starts 21.6 um higher still.
Every macro has a 1.08 um keep-out. Stacked macros and neighbouring columns
are two keep-outs apart, a gap that holds no row. Each column is moved east
by whole sites until every SRAM pin edge has an M5 track just outside it
(run r02). Pins are on M4 on the west and east edges and on M5 on the north
and south edges. The return ports lie on the north edge over the banks,
matcher and odd bands, and the request ports over the west band.
Signals route on M2 to M7. M8 and M9 carry only the supply mesh, with an M9
strap pitch of 12 um and a strap pair over every bank column.

The units are placed without regions, so their positions come from their
connections and timing rather than from the bands. The table gives, for the
larger units of run r08 after placement, the centre of the cell area and the
span of the middle 80% of the cells, from the core's south-west corner.

=================== ============== ================ ================
Unit                Centre (um)    x span (um)      y span (um)
=================== ============== ================ ================
``u_matcher``       141.9, 113.5   102.7 to 176.8   72.5 to 150.5
``u_interp_l0``     107.4, 26.0    43.2 to 155.5    8.0 to 44.7
``u_interp_l1``     191.2, 45.0    140.4 to 231.9   19.6 to 75.7
``u_window_store``  60.2, 107.5    32.0 to 96.4     65.5 to 144.3
``u_averager``      223.4, 98.2    213.2 to 235.4   64.9 to 115.4
``u_fetch_ctrl``    40.9, 114.1    15.0 to 74.0     64.4 to 156.2
``u_desc_queue``    23.3, 36.4     7.6 to 40.0      3.4 to 58.2
=================== ============== ================ ================

Two units stand away from their bands. The input stage of ``u_interp_l0``
lies at the west face of the L0 banks, beside the window store's read
register, and the rest of the unit lies south of the matcher, where it is
nearer its two 64-bit outputs, the P0 write and the matcher's capture of
even rows. The window store lies west of and above the bank columns, next to
the fetch controller, so its list 1 write data reach the odd banks across
the matcher band. The even and odd banks share these 300 write bits, which
therefore span the 90 um between the two columns wherever they are driven
from.

No placement region is used. Run r08 compared this placement at global
route with three that held units in their bands by regions. Each had more
wire (827,510 to 881,445 um against 799,874 um) and less setup slack, and
two had far more overflow. A region keeps every cell that is not a member
out of its box, the buffers, tree cells and hold cells added after global
placement too. Holding ``u_interp_l0`` in the list0 band fenced the window
store's list 0 logic out of it, tripled the L0 read wire and left 2.2 ps of
hold at FF.

9.3 Timing exceptions
---------------------

Every exception stands in the constraints with its reason. The one false
path inside a clock is in shift mode, to the reset synchronizers' stages
and gate stages.
In test mode both outputs of a synchronizer are independent of its stages:
``rst_n_out`` is 1 while the reset input is high and the stages are cleared
at once while it is low, and ``gate_n`` is 1. No timing into the stages can
therefore reach a register or a port in that mode. A proof by induction
(``make sync-proof``) shows this for the ``reset_sync`` RTL from any start
state, with the stages free to take any value at every clock edge but their
asynchronous clear. It fails, as it must, on copies without the test-mode
bypass and with the port gate closed in test mode
(``make sync-proof-selftest``). It covers the RTL, not the netlist or
glitches.

9.4 RTL freeze
--------------

The RTL is frozen at the commit that follows run r05, after runs r01 to
r05. The last change before the freeze replaced the reset synchronizer's
test-mode set, which the RTL readers of the sign-off run refused (multiple
asynchronous loads), with a gated OR term. From then on an
RTL change needs a reason from a report, a review finding or a failing
test, and the same review as the plan.

Release 1.0 (commit c83506d) and release 1.1 (commit 288f4d1) each rebuild
from their own commit. Release 1.1 added a reset to ``row_address`` of
``interp`` (section 6.2, design review E1) as an ECO on the layout of
release 1.0: ten OR gates, with the pins, outline, placement and clock tree
of release 1.0. That change is now part of ``rtl/`` and ``tests/``, and
release 2.0 is a new layout of the same function, with the same ports, pin
positions and outline.

9.5 Spare cells
---------------

The block carries spare gates and flip-flops in its base layers, so that a
fix made after the masks can reconnect them and change only metal and via
layers (section 9.6). They stand in groups spread over the standard-cell
area. Every input of a spare cell is tied through a tie cell of its own
group, and every output is left open. The contents of one group are given
below, with the name of each kind and the fixes that it serves.

============== ===== =========================== ===== ========== =======================================
Kind           Name  Cell                        Count Width (um) Fixes served
============== ===== =========================== ===== ========== =======================================
inverter       inv   ``INVx2_ASAP7_75t_R``       2     0.216      polarity of an enable, reset or select
buffer         buf   ``BUFx4_ASAP7_75t_R``       1     0.378      drive of a rerouted or extended net
delay buffer   delay ``BUFx2_ASAP7_75t_R``       1     0.270      hold delay, fan-out split
NAND2          nand2 ``NAND2x1_ASAP7_75t_R``     2     0.324      added condition, synchronous reset
NOR2           nor2  ``NOR2x1_ASAP7_75t_R``      2     0.324      added condition, synchronous reset
AOI22          aoi22 ``AOI22x1_ASAP7_75t_R``     1     0.540      2:1 select with an inverter
OAI22          oai22 ``OAI22x1_ASAP7_75t_R``     1     0.540      two gated terms
XOR2           xor2  ``XOR2x2_ASAP7_75t_R``      1     0.594      compare, parity, polarity under control
scan flip-flop sdff  ``SDFHx1_ASAP7_75t_R``      2     1.350      added state, on a scan chain
flip-flop      dff   ``DFFASRHQNx1_ASAP7_75t_R`` 1     1.404      asynchronous reset or set
clock gate     icg   ``ICGx2_ASAP7_75t_R``       1     1.026      gating of added state, a gating fix
tie high       tiehi ``TIEHIx1_ASAP7_75t_R``     1     0.162      ``SETN`` of the flip-flop
tie low        tielo ``TIELOx1_ASAP7_75t_R``     1     0.162      every other input of the group
============== ===== =========================== ===== ========== =======================================

A group holds 15 spare cells and 2 tie cells, 9.504 um of row in all
(2.566 um2). ASAP7 has no 2:1 multiplexer cell, so the AOI22 and an inverter
stand in for one. The scan flip-flops are the design's own SDFH, for added
state. Like every register of the design they take a synchronous reset,
which a fix builds from a spare NOR2 or NAND2, and a fix stitches them into
a chain by metal. The flip-flop with asynchronous set and reset serves
fixes of the reset synchronizers and flags that must be set at power-up.
The clock gate is the design's own ICG, so that a gated register of a fix
behaves as those of the design. Drive strengths are those that the netlist
uses most for each function (x1 gates and flip-flops, x2 inverters and
XOR), with the x4 buffer for a net that a fix lengthens. Every spare is
RVT, the lower-leakage flavor of the two that the flow uses. A change of
flavor alters implant layers, which a metal-only fix cannot, so a spare
keeps RVT after any fix.

Tie cells hold the inputs, because ASAP7's gates must not face a supply rail
directly. The low tie drives every input but ``SETN`` of the asynchronous
flip-flop, which the high tie holds inactive. That flip-flop is therefore
held in reset, the scan flip-flops and the clock gate have their clock,
data and enables low, and every gate output is constant. The spare
flip-flops' clock pins are tied low and kept off the clock tree. On a leaf
they would add over 300 clock pins to a tree that release 2.0 balanced, and
switch every cycle for nothing. A fix that uses a spare flip-flop joins its
clock pin to the nearest leaf net of its domain instead (section 9.6).

Spare flip-flops are off the scan chains of the base. A fix that adds state
with a spare SDFH stitches it into the chain that runs through its leaf, so
the block stays full scan. The chain's length and polarity then change, and
the chain list of the fixed layout gives them. A fix that uses the
asynchronous flip-flop adds a register that scan does not reach. It takes
its ``RESETN`` from the domain's ``rst_n_out`` gated low by ``scan_en``,
built from spare gates, so that the register is held in reset while the
chains shift, and the fix lists the register with those that scan does not
cover.

The groups are placed after global placement, where the flip-flops stand
near their final places (section 9.2). The stage takes the position of
every logic flip-flop and chooses group centres from candidate places in
three steps:

1. Candidate places lie on rows every 1.08 um, 5 um or more from every
   macro, so that the macro channels and pin escapes stay free for routing.
2. One group is placed at the candidate nearest the median flip-flop
   position of each of the 12 units, ``u_rv_port``, ``u_vector_unit``,
   ``u_config_sync``, ``u_ring_node``, ``u_desc_queue`` and ``u_fetch_ctrl``
   among them. A median that lies on a macro so moves to the nearest free
   row.
3. Each further group is placed at the candidate that reaches the most
   flip-flops not yet covered within 16 um (Manhattan). A group covers its
   500 nearest uncovered flip-flops at most, and the rest stay for later
   groups, so dense logic gets more groups than sparse logic. A flip-flop
   that no candidate reaches gets a group at the candidate nearest to it.

The cells of a group fill two rows on both sides of the centre, on free
sites between the tap cells. The design figures are given below, from the
stage on the global placement of release 2.0's netlist and, for the groups
in reach, from the final layout of run r18. A complete group has all its 17 cells
at their places, and distances are taken from a flip-flop's centre to the
centre of the group's cells.

=============================================== =================== =========================
Figure                                          Limit               Plan
=============================================== =================== =========================
Distance from a logic flip-flop to a complete   at most 25 um       16 um at global placement
group
Complete groups within 25 um of a flip-flop     none                4.3 on average, 3 or more
                                                                    for 90% of flip-flops
Spare area, tie cells included                  at most 3% of logic 108 groups, 277.1 um2,
                                                cell area           1.9%
Spare cells                                     none                1,620 and 216 tie cells
=============================================== =================== =========================

The 9 um between the placement radius and the limit allow for the moves of
flip-flops from global placement to the final layout, where the farthest
logic flip-flop lies 19.7 um from a complete group (run r20). Three groups
in reach hold six scan flip-flops, three AOI22, three OAI22 and six
inverters, so a fix of four bits of added state, each with a 2:1 select,
finds its cells within 25 um of 90% of the flip-flops.

The groups' cells are fixed in place, and the spare cells, their tie cells
and tie nets are kept from repair (dont_touch), so that no later stage
moves, resizes or removes them. Their clock pins are not on a clock net, so
the tree builder does not meet them. Names carry the prefix ``spare_`` and
the group number: cells ``spare_g<NN>_<kind>_<N>`` with the kind names of
the table, tie cells ``spare_g<NN>_tiehi`` and ``spare_g<NN>_tielo``, and
tie nets ``spare_g<NN>_high`` and ``spare_g<NN>_low``. A script finds every
spare with the pattern ``spare_*`` and a group's cells with
``spare_g<NN>_*``.

9.6 Metal-only fixes
--------------------

A metal-only fix of release 2.1 changes signal wires and vias and nothing
below them. In ASAP7 the cells carry their pins and inner wiring on M1, and
the supply rails run on M1 and M2, so every cell, filler and tap keeps its
layout, and M1 and the rails stay as they are. Signals route on M2 to M7,
so a fix may change the wires of M2 to M7 and the vias V1 to V6. M8 and M9
carry only the supply mesh, which a fix leaves alone.

A fix is made on the routed database of release 2.1 as a stage of its own,
in these steps:

1. Spares are found by query, every cell with ``spare_*`` and one group with
   ``spare_g<NN>_*``, and the group nearest the logic that changes is
   taken from the spare table of the release record.
2. The chosen cells and their tie nets are released from dont_touch, their
   inputs are taken off the tie nets and joined to the functional nets, and
   their outputs to the loads that the change names. The tie cells stay,
   with the inputs of the unused spares.
3. A spare flip-flop's clock pin joins the nearest leaf net of its domain,
   and a spare SDFH's ``SI`` and ``QN`` are joined into the chain of that
   leaf, with ``SE`` on the nearest ``scan_en`` net.
4. The wires of every changed net are removed and the nets routed again by
   incremental global routing and detailed routing, with no placement step,
   so that no cell moves.

The fix then re-times, setup at SS and hold at FF in both modes, every path
through a changed net, and every path that starts or ends at a leaf that
gained a clock pin, because the added load delays the whole leaf. A joined
flip-flop adds about 0.5 fF of pin and up to 4 fF of wire to its leaf,
which at FF delays the leaf's sinks by a few picoseconds and takes most of
the hold margin of a thin path into that leaf. A hold miss is mended with
the delay buffer of a nearby group. The asynchronous flip-flop needs its
recovery and removal checks on ``RESETN``, and a chain hop into the leaf
needs its shift-mode hold.

The sign-off configuration of a fix compares its layout with release 2.1
under ``[frozen]``, with ``base_layers`` (the same cells in the same places,
fill included), ``pins`` and ``outline`` kept and the release's final DEF as
``start``. Its ``layers`` key names the layers that must not change, the
supply mesh on M8 and M9 and the vias V7 and V8, as below. M1 cannot be
named there, because every V1 via that a fix adds or removes on a cell's pin
carries an M1 landing pad, which the comparison counts as an M1 change. The
project's own check ``flow/checks/m1_mask.py`` finds every such pad inside
the M1 shape of its pin, so that the M1 mask is unchanged, and finds no M1
wire. The RTL of the fix is synthesized again and becomes ``files.synth``,
so the equivalence and RTL checks compare the fixed netlist with the new
function.

.. code-block:: toml

   [frozen]
   start = "build/lovech_bpu/final.def"
   keep = ["base_layers", "pins", "outline"]
   layers = ["M8", "M9", "V7", "V8"]
   reason = "metal-only fix of release 2.1"

10 Release 3.0 speed grade
==========================

Release 3.0 is the block's faster speed grade. It keeps the function of
release 2.2 and every target of this specification, with ``core_clk`` at
833 ps (1.2 GHz) at SS, 0.63 V, 100 C, in the same outline, pins and edges.
This section is the plan of that change, made before it was built. Section
10.9 names the review of the plan, whose findings are rows of the design
review, section 8.

10.1 Target
-----------

The period is 833 ps with 30 ps of setup and 8 ps of hold uncertainty, 5%
derates and 10% on the SRAM models. The port budgets stay as locked, in ps:
descriptor 450, fetch request 450, fetch return 500, samples 400, refined
vector 650 in and out, ring 2,000. Inside the block this leaves 153 ps at
the refined-vector port (833 - 650 - 30), 353 ps at the descriptor and
fetch request ports, 303 ps at the fetch return and 403 ps at the sample
port. The crossings, the reset inputs and the static scan ports are bounded
to one core period, 833 ps. Shift mode stays at 125 MHz and the ring at
200 MHz. Every limit of section 9 and of the sign-off limits holds as at
1.0 GHz: skew at most 80 ps, insertion at most 350 ps, hold buffers under
10%, SLVT at most 28% of the cells, IR drop 3%, signal M1 to M7 and supply
M8 and M9, and the die of 42,990 to 43,000 um2.

Release 3.0 adds goals of its own: insertion at SS at most 320 ps, each
SRAM clock tap 65 +/- 10 ps ahead of its earliest launching flip-flop,
logic power on the workload at most 35.3 mW (estimate: release 2.0's bound
of 28.05 mW scaled to 1.2 GHz with 5% more energy a block), logic cell area
at most 16,100 um2 with spares, and hold buffers at most 2.0% of the logic
cell area without spares.

10.2 Trial
----------

Run r25 placed the RTL of release 2.2 with ``core_clk`` at 833 ps, with scan
flip-flops, clock gates, spares, derates and uncertainty in, in the released
floorplan. It missed by 99.0 ps with 116 failing ends and 1,687 ends within
60 ps. After a setup repair of that placement in RVT and LVT cells (``make
path-table-repaired``), 41 ends failed, 37 of them on the refined-vector
port, and the worst inner end missed by 6.1 ps. The failing classes were:

=========================== ================== ============ =========== =====================================
Path                        Class              Placed (ps)  Repaired    Cause
=========================== ================== ============ =========== =====================================
``rv_ready`` to rv_port     port               -74.0        -24.2       41 loads behind ``rv_ready``
E5 to ``rv_data`` (E6)      adder tree         -99.0        met         16-bit add behind the chosen offset
Interpolator phase          array              -32.4        -3.9        one phase bit on about 40 pins
E2 group sums               array              -12.6        -6.1        830 ends within 60 ps
E3 totals                   adder tree         -14.8        +1.0        197 ends within 60 ps
``smp_ready`` to averager   port               -12.8        +7.9        12 cells to ``space_ok``
Reset gate to outputs       port               -5.5         +10.1       gate shares the reset tree's stage
=========================== ================== ============ =========== =====================================

No SRAM path and no crossing was within 60 ps.

10.3 Changes
------------

The changes are cuts of fan-out and depth that leave every cycle as it is.
No unit gains a pipeline stage.

========================= ============== ============================================= ========== ===========
Unit                      Class          Change                                        Cycles     Registers
========================= ============== ============================================= ========== ===========
``reset_sync`` (core)     port           a gate stage for each gated output            none       +4
                                         (section 10.5)
``rv_port``               port           port register loaded only while empty, so     none on    0
                                         that ``rv_ready`` passes one gate; its        the span
                                         register ahead of the mean (section 10.4)
``matcher`` E5            adder tree     keys with the centre flag as the lowest bit   none       0
``matcher`` E6            adder tree     offsets added to ``mv1`` ahead of the         none       0
                                         choice, which only selects
``interp`` (both)         array          phase registers one copy a lane               none       +24 each
========================= ============== ============================================= ========== ===========

* **Matcher E5.** Each winner of E4 is compared as an 18-bit key, its cost
  above one bit that is 0 for the centre (the dy = 0 winner when it is the
  centre offset) and 1 otherwise. A plain comparison of keys then gives the
  centre every tie that it is part of, and the raster index decides the
  rest as before (``<=`` against later rows). The select between ``<`` and
  ``<=`` behind each comparator goes.
* **Matcher E6.** ``mv1`` is steady from the block's start to E6. The five
  x and five y components ``mv1 + 4 * (d - 2)`` are formed from it, and E6
  decodes the winning offset and selects one of each, or the centre when
  ``refine`` is 0. ``match_offset`` and ``rv_data`` keep their values.
* **Interpolators.** ``row_phase`` (horizontal pass) and ``h_phase``
  (vertical pass) are each held in one copy per lane, loaded together as
  now, so that each copy selects the terms of one lane. Four lanes by two
  registers of four bits add 12 flip-flops a register, 24 an interpolator. They
  are scan flip-flops without reset, clocked as the originals are
  (``row_phase`` on the row clock, ``h_phase`` on the core clock).

The E2 and E3 ends of the matcher and the remaining inner ends are left to
the layout's repair, which met them in run r25 but for 6.1 ps. The classes
of section 10.2 come from one synthesis, and another synthesis of the same
RTL moves ends by tens of picoseconds between E2, E3 and E5 (design review,
V3), so the path table of the new RTL decides what follows. If its repaired
placement leaves an inner end below -5 ps, the fallback of section 10.8
follows.

10.4 Refined-vector port
------------------------

The port register is loaded only while it is empty, and a transfer empties
it. ``rv_ready`` then reaches one flip-flop alone: ``rv_valid`` falls at an
edge with ``rv_valid`` and ``rv_ready`` high and stays high at an edge with
``rv_ready`` low. Its next state is one gate of ``rv_ready`` and two terms
that registers give early. Everything else in ``rv_port`` follows
registered state:

* The queue pops and ``rv_data`` loads at an edge with ``rv_valid`` low,
  from the queue's head, or from the matcher's vector when the queue is
  empty (the bypass); ``rv_valid`` rises with it.
* A vector from the matcher is pushed unless it bypasses. ``in_ready``
  (queue not full) is unchanged, and so is the matcher's start, which waits
  for it.
* ``rv_data`` and ``rv_valid`` leave from flip-flops; ``rv_valid`` passes
  the reset gate (one AND cell) as before.

The port behaves as the interface document, section 5.3, says: the queue
holds two vectors beyond the port register, ``rv_ready`` may be low for any
time, and with the queue empty and ``rv_ready`` high the vector is offered
at E7, as in release 2.2. After a transfer the port register is empty for
one cycle, so vectors leave at most one every two cycles, against one a
block (96 cycles) made, and a vector whose predecessor leaves at E7 itself
is offered one cycle later, 8 cycles after E0. The assertion of section 2.2
stands as it is.

The budget is that of sign-off, which takes the port delays from the mean
clock arrival of the registers at each corner, the reference register's
late arrival against the capture register's early one for setup and the
reverse for hold, with no credit for their common path. The window is
833 - 650 - 30 - 8 = 145 ps less the register's setup and hold (about 32
ps). The tree's early and late arrivals differ by about 17% of the
insertion delay, 45 ps at SS and 28 ps at FF for a mean of 264 and 171 ps
(design review, V1), so about 40 ps are left for a path that must meet
setup at SS and hold at FF with the 0 ps minimum input delay. A cell slows
2.2 to 2.7 times from FF to SS, so a hold buffer costs more setup than the
window holds. The path is therefore the port buffer and one gate, and the
capture register is clocked from the net of the tree nearest
``port_tap_lead`` (30 ps) ahead of the mean at SS. Because the tree's
buffers slow less from FF to SS than the path's cells do, the earlier clock
gives hold at FF more than it takes from setup at SS. The tree stage makes
this tap, and the register's own gate stage (section 10.5) hangs on it too,
which gains the ``rv_valid`` output the same lead. The sign-off limit on
port registers, within 5% of the period of the mean, allows it.

10.5 Reset gate
---------------

``u_core_reset_sync`` gains four flip-flops ``gate_stage``, one for each
gated output (``desc_ready``, ``fetch_req_valid``, ``smp_valid``,
``rv_valid``), cleared asynchronously with the two stages and loaded from
the second, so that each opens one edge after ``rst_n_out`` rises. The
first stage feeds the second alone, as sign-off requires of a
synchronizer. The gated registers are all 0 in the cycle after the
release, so the ports show the release sequence of release 2.2. Each
``gate_n`` bit is its stage OR ``test_mode`` and drives one output gate, so
that the placer puts each stage by its port on its edge of the die. The
ring's synchronizer has no gated output and no such flip-flop (the
parameter ``GATES`` of ``reset_sync`` is 0). Like the stages, the
flip-flops are not scan flip-flops, and in shift mode paths into them are
false, as into the stages (section 9.3). ``make sync-proof`` proves the
test-mode outputs with no gate, one and four.

10.6 Cycles
-----------

No cycle moves, so the figures of sections 2 and 7 stand:

===================================== ============================================
Figure                                Release 3.0 (as 2.2)
===================================== ============================================
Block interval                        96 cycles
Matcher duration                      at most 14 cycles from the first request,
                                      and 7 more to E7
Refined vector after E0               7 cycles, of at most 9
Reference cache latency at the rate   96 cycles a block up to 163 cycles, 96.17 at
                                      164 (section 7.3)
Refined vectors at the port           at most one every 2 cycles (1 in 2.2), and
                                      8 cycles after E0 when the port register
                                      empties at E7
===================================== ============================================

10.7 Layout
-----------

The outline, pins and edges are those of release 2.2, and so are the
floorplan's bands and macros (``frozen_bands`` in the flow settings), which
at 833 ps would otherwise widen by 5.7 um in the matcher band. The flow
gains:

* a setup repair after placement, as run r25's probe, so that the clock
  tree stage starts from repaired paths;
* the tree with insertion at SS bounded to 320 ps and each SRAM clock tap
  65 +/- 10 ps ahead of its earliest launching flip-flop, checked by ``make
  checks``;
* the port tap of section 10.4, for ``u_rv_port.rv_valid`` and the gate
  stage of ``rv_valid``;
* the spare groups placed after the tree and its taps, so that they no
  longer steer the tree builder (release 2.2's deeper tree, run r23,
  section 4), with the rules of section 9.5 (groups by kind, reach at most
  25 um, at most 3% of logic area);
* hold repair to the flow's margin, compared end by end with sign-off
  (``make hold-gap``), and an ECO stage on the routed database for the
  last violations.

In run r27 the tree met the insertion goal (297.8 ps at SS), and 16 of the
17 SRAM taps missed the lead aim, leading by 30 to 51 ps. The setup repair
after the tree takes the flops that launch into the macros earlier, and no
tap comes earlier than the roots at the trunk's end. The read paths of the
macros took 3 hold buffers, against 1,093 in release 2.1. The 16 taps are
listed misses of ``make checks``.

The metal-only procedure of section 9.6 stays the way to fix release 3.0.

10.8 Estimates and fallbacks
----------------------------

**Area.** Synthesis at 833 ps gives 13,048.9 um2 against 11,990.3 at 1.0 GHz
(run r25, +8.8%). Release 2.1 grew by 2,520 um2 from synthesis to its routed
block with spares (run r20); with the trial's repair (1,100 buffers, most
swaps into LVT at nearly the same area) the routed block is estimated at
15,700 to 15,900 um2, under the goal of 16,100. The changes of section 10.3
add 52 flip-flops, about 19 um2.

**Power.** Release 2.1's logic power was 27.27 mW at 1.0 GHz (estimate, run
r20). Switching scales with the clock to 32.7 mW; the larger netlist and
the LVT swaps add leakage and switched capacitance, estimated at 1.5 to
2.5 mW, for 34 to 35 mW against the goal of 35.3 mW (estimates on the
abstract SRAM models).

**Fallback**, taken only if the repaired placement of the new RTL leaves an
inner end below -5 ps, or the routed layout misses by more than its ECO
stage mends: SLVT cells for the paths that miss, with their share held at
28% by ``make checks``. The flow reads RVT and LVT views alone, so this
needs the SLVT Liberty and LEF views in synthesis and layout. At about 14
nW a cell at TT, 28% of the cells in SLVT would add 0.35 to 0.4 mW of
leakage, which the power estimate above does not hold. A stage added to the
matcher is no fallback: one more matcher cycle costs the rate (96.03
cycles a block, design review V4).

10.9 Review
-----------

The plan was reviewed before it was built, against the requirements, this
specification and the interface document, by a reviewer who had no part in
it. The cases worked through and the findings are section 8 of the design
review.

11 Derivative lovech_bpu_deep
=============================

The derivative ``lovech_bpu_deep`` serves an SoC whose reference cache sits
behind a system cache, so that the first beat of a window can return up to
500 core cycles after its request. It keeps the function, ports, widths,
edges, port budgets and core clock of release 3.0 (833 ps at SS), and its
fourteen window banks are 256x64 macros, each eight windows deep. The base
``lovech_bpu`` stays as released. This section is the plan of the
derivative, made before it was built. Section 11.12 names its review,
whose findings are rows of the design review, section 9.

11.1 Target
-----------

Every target of section 10.1 holds, with the derivative's own sign-off
limits: the macro powers at 1.2 GHz are 4.0 mW for a 256x64 bank, 6.0 mW
for a P0 bank and 7.2 mW for the queue, and the crossings, reset inputs and
static scan ports are bounded to 833 ps. The rate is 96 cycles a block with
a return latency of 500 cycles or more, and at most sixteen windows are
outstanding. The derivative's goals are a period of at most 0.833 ns, logic
power on the workload of at most 37.0 mW (estimate: release 3.0's bound
plus 5% for the larger die) and logic cell area of at most 16,900 um2 with
spares (release 3.0's bound plus 5%).

11.2 Memories
-------------

The four list 0 and ten list 1 window banks are ``fakeram_256x64`` (16.72 x
42.0 um), with the pins of ``fakeram7_128x64`` and one more address bit, and
the same timing view. Each stands behind the wrapper ``sram_256x64`` and has
a model of the project's own. The window slot count becomes eight, and the
bank maps of section 4.1 keep their form with a 3-bit slot:

=============== ================== ============ =========================== ===========================
Instance        Macro              Content      Address                     Word
=============== ================== ============ =========================== ===========================
L0 bank 0..3    fakeram_256x64     L0 windows   32 * slot + row (0..22)     as section 4.1
L1 bank 0..9    fakeram_256x64     L1 windows   32 * slot + row / 2 (0..13) as section 4.1
P0 bank 0, 1    fakeregfile_128x64 P0           32 * (slot mod 4)           as section 4.1
                                                + 4 * (row / 2) + group
Queue           fakeram7_64x256    descriptors  circular, 64 entries        one descriptor
=============== ================== ============ =========================== ===========================

The P0 store and the queue stay as they are. P0 is held only from the start
of list 0 interpolation until the averager has read it, which spans at most
the three stages after the fetch, so four P0 slots suffice. List 0
interpolation of a block starts only when fewer than four blocks hold P0.
The count of such blocks rises when ``u_interp_l0`` starts a block
(``blk_start``, an output of ``interp``) and falls when the averager reads
the last P0 word of a block. It is cleared by the core reset and built only
at eight slots. In normal traffic this never waits, because list 0
interpolation leads the averager by about two blocks. Under sample
back-pressure the list 1 stage stops while eight window slots could let
list 0 interpolation run on, and the count holds it. An assertion checks
that the count never exceeds four. The port use of section 4.2 is
unchanged, since each block makes the same accesses.

11.3 Reference cache latency
----------------------------

By the reasoning of section 7.3, a slot is freed about 220 cycles after list
0 interpolation of its block starts. With eight slots the request for the
block eight descriptors later goes out a few cycles after that, and list 0
interpolation of that block starts 8 x 96 = 768 cycles after that of the
first, so its first row is needed about 545 cycles after its request. The
rate should therefore hold up to a return latency of about 545 cycles. The
derivative's ``make latency-limit`` measures 96.00 cycles a block up to a
latency of 547 cycles and 96.08 at 548, which is the base's limit plus 4 x
96 cycles. Its testbench has a run at 500 cycles.

Sixteen windows are outstanding at most, two for each slot. The outstanding
window queue of the fetch controller holds 16 entries, and the return
buffers of section 7.1 keep their sizes: their bounds rest on the order of
returns and on matchings being a block apart, neither of which depends on
the slot count.

11.4 Changes to the units
-------------------------

One RTL serves both levels. The units take the slot count as a parameter,
and the top sets it to 4, or to 8 when the derivative's design file defines
``LOVECH_BPU_DEEP``. At four slots the base's netlist must not change, and
its synthesized netlist and final DEF are compared byte for byte with those
of release 3.0. Every slot tag takes its width from the slot count. The
changes are given below.

================= ============================================ ====================
Unit              Change at eight slots                        Registers
================= ============================================ ====================
``fetch_ctrl``    3-bit slots, flags and context for 8 slots,  about +245
                  16-entry outstanding window queue
``window_store``  ``sram_256x64`` banks, 8-bit addresses,      about +40
                  row counts, ``l1_full`` and buffer entries
                  for 8 slots
``interp`` (each) ten slot tags (``blk_slot``, ``rd_slot``,    +10
                  two return tags, ``row_slot``, ``h1_slot``,
                  ``h_slot``, ``v1_slot``, ``out_slot``,
                  ``done_slot``) one bit wider
``matcher``       ``blk_slot`` and ``match_slot``              +2
``pred_store``    P0 slot = slot mod 4                         none
top               P0 hold count ahead of list 0 interpolation  +3
================= ============================================ ====================

Every cycle of section 10.6 stays, the refined vector still leaves 7
cycles after E0 (8 when the port register empties at E7), and the ports
behave as in release 3.0. The interface document, section 5.2, gives what
the reference cache of the derivative must accept.

The same define names the top module ``lovech_bpu_deep`` in place of
``lovech_bpu``, so that the two levels' abstracts and timing models can
stand in one library. Only the module is renamed. Every instance name
inside it is the same in both levels, and the constraints, the flow
scripts and the instance paths of both sign-off configurations serve
either level unchanged. The derivative's netlist, GDS top cell, LEF macro,
Liberty cell, SPEF design and hand-off constraint files carry the name
``lovech_bpu_deep``, and the base's synthesized netlist is byte for byte
that of release 3.0.

11.5 Outline
------------

The outline follows the rule of section 9.1: a 1.5:1 core sized so that
the standard cells after the scan swap and the 17 macros fill 54% of it.
The floorplan script computes it from the derivative's first synthesis,
and the outline is fixed at the derivative's RTL freeze. The estimate
below takes release 3.0's cells (14,365 um2 after the scan swap, run r25)
and about 190 um2 for the added context and queue.

===================================== =====================================
Figure                                Estimate
===================================== =====================================
Standard cells after the scan swap    about 14,550 um2
Macros by LEF size                    11,949.3 um2 (14 banks 9,831.4,
                                      P0 561.8, queue 1,556.1)
Core at 54%                           about 49,070 um2, 271 x 181 um
Die, with the margins of section 9.1  about 283 x 193 um, 54,500 um2
===================================== =====================================

The first synthesis gave 14,526.0 um2 of cells after the scan swap, and the
floorplan script a core of 271.188 x 180.900 um at 53.97% and a die of
282.636 x 192.780 um (run r30).

11.6 Floorplan
--------------

The bands of section 9.2 stay in their order, from the descriptor port in
the west through list 0 interpolation, matching and list 1 interpolation
to the sample port in the east. The banks are twice as tall, so a column
no longer takes a role's macros in one stack. Four 42.0 um banks with
their keep-outs need 176.6 um, more than the 170 um of a 181 um core above
the south strip, so a stack holds at most three banks (132.5 um). A stack
must face its pins to a logic band, never to another macro's back, so the
fourteen banks need five stacks in three columns:

========= ================================================ ============= ===============
Band      Content                                          Pins face     Width (um)
========= ================================================ ============= ===============
west      queue macro in the south-west corner, fetch,     queue east    by logic
          descriptor, vector and refined-vector logic
l0col     L0 banks 0..2                                    east          18.9
list0     ``u_interp_l0``                                                by logic
banks     L0 bank 3 and even L1 banks 3, 4;                west; east    35.7
          even L1 banks 0..2
matcher   ``u_matcher``, ``u_window_store``                              by logic
odd       odd L1 banks 0..2; odd L1 banks 3, 4 with the    west; east    44.1
          two P0 banks above them and east of them
east      ``u_interp_l1``, averager, ``u_pred_store``                    by logic
========= ================================================ ============= ===============

Six of the ten list 1 banks face the matcher band directly. Even banks 3
and 4 face the list0 band and odd banks 3 and 4 the east band, so their 60
read bits each cross the other stack of their column, about 38 um more
wire than a facing bank. In release 3.0 the read paths out of the banks
had 558 ps or more of setup slack at SS (run r27), so the longer wire costs
nothing that matters. The P0 banks sit above odd banks 3 and 4, 88.3 um
above the column's bottom, facing the averager as before.

The floorplan check changed two places (run r30). The queue macro's pins
face east, so the L0 stack in the l0 column starts two keep-outs above the
queue, 38.16 um over the column bottom, and its top keep-out ends 0.5 um
below the core edge. The P0 banks form a stack of their own in the odd
column, east of odd banks 3 and 4 and above them, because beside odd bank
2 they left a 10.5 um channel whose rows would get no tap cells. A column
that no single site shift puts on M5 tracks at every pin edge is split into
runs of stacks that one shift serves. The three columns take 98.8 um of
the 271.2 um, and the logic bands 172.4 um, where the cells fill about 49%
of the area beside the queue macro. Placement uses no regions, as section
9.2 gives.

11.7 Pins
---------

The edges carry the port groups of section 9.2. The north edge, about 271
um, holds the 296 fetch request and return pins at an average pitch of
0.92 um (0.81 um in the base), and the west edge, about 181 um, holds the
descriptor and refined-vector pins at 0.62 um (0.55 um in the base). The
longer edges leave the pin spacing and the escape on M4 and M5 easier than
in the base.

11.8 Power grid
---------------

The grid keeps the base's layers and pitches: rails on M1 and M2, the mesh
on M8 and M9 with an M9 strap pitch of 12 um and a strap pair over every
bank column. The macros draw 75.2 mW at the derivative's figures (14 x 4.0,
2 x 6.0 and 7.2 mW) and the logic about 35 mW. The plan scales from run
r28 of release 3.0, which dropped 2.12% with its macros at their 1.0 GHz
figures (58 mW). The base's drop at its own clock is given in the
integration notes, section 4.3. Static drop of a mesh fed from its ring
grows with the power density and with the square of the size, so the
derivative should drop about 2.12% x (2.24 / 2.40) x 1.285 = 2.5%, under the
limit of 3%. The densest loads are the P0 banks (6.0 mW on 281 um2), and
the odd column's east stack, two P0 banks over two 256x64 banks, draws 20
mW. The drop is reported at that stack, and if a rail drops more than 2.8%
the M9 pitch over it is halved first.

11.9 Clock tree
---------------

The tree is built as in release 3.0, with its sink clustering, buffer
spacing, the port tap of section 10.4, and the SRAM taps of section 10.7
and their check. The trunk reaches about 12% further on the larger die,
which adds about 15 to 20 ps, so insertion at SS should be about 315 ps,
under the limit of 350 ps and the goal of 320 ps of release 3.0. The port
tap lead is set again on the derivative's tree if its port skew differs.

11.10 Estimates
---------------

The figures below are estimates on the abstract SRAM models.

======================== ========================= ===================================
Figure                   Estimate                  Basis
======================== ========================= ===================================
Logic cell area          15,800 um2 (goal 16,900)  release 3.0's 15,615.0 um2 (run
                                                   r28) and the added registers
Logic power              34.5 to 35.5 mW           33.62 mW (run r28), more wire on
                         (goal 37.0)               the larger die
Macro power              75.2 mW                   the sign-off limits' figures
SRAM read class at SS    over 500 ps of slack      558 ps worst in run r27, plus
                                                   the crossing of a stack
Cells                    about 86,500 synthesized  85,004 in release 3.0 (run r28)
======================== ========================= ===================================

11.11 Verification
------------------

The derivative has a design file of its own, which sets the define, and a
testbench made by a script from the locked testbench. The locked testbench
fails a run when more than eight windows are outstanding, which is the
base's interface. The derivative's testbench instantiates
``lovech_bpu_deep``, changes that bound to sixteen and nothing else of the
checks, prints the highest count seen (``FIGURE windows_outstanding``), and
fails a run whose highest count stays below ``+min_outstanding``. Its runs
include one at a return latency of 500 cycles and one that must reach
sixteen windows outstanding, and the 150 cycle run of the base gives way to
the 500 cycle run, so that the runs stay twelve. Coverage, mutants, the
reset, power-up and four-state runs and ``make latency-limit`` run on the
derivative as on the base. The scan flush, reset and power-up testbenches
instantiate the level's top module, which their scripts take from the
design file or the make settings.

The results on the RTL of commit 92e0128 are given below.

==================================== ==========================================
Check                                Result
==================================== ==========================================
Derivative's testbench, 12 runs      all pass, 96.00 cycles a block, sixteen
                                     windows outstanding at most, 0.8 s together
Locked testbench, 12 runs            all fail, each on the eight-window bound
                                     alone (7 to 137 such errors a run), with
                                     no wrong output and no assertion
Coverage of lines and branches       100% and 100%
Mutants, all and control             29 of 30 and 20 of 20
Four-state, reset and power-up runs  as the base: pass, with the power-up
                                     bench's two listed misses
``make latency-limit``               96.00 at 547 cycles, 96.08 at 548
==================================== ==========================================

The surviving mutant is the base's, the list 0 row register's clock gate
held open, which changes no output (README, section 5). The locked
testbench's failures are a listed miss: it checks the base's interface, and
the derivative is built to exceed that bound.

11.12 Review
------------

The plan was reviewed before it was built, against the requirements, this
specification and the interface document, by a reviewer who had no part in
it. The cases worked through and the findings are section 9 of the design
review.

11.13 RTL freeze
----------------

The derivative's RTL is frozen at commit 46a096c, after the trial
placement (run r30) and the first full pass (run r31), neither of which
called for an RTL change. Its ``rtl/`` is that of commit 61ff32c and its
design file that of commit 33a0ea0. From the freeze on, an RTL change
needs the reason and review of section 9.4, and must leave the base's
netlist unchanged. The one such change is the module name of section 11.4,
made for finding D4 of the design review. It changes no cell, net or
instance name of either netlist.

The outline is fixed at the freeze, in the derivative's flow settings, as
given below.

=================================== =========================================
Figure                              Value
=================================== =========================================
Core                                271.188 x 180.900 um (49,057.9 um2)
Die                                 282.636 x 192.780 um (54,486.6 um2),
                                    margin 5.724 x 5.940 um
Starting utilization                53.97% (14,526.0 um2 of cells after the
                                    scan swap, 11,949.3 um2 of macros)
Utilization allowed to later        60%
netlists
=================================== =========================================

The frozen outline and bands rebuilt the final DEF of run r31 byte for
byte (run r33). The pins are now fixed at their positions in that DEF, as
the base's are at those of release 1.1, so a later netlist keeps them.
``flow/pin_positions.py`` writes them from the DEF as place_pin commands.
With the fixed pins and the module name of section 11.4, the placement and
the final DEF are those of run r31 but for the design name and the pins'
FIXED status.

11.14 Refined-vector port window
--------------------------------

The refined-vector port allows 650 ps of input delay for ``rv_ready``,
counted from a register near the mean clock arrival, and 0 ps for hold.
Sign-off gives that reference register's clock path no reconvergence
credit against the capture register's, so the window of the capture
register ``u_rv_port.rv_valid`` is the sum of its setup slack at SS and its
hold slack at FF, and is made of these parts:

* the period less the input delay, setup uncertainty (30 ps), hold
  uncertainty (8 ps) and the register's setup and hold times: about 116 ps;
* the derates (5% late, 5% early) on both clock paths at both corners,
  about 43 ps for an insertion of about 290 ps at SS;
* the data path at SS less the data path at FF;
* the capture register's lead over the reference at SS less its lead at
  FF, which a lead that does not scale from SS to FF as the tree does
  spends.

``runs/r31_port_window.rst`` sets out these parts for run r28 (release 3.0)
and run r31, the derivative's first pass, both rebuilt from commit a02b874
and timed on their sign-off runs' own layouts, parasitics and
constraints by ``flow/port_window.py``.

=========================================== ============ ============
Part of the window (ps)                     r28          r31
=========================================== ============ ============
Setup at SS                                 +16.3        -28.3
Hold at FF                                  +3.4         +10.7
Window                                      +19.7        -17.6
Data path, SS less FF                       -20.5        -46.1
Lead at SS less lead at FF (nominal)        -34.9        -45.2
Derates on both clock paths                 -40.8        -43.2
=========================================== ============ ============

Of the 37.3 ps lost against release 3.0, 25.6 ps are the data path: the
base's repair rebuilt the logic before ``rv_valid`` as one OAI21 after the
port buffer, and the derivative kept two gates (NOR2 and OA331, 54 ps at
SS). 10.3 ps are the lead: the derivative's port tap led the reference by
47.8 ps at SS and 2.6 ps at FF. The longer insertion adds 2.4 ps of derate,
and the register's setup and hold times give back 1.2 ps. A branch that
shares more path with the reference register gains nothing, since no
credit is given for it.

The derivative's flow therefore builds the path as the base's repair did,
and clocks the register for the window rather than for a lead: the logic
between the port buffer and the register is copied with ``rv_ready`` at 0
and at 1, and an OAI21 joins the copies with ``rv_ready``, which leaves one
gate from the pin (``rv_valid`` falls as ``rv_ready`` rises, so the join
holds); the register's clock is then taken from the tree net and buffer
that give the larger of the smaller slacks, its own leaf included. The base
keeps release 3.0's layout.

With these, the window is +8.1 ps in runs r36 and r38 (setup +17.9 ps at
SS, hold -9.8 ps at FF; ``runs/r38_port_window.rst``). The data path is
38.2 ps at SS and 16.3 ps at FF, as the base's, but the chosen tap leads
the reference by 38.5 ps at SS and by nothing at FF, so 38.6 ps of the
window go to the lead. No tap that the tree stage found near the register
leads at FF by more than a few ps, and its estimate of the two slacks is 4
to 7 ps off sign-off's, so the hold at FF stays short. Closing it needs a
clock for the register whose lead holds from SS to FF, about 15 ps at FF
for no more than 50 ps at SS.

11.15 Release 4.0
-----------------

Release 4.0 hands over both levels. The closing run r38 built commit
8b80542 from clean checkouts, one level in each, side by side.

========================================= ========================= =========================
Figure                                    Base ``lovech_bpu``       Derivative ``lovech_bpu_deep``
========================================= ========================= =========================
Sign-off                                  ``SIGNOFF PASS``          ``SIGNOFF FAIL`` on slack
Final DEF                                 byte for byte run r28's   that of run r36, renamed
Setup, worst over modes and corners       +16.3 ps (func SS)        +17.8 ps (func SS) 
Hold, worst over modes and corners        +3.4 ps (func FF)         -11.7 ps (TT), ``rv_ready``
Logic power (estimate)                    33.62 mW                  34.65 mW  
Logic cell area                           15,615.0 um2              15,937.7 um2
Insertion at SS                           297.8 ps                  333.0 ps
Hold buffers                              1,424 (0.81%)             2,277 (1.19%)
========================================= ========================= =========================

