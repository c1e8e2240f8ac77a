// ============================================================================
// gate_checks.sv
// Interpolator clock gates, on the RTL only
// ============================================================================

`timescale 1ns/1ps

// Bound into interp. Edge 0 is the edge that raises rd_valid. The row
// register must be clocked at edges 3 to 7 and the line buffer at edges 6 to
// 9, and at no other edge while the reset and scan_en are low.
module interp_gate_check (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire rd_valid,
  input wire row_clock,
  input wire line_clock
);

  localparam int REPORTED = 10;

  // reads sampled at the last eight edges, the newest in bit 0
  logic [7:0] reads_seen = '0;

  bit row_pulse  = 1'b0;
  bit line_pulse = 1'b0;
  bit row_due    = 1'b0;
  bit line_due   = 1'b0;
  bit judged     = 1'b0;
  int row_edges  = 0;
  int line_edges = 0;
  int misses     = 0;

  // The first misses fail the bench, the rest are only counted
  task automatic miss(input string message);
    misses++;
    if (misses <= REPORTED) tb_lovech_bpu.fail(message);
  endtask

  always @(posedge row_clock) row_pulse = 1'b1;
  always @(posedge line_clock) line_pulse = 1'b1;

  // rd_valid sampled at edge n was raised at edge n - 1, so bit k of
  // reads_seen holds a read raised at edge n - 2 - k
  always @(posedge clk) begin : due_edges
    judged     = rst_n && !scan_en;
    row_due    = |reads_seen[5:1];
    line_due   = |reads_seen[7:4];
    reads_seen = rst_n ? {reads_seen[6:0], rd_valid === 1'b1} : '0;
  end

  // pulses of the edge before, judged once the gated clocks have fallen
  always @(negedge clk) begin : gated_edges
    if (judged) begin
      if (row_pulse != row_due)
        miss($sformatf("%m: row register clock %s at %0.1f ns",
                       row_pulse ? "pulsed without a load" : "missed a load", $realtime));
      if (line_pulse != line_due)
        miss($sformatf("%m: line buffer clock %s at %0.1f ns",
                       line_pulse ? "pulsed without a shift" : "missed a shift", $realtime));
      row_edges  += row_pulse;
      line_edges += line_pulse;
    end
    row_pulse  = 1'b0;
    line_pulse = 1'b0;
  end

  final begin
    $display("%m: %0d row register edges, %0d line buffer edges, %0d misses", row_edges, line_edges, misses);
    if (row_edges == 0 || line_edges == 0) $error("%m: no gated edge was checked");
  end

endmodule

bind interp interp_gate_check u_gate_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .rd_valid   (rd_valid),
  .row_clock  (row_clock),
  .line_clock (line_clock)
);
