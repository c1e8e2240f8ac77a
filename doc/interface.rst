=====================================
Lovech-BPU interface
=====================================

Lovech-BPU (``lovech_bpu``) is the luma bi-prediction refinement unit of the
video decoder. This document gives everything that can be seen at its ports and
registers. Numbers and rules that a testbench needs are stated here once.

1 Ports
=======

Every port is registered at the block edge, apart from a buffer. Outputs
marked *gated* are the output of a register ANDed with the synchronized core
reset, which is asserted asynchronously (section 6). The table lists
the ports by edge.

======== ========================== ======= === ========== ========================================
Edge     Port                       Width   Dir Clock      Function
======== ========================== ======= === ========== ========================================
west     ``desc_valid``             1       in  core_clk   descriptor offered
west     ``desc_data``              256     in  core_clk   descriptor (section 2.1)
west     ``desc_ready``             1       out core_clk   descriptor accepted, *gated*
west     ``rv_valid``               1       out core_clk   refined vector offered, *gated*
west     ``rv_data``                36      out core_clk   refined vector (section 2.5)
west     ``rv_ready``               1       in  core_clk   refined vector accepted
north    ``fetch_req_valid``        1       out core_clk   window request offered, *gated*
north    ``fetch_req_data``         37      out core_clk   window request (section 2.2)
north    ``fetch_req_ready``        1       in  core_clk   window request accepted
north    ``fetch_ret_valid``        1       in  core_clk   return beat
north    ``fetch_ret_data``         256     in  core_clk   return beat (section 2.3)
east     ``smp_valid``              1       out core_clk   sample beat offered, *gated*
east     ``smp_data``               40      out core_clk   four samples (section 2.4)
east     ``smp_last``               1       out core_clk   last beat of a block
east     ``smp_ready``              1       in  core_clk   sample beat accepted
south    ``ring_in_valid``          1       in  ring_clk   flit from the previous node
south    ``ring_in_data``           48      in  ring_clk   flit (section 3)
south    ``ring_out_valid``         1       out ring_clk   flit to the next node
south    ``ring_out_data``          48      out ring_clk   flit
south    ``core_clk``               1       in             core clock
south    ``core_rst_n``             1       in  async      core reset, active low
south    ``ring_clk``               1       in             ring clock
south    ``ring_rst_n``             1       in  async      ring reset, active low
south    ``scan_en``                1       in             scan shift enable
south    ``test_mode``              1       in             test mode, held at 0 in use
south    ``scan_in``                17      in             scan chain inputs
south    ``scan_out``               17      out            scan chain outputs
======== ========================== ======= === ========== ========================================

A transfer on a valid/ready port takes place at a rising edge of its clock at
which both signals are high. The block holds each valid that it raises, and
its data, until the transfer. ``desc_valid`` may fall, and ``desc_data``
change, before a transfer. ``fetch_ret`` has no ready: every beat is taken.
``ring_in`` and ``ring_out`` have no ready either.

``core_clk`` runs at 1.0 to 1.2 GHz and ``ring_clk`` with a period of 5.0 to
6.6 ns, with no phase relation between them. Timing is signed off at 1.2 GHz
and 5.0 ns. The bounds are derived in the specification, section 6.1.

In functional use ``test_mode`` and ``scan_en`` are held at 0 and ``scan_in``
is ignored. ``scan_out`` is driven by the scan chains, which the flow inserts.

2 Data formats
==============

2.1 Descriptor
--------------

A descriptor describes one 16x16 luma block. Vectors are 16-bit two's
complement in quarter samples, x in the lower half of each 32-bit pair. The
fields are listed from bit 0.

=========== ========= ========================================================
Bits        Field     Meaning
=========== ========= ========================================================
31:0        cand0     predictor candidate 0 {y, x}
63:32       cand1     predictor candidate 1 {y, x}
95:64       mvd       signaled vector difference {y, x}
96          mvp_idx   selects cand0 or cand1
98:97       merge_idx selects one of the four merge candidates
226:99      merge     merge candidates 0 to 3, 32 bits each, candidate 0 lowest
230:227     ref_l0    list 0 reference index
234:231     ref_l1    list 1 reference index
244:235     bx        block column in units of 16 samples
254:245     by        block row in units of 16 samples
255         refine    refinement requested
=========== ========= ========================================================

