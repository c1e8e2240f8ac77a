// ============================================================================
// reset_sync_test_mode.sv
// Reset synchronizer outputs in test mode
// ============================================================================

`default_nettype none

// Two synchronizers share their inputs and nothing else, so their stages
// take values of their own. In test mode the outputs must agree and follow
// the reset input alone.
module reset_sync_test_mode (
    input wire clk,
    input wire rst_n_in,
    input wire test_mode
);

    wire first_rst_n;
    wire first_gate_n;
    wire second_rst_n;
    wire second_gate_n;

    reset_sync u_first (
        .clk       (clk),
        .rst_n_in  (rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (first_rst_n),
        .gate_n    (first_gate_n)
    );

    reset_sync u_second (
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
            assert (first_gate_n);
            assert (second_gate_n);
        end
    end

endmodule

`default_nettype wire
