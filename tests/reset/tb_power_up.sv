// ============================================================================
// tb_power_up.sv
// Configuration crossings across power-up and domain resets
// ============================================================================

`timescale 1ns/1ps

module tb_power_up;

    localparam real CORE_HALF     = 0.5;
    localparam real CORE_PERIOD   = 2.0 * CORE_HALF;
    localparam real RING_HALF     = 2.5;
    localparam real RING_PERIOD   = 2.0 * RING_HALF;
    localparam int  RESET_CYCLES  = 4;
    localparam int  GAP_CYCLES    = 30;
    localparam int  FOLLOW_CYCLES = 40;
    localparam int  SETTLE_CYCLES = 10;
    localparam int  TAIL_CYCLES   = 20;
    localparam int  OFFSETS       = 24;

    // A working handshake leaves a holding register unchanged for two
    // receiver periods (2 ns or more) before its capture. The crossing is
    // bounded to 1.0 ns with clock latency ignored, so a change less than
    // 1.5 ns before a capture edge can be caught half-way in silicon.
    localparam real STABLE_NS     = 1.5;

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
    logic        core_rst_n    = 1'b1;
    logic        ring_rst_n    = 1'b1;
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

    // The level's top module, which power_up.py defines
    `LOVECH_TOP dut (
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

    // Each clock rises a start delay after it is started and stops low, with
    // no edge after its running flag falls. At power-up the first ring_clk
    // edge falls just ahead of the first core_clk edge. The status request
    // cleared at that core edge then misses it and needs three more ring
    // edges, the longest path that the reset has to cover.
    real core_start_delay = CORE_HALF;
    real ring_start_delay = 0.4;

    initial begin
        forever begin
            wait (core_running);
            #core_start_delay;
            core_start_delay = CORE_HALF;
            if (core_running) begin
                core_clk = 1'b1;
                #CORE_HALF core_clk = 1'b0;
            end
        end
    end

    initial begin
        forever begin
            wait (ring_running);
            #ring_start_delay;
            ring_start_delay = RING_HALF;
            if (ring_running) begin
                ring_clk = 1'b1;
                #RING_HALF ring_clk = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Results per output
    // ------------------------------------------------------------------------

    localparam int OUTPUTS = 4;
    localparam int REFINE  = 0;
    localparam int SEEN    = 1;
    localparam int STATUS  = 2;
    localparam int BLOCKS  = 3;

    string names [OUTPUTS] = '{"core_ctrl_refine", "core_ctrl_seen", "ring_status_err", "ring_blocks"};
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

    function automatic logic [31:0] output_value(input int index);
        case (index)
            REFINE:  return {31'd0, dut.u_config_sync.core_ctrl_refine};
            SEEN:    return {31'd0, dut.u_config_sync.core_ctrl_seen};
            STATUS:  return {31'd0, dut.u_config_sync.ring_status_err};
            default: return dut.u_config_sync.ring_blocks;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Values that each sender may have loaded
    // ------------------------------------------------------------------------

    // Each list holds, in order, the values that the bench has given the
    // sender's source since the start: CTRL bit 0 for core_ctrl_refine, the
    // first load of ctrl_hold for core_ctrl_seen, and the core's error and
    // block count for ring_status_err and ring_blocks. A copy may show its
    // reset value until it first shows another value after its own reset,
    // and otherwise only a listed value no older than the last one shown.
    logic [31:0] reset_values [OUTPUTS] = '{32'd1, 32'd0, 32'd0, 32'd0};
    logic [31:0] loaded [OUTPUTS][$];
    int          oldest [OUTPUTS];
    bit          at_reset [OUTPUTS];
    real         mismatch_from [OUTPUTS];

    task automatic add_load(input int index, input logic [31:0] value);
        loaded[index].push_back(value);
    endtask

    task automatic check_output(input int index);
        logic [31:0] value;
        bit          found;
        bit          older;

        value = output_value(index);
        if ($isunknown(value)) begin
            note_unknown(index, $sformatf("%s unknown", names[index]));
            return;
        end
        if (at_reset[index] && value == reset_values[index]) return;

        found = 1'b0;
        for (int entry = oldest[index]; entry < loaded[index].size() && !found; entry++) begin
            if (loaded[index][entry] == value) begin
                oldest[index]   = entry;
                at_reset[index] = 1'b0;
                found           = 1'b1;
            end
        end
        if (!found) begin
            older = 1'b0;
            for (int entry = 0; entry < oldest[index]; entry++) begin
                if (loaded[index][entry] == value) older = 1'b1;
            end
            note_wrong(index, older ? $sformatf("%0d after a later value had been shown", value)
                                    : $sformatf("%0d, a value that the sender never loaded", value));
        end
    endtask

    // ------------------------------------------------------------------------
    // Domain state
    // ------------------------------------------------------------------------

    // A domain counts as reset from its first clock edge with its reset input
    // low. Until then its registers and its synchronizer are not defined,
    // and a random start can show the synchronizer's output low.
    bit core_reset_seen = 1'b0;
    bit ring_reset_seen = 1'b0;
    int core_resets     = 0;
    int ring_resets     = 0;

    always @(posedge core_clk) begin
        if (core_rst_n === 1'b0 && dut.core_rst_n_sync === 1'b0) core_reset_seen = 1'b1;
        if (core_reset_seen && dut.core_rst_n_sync === 1'b0) begin
            at_reset[REFINE] = 1'b1;
            at_reset[SEEN]   = 1'b1;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n === 1'b0 && dut.ring_rst_n_sync === 1'b0) ring_reset_seen = 1'b1;
        if (ring_reset_seen && dut.ring_rst_n_sync === 1'b0) begin
            at_reset[STATUS] = 1'b1;
            at_reset[BLOCKS] = 1'b1;
        end else if (ring_reset_seen && dut.ring_rst_n_sync === 1'b1 && loaded[SEEN].size() == 0) begin
            add_load(SEEN, 32'd1);
        end
    end

    function automatic bit core_up();
        return core_reset_seen && dut.core_rst_n_sync === 1'b1;
    endfunction

    function automatic bit ring_up();
        return ring_reset_seen && dut.ring_rst_n_sync === 1'b1;
    endfunction

    function automatic bit both_running();
        return core_up() && ring_up() && core_running && ring_running;
    endfunction

    // ------------------------------------------------------------------------
    // Transfers in flight
    // ------------------------------------------------------------------------

    // A sender toggles its request only after its last toggle has come back
    // as the acknowledgement, which takes more than two ring_clk cycles.
    // Closer toggles while the receiver is armed mean that more than one
    // toggle is in flight, and the sender then loads its holding register
    // again before the receiver has captured it. A receiver in reset clears
    // its acknowledgement, so its sender may toggle twice then, but the
    // receiver captures neither toggle.
    localparam real TOGGLE_NS = 2.0 * RING_PERIOD;

    real ctrl_toggled   = -1.0e9;
    real status_toggled = -1.0e9;

    always @(dut.u_config_sync.ctrl_request) begin
        if (dut.u_config_sync.ctrl_armed !== 1'b1) begin
            ctrl_toggled = -1.0e9;
        end else begin
            if (ring_up() && $realtime - ctrl_toggled < TOGGLE_NS) begin
                note_wrong(REFINE, $sformatf("ctrl_request toggled %0.1f ns after the last toggle", $realtime - ctrl_toggled));
                note_wrong(SEEN, $sformatf("ctrl_request toggled %0.1f ns after the last toggle", $realtime - ctrl_toggled));
            end
            ctrl_toggled = $realtime;
        end
    end

    always @(dut.u_config_sync.status_request) begin
        if (dut.u_config_sync.status_armed !== 1'b1) begin
            status_toggled = -1.0e9;
        end else begin
            if (core_up() && $realtime - status_toggled < TOGGLE_NS) begin
                note_wrong(STATUS, $sformatf("status_request toggled %0.1f ns after the last toggle", $realtime - status_toggled));
                note_wrong(BLOCKS, $sformatf("status_request toggled %0.1f ns after the last toggle", $realtime - status_toggled));
            end
            status_toggled = $realtime;
        end
    end

    // ------------------------------------------------------------------------
    // Receivers' capture decisions
    // ------------------------------------------------------------------------

    // The simulator takes no branch on an unknown condition, so a receiver
    // whose capture condition is unknown holds its value where the silicon
    // may capture the holding register. Such an edge is counted as an
    // unknown output, and so is a capture of a holding register that was
    // never loaded or that changed too shortly before the edge.
    int  core_captures = 0;
    int  ring_captures = 0;
    real ctrl_hold_changed   = -1.0e9;
    real status_hold_changed = -1.0e9;

    always @(dut.u_config_sync.ctrl_hold) ctrl_hold_changed = $realtime;
    always @(dut.u_config_sync.status_hold) status_hold_changed = $realtime;

    always @(posedge core_clk) begin
        logic capture;
        string cause;
        if (core_up()) begin
            capture = dut.u_config_sync.ctrl_armed &&
                      (dut.u_config_sync.ctrl_request_at_core != dut.u_config_sync.ctrl_ack);
            cause = "";
            if ($isunknown(capture)) begin
                cause = "capture undecided, ctrl_armed, ctrl_ack or its request unknown";
            end else if (capture) begin
                core_captures++;
                if ($isunknown(dut.u_config_sync.ctrl_hold)) begin
                    cause = "ctrl_hold captured before it was loaded";
                end else if ($realtime - ctrl_hold_changed < STABLE_NS) begin
                    cause = $sformatf("ctrl_hold captured %0.1f ns after it changed", $realtime - ctrl_hold_changed);
                end
            end
            if (cause != "") begin
                note_unknown(REFINE, cause);
                note_unknown(SEEN, cause);
            end
        end
    end

    always @(posedge ring_clk) begin
        logic capture;
        string cause;
        if (ring_up()) begin
            capture = dut.u_config_sync.status_armed &&
                      (dut.u_config_sync.status_request_at_ring != dut.u_config_sync.status_ack);
            cause = "";
            if ($isunknown(capture)) begin
                cause = "capture undecided, status_armed, status_ack or its request unknown";
            end else if (capture) begin
                ring_captures++;
                if ($isunknown(dut.u_config_sync.status_hold)) begin
                    cause = "status_hold captured before it was loaded";
                end else if ($realtime - status_hold_changed < STABLE_NS) begin
                    cause = $sformatf("status_hold captured %0.1f ns after it changed", $realtime - status_hold_changed);
                end
            end
            if (cause != "") begin
                note_unknown(STATUS, cause);
                note_unknown(BLOCKS, cause);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output values
    // ------------------------------------------------------------------------

    always @(negedge core_clk) begin
        if (core_reset_seen) begin
            check_output(REFINE);
            check_output(SEEN);
        end
    end

    always @(negedge ring_clk) begin
        if (ring_reset_seen) begin
            check_output(STATUS);
            check_output(BLOCKS);
        end
    end

    // Every copy must take the last loaded value within FOLLOW_CYCLES ring_clk
    // cycles of the later of the value's load, the end of either reset and
    // the restart of either clock
    always @(negedge ring_clk) begin
        for (int index = 0; index < OUTPUTS; index++) begin
            if (both_running() && loaded[index].size() > 0 && output_value(index) !== loaded[index][$]) begin
                if (mismatch_from[index] < 0.0) begin
                    mismatch_from[index] = $realtime;
                end else if ($realtime - mismatch_from[index] > FOLLOW_CYCLES * RING_PERIOD) begin
                    note_wrong(index, $sformatf("%0d not taken within %0d ring_clk cycles",
                                                loaded[index][$], FOLLOW_CYCLES));
                end
            end else begin
                mismatch_from[index] = -1.0;
            end
        end
    end

    task automatic wait_follow();
        bit settled;
        settled = 1'b0;
        for (int cycle = 0; cycle < FOLLOW_CYCLES + SETTLE_CYCLES && !settled; cycle++) begin
            @(negedge ring_clk);
            settled = both_running();
            for (int index = 0; index < OUTPUTS; index++) begin
                if (loaded[index].size() == 0 || output_value(index) !== loaded[index][$]) settled = 1'b0;
            end
        end
        repeat (2) @(negedge ring_clk);
    endtask

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------

    // A request with hop 0 is answered by this node on the next edge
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
            end
        end
    endtask

    task automatic write_ctrl(input bit value);
        logic [31:0] response;
        bit          answered;
        add_load(REFINE, {31'd0, value});
        ring_access(1'b1, ADDRESS_CTRL, {31'd0, value}, response, answered);
        if (!answered || response !== {31'd0, value}) begin
            note_wrong(REFINE, $sformatf("CTRL write of %0d answered %0b with %h", value, answered, response));
        end
    endtask

    // Reads of the ring's copies, which must hold the last loaded values
    task automatic read_copies();
        logic [31:0] response;
        bit          answered;
        ring_access(1'b0, ADDRESS_STATUS, 32'd0, response, answered);
        if (!answered || response !== loaded[STATUS][$]) begin
            note_wrong(STATUS, $sformatf("STATUS read answered %0b with %h, expected %h",
                                         answered, response, loaded[STATUS][$]));
        end
        ring_access(1'b0, ADDRESS_BLOCKS, 32'd0, response, answered);
        if (!answered || response !== loaded[BLOCKS][$]) begin
            note_wrong(BLOCKS, $sformatf("BLOCKS read answered %0b with %h, expected %h",
                                         answered, response, loaded[BLOCKS][$]));
        end
    endtask

    // CTRL write of 0 at edge e3 after the ring reset release, the first edge
    // at which the node takes a flit
    int first_writes = 0;

    task automatic first_ctrl_write();
        logic in_reset_at_e2;
        @(posedge ring_clk);
        @(posedge ring_clk);
        in_reset_at_e2 = dut.ring_rst_n_sync;
        write_ctrl(1'b0);
        if (in_reset_at_e2 !== 1'b0) $error("testbench: ring already out of reset before e2, write not in the first cycle");
        first_writes++;
    endtask

    // ------------------------------------------------------------------------
    // Resets and visible core values
    // ------------------------------------------------------------------------

    task automatic assert_core_reset();
        core_rst_n = 1'b0;
        core_resets++;
        add_load(STATUS, 32'd0);
        add_load(BLOCKS, 32'd0);
    endtask

    task automatic assert_ring_reset();
        ring_rst_n = 1'b0;
        ring_resets++;
        add_load(REFINE, 32'd1);
    endtask

    // Releases between edges e0 and e1
    task automatic release_core_reset();
        @(posedge core_clk);
        #(0.4 * CORE_PERIOD);
        core_rst_n = 1'b1;
    endtask

    task automatic release_ring_reset();
        @(posedge ring_clk);
        #(0.3 * RING_PERIOD);
        ring_rst_n = 1'b1;
    endtask

    // The core inputs stay quiet, so no block completes and no tag error is
    // seen. Deposit a block count and the sticky error flag instead, to give
    // STATUS and BLOCKS a value other than their reset value to carry.
    task automatic deposit_status(input logic [31:0] blocks);
        @(negedge core_clk);
        add_load(STATUS, 32'd1);
        add_load(BLOCKS, blocks);
        dut.u_fetch_ctrl.status_err   = 1'b1;
        dut.u_config_sync.block_count = blocks;
    endtask

    // ------------------------------------------------------------------------
    // Points in a transfer
    // ------------------------------------------------------------------------

    localparam int CTRL_TRANSFER   = 0;
    localparam int STATUS_TRANSFER = 1;

    string transfer_names [2] = '{"CTRL", "STATUS"};

    // Waits for a toggle of the transfer's request and then the offset in
    // core_clk cycles
    task automatic wait_in_transfer(input int transfer, input int offset);
        bit toggled;
        toggled = 1'b0;
        fork
            begin
                if (transfer == CTRL_TRANSFER) @(dut.u_config_sync.ctrl_request);
                else @(dut.u_config_sync.status_request);
                toggled = 1'b1;
            end
            #(FOLLOW_CYCLES * RING_PERIOD);
        join_any
        disable fork;
        if (!toggled) begin
            note_wrong(transfer == CTRL_TRANSFER ? REFINE : BLOCKS,
                       $sformatf("%s request not toggled within %0d ring_clk cycles", transfer_names[transfer], FOLLOW_CYCLES));
        end
        #(offset * CORE_PERIOD + 0.3);
    endtask

    // Waits for the value of a holding register to change
    task automatic wait_hold_change(input int transfer);
        bit changed;
        changed = 1'b0;
        fork
            begin
                if (transfer == CTRL_TRANSFER) @(dut.u_config_sync.ctrl_hold);
                else @(dut.u_config_sync.status_hold);
                changed = 1'b1;
            end
            #(FOLLOW_CYCLES * RING_PERIOD);
        join_any
        disable fork;
        if (!changed) $error("testbench: %s holding register not loaded again", transfer_names[transfer]);
    endtask

    // ------------------------------------------------------------------------
    // Power-up
    // ------------------------------------------------------------------------

    string order;

    // Both resets held together with both clocks running, or one domain
    // reset and released while the other clock is stopped
    task automatic power_up(input string start);
        #0.1;
        case (start)
            "core-early": begin
                assert_core_reset();
                core_running = 1'b1;
            end
            "ring-early": begin
                assert_ring_reset();
                ring_running = 1'b1;
            end
            "core-clock-first", "ring-clock-first": begin
                assert_core_reset();
                assert_ring_reset();
                if (start == "core-clock-first") core_running = 1'b1;
                else ring_running = 1'b1;
                #(GAP_CYCLES * RING_PERIOD);
                core_running = 1'b1;
                ring_running = 1'b1;
            end
            "clocks-before-resets": begin
                // The units' assertions need reset values, so they are off
                // while the clocks run ahead of the resets
                $assertoff(0, dut);
                core_running = 1'b1;
                ring_running = 1'b1;
                #(GAP_CYCLES * RING_PERIOD);
                assert_core_reset();
                assert_ring_reset();
                #0.1;
                $asserton(0, dut);
            end
            default: begin
                assert_core_reset();
                assert_ring_reset();
                core_running = 1'b1;
                ring_running = 1'b1;
            end
        endcase

        // The asynchronous clear must act before the first edge, or the
        // bench would show a longer reset than the inputs give
        #0.3;
        if ((!ring_rst_n && dut.ring_rst_n_sync !== 1'b0) || (!core_rst_n && dut.core_rst_n_sync !== 1'b0)) begin
            $fatal(1, "reset synchronizers not cleared by the reset inputs");
        end
        #(RESET_CYCLES * RING_PERIOD);

        case (start)
            "core-first", "core-clock-first", "clocks-before-resets": begin
                release_core_reset();
                #(GAP_CYCLES * RING_PERIOD);
                release_ring_reset();
                first_ctrl_write();
            end
            "ring-first", "ring-clock-first": begin
                release_ring_reset();
                first_ctrl_write();
                #(GAP_CYCLES * RING_PERIOD);
                release_core_reset();
            end
            "together": begin
                @(posedge ring_clk);
                #(0.3 * RING_PERIOD);
                core_rst_n = 1'b1;
                ring_rst_n = 1'b1;
                first_ctrl_write();
            end
            "ring-early": begin
                release_ring_reset();
                first_ctrl_write();
                #(GAP_CYCLES * RING_PERIOD);
                assert_core_reset();
                core_running = 1'b1;
                #(RESET_CYCLES * RING_PERIOD);
                release_core_reset();
            end
            "core-early": begin
                release_core_reset();
                #(GAP_CYCLES * RING_PERIOD);
                assert_ring_reset();
                ring_running = 1'b1;
                #(RESET_CYCLES * RING_PERIOD);
                release_ring_reset();
                first_ctrl_write();
            end
        endcase
        wait (core_up() && ring_up());
        wait_follow();
    endtask

    // ------------------------------------------------------------------------
    // Resets alone in mid-transfer
    // ------------------------------------------------------------------------

    // Restart delays after a release keep clear of the window around the
    // other side's first reload of its holding register, which the reload
    // orders aim at
    real ring_restarts [3] = '{5.0, 20.0, 60.0};
    real core_restarts [3] = '{2.0, 40.0, 80.0};

    task automatic core_alone(input int transfer, input int offset, input bit stop_ring, input real restart);
        deposit_status(32'h100 * (transfer + 1) + offset);
        wait_follow();
        wait_in_transfer(transfer, offset);
        if (stop_ring) ring_running = 1'b0;
        assert_core_reset();
        #(RESET_CYCLES * RING_PERIOD);
        release_core_reset();
        if (stop_ring) begin
            #(restart);
            ring_running = 1'b1;
        end
        wait_follow();
    endtask

    task automatic ring_alone(input int transfer, input int offset, input bit stop_core, input real restart);
        deposit_status(32'h1000 * (transfer + 1) + offset);
        wait_follow();
        wait_in_transfer(transfer, offset);
        if (stop_core) core_running = 1'b0;
        assert_ring_reset();
        #(RESET_CYCLES * RING_PERIOD);
        release_ring_reset();
        fork
            first_ctrl_write();
            if (stop_core) begin
                #(restart);
                core_running = 1'b1;
            end
        join
        wait_follow();
    endtask

    // ------------------------------------------------------------------------
    // Restart at a reload
    // ------------------------------------------------------------------------

    // ring_clk stops after its synchronizer has passed a rising STATUS request
    // and before the capture. The core reset then clears the request, the
    // core loads status_hold again after its settle count, and ring_clk
    // restarts 0.2 ns after that load, with the old request still in the
    // synchronizer.
    task automatic ring_stopped_reload();
        bit found;
        deposit_status(32'h5A5A);
        wait_follow();
        found = 1'b0;
        for (int cycle = 0; cycle < FOLLOW_CYCLES && !found; cycle++) begin
            @(posedge ring_clk);
            #0.1;
            found = dut.u_config_sync.status_request_at_ring === 1'b1 && dut.u_config_sync.status_ack === 1'b0;
        end
        if (!found) $error("testbench: no rising STATUS request held between synchronizer and capture");
        ring_running = 1'b0;
        #(RING_PERIOD);
        assert_core_reset();
        #(RESET_CYCLES * RING_PERIOD);
        release_core_reset();
        wait_hold_change(STATUS_TRANSFER);
        ring_start_delay = 0.2;
        ring_running = 1'b1;
        wait_follow();
    endtask

    // The same for CTRL: core_clk stops with a rising request in its
    // synchronizer, the ring reset clears the request, and core_clk restarts
    // 0.2 ns after the ring loads ctrl_hold with the reset value of CTRL
    task automatic core_stopped_reload();
        bit found;
        write_ctrl(1'b0);
        wait_follow();
        found = 1'b0;
        for (int cycle = 0; cycle < FOLLOW_CYCLES * 5 && !found; cycle++) begin
            @(posedge core_clk);
            #0.1;
            found = dut.u_config_sync.ctrl_request_at_core === 1'b1 && dut.u_config_sync.ctrl_ack === 1'b0;
        end
        if (!found) $error("testbench: no rising CTRL request held between synchronizer and capture");
        core_running = 1'b0;
        #(CORE_PERIOD);

        // ctrl_hold takes CTRL's reset value during the ring reset, as soon
        // as the request equals the acknowledgement, so the restart follows
        // that load wherever it falls
        fork
            wait_hold_change(CTRL_TRANSFER);
            assert_ring_reset();
        join
        core_start_delay = 0.2;
        core_running = 1'b1;
        #(RESET_CYCLES * RING_PERIOD);
        release_ring_reset();
        wait_follow();
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        #(200000 * CORE_PERIOD);
        $fatal(1, "sequence of order %s did not end", order);
    end

    initial begin
        for (int index = 0; index < OUTPUTS; index++) begin
            unknown[index] = 0;
            wrong[index] = 0;
            first_unknown[index] = -1.0;
            first_wrong[index] = -1.0;
            oldest[index] = 0;
            at_reset[index] = 1'b0;
            mismatch_from[index] = -1.0;
        end
        if (!$value$plusargs("order=%s", order)) order = "core-first";

        case (order)
            "core-first", "ring-first", "together", "core-clock-first", "ring-clock-first",
            "clocks-before-resets", "ring-early", "core-early": begin
                power_up(order);
            end
            "core-alone", "core-alone-ring-stopped": begin
                power_up("together");
                write_ctrl(1'b0);
                for (int transfer = 0; transfer < 2; transfer++) begin
                    for (int offset = 0; offset < OFFSETS; offset++) begin
                        if (order == "core-alone") begin
                            core_alone(transfer, offset, 1'b0, 0.0);
                        end else begin
                            foreach (ring_restarts[restart]) core_alone(transfer, offset, 1'b1, ring_restarts[restart]);
                        end
                    end
                end
            end
            "ring-alone", "ring-alone-core-stopped": begin
                power_up("together");
                for (int transfer = 0; transfer < 2; transfer++) begin
                    for (int offset = 0; offset < OFFSETS; offset++) begin
                        if (order == "ring-alone") begin
                            ring_alone(transfer, offset, 1'b0, 0.0);
                        end else begin
                            foreach (core_restarts[restart]) ring_alone(transfer, offset, 1'b1, core_restarts[restart]);
                        end
                    end
                end
            end
            "ring-stopped-reload": begin
                power_up("together");
                ring_stopped_reload();
            end
            "core-stopped-reload": begin
                power_up("together");
                core_stopped_reload();
            end
            default: $fatal(1, "unknown order %s", order);
        endcase

        // A last transfer in each direction and reads of the ring's copies
        deposit_status(32'hA5A5);
        write_ctrl(1'b1);
        wait_follow();
        read_copies();
        repeat (TAIL_CYCLES) @(negedge ring_clk);

        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index] == 0 && wrong[index] == 0) begin
                $display("PASS %s: known after reset, only its reset value or loaded values", names[index]);
            end else if (unknown[index] != 0) begin
                $error("FAIL %s: unknown at %0d samples from %0.1f ns (%s), wrong at %0d",
                       names[index], unknown[index], first_unknown[index], unknown_cause[index], wrong[index]);
            end else begin
                $error("FAIL %s: wrong at %0d samples from %0.1f ns (%s)",
                       names[index], wrong[index], first_wrong[index], wrong_cause[index]);
            end
        end
        $display("SUMMARY core resets %0d, ring resets %0d, core captures %0d, ring captures %0d, first-cycle CTRL writes %0d",
                 core_resets, ring_resets, core_captures, ring_captures, first_writes);
        $finish;
    end

endmodule
