// ============================================================================
// unit_checks.sv
// P0 bank reads and interpolator row arrival
// ============================================================================

`timescale 1ns/1ps

// Bound into every fakeregfile_128x64, which serves only as a P0 bank. A bank
// must read the 32 words of a block in order, slots in turn from 0 after a
// core reset, and each word once after it is written.
module p0_bank_check (
  input wire       rclk,
  input wire       wen_in,
  input wire [6:0] waddr_in,
  input wire       ren_in,
  input wire [6:0] raddr_in
);

  localparam int REPORTED = 10;

  logic [127:0] unread     = '0;
  logic [4:0]   next_word  = '0;
  logic [1:0]   next_slot  = '0;
  logic [1:0]   block_slot = '0;
  int           reads      = 0;
  int           blocks     = 0;
  int           misses     = 0;

  // The first misses fail the bench, the rest are only counted
  task automatic miss(input string message);
    misses++;
    if (misses <= REPORTED) tb_lovech_bpu.fail(message);
  endtask

  // A block cut by a core reset is never finished
  always @(posedge rclk) begin : bank_reads
    logic [6:0] expected;

    if (!tb_lovech_bpu.core_rst_n) begin
      next_word = '0;
      next_slot = '0;
    end else if (ren_in === 1'b1) begin
      expected = {(next_word == 0) ? next_slot : block_slot, next_word};
      if (raddr_in !== expected)
        miss($sformatf("%m: P0 read of slot %0d word %0d, expected slot %0d word %0d",
                       raddr_in[6:5], raddr_in[4:0], expected[6:5], expected[4:0]));
      if (!unread[raddr_in])
        miss($sformatf("%m: P0 read of slot %0d word %0d, not written since it was last read",
                       raddr_in[6:5], raddr_in[4:0]));
      unread[raddr_in] = 1'b0;
      reads++;

      // follow the bank after a miss, so that one fault is not reported at every read
      block_slot = raddr_in[6:5];
      next_word  = raddr_in[4:0] + 5'd1;
      if (raddr_in[4:0] == 5'd31) begin
        next_slot = raddr_in[6:5] + 2'd1;
        blocks++;
      end
    end

    // a read of the word being written returns the old word
    if (wen_in === 1'b1) unread[waddr_in] = 1'b1;
  end

  final begin
    $display("%m: %0d P0 blocks read, %0d reads, %0d misses", blocks, reads, misses);
    if (blocks == 0) $error("%m: no block of P0 reads was checked");
  end

endmodule

bind fakeregfile_128x64 p0_bank_check u_bank_check (
  .rclk     (rclk),
  .wen_in   (wen_in),
  .waddr_in (waddr_in),
  .ren_in   (ren_in),
  .raddr_in (raddr_in)
);

// Bound into interp. A row may issue only once the window store holds it,
// that is while rows_avail is above its address, and the issue decision
// must be known whenever the reset is high. In the flat design of the mutant
// runs interp is gone and this check is not bound.
module interp_arrival_check (
  input wire       clk,
  input wire       rst_n,
  input wire       issue,
  input wire [4:0] row_address,
  input wire [4:0] rows_avail
);

  localparam int REPORTED = 10;

  int issues  = 0;
  int early   = 0;
  int unknown = 0;
  int misses  = 0;

  task automatic miss(input string message);
    misses++;
    if (misses <= REPORTED) tb_lovech_bpu.fail(message);
  endtask

  always @(posedge clk) begin : row_issues
    if (rst_n === 1'b1) begin
      if ($isunknown(issue)) begin
        unknown++;
        miss($sformatf("%m: issue decision unknown at %0.1f ns", $realtime));
      end else if (issue) begin
        issues++;
        if ((rows_avail > row_address) !== 1'b1) begin
          early++;
          miss($sformatf("%m: row %0d issued at %0.1f ns with %0d rows arrived",
                         row_address, $realtime, rows_avail));
        end
      end
    end
  end

  final begin
    $display("%m: %0d rows issued, %0d before arrival, %0d unknown decisions", issues, early, unknown);
    if (issues == 0) $error("%m: no row issue was checked");
  end

endmodule

bind interp interp_arrival_check u_arrival_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .issue       (issue),
  .row_address (row_address),
  .rows_avail  (rows_avail)
);
