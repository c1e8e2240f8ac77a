// ============================================================================
// reset_sync.v
// Reset synchronizer with test-mode bypass
// ============================================================================

`default_nettype none

module reset_sync #(
    // Gated outputs, each with a stage of its own; 0 gives none
    parameter GATES = 1
) (
    input  wire                                  clk,
    input  wire                                  rst_n_in,
    input  wire                                  test_mode,
    output wire                                  rst_n_out,
    output wire [(GATES > 0 ? GATES : 1) - 1:0] gate_n
);

    reg [1:0] stages;

    // Asynchronous assertion, release after two edges
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    // In test mode the reset input reaches the registers at once in both
    // directions. The bypass is an OR term gated by test_mode, not a
    // multiplexer, because synthesis covers a multiplexer against glitches
    // with a term that joins the raw input to the output in any mode.
    assign rst_n_out = stages[1] | (test_mode & rst_n_in);

    // Port gating follows the synchronizer and is open in test mode, so that
    // no path runs from a reset input to an output port while shifting. Each
    // gate has a stage of its own behind the second, so that it can sit by
    // its port and does not wait behind the reset tree. The first stage
    // feeds the second alone, against metastability.
    generate
        if (GATES > 0) begin : g_gate
            reg [GATES-1:0] gate_stage;

            always @(posedge clk or negedge rst_n_in) begin
                if (!rst_n_in) begin
                    gate_stage <= {GATES{1'b0}};
                end else begin
                    gate_stage <= {GATES{stages[1]}};
                end
            end

            assign gate_n = gate_stage | {GATES{test_mode}};
        end else begin : g_no_gate
            assign gate_n = 1'b1;
        end
    endgenerate

endmodule

`default_nettype wire
