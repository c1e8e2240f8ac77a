// ============================================================================
// rv_port.v
// Refined-vector queue and port register
// ============================================================================

`default_nettype none

module rv_port (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [35:0] in_data,
    output wire        in_ready,
    input  wire        last_read,

    output reg         rv_valid,
    output reg  [35:0] rv_data,
    input  wire        rv_ready
);

    // ------------------------------------------------------------------------
    // Two-entry queue
    // ------------------------------------------------------------------------

    reg  [35:0] entry [0:1];
    reg         read_pointer;
    reg         write_pointer;
    reg  [1:0]  count;

    // The port register loads only while it is empty, and a transfer empties
    // it. rv_ready, which arrives late, then reaches rv_valid alone.
    wire queue_empty = count == 2'd0;
    wire port_empty  = !rv_valid;
    wire bypass      = in_valid && queue_empty && port_empty;
    wire push        = in_valid && !bypass;
    wire pop         = port_empty && !queue_empty;

    assign in_ready = !count[1];

    // An input is written at the write pointer even when it bypasses the
    // queue, which keeps the bypass out of the entry enables.
    always @(posedge clk) begin
        if (in_valid) begin
            entry[write_pointer] <= in_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer  <= 1'b0;
            write_pointer <= 1'b0;
            count         <= 2'd0;
        end else begin
            if (push) begin
                write_pointer <= !write_pointer;
            end
            if (pop) begin
                read_pointer <= !read_pointer;
            end
            count <= count + {1'b0, push} - {1'b0, pop};
        end
    end

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    wire [35:0] next_data = queue_empty ? in_data : entry[read_pointer];

    // Both terms are ready early, so rv_ready passes one gate
    wire keep_valid = rst_n && rv_valid;
    wire load_valid = rst_n && port_empty && (!queue_empty || in_valid);

    always @(posedge clk) begin
        rv_valid <= (keep_valid && !rv_ready) || load_valid;
    end

    always @(posedge clk) begin
        if (port_empty) begin
            rv_data <= next_data;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n && in_valid) begin
            assert (in_ready);
        end
    end

    // From the cycle after E0 of the last pair, with the queue empty and
    // rv_ready held high, the vector must be offered within 9 cycles of E0.
    // The check is spelt out with $past because the simulator takes no
    // sequence repetition.
    wire armed   = rst_n && last_read && queue_empty && rv_ready;
    wire waiting = rst_n && rv_ready && !rv_valid;

    assert property (@(posedge clk) disable iff (!rst_n)
        $past(armed, 9) && $past(waiting, 8) && $past(waiting, 7) && $past(waiting, 6)
        && $past(waiting, 5) && $past(waiting, 4) && $past(waiting, 3) && $past(waiting, 2)
        && $past(waiting, 1) |-> !waiting);

endmodule

`default_nettype wire