The list 0 vector is ``MV0 = cand[mvp_idx] + mvd`` per component, wrapped to 16
bits. The list 1 vector ``MV1`` is ``merge[merge_idx]``.

2.2 Fetch request
-----------------

Each descriptor produces two requests, list 0 first. A request names the
top-left sample of a window in the reference picture.

========= ======== ==========================================================
Bits      Field    Meaning
========= ======== ==========================================================
15:0      x        window column, 16-bit two's complement
31:16     y        window row, 16-bit two's complement
35:32     ref_idx  reference index of the list
36        list     0 for list 0, 1 for list 1
========= ======== ==========================================================

With ``ix = 16 * bx + (MVx >>> 2)`` and ``iy = 16 * by + (MVy >>> 2)``, the list
0 window is 23x23 samples at ``(ix0 - 3, iy0 - 3)`` and the list 1 window is
27x27 samples at ``(ix1 - 5, iy1 - 5)``. These values lie in -8,197..24,556 and
are exact. The reference cache pads outside the picture.

2.3 Return beat
---------------

A window returns whole, in request order, rows top to bottom. A list 0 row is
one beat. A list 1 row is two beats, segment 0 then segment 1.

========= ======== ==========================================================
Bits      Field    Meaning
========= ======== ==========================================================
249:0     samples  25 samples, sample i in bits 10i+9:10i, leftmost at i = 0
254:250   row      window row, 0..22 for list 0 and 0..26 for list 1
255       segment  list 1 only: 0 for columns 0..24, 1 for columns 25..26
========= ======== ==========================================================

A list 0 beat carries columns 0..22 in samples 0..22. Segment 1 of a list 1
row carries columns 25 and 26 in samples 0 and 1. Samples beyond the window
are ignored, and so is the segment bit of a list 0 beat.

The block counts the beats of each window. A beat whose row, or for list 1 its
segment, differs from the expected one sets STATUS bit 0 and is written where
the expected row and segment would go. Beats are never dropped in functional
operation.

2.4 Sample beat
---------------

A sample beat carries four samples of one row of the bi-predicted block,
left to right, in ``smp_data`` bits 10i+9:10i for i = 0..3. A block is 64
beats, in raster order of the 4-sample groups (row 0 groups 0 to 3, then row
1). ``smp_last`` is high on the 64th beat. Blocks leave in descriptor order.

2.5 Refined vector
------------------

``rv_data`` is ``{ref_l1, y, x}``, 36 bits, with the refined list 1 vector in
bits 31:0. One refined vector leaves for each descriptor, in descriptor order,
whatever the refine settings.

3 Configuration ring
====================

3.1 Flits
---------

A flit is 48 bits. The ring has no back-pressure: a node forwards every flit
it receives, one ``ring_clk`` cycle later.

========= ========= =========================================================
Bits      Field     Meaning
========= ========= =========================================================
31:0      data      write data, or read data in a response
39:32     address   register address
45:40     hop       nodes still to pass before the target
46        write     1 for a write, 0 for a read
47        response  0 for a request, 1 for a response
========= ========= =========================================================

A flit that is valid on ``ring_in`` at rising edge t of ``ring_clk`` is
captured there and leaves on ``ring_out`` from edge t+1, valid for one cycle.
The node acts on a request (``response`` = 0) as follows:

* With ``hop`` = 0 the node is the target. It performs the read or write and
  forwards the flit with ``response`` = 1 and ``data`` equal to the register's
  value after the access (for a write, the value that was stored).
* With ``hop`` > 0 it forwards the flit with ``hop`` decremented.

A response flit is forwarded unchanged. Only the addressed node therefore acts
on a request, and two nodes on one ring never answer the same flit.

3.2 Registers
-------------

Register addresses are word addresses. An access to an unlisted address reads
0 and writes nothing, and still gives a response. Writes to read-only
registers are ignored.

