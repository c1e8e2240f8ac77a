// ============================================================================
// fetch_ctrl.v
// Slot allocation, window requests, return tags and slot flags
// ============================================================================

`default_nettype none

module fetch_ctrl #(
    // Window slots, 4 or 8
    parameter  SLOTS     = 4,
    localparam SLOT_BITS = $clog2(SLOTS)
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 cmd_valid,
    output wire                 cmd_ready,
    input  wire [15:0]          cmd_l0_x,
    input  wire [15:0]          cmd_l0_y,
    input  wire [15:0]          cmd_l1_x,
    input  wire [15:0]          cmd_l1_y,
    input  wire [3:0]           cmd_ref_l0,
    input  wire [3:0]           cmd_ref_l1,
    input  wire [3:0]           cmd_frac_l0,
    input  wire [31:0]          cmd_mv1,
    input  wire                 cmd_refine,

    output reg                  fetch_req_valid,
    output reg  [36:0]          fetch_req_data,
    input  wire                 fetch_req_ready,
    input  wire                 fetch_ret_valid,
    input  wire [255:0]         fetch_ret_data,

    output reg                  alloc_valid,
    output reg  [SLOT_BITS-1:0] alloc_slot,

    output reg                  ret_valid,
    output reg                  ret_list,
    output reg  [SLOT_BITS-1:0] ret_slot,
    output reg  [4:0]           ret_row,
    output reg                  ret_seg,
    output reg  [249:0]         ret_samples,
    output reg                  status_err,

    output reg  [SLOTS-1:0]     slot_busy,
    output reg  [SLOTS-1:0]     slot_l0_done,
    output reg  [SLOTS-1:0]     slot_matched,
    output reg  [4*SLOTS-1:0]   ctx_frac_l0,
    output reg  [32*SLOTS-1:0]  ctx_mv1,
    output reg  [SLOTS-1:0]     ctx_refine,
    output reg  [4*SLOTS-1:0]   ctx_ref_l1,
    output reg  [6*SLOTS-1:0]   ctx_offset,

    input  wire                 l0_done_valid,
    input  wire [SLOT_BITS-1:0] l0_done_slot,
    input  wire                 match_valid,
    input  wire [SLOT_BITS-1:0] match_slot,
    input  wire [5:0]           match_offset,
    input  wire                 l1_done_valid,
    input  wire [SLOT_BITS-1:0] l1_done_slot
);

    localparam [31:0] QUEUE_DEPTH = 2 * SLOTS;

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_OFFER = 2'd1;
    localparam [1:0] STATE_LIST0 = 2'd2;
    localparam [1:0] STATE_LIST1 = 2'd3;

    localparam [4:0] L0_LAST_ROW = 5'd22;
    localparam [4:0] L1_LAST_ROW = 5'd26;

    // ------------------------------------------------------------------------
    // Allocation and requests
    // ------------------------------------------------------------------------

    reg  [1:0]           request_state;
    reg  [SLOT_BITS-1:0] alloc_pointer;
    reg  [35:0]          list1_request;

    wire allocate      = (request_state == STATE_IDLE) & cmd_valid & ~slot_busy[alloc_pointer];
    wire request_taken = fetch_req_valid & fetch_req_ready;

    // Command taken with the allocation pulse
    assign cmd_ready = alloc_valid;

    // The requests load from the held command in the cycle after the
    // decision, so the wide loads hang on alloc_valid and not on the busy
    // look-up.
    always @(posedge clk) begin
        if (!rst_n) begin
            request_state   <= STATE_IDLE;
            alloc_pointer   <= {SLOT_BITS{1'b0}};
            alloc_valid     <= 1'b0;
            alloc_slot      <= {SLOT_BITS{1'b0}};
            fetch_req_valid <= 1'b0;
            fetch_req_data  <= 37'd0;
            list1_request   <= 36'd0;
        end else begin
            alloc_valid <= allocate;

            case (request_state)
                STATE_IDLE: begin
                    if (allocate) begin
                        alloc_slot    <= alloc_pointer;
                        alloc_pointer <= alloc_pointer + 1'b1;
                        request_state <= STATE_OFFER;
                    end
                end
                STATE_OFFER: begin
                    fetch_req_valid <= 1'b1;
                    fetch_req_data  <= {1'b0, cmd_ref_l0, cmd_l0_y, cmd_l0_x};
                    list1_request   <= {cmd_ref_l1, cmd_l1_y, cmd_l1_x};
                    request_state   <= STATE_LIST0;
                end
                STATE_LIST0: begin
                    if (fetch_req_ready) begin
                        fetch_req_data <= {1'b1, list1_request};
                        request_state  <= STATE_LIST1;
                    end
                end
                default: begin
                    if (fetch_req_ready) begin
                        fetch_req_valid <= 1'b0;
                        request_state   <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Outstanding windows
    // ------------------------------------------------------------------------

    // Entry 0 is the head, so the tag check reads a register and no
    // multiplexer sits in front of the pop.
    reg  [SLOT_BITS:0]   window_queue [0:QUEUE_DEPTH-1];
    reg  [SLOT_BITS+1:0] queue_count;

    wire                 queue_push = request_taken;
    wire                 queue_pop;
    wire [SLOT_BITS:0]   push_entry = {fetch_req_data[36], alloc_slot};
    wire [SLOT_BITS:0]   push_index = queue_pop ? queue_count[SLOT_BITS:0] - 1'b1 : queue_count[SLOT_BITS:0];
    wire                 head_list  = window_queue[0][SLOT_BITS];
    wire [SLOT_BITS-1:0] head_slot  = window_queue[0][SLOT_BITS-1:0];

    integer entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
                window_queue[entry] <= {(SLOT_BITS+1){1'b0}};
            end
            queue_count <= {(SLOT_BITS+2){1'b0}};
        end else begin
            for (entry = 0; entry < QUEUE_DEPTH - 1; entry = entry + 1) begin
                if (queue_pop) begin
                    window_queue[entry] <= window_queue[entry + 1];
                end
            end
            if (queue_push) begin
                window_queue[push_index] <= push_entry;
            end
            case ({queue_push, queue_pop})
                2'b10:   queue_count <= queue_count + 1'b1;
                2'b01:   queue_count <= queue_count - 1'b1;
                default: queue_count <= queue_count;
            endcase
        end
    end

    // At most two windows a slot outstanding
    queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
        !(queue_push && queue_count == QUEUE_DEPTH[SLOT_BITS+1:0] && !queue_pop));

    // ------------------------------------------------------------------------
    // Return port register
    // ------------------------------------------------------------------------

    reg         port_valid;
    reg [255:0] port_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= fetch_ret_valid;
        end
    end

    always @(posedge clk) begin
        port_data <= fetch_ret_data;
    end

    // ------------------------------------------------------------------------
    // Tag check
    // ------------------------------------------------------------------------

    reg  [4:0] expected_row;
    reg        expected_seg;

    wire       window_open  = (queue_count != {(SLOT_BITS+2){1'b0}});
    wire       beat_taken   = port_valid & window_open;
    wire [4:0] beat_row     = port_data[254:250];
    wire       beat_seg     = port_data[255];
    wire       tag_mismatch = (beat_row != expected_row) | (head_list & (beat_seg != expected_seg));
    wire       last_row     = head_list ? (expected_row == L1_LAST_ROW) : (expected_row == L0_LAST_ROW);
    wire       row_end      = ~head_list | expected_seg;

    assign queue_pop = beat_taken & last_row & row_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            expected_row <= 5'd0;
            expected_seg <= 1'b0;
            status_err   <= 1'b0;
        end else begin
            if (beat_taken) begin
                expected_seg <= head_list & ~expected_seg;
                if (row_end) begin
                    expected_row <= last_row ? 5'd0 : expected_row + 5'd1;
                end
            end
            if (port_valid & (~window_open | tag_mismatch)) begin
                status_err <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat to the window store
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            ret_valid <= 1'b0;
            ret_list  <= 1'b0;
            ret_slot  <= {SLOT_BITS{1'b0}};
            ret_row   <= 5'd0;
            ret_seg   <= 1'b0;
        end else begin
            ret_valid <= beat_taken;
            ret_list  <= head_list;
            ret_slot  <= head_slot;
            ret_row   <= expected_row;
            ret_seg   <= head_list & expected_seg;
        end
    end

    always @(posedge clk) begin
        ret_samples <= port_data[249:0];
    end

    // ------------------------------------------------------------------------
    // Slot flags and context
    // ------------------------------------------------------------------------

    // Flags change with alloc_valid, at the same edge at which the window
    // store clears the slot's row count, so no stage sees a busy slot with
    // the previous block's rows.
    integer slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_busy    <= {SLOTS{1'b0}};
            slot_l0_done <= {SLOTS{1'b0}};
            slot_matched <= {SLOTS{1'b0}};
            ctx_frac_l0  <= {(4*SLOTS){1'b0}};
            ctx_mv1      <= {(32*SLOTS){1'b0}};
            ctx_refine   <= {SLOTS{1'b0}};
            ctx_ref_l1   <= {(4*SLOTS){1'b0}};
            ctx_offset   <= {(6*SLOTS){1'b0}};
        end else begin
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                if (alloc_valid && alloc_slot == slot[SLOT_BITS-1:0]) begin
                    slot_busy[slot]           <= 1'b1;
                    slot_l0_done[slot]        <= 1'b0;
                    slot_matched[slot]        <= 1'b0;
                    ctx_frac_l0[4*slot +: 4]  <= cmd_frac_l0;
                    ctx_mv1[32*slot +: 32]    <= cmd_mv1;
                    ctx_refine[slot]          <= cmd_refine;
                    ctx_ref_l1[4*slot +: 4]   <= cmd_ref_l1;
                end
                if (l1_done_valid && l1_done_slot == slot[SLOT_BITS-1:0]) begin
                    slot_busy[slot] <= 1'b0;
                end
                if (l0_done_valid && l0_done_slot == slot[SLOT_BITS-1:0]) begin
                    slot_l0_done[slot] <= 1'b1;
                end
                if (match_valid && match_slot == slot[SLOT_BITS-1:0]) begin
                    slot_matched[slot]       <= 1'b1;
                    ctx_offset[6*slot +: 6]  <= match_offset;
                end
            end
        end
    end

endmodule

`default_nettype wire
