// ============================================================================
// tb_lovech_bpu.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module tb_lovech_bpu;

  // ==========================================================================
  // Limits and constants
  // ==========================================================================

  localparam int          MAX_DESC     = 128;
  localparam int          MAX_STREAM   = 1024;
  localparam int          MAX_PIC      = 4 * 96 * 128;
  localparam int          MAX_EVENTS   = MAX_STREAM + 64;
  localparam int          MAX_EPOCHS   = 64;
  localparam int          MAX_CORRUPT  = 8;
  localparam int          MAX_RESETS   = 8;
  localparam int          RING_SLOTS   = 256;

  localparam real         RING_PERIOD  = 5.0;
  localparam int          FOLLOW       = 40;
  localparam int          RV_HELD      = 3;
  // enough blocks to carry BLOCKS past 512
  localparam int          QUEUE_STREAM = 530;
  // Follow time of the ring copies, plus one ring cycle for the response to
  // leave and one for the core-side bookkeeping of the testbench.
  localparam real         FOLLOW_NS    = (FOLLOW + 2) * RING_PERIOD;
  localparam real         NEVER        = 1.0e15;

  localparam logic [31:0] ID_VALUE     = 32'h4C42_5055;
  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_CTRL    = 8'h01;
  localparam logic [7:0]  ADDR_STATUS  = 8'h02;
  localparam logic [7:0]  ADDR_BLOCKS  = 8'h03;

  localparam int          HIST_BLOCKS  = 0;
  localparam int          HIST_STATUS  = 1;

  localparam int          RS_DESC      = 0;
  localparam int          RS_RET       = 1;
  localparam int          RS_READY     = 2;
  localparam int          RS_RING      = 3;
  localparam int          RS_MISC      = 4;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk        = 1'b0;
  logic         ring_clk        = 1'b0;
  logic         core_rst_n      = 1'b1;
  logic         ring_rst_n      = 1'b1;

  logic         desc_valid      = 1'b0;
  logic [255:0] desc_data       = '0;
  wire          desc_ready;
  wire          rv_valid;
  wire  [35:0]  rv_data;
  logic         rv_ready        = 1'b0;

  wire          fetch_req_valid;
  wire  [36:0]  fetch_req_data;
  logic         fetch_req_ready = 1'b0;
  logic         fetch_ret_valid = 1'b0;
  logic [255:0] fetch_ret_data  = '0;

  wire          smp_valid;
  wire  [39:0]  smp_data;
  wire          smp_last;
  logic         smp_ready       = 1'b0;

  logic         ring_in_valid   = 1'b0;
  logic [47:0]  ring_in_data    = '0;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;

  logic         scan_en         = 1'b0;
  logic         test_mode       = 1'b0;
  logic [16:0]  scan_in         = '0;
  wire  [16:0]  scan_out;

  lovech_bpu dut (
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .rv_valid        (rv_valid),
    .rv_data         (rv_data),
    .rv_ready        (rv_ready),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_data  (fetch_req_data),
    .fetch_req_ready (fetch_req_ready),
    .fetch_ret_valid (fetch_ret_valid),
    .fetch_ret_data  (fetch_ret_data),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_last        (smp_last),
    .smp_ready       (smp_ready),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  test_name      = "workload";
  string  case_name      = "";
  string  then_case      = "";
  string  cases_run      = "";
  real    core_period    = 1.0;
  real    ring_phase     = 1.3;
  int     seed           = 1;

  int     desc_gap_pct   = 0;
  int     desc_gap_max   = 1;
  int     ret_latency    = 1;
  int     ret_jitter     = 0;
  int     ret_gap_pct    = 0;
  int     ret_gap_max    = 1;
  int     req_ready_pct  = 100;
  int     rv_ready_pct   = 100;
  int     smp_ready_pct  = 100;
  bit     print_figure   = 1'b0;
  bit     check_figure   = 1'b0;
  bit     early_rows     = 1'b0;

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0]  meta_mem [0:4];
  logic [255:0] desc_mem [0:MAX_DESC-1];
  logic [9:0]   pic_mem  [0:MAX_PIC-1];
  logic [36:0]  req_mem  [0:2*MAX_DESC-1];
  logic [35:0]  rv0_mem  [0:MAX_DESC-1];
  logic [35:0]  rv1_mem  [0:MAX_DESC-1];
  logic [39:0]  smp0_mem [0:64*MAX_DESC-1];
  logic [39:0]  smp1_mem [0:64*MAX_DESC-1];

  int n_desc   = 0;
  int pic_w    = 0;
  int pic_h    = 0;
  int pic_r    = 0;
  bit pic_wrap = 1'b0;

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  logic [31:0] rand_state [5] = '{32'h1, 32'h2, 32'h3, 32'h4, 32'h5};

  function automatic logic [31:0] draw(input int stream);
    logic [31:0] s;
    s = rand_state[stream];
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    rand_state[stream] = s;
    return s;
  endfunction

  function automatic bit chance(input int stream, input int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    return (draw(stream) % 100) < percent;
  endfunction

  function automatic logic [255:0] junk256(input int stream);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = draw(stream);
    return value;
  endfunction

  // ==========================================================================
  // Testbench state
  // ==========================================================================

  // Stream positions count accepted descriptors. The driver offers stream
  // indices, which wrap around the case, so a descriptor can be sent more
  // than once.
  int      stream_ci   [0:MAX_STREAM-1];
  int      stream_ix   [0:MAX_STREAM-1];
  realtime t_acc       [0:MAX_STREAM-1];
  realtime t_req0      [0:MAX_STREAM-1];
  int      chosen      [0:MAX_STREAM-1];
  int      last_cycle  [0:MAX_STREAM-1];
  realtime last_time   [0:MAX_STREAM-1];

  // core domain
  int      ccyc           = 0;
  int      core_up_edges  = 0;
  int      core_down_edges = 0;
  bit      core_check_on  = 1'b0;
  int      acc_count      = 0;
  int      last_acc_cycle = 0;
  int      req_next       = 0;
  int      rv_next        = 0;
  int      smp_beat       = 0;
  int      comp_next      = 0;
  int      blocks_done    = 0;
  int      total_blocks   = 0;
  int      epoch_first    = 0;
  int      core_resets    = 0;
  realtime reset_start [0:MAX_RESETS-1];
  realtime reset_end   [0:MAX_RESETS-1];
  int      first_count    = -1;
  int      first_request_up = -1;
  int      first_return_up  = -1;

  // descriptor driver
  bit      desc_enable    = 1'b0;
  bit      desc_taken     = 1'b0;
  bit      desc_reload    = 1'b0;
  int      next_ix        = 0;
  int      offer_ix       = 0;
  int      desc_stop      = 0;
  int      desc_gap       = 0;

  // ready drivers
  bit      req_hold_low   = 1'b0;
  bit      rv_hold_low    = 1'b0;
  bit      smp_hold_low   = 1'b0;

  // reference cache
  logic [36:0] cq_req   [0:31];
  int          cq_ready [0:31];
  int          cq_head       = 0;
  int          cq_count      = 0;
  int          cache_pushed  = 0;
  int          windows_done  = 0;
  int          windows_begun = 0;
  bit          win_active    = 1'b0;
  int          win_list      = 0;
  int          win_x         = 0;
  int          win_y         = 0;
  int          win_ref       = 0;
  int          win_beat      = 0;
  int          win_index     = 0;
  int          ret_gap       = 0;
  bit          ret_last      = 1'b0;
  bit          ret_bad       = 1'b0;
  bit          ret_garbage   = 1'b0;
  int          n_corrupt     = 0;
  int          corrupt_win  [0:MAX_CORRUPT-1];
  int          corrupt_beat [0:MAX_CORRUPT-1];
  bit          corrupt_seg  [0:MAX_CORRUPT-1];
  int          corrupt_taken = 0;

  // register histories seen by the ring copies
  realtime     hist_time  [0:1][0:MAX_EVENTS-1];
  logic [31:0] hist_value [0:1][0:MAX_EVENTS-1];
  int          hist_count [0:1] = '{0, 0};

  // CTRL epochs: the value that the core copy may hold from ep_start on and
  // holds for certain from ep_settle on
  int          ep_value  [0:MAX_EPOCHS-1];
  realtime     ep_start  [0:MAX_EPOCHS-1];
  realtime     ep_settle [0:MAX_EPOCHS-1];
  int          ep_count  = 0;
  int          ep_prev   = 0;

  // ring domain
  int          ring_up_edges    = 0;
  int          ring_down_edges  = 0;
  bit          ring_check_on    = 1'b0;
  int          ring_resets      = 0;
  int          ring_reset_epoch = 0;
  realtime     ring_release     = -NEVER;
  bit          ctrl_model       = 1'b1;
  bit          ring_fill        = 1'b0;
  int          ring_in_seq      = -1;
  int          ring_seq_next    = 0;
  logic [47:0] rq_flit [0:63];
  int          rq_seq  [0:63];
  int          rq_head  = 0;
  int          rq_count = 0;
  logic [47:0] resp_flit [0:RING_SLOTS-1];
  bit          resp_seen [0:RING_SLOTS-1];
  int          ring_flits      = 0;
  int          first_answer_up = -1;
  bit          bg_ring_on      = 1'b0;
  bit          run_done        = 1'b0;

  // expected ring output, captured one and two edges ago
  bit          exp_a_valid = 1'b0;
  logic [47:0] exp_a_flit  = '0;
  int          exp_a_kind  = 0;
  realtime     exp_a_time  = 0;
  int          exp_a_seq   = -1;
  int          exp_a_up    = 0;
  bit          exp_b_valid = 1'b0;
  logic [47:0] exp_b_flit  = '0;
  int          exp_b_kind  = 0;
  realtime     exp_b_time  = 0;
  int          exp_b_seq   = -1;
  int          exp_b_up    = 0;

  // ==========================================================================
  // Reset release
  // ==========================================================================

  // Edge after the core reset release at which the first descriptor can be
  // transferred. Test mode hands the reset inputs to the registers directly.
  function automatic int first_edge();
    return test_mode ? 2 : 4;
  endfunction

  // First ring_clk edge after the ring reset release whose flit is taken
  function automatic int ring_first_edge();
    return test_mode ? 1 : 3;
  endfunction

  // ==========================================================================
  // Case loading
  // ==========================================================================

  task automatic load_case();
    string dir;
    dir = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 5; i++) meta_mem[i] = 32'hFFFF_FFFF;
    $readmemh({dir, "meta.hex"}, meta_mem);
    n_desc   = meta_mem[0];
    pic_w    = meta_mem[1];
    pic_h    = meta_mem[2];
    pic_r    = meta_mem[3];
    pic_wrap = meta_mem[4][0];
    if (n_desc <= 0 || pic_w <= 0 || pic_h <= 0 || pic_r <= 0 || meta_mem[4] > 1) begin
      fail($sformatf("case %s: meta.hex missing, short or out of range", case_name));
      $display("BENCH FAIL");
      $finish;
    end
    if (n_desc > MAX_DESC || pic_w * pic_h * pic_r > MAX_PIC) begin
      fail($sformatf("case %s: %0d descriptors and %0dx%0dx%0d samples exceed the testbench arrays",
                     case_name, n_desc, pic_r, pic_h, pic_w));
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({dir, "desc.hex"}, desc_mem);
    $readmemh({dir, "pic.hex"},  pic_mem);
    $readmemh({dir, "req.hex"},  req_mem);
    $readmemh({dir, "rv0.hex"},  rv0_mem);
    $readmemh({dir, "rv1.hex"},  rv1_mem);
    $readmemh({dir, "smp0.hex"}, smp0_mem);
    $readmemh({dir, "smp1.hex"}, smp1_mem);
    cases_run = (cases_run == "") ? case_name : {cases_run, " and ", case_name};
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic configure();
    int    hash;
    string default_case;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));

    hash = seed;
    for (int i = 0; i < test_name.len(); i++) hash = hash * 31 + int'(test_name[i]);
    for (int i = 0; i < 5; i++) rand_state[i] = 32'h9E37_79B9 * (i + 1) ^ hash | 32'h1;
    ring_phase = 0.6 + real'(draw(RS_MISC) % 4300) / 1000.0;

    default_case = "workload";
    case (test_name)
      "workload": begin
        desc_gap_pct = 10; desc_gap_max = 3;
        ret_latency  = 40; ret_gap_pct  = 5; ret_gap_max = 2;
        print_figure = 1'b1;
      end
      "zero_gap": begin
        ret_latency  = 1;
        print_figure = 1'b1; check_figure = 1'b1;
      end
      "long_latency": begin
        ret_latency  = 150;
        print_figure = 1'b1; check_figure = 1'b1;
      end
      "backpressure": begin
        desc_gap_pct  = 30; desc_gap_max = 8;
        ret_latency   = 20; ret_jitter   = 40; ret_gap_pct = 20; ret_gap_max = 4;
        req_ready_pct = 60; rv_ready_pct = 40; smp_ready_pct = 60;
      end
      "core_reset", "ring_reset", "tags": begin
        desc_gap_pct = 10; desc_gap_max = 3;
        ret_latency  = 30; ret_gap_pct  = 5; ret_gap_max = 2;
      end
      "ctrl": begin
        default_case = "ctrl";
        desc_gap_pct = 20; desc_gap_max = 4;
        ret_latency  = 25; ret_gap_pct  = 5; ret_gap_max = 3;
      end
      "full_queue": begin
        default_case = "queue";
        ret_latency  = 40;
      end
      "extremes": begin
        default_case  = "extremes";
        desc_gap_pct  = 20; desc_gap_max = 5;
        ret_latency   = 60; ret_jitter   = 20; ret_gap_pct = 10; ret_gap_max = 3;
        req_ready_pct = 80; rv_ready_pct = 80; smp_ready_pct = 80;
      end
      "phases": begin
        default_case = "phases";
        desc_gap_pct = 5; desc_gap_max = 2;
        ret_latency  = 10;
      end
      "ties": begin
        default_case  = "ties";
        desc_gap_pct  = 10; desc_gap_max = 3;
        ret_latency   = 40; ret_gap_pct  = 5; ret_gap_max = 2;
        smp_ready_pct = 90;
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    if (!$value$plusargs("case=%s", case_name)) case_name = default_case;
    void'($value$plusargs("then=%s", then_case));
    void'($value$plusargs("latency=%d", ret_latency));
    if (ret_latency < 1) ret_latency = 1;
    early_rows = $test$plusargs("early_rows");
    if (early_rows && test_name != "core_reset") begin
      fail($sformatf("+early_rows follows test core_reset only, not '%s'", test_name));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ==========================================================================
  // Picture access and return beats
  // ==========================================================================

  // Padding outside the picture, by clamping or, where the case asks for
  // it, by wrapping around
  function automatic logic [9:0] sample_at(input int ref_sel, input int x, input int y);
    int xc, yc;
    if (pic_wrap) begin
      xc = ((x % pic_w) + pic_w) % pic_w;
      yc = ((y % pic_h) + pic_h) % pic_h;
    end else begin
      xc = (x < 0) ? 0 : (x >= pic_w) ? pic_w - 1 : x;
      yc = (y < 0) ? 0 : (y >= pic_h) ? pic_h - 1 : y;
    end
    return pic_mem[(ref_sel * pic_h + yc) * pic_w + xc];
  endfunction

  function automatic logic [255:0] make_beat(input int list, input int row, input int seg);
    logic [255:0] beat;
    logic [31:0]  noise;
    int           column;
    for (int i = 0; i < 25; i++) begin
      column = 25 * seg + i;
      noise  = draw(RS_RET);
      if ((list == 0 && i < 23) || (list == 1 && (seg == 0 || i < 2)))
        beat[10*i +: 10] = sample_at(win_ref, win_x + column, win_y + row);
      else
        beat[10*i +: 10] = noise[9:0];
    end
    noise = draw(RS_RET);
    beat[254:250] = row[4:0];
    // the segment bit of a list 0 beat is ignored, so it is left random
    beat[255] = (list == 1) ? seg[0] : noise[0];
    return beat;
  endfunction

  // ==========================================================================
  // Register histories
  // ==========================================================================

  task automatic add_history(input int which, input logic [31:0] value);
    if (hist_count[which] < MAX_EVENTS) begin
      hist_time[which][hist_count[which]]  = $realtime;
      hist_value[which][hist_count[which]] = value;
      hist_count[which]++;
    end
  endtask

  // A ring copy may show any core value of the last follow time. During a
  // core reset and one follow time after it, it may still show the values
  // that it had before the reset. After a ring reset it may read 0 for one
  // follow time.
  function automatic bit history_ok(input int which, input logic [31:0] value, input realtime t);
    realtime     low;
    logic [31:0] base;
    bit          ok;
    low = t - FOLLOW_NS;
    for (int i = 0; i < core_resets && i < MAX_RESETS; i++)
      if (reset_start[i] <= t && t <= reset_end[i] + FOLLOW_NS && reset_start[i] - FOLLOW_NS < low)
        low = reset_start[i] - FOLLOW_NS;
    base = '0;
    ok   = 1'b0;
    for (int i = 0; i < hist_count[which]; i++) begin
      if (hist_time[which][i] <= low)
        base = hist_value[which][i];
      else if (hist_time[which][i] <= t && hist_value[which][i] == value)
        ok = 1'b1;
    end
    if (base == value) ok = 1'b1;
    if (value == 0 && t <= ring_release + FOLLOW_NS) ok = 1'b1;
    return ok;
  endfunction

  // ==========================================================================
  // CTRL epochs
  // ==========================================================================

  task automatic add_epoch(input bit value, input realtime start, input realtime settle);
    if (ep_count < MAX_EPOCHS) begin
      ep_value[ep_count]  = int'(value);
      ep_start[ep_count]  = start;
      ep_settle[ep_count] = settle;
      ep_count++;
    end else begin
      fail("testbench: too many CTRL changes");
    end
  endtask

  // The core samples CTRL when it takes a descriptor from the queue, which
  // lies between the descriptor's transfer and its list 0 request.
  function automatic bit epoch_possible(input int j, input int pos);
    realtime take_first, take_last, end_time;
    take_first = t_acc[pos];
    take_last  = (t_req0[pos] < NEVER) ? t_req0[pos] : $realtime;
    end_time   = (j + 1 < ep_count) ? ep_settle[j + 1] : NEVER;
    return ep_start[j] <= take_last && end_time >= take_first;
  endfunction

  function automatic logic [1:0] allowed_mask(input int pos);
    logic [1:0] mask;
    mask = 2'b00;
    for (int j = 0; j < ep_count; j++)
      if (epoch_possible(j, pos)) mask[ep_value[j]] = 1'b1;
    return mask;
  endfunction

  // Blocks must switch CTRL values in descriptor order: the epochs that
  // they used never go back.
  task automatic order_check(input int pos);
    bit found;
    if (chosen[pos] < 0) return;
    found = 1'b0;
    for (int j = ep_prev; j < ep_count && !found; j++) begin
      if (epoch_possible(j, pos) && ep_value[j] == chosen[pos]) begin
        ep_prev = j;
        found   = 1'b1;
      end
    end
    if (!found)
      fail($sformatf("block %0d (descriptor %0d) used CTRL %0d after a later CTRL value had been used",
                     pos, stream_ci[pos], chosen[pos]));
  endtask

  // ==========================================================================
  // Output comparison
  // ==========================================================================

  task automatic observe(input int pos, input bit is_rv, input int beat, input logic [39:0] seen);
    int          ci;
    logic [39:0] e0, e1;
    logic [1:0]  mask;
    bit          ok0, ok1;
    string       what;
    ci   = stream_ci[pos];
    e0   = is_rv ? {4'b0, rv0_mem[ci]} : smp0_mem[64 * ci + beat];
    e1   = is_rv ? {4'b0, rv1_mem[ci]} : smp1_mem[64 * ci + beat];
    mask = allowed_mask(pos);
    ok0  = mask[0] && chosen[pos] != 1 && seen == e0;
    ok1  = mask[1] && chosen[pos] != 0 && seen == e1;
    what = is_rv ? $sformatf("rv_data of block %0d (descriptor %0d)", pos, ci)
                 : $sformatf("smp_data of block %0d (descriptor %0d) beat %0d", pos, ci, beat);
    if (!ok0 && !ok1) begin
      if (chosen[pos] == 1 || mask == 2'b10)
        fail($sformatf("%s: seen %h, expected %h (CTRL 1)", what, seen, e1));
      else if (chosen[pos] == 0 || mask == 2'b01)
        fail($sformatf("%s: seen %h, expected %h (CTRL 0)", what, seen, e0));
      else
        fail($sformatf("%s: seen %h, expected %h (CTRL 1) or %h (CTRL 0)", what, seen, e1, e0));
    end else if (ok0 != ok1) begin
      chosen[pos] = ok1 ? 1 : 0;
    end
  endtask

  // ==========================================================================
  // Core domain monitor
  // ==========================================================================

  always @(posedge core_clk) begin : core_monitor
    int pos, list, beat;
    logic [36:0] expected;
    bit ungated;

    ccyc++;
    if (!core_rst_n) core_up_edges = 0;
    else if (core_up_edges < 1000) core_up_edges++;

    if (core_check_on) begin
      // Reset behaviour. In test mode the outputs are not gated, so they
      // fall with their registers at the first edge of the reset.
      ungated = test_mode && !core_rst_n && core_down_edges == 0;
      if ((!core_rst_n || core_up_edges <= first_edge() - 2) && !ungated) begin
        if (desc_ready || fetch_req_valid || smp_valid || rv_valid)
          fail($sformatf("core reset: desc_ready %b fetch_req_valid %b smp_valid %b rv_valid %b at edge %0d after release",
                         desc_ready, fetch_req_valid, smp_valid, rv_valid, core_up_edges));
      end
      if (core_rst_n && core_up_edges == first_edge() - 1 && desc_ready)
        fail($sformatf("core reset: desc_ready high before edge e%0d after release", first_edge() - 1));
      if (core_rst_n && core_up_edges == first_edge()) begin
        if (!desc_ready)
          fail($sformatf("core reset: desc_ready not high after edge e%0d after release", first_edge() - 1));
        first_count = acc_count;
      end

      if (core_rst_n) begin
        // descriptors
        if (desc_valid && desc_ready) begin
          if (acc_count >= MAX_STREAM) begin
            fail("testbench: stream arrays full");
          end else begin
            stream_ci[acc_count] = offer_ix % n_desc;
            stream_ix[acc_count] = offer_ix;
            t_acc[acc_count]     = $realtime;
            t_req0[acc_count]    = NEVER;
            chosen[acc_count]    = -1;
            acc_count++;
          end
          last_acc_cycle = ccyc;
          desc_taken     = 1'b1;
        end

        // fetch requests
        if (fetch_req_valid && fetch_req_ready) begin
          if (first_request_up < 0) first_request_up = core_up_edges;
          pos  = req_next / 2;
          list = req_next % 2;
          if (pos >= acc_count) begin
            fail($sformatf("fetch request %h for block %0d, whose descriptor has not been accepted",
                           fetch_req_data, pos));
          end else begin
            expected = req_mem[2 * stream_ci[pos] + list];
            if (fetch_req_data !== expected)
              fail($sformatf("fetch_req_data of block %0d (descriptor %0d) list %0d: seen %h, expected %h",
                             pos, stream_ci[pos], list, fetch_req_data, expected));
            if (list == 0) t_req0[pos] = $realtime;
          end
          req_next++;
          if (cq_count < 32) begin
            cq_req[(cq_head + cq_count) % 32]   = fetch_req_data;
            cq_ready[(cq_head + cq_count) % 32] = ccyc + ret_latency
                                                  + ((ret_jitter > 0) ? int'(draw(RS_MISC) % (ret_jitter + 1)) : 0);
            cq_count++;
          end
          cache_pushed++;
          if (cache_pushed - windows_done > 8)
            fail($sformatf("%0d windows outstanding, more than eight", cache_pushed - windows_done));
        end

        // return beats taken
        if (fetch_ret_valid) begin
          if (first_return_up < 0) first_return_up = core_up_edges;
          if (ret_last) windows_done++;
          if (ret_bad) begin
            corrupt_taken++;
            add_history(HIST_STATUS, 32'd1);
          end
        end

        // refined vectors
        if (rv_valid && rv_ready) begin
          if (rv_next >= acc_count)
            fail($sformatf("rv_data %h for block %0d, whose descriptor has not been accepted", rv_data, rv_next));
          else
            observe(rv_next, 1'b1, 0, {4'b0, rv_data});
          rv_next++;
        end

        // sample beats
        if (smp_valid && smp_ready) begin
          pos  = smp_beat / 64;
          beat = smp_beat % 64;
          if (pos >= acc_count) begin
            fail($sformatf("smp_data %h for block %0d, whose descriptor has not been accepted", smp_data, pos));
          end else begin
            observe(pos, 1'b0, beat, smp_data);
            if (smp_last !== (beat == 63))
              fail($sformatf("smp_last %b on beat %0d of block %0d", smp_last, beat, pos));
          end
          smp_beat++;
          if (beat == 63) begin
            blocks_done++;
            total_blocks++;
            add_history(HIST_BLOCKS, blocks_done);
            if (pos < MAX_STREAM) begin
              last_cycle[pos] = ccyc;
              last_time[pos]  = $realtime;
            end
          end
        end

        while (comp_next < rv_next && comp_next < smp_beat / 64) begin
          order_check(comp_next);
          comp_next++;
        end
      end
    end

    if (!core_rst_n && core_down_edges < 1000) core_down_edges++;
  end

  // ==========================================================================
  // Core domain drivers
  // ==========================================================================

  always @(negedge core_clk) begin : core_driver
    logic [31:0] noise;

    // descriptors
    if (desc_taken) begin
      desc_taken = 1'b0;
      desc_valid = 1'b0;
      next_ix    = offer_ix + 1;
      desc_gap   = chance(RS_DESC, desc_gap_pct) ? 1 + int'(draw(RS_DESC) % desc_gap_max) : 0;
    end
    if (desc_reload) begin
      desc_reload = 1'b0;
      desc_valid  = 1'b0;
      desc_gap    = 0;
    end
    if (!desc_valid) begin
      desc_data = junk256(RS_DESC);
      if (desc_enable && next_ix < desc_stop) begin
        if (desc_gap > 0) begin
          desc_gap--;
        end else begin
          desc_valid = 1'b1;
          offer_ix   = next_ix;
          desc_data  = desc_mem[next_ix % n_desc];
        end
      end
    end

    // ready inputs, all high during a core reset unless held
    fetch_req_ready = req_hold_low ? 1'b0 : !core_rst_n ? 1'b1 : chance(RS_READY, req_ready_pct);
    rv_ready        = rv_hold_low  ? 1'b0 : !core_rst_n ? 1'b1 : chance(RS_READY, rv_ready_pct);
    smp_ready       = smp_hold_low ? 1'b0 : !core_rst_n ? 1'b1 : chance(RS_READY, smp_ready_pct);

    // reference cache returns
    fetch_ret_valid = 1'b0;
    fetch_ret_data  = junk256(RS_RET);
    ret_last        = 1'b0;
    ret_bad         = 1'b0;
    if (!core_rst_n) begin
      if (ret_garbage) fetch_ret_valid = chance(RS_RET, 50);
    end else begin
      if (!win_active && cq_count > 0 && ccyc + 1 >= cq_ready[cq_head]) begin
        win_active = 1'b1;
        win_list   = int'(cq_req[cq_head][36]);
        win_x      = int'($signed(cq_req[cq_head][15:0]));
        win_y      = int'($signed(cq_req[cq_head][31:16]));
        win_ref    = int'(cq_req[cq_head][35:32]) % pic_r;
        win_beat   = 0;
        win_index  = windows_begun;
        windows_begun++;
        cq_head    = (cq_head + 1) % 32;
        cq_count--;
      end
      if (win_active) begin
        if (ret_gap > 0) begin
          ret_gap--;
        end else begin
          fetch_ret_valid = 1'b1;
          if (win_list == 0)
            fetch_ret_data = make_beat(0, win_beat, 0);
          else
            fetch_ret_data = make_beat(1, win_beat / 2, win_beat % 2);
          for (int i = 0; i < n_corrupt; i++) begin
            if (corrupt_win[i] == win_index && corrupt_beat[i] == win_beat) begin
              ret_bad = 1'b1;
              if (corrupt_seg[i]) fetch_ret_data[255] = ~fetch_ret_data[255];
              else fetch_ret_data[254:250] = fetch_ret_data[254:250] ^ 5'b01000;
            end
          end
          win_beat++;
          if (win_beat == ((win_list == 0) ? 23 : 54)) begin
            win_active = 1'b0;
            ret_last   = 1'b1;
          end
          ret_gap = chance(RS_RET, ret_gap_pct) ? 1 + int'(draw(RS_RET) % ret_gap_max) : 0;
        end
      end
    end

    // scan inputs are ignored in functional use
    noise   = draw(RS_MISC);
    scan_in = noise[16:0];
  end

  // ==========================================================================
  // Core reset bookkeeping
  // ==========================================================================

  always @(negedge core_rst_n) begin : core_reset_entry
    core_check_on = 1'b1;
    if (core_resets < MAX_RESETS) begin
      reset_start[core_resets] = $realtime;
      reset_end[core_resets]   = NEVER;
    end
    core_resets++;

    // everything in flight is lost, and the cache restarts with the block
    req_next      = 2 * acc_count;
    rv_next       = acc_count;
    smp_beat      = 64 * acc_count;
    comp_next     = acc_count;
    epoch_first   = acc_count;
    cq_head       = 0;
    cq_count      = 0;
    win_active    = 1'b0;
    ret_gap       = 0;
    cache_pushed  = 0;
    windows_done  = 0;
    blocks_done   = 0;
    corrupt_taken = 0;
    add_history(HIST_BLOCKS, 32'd0);
    add_history(HIST_STATUS, 32'd0);
    first_request_up = -1;
    first_return_up  = -1;

    core_down_edges = 0;
    #0.001;
    if (!test_mode && (desc_ready || fetch_req_valid || smp_valid || rv_valid))
      fail($sformatf("core reset: desc_ready %b fetch_req_valid %b smp_valid %b rv_valid %b not low at once",
                     desc_ready, fetch_req_valid, smp_valid, rv_valid));
  end

  always @(posedge core_rst_n) begin : core_reset_exit
    if (core_resets > 0 && core_resets <= MAX_RESETS) reset_end[core_resets - 1] = $realtime;
  end

  // ==========================================================================
  // Ring monitor
  // ==========================================================================

  always @(posedge ring_clk) begin : ring_monitor
    logic [47:0] flit, expected;
    logic [7:0]  address;
    int          kind;
    bit          ok;
    bit          settling;

    if (!ring_rst_n) ring_up_edges = 0;
    else if (ring_up_edges < 1000) ring_up_edges++;

    if (ring_check_on) begin
      // The port register clears at the first edge of a ring reset. A flit
      // on the port when the reset falls is delivered, and before the
      // first reset edge the register may hold anything.
      settling = !ring_rst_n && ring_down_edges == 0;
      if (!ring_rst_n && !settling && ring_out_valid)
        fail("ring reset: ring_out_valid high after the first edge of the reset");

      // a flit captured at edge t leaves from edge t+1
      if (ring_out_valid !== exp_b_valid && !(settling && !exp_b_valid)) begin
        fail($sformatf("ring_out_valid %b, expected %b (%s)", ring_out_valid, exp_b_valid,
                       exp_b_valid ? $sformatf("flit %h taken two edges earlier", exp_b_flit)
                                   : "no flit taken two edges earlier"));
      end else if (exp_b_valid) begin
        ring_flits++;
        if (exp_b_kind == 0) begin
          ok = ring_out_data === exp_b_flit;
        end else begin
          ok = ring_out_data[47:32] === exp_b_flit[47:32]
               && (exp_b_kind == 1 || ring_out_data[31:1] == 0)
               && history_ok(exp_b_kind == 1 ? HIST_BLOCKS : HIST_STATUS, ring_out_data[31:0], exp_b_time);
        end
        if (!ok)
          fail($sformatf("ring_out_data %h, expected %h%s", ring_out_data, exp_b_flit,
                         exp_b_kind == 1 ? " or an older BLOCKS value of the follow time"
                         : exp_b_kind == 2 ? " or an older STATUS value of the follow time" : ""));
        if (exp_b_seq >= 0) begin
          resp_flit[exp_b_seq % RING_SLOTS] = ring_out_data;
          resp_seen[exp_b_seq % RING_SLOTS] = 1'b1;
        end
        if (first_answer_up < 0) first_answer_up = exp_b_up;
      end
    end

    if (!ring_rst_n && ring_down_edges < 1000) ring_down_edges++;

    exp_b_valid = exp_a_valid;
    exp_b_flit  = exp_a_flit;
    exp_b_kind  = exp_a_kind;
    exp_b_time  = exp_a_time;
    exp_b_seq   = exp_a_seq;
    exp_b_up    = exp_a_up;
    exp_a_valid = 1'b0;
    exp_a_seq   = -1;

    if (ring_in_valid && ring_rst_n && ring_up_edges >= ring_first_edge()) begin
      flit     = ring_in_data;
      expected = flit;
      kind     = 0;
      if (!flit[47] && flit[45:40] != 0) begin
        expected[45:40] = flit[45:40] - 6'd1;
      end else if (!flit[47]) begin
        expected[47] = 1'b1;
        address      = flit[39:32];
        case (address)
          ADDR_ID: expected[31:0] = ID_VALUE;
          ADDR_CTRL: begin
            if (flit[46]) begin
              ctrl_model = flit[0];
              add_epoch(flit[0], $realtime, $realtime + FOLLOW_NS);
            end
            expected[31:0] = {31'b0, ctrl_model};
          end
          ADDR_STATUS: begin
            kind = 2;
            expected[31:0] = hist_value[HIST_STATUS][hist_count[HIST_STATUS] - 1];
          end
          ADDR_BLOCKS: begin
            kind = 1;
            expected[31:0] = hist_value[HIST_BLOCKS][hist_count[HIST_BLOCKS] - 1];
          end
          default: expected[31:0] = '0;
        endcase
      end
      exp_a_valid = 1'b1;
      exp_a_flit  = expected;
      exp_a_kind  = kind;
      exp_a_time  = $realtime;
      exp_a_seq   = ring_in_seq;
      exp_a_up    = ring_up_edges;
    end
  end

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  function automatic logic [47:0] make_flit(input bit response, input bit write, input int hop,
                                            input logic [7:0] address, input logic [31:0] data);
    logic [5:0] hop_field;
    hop_field = hop[5:0];
    return {response, write, hop_field, address, data};
  endfunction

  always @(negedge ring_clk) begin : ring_driver
    logic [31:0] high, low;
    logic [47:0] noise;
    high          = draw(RS_RING);
    low           = draw(RS_RING);
    noise         = {high[15:0], low};
    ring_in_valid = 1'b0;
    ring_in_data  = noise;
    ring_in_seq   = -1;
    if (rq_count > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data  = rq_flit[rq_head];
      ring_in_seq   = rq_seq[rq_head];
      rq_head       = (rq_head + 1) % 64;
      rq_count--;
    end else if (ring_fill) begin
      // CTRL writes of 0 on every edge that must drop them, ID reads after
      ring_in_valid = 1'b1;
      if (!ring_rst_n || ring_up_edges < ring_first_edge() - 1)
        ring_in_data = make_flit(1'b0, 1'b1, 0, ADDR_CTRL, 32'h0);
      else
        ring_in_data = make_flit(1'b0, 1'b0, 0, ADDR_ID, noise[31:0]);
    end
  end

  // ==========================================================================
  // Ring reset bookkeeping
  // ==========================================================================

  always @(negedge ring_rst_n) begin : ring_reset_entry
    // the flit on ring_out still leaves, the one captured behind it is lost
    ring_check_on    = 1'b1;
    ring_resets++;
    exp_a_valid      = 1'b0;
    ring_up_edges    = 0;
    ring_down_edges  = 0;
    ctrl_model       = 1'b1;
    add_epoch(1'b1, $realtime, NEVER);
    ring_reset_epoch = ep_count - 1;
  end

  always @(posedge ring_rst_n) begin : ring_reset_exit
    ring_release                = $realtime;
    ep_settle[ring_reset_epoch] = $realtime + FOLLOW_NS;
    first_answer_up             = -1;
  end

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic stream(input int first, input int stop);
    next_ix     = first;
    desc_stop   = stop;
    desc_enable = 1'b1;
  endtask

  function automatic bit drained();
    return !desc_valid && next_ix >= desc_stop && req_next == 2 * acc_count
           && rv_next == acc_count && smp_beat == 64 * acc_count
           && !win_active && cq_count == 0;
  endfunction

  task automatic wait_drained(input string where);
    int waited;
    waited = 0;
    while (!drained() && waited < 200 * MAX_STREAM) begin
      @(negedge core_clk);
      waited++;
    end
    if (!drained())
      fail($sformatf("%s: outputs missing: %0d descriptors accepted (%0d of %0d offered), %0d requests, %0d vectors, %0d beats",
                     where, acc_count - epoch_first, next_ix, desc_stop,
                     req_next - 2 * epoch_first, rv_next - epoch_first, smp_beat - 64 * epoch_first));
  endtask

  task automatic wait_blocks(input int count, input string where);
    int waited;
    waited = 0;
    while (blocks_done < count && waited < 400 * MAX_DESC) begin
      @(negedge core_clk);
      waited++;
    end
    if (blocks_done < count)
      fail($sformatf("%s: %0d blocks completed, waiting for %0d", where, blocks_done, count));
  endtask

  task automatic ring_access(input logic [47:0] flit, output logic [47:0] answer);
    int seq, waited, resets;
    resets = ring_resets;
    seq    = ring_seq_next;
    ring_seq_next++;
    resp_seen[seq % RING_SLOTS] = 1'b0;
    rq_flit[(rq_head + rq_count) % 64] = flit;
    rq_seq[(rq_head + rq_count) % 64]  = seq;
    rq_count++;
    waited = 0;
    while (!resp_seen[seq % RING_SLOTS] && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    answer = resp_flit[seq % RING_SLOTS];
    if (!resp_seen[seq % RING_SLOTS] && ring_resets == resets)
      fail($sformatf("ring: no flit left the node for %h", flit));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [47:0] answer;
    ring_access(make_flit(1'b0, 1'b0, 0, address, draw(RS_RING)), answer);
    data = answer[31:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [47:0] answer;
    ring_access(make_flit(1'b0, 1'b1, 0, address, data), answer);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] value, input string where);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", where, address, data, value));
  endtask

  task automatic ring_background();
    logic [31:0] data;
    while (!run_done) begin
      wait_ring(15 + int'(draw(RS_RING) % 30));
      if (bg_ring_on && !run_done) begin
        ring_read(ADDR_BLOCKS, data);
        ring_read(ADDR_STATUS, data);
      end
    end
  endtask

  // first stream index from ix on whose CTRL settings give different vectors
  function automatic int telling_index(input int ix);
    for (int i = ix; i < desc_stop; i++)
      if (rv0_mem[i % n_desc] != rv1_mem[i % n_desc]) return i;
    return -1;
  endfunction

  function automatic int first_unfinished();
    int pos;
    pos = smp_beat / 64;
    if (rv_next < pos) pos = rv_next;
    return (pos < acc_count) ? stream_ix[pos] : next_ix;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic initial_reset();
    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_core(20);
    wait_ring(3);
    @(posedge ring_clk);
    #(0.45 * RING_PERIOD);
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #(0.4 * core_period);
    core_rst_n = 1'b1;
    wait_core(6);
    if (first_count < 0) fail("core reset: release not seen by the monitor");
    // the ring drops flits until edge e3 after its release
    while (ring_up_edges < 3) @(negedge ring_clk);
  endtask

  // Called at a falling edge of core_clk, so that the handshakes seen there
  // are still pending. Asserts the core reset mid-cycle, restarts the
  // descriptor stream at restart_ix and checks that it is taken at edge e4
  // after the release, or at e2 in test mode.
  task automatic pulse_core_reset(input int restart_ix, input bit keep_smp_low, input int hold_cycles);
    logic [31:0] data;
    int          accepted;

    #(0.2 * core_period);
    core_rst_n   = 1'b0;
    req_hold_low = 1'b0;
    rv_hold_low  = 1'b0;
    if (!keep_smp_low) smp_hold_low = 1'b0;
    ret_garbage  = 1'b1;
    wait_core(3);
    next_ix      = restart_ix;
    desc_reload  = 1'b1;
    desc_enable  = 1'b1;

    // the ring keeps running
    ring_expect(ADDR_ID, ID_VALUE, "ring during core reset");
    ring_read(ADDR_BLOCKS, data);
    ring_read(ADDR_STATUS, data);
    wait_core(hold_cycles);
    ret_garbage = 1'b0;

    @(posedge core_clk);
    #(0.4 * core_period);
    if (!desc_valid) fail("testbench: no descriptor offered at the core reset release");
    accepted    = acc_count;
    first_count = -1;
    core_rst_n  = 1'b1;
    repeat (first_edge()) @(posedge core_clk);
    #0.001;
    if (acc_count != accepted + 1 || first_count != accepted)
      fail($sformatf("core reset: first descriptor not transferred at edge e%0d (accepted %0d)",
                     first_edge(), acc_count - accepted));
  endtask

  // Asserts the ring reset mid-cycle while a flit is on ring_out, which the
  // monitor expects to be delivered, with flits on every edge, and checks
  // which flit is answered first after release.
  task automatic pulse_ring_reset(input string where);
    int waited;
    bg_ring_on = 1'b0;
    wait_ring(12);
    ring_fill = 1'b1;
    waited = 0;
    do begin
      @(negedge ring_clk);
      waited++;
    end while (!ring_out_valid && waited < 20);
    if (!ring_out_valid) fail($sformatf("%s: no flit on ring_out to reset in the middle of", where));
    #(0.2 * RING_PERIOD);
    ring_rst_n = 1'b0;
    wait_ring(6);
    @(posedge ring_clk);
    #(0.3 * RING_PERIOD);
    ring_rst_n = 1'b1;
    wait_ring(8);
    ring_fill = 1'b0;
    if (first_answer_up != ring_first_edge())
      fail($sformatf("%s: first flit answered was captured at edge e%0d after release, expected e%0d",
                     where, first_answer_up, ring_first_edge()));
    else
      $display("%s: first flit answered after release was captured at edge e%0d", where, first_answer_up);
    wait_ring(4);
    ring_expect(ADDR_CTRL, 32'h1, {where, ": CTRL after ring reset"});
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_plain();
    bg_ring_on = 1'b1;
    stream(0, n_desc);
    wait_drained("end of stream");

    // second case, once every output of the first has been checked
    if (then_case != "") begin
      case_name = then_case;
      load_case();
      $display("then case %s: %0d descriptors", case_name, n_desc);
      stream(0, n_desc);
      wait_drained({"end of stream of case ", case_name});
    end
  endtask

  task automatic run_tags();
    int windows;
    windows = 2 * n_desc;
    n_corrupt = 0;
    // even windows are list 0, odd windows list 1
    corrupt_win[0] = 4;  corrupt_beat[0] = 7;  corrupt_seg[0] = 1'b0;
    corrupt_win[1] = 7;  corrupt_beat[1] = 9;  corrupt_seg[1] = 1'b1;
    corrupt_win[2] = 11; corrupt_beat[2] = 30; corrupt_seg[2] = 1'b0;
    corrupt_win[3] = 16; corrupt_beat[3] = 22; corrupt_seg[3] = 1'b0;
    corrupt_win[4] = 21; corrupt_beat[4] = 53; corrupt_seg[4] = 1'b1;
    corrupt_win[5] = 25; corrupt_beat[5] = 0;  corrupt_seg[5] = 1'b0;
    for (int i = 0; i < 6; i++) if (corrupt_win[i] < windows) n_corrupt = i + 1;

    ring_expect(ADDR_STATUS, 32'h0, "STATUS before bad tags");
    bg_ring_on = 1'b1;
    stream(0, n_desc);
    wait_until_corrupted(1);
    wait_ring(FOLLOW + 4);
    ring_expect(ADDR_STATUS, 32'h1, "STATUS after the first bad tag");
    wait_until_corrupted(n_corrupt);
    wait_drained("end of stream");
    wait_ring(FOLLOW + 4);
    ring_expect(ADDR_STATUS, 32'h1, "STATUS after all bad tags");
  endtask

  task automatic wait_until_corrupted(input int count);
    int waited;
    waited = 0;
    while (corrupt_taken < count && waited < 400 * MAX_DESC) begin
      @(negedge core_clk);
      waited++;
    end
    if (corrupt_taken < count) fail($sformatf("testbench: only %0d bad beats sent", corrupt_taken));
  endtask

  task automatic run_full_queue();
    int idle, waited, requested, held, quiet, beats;

    // sample port held low until every queue is full
    smp_hold_low = 1'b1;
    stream(0, QUEUE_STREAM);
    idle   = 0;
    waited = 0;
    while (idle < 400 && waited < 20000) begin
      @(negedge core_clk);
      waited++;
      idle = (desc_valid && ccyc - last_acc_cycle > 1) ? idle + 1 : 0;
    end
    requested = (req_next + 1) / 2;
    held      = acc_count - requested;
    $display("full queue: %0d descriptors accepted, %0d requested, %0d held", acc_count, requested, held);
    if (idle < 400)
      fail("full queue: desc_ready never stayed low with smp_ready held low");
    if (held < 64 || held > 68)
      fail($sformatf("full queue: desc_ready fell with %0d descriptors held beyond those requested, expected 64 and the registers in front of the fetch controller",
                     held));
    if (blocks_done != 0) fail("full queue: a block completed with smp_ready low");
    smp_hold_low = 1'b0;

    // Vector port held low. The port register and the two queue entries
    // hold a vector each, and only blocks with a vector are completed.
    bg_ring_on = 1'b1;
    wait_blocks(n_desc, "before rv_ready is held low");
    rv_hold_low = 1'b1;
    quiet  = 0;
    waited = 0;
    beats  = smp_beat;
    while (quiet < 600 && waited < 6000) begin
      @(negedge core_clk);
      waited++;
      quiet = (smp_beat == beats) ? quiet + 1 : 0;
      beats = smp_beat;
    end
    $display("full vector queue: %0d beats after the %0d blocks whose vectors were taken", smp_beat - 64 * rv_next, rv_next);
    if (quiet < 600)
      fail("full vector queue: sample beats did not stop with rv_ready held low");
    else if (smp_beat != 64 * (rv_next + RV_HELD))
      fail($sformatf("full vector queue: %0d beats completed beyond the blocks whose vectors were taken, expected %0d",
                     smp_beat - 64 * rv_next, 64 * RV_HELD));
    rv_hold_low = 1'b0;

    wait_drained("end of stream");
    if (blocks_done <= 512)
      fail($sformatf("full queue: %0d blocks completed, too few to carry BLOCKS past 512", blocks_done));
  endtask

  task automatic ring_flit_check(input logic [47:0] flit, input logic [47:0] expected, input string where);
    logic [47:0] answer;
    ring_access(flit, answer);
    if (answer !== expected)
      fail($sformatf("%s: flit %h left as %h, expected %h", where, flit, answer, expected));
  endtask

  task automatic run_ctrl();
    logic [31:0] data;
    int          quarter, part;

    // register map
    ring_expect(ADDR_ID,     ID_VALUE, "ID");
    ring_expect(ADDR_CTRL,   32'h1,    "CTRL after reset");
    ring_expect(ADDR_STATUS, 32'h0,    "STATUS after reset");
    ring_expect(ADDR_BLOCKS, 32'h0,    "BLOCKS after reset");
    ring_expect(8'h04, 32'h0, "unknown address");
    ring_expect(8'h3F, 32'h0, "unknown address");
    ring_expect(8'h80, 32'h0, "unknown address");
    ring_expect(8'hFF, 32'h0, "unknown address");
    ring_flit_check(make_flit(1'b0, 1'b1, 0, 8'h07, 32'hFFFF_FFFF),
                    make_flit(1'b1, 1'b1, 0, 8'h07, 32'h0), "write to an unknown address");
    ring_expect(8'h07, 32'h0, "unknown address after a write");
    ring_flit_check(make_flit(1'b0, 1'b1, 0, ADDR_ID, 32'h0),
                    make_flit(1'b1, 1'b1, 0, ADDR_ID, ID_VALUE), "write to ID");
    ring_flit_check(make_flit(1'b0, 1'b1, 0, ADDR_STATUS, 32'hFFFF_FFFF),
                    make_flit(1'b1, 1'b1, 0, ADDR_STATUS, 32'h0), "write to STATUS");
    ring_flit_check(make_flit(1'b0, 1'b1, 0, ADDR_BLOCKS, 32'h0000_5555),
                    make_flit(1'b1, 1'b1, 0, ADDR_BLOCKS, 32'h0), "write to BLOCKS");
    ring_expect(ADDR_ID, ID_VALUE, "ID after a write");

    // requests for later nodes are forwarded with hop - 1 and not acted on
    ring_flit_check(make_flit(1'b0, 1'b1, 1, ADDR_CTRL, 32'h0),
                    make_flit(1'b0, 1'b1, 0, ADDR_CTRL, 32'h0), "CTRL write with hop 1");
    ring_flit_check(make_flit(1'b0, 1'b1, 17, ADDR_CTRL, 32'h0),
                    make_flit(1'b0, 1'b1, 16, ADDR_CTRL, 32'h0), "CTRL write with hop 17");
    ring_flit_check(make_flit(1'b0, 1'b1, 63, ADDR_CTRL, 32'hFFFF_FFFE),
                    make_flit(1'b0, 1'b1, 62, ADDR_CTRL, 32'hFFFF_FFFE), "CTRL write with hop 63");
    ring_flit_check(make_flit(1'b0, 1'b0, 2, ADDR_ID, 32'h1234_5678),
                    make_flit(1'b0, 1'b0, 1, ADDR_ID, 32'h1234_5678), "ID read with hop 2");
    ring_expect(ADDR_CTRL, 32'h1, "CTRL after writes for later nodes");

    // responses pass unchanged
    ring_flit_check(make_flit(1'b1, 1'b1, 0, ADDR_CTRL, 32'h0),
                    make_flit(1'b1, 1'b1, 0, ADDR_CTRL, 32'h0), "response to a CTRL write");
    ring_flit_check(make_flit(1'b1, 1'b0, 5, ADDR_STATUS, 32'hDEAD_BEEF),
                    make_flit(1'b1, 1'b0, 5, ADDR_STATUS, 32'hDEAD_BEEF), "response with hop 5");
    ring_expect(ADDR_CTRL, 32'h1, "CTRL after responses");

    // only bit 0 of CTRL is stored
    ring_flit_check(make_flit(1'b0, 1'b1, 0, ADDR_CTRL, 32'hFFFF_FFFE),
                    make_flit(1'b1, 1'b1, 0, ADDR_CTRL, 32'h0), "CTRL write of FFFFFFFE");
    ring_expect(ADDR_CTRL, 32'h0, "CTRL after writing FFFFFFFE");
    ring_flit_check(make_flit(1'b0, 1'b1, 0, ADDR_CTRL, 32'h8000_0003),
                    make_flit(1'b1, 1'b1, 0, ADDR_CTRL, 32'h1), "CTRL write of 80000003");
    wait_ring(FOLLOW + 4);

    // changes between blocks
    bg_ring_on = 1'b1;
    quarter = (n_desc + 3) / 4;
    stream(0, quarter);
    wait_drained("CTRL 1 blocks");
    wait_ring(FOLLOW + 4);
    ring_expect(ADDR_BLOCKS, blocks_done, "BLOCKS between blocks");
    ring_write(ADDR_CTRL, 32'h0);
    wait_ring(FOLLOW + 4);

    // changes while blocks are in flight, with descriptors offered about
    // once a block interval so that few are queued at a change
    desc_gap_pct = 100;
    desc_gap_max = 180;
    stream(quarter, n_desc);
    part = (n_desc - quarter) / 4;
    for (int k = 1; k <= 3; k++) begin
      while (acc_count < quarter + k * part) @(negedge core_clk);
      wait_core(int'(draw(RS_MISC) % 96));
      ring_write(ADDR_CTRL, (k % 2 == 1) ? 32'h1 : 32'h0);
    end
    wait_drained("CTRL changes in flight");
    desc_gap_pct = 20;
    desc_gap_max = 4;
    wait_ring(FOLLOW + 4);
    ring_expect(ADDR_BLOCKS, blocks_done, "BLOCKS after changes in flight");

    // the first quarter again with the other setting
    ring_write(ADDR_CTRL, 32'h0);
    wait_ring(FOLLOW + 4);
    stream(0, quarter);
    wait_drained("CTRL 0 blocks");
  endtask

  task automatic run_core_reset();
    int restart;
    // four writes that end with CTRL = 0
    ring_write(ADDR_CTRL, 32'h0);
    ring_write(ADDR_CTRL, 32'h1);
    ring_write(ADDR_CTRL, 32'h1);
    ring_write(ADDR_CTRL, 32'h0);
    wait_ring(FOLLOW + 4);
    bg_ring_on = 1'b1;
    stream(0, 3 * n_desc);

    // first reset, with a handshake pending on every core port
    wait_blocks(n_desc / 8, "before the first core reset");
    req_hold_low = 1'b1;
    wait_for_pending(0, "fetch_req_valid");
    rv_hold_low = 1'b1;
    wait_for_pending(1, "rv_valid");
    smp_hold_low = 1'b1;
    wait_for_pending(2, "smp_valid");
    wait_for_pending(3, "desc_valid");
    restart = telling_index(first_unfinished());
    if (restart < 0) begin
      fail("testbench: no descriptor left whose vector depends on CTRL");
      restart = first_unfinished();
    end
    $display("core reset 1 at %0.1f ns, %0d blocks completed, restart at stream index %0d", $realtime, blocks_done, restart);
    pulse_core_reset(restart, 1'b0, 100);

    // second reset, with smp_ready held low from the middle of a block and
    // desc_ready high once the stream has paused
    wait_blocks(n_desc / 8, "before the second core reset");
    desc_enable = 1'b0;
    wait_for_pending(5, "end of the descriptor offer");
    wait_for_pending(4, "desc_ready");
    while (smp_beat % 64 != 20) @(negedge core_clk);
    smp_hold_low = 1'b1;
    wait_core(40);
    wait_for_pending(2, "smp_valid");
    wait_for_pending(4, "desc_ready");
    restart = telling_index(first_unfinished());
    if (restart < 0) begin
      fail("testbench: no descriptor left whose vector depends on CTRL");
      restart = first_unfinished();
    end
    $display("core reset 2 at %0.1f ns, beat %0d of a block pending, restart at stream index %0d", $realtime, smp_beat % 64, restart);
    pulse_core_reset(restart, 1'b1, 60);
    wait_core(150);
    smp_hold_low = 1'b0;

    // third reset in test mode, with scan_en low
    wait_blocks(n_desc / 4, "before the test-mode core reset");
    test_mode = 1'b1;
    wait_core(4);
    restart = telling_index(first_unfinished());
    if (restart < 0) begin
      fail("testbench: no descriptor left whose vector depends on CTRL");
      restart = first_unfinished();
    end
    $display("core reset 3 in test mode at %0.1f ns, restart at stream index %0d", $realtime, restart);
    pulse_core_reset(restart, 1'b0, 40);
    wait_drained("end of stream");

    if (early_rows) run_early_rows();
  endtask

  // Fourth reset, in functional mode and in mid-traffic. Every request of
  // the blocks after it is taken at once and its window returned from the
  // next edge without gaps, so the first block's rows reach both
  // interpolators as early as the fetch port allows.
  task automatic run_early_rows();
    int restart, waited;

    test_mode    = 1'b0;
    desc_gap_pct = 0;
    ret_latency  = 1;
    ret_jitter   = 0;
    ret_gap_pct  = 0;
    wait_core(4);
    stream(desc_stop, desc_stop + n_desc / 2);
    wait_blocks(blocks_done + 2, "before the early rows core reset");
    restart = first_unfinished();
    $display("core reset 4 at %0.1f ns, returns at the next edge, restart at stream index %0d", $realtime, restart);
    pulse_core_reset(restart, 1'b0, 20);

    waited = 0;
    while (first_return_up < 0 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (first_return_up < 0 || first_return_up != first_request_up + 1)
      fail($sformatf("early rows: first request taken at edge e%0d after release, first return at e%0d, expected the next edge",
                     first_request_up, first_return_up));
    else
      $display("early rows: first request taken at edge e%0d after release, first row returned at e%0d",
               first_request_up, first_return_up);
    wait_drained("end of the early rows stream");
  endtask

  task automatic wait_for_pending(input int which, input string name);
    int  waited;
    bit  seen;
    waited = 0;
    seen   = 1'b0;
    while (!seen && waited < 3000) begin
      @(negedge core_clk);
      waited++;
      case (which)
        0: seen = fetch_req_valid;
        1: seen = rv_valid;
        2: seen = smp_valid;
        3: seen = desc_valid && !desc_ready;
        4: seen = desc_ready;
        default: seen = !desc_valid;
      endcase
    end
    if (!seen) fail($sformatf("core reset: no %s pending before the reset", name));
  endtask

  task automatic run_ring_reset();
    logic [31:0] data;
    n_corrupt      = 1;
    corrupt_win[0] = 3;
    corrupt_beat[0] = 5;
    corrupt_seg[0] = 1'b0;

    // reset 1 after an even number of CTRL writes, with descriptors offered
    // about once a block interval so that few are queued at a reset
    ring_write(ADDR_CTRL, 32'h1);
    ring_write(ADDR_CTRL, 32'h0);
    wait_ring(FOLLOW + 4);
    bg_ring_on   = 1'b1;
    desc_gap_pct = 100;
    desc_gap_max = 180;
    stream(0, n_desc);
    wait_until_corrupted(1);
    wait_ring(FOLLOW + 4);
    ring_expect(ADDR_STATUS, 32'h1, "STATUS after a bad tag");
    wait_blocks(n_desc / 5, "before the first ring reset");
    pulse_ring_reset("ring reset 1");
    wait_ring(FOLLOW + 4);
    ring_expect(ADDR_STATUS, 32'h1, "STATUS after ring reset 1");
    ring_read(ADDR_BLOCKS, data);
    bg_ring_on = 1'b1;

    // reset 2 after an odd number of CTRL writes
    wait_blocks(2 * n_desc / 5, "before CTRL is written again");
    ring_write(ADDR_CTRL, 32'h0);
    wait_ring(FOLLOW + 4);
    wait_blocks(3 * n_desc / 5, "before the second ring reset");
    pulse_ring_reset("ring reset 2");
    wait_ring(FOLLOW + 4);
    ring_expect(ADDR_STATUS, 32'h1, "STATUS after ring reset 2");
    bg_ring_on = 1'b1;

    // reset 3 in test mode, with CTRL written to 0 so that the reset is
    // seen to restore it
    ring_write(ADDR_CTRL, 32'h0);
    wait_ring(FOLLOW + 4);
    test_mode = 1'b1;
    wait_blocks(4 * n_desc / 5, "before the test-mode ring reset");
    pulse_ring_reset("ring reset 3 in test mode");
    wait_ring(FOLLOW + 4);
    ring_expect(ADDR_STATUS, 32'h1, "STATUS after ring reset 3");
    bg_ring_on = 1'b1;
    wait_drained("end of stream");
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    real figure;
    int  first, last;

    wait_core(200);
    bg_ring_on = 1'b0;
    wait_ring(FOLLOW + 4);
    ring_expect(ADDR_BLOCKS, blocks_done, "BLOCKS at the end");
    ring_expect(ADDR_STATUS, (corrupt_taken > 0) ? 32'h1 : 32'h0, "STATUS at the end");
    ring_expect(ADDR_ID, ID_VALUE, "ID at the end");

    if (!drained())
      fail("end of run: expected outputs missing");
    if (next_ix < desc_stop)
      fail($sformatf("end of run: stream indices %0d to %0d never accepted", next_ix, desc_stop - 1));
    if (req_next != 2 * acc_count || rv_next != acc_count || smp_beat != 64 * acc_count)
      fail("end of run: outputs do not match the accepted descriptors");

    if (print_figure) begin
      first = 3;
      last  = acc_count - 1;
      if (core_resets != 1 || last - first < 4) begin
        fail("figure: too few blocks for cycles_per_block");
      end else begin
        figure = real'(last_cycle[last] - last_cycle[first]) / real'(last - first);
        $display("FIGURE cycles_per_block %0.2f", figure);
        $display("FIGURE steady_from_ns %0.1f", last_time[first]);
        $display("FIGURE steady_to_ns %0.1f", last_time[last]);
        if (check_figure && figure > 96.0)
          fail($sformatf("figure: %0.2f cycles per block, more than 96", figure));
      end
    end

    $display("test %s, case %s: %0d blocks, %0d ring flits checked, %0d errors",
             test_name, cases_run, total_blocks, ring_flits, errors);
    run_done = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    configure();
    load_case();
    $display("test %s, case %s: %0d descriptors, core_clk %0.3f ns, ring_clk phase %0.3f ns, return latency %0d",
             test_name, case_name, n_desc, core_period, ring_phase, ret_latency);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #((60000.0 + 1200.0 * n_desc) * core_period);
        fail($sformatf("watchdog: %0d of %0d descriptors accepted, %0d requests, %0d vectors, %0d beats",
                       acc_count, desc_stop, req_next, rv_next, smp_beat));
        $display("BENCH FAIL");
        $finish;
      end
      ring_background();
    join_none

    initial_reset();
    case (test_name)
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ctrl":       run_ctrl();
      "tags":       run_tags();
      "full_queue": run_full_queue();
      default:      run_plain();
    endcase
    finish_run();
  end

endmodule
