// ============================================================================
// averager.v
// Bi-prediction average, clip and sample buffer
// ============================================================================

`default_nettype none

module averager #(
    // Window slots, 4 or 8
    parameter  SLOTS     = 4,
    localparam SLOT_BITS = $clog2(SLOTS)
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 in_valid,
    input  wire [SLOT_BITS-1:0] in_slot,
    input  wire [3:0]           in_row,
    input  wire [1:0]           in_group,
    input  wire [63:0]          in_data,
    input  wire                 in_last,
    input  wire                 in_reserve,
    output reg                  space_ok,

    output wire                 p0_rd_valid,
    output wire [SLOT_BITS-1:0] p0_rd_slot,
    output wire [3:0]           p0_rd_row,
    output wire [1:0]           p0_rd_group,
    input  wire [63:0]          p0_rd_data,

    output reg                  smp_valid,
    output reg  [39:0]          smp_data,
    output reg                  smp_last,
    input  wire                 smp_ready,
    output reg                  block_done
);

    localparam [4:0] FIFO_DEPTH  = 5'd16;
    localparam [5:0] CREDIT_MAX  = 6'd12;

    // ------------------------------------------------------------------------
    // P0 read and P1 delay
    // ------------------------------------------------------------------------

    // The read passes straight through, since in_* are the interpolator's
    // output registers. A register here would add a cycle to the credit
    // loop, which needs all 16 buffer entries at 96 cycles a block.
    assign p0_rd_valid = in_valid;
    assign p0_rd_slot  = in_slot;
    assign p0_rd_row   = in_row;
    assign p0_rd_group = in_group;

    reg [1:0]  p1_valid;
    reg [1:0]  p1_last;
    reg [63:0] p1_data_early;
    reg [63:0] p1_data;

    always @(posedge clk) begin
        if (!rst_n)
            p1_valid <= 2'b00;
        else
            p1_valid <= {p1_valid[0], in_valid};
    end

    always @(posedge clk) begin
        p1_last       <= {p1_last[0], in_last};
        p1_data_early <= in_data;
        p1_data       <= p1_data_early;
    end

    // ------------------------------------------------------------------------
    // Average and clip
    // ------------------------------------------------------------------------

    reg        sum_valid;
    reg        sum_last;
    reg [51:0] sum;

    reg        beat_valid;
    reg        beat_last;
    reg [39:0] beat_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid  <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            sum_valid  <= p1_valid[1];
            beat_valid <= sum_valid;
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [15:0] p0_sample = p0_rd_data[16*lane +: 16];
            wire [15:0] p1_sample = p1_data[16*lane +: 16];

            // The low five bits of the sum fall to the shift
            /* verilator lint_off UNUSEDSIGNAL */
            wire [17:0] total = {{2{p0_sample[15]}}, p0_sample}
                              + {{2{p1_sample[15]}}, p1_sample}
                              + 18'd16400;
            /* verilator lint_on UNUSEDSIGNAL */

            wire [12:0] shifted = sum[13*lane +: 13];
            wire [9:0]  clipped = shifted[12] ? 10'd0 :
                                  (|shifted[11:10]) ? 10'd1023 : shifted[9:0];

            always @(posedge clk) begin
                sum[13*lane +: 13]       <= total[17:5];
                beat_data[10*lane +: 10] <= clipped;
            end
        end
    endgenerate

    always @(posedge clk) begin
        sum_last  <= p1_last[1];
        beat_last <= sum_last;
    end

    // ------------------------------------------------------------------------
    // Sample buffer and port register
    // ------------------------------------------------------------------------

    wire [40:0] fifo_entry [0:15];
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg  [4:0]  fifo_count;

    wire fifo_empty = (fifo_count == 5'd0);
    wire port_load  = !smp_valid || smp_ready;

    // A beat bypasses the buffer when it is empty and the port register is
    // free, so a stream at full rate holds no entry.
    wire bypass = port_load && fifo_empty;
    wire push   = beat_valid && !bypass;
    wire pop    = port_load && !fifo_empty;

    // The entry at the write pointer is free whenever a beat arrives, so it
    // is written without waiting for the late smp_ready. Each entry has its
    // own clock gate, which opens only for a beat written to it.
    wire [15:0] entry_clock;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            clock_gate u_gate (
                .clk         (clk),
                .enable      (beat_valid && write_pointer == entry),
                .test_enable (scan_en),
                .rst_n       (rst_n),
                .gclk        (entry_clock[entry])
            );

            reg [40:0] stored;

            always @(posedge entry_clock[entry])
                stored <= {beat_last, beat_data};

            assign fifo_entry[entry] = stored;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 4'd1;
            if (pop)
                read_pointer <= read_pointer + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            smp_valid <= 1'b0;
        else if (port_load)
            smp_valid <= !fifo_empty || beat_valid;
    end

    always @(posedge clk) begin
        if (port_load) begin
            if (!fifo_empty)
                {smp_last, smp_data} <= fifo_entry[read_pointer];
            else
                {smp_last, smp_data} <= {beat_last, beat_data};
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            block_done <= 1'b0;
        else
            block_done <= smp_valid && smp_ready && smp_last;
    end

    // ------------------------------------------------------------------------
    // Credit
    // ------------------------------------------------------------------------

    reg  [4:0] reserved;

    wire [4:0] reserved_next = reserved + (in_reserve ? 5'd4 : 5'd0) - {4'd0, beat_valid};

    // Both outcomes of smp_ready are prepared, so the port input only
    // selects between them.
    wire [4:0] count_if_load = fifo_empty ? 5'd0 : fifo_count + {4'd0, beat_valid} - 5'd1;
    wire [4:0] count_if_hold = fifo_count + {4'd0, beat_valid};

    wire ok_if_load = ({1'b0, count_if_load} + {1'b0, reserved_next}) <= CREDIT_MAX;
    wire ok_if_hold = ({1'b0, count_if_hold} + {1'b0, reserved_next}) <= CREDIT_MAX;

    always @(posedge clk) begin
        if (!rst_n) begin
            reserved   <= 5'd0;
            fifo_count <= 5'd0;
            space_ok   <= 1'b1;
        end else begin
            reserved   <= reserved_next;
            fifo_count <= port_load ? count_if_load : count_if_hold;
            space_ok   <= port_load ? ok_if_load : ok_if_hold;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && fifo_count == FIFO_DEPTH));
            assert (!(beat_valid && reserved == 5'd0));
            assert (({1'b0, fifo_count} + {1'b0, reserved}) <= {1'b0, FIFO_DEPTH});
        end
    end

endmodule

`default_nettype wire
