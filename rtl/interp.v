// ============================================================================
// interp.v
// Separable 8-tap luma interpolator
// ============================================================================

`default_nettype none

module interp #(
    parameter  LIST      = 0,
    // Group fields and port widths assume four columns
    parameter  COLUMNS   = 4,
    // Window slots, 4 or 8
    parameter  SLOTS     = 4,
    localparam SLOT_BITS = $clog2(SLOTS)
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    output reg  [SLOT_BITS-1:0]  blk_slot,
    input  wire                  blk_ready,
    output wire                  blk_start,
    input  wire [3:0]            blk_frac,
    // The column offset is applied where the top selects rd_data
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]            blk_off_x,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [2:0]            blk_off_y,
    input  wire [4:0]            rows_avail,
    input  wire                  space_ok,
    input  wire                  store_free,

    output reg                   rd_valid,
    output reg  [SLOT_BITS-1:0]  rd_slot,
    output reg  [4:0]            rd_row,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [239:0]          rd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg                   out_valid,
    output reg  [SLOT_BITS-1:0]  out_slot,
    output reg  [3:0]            out_row,
    output reg  [1:0]            out_group,
    output reg  [16*COLUMNS-1:0] out_data,
    output reg                   out_last,
    output reg                   out_reserve,
    output reg                   done_valid,
    output reg  [SLOT_BITS-1:0]  done_slot
);

    localparam        SPAN        = COLUMNS + 7;
    localparam [31:0] GROUPS      = 16 / COLUMNS;
    localparam [1:0]  LAST_GROUP  = GROUPS[1:0] - 2'd1;
    localparam [1:0]  SLOT_CYCLES = GROUPS[1:0] - 2'd1;
    localparam [4:0]  FIRST_OUT   = 5'd7;
    localparam [4:0]  LAST_ROW    = 5'd22;
    localparam [16:0] H_OFFSET    = 17'h18000;
    localparam [4:0]  RESET_ROW   = 5'd31;

    // ------------------------------------------------------------------------
    // Filter terms
    // ------------------------------------------------------------------------

    // Each tap is multiplied by shift-and-add terms that the one-hot phase
    // selects. Negative terms are inverted and their ones added as one small
    // constant, so every partial sum is a plain adder tree. The horizontal
    // pass keeps the low 17 bits.

    function [43:0] filter_low;
        input [3:0]  phase;
        input [21:0] tap0;
        input [21:0] tap1;
        input [21:0] tap2;
        input [21:0] tap3;
        reg          p0, p1, p2, p3;
        reg [21:0]   term0, term1, term2a, term2b, term2c, term3a, term3b, term3c;
        reg [21:0]   ones;
        begin
            {p3, p2, p1, p0} = phase;

            term0  = (p1 | p2) ? ~tap0 : 22'd0;
            term1  = (p1 | p2) ? tap1 << 2 : p3 ? tap1 : 22'd0;
            term2a = (p1 | p2) ? ~(tap2 << 3) : p3 ? ~(tap2 << 2) : 22'd0;
            term2b = (p1 | p2) ? ~(tap2 << 1) : 22'd0;
            term2c = (p2 | p3) ? ~tap2 : 22'd0;
            term3a = (p0 | p1) ? tap3 << 6 : p2 ? tap3 << 5 : tap3 << 4;
            term3b = p1 ? ~(tap3 << 2) : p2 ? tap3 << 3 : p3 ? tap3 : 22'd0;
            term3c = p1 ? ~(tap3 << 1) : 22'd0;

            ones = p1 ? 22'd5 : p2 ? 22'd4 : p3 ? 22'd2 : 22'd0;

            // Partial sums of taps 0-2 and 2-3
            filter_low[21:0]  = term0 + term1 + term2a + term2b;
            filter_low[43:22] = term2c + term3a + term3b + term3c + ones;
        end
    endfunction

    function [43:0] filter_high;
        input [3:1]  phase;
        input [21:0] tap4;
        input [21:0] tap5;
        input [21:0] tap6;
        input [21:0] tap7;
        reg          p1, p2, p3;
        reg [21:0]   term4a, term4b, term4c, term5a, term5b, term5c, term6, term7;
        reg [21:0]   ones;
        begin
            {p3, p2, p1} = phase;

            term4a = p1 ? tap4 << 4 : p2 ? tap4 << 5 : p3 ? tap4 << 6 : 22'd0;
            term4b = p1 ? tap4 : p2 ? tap4 << 3 : p3 ? ~(tap4 << 2) : 22'd0;
            term4c = p3 ? ~(tap4 << 1) : 22'd0;
            term5a = p1 ? ~(tap5 << 2) : (p2 | p3) ? ~(tap5 << 3) : 22'd0;
            term5b = (p2 | p3) ? ~(tap5 << 1) : 22'd0;
            term5c = (p1 | p2) ? ~tap5 : 22'd0;
            term6  = p1 ? tap6 : (p2 | p3) ? tap6 << 2 : 22'd0;
            term7  = (p2 | p3) ? ~tap7 : 22'd0;

            ones = p1 ? 22'd2 : p2 ? 22'd4 : p3 ? 22'd5 : 22'd0;

            // Partial sums of taps 4-5 and 5-7
            filter_high[21:0]  = term4a + term4b + term4c + term5a + ones;
            filter_high[43:22] = term5b + term5c + term6 + term7;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Block and row schedule
    // ------------------------------------------------------------------------

    reg       active;
    reg [4:0] row;
    reg [4:0] row_address;
    reg [1:0] wait_count;
    reg [3:0] frac;

    // Row flags are registered to keep the issue decision short
    reg       row_drain;
    reg       row_first_output;
    reg       row_has_output;
    reg       row_arrived;

    // Issue decision
    wire slot_open = active && (wait_count == 2'd0);
    wire row_ready = row_drain
                  || (row_arrived
                      && (!row_first_output || store_free)
                      && (!row_has_output || space_ok));

    wire take_slot = slot_open && row_ready;
    wire issue     = take_slot && !row_drain;
    wire finish    = take_slot && row_drain;
    wire start     = !active && blk_ready;

    assign blk_start = start;

    // Block pointer and row counter
    always @(posedge clk) begin
        if (!rst_n) begin
            active           <= 1'b0;
            blk_slot         <= {SLOT_BITS{1'b0}};
            row              <= 5'd0;
            row_drain        <= 1'b0;
            row_first_output <= 1'b0;
            row_has_output   <= 1'b0;
            wait_count       <= 2'd0;
        end else begin
            if (start) begin
                active           <= 1'b1;
                row              <= 5'd0;
                row_drain        <= 1'b0;
                row_first_output <= 1'b0;
                row_has_output   <= 1'b0;
            end else if (finish) begin
                active   <= 1'b0;
                blk_slot <= blk_slot + 1'b1;
            end else if (take_slot) begin
                row              <= row + 5'd1;
                row_drain        <= (row == LAST_ROW);
                row_first_output <= (row == FIRST_OUT - 5'd1);
                row_has_output   <= (row >= FIRST_OUT - 5'd1);
            end

            if (take_slot)
                wait_count <= SLOT_CYCLES;
            else if (wait_count != 2'd0)
                wait_count <= wait_count - 2'd1;
        end
    end

    // Block fields
    always @(posedge clk) begin
        if (start)
            frac <= blk_frac;
    end

    // Row address
    // The reset value lies above every window row, so the first arrival
    // compare after a reset fails and the first row waits for a compare
    // against its own address.
    always @(posedge clk) begin
        if (!rst_n)
            row_address <= RESET_ROW;
        else if (start)
            row_address <= {2'd0, blk_off_y};
        else if (take_slot)
            row_address <= row_address + 5'd1;
    end

    // Row arrival, registered
    // The count only grows while a slot is read, so a compare one cycle old
    // never lets a row through too soon, and decisions are 4 cycles apart.
    always @(posedge clk) begin
        if (!rst_n)
            row_arrived <= 1'b0;
        else
            row_arrived <= (rows_avail > row_address);
    end

    // ------------------------------------------------------------------------
    // Row read
    // ------------------------------------------------------------------------

    reg [4:0] issue_row;
    reg [3:0] issue_frac;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid    <= 1'b0;
            out_reserve <= 1'b0;
        end else begin
            rd_valid    <= issue;
            out_reserve <= issue && row_has_output;
        end
    end

    // Read tags, loaded every cycle
    always @(posedge clk) begin
        rd_slot    <= blk_slot;
        rd_row     <= row_address;
        issue_row  <= row;
        issue_frac <= frac;
    end

    // Reads at least one row slot apart
    assert property (@(posedge clk) disable iff (!rst_n)
        rd_valid |-> !$past(rd_valid, 1) && !$past(rd_valid, 2) && !$past(rd_valid, 3));

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------

    // Tags of the rows in flight
    reg [1:0]           return_valid;
    reg [SLOT_BITS-1:0] return_slot [0:1];
    reg [4:0]           return_row  [0:1];
    reg [3:0]           return_frac [0:1];

    always @(posedge clk) begin
        if (!rst_n)
            return_valid <= 2'b00;
        else
            return_valid <= {return_valid[0], rd_valid};
    end

    always @(posedge clk) begin
        return_slot[0] <= rd_slot;
        return_row[0]  <= issue_row;
        return_frac[0] <= issue_frac;
        return_slot[1] <= return_slot[0];
        return_row[1]  <= return_row[0];
        return_frac[1] <= return_frac[0];
    end

    // ------------------------------------------------------------------------
    // Row register
    // ------------------------------------------------------------------------

    reg       h_active;
    reg [1:0] h_group;

    wire row_clock;

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (return_valid[1] || h_active),
        .test_enable (scan_en),
        .rst_n       (rst_n),
        .gclk        (row_clock)
    );

    // Columns 0..22 only. The row shifts down one group a cycle, so the taps
    // of every group sit at fixed bits and no group select is in the filter.
    reg  [229:0]         row_samples;
    reg  [SLOT_BITS-1:0] row_slot;
    reg  [4:0]           row_index;
    reg  [1:0]           row_fy;

    always @(posedge row_clock) begin
        if (return_valid[1])
            row_samples <= rd_data[229:0];
        else
            row_samples <= row_samples >> (10 * COLUMNS);
    end

    always @(posedge row_clock) begin
        if (return_valid[1]) begin
            row_slot  <= return_slot[1];
            row_index <= return_row[1];
            row_fy    <= return_frac[1][3:2];
        end
    end

    // ------------------------------------------------------------------------
    // Horizontal pass
    // ------------------------------------------------------------------------

    // Group counter
    always @(posedge clk) begin
        if (!rst_n) begin
            h_active <= 1'b0;
            h_group  <= 2'd0;
        end else if (return_valid[1]) begin
            h_active <= 1'b1;
            h_group  <= 2'd0;
        end else if (h_active) begin
            h_active <= (h_group != LAST_GROUP);
            h_group  <= h_group + 2'd1;
        end
    end

    wire [10*SPAN-1:0] segment = row_samples[10*SPAN-1:0];

    // First stage: four partial sums per column
    reg                   h1_valid;
    reg [1:0]             h1_group;
    reg [SLOT_BITS-1:0]   h1_slot;
    reg [4:0]             h1_row;
    reg [1:0]             h1_fy;
    reg [16:0]            h1_part [0:4*COLUMNS-1];

    // Second stage: H register
    reg                   h_valid;
    reg [SLOT_BITS-1:0]   h_slot;
    reg [4:0]             h_row;
    reg [1:0]             h_group_out;
    reg [16*COLUMNS-1:0]  h_data;

    genvar lane;
    generate
        for (lane = 0; lane < COLUMNS; lane = lane + 1) begin : g_horizontal
            wire [21:0] tap [0:7];
            genvar i;
            for (i = 0; i < 8; i = i + 1) begin : g_tap
                assign tap[i] = {12'd0, segment[10*(lane+i) +: 10]};
            end

            // Bits above 16 and below the shift are never used
            /* verilator lint_off UNUSEDSIGNAL */
            // One phase register a lane keeps the select fan-out small
            reg [3:0] row_phase;

            always @(posedge row_clock) begin
                if (return_valid[1]) begin
                    row_phase <= 4'b0001 << return_frac[1][1:0];
                end
            end

            wire [43:0] low  = filter_low (row_phase, tap[0], tap[1], tap[2], tap[3]);
            wire [43:0] high = filter_high(row_phase[3:1], tap[4], tap[5], tap[6], tap[7]);

            // The 8,192 offset is applied before the shift, as 4 x 8,192
            wire [16:0] sum = h1_part[4*lane] + h1_part[4*lane+1]
                            + h1_part[4*lane+2] + h1_part[4*lane+3] + H_OFFSET;
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                h1_part[4*lane]       <= low[16:0];
                h1_part[4*lane+1]     <= low[38:22];
                h1_part[4*lane+2]     <= high[16:0];
                h1_part[4*lane+3]     <= high[38:22];
                h_data[16*lane +: 16] <= {sum[16], sum[16:2]};
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            h1_valid <= 1'b0;
            h_valid  <= 1'b0;
        end else begin
            h1_valid <= h_active;
            h_valid  <= h1_valid;
        end
    end

    // Stage tags
    always @(posedge clk) begin
        h1_group    <= h_group;
        h1_slot     <= row_slot;
        h1_row      <= row_index;
        h1_fy       <= row_fy;
        h_group_out <= h1_group;
        h_slot      <= h1_slot;
        h_row       <= h1_row;
    end

    // ------------------------------------------------------------------------
    // Line buffer
    // ------------------------------------------------------------------------

    // Seven rows of 16 columns, one head group and three stored groups each.
    // The heads hold the current group of rows r-1..r-7 and are loaded at
    // every H group. The stored groups are written in turn, one entry at each
    // H group, so an entry is read back into the head three H groups after it
    // was written, which is when that group is next due.
    wire line_clock;

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (h_valid),
        .test_enable (scan_en),
        .rst_n       (rst_n),
        .gclk        (line_clock)
    );

    reg [1:0] line_pointer;

    always @(posedge line_clock) begin
        if (!rst_n || line_pointer == 2'd2)
            line_pointer <= 2'd0;
        else
            line_pointer <= line_pointer + 2'd1;
    end

    wire [2:0] entry_clock;

    genvar entry;
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : g_line_entry
            clock_gate u_gate (
                .clk         (clk),
                .enable      (h_valid && line_pointer == entry),
                .test_enable (scan_en),
                .rst_n       (rst_n),
                .gclk        (entry_clock[entry])
            );
        end
    endgenerate

    reg  [16*COLUMNS-1:0] line_head  [0:6];
    wire [16*COLUMNS-1:0] line_entry [0:20];

    genvar depth;
    generate
        for (depth = 0; depth < 7; depth = depth + 1) begin : g_line_row
            wire [16*COLUMNS-1:0] incoming;

            if (depth == 0) begin : g_fill
                assign incoming = h_data;
            end else begin : g_carry
                assign incoming = line_head[depth-1];
            end

            always @(posedge line_clock) begin
                case (line_pointer)
                    2'd0:    line_head[depth] <= line_entry[3*depth];
                    2'd1:    line_head[depth] <= line_entry[3*depth+1];
                    default: line_head[depth] <= line_entry[3*depth+2];
                endcase
            end

            for (entry = 0; entry < 3; entry = entry + 1) begin : g_store
                reg [16*COLUMNS-1:0] stored;

                always @(posedge entry_clock[entry])
                    stored <= incoming;

                assign line_entry[3*depth+entry] = stored;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Vertical pass
    // ------------------------------------------------------------------------

    reg                   v1_valid;
    reg                   v1_last;
    reg [SLOT_BITS-1:0]   v1_slot;
    reg [3:0]             v1_row;
    reg [1:0]             v1_group;
    reg [21:0]            v1_part [0:4*COLUMNS-1];

    generate
        for (lane = 0; lane < COLUMNS; lane = lane + 1) begin : g_vertical
            // Rows r-7..r-1 from the line buffer, row r from H
            wire [21:0] tap [0:7];
            genvar i;
            for (i = 0; i < 7; i = i + 1) begin : g_tap
                wire [15:0] sample = line_head[6-i][16*lane +: 16];
                assign tap[i] = {{6{sample[15]}}, sample};
            end
            wire [15:0] newest = h_data[16*lane +: 16];
            assign tap[7] = {{6{newest[15]}}, newest};

            // One phase register a lane, as in the horizontal pass
            reg [3:0] h_phase;

            always @(posedge clk) begin
                h_phase <= 4'b0001 << h1_fy;
            end

            wire [43:0] low  = filter_low (h_phase, tap[0], tap[1], tap[2], tap[3]);
            wire [43:0] high = filter_high(h_phase[3:1], tap[4], tap[5], tap[6], tap[7]);

            /* verilator lint_off UNUSEDSIGNAL */
            wire [21:0] sum = v1_part[4*lane] + v1_part[4*lane+1]
                            + v1_part[4*lane+2] + v1_part[4*lane+3];
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                v1_part[4*lane]         <= low[21:0];
                v1_part[4*lane+1]       <= low[43:22];
                v1_part[4*lane+2]       <= high[21:0];
                v1_part[4*lane+3]       <= high[43:22];
                out_data[16*lane +: 16] <= sum[21:6];
            end
        end
    endgenerate

    wire [3:0] h_output_row = h_row[3:0] - FIRST_OUT[3:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            v1_valid  <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            v1_valid  <= h_valid && (h_row >= FIRST_OUT);
            out_valid <= v1_valid;
        end
    end

    // Output tags
    always @(posedge clk) begin
        v1_slot   <= h_slot;
        v1_row    <= h_output_row;
        v1_group  <= h_group_out;
        v1_last   <= (h_row == LAST_ROW) && (h_group_out == LAST_GROUP);
        out_slot  <= v1_slot;
        out_row   <= v1_row;
        out_group <= v1_group;
        out_last  <= v1_last;
    end

    // ------------------------------------------------------------------------
    // Block done
    // ------------------------------------------------------------------------

    generate
        if (LIST == 1) begin : g_done_read
            // The slot may be reallocated once its last row has been read
            reg read_last;

            always @(posedge clk)
                read_last <= (row == LAST_ROW);

            always @(posedge clk) begin
                if (!rst_n)
                    done_valid <= 1'b0;
                else
                    done_valid <= rd_valid && read_last;
            end

            always @(posedge clk) begin
                if (rd_valid)
                    done_slot <= rd_slot;
            end
        end else begin : g_done_output
            always @(posedge clk) begin
                if (!rst_n)
                    done_valid <= 1'b0;
                else
                    done_valid <= out_valid && out_last;
            end

            always @(posedge clk) begin
                if (out_valid)
                    done_slot <= out_slot;
            end
        end
    endgenerate

endmodule

`default_nettype wire
