// ============================================================================
// reset_sync_test_mode.sv
// Reset synchronizer outputs in test mode
// ============================================================================

`default_nettype none

// Two synchronizers share their inputs and nothing else, so their stages
// take values of their own. In test mode the outputs must agree and follow
// the reset input alone.
module reset_sync_test_mode #(
    parameter GATES = 1
) (
    input wire clk,
    input wire rst_n_in,
    input wire test_mode
);

    localparam WIDTH = GATES > 0 ? GATES : 1;

    wire             first_rst_n;
    wire [WIDTH-1:0] first_gate_n;
    wire             second_rst_n;
    wire [WIDTH-1:0] second_gate_n;

    reset_sync #(
        .GATES (GATES)
    ) u_first (
        .clk       (clk),
        .rst_n_in  (rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (first_rst_n),
        .gate_n    (first_gate_n)
    );

    reset_sync #(
        .GATES (GATES)
    ) u_second (
        .clk       (clk),
        .rst_n_in  (rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (second_rst_n),
        .gate_n    (second_gate_n)
    );

    always @* begin
        if (test_mode) begin
            // Miter
            assert (first_rst_n == second_rst_n);
            assert (first_gate_n == second_gate_n);

            // Outputs
            assert (first_rst_n == rst_n_in);
            assert (second_rst_n == rst_n_in);
            assert (&first_gate_n);
            assert (&second_gate_n);
        end
    end

endmodule

`default_nettype wire
