// ============================================================================
// matcher.v
// Bilateral matcher with 25 offset costs
// ============================================================================

`default_nettype none

module matcher #(
    // Window slots, 4 or 8
    parameter  SLOTS     = 4,
    localparam SLOT_BITS = $clog2(SLOTS)
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 cap_valid,
    input  wire [3:0]           cap_row,
    input  wire [1:0]           cap_group,
    input  wire [63:0]          cap_data,
    output reg                  store_free,

    output reg  [SLOT_BITS-1:0] blk_slot,
    input  wire                 blk_ready,
    input  wire [31:0]          blk_mv1,
    input  wire                 blk_refine,
    input  wire [3:0]           blk_ref_l1,

    output reg                  rd_valid,
    output wire [SLOT_BITS-1:0] rd_slot,
    output reg  [3:0]           rd_pair,
    input  wire                 rd_grant,
    // Samples 0..2 and 23..29 of each row lie outside the matched columns.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [599:0]         rd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire                 match_valid,
    output reg  [SLOT_BITS-1:0] match_slot,
    output reg  [5:0]           match_offset,

    output wire                 rv_valid,
    output reg  [35:0]          rv_data,
    input  wire                 rv_ready,

    output reg                  last_read
);

    // ------------------------------------------------------------------------
    // Arithmetic functions
    // ------------------------------------------------------------------------

    // Each lane keeps the one's complement of a negative difference and
    // defers its +1. Lanes 0..2 put it into free carry slots of the tree;
    // the tree has no slot left for lane 3, so its +1 is returned in bit 12
    // and added at E3.
    function [12:0] group_distance;
        input [39:0] q;
        input [39:0] r;
        reg   [10:0] diff0;
        reg   [10:0] diff1;
        reg   [10:0] diff2;
        reg   [10:0] diff3;
        reg   [11:0] part0;
        reg   [11:0] part1;
        reg   [11:0] part2;
        reg   [11:0] part3;
        reg   [11:0] sum1;
        reg   [11:0] carry1;
        reg   [11:0] sum2;
        reg   [11:0] carry2;
        begin
            diff0 = {1'b0, q[9:0]}   - {1'b0, r[9:0]};
            diff1 = {1'b0, q[19:10]} - {1'b0, r[19:10]};
            diff2 = {1'b0, q[29:20]} - {1'b0, r[29:20]};
            diff3 = {1'b0, q[39:30]} - {1'b0, r[39:30]};
            part0 = {2'b00, diff0[9:0] ^ {10{diff0[10]}}};
            part1 = {2'b00, diff1[9:0] ^ {10{diff1[10]}}};
            part2 = {2'b00, diff2[9:0] ^ {10{diff2[10]}}};
            part3 = {2'b00, diff3[9:0] ^ {10{diff3[10]}}};

            sum1   = part0 ^ part1 ^ part2;
            carry1 = {(part0[10:0] & part1[10:0]) | (part0[10:0] & part2[10:0])
                      | (part1[10:0] & part2[10:0]), diff0[10]};
            sum2   = sum1 ^ carry1 ^ part3;
            carry2 = {(sum1[10:0] & carry1[10:0]) | (sum1[10:0] & part3[10:0])
                      | (carry1[10:0] & part3[10:0]), diff1[10]};
            group_distance = {diff3[10], sum2 + carry2 + {11'd0, diff2[10]}};
        end
    endfunction

    // running cost plus four group sums, three carry-save levels
    function [16:0] accumulate;
        input [16:0] base;
        input [51:0] groups;
        reg   [16:0] group0;
        reg   [16:0] group1;
        reg   [16:0] group2;
        reg   [16:0] group3;
        reg   [16:0] sum1;
        reg   [16:0] carry1;
        reg   [16:0] sum2;
        reg   [16:0] carry2;
        reg   [16:0] sum3;
        reg   [16:0] carry3;
        begin
            group0 = {5'd0, groups[11:0]};
            group1 = {5'd0, groups[24:13]};
            group2 = {5'd0, groups[37:26]};
            group3 = {5'd0, groups[50:39]};
            sum1   = group0 ^ group1 ^ group2;
            carry1 = {(group0[15:0] & group1[15:0]) | (group0[15:0] & group2[15:0])
                      | (group1[15:0] & group2[15:0]), groups[12]};
            sum2   = sum1 ^ carry1 ^ group3;
            carry2 = {(sum1[15:0] & carry1[15:0]) | (sum1[15:0] & group3[15:0])
                      | (carry1[15:0] & group3[15:0]), groups[25]};
            sum3   = sum2 ^ carry2 ^ base;
            carry3 = {(sum2[15:0] & carry2[15:0]) | (sum2[15:0] & base[15:0])
                      | (carry2[15:0] & base[15:0]), groups[38]};
            accumulate = sum3 + carry3 + {16'd0, groups[51]};
        end
    endfunction

    genvar bank;
    genvar lane;
    genvar band;
    genvar row;
    genvar dy;
    genvar dx;
    genvar group;
    genvar other;

    // ------------------------------------------------------------------------
    // Block control
    // ------------------------------------------------------------------------

    reg         busy;
    reg  [31:0] mv1;
    reg         refine;
    reg  [3:0]  ref_l1;
    reg         e5_valid;

    wire start = !busy && blk_ready && rv_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy     <= 1'b0;
            blk_slot <= {SLOT_BITS{1'b0}};
        end else if (start) begin
            busy     <= 1'b1;
        end else if (e5_valid) begin
            busy     <= 1'b0;
            blk_slot <= blk_slot + 1'b1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            mv1    <= blk_mv1;
            refine <= blk_refine;
            ref_l1 <= blk_ref_l1;
        end
    end

    // ------------------------------------------------------------------------
    // Range of the refined vector per offset
    // ------------------------------------------------------------------------

    wire [4:0] x_ok;
    wire [4:0] y_ok;

    // Components are compared with the sign bit flipped, so unsigned.
    wire [15:0] x_biased = {!mv1[15], mv1[14:0]};
    wire [15:0] y_biased = {!mv1[31], mv1[30:16]};

    generate
        for (dx = 0; dx < 5; dx = dx + 1) begin : g_range
            if (dx == 2) begin : g_centre
                assign x_ok[dx] = 1'b1;
                assign y_ok[dx] = 1'b1;
            end else begin : g_side
                reg x_fits;
                reg y_fits;

                if (dx < 2) begin : g_left
                    localparam [15:0] LOWEST = 4 * (2 - dx);

                    always @(posedge clk) begin
                        x_fits <= x_biased >= LOWEST;
                        y_fits <= y_biased >= LOWEST;
                    end
                end else begin : g_right
                    localparam [15:0] HIGHEST = 65535 - 4 * (dx - 2);

                    always @(posedge clk) begin
                        x_fits <= x_biased <= HIGHEST;
                        y_fits <= y_biased <= HIGHEST;
                    end
                end

                assign x_ok[dx] = x_fits;
                assign y_ok[dx] = y_fits;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pair requests
    // ------------------------------------------------------------------------

    wire granted = rd_valid && rd_grant;

    assign rd_slot = blk_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            rd_pair  <= 4'd0;
        end else if (start) begin
            rd_valid <= 1'b1;
            rd_pair  <= 4'd1;
        end else if (granted) begin
            rd_valid <= rd_pair != 4'd10;
            rd_pair  <= rd_pair + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pair tracking, E0 and E1
    // ------------------------------------------------------------------------

    reg        e0_valid;
    reg  [3:0] e0_pair;
    reg        e1_valid;
    reg  [3:0] e1_pair;

    always @(posedge clk) begin
        if (!rst_n) begin
            e0_valid  <= 1'b0;
            e1_valid  <= 1'b0;
            last_read <= 1'b0;
        end else begin
            e0_valid  <= granted;
            e1_valid  <= e0_valid;
            last_read <= granted && rd_pair == 4'd10;
        end
    end

    always @(posedge clk) begin
        e0_pair <= rd_pair;
        e1_pair <= e0_pair;
    end

    // ------------------------------------------------------------------------
    // Even-row store
    // ------------------------------------------------------------------------

    wire [39:0]   capture_q;
    wire [1279:0] store;

    generate
        // The low four bits of the biased sample are shifted out.
        /* verilator lint_off UNUSEDSIGNAL */
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_convert
            wire [16:0] biased = {cap_data[16 * lane + 15], cap_data[16 * lane +: 16]} + 17'd8200;

            assign capture_q[10 * lane +: 10] = biased[16]      ? 10'd0 :
                                                |biased[15:14]  ? 10'd1023 :
                                                                  biased[13:4];
        end
        /* verilator lint_on UNUSEDSIGNAL */

        for (bank = 0; bank < 32; bank = bank + 1) begin : g_store
            localparam integer ROW   = bank / 4;
            localparam integer GROUP = bank % 4;

            wire       write = cap_valid && !cap_row[0] && cap_row[3:1] == ROW[2:0]
                               && cap_group == GROUP[1:0];
            wire       bank_clk;
            reg [39:0] samples;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write),
                .test_enable (scan_en),
                .rst_n       (rst_n),
                .gclk        (bank_clk)
            );

            always @(posedge bank_clk) begin
                samples <= capture_q;
            end

            assign store[40 * bank +: 40] = samples;
        end
    endgenerate

    // The store may be refilled once pair 10 has been summed at E2.
    always @(posedge clk) begin
        if (!rst_n) begin
            store_free <= 1'b1;
        end else if (cap_valid && cap_row == 4'd0) begin
            store_free <= 1'b0;
        end else if (e1_valid && e1_pair == 4'd10) begin
            store_free <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // E1 prediction rows of the three bands
    // ------------------------------------------------------------------------

    // Band b holds prediction row 2k-2-2b for pair k, which serves dy = -2
    // (b = 0), dy = -1 and 0 (b = 1), dy = +1 and +2 (b = 2) on pairs b+1..b+8.
    // Pairs arrive in order, so bands 1 and 2 take the row that the band
    // below held for the previous pair and only band 0 reads the store.
    wire [159:0] store_row [0:7];
    wire [2:0]   next_row = e0_pair[2:0] - 3'd1;
    wire         band_clk;
    reg  [159:0] band_q [0:2];
    wire [2:0]   band_live;
    wire [2:0]   band_first;
    reg  [2:0]   e2_live;
    reg  [2:0]   e2_first;

    generate
        for (row = 0; row < 8; row = row + 1) begin : g_rows
            assign store_row[row] = store[160 * row +: 160];
        end

        for (band = 0; band < 3; band = band + 1) begin : g_bands
            assign band_live[band]  = e1_valid && e1_pair > band && e1_pair < band + 9;
            assign band_first[band] = e1_pair == band + 1;
        end
    endgenerate

    clock_gate u_band_gate (
        .clk         (clk),
        .enable      (e0_valid),
        .test_enable (scan_en),
        .rst_n       (rst_n),
        .gclk        (band_clk)
    );

    always @(posedge band_clk) begin
        band_q[0] <= store_row[next_row];
        band_q[1] <= band_q[0];
        band_q[2] <= band_q[1];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            e2_live <= 3'd0;
        end else begin
            e2_live <= band_live;
        end
    end

    always @(posedge clk) begin
        e2_first <= band_first;
    end

    // ------------------------------------------------------------------------
    // E2 distances in groups of four
    // ------------------------------------------------------------------------

    // Group sum g of offset o = 5 * (dy + 2) + dx + 2 is at bit 13 * (4o + g).
    wire [1299:0] e2_sum;

    generate
        for (dy = 0; dy < 5; dy = dy + 1) begin : g_distance_dy
            localparam BAND = (dy + 1) / 2;

            wire [199:0] window_row = (dy % 2 == 0) ? rd_data[529:330] : rd_data[229:30];
            wire [159:0] predicted  = band_q[BAND];
            wire         sums_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (band_live[BAND]),
                .test_enable (scan_en),
                .rst_n       (rst_n),
                .gclk        (sums_clk)
            );

            for (dx = 0; dx < 5; dx = dx + 1) begin : g_distance_dx
                for (group = 0; group < 4; group = group + 1) begin : g_group
                    wire [39:0] q = predicted[40 * group +: 40];
                    wire [39:0] r = window_row[10 * (4 * group + dx) +: 40];
                    reg  [12:0] sum;

                    always @(posedge sums_clk) begin
                        sum <= group_distance(q, r);
                    end

                    assign e2_sum[13 * (4 * (5 * dy + dx) + group) +: 13] = sum;
                end
            end
        end
    endgenerate

    reg       e2_valid;
    reg [3:0] e2_pair;

    always @(posedge clk) begin
        if (!rst_n) begin
            e2_valid <= 1'b0;
        end else begin
            e2_valid <= e1_valid;
        end
    end

    always @(posedge clk) begin
        e2_pair <= e1_pair;
    end

    // ------------------------------------------------------------------------
    // E3 accumulators
    // ------------------------------------------------------------------------

    // An offset whose refined vector is out of range is held at all ones.
    wire [424:0] cost;
    reg          e3_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            e3_last <= 1'b0;
        end else begin
            e3_last <= e2_valid && e2_pair == 4'd10;
        end
    end

    generate
        for (dy = 0; dy < 5; dy = dy + 1) begin : g_cost_dy
            localparam BAND = (dy + 1) / 2;

            wire cost_clk;
            wire first = e2_first[BAND];

            clock_gate u_gate (
                .clk         (clk),
                .enable      (e2_live[BAND]),
                .test_enable (scan_en),
                .rst_n       (rst_n),
                .gclk        (cost_clk)
            );

            for (dx = 0; dx < 5; dx = dx + 1) begin : g_cost_dx
                localparam OFFSET = 5 * dy + dx;

                wire [51:0] sums = e2_sum[52 * OFFSET +: 52];
                wire [16:0] base = first ? 17'd0 : cost[17 * OFFSET +: 17];
                wire        out_of_range = !(x_ok[dx] && y_ok[dy]);
                reg  [16:0] total;

                always @(posedge cost_clk) begin
                    total <= accumulate(base, sums) | {17{out_of_range}};
                end

                assign cost[17 * OFFSET +: 17] = total;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // E4 minimum of each dy
    // ------------------------------------------------------------------------

    // Stages E4 and E5 load every cycle: the costs stay steady from E3 of
    // pair 10 until the next block starts, so no enable is needed.
    reg         e4_valid;
    reg  [84:0] e4_cost;
    reg  [14:0] e4_dx;
    reg         e4_centre;

    always @(posedge clk) begin
        if (!rst_n) begin
            e4_valid <= 1'b0;
        end else begin
            e4_valid <= e3_last;
        end
    end

    generate
        for (dy = 0; dy < 5; dy = dy + 1) begin : g_group_min
            wire [84:0] candidate = cost[85 * dy +: 85];
            wire [24:0] beats;
            wire [4:0]  wins;
            wire [16:0] picked_cost [0:4];
            wire [2:0]  picked_dx   [0:4];

            // beats[5j + k]: offset j wins against offset k
            for (dx = 0; dx < 5; dx = dx + 1) begin : g_candidate
                localparam [2:0] DX = dx;

                for (other = 0; other < 5; other = other + 1) begin : g_other
                    if (other > dx && dy == 2 && other == 2) begin : g_centre
                        assign beats[5 * dx + other] = candidate[17 * dx +: 17] < candidate[17 * other +: 17];
                    end else if (other > dx) begin : g_after
                        assign beats[5 * dx + other] = candidate[17 * dx +: 17] <= candidate[17 * other +: 17];
                    end else if (other < dx) begin : g_before
                        assign beats[5 * dx + other] = !beats[5 * other + dx];
                    end else begin : g_self
                        assign beats[5 * dx + other] = 1'b1;
                    end
                end

                assign wins[dx] = &beats[5 * dx +: 5];

                if (dx == 0) begin : g_first
                    assign picked_cost[dx] = {17{wins[dx]}} & candidate[17 * dx +: 17];
                    assign picked_dx[dx]   = {3{wins[dx]}} & DX;
                end else begin : g_next
                    assign picked_cost[dx] = picked_cost[dx - 1] | ({17{wins[dx]}} & candidate[17 * dx +: 17]);
                    assign picked_dx[dx]   = picked_dx[dx - 1] | ({3{wins[dx]}} & DX);
                end
            end

            always @(posedge clk) begin
                e4_cost[17 * dy +: 17] <= picked_cost[4];
                e4_dx[3 * dy +: 3]     <= picked_dx[4];
            end

            if (dy == 2) begin : g_centre_flag
                always @(posedge clk) begin
                    e4_centre <= wins[2];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // E5 minimum of the five winners
    // ------------------------------------------------------------------------

    reg  [5:0]  e5_offset;
    wire [24:0] final_beats;
    wire [4:0]  final_wins;
    wire [5:0]  final_offset [0:4];

    always @(posedge clk) begin
        if (!rst_n) begin
            e5_valid <= 1'b0;
        end else begin
            e5_valid <= e4_valid;
        end
    end

    // Each winner is compared as its cost above a bit that is 0 only for the
    // centre, so the centre wins every tie it is part of and a plain
    // comparison of keys stands in for a select between < and <=.
    wire [17:0] final_key [0:4];

    generate
        for (dy = 0; dy < 5; dy = dy + 1) begin : g_final_key
            if (dy == 2) begin : g_centre
                assign final_key[dy] = {e4_cost[17 * dy +: 17], !e4_centre};
            end else begin : g_side
                assign final_key[dy] = {e4_cost[17 * dy +: 17], 1'b1};
            end
        end

        for (dy = 0; dy < 5; dy = dy + 1) begin : g_final
            localparam [2:0] DY = dy;

            for (other = 0; other < 5; other = other + 1) begin : g_other
                if (other > dy) begin : g_after
                    assign final_beats[5 * dy + other] = final_key[dy] <= final_key[other];
                end else if (other < dy) begin : g_before
                    assign final_beats[5 * dy + other] = !final_beats[5 * other + dy];
                end else begin : g_self
                    assign final_beats[5 * dy + other] = 1'b1;
                end
            end

            assign final_wins[dy] = &final_beats[5 * dy +: 5];

            if (dy == 0) begin : g_first
                assign final_offset[dy] = {6{final_wins[dy]}} & {DY, e4_dx[3 * dy +: 3]};
            end else begin : g_next
                assign final_offset[dy] = final_offset[dy - 1]
                                          | ({6{final_wins[dy]}} & {DY, e4_dx[3 * dy +: 3]});
            end
        end
    endgenerate

    always @(posedge clk) begin
        e5_offset <= final_offset[4];
    end

    // ------------------------------------------------------------------------
    // E6 refined vector and outputs
    // ------------------------------------------------------------------------

    // The five components of each axis are formed from mv1, which is steady
    // through the block, so that the chosen offset only selects.
    wire [5:0]  chosen = refine ? e5_offset : 6'o22;
    wire [15:0] candidate_x [0:4];
    wire [15:0] candidate_y [0:4];
    wire [15:0] pick_x [0:4];
    wire [15:0] pick_y [0:4];

    generate
        for (dx = 0; dx < 5; dx = dx + 1) begin : g_candidate
            localparam [15:0] STEP = 4 * dx - 8;

            assign candidate_x[dx] = mv1[15:0]  + STEP;
            assign candidate_y[dx] = mv1[31:16] + STEP;

            if (dx == 0) begin : g_first
                assign pick_x[dx] = {16{chosen[2:0] == dx}} & candidate_x[dx];
                assign pick_y[dx] = {16{chosen[5:3] == dx}} & candidate_y[dx];
            end else begin : g_next
                assign pick_x[dx] = pick_x[dx - 1] | ({16{chosen[2:0] == dx}} & candidate_x[dx]);
                assign pick_y[dx] = pick_y[dx - 1] | ({16{chosen[5:3] == dx}} & candidate_y[dx]);
            end
        end
    endgenerate

    wire [15:0] refined_x = pick_x[4];
    wire [15:0] refined_y = pick_y[4];

    reg result_valid;

    assign match_valid = result_valid;
    assign rv_valid    = result_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= e5_valid;
        end
    end

    always @(posedge clk) begin
        if (e5_valid) begin
            match_slot   <= blk_slot;
            match_offset <= chosen;
            rv_data      <= {ref_l1, refined_y, refined_x};
        end
    end

endmodule

`default_nettype wire
