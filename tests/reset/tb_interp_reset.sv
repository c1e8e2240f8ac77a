// ============================================================================
// tb_interp_reset.sv
// Interpolator row issue right after a reset
// ============================================================================

`timescale 1ns/1ps

module tb_interp_reset;

    localparam int  ROWS         = 23;
    localparam int  WINDOW_ROWS  = 27;
    localparam int  LAST_OFFSET  = WINDOW_ROWS - ROWS;
    localparam int  ROW_CYCLES   = 2;
    localparam int  RESET_CYCLES = 5;
    localparam int  REPORTED     = 10;
    localparam real PERIOD       = 1.0;

    // Window slots of the level, as the top sets them
`ifdef LOVECH_BPU_DEEP
    localparam int  SLOTS        = 8;
`else
    localparam int  SLOTS        = 4;
`endif
    localparam int  SLOT_BITS    = $clog2(SLOTS);

    // With the whole window present at the start edge, the compare made at
    // that edge still sees the reset address and fails. The compare at the
    // next edge passes, and the read is issued at the edge after it.
    localparam int  FULL_WINDOW_READ = 2;

    // ------------------------------------------------------------------------
    // Interpolators of both lists with the same inputs
    // ------------------------------------------------------------------------

    logic       clk        = 1'b0;
    logic       rst_n      = 1'b0;
    logic       blk_ready  = 1'b0;
    logic [2:0] offset_y   = 3'd0;
    logic [4:0] rows_avail = 5'd0;

    wire  [SLOT_BITS-1:0] blk_slot [2];
    wire  [1:0]           rd_valid;
    wire  [4:0]           rd_row   [2];
    wire  [1:0]           out_valid;
    wire  [1:0]           out_reserve;
    wire  [1:0]           done_valid;

    for (genvar list = 0; list < 2; list++) begin : g_list
        /* verilator lint_off PINCONNECTEMPTY */
        interp #(
            .LIST  (list),
            .SLOTS (SLOTS)
        ) dut (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (1'b0),
            .blk_slot    (blk_slot[list]),
            .blk_ready   (blk_ready),
            .blk_start   (),
            .blk_frac    (4'b0110),
            .blk_off_x   (3'd0),
            .blk_off_y   (offset_y),
            .rows_avail  (rows_avail),
            .space_ok    (1'b1),
            .store_free  (1'b1),
            .rd_valid    (rd_valid[list]),
            .rd_slot     (),
            .rd_row      (rd_row[list]),
            .rd_data     (240'd0),
            .out_valid   (out_valid[list]),
            .out_slot    (),
            .out_row     (),
            .out_group   (),
            .out_data    (),
            .out_last    (),
            .out_reserve (out_reserve[list]),
            .done_valid  (done_valid[list]),
            .done_slot   ()
        );
        /* verilator lint_on PINCONNECTEMPTY */
    end

    always #(PERIOD / 2.0) clk = ~clk;

    // ------------------------------------------------------------------------
    // Failures by check
    // ------------------------------------------------------------------------

    int errors   = 0;
    int unknown  = 0;
    int arrival  = 0;
    int order    = 0;
    int latency  = 0;
    int progress = 0;

    task automatic fail(ref int count, input string message);
        count++;
        errors++;
        if (errors <= REPORTED) $error("%s", message);
    endtask

    // ------------------------------------------------------------------------
    // Checks at the read port
    // ------------------------------------------------------------------------

    // rd_valid and rd_row at edge n come from the issue decision at edge
    // n - 1, which saw the row count held in avail_before. Edges are counted
    // so that the first read after a reset can be placed against the start
    // edge (blk_ready seen with the interpolator idle).
    int   reads      [2] = '{0, 0};
    int   blocks     [2] = '{0, 0};
    int   next_row   [2] = '{0, 0};
    int   first_read [2] = '{-1, -1};
    int   edges          = 0;
    int   start_edge     = -1;
    int   arrival_edge   = -1;
    int   block_offset   = 0;
    bit   idle_after_reset = 1'b0;
    bit   reset_applied    = 1'b0;
    logic [4:0] avail_before = 5'd0;

    always @(posedge clk) begin : read_port
        edges++;

        // Start edge and first passing row compare after a reset. The compare
        // made at the start edge still sees the reset address, so only later
        // edges are counted.
        if (rst_n !== 1'b1) begin
            reset_applied    = 1'b1;
            idle_after_reset = 1'b1;
            start_edge       = -1;
            arrival_edge     = -1;
            first_read       = '{-1, -1};
        end else begin
            if (start_edge >= 0 && arrival_edge < 0 && int'(rows_avail) > block_offset)
                arrival_edge = edges;
            if (idle_after_reset && blk_ready === 1'b1) begin
                idle_after_reset = 1'b0;
                start_edge       = edges;
                block_offset     = int'(offset_y);
                next_row         = '{block_offset, block_offset};
            end
        end

        for (int list = 0; list < 2; list++) begin
            if (rst_n !== 1'b1) continue;
            if ($isunknown(rd_valid[list])) begin
                fail(unknown, $sformatf("list %0d: rd_valid unknown at %0.1f ns", list, $realtime));
            end else if (rd_valid[list]) begin
                reads[list]++;
                if (rd_row[list] >= avail_before)
                    fail(arrival, $sformatf("list %0d: row %0d read at %0.1f ns with %0d rows arrived",
                                            list, rd_row[list], $realtime, avail_before));
                if (int'(rd_row[list]) != next_row[list])
                    fail(order, $sformatf("list %0d: row %0d read at %0.1f ns, expected row %0d",
                                          list, rd_row[list], $realtime, next_row[list]));
                next_row[list] = (next_row[list] == block_offset + ROWS - 1) ? block_offset : next_row[list] + 1;

                // The first row is read at the edge after its first passing compare
                if (first_read[list] < 0) begin
                    first_read[list] = edges - 1;
                    $display("list %0d: offset %0d, first row after the reset read %0d edges after the start edge",
                             list, block_offset, first_read[list] - start_edge);
                    if (arrival_edge < 0)
                        fail(latency, $sformatf("list %0d: first row read at %0.1f ns before any passing compare",
                                                list, $realtime));
                    else if (first_read[list] != arrival_edge + 1)
                        fail(latency, $sformatf("list %0d: offset %0d, first row read %0d edges after the start edge, expected %0d",
                                                list, block_offset, first_read[list] - start_edge,
                                                arrival_edge + 1 - start_edge));
                end
            end
            if (done_valid[list] === 1'b1) blocks[list]++;
        end
        avail_before = rows_avail;
    end

    // Outputs must be known in every cycle once one reset edge has passed
    always @(negedge clk) begin : known_outputs
        if (reset_applied) begin
            for (int list = 0; list < 2; list++) begin
                if ($isunknown({rd_valid[list], done_valid[list], out_valid[list], out_reserve[list], blk_slot[list]}))
                    fail(unknown, $sformatf("list %0d: unknown output at %0.1f ns: rd_valid %b done_valid %b out_valid %b out_reserve %b blk_slot %b",
                                            list, $realtime, rd_valid[list], done_valid[list], out_valid[list],
                                            out_reserve[list], blk_slot[list]));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window rows
    // ------------------------------------------------------------------------

    // One row is written every ROW_CYCLES cycles from the count given on
    // until the window is whole
    task automatic rows_from(input int first);
        rows_avail = 5'(first);
        while (int'(rows_avail) < WINDOW_ROWS) begin
            repeat (ROW_CYCLES) @(negedge clk);
            if (rst_n !== 1'b1) return;
            rows_avail++;
        end
    endtask

    task automatic hold_reset(input int offset);
        @(negedge clk);
        rst_n      = 1'b0;
        blk_ready  = 1'b0;
        rows_avail = 5'd0;
        offset_y   = 3'(offset);
        repeat (RESET_CYCLES) @(negedge clk);
    endtask

    // The first cycle after the release already holds a block and the
    // given number of window rows
    task automatic release_reset(input int first);
        @(negedge clk);
        rst_n     = 1'b1;
        blk_ready = 1'b1;
        fork
            rows_from(first);
        join_none
    endtask

    // count more reads in each interpolator
    task automatic wait_reads(input int count, input string where);
        int waited, goal [2];
        goal   = '{reads[0] + count, reads[1] + count};
        waited = 0;
        while ((reads[0] < goal[0] || reads[1] < goal[1]) && waited < 100 * ROWS) begin
            @(negedge clk);
            waited++;
        end
        if (reads[0] < goal[0] || reads[1] < goal[1])
            fail(progress, $sformatf("%s: %0d and %0d reads, waiting for %0d more",
                                     where, reads[0], reads[1], count));
    endtask

    // Blocks done in each interpolator since time zero
    int blocks_goal = 0;

    task automatic wait_blocks(input string where);
        int waited;
        blocks_goal++;
        waited = 0;
        while ((blocks[0] < blocks_goal || blocks[1] < blocks_goal) && waited < 200) begin
            @(negedge clk);
            waited++;
        end
        if (blocks[0] < blocks_goal || blocks[1] < blocks_goal)
            fail(progress, $sformatf("%s: %0d and %0d blocks done, waiting for %0d",
                                     where, blocks[0], blocks[1], blocks_goal));
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    // Rows arrive one every ROW_CYCLES cycles from the first cycle after
    // the release. A second block follows with its rows from zero, and a
    // reset in its middle starts a third block in the same way.
    task automatic rows_arriving(input int offset);
        hold_reset(offset);
        release_reset(1);
        wait_reads(ROWS, $sformatf("offset %0d, first block", offset));
        blk_ready = 1'b0;
        wait_blocks($sformatf("offset %0d, first block", offset));
        disable fork;

        @(negedge clk);
        blk_ready = 1'b1;
        fork
            rows_from(0);
        join_none
        wait_reads(ROWS / 2, $sformatf("offset %0d, second block", offset));

        // Reset away from the clock edges
        #(0.3 * PERIOD);
        rst_n      = 1'b0;
        disable fork;
        rows_avail = 5'd0;
        repeat (RESET_CYCLES) @(negedge clk);
        release_reset(1);

        wait_reads(ROWS, $sformatf("offset %0d, block after the reset", offset));
        blk_ready = 1'b0;
        wait_blocks($sformatf("offset %0d, block after the reset", offset));
        disable fork;
        repeat (20) @(negedge clk);
    endtask

    // The whole window is present in the first cycle after the release
    task automatic window_full(input int offset);
        hold_reset(offset);
        release_reset(WINDOW_ROWS);
        wait_reads(1, $sformatf("offset %0d, window full, first row", offset));
        for (int list = 0; list < 2; list++) begin
            if (start_edge < 0 || first_read[list] - start_edge != FULL_WINDOW_READ)
                fail(latency, $sformatf("list %0d: offset %0d, window full, first row read %0d edges after the start edge, expected %0d",
                                        list, offset, first_read[list] - start_edge, FULL_WINDOW_READ));
        end

        wait_reads(ROWS - 1, $sformatf("offset %0d, window full", offset));
        blk_ready = 1'b0;
        wait_blocks($sformatf("offset %0d, window full", offset));
        disable fork;
        repeat (20) @(negedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // +offset=N runs one row offset and +case=NAME one case
    int    offsets [$] = '{0, 3, 4};
    int    chosen_offset;
    string chosen_case = "all";
    string offset_list = "";

    initial begin : main
        if ($value$plusargs("offset=%d", chosen_offset)) offsets = '{chosen_offset};
        void'($value$plusargs("case=%s", chosen_case));
        foreach (offsets[i]) begin
            if (offsets[i] < 0 || offsets[i] > LAST_OFFSET) begin
                $display("interp reset: offset %0d leaves the block outside the window", offsets[i]);
                $finish;
            end
            offset_list = $sformatf("%s %0d", offset_list, offsets[i]);
        end
        if (chosen_case != "all" && chosen_case != "rows_arriving" && chosen_case != "window_full") begin
            $display("interp reset: no case named %s", chosen_case);
            $finish;
        end

        // The first reset starts with every register unknown
        foreach (offsets[i]) begin
            if (chosen_case != "window_full") rows_arriving(offsets[i]);
            if (chosen_case != "rows_arriving") window_full(offsets[i]);
        end

        $display("interp reset: offsets%s, case %s, %0d and %0d reads, %0d and %0d blocks done, %0d errors (unknown %0d, arrival %0d, order %0d, latency %0d, progress %0d)",
                 offset_list, chosen_case, reads[0], reads[1], blocks[0], blocks[1], errors,
                 unknown, arrival, order, latency, progress);
        if (errors == 0) $display("RESET CASE PASS");
        else $display("RESET CASE FAIL");
        $finish;
    end

    initial begin : watchdog
        #(6000 * PERIOD);
        fail(progress, "watchdog: the sequence did not end");
        $display("RESET CASE FAIL");
        $finish;
    end

endmodule
