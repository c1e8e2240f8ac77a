// ============================================================================
// lovech_bpu.v
// Luma bi-prediction refinement unit, top level
// ============================================================================

`default_nettype none

// The derivative's views carry a cell name of their own, so that its
// abstract and the base's can sit in one library
`ifdef LOVECH_BPU_DEEP
module lovech_bpu_deep (
`else
module lovech_bpu (
`endif
    input  wire         desc_valid,
    input  wire [255:0] desc_data,
    output wire         desc_ready,
    output wire         rv_valid,
    output wire [35:0]  rv_data,
    input  wire         rv_ready,

    output wire         fetch_req_valid,
    output wire [36:0]  fetch_req_data,
    input  wire         fetch_req_ready,
    input  wire         fetch_ret_valid,
    input  wire [255:0] fetch_ret_data,

    output wire         smp_valid,
    output wire [39:0]  smp_data,
    output wire         smp_last,
    input  wire         smp_ready,

    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data,

    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    // The scan chains are stitched in the layout, which connects these
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [16:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [16:0]  scan_out
);

    // Window slots of the level
`ifdef LOVECH_BPU_DEEP
    localparam SLOTS = 8;
`else
    localparam SLOTS = 4;
`endif
    localparam SLOT_BITS = $clog2(SLOTS);

    // ========================================================================
    // Resets
    // ========================================================================

    wire core_rst_n_sync;
    wire ring_rst_n_sync;
    wire [3:0] core_gate_n;

    reset_sync #(
        .GATES (4)
    ) u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_sync),
        .gate_n    (core_gate_n)
    );

    reset_sync #(
        .GATES (0)
    ) u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_n_sync),
        /* verilator lint_off PINCONNECTEMPTY */
        .gate_n    ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // Tied off until the layout stitches the chains
    assign scan_out = 17'd0;

    // ========================================================================
    // Nets between units
    // ========================================================================

    // descriptor path
    wire                 desc_ready_reg;
    wire                 dq_valid;
    wire [255:0]         dq_data;
    wire                 dq_ready;
    wire                 ctrl_seen;
    wire                 core_ctrl_refine;

    wire                 cmd_valid;
    wire                 cmd_ready;
    wire [15:0]          cmd_l0_x;
    wire [15:0]          cmd_l0_y;
    wire [15:0]          cmd_l1_x;
    wire [15:0]          cmd_l1_y;
    wire [3:0]           cmd_ref_l0;
    wire [3:0]           cmd_ref_l1;
    wire [3:0]           cmd_frac_l0;
    wire [31:0]          cmd_mv1;
    wire                 cmd_refine;

    // fetch controller
    wire                 fetch_req_valid_reg;
    wire                 alloc_valid;
    wire [SLOT_BITS-1:0] alloc_slot;
    wire                 ret_valid;
    wire                 ret_list;
    wire [SLOT_BITS-1:0] ret_slot;
    wire [4:0]           ret_row;
    wire                 ret_seg;
    wire [249:0]         ret_samples;
    wire                 status_err;

    // slot flags and context
    wire [SLOTS-1:0]     slot_busy;
    wire [SLOTS-1:0]     slot_l0_done;
    wire [SLOTS-1:0]     slot_matched;
    wire [4*SLOTS-1:0]   ctx_frac_l0;
    wire [32*SLOTS-1:0]  ctx_mv1;
    wire [SLOTS-1:0]     ctx_refine;
    wire [4*SLOTS-1:0]   ctx_ref_l1;
    wire [6*SLOTS-1:0]   ctx_offset;
    wire [5*SLOTS-1:0]   l0_rows;
    wire [SLOTS-1:0]     l1_full;

    // list 0 interpolator
    wire [SLOT_BITS-1:0] l0_slot;
    wire                 l0_blk_start;
    wire                 l0_rd_valid;
    wire [SLOT_BITS-1:0] l0_rd_slot;
    wire [4:0]           l0_rd_row;
    wire [239:0]         l0_rd_data;
    wire                 l0_out_valid;
    // The P0 store takes the slot mod 4
    /* verilator lint_off UNUSEDSIGNAL */
    wire [SLOT_BITS-1:0] l0_out_slot;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]           l0_out_row;
    wire [1:0]           l0_out_group;
    wire [63:0]          l0_out_data;
    wire                 l0_done_valid;
    wire [SLOT_BITS-1:0] l0_done_slot;

    // Only the list 1 pass feeds the averager, so these stay open
    /* verilator lint_off UNUSEDSIGNAL */
    wire                 l0_out_last;
    wire                 l0_out_reserve;
    /* verilator lint_on UNUSEDSIGNAL */

    // matcher
    wire [SLOT_BITS-1:0] match_blk_slot;
    wire                 store_free;
    wire                 m_rd_valid;
    wire [SLOT_BITS-1:0] m_rd_slot;
    wire [3:0]           m_rd_pair;
    wire                 m_rd_grant;
    wire [599:0]         l1_rd_data;
    wire                 match_valid;
    wire [SLOT_BITS-1:0] match_slot;
    wire [5:0]           match_offset;
    wire                 match_rv_valid;
    wire [35:0]          match_rv_data;
    wire                 rv_in_ready;
    wire                 last_read;

    // list 1 interpolator
    wire [SLOT_BITS-1:0] l1_slot;
    wire                 l1i_rd_valid;
    wire [SLOT_BITS-1:0] l1i_rd_slot;
    wire [4:0]           l1i_rd_row;
    reg  [239:0]         l1i_rd_data;
    wire                 l1_out_valid;
    wire [SLOT_BITS-1:0] l1_out_slot;
    wire [3:0]           l1_out_row;
    wire [1:0]           l1_out_group;
    wire [63:0]          l1_out_data;
    wire                 l1_out_last;
    wire                 l1_out_reserve;
    wire                 l1_done_valid;
    wire [SLOT_BITS-1:0] l1_done_slot;

    // averager and outputs
    wire                 space_ok;
    wire                 p0_rd_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [SLOT_BITS-1:0] p0_rd_slot;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]           p0_rd_row;
    wire [1:0]           p0_rd_group;
    wire [63:0]          p0_rd_data;
    wire                 smp_valid_reg;
    wire                 block_done;
    wire                 rv_valid_reg;

    // ring
    wire                 ring_out_valid_reg;
    wire                 ring_ctrl_refine;
    wire                 ring_status_err;
    wire [31:0]          ring_blocks;

    // ========================================================================
    // Gated port outputs
    // ========================================================================

    assign desc_ready      = desc_ready_reg & core_gate_n[0];
    assign fetch_req_valid = fetch_req_valid_reg & core_gate_n[1];
    assign smp_valid       = smp_valid_reg & core_gate_n[2];
    assign rv_valid        = rv_valid_reg & core_gate_n[3];

    // The ring output is not gated by the reset input, because a gate could
    // not meet the one core period bound (833 ps) of an asynchronous input
    // against the ring port's 2.0 ns output budget. It clears at the first
    // ring clock edge of a reset, so a flit already on the port is delivered.
    assign ring_out_valid  = ring_out_valid_reg;

    // ========================================================================
    // Descriptor queue and vector unit
    // ========================================================================

    desc_queue u_desc_queue (
        .clk        (core_clk),
        .rst_n      (core_rst_n_sync),
        .scan_en    (scan_en),
        .desc_valid (desc_valid),
        .desc_data  (desc_data),
        .desc_ready (desc_ready_reg),
        .ctrl_seen  (ctrl_seen),
        .dq_valid   (dq_valid),
        .dq_data    (dq_data),
        .dq_ready   (dq_ready)
    );

    vector_unit u_vector_unit (
        .clk         (core_clk),
        .rst_n       (core_rst_n_sync),
        .dq_valid    (dq_valid),
        .dq_data     (dq_data),
        .dq_ready    (dq_ready),
        .ctrl_refine (core_ctrl_refine),
        .cmd_valid   (cmd_valid),
        .cmd_ready   (cmd_ready),
        .cmd_l0_x    (cmd_l0_x),
        .cmd_l0_y    (cmd_l0_y),
        .cmd_l1_x    (cmd_l1_x),
        .cmd_l1_y    (cmd_l1_y),
        .cmd_ref_l0  (cmd_ref_l0),
        .cmd_ref_l1  (cmd_ref_l1),
        .cmd_frac_l0 (cmd_frac_l0),
        .cmd_mv1     (cmd_mv1),
        .cmd_refine  (cmd_refine)
    );

    // ========================================================================
    // Fetch controller and window store
    // ========================================================================

    fetch_ctrl #(
        .SLOTS (SLOTS)
    ) u_fetch_ctrl (
        .clk             (core_clk),
        .rst_n           (core_rst_n_sync),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_l0_x        (cmd_l0_x),
        .cmd_l0_y        (cmd_l0_y),
        .cmd_l1_x        (cmd_l1_x),
        .cmd_l1_y        (cmd_l1_y),
        .cmd_ref_l0      (cmd_ref_l0),
        .cmd_ref_l1      (cmd_ref_l1),
        .cmd_frac_l0     (cmd_frac_l0),
        .cmd_mv1         (cmd_mv1),
        .cmd_refine      (cmd_refine),
        .fetch_req_valid (fetch_req_valid_reg),
        .fetch_req_data  (fetch_req_data),
        .fetch_req_ready (fetch_req_ready),
        .fetch_ret_valid (fetch_ret_valid),
        .fetch_ret_data  (fetch_ret_data),
        .alloc_valid     (alloc_valid),
        .alloc_slot      (alloc_slot),
        .ret_valid       (ret_valid),
        .ret_list        (ret_list),
        .ret_slot        (ret_slot),
        .ret_row         (ret_row),
        .ret_seg         (ret_seg),
        .ret_samples     (ret_samples),
        .status_err      (status_err),
        .slot_busy       (slot_busy),
        .slot_l0_done    (slot_l0_done),
        .slot_matched    (slot_matched),
        .ctx_frac_l0     (ctx_frac_l0),
        .ctx_mv1         (ctx_mv1),
        .ctx_refine      (ctx_refine),
        .ctx_ref_l1      (ctx_ref_l1),
        .ctx_offset      (ctx_offset),
        .l0_done_valid   (l0_done_valid),
        .l0_done_slot    (l0_done_slot),
        .match_valid     (match_valid),
        .match_slot      (match_slot),
        .match_offset    (match_offset),
        .l1_done_valid   (l1_done_valid),
        .l1_done_slot    (l1_done_slot)
    );

    window_store #(
        .SLOTS (SLOTS)
    ) u_window_store (
        .clk          (core_clk),
        .rst_n        (core_rst_n_sync),
        .scan_en      (scan_en),
        .alloc_valid  (alloc_valid),
        .alloc_slot   (alloc_slot),
        .ret_valid    (ret_valid),
        .ret_list     (ret_list),
        .ret_slot     (ret_slot),
        .ret_row      (ret_row),
        .ret_seg      (ret_seg),
        .ret_samples  (ret_samples),
        .l0_rows      (l0_rows),
        .l1_full      (l1_full),
        .l0_rd_valid  (l0_rd_valid),
        .l0_rd_slot   (l0_rd_slot),
        .l0_rd_row    (l0_rd_row),
        .l0_rd_data   (l0_rd_data),
        .l1i_rd_valid (l1i_rd_valid),
        .l1i_rd_slot  (l1i_rd_slot),
        .l1i_rd_row   (l1i_rd_row),
        .m_rd_valid   (m_rd_valid),
        .m_rd_slot    (m_rd_slot),
        .m_rd_pair    (m_rd_pair),
        .m_rd_grant   (m_rd_grant),
        .l1_rd_data   (l1_rd_data)
    );

    // ========================================================================
    // List 0 interpolation and P0 store
    // ========================================================================

    wire       p0_free;
    wire       l0_blk_ready = slot_busy[l0_slot] & ~slot_l0_done[l0_slot] & p0_free;
    wire [3:0] l0_blk_frac  = ctx_frac_l0[4 * l0_slot +: 4];
    wire [4:0] l0_avail     = l0_rows[5 * l0_slot +: 5];

    interp #(
        .LIST  (0),
        .SLOTS (SLOTS)
    ) u_interp_l0 (
        .clk         (core_clk),
        .rst_n       (core_rst_n_sync),
        .scan_en     (scan_en),
        .blk_slot    (l0_slot),
        .blk_ready   (l0_blk_ready),
        .blk_start   (l0_blk_start),
        .blk_frac    (l0_blk_frac),
        .blk_off_x   (3'd0),
        .blk_off_y   (3'd0),
        .rows_avail  (l0_avail),
        .space_ok    (1'b1),
        .store_free  (store_free),
        .rd_valid    (l0_rd_valid),
        .rd_slot     (l0_rd_slot),
        .rd_row      (l0_rd_row),
        .rd_data     (l0_rd_data),
        .out_valid   (l0_out_valid),
        .out_slot    (l0_out_slot),
        .out_row     (l0_out_row),
        .out_group   (l0_out_group),
        .out_data    (l0_out_data),
        .out_last    (l0_out_last),
        .out_reserve (l0_out_reserve),
        .done_valid  (l0_done_valid),
        .done_slot   (l0_done_slot)
    );

    pred_store u_pred_store (
        .clk      (core_clk),
        .rst_n    (core_rst_n_sync),
        .wr_valid (l0_out_valid),
        .wr_slot  (l0_out_slot[1:0]),
        .wr_row   (l0_out_row),
        .wr_group (l0_out_group),
        .wr_data  (l0_out_data),
        .rd_valid (p0_rd_valid),
        .rd_slot  (p0_rd_slot[1:0]),
        .rd_row   (p0_rd_row),
        .rd_group (p0_rd_group),
        .rd_data  (p0_rd_data)
    );

    // ========================================================================
    // P0 interlock
    // ========================================================================

    // The P0 store holds four blocks, and a block's P0 slot is its window
    // slot mod 4. With eight window slots list 0 could run more than four
    // blocks ahead of the averager, so a block starts list 0 only while
    // fewer than four blocks hold P0. A block holds P0 from its list 0 start
    // until the averager reads its last P0 word. At four slots no more than
    // four blocks are in flight and the interlock is left out.
    generate
        if (SLOTS > 4) begin : g_p0_interlock
            reg  [2:0] p0_blocks;

            wire p0_release = p0_rd_valid & l1_out_last;

            always @(posedge core_clk) begin
                if (!core_rst_n_sync)
                    p0_blocks <= 3'd0;
                else if (l0_blk_start && !p0_release)
                    p0_blocks <= p0_blocks + 3'd1;
                else if (p0_release && !l0_blk_start)
                    p0_blocks <= p0_blocks - 3'd1;
            end

            assign p0_free = (p0_blocks < 3'd4);

            p0_blocks_bounded: assert property (@(posedge core_clk) disable iff (!core_rst_n_sync)
                p0_blocks <= 3'd4 && !(p0_release && p0_blocks == 3'd0));
        end else begin : g_p0_open
            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_start = l0_blk_start;
            /* verilator lint_on UNUSEDSIGNAL */

            assign p0_free = 1'b1;
        end
    endgenerate

    // ========================================================================
    // Matcher and refined vector port
    // ========================================================================

    wire        match_blk_ready  = slot_l0_done[match_blk_slot] & l1_full[match_blk_slot]
                                 & ~slot_matched[match_blk_slot];
    wire [31:0] match_blk_mv1    = ctx_mv1[32 * match_blk_slot +: 32];
    wire        match_blk_refine = ctx_refine[match_blk_slot];
    wire [3:0]  match_blk_ref_l1 = ctx_ref_l1[4 * match_blk_slot +: 4];

    matcher #(
        .SLOTS (SLOTS)
    ) u_matcher (
        .clk          (core_clk),
        .rst_n        (core_rst_n_sync),
        .scan_en      (scan_en),
        .cap_valid    (l0_out_valid),
        .cap_row      (l0_out_row),
        .cap_group    (l0_out_group),
        .cap_data     (l0_out_data),
        .store_free   (store_free),
        .blk_slot     (match_blk_slot),
        .blk_ready    (match_blk_ready),
        .blk_mv1      (match_blk_mv1),
        .blk_refine   (match_blk_refine),
        .blk_ref_l1   (match_blk_ref_l1),
        .rd_valid     (m_rd_valid),
        .rd_slot      (m_rd_slot),
        .rd_pair      (m_rd_pair),
        .rd_grant     (m_rd_grant),
        .rd_data      (l1_rd_data),
        .match_valid  (match_valid),
        .match_slot   (match_slot),
        .match_offset (match_offset),
        .rv_valid     (match_rv_valid),
        .rv_data      (match_rv_data),
        .rv_ready     (rv_in_ready),
        .last_read    (last_read)
    );

    rv_port u_rv_port (
        .clk       (core_clk),
        .rst_n     (core_rst_n_sync),
        .in_valid  (match_rv_valid),
        .in_data   (match_rv_data),
        .in_ready  (rv_in_ready),
        .last_read (last_read),
        .rv_valid  (rv_valid_reg),
        .rv_data   (rv_data),
        .rv_ready  (rv_ready)
    );

    // ========================================================================
    // List 1 interpolation
    // ========================================================================

    wire       l1_blk_ready = slot_busy[l1_slot] & slot_matched[l1_slot];
    wire [1:0] l1_frac_x    = ctx_mv1[32 * l1_slot +: 2];
    wire [1:0] l1_frac_y    = ctx_mv1[32 * l1_slot + 16 +: 2];
    wire [2:0] l1_off_x     = ctx_offset[6 * l1_slot +: 3];
    wire [2:0] l1_off_y     = ctx_offset[6 * l1_slot + 3 +: 3];

    // Read data selection
    // The row parity and first column of a read are delayed by the two
    // cycles of the window store's read. The selection stays combinational
    // because the interpolator takes its data in exactly that cycle.
    reg       l1_parity_delayed;
    reg [2:0] l1_column_delayed;
    reg       l1_parity_select;
    reg [2:0] l1_column_select;

    always @(posedge core_clk) begin
        l1_parity_delayed <= l1i_rd_row[0];
        l1_column_delayed <= ctx_offset[6 * l1i_rd_slot +: 3];
        l1_parity_select  <= l1_parity_delayed;
        l1_column_select  <= l1_column_delayed;
    end

    // Samples 28 and 29 of a group lie beyond the window
    wire [279:0] l1_group = l1_parity_select ? l1_rd_data[579:300] : l1_rd_data[279:0];

    always @(*) begin
        case (l1_column_select)
            3'd0:    l1i_rd_data = l1_group[239:0];
            3'd1:    l1i_rd_data = l1_group[249:10];
            3'd2:    l1i_rd_data = l1_group[259:20];
            3'd3:    l1i_rd_data = l1_group[269:30];
            default: l1i_rd_data = l1_group[279:40];
        endcase
    end

    interp #(
        .LIST  (1),
        .SLOTS (SLOTS)
    ) u_interp_l1 (
        .clk         (core_clk),
        .rst_n       (core_rst_n_sync),
        .scan_en     (scan_en),
        .blk_slot    (l1_slot),
        .blk_ready   (l1_blk_ready),
        /* verilator lint_off PINCONNECTEMPTY */
        .blk_start   (),
        /* verilator lint_on PINCONNECTEMPTY */
        .blk_frac    ({l1_frac_y, l1_frac_x}),
        .blk_off_x   (l1_off_x),
        .blk_off_y   (l1_off_y),
        .rows_avail  (5'd27),
        .space_ok    (space_ok),
        .store_free  (1'b1),
        .rd_valid    (l1i_rd_valid),
        .rd_slot     (l1i_rd_slot),
        .rd_row      (l1i_rd_row),
        .rd_data     (l1i_rd_data),
        .out_valid   (l1_out_valid),
        .out_slot    (l1_out_slot),
        .out_row     (l1_out_row),
        .out_group   (l1_out_group),
        .out_data    (l1_out_data),
        .out_last    (l1_out_last),
        .out_reserve (l1_out_reserve),
        .done_valid  (l1_done_valid),
        .done_slot   (l1_done_slot)
    );

    // ========================================================================
    // Averager
    // ========================================================================

    averager #(
        .SLOTS (SLOTS)
    ) u_averager (
        .clk         (core_clk),
        .rst_n       (core_rst_n_sync),
        .scan_en     (scan_en),
        .in_valid    (l1_out_valid),
        .in_slot     (l1_out_slot),
        .in_row      (l1_out_row),
        .in_group    (l1_out_group),
        .in_data     (l1_out_data),
        .in_last     (l1_out_last),
        .in_reserve  (l1_out_reserve),
        .space_ok    (space_ok),
        .p0_rd_valid (p0_rd_valid),
        .p0_rd_slot  (p0_rd_slot),
        .p0_rd_row   (p0_rd_row),
        .p0_rd_group (p0_rd_group),
        .p0_rd_data  (p0_rd_data),
        .smp_valid   (smp_valid_reg),
        .smp_data    (smp_data),
        .smp_last    (smp_last),
        .smp_ready   (smp_ready),
        .block_done  (block_done)
    );

    // ========================================================================
    // Configuration ring and crossings
    // ========================================================================

    ring_node u_ring_node (
        .clk            (ring_clk),
        .rst_n          (ring_rst_n_sync),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid_reg),
        .ring_out_data  (ring_out_data),
        .ctrl_refine    (ring_ctrl_refine),
        .status_err     (ring_status_err),
        .blocks         (ring_blocks)
    );

    config_sync u_config_sync (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n_sync),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n_sync),
        .ring_ctrl_refine (ring_ctrl_refine),
        .core_ctrl_refine (core_ctrl_refine),
        .core_ctrl_seen   (ctrl_seen),
        .core_status_err  (status_err),
        .core_block_done  (block_done),
        .ring_status_err  (ring_status_err),
        .ring_blocks      (ring_blocks)
    );

endmodule

`default_nettype wire