======= ======== ====== =========== ==========================================
Address Name     Access Reset       Content
======= ======== ====== =========== ==========================================
0x00    ID       RO     0x4C425055  block identifier
0x01    CTRL     RW     0x00000001  bit 0 refine enable, other bits read 0
0x02    STATUS   RO     0x00000000  bit 0 return tag error, sticky
0x03    BLOCKS   RO     0x00000000  blocks completed, modulo 2^32
======= ======== ====== =========== ==========================================

CTRL bit 0 is reset by the ring reset. STATUS and BLOCKS are kept in the core
domain and are cleared only by the core reset. A block is completed when its
last sample beat is transferred. The ring node holds copies of STATUS and
BLOCKS that follow the core values within 40 ``ring_clk`` cycles.

3.3 Refine enable
-----------------

Refinement is applied to a descriptor when both its ``refine`` bit and the
core's copy of CTRL bit 0 are 1. The core samples its copy when the vector
unit takes the descriptor from the queue's output register. This is at or
after the read of section 5.1, and before the descriptor's list 0 request is
offered. A CTRL write reaches the core copy within 40 ``ring_clk`` cycles of
the response leaving the node, and applies to every descriptor that the
vector unit takes after it reaches the core copy. A descriptor taken while
the write is in flight uses either value. After a core reset no descriptor
is read from the queue until the core has received CTRL from the ring, so
the first descriptor after a core reset uses the programmed value, not the
reset default.

4 Processing
============

4.1 Interpolation
-----------------

Both predictions use the HEVC luma 8-tap quarter-sample filters (ITU-T H.265,
section 8.5.3.3.3.1) at bit depth 10, with the HEVC test model's offset of
-8,192 on every intermediate sample. For a block at integer position
``(ix, iy)`` with fractions ``fx = MVx & 3`` and ``fy = MVy & 3`` and a window
``W`` whose sample ``(0, 0)`` is at ``(ix - 3, iy - 3)``:

* ``H[r][c] = ((sum over i of f[fx][i] * W[r][c + i]) >>> 2) - 8192`` for
  window rows r = 0..22 and c = 0..15,
* ``P[j][c] = (sum over i of f[fy][i] * H[j + i][c]) >>> 6`` for j, c = 0..15,

with the coefficient sets below and ``>>>`` an arithmetic shift. Phase 0 is
the identity with coefficient 64, so an integer vector gives
``P = (sample << 4) - 8192``. These forms equal the test model's in every
phase combination. P lies in -25,072..25,055.

====== ===================================
Phase  Coefficients f[phase][0..7]
====== ===================================
0      0, 0, 0, 64, 0, 0, 0, 0
1      -1, 4, -10, 58, 17, -5, 1, 0
2      -1, 4, -11, 40, 40, -11, 4, -1
3      0, 1, -5, 17, 58, -10, 4, -1
====== ===================================

The list 0 prediction P0 uses MV0 and the list 0 window. The list 1
prediction P1 uses the refined vector, whose integer position is MV1's plus
the winning offset (dx, dy), on rows 2+dy..24+dy and columns 2+dx..24+dx of
the list 1 window.

4.2 Bilateral matching
----------------------

For each offset (dx, dy) with dx, dy in -2..2 the cost is

``C(dx, dy) = sum over r in {0, 2, ..., 14} and c in 0..15 of |Q[r][c] - R[r + dy + 5][c + dx + 5]|``

where ``Q = clip((P0 + 8200) >>> 4, 0, 1023)`` and R is the list 1 window. An
offset whose refined vector (section 4.3) would leave -32,768..32,767 in
either component takes the cost 131,071, above any real cost.

The offset with the lowest cost wins. The centre (0, 0) wins every tie that it
is part of. Other ties go to the lower raster index ``5 * (dy + 2) + dx + 2``.
When refinement is not applied (section 3.3) the centre is taken.

4.3 Refined vector and output samples
-------------------------------------

