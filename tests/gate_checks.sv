// ============================================================================
// gate_checks.sv
// Interpolator clock gates, on the RTL only
// ============================================================================

`timescale 1ns/1ps

// Bound into interp. Edge 0 is the edge that raises rd_valid. The row
// register must be clocked at edges 3 to 7 and the line buffer heads at edges
// 6 to 9, and at no other edge while the reset and scan_en are low. The line
// buffer entries are clocked one at a time with the heads, entry 0 first
// after a reset and then in turn.
module interp_gate_check (
  input wire       clk,
  input wire       rst_n,
  input wire       scan_en,
  input wire       rd_valid,
  input wire       row_clock,
  input wire       line_clock,
  input wire [2:0] entry_clock
);

  localparam int REPORTED = 10;

  // reads sampled at the last eight edges, the newest in bit 0
  logic [7:0] reads_seen = '0;

  bit row_pulse  = 1'b0;
  bit line_pulse = 1'b0;
  bit row_due    = 1'b0;
  bit line_due   = 1'b0;
  bit judged     = 1'b0;
  bit reset_seen = 1'b0;
  bit [2:0] entry_pulse    = '0;
  bit [2:0] entry_expected = 3'b001;
  int row_edges   = 0;
  int line_edges  = 0;
  int entry_edges = 0;
  int misses      = 0;

  // The first misses fail the bench, the rest are only counted
  task automatic miss(input string message);
    misses++;
    if (misses <= REPORTED) tb_lovech_bpu.fail(message);
  endtask

  always @(posedge row_clock) row_pulse = 1'b1;
  always @(posedge line_clock) line_pulse = 1'b1;
  always @(posedge entry_clock[0]) entry_pulse[0] = 1'b1;
  always @(posedge entry_clock[1]) entry_pulse[1] = 1'b1;
  always @(posedge entry_clock[2]) entry_pulse[2] = 1'b1;

  // rd_valid sampled at edge n was raised at edge n - 1, so bit k of
  // reads_seen holds a read raised at edge n - 2 - k
  always @(posedge clk) begin : due_edges
    judged     = rst_n && !scan_en;
    reset_seen = rst_n ? reset_seen && !scan_en : 1'b1;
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
      if (reset_seen && entry_pulse != (line_pulse ? entry_expected : 3'b000))
        miss($sformatf("%m: line entry clocks %b where %b was due at %0.1f ns",
                       entry_pulse, line_pulse ? entry_expected : 3'b000, $realtime));
      row_edges  += row_pulse;
      line_edges += line_pulse;
      entry_edges += $countones(entry_pulse);
      if (line_pulse) entry_expected = {entry_expected[1:0], entry_expected[2]};
    end else if (!rst_n) begin
      entry_expected = 3'b001;
    end
    row_pulse   = 1'b0;
    line_pulse  = 1'b0;
    entry_pulse = '0;
  end

  final begin
    $display("%m: %0d row register edges, %0d line buffer edges, %0d line entry edges, %0d misses",
             row_edges, line_edges, entry_edges, misses);
    if (row_edges == 0 || line_edges == 0 || entry_edges == 0) $error("%m: no gated edge was checked");
  end

endmodule

bind interp interp_gate_check u_gate_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .rd_valid   (rd_valid),
  .row_clock   (row_clock),
  .line_clock  (line_clock),
  .entry_clock (entry_clock)
);

// Bound into averager. Each buffer entry must be clocked exactly at the
// edges at which a beat is written to it, while the reset and scan_en are
// low.
module averager_gate_check (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        beat_valid,
  input wire [3:0]  write_pointer,
  input wire [15:0] entry_clock
);

  localparam int REPORTED = 10;

  bit [15:0] entry_pulse = '0;
  bit [15:0] entry_due   = '0;
  bit        judged      = 1'b0;
  int        entry_edges = 0;
  int        misses      = 0;

  genvar i;
  for (i = 0; i < 16; i++) begin : g_pulse
    always @(posedge entry_clock[i]) entry_pulse[i] = 1'b1;
  end

  always @(posedge clk) begin : due_edges
    judged    = rst_n && !scan_en;
    entry_due = (beat_valid === 1'b1) ? 16'd1 << write_pointer : '0;
  end

  always @(negedge clk) begin : gated_edges
    if (judged) begin
      if (entry_pulse != entry_due) begin
        misses++;
        if (misses <= REPORTED)
          tb_lovech_bpu.fail($sformatf("%m: sample buffer entry clocks %h where %h was due at %0.1f ns",
                                       entry_pulse, entry_due, $realtime));
      end
      entry_edges += $countones(entry_pulse);
    end
    entry_pulse = '0;
  end

  final begin
    $display("%m: %0d sample buffer entry edges, %0d misses", entry_edges, misses);
    if (entry_edges == 0) $error("%m: no gated edge was checked");
  end

endmodule

bind averager averager_gate_check u_gate_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .beat_valid    (beat_valid),
  .write_pointer (write_pointer),
  .entry_clock   (entry_clock)
);
