// ============================================================================
// window_store.v
// Window banks, return buffers and read arbitration
// ============================================================================

`default_nettype none

module window_store #(
    // Window slots, 4 or 8
    parameter  SLOTS     = 4,
    localparam SLOT_BITS = $clog2(SLOTS)
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 alloc_valid,
    input  wire [SLOT_BITS-1:0] alloc_slot,

    input  wire                 ret_valid,
    input  wire                 ret_list,
    input  wire [SLOT_BITS-1:0] ret_slot,
    input  wire [4:0]           ret_row,
    input  wire                 ret_seg,
    input  wire [249:0]         ret_samples,

    output reg  [5*SLOTS-1:0]   l0_rows,
    output reg  [SLOTS-1:0]     l1_full,

    input  wire                 l0_rd_valid,
    input  wire [SLOT_BITS-1:0] l0_rd_slot,
    input  wire [4:0]           l0_rd_row,
    output reg  [239:0]         l0_rd_data,

    input  wire                 l1i_rd_valid,
    input  wire [SLOT_BITS-1:0] l1i_rd_slot,
    input  wire [4:0]           l1i_rd_row,
    input  wire                 m_rd_valid,
    input  wire [SLOT_BITS-1:0] m_rd_slot,
    input  wire [3:0]           m_rd_pair,
    output wire                 m_rd_grant,
    output wire [599:0]         l1_rd_data
);

    // Buffer entries are {slot, row, samples}, sample i at bits 10i+9:10i
    localparam L0_SAMPLE_BITS = 240;
    localparam L1_SAMPLE_BITS = 300;
    localparam L0_ENTRY_BITS  = L0_SAMPLE_BITS + SLOT_BITS + 5;
    localparam L1_ENTRY_BITS  = L1_SAMPLE_BITS + SLOT_BITS + 5;
    localparam ADDRESS_BITS   = SLOT_BITS + 5;

    localparam [4:0] L1_LAST_ROW = 5'd26;

    // Banks of 128 words hold four slots and banks of 256 words eight. The
    // deep banks are loops of their own, empty at four slots, so that the
    // base keeps its bank instance names.
    localparam L0_SHALLOW = (SLOTS > 4) ? 0 : 4;
    localparam L0_DEEP    = (SLOTS > 4) ? 4 : 0;
    localparam L1_SHALLOW = (SLOTS > 4) ? 0 : 5;
    localparam L1_DEEP    = (SLOTS > 4) ? 5 : 0;

    genvar index;

    // Each return buffer is a head register and a queue of seven entries,
    // eight rows in all. The banks write from the head register or straight
    // from the incoming beat, so only a 2:1 multiplexer lies in front of the
    // macro data pins.

    // ------------------------------------------------------------------------
    // List 0 return buffer
    // ------------------------------------------------------------------------

    reg                      l0_head_valid;
    reg  [L0_ENTRY_BITS-1:0] l0_head;
    reg  [2:0]               l0_write_pointer;
    reg  [2:0]               l0_read_pointer;
    reg  [2:0]               l0_count;

    wire [L0_ENTRY_BITS-1:0] l0_entry [0:6];
    wire [L0_ENTRY_BITS-1:0] l0_incoming_entry = {ret_slot, ret_row, ret_samples[L0_SAMPLE_BITS-1:0]};

    wire l0_incoming    = ret_valid & ~ret_list;
    wire l0_queued      = (l0_count != 3'd0);
    wire l0_write       = ~l0_rd_valid & (l0_head_valid | l0_incoming);
    wire l0_head_leaves = l0_head_valid & l0_write;
    wire l0_pop         = l0_head_leaves & l0_queued;
    wire l0_push        = l0_incoming & l0_head_valid & ~(l0_head_leaves & ~l0_queued);
    wire l0_head_load   = l0_pop | (l0_incoming & ~l0_head_valid & ~l0_write) | (l0_incoming & l0_head_leaves & ~l0_queued);

    wire [L0_ENTRY_BITS-1:0] l0_write_entry = l0_head_valid ? l0_head : l0_incoming_entry;

    wire [SLOT_BITS-1:0] l0_write_slot = l0_write_entry[L0_ENTRY_BITS-1 -: SLOT_BITS];
    wire [4:0]           l0_write_row  = l0_write_entry[L0_SAMPLE_BITS +: 5];

    generate
        for (index = 0; index < 7; index = index + 1) begin : g_l0_entry
            wire                     entry_clk;
            reg  [L0_ENTRY_BITS-1:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (l0_push & (l0_write_pointer == index)),
                .test_enable (scan_en),
                .rst_n       (rst_n),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= l0_incoming_entry;
            end

            assign l0_entry[index] = entry;
        end
    endgenerate

    wire l0_head_clk;

    clock_gate u_l0_head_gate (
        .clk         (clk),
        .enable      (l0_head_load),
        .test_enable (scan_en),
        .rst_n       (rst_n),
        .gclk        (l0_head_clk)
    );

    always @(posedge l0_head_clk) begin
        l0_head <= l0_pop ? l0_entry[l0_read_pointer] : l0_incoming_entry;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            l0_head_valid    <= 1'b0;
            l0_write_pointer <= 3'd0;
            l0_read_pointer  <= 3'd0;
            l0_count         <= 3'd0;
        end else begin
            if (l0_head_load) begin
                l0_head_valid <= 1'b1;
            end else if (l0_head_leaves) begin
                l0_head_valid <= 1'b0;
            end
            if (l0_push) begin
                l0_write_pointer <= (l0_write_pointer == 3'd6) ? 3'd0 : l0_write_pointer + 3'd1;
            end
            if (l0_pop) begin
                l0_read_pointer <= (l0_read_pointer == 3'd6) ? 3'd0 : l0_read_pointer + 3'd1;
            end
            case ({l0_push, l0_pop})
                2'b10:   l0_count <= l0_count + 3'd1;
                2'b01:   l0_count <= l0_count - 3'd1;
                default: l0_count <= l0_count;
            endcase
        end
    end

    l0_buffer_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
        !(l0_push && l0_count == 3'd7 && !l0_pop));

    // ------------------------------------------------------------------------
    // List 0 banks
    // ------------------------------------------------------------------------

    wire                    l0_bank_enable  = l0_rd_valid | l0_write;
    wire [ADDRESS_BITS-1:0] l0_bank_address = l0_rd_valid ? {l0_rd_slot, l0_rd_row} : {l0_write_slot, l0_write_row};
    wire [63:0]             l0_bank_data [0:3];

    generate
        for (index = 0; index < L0_SHALLOW; index = index + 1) begin : g_l0_bank
            sram_128x64 u_bank (
                .clk   (clk),
                .ce    (l0_bank_enable),
                .we    (l0_write),
                .addr  (l0_bank_address),
                .wdata ({4'd0, l0_write_entry[60*index +: 60]}),
                .rdata (l0_bank_data[index])
            );
        end

        for (index = 0; index < L0_DEEP; index = index + 1) begin : g_l0_bank_deep
            sram_256x64 u_bank (
                .clk   (clk),
                .ce    (l0_bank_enable),
                .we    (l0_write),
                .addr  (l0_bank_address),
                .wdata ({4'd0, l0_write_entry[60*index +: 60]}),
                .rdata (l0_bank_data[index])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // List 1 segment 0 register
    // ------------------------------------------------------------------------

    wire         segment_clk;
    reg  [249:0] segment_samples;

    clock_gate u_segment_gate (
        .clk         (clk),
        .enable      (ret_valid & ret_list & ~ret_seg),
        .test_enable (scan_en),
        .rst_n       (rst_n),
        .gclk        (segment_clk)
    );

    always @(posedge segment_clk) begin
        segment_samples <= ret_samples;
    end

    // ------------------------------------------------------------------------
    // List 1 row buffer
    // ------------------------------------------------------------------------

    reg                      l1_head_valid;
    reg  [L1_ENTRY_BITS-1:0] l1_head;
    reg  [2:0]               l1_write_pointer;
    reg  [2:0]               l1_read_pointer;
    reg  [2:0]               l1_count;

    wire [L1_ENTRY_BITS-1:0] l1_entry [0:6];
    wire [L1_ENTRY_BITS-1:0] l1_incoming_entry = {ret_slot, ret_row, ret_samples[49:0], segment_samples};

    assign m_rd_grant = m_rd_valid & ~l1i_rd_valid;

    wire even_read = (l1i_rd_valid & ~l1i_rd_row[0]) | m_rd_grant;
    wire odd_read  = (l1i_rd_valid & l1i_rd_row[0]) | m_rd_grant;

    wire l1_incoming  = ret_valid & ret_list & ret_seg;
    wire l1_queued    = (l1_count != 3'd0);
    wire l1_write_odd = l1_head_valid ? l1_head[L1_SAMPLE_BITS] : ret_row[0];

    wire l1_write       = (l1_head_valid | l1_incoming) & ~(l1_write_odd ? odd_read : even_read);
    wire l1_head_leaves = l1_head_valid & l1_write;
    wire l1_pop         = l1_head_leaves & l1_queued;
    wire l1_push        = l1_incoming & l1_head_valid & ~(l1_head_leaves & ~l1_queued);
    wire l1_head_load   = l1_pop | (l1_incoming & ~l1_head_valid & ~l1_write) | (l1_incoming & l1_head_leaves & ~l1_queued);

    wire [L1_ENTRY_BITS-1:0] l1_write_entry = l1_head_valid ? l1_head : l1_incoming_entry;

    wire [SLOT_BITS-1:0] l1_write_slot = l1_write_entry[L1_ENTRY_BITS-1 -: SLOT_BITS];
    wire [4:0]           l1_write_row  = l1_write_entry[L1_SAMPLE_BITS +: 5];

    generate
        for (index = 0; index < 7; index = index + 1) begin : g_l1_entry
            wire                     entry_clk;
            reg  [L1_ENTRY_BITS-1:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (l1_push & (l1_write_pointer == index)),
                .test_enable (scan_en),
                .rst_n       (rst_n),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= l1_incoming_entry;
            end

            assign l1_entry[index] = entry;
        end
    endgenerate

    wire l1_head_clk;

    clock_gate u_l1_head_gate (
        .clk         (clk),
        .enable      (l1_head_load),
        .test_enable (scan_en),
        .rst_n       (rst_n),
        .gclk        (l1_head_clk)
    );

    always @(posedge l1_head_clk) begin
        l1_head <= l1_pop ? l1_entry[l1_read_pointer] : l1_incoming_entry;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            l1_head_valid    <= 1'b0;
            l1_write_pointer <= 3'd0;
            l1_read_pointer  <= 3'd0;
            l1_count         <= 3'd0;
        end else begin
            if (l1_head_load) begin
                l1_head_valid <= 1'b1;
            end else if (l1_head_leaves) begin
                l1_head_valid <= 1'b0;
            end
            if (l1_push) begin
                l1_write_pointer <= (l1_write_pointer == 3'd6) ? 3'd0 : l1_write_pointer + 3'd1;
            end
            if (l1_pop) begin
                l1_read_pointer <= (l1_read_pointer == 3'd6) ? 3'd0 : l1_read_pointer + 3'd1;
            end
            case ({l1_push, l1_pop})
                2'b10:   l1_count <= l1_count + 3'd1;
                2'b01:   l1_count <= l1_count - 3'd1;
                default: l1_count <= l1_count;
            endcase
        end
    end

    l1_buffer_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
        !(l1_push && l1_count == 3'd7 && !l1_pop));

    // ------------------------------------------------------------------------
    // List 1 banks
    // ------------------------------------------------------------------------

    wire [ADDRESS_BITS-1:0] l1_read_address  = l1i_rd_valid ? {l1i_rd_slot, 1'b0, l1i_rd_row[4:1]} : {m_rd_slot, 1'b0, m_rd_pair};
    wire [ADDRESS_BITS-1:0] l1_write_address = {l1_write_slot, 1'b0, l1_write_row[4:1]};

    wire                    even_write = l1_write & ~l1_write_odd;
    wire                    odd_write  = l1_write & l1_write_odd;

    wire [ADDRESS_BITS-1:0] even_address = even_read ? l1_read_address : l1_write_address;
    wire [ADDRESS_BITS-1:0] odd_address  = odd_read ? l1_read_address : l1_write_address;

    wire [63:0] l1_bank_data [0:9];

    generate
        for (index = 0; index < L1_SHALLOW; index = index + 1) begin : g_l1_bank
            sram_128x64 u_even_bank (
                .clk   (clk),
                .ce    (even_read | even_write),
                .we    (even_write),
                .addr  (even_address),
                .wdata ({4'd0, l1_write_entry[60*index +: 60]}),
                .rdata (l1_bank_data[index])
            );

            sram_128x64 u_odd_bank (
                .clk   (clk),
                .ce    (odd_read | odd_write),
                .we    (odd_write),
                .addr  (odd_address),
                .wdata ({4'd0, l1_write_entry[60*index +: 60]}),
                .rdata (l1_bank_data[index + 5])
            );
        end

        for (index = 0; index < L1_DEEP; index = index + 1) begin : g_l1_bank_deep
            sram_256x64 u_even_bank (
                .clk   (clk),
                .ce    (even_read | even_write),
                .we    (even_write),
                .addr  (even_address),
                .wdata ({4'd0, l1_write_entry[60*index +: 60]}),
                .rdata (l1_bank_data[index])
            );

            sram_256x64 u_odd_bank (
                .clk   (clk),
                .ce    (odd_read | odd_write),
                .we    (odd_write),
                .addr  (odd_address),
                .wdata ({4'd0, l1_write_entry[60*index +: 60]}),
                .rdata (l1_bank_data[index + 5])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Rows written per slot
    // ------------------------------------------------------------------------

    integer slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            l0_rows <= {(5*SLOTS){1'b0}};
            l1_full <= {SLOTS{1'b0}};
        end else begin
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                if (alloc_valid && alloc_slot == slot[SLOT_BITS-1:0]) begin
                    l0_rows[5*slot +: 5] <= 5'd0;
                    l1_full[slot]        <= 1'b0;
                end else begin
                    if (l0_write && l0_write_slot == slot[SLOT_BITS-1:0]) begin
                        l0_rows[5*slot +: 5] <= l0_rows[5*slot +: 5] + 5'd1;
                    end
                    if (l1_write && l1_write_slot == slot[SLOT_BITS-1:0] && l1_write_row == L1_LAST_ROW) begin
                        l1_full[slot] <= 1'b1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read registers
    // ------------------------------------------------------------------------

    // The macro output also changes on a write, so each register loads only
    // in the cycle after a read of its banks.
    reg l0_read_issued;
    reg even_read_issued;
    reg odd_read_issued;

    always @(posedge clk) begin
        if (!rst_n) begin
            l0_read_issued   <= 1'b0;
            even_read_issued <= 1'b0;
            odd_read_issued  <= 1'b0;
        end else begin
            l0_read_issued   <= l0_rd_valid;
            even_read_issued <= even_read;
            odd_read_issued  <= odd_read;
        end
    end

    wire l0_read_clk;
    wire even_read_clk;
    wire odd_read_clk;

    clock_gate u_l0_read_gate (
        .clk         (clk),
        .enable      (l0_read_issued),
        .test_enable (scan_en),
        .rst_n       (rst_n),
        .gclk        (l0_read_clk)
    );

    clock_gate u_even_read_gate (
        .clk         (clk),
        .enable      (even_read_issued),
        .test_enable (scan_en),
        .rst_n       (rst_n),
        .gclk        (even_read_clk)
    );

    clock_gate u_odd_read_gate (
        .clk         (clk),
        .enable      (odd_read_issued),
        .test_enable (scan_en),
        .rst_n       (rst_n),
        .gclk        (odd_read_clk)
    );

    always @(posedge l0_read_clk) begin
        l0_rd_data <= {l0_bank_data[3][59:0], l0_bank_data[2][59:0], l0_bank_data[1][59:0], l0_bank_data[0][59:0]};
    end

    reg [299:0] even_read_data;
    reg [299:0] odd_read_data;

    always @(posedge even_read_clk) begin
        even_read_data <= {l1_bank_data[4][59:0], l1_bank_data[3][59:0], l1_bank_data[2][59:0],
                           l1_bank_data[1][59:0], l1_bank_data[0][59:0]};
    end

    always @(posedge odd_read_clk) begin
        odd_read_data <= {l1_bank_data[9][59:0], l1_bank_data[8][59:0], l1_bank_data[7][59:0],
                          l1_bank_data[6][59:0], l1_bank_data[5][59:0]};
    end

    assign l1_rd_data = {odd_read_data, even_read_data};

endmodule

`default_nettype wire