The refined vector is ``(MV1x + 4 dx, MV1y + 4 dy)``, so it keeps MV1's
fraction. The output sample is
``clip((P0 + P1 + 16400) >>> 5, 0, 1023)``.

5 Flow control and ordering
===========================

5.1 Descriptors
---------------

The descriptor queue holds 64 descriptors. ``desc_ready`` is low while the
queue is full, and for one cycle each time a descriptor is read from the
queue. Descriptors are processed strictly in order. Each descriptor produces,
in order, two fetch requests, one refined vector and 64 sample beats. This
is the order in which they are produced. The ports are independent, so a
block's samples may leave before its refined vector is taken.

5.2 Requests and returns
------------------------

The block has four window slots. A descriptor's two requests are issued only
when a slot is free, so every return beat has room and ``fetch_ret`` needs no
ready. At most eight windows are outstanding. The reference cache must return
windows in request order, each complete, and rows in order. Gaps between
beats are allowed anywhere. The block sustains one block per 96 cycles when
each window returns at one beat per cycle, with a request-to-first-beat
latency of up to the figure given in the specification, section 7.

5.3 Outputs
-----------

``smp_ready`` and ``rv_ready`` may be low for any time. The refined vector
queue holds two vectors beyond the port register. When it is full, matching of
later blocks waits, and in turn list 0 interpolation and the descriptor queue
fill. Sample back-pressure stalls list 1 interpolation in the same way.

When ``rv_ready`` is high and the refined vector queue is empty, the refined
vector is on ``rv_data`` with ``rv_valid`` high at most 9 ``core_clk`` cycles
after the edge at which the list 1 banks capture the address of the last row
pair read by the matcher (7 in this design, or 8 when the vector before it
leaves at the seventh edge).

From release 3.0, ``rv_valid`` is low for at least one cycle after each
transfer, so refined vectors leave at most one every two cycles. With
``rv_ready`` held low and three vectors waiting, the transfers after it
rises come at edges T, T+2 and T+4. The block makes one vector every 96
cycles, so the rate limits nothing in use.

5.4 Shared resources
--------------------

Requests that meet on one resource are resolved as listed below.

===================== ==================================== =====================================
Resource              Requests that meet                   Outcome
===================== ==================================== =====================================
Descriptor queue      port write and read for the vector   the read is planned one cycle ahead;
macro                 unit                                 ``desc_ready`` is low for that cycle
List 0 bank           interpolator read, return write      read first; the write waits in the
                                                           list 0 return buffer
List 1 bank group     list 1 interpolator read, matcher    interpolator, then matcher, then
                      read, return write                   write; writes wait in the list 1
                                                           row buffer
Window slot           read of old window, write of new     never met: a slot is reallocated only
                                                           after its last reader has finished
P0 macro              write by list 0, read by list 1      separate ports; a P0 slot is written
                                                           only after its last read
Even-row store        capture of block n+1, matching of    capture of block n+1 waits until
                      block n                              matching of block n has read it
CTRL, STATUS, BLOCKS  ring access and core update          the ring reads the latest copy; no
                                                           write from the ring reaches STATUS
                                                           or BLOCKS
===================== ==================================== =====================================

6 Resets
========

Each domain has its own asynchronous reset input. Inside, the reset is
asserted at once and released two edges of the domain's clock after the input
rises. The gated core outputs are low from the moment ``core_rst_n`` falls,
so no handshake completes at an edge during reset.

6.1 Core reset
--------------

While ``core_rst_n`` is low:

* ``desc_ready``, ``fetch_req_valid``, ``smp_valid`` and ``rv_valid`` are low,
* return beats are ignored,
* the descriptor queue, all blocks in flight, STATUS and BLOCKS are cleared,
* the ring keeps running, and reads of STATUS and BLOCKS give the last
  values received from the core, or once more the values that were in
  transfer when the reset began.

A block cut by the reset ends without ``smp_last``, and refined vectors not
yet transferred are lost. Reconstruction and the motion-vector predictor
must be reset with the core, or drop a partial block.

