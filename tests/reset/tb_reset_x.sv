// ============================================================================
// tb_reset_x.sv
// Control outputs known from reset on
// ============================================================================

`timescale 1ns/1ps

module tb_reset_x;

    localparam int RESET_CYCLES = 20;
    localparam int RUN_CYCLES   = 400;

    // ------------------------------------------------------------------------
    // Device with quiet inputs
    // ------------------------------------------------------------------------

    logic core_clk   = 1'b0;
    logic ring_clk   = 1'b0;
    logic core_rst_n;
    logic ring_rst_n;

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

    // The level's top module, which reset_x.py defines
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
        .ring_in_valid   (1'b0),
        .ring_in_data    (48'b0),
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

    always #0.5 core_clk = ~core_clk;
    always #2.5 ring_clk = ~ring_clk;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    wire [5:0] controls = {desc_ready, fetch_req_valid, rv_valid, smp_valid, smp_last, ring_out_valid};
    string names [6] = '{"desc_ready", "fetch_req_valid", "rv_valid", "smp_valid", "smp_last", "ring_out_valid"};
    int unknown [6];
    int high_in_reset [6];
    int first_unknown [6];

    // Bit 5 of controls is names[0]
    task automatic sample(input bit in_reset, input int cycle);
        for (int index = 0; index < 6; index++) begin
            logic value = controls[5 - index];
            if ($isunknown(value)) begin
                if (unknown[index] == 0) first_unknown[index] = cycle;
                unknown[index]++;
            end else if (in_reset && value && names[index] != "smp_last") begin
                high_in_reset[index]++;
            end
        end
    endtask

    initial begin
        for (int index = 0; index < 6; index++) begin
            unknown[index] = 0;
            high_in_reset[index] = 0;
            first_unknown[index] = -1;
        end

        // Power comes up with every register unknown and the reset inputs
        // falling. The gated outputs are low at once, the registered ones
        // (smp_last and the ungated ring output) after the edges that the
        // synchronous resets take.
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #0.1;
        for (int index = 0; index < 6; index++) begin
            if (names[index] != "smp_last" && names[index] != "ring_out_valid" &&
                controls[5 - index] !== 1'b0) high_in_reset[index]++;
        end
        repeat (RESET_CYCLES) @(negedge core_clk);
        for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
            @(negedge core_clk);
            sample(1'b1, -cycle - 1);
        end

        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
            @(negedge core_clk);
            sample(1'b0, cycle);
        end

        for (int index = 0; index < 6; index++) begin
            if (unknown[index] == 0 && high_in_reset[index] == 0) begin
                $display("PASS %s: known in and after reset", names[index]);
            end else begin
                $error("FAIL %s: unknown in %0d samples (first at cycle %0d), high in reset %0d times",
                       names[index], unknown[index], first_unknown[index], high_in_reset[index]);
            end
        end
        $finish;
    end

endmodule
