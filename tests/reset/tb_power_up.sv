// ============================================================================
// tb_power_up.sv
// Configuration crossings after power-up resets
// ============================================================================

`timescale 1ns/1ps

module tb_power_up;

    localparam real CORE_HALF     = 0.5;
    localparam real RING_HALF     = 2.5;
    localparam real RING_PERIOD   = 2.0 * RING_HALF;
    localparam int  RESET_CYCLES  = 4;
    localparam int  GAP_CYCLES    = 30;
    localparam int  CTRL_CYCLES   = 40;
    localparam int  SETTLE_CYCLES = 10;
    localparam int  TAIL_CYCLES   = 20;

    localparam [7:0] ADDRESS_CTRL   = 8'h01;
    localparam [7:0] ADDRESS_STATUS = 8'h02;
    localparam [7:0] ADDRESS_BLOCKS = 8'h03;

    // ------------------------------------------------------------------------
    // Device with quiet core inputs
    // ------------------------------------------------------------------------

    logic        core_clk      = 1'b0;
    logic        ring_clk      = 1'b0;
    logic        core_running  = 1'b0;
    logic        ring_running  = 1'b0;
    logic        core_rst_n;
    logic        ring_rst_n;
    logic        ring_in_valid = 1'b0;
    logic [47:0] ring_in_data  = 48'd0;

    wire        desc_ready;
    wire        rv_valid;
    wire [35:0] rv_data;
    wire        fetch_req_valid;
    wire [36:0] fetch_req_data;
    wire        smp_valid;
    wire [39:0] smp_data;
    wire        smp_last;
    wire        ring_out_valid;
    wire [47:0] ring_out_data;
    wire [16:0] scan_out;

    lovech_bpu dut (
        .desc_valid      (1'b0),
        .desc_data       (256'b0),
        .desc_ready      (desc_ready),
        .rv_valid        (rv_valid),
        .rv_data         (rv_data),
        .rv_ready        (1'b1),
        .fetch_req_valid (fetch_req_valid),
        .fetch_req_data  (fetch_req_data),
        .fetch_req_ready (1'b1),
        .fetch_ret_valid (1'b0),
        .fetch_ret_data  (256'b0),
        .smp_valid       (smp_valid),
        .smp_data        (smp_data),
        .smp_last        (smp_last),
        .smp_ready       (1'b1),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (17'b0),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // The first ring_clk edge falls just ahead of the first core_clk edge.
    // The status request cleared at that core edge then misses it and needs
    // three more ring edges, the longest path that the reset has to cover.
    initial begin
        wait (ring_running);
        #0.4;
        forever begin
            ring_clk = 1'b1;
            #RING_HALF ring_clk = 1'b0;
            #RING_HALF;
        end
    end

    initial begin
        wait (core_running);
        forever #CORE_HALF core_clk = ~core_clk;
    end

    // ------------------------------------------------------------------------
    // Results per output
    // ------------------------------------------------------------------------

    localparam int OUTPUTS = 3;

    string names [OUTPUTS] = '{"core_ctrl_refine", "ring_status_err", "ring_blocks"};
    int    unknown [OUTPUTS];
    int    wrong [OUTPUTS];
    real   first_unknown [OUTPUTS];
    real   first_wrong [OUTPUTS];
    string unknown_cause [OUTPUTS];
    string wrong_cause [OUTPUTS];

    task automatic note_unknown(input int index, input string cause);
        if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
            unknown_cause[index] = cause;
        end
        unknown[index]++;
    endtask

    task automatic note_wrong(input int index, input string cause);
        if (wrong[index] == 0) begin
            first_wrong[index] = $realtime;
            wrong_cause[index] = cause;
        end
        wrong[index]++;
    endtask

    // ------------------------------------------------------------------------
    // Receivers' capture decisions
    // ------------------------------------------------------------------------

    // The simulator takes no branch on an unknown compare, so a receiver
    // whose acknowledgement is unknown holds its reset value where the
    // silicon may capture the holding register. Such an edge is counted as
    // an unknown output, and so is a capture of a holding register that was
    // never loaded.
    always @(posedge core_clk) begin
        if (dut.core_rst_n_sync === 1'b1) begin
            if ($isunknown(dut.u_config_sync.ctrl_request_at_core ^ dut.u_config_sync.ctrl_ack)) begin
                note_unknown(0, "capture undecided, ctrl_ack or its request unknown");
            end else if (dut.u_config_sync.ctrl_request_at_core != dut.u_config_sync.ctrl_ack &&
                         $isunknown(dut.u_config_sync.ctrl_hold)) begin
                note_unknown(0, "ctrl_hold captured before it was loaded");
            end
        end
    end

    always @(posedge ring_clk) begin
        if (dut.ring_rst_n_sync === 1'b1) begin
            if ($isunknown(dut.u_config_sync.status_request_at_ring ^ dut.u_config_sync.status_ack)) begin
                note_unknown(1, "capture undecided, status_ack or its request unknown");
                note_unknown(2, "capture undecided, status_ack or its request unknown");
            end else if (dut.u_config_sync.status_request_at_ring != dut.u_config_sync.status_ack &&
                         $isunknown(dut.u_config_sync.status_hold)) begin
                note_unknown(1, "status_hold captured before it was loaded");
                note_unknown(2, "status_hold captured before it was loaded");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output values
    // ------------------------------------------------------------------------

    // No block completes, so STATUS and BLOCKS stay 0. CTRL keeps its reset
    // value 1 until the write of 0 reaches the core.
    real ctrl_written  = -1.0;
    real ctrl_response = -1.0;
    real ctrl_deadline = -1.0;
    real ctrl_arrived  = -1.0;

    always @(negedge core_clk) begin
        if (dut.core_rst_n_sync === 1'b1) begin
            if ($isunknown(dut.core_ctrl_refine)) begin
                note_unknown(0, "core_ctrl_refine unknown");
            end else if (ctrl_written < 0.0 && dut.core_ctrl_refine !== 1'b1) begin
                note_wrong(0, "0 before the CTRL write");
            end else if (ctrl_written >= 0.0 && dut.core_ctrl_refine === 1'b0) begin
                if (ctrl_arrived < 0.0) ctrl_arrived = $realtime;
            end else if (ctrl_arrived >= 0.0) begin
                note_wrong(0, "1 again after the CTRL write arrived");
            end else if (ctrl_deadline >= 0.0 && $realtime > ctrl_deadline) begin
                note_wrong(0, $sformatf("CTRL write not in the core within %0d ring_clk cycles", CTRL_CYCLES));
            end
        end
    end

    always @(negedge ring_clk) begin
        if (dut.ring_rst_n_sync === 1'b1) begin
            if ($isunknown(dut.ring_status_err)) begin
                note_unknown(1, "ring_status_err unknown");
            end else if (dut.ring_status_err !== 1'b0) begin
                note_wrong(1, "ring_status_err 1 with no error");
            end
            if ($isunknown(dut.ring_blocks)) begin
                note_unknown(2, "ring_blocks unknown");
            end else if (dut.ring_blocks !== 32'd0) begin
                note_wrong(2, $sformatf("ring_blocks %0d with no block done", dut.ring_blocks));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------

    // A request with hop 0 is answered by this node on the next edge
    real answer_time = -1.0;

    task automatic ring_access(input bit write, input [7:0] address, input [31:0] data,
                               output logic [31:0] response, output bit answered);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = {1'b0, write, 6'd0, address, data};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 48'd0;
        answered = 1'b0;
        response = 'x;
        repeat (3) begin
            @(negedge ring_clk);
            if (ring_out_valid === 1'b1 && ring_out_data[47] === 1'b1 &&
                ring_out_data[39:32] === address && !answered) begin
                answered = 1'b1;
                response = ring_out_data[31:0];
                answer_time = $realtime;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Power-up sequence
    // ------------------------------------------------------------------------

    string       order;
    logic [31:0] response;
    bit          answered;

    // Watchdog
    initial begin
        #(1000 * RING_PERIOD);
        $fatal(1, "power-up sequence did not end");
    end

    initial begin
        for (int index = 0; index < OUTPUTS; index++) begin
            unknown[index] = 0;
            wrong[index] = 0;
            first_unknown[index] = -1.0;
            first_wrong[index] = -1.0;
        end
        if (!$value$plusargs("order=%s", order)) order = "core-first";

        case (order)
            "core-first", "ring-first": begin
                core_rst_n = 1'b0;
                ring_rst_n = 1'b0;
                core_running = 1'b1;
                ring_running = 1'b1;
            end
            "ring-early": begin
                core_rst_n = 1'b1;
                ring_rst_n = 1'b0;
                ring_running = 1'b1;
            end
            "core-early": begin
                core_rst_n = 1'b0;
                ring_rst_n = 1'b1;
                core_running = 1'b1;
            end
            default: $fatal(1, "unknown order %s", order);
        endcase

        // The asynchronous clear must act before the first edge, or the
        // bench would show a longer reset than the inputs give
        #0.3;
        if ((ring_running && dut.ring_rst_n_sync !== 1'b0) || (core_running && dut.core_rst_n_sync !== 1'b0)) begin
            $fatal(1, "reset synchronizers not cleared by the reset inputs");
        end

        // Reset and release
        #(RESET_CYCLES * RING_PERIOD - 0.3);
        case (order)
            "core-first": begin
                core_rst_n = 1'b1;
                #(GAP_CYCLES * RING_PERIOD) ring_rst_n = 1'b1;
            end
            "ring-first": begin
                ring_rst_n = 1'b1;
                #(GAP_CYCLES * RING_PERIOD) core_rst_n = 1'b1;
            end
            "ring-early": begin
                ring_rst_n = 1'b1;
                #(GAP_CYCLES * RING_PERIOD);
                core_rst_n = 1'b0;
                core_running = 1'b1;
                #(RESET_CYCLES * RING_PERIOD) core_rst_n = 1'b1;
            end
            "core-early": begin
                core_rst_n = 1'b1;
                #(GAP_CYCLES * RING_PERIOD);
                ring_rst_n = 1'b0;
                ring_running = 1'b1;
                #(RESET_CYCLES * RING_PERIOD) ring_rst_n = 1'b1;
            end
        endcase
        wait (dut.core_rst_n_sync === 1'b1 && dut.ring_rst_n_sync === 1'b1);
        repeat (SETTLE_CYCLES) @(negedge ring_clk);

        // CTRL write of 0
        ctrl_written = $realtime;
        ring_access(1'b1, ADDRESS_CTRL, 32'd0, response, answered);
        ctrl_response = answered ? answer_time : $realtime;
        ctrl_deadline = ctrl_response + CTRL_CYCLES * RING_PERIOD;
        if (!answered || response !== 32'd0) note_wrong(0, $sformatf("CTRL write answered %0b with %h", answered, response));
        repeat (CTRL_CYCLES) @(negedge ring_clk);

        // STATUS and BLOCKS reads
        ring_access(1'b0, ADDRESS_STATUS, 32'd0, response, answered);
        if (!answered || response !== 32'd0) note_wrong(1, $sformatf("STATUS read answered %0b with %h", answered, response));
        ring_access(1'b0, ADDRESS_BLOCKS, 32'd0, response, answered);
        if (!answered || response !== 32'd0) note_wrong(2, $sformatf("BLOCKS read answered %0b with %h", answered, response));
        repeat (TAIL_CYCLES) @(negedge ring_clk);

        if (ctrl_arrived < 0.0) begin
            note_wrong(0, "CTRL write never reached the core");
        end
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index] == 0 && wrong[index] == 0) begin
                $display("PASS %s: known after reset, reset value until a transfer", names[index]);
            end else if (unknown[index] != 0) begin
                $error("FAIL %s: unknown at %0d samples from %0.1f ns (%s), wrong at %0d",
                       names[index], unknown[index], first_unknown[index], unknown_cause[index], wrong[index]);
            end else begin
                $error("FAIL %s: wrong at %0d samples from %0.1f ns (%s)",
                       names[index], wrong[index], first_wrong[index], wrong_cause[index]);
            end
        end
        if (ctrl_arrived >= 0.0) begin
            $display("CTRL write in the core %0.1f ring_clk cycles after its response",
                     (ctrl_arrived - ctrl_response) / RING_PERIOD);
        end
        $finish;
    end

endmodule