The reference cache shares the core reset, so no return is outstanding after
it. If ``core_rst_n`` rises between edges e0 and e1 of ``core_clk``, the block
leaves reset at edge e2, and ``desc_ready`` is high after edge e3, so the
first descriptor can be transferred at e4. The core takes CTRL from the ring
before it starts the first block (section 3.3). It takes CTRL from the first
transfer that the ring starts after the core has seen the ring's request at
0, at most one transfer after the reset. STATUS and BLOCKS on the ring carry
the cleared values within 40 ``ring_clk`` cycles after the reset ends, with
``ring_clk`` running. If ``ring_clk`` is stopped while the core is reset, the
ring must be reset when ``ring_clk`` restarts, or before.

6.2 Ring reset
--------------

While ``ring_rst_n`` is low, flits on ``ring_in`` are dropped, and
``ring_out_valid`` is low from the first rising edge of ``ring_clk`` after
``ring_rst_n`` falls. A flit that is on ``ring_out`` when the reset falls is
therefore delivered whole. The ring output is not gated by the reset input,
because such a gate cannot meet the one-period bound of an asynchronous input
against the ring port's 2.0 ns output budget. CTRL returns to its reset value, which reaches the core copy
within 40 ``ring_clk`` cycles after the ring reset ends. The core keeps
running with its last CTRL copy until then. If ``ring_rst_n`` rises between
edges e0 and e1 of ``ring_clk``, the first flit taken is the one captured at
edge e3. STATUS and BLOCKS copies in the ring are cleared, and follow the
core values again within 40 ``ring_clk`` cycles after the ring reset ends,
from the first STATUS transfer that starts after the ring has seen the
core's request at 0. A CTRL write in the first cycle after the reset reaches
the core copy as any other write. If ``core_clk`` is stopped while the ring
is reset, the core must be reset when ``core_clk`` restarts, or before.

6.3 Power-up
------------

The two resets and clocks may start in any order. Each domain must be reset
when its clock starts, or before. Until its first transfer arrives, each
copy of CTRL, STATUS and BLOCKS holds its reset value, and no copy takes a
value that its sender has not loaded after its first reset, whatever the order
(specification, section 6.2).

7 Test
======

In test mode (``test_mode`` = 1) both reset inputs reach the registers
directly, bypassing their synchronizers, and clock gates are transparent when
``scan_en`` = 1. The outputs are not gated by the reset in test mode. If
``core_rst_n`` then rises between edges e0 and e1 of
``core_clk``, the core leaves reset at e1 and ``desc_ready`` is high after
e1. The ring node likewise takes a flit from the first ``ring_clk`` edge
after ``ring_rst_n`` rises. With ``scan_en`` = 1 the 17 scan chains shift on the rising
edge of their clocks: chains 0 to 15 on ``core_clk`` and chain 16 on
``ring_clk``. Both clocks are driven at 125 MHz in shift mode. Scan chain
polarity and length are given in the specification, section 6.

8 Derivative lovech_bpu_deep
============================

The derivative ``lovech_bpu_deep`` has the ports, widths, data formats,
registers, resets and test behavior of this document. Its module and
every hand-off view are named ``lovech_bpu_deep``, so that its views and
the base's can stand in one library. Its ID register reads ``0x4C425055``,
as the base's does, because its register map is the base's. Only the fetch
port's flow control differs, as the table below gives.

=================================== =============== ==========================
Figure                              Base            Derivative
=================================== =============== ==========================
Window slots                        4               8
Windows outstanding, at most        8               16
Return latency at 96 cycles a block 163 cycles      500 cycles
=================================== =============== ==========================

The reference cache of the derivative must accept sixteen outstanding
window requests, and return them in request order, each complete, as
section 5.2 gives. The base's figure is its measured limit (specification,
section 7.3). The derivative's is the latency that it is built for, and its
measured limit, which lies higher, is given in the specification, section
11.3.

A return beat carries no slot, so the block cannot tell a beat of a request
made before a core reset. No such beat may reach ``fetch_ret`` after the
core reset, whatever lies behind the reference cache: the reference cache
must drop or complete every outstanding request before the reset ends.
