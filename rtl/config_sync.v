// ============================================================================
// config_sync.v
// Toggle handshakes between ring and core domains
// ============================================================================

`default_nettype none

module config_sync (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    input  wire        ring_ctrl_refine,
    output reg         core_ctrl_refine,
    output reg         core_ctrl_seen,

    input  wire        core_status_err,
    input  wire        core_block_done,
    output reg         ring_status_err,
    output reg  [31:0] ring_blocks
);

    // ========================================================================
    // CTRL, ring to core
    // ========================================================================

    reg  ctrl_hold;
    reg  ctrl_request;
    reg  ctrl_ack;
    wire ctrl_ack_at_ring;
    wire ctrl_request_at_core;

    sync_2ff u_ctrl_ack_sync (
        .clk (ring_clk),
        .d   (ctrl_ack),
        .q   (ctrl_ack_at_ring)
    );

    sync_2ff u_ctrl_request_sync (
        .clk (core_clk),
        .d   (ctrl_request),
        .q   (ctrl_request_at_core)
    );

    // Sender, next transfer as soon as the last one is acknowledged
    wire ctrl_send = ring_rst_n & (ctrl_request == ctrl_ack_at_ring);

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ctrl_request <= 1'b0;
        end else if (ctrl_send) begin
            ctrl_request <= ~ctrl_request;
        end
    end

    // The holding register loads on registers alone. The reset input clears
    // ring_rst_n at once, so an enable that held it could fall just ahead
    // of an edge and leave the register unloaded while the request toggles.
    wire ctrl_load = ctrl_request == ctrl_ack_at_ring;

    always @(posedge ring_clk) begin
        if (ctrl_load) begin
            ctrl_hold <= ring_ctrl_refine;
        end
    end

    // Receiver. The acknowledgement is cleared by the reset and then follows
    // the synchronized request at every edge. A constant acknowledgement in
    // reset lets the sender start one transfer at most, so exactly one
    // toggle is in flight once the reset ends, whatever the synchronizer
    // held when the clock started. The holding register is captured only
    // once the receiver is armed, and it arms at the first edge after its
    // reset at which it sees the request at 0, the sender's reset value. A
    // request that was never reset, or the clear of a request from 1 by the
    // sender's reset, therefore captures nothing.
    reg ctrl_armed;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            ctrl_ack         <= 1'b0;
            ctrl_armed       <= 1'b0;
            core_ctrl_refine <= 1'b1;
            core_ctrl_seen   <= 1'b0;
        end else begin
            ctrl_ack <= ctrl_request_at_core;
            if (!ctrl_request_at_core) begin
                ctrl_armed <= 1'b1;
            end
            if (ctrl_armed && ctrl_request_at_core != ctrl_ack) begin
                core_ctrl_refine <= ctrl_hold;
                core_ctrl_seen   <= 1'b1;
            end
        end
    end

    // ========================================================================
    // STATUS and BLOCKS, core to ring
    // ========================================================================

    reg  [31:0] block_count;
    reg  [32:0] status_hold;
    reg         status_request;
    reg         status_ack;
    reg  [5:0]  settle_count;
    wire        status_ack_at_core;
    wire        status_request_at_ring;

    sync_2ff u_status_ack_sync (
        .clk (core_clk),
        .d   (status_ack),
        .q   (status_ack_at_core)
    );

    sync_2ff u_status_request_sync (
        .clk (ring_clk),
        .d   (status_request),
        .q   (status_request_at_ring)
    );

    // Block counter
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            block_count <= 32'd0;
        end else if (core_block_done) begin
            block_count <= block_count + 32'd1;
        end
    end

    // A core reset can end within two core cycles, while the ring may still
    // be capturing the holding register after the request that the reset
    // cleared. After reset the sender waits 32 core cycles, four ring edges
    // at periods up to 6.6 ns, before it loads the holding register again.
    wire settled = settle_count[5];

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            settle_count <= 6'd0;
        end else if (!settled) begin
            settle_count <= settle_count + 6'd1;
        end
    end

    // Sender
    wire status_send = core_rst_n & settled & (status_request == status_ack_at_core);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            status_request <= 1'b0;
        end else if (status_send) begin
            status_request <= ~status_request;
        end
    end

    // As for CTRL, and here a reset that fell across the edge could load
    // some bits of the word and not others
    wire status_load = settled & (status_request == status_ack_at_core);

    always @(posedge core_clk) begin
        if (status_load) begin
            status_hold <= {core_status_err, block_count};
        end
    end

    // Receiver, as for CTRL
    reg status_armed;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            status_ack      <= 1'b0;
            status_armed    <= 1'b0;
            ring_status_err <= 1'b0;
            ring_blocks     <= 32'd0;
        end else begin
            status_ack <= status_request_at_ring;
            if (!status_request_at_ring) begin
                status_armed <= 1'b1;
            end
            if (status_armed && status_request_at_ring != status_ack) begin
                ring_status_err <= status_hold[32];
                ring_blocks     <= status_hold[31:0];
            end
        end
    end

endmodule

`default_nettype wire
