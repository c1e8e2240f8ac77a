// ============================================================================
// tb_scan_shift.sv
// Flush of every scan chain in shift mode
// ============================================================================

`timescale 1ns/1ps

module tb_scan_shift;

    `include "chains.svh"

    localparam real PERIOD = 8.0;
    localparam int EXTRA = 64;

    // ------------------------------------------------------------------------
    // Device in shift mode
    // ------------------------------------------------------------------------

    logic clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // The level's top module, which scan_shift.py defines
    `LOVECH_TOP dut (
        .core_clk        (clock),
        .ring_clk        (clock),
        .core_rst_n      (1'b1),
        .ring_rst_n      (1'b1),
        .scan_en         (1'b1),
        .test_mode       (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .desc_valid      (1'b0),
        .desc_data       (256'b0),
        .desc_ready      (),
        .rv_valid        (),
        .rv_data         (),
        .rv_ready        (1'b0),
        .fetch_req_valid (),
        .fetch_req_data  (),
        .fetch_req_ready (1'b0),
        .fetch_ret_valid (1'b0),
        .fetch_ret_data  (256'b0),
        .smp_valid       (),
        .smp_data        (),
        .smp_last        (),
        .smp_ready       (1'b0),
        .ring_in_valid   (1'b0),
        .ring_in_data    (48'b0),
        .ring_out_valid  (),
        .ring_out_data   ()
    );

    // Both clock ports run at 125 MHz in shift mode
    always #(PERIOD / 2) clock = ~clock;

    // ------------------------------------------------------------------------
    // Patterns and checks
    // ------------------------------------------------------------------------

    int longest;
    bit pattern [CHAINS][];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (LENGTH[chain] > longest) longest = LENGTH[chain];
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic bit [31:0] state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
            pattern[chain] = new[longest + EXTRA + 1];
            for (int shift = 1; shift <= longest + EXTRA; shift++) begin
                state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
                pattern[chain][shift] = state[0];
            end
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end

        // Bit k is on scan_in before rising edge k; after the edge of shift
        // LENGTH - 1 + k it must show on scan_out, inverted by the chain.
        for (int shift = 1; shift <= longest + EXTRA; shift++) begin
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][shift];
            end
            @(posedge clock);
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int source = shift - LENGTH[chain] + 1;
                if (source >= 1 && shift < LENGTH[chain] + EXTRA) begin
                    if (scan_out[chain] !== (pattern[chain][source] ^ INVERT[chain])) begin
                        if (mismatches[chain] == 0) first_mismatch[chain] = shift;
                        mismatches[chain]++;
                    end
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0) begin
                $display("PASS chain %0d: %0d flops, %0d bits flushed", chain, LENGTH[chain], EXTRA);
            end else begin
                $error("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at shift %0d",
                       chain, LENGTH[chain], mismatches[chain], EXTRA, first_mismatch[chain]);
            end
        end
        $finish;
    end

endmodule
