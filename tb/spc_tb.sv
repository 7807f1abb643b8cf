// Pauridia-SPC testbench

`timescale 1ns / 1ps

`ifndef SPC_TOP
`define SPC_TOP pauridia_spc
`endif

module spc_tb;
  import spc_tb_pkg::*;

  localparam int RELEASE_GUARD = 8;
  localparam int QUIET_MARGIN = 40;
  localparam int MAX_ERRORS = 5;
  localparam int APB_TIMEOUT = 4000;
  localparam int MAX_FRAMES = 8192;
  localparam int LOG_DEPTH = 4096;
  localparam real PCLK_PERIOD = 20.0;
  localparam int TONE_FRAMES = 256;

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 7.142;
  real half_ns = 3.571;
  real dsp_period = 7.142;
  real pclk_offset = 5.0;
  int watchdog_cycles = 400000;
  int cyc = 0;
  int errors = 0;
  bit finishing = 1'b0;
  int unsigned rng [4];

  // Ports
  logic clk_dsp = 1'b0;
  logic rst_dsp_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic l1_in_valid = 1'b0;
  logic [11:0] l1_in_i = '0;
  logic [11:0] l1_in_q = '0;
  logic l5_in_valid = 1'b0;
  logic [11:0] l5_in_i = '0;
  logic [11:0] l5_in_q = '0;
  logic retune_valid = 1'b0;
  logic [23:0] retune_data = '0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic test_mode = 1'b0;
  wire l1_out_valid;
  wire [15:0] l1_out_i;
  wire [15:0] l1_out_q;
  wire l5_out_valid;
  wire [15:0] l5_out_i;
  wire [15:0] l5_out_q;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  `SPC_TOP dut (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(rst_dsp_n),
    .l1_in_valid(l1_in_valid),
    .l1_in_i(l1_in_i),
    .l1_in_q(l1_in_q),
    .l5_in_valid(l5_in_valid),
    .l5_in_i(l5_in_i),
    .l5_in_q(l5_in_q),
    .l1_out_valid(l1_out_valid),
    .l1_out_i(l1_out_i),
    .l1_out_q(l1_out_q),
    .l5_out_valid(l5_out_valid),
    .l5_out_i(l5_out_i),
    .l5_out_q(l5_out_q),
    .retune_valid(retune_valid),
    .retune_data(retune_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Random streams: 0 test decisions, 1 west data, 2 APB filler
  function automatic int unsigned rnd(int stream);
    int unsigned x;
    x = rng[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng[stream] = x;
    return x;
  endfunction

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cyc, msg);
  endfunction

  always @(errors) begin
    if (errors >= MAX_ERRORS && !finishing) begin
      $display("BENCH %s: stopping after %0d mismatches", test_name, errors);
      finish_run();
    end
  end

  always @(posedge clk_dsp) cyc <= cyc + 1;

  // Clock edge arithmetic
  function automatic real dsp_edge_time(int c);
    return half_ns + (c - 1) * dsp_period;
  endfunction

  function automatic real next_dsp_edge(real t);
    return half_ns + $ceil((t - half_ns) / dsp_period) * dsp_period;
  endfunction

  function automatic real next_pclk_edge(real t);
    return pclk_offset + $ceil((t - pclk_offset) / PCLK_PERIOD) * PCLK_PERIOD;
  endfunction

  function automatic bit near_edge(real t);
    real a, b;
    a = next_dsp_edge(t);
    b = next_pclk_edge(t);
    return (a - t < 0.3) || (t - (a - dsp_period) < 0.3) ||
           (b - t < 0.3) || (t - (b - PCLK_PERIOD) < 0.3);
  endfunction

  // Move an asynchronous event and its end away from both clocks' rising edges
  function automatic real pick_time(real t, real length);
    while (near_edge(t) || near_edge(t + length)) t += 0.25;
    return t;
  endfunction

  task automatic wait_until_time(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk_dsp);
  endtask

  task automatic wait_until_cycle(int c);
    while (cyc + 1 < c) @(negedge clk_dsp);
  endtask

  // West and retune drivers

  bit traffic_on = 1'b0;
  int traffic_start = 0;
  int traffic_percent = 100;
  bit restart_pending = 1'b0;
  bit vector_mode = 1'b0;
  int vector_frames = 0;
  int inject_cycle = -1;
  int inject_band = 0;
  int valid_cycle_q [$];
  bit valid_both_q [$];
  int retune_cycle_q [$];
  logic [23:0] retune_data_q [$];
  bit retune_model_q [$];
  bit model_on = 1'b0;
  int tone_base [3] = '{-1, -1, -1};
  int tone_band = 0;
  int tone_len = 0;
  logic [23:0] tone_mem [0:1023];
  int dsp_high_edges = 0;
  real rst_release_at = 0.0;

  logic [31:0] setup_mem [0:4095];
  logic [31:0] frame_mem [0:11*MAX_FRAMES+10];
  logic [31:0] expect_mem [0:6*MAX_FRAMES+5];
  logic [31:0] final_mem [0:511];

  always @(negedge clk_dsp) begin : west_driver
    int c, frame, phase, row;
    bit quiet;
    logic v1, v5, pulse;
    logic [11:0] i1, q1, i5, q5;
    logic [23:0] word;
    logic [31:0] r;
    c = cyc + 1;
    v1 = 1'b0;
    v5 = 1'b0;
    r = rnd(1);
    i1 = r[11:0];
    q1 = r[23:12];
    r = rnd(1);
    i5 = r[11:0];
    q5 = r[23:12];
    pulse = 1'b0;
    word = 24'(rnd(1));

    // Restart the traffic at a new phase once the reset guard has passed
    if (restart_pending && rst_dsp_n === 1'b1 && dsp_high_edges + 1 >= RELEASE_GUARD) begin
      traffic_start = c + int'(rnd(1) % 4);
      restart_pending = 1'b0;
    end

    // Keep samples out of the cycles around a reset release
    quiet = (rst_dsp_n !== 1'b1) ? (rst_release_at < $realtime + half_ns + 0.5) : (dsp_high_edges + 1 < RELEASE_GUARD);

    if (traffic_on && !restart_pending && c >= traffic_start && !quiet) begin
      frame = (c - traffic_start) / 4;
      phase = (c - traffic_start) % 4;
      if (vector_mode) begin
        if (frame < vector_frames) begin
          row = 11 * frame;
          if (phase == 0) begin
            v1 = frame_mem[row][0];
            i1 = frame_mem[row + 1][11:0];
            q1 = frame_mem[row + 2][11:0];
            v5 = frame_mem[row + 3][0];
            i5 = frame_mem[row + 4][11:0];
            q5 = frame_mem[row + 5][11:0];
          end
          if (frame_mem[row + 6][phase]) begin
            pulse = 1'b1;
            word = frame_mem[row + 7 + phase][23:0];
          end
        end
      end else if (phase == 0) begin
        v1 = (rnd(1) % 100) < traffic_percent;
        v5 = (rnd(1) % 100) < traffic_percent;
        for (int b = 0; b < 3; b++) begin
          if (tone_base[b] >= 0 && frame >= tone_base[b] && frame < tone_base[b] + tone_len) begin
            if (tone_band == 0) begin
              v1 = 1'b1;
              i1 = tone_mem[frame - tone_base[b]][11:0];
              q1 = tone_mem[frame - tone_base[b]][23:12];
            end else begin
              v5 = 1'b1;
              i5 = tone_mem[frame - tone_base[b]][11:0];
              q5 = tone_mem[frame - tone_base[b]][23:12];
            end
          end
        end
      end
    end

    // Inject a valid in a wrong frame cycle
    if (inject_cycle == c) begin
      if (inject_band == 0) v1 = 1'b1;
      else v5 = 1'b1;
    end

    // Drive queued valids, in both bands or in L1 alone
    while (valid_cycle_q.size() > 0 && valid_cycle_q[0] < c) begin
      fail($sformatf("stimulus: valid for cycle %0d was queued too late", valid_cycle_q[0]));
      void'(valid_cycle_q.pop_front());
      void'(valid_both_q.pop_front());
    end
    if (valid_cycle_q.size() > 0 && valid_cycle_q[0] == c) begin
      void'(valid_cycle_q.pop_front());
      v1 = 1'b1;
      v5 = valid_both_q.pop_front();
    end

    // Drive scheduled retunes
    while (retune_cycle_q.size() > 0 && retune_cycle_q[0] < c) begin
      fail($sformatf("stimulus: retune for cycle %0d was scheduled too late", retune_cycle_q[0]));
      void'(retune_cycle_q.pop_front());
      void'(retune_data_q.pop_front());
      void'(retune_model_q.pop_front());
    end
    if (retune_cycle_q.size() > 0 && retune_cycle_q[0] == c) begin
      pulse = 1'b1;
      word = retune_data_q.pop_front();
      void'(retune_cycle_q.pop_front());
      if (retune_model_q.pop_front() && model_on) model_pass(1'b0, 1, word, 24'h0);
    end

    l1_in_valid = v1;
    l1_in_i = i1;
    l1_in_q = q1;
    l5_in_valid = v5;
    l5_in_i = i5;
    l5_in_q = q5;
    retune_valid = pulse;
    retune_data = word;
  end

  always @(posedge rst_dsp_n) begin
    if (traffic_on && !vector_mode) restart_pending = 1'b1;
  end

  function automatic int frame_now();
    return (cyc + 1 - traffic_start) / 4;
  endfunction

  function automatic int frame_cycle(int frame, int phase);
    return traffic_start + 4 * frame + phase;
  endfunction

  // A retune that the predictor model follows when it is driven
  task automatic retune_at(int c, logic [23:0] data, bit modelled = 1'b1);
    if (c < cyc + 2) fail($sformatf("stimulus: retune cycle %0d is already past", c));
    retune_cycle_q.push_back(c);
    retune_data_q.push_back(data);
    retune_model_q.push_back(modelled);
  endtask

  task automatic start_traffic(int percent);
    traffic_percent = percent;
    traffic_start = cyc + 8;
    restart_pending = 1'b0;
    traffic_on = 1'b1;
  endtask

  // Scoreboard of the sample path

  typedef struct {
    int in_cyc;
    int frame;
    logic [15:0] i;
    logic [15:0] q;
    logic [15:0] xi;
    logic [15:0] xq;
    bit from_vector;
  } expect_t;

  typedef struct {
    int cyc;
    int frame;
    logic [31:0] data;
  } seen_t;

  expect_t expect_l1 [$];
  expect_t expect_l5 [$];
  seen_t seen_l1 [$];
  seen_t seen_l5 [$];
  int east_cyc_l1 [int];
  int east_cyc_l5 [int];
  logic [31:0] east_data_l1 [int];
  logic [31:0] west_data_l1 [int];
  logic [31:0] east_data_l5 [int];
  logic [31:0] west_data_l5 [int];
  bit bench_aligned = 1'b0;
  int align_cyc = 0;
  bit slot_error_expected = 1'b0;
  int matched [2] = '{0, 0};
  int exact_count = 0;
  int vector_count = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int latency_count = 0;
  bit check_on = 1'b0;
  int epoch = 0;
  bit epoch_seen [2] = '{1'b0, 1'b0};
  bit lanes_quiet = 1'b1;
  int quiet_from = 0;

  function automatic void take_sample(int band, int c, logic [11:0] i, logic [11:0] q);
    expect_t e;
    if (!bench_aligned) return;
    if (((c - align_cyc) % 4) != 0) begin
      slot_error_expected = 1'b1;
      return;
    end
    e.in_cyc = c;
    e.frame = (c - align_cyc) / 4;
    e.xi = {i, 4'h0};
    e.xq = {q, 4'h0};
    e.from_vector = vector_mode;
    e.i = 16'h0;
    e.q = 16'h0;
    if (vector_mode) begin
      if (e.frame >= vector_frames) begin
        fail($sformatf("stimulus: sample of frame %0d beyond the vectors", e.frame));
        return;
      end
      e.i = expect_mem[6 * e.frame + 3 * band + 1][15:0];
      e.q = expect_mem[6 * e.frame + 3 * band + 2][15:0];
    end
    if (band == 0) begin
      expect_l1.push_back(e);
      west_data_l1[e.frame] = {e.xq, e.xi};
    end else begin
      expect_l5.push_back(e);
      west_data_l5[e.frame] = {e.xq, e.xi};
    end
  endfunction

  always @(posedge clk_dsp) begin : west_monitor
    int c;
    c = cyc + 1;
    if (rst_dsp_n !== 1'b1) begin
      dsp_high_edges = 0;
      bench_aligned = 1'b0;
    end else begin
      dsp_high_edges++;
      if (dsp_high_edges < RELEASE_GUARD) begin
        if (l1_in_valid === 1'b1 || l5_in_valid === 1'b1)
          fail("stimulus: sample inside the reset release guard");
      end else begin
        if (l1_in_valid === 1'b1 && !bench_aligned) begin
          bench_aligned = 1'b1;
          align_cyc = c;
        end
        if (l1_in_valid === 1'b1) take_sample(0, c, l1_in_i, l1_in_q);
        if (l5_in_valid === 1'b1) take_sample(1, c, l5_in_i, l5_in_q);
      end
    end
  end

  function automatic string band_name(int band);
    return band ? "L5" : "L1";
  endfunction

  function automatic void check_band(int band, int c, logic v, logic [15:0] i, logic [15:0] q);
    expect_t e;
    bit have;
    int latency;
    seen_t s;
    logic [15:0] want_i, want_q;
    bit judge;

    // Report samples whose output time has passed
    have = (band == 0) ? (expect_l1.size() > 0) : (expect_l5.size() > 0);
    while (have) begin
      e = (band == 0) ? expect_l1[0] : expect_l5[0];
      if (e.in_cyc + LATENCY >= c) break;
      fail($sformatf("%s east valid missing at cycle %0d for the west sample of cycle %0d (frame %0d)",
                     band_name(band), e.in_cyc + LATENCY, e.in_cyc, e.frame));
      if (band == 0) void'(expect_l1.pop_front());
      else void'(expect_l5.pop_front());
      have = (band == 0) ? (expect_l1.size() > 0) : (expect_l5.size() > 0);
    end

    if (v !== 1'b0 && v !== 1'b1) begin
      fail($sformatf("%s east valid is %b", band_name(band), v));
    end else if (v) begin
      if (!have) begin
        fail($sformatf("%s east valid with no west sample behind it (I %0d Q %0d)",
                       band_name(band), $signed(i), $signed(q)));
      end else begin
        if (band == 0) void'(expect_l1.pop_front());
        else void'(expect_l5.pop_front());
        latency = c - e.in_cyc;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        latency_count++;
        if (!epoch_seen[band]) begin
          epoch_seen[band] = 1'b1;
          $display("BENCH %s: first %s east valid of reset epoch %0d at cycle %0d, %0d cycles after its west valid",
                   test_name, band_name(band), epoch, c, latency);
        end
        if (latency != LATENCY) begin
          fail($sformatf("%s latency %0d, expected %0d (west cycle %0d, frame %0d)",
                         band_name(band), latency, LATENCY, e.in_cyc, e.frame));
        end else begin
          matched[band]++;
        end
        judge = e.from_vector || (lanes_quiet && c >= quiet_from);
        want_i = e.from_vector ? e.i : e.xi;
        want_q = e.from_vector ? e.q : e.xq;
        if (judge) begin
          if (i !== want_i || q !== want_q)
            fail($sformatf("%s frame %0d at cycle %0d: expected I %0d Q %0d, got I %0d Q %0d",
                           band_name(band), e.frame, c, $signed(want_i), $signed(want_q),
                           $signed(i), $signed(q)));
          else if (e.from_vector)
            vector_count++;
          else
            exact_count++;
        end
        s.cyc = c;
        s.frame = e.frame;
        s.data = {q, i};
        if (band == 0) begin
          seen_l1.push_back(s);
          if (seen_l1.size() > LOG_DEPTH) void'(seen_l1.pop_front());
          east_cyc_l1[e.frame] = c;
          east_data_l1[e.frame] = {q, i};
        end else begin
          seen_l5.push_back(s);
          if (seen_l5.size() > LOG_DEPTH) void'(seen_l5.pop_front());
          east_cyc_l5[e.frame] = c;
          east_data_l5[e.frame] = {q, i};
        end
      end
    end else if (i !== 16'h0 || q !== 16'h0) begin
      fail($sformatf("%s east data I %h Q %h while the valid is low", band_name(band), i, q));
    end
  endfunction

  always @(negedge clk_dsp) begin : east_monitor
    if (check_on) begin
      check_band(0, cyc + 1, l1_out_valid, l1_out_i, l1_out_q);
      check_band(1, cyc + 1, l5_out_valid, l5_out_i, l5_out_q);
    end
  end

  // APB master

  typedef struct {
    logic [31:0] rdata;
    bit err;
    bit aborted;
    bit dsp_hit;
    int waits;
    int start_cyc;
    int end_cyc;
  } apb_result_t;

  bit apb_busy = 1'b0;
  bit presetn_hit = 1'b0;
  bit dsp_hit = 1'b0;

  always @(negedge presetn) begin
    presetn_hit = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  always @(negedge rst_dsp_n) begin
    if (apb_busy) dsp_hit = 1'b1;
    expect_l1.delete();
    expect_l5.delete();
    retune_cycle_q.delete();
    retune_data_q.delete();
    retune_model_q.delete();
    bench_aligned = 1'b0;
    epoch++;
    epoch_seen[0] = 1'b0;
    epoch_seen[1] = 1'b0;
    lanes_quiet = 1'b1;
    quiet_from = cyc;
  end

  localparam int CHECK_NONE = 0;
  localparam int CHECK_OK = 1;
  localparam int CHECK_ERROR = 2;

  bit apb_req = 1'b0;
  bit req_write;
  int req_addr;
  logic [31:0] req_wdata;
  bit req_now;
  int req_check;
  logic [31:0] req_want;
  logic [31:0] req_mask;
  string req_what;
  apb_result_t req_result;

  // A single process drives the bus and judges each result, while a caller
  // only posts its transfer and waits. Verilator inlines every task call, and
  // this keeps the code of each call site small.
  task automatic apb_op(bit write, int addr, logic [31:0] wdata, int check, logic [31:0] want,
                        logic [31:0] mask, string what, bit now);
    if (apb_req) fail("stimulus: two APB transfers requested at once");
    req_write = write;
    req_addr = addr;
    req_wdata = wdata;
    req_now = now;
    req_check = check;
    req_want = want;
    req_mask = mask;
    req_what = what;
    apb_req = 1'b1;
    wait (apb_req == 1'b0);
  endtask

  task automatic apb_xfer(input bit write, input int addr, input logic [31:0] wdata,
                          output apb_result_t r, input bit now = 1'b0);
    apb_op(write, addr, wdata, CHECK_NONE, 32'h0, 32'h0, "", now);
    r = req_result;
  endtask

  task automatic apb_write(int addr, logic [31:0] data);
    apb_op(1'b1, addr, data, CHECK_OK, 32'h0, 32'h0, "write", 1'b0);
  endtask

  task automatic apb_read(int addr, output logic [31:0] data);
    apb_op(1'b0, addr, 32'h0, CHECK_OK, 32'h0, 32'h0, "read", 1'b0);
    data = req_result.rdata;
  endtask

  task automatic expect_reg(int addr, logic [31:0] want, logic [31:0] mask, string what);
    apb_op(1'b0, addr, 32'h0, CHECK_OK, want, mask, what, 1'b0);
  endtask

  task automatic expect_error(bit write, int addr, logic [31:0] data, string what);
    apb_op(write, addr, data, CHECK_ERROR, 32'h0, 32'h0, what, 1'b0);
  endtask

  function automatic void judge_transfer(apb_result_t r);
    string kind;
    kind = req_write ? "write" : "read";
    if (req_check == CHECK_OK) begin
      if (r.aborted || r.err)
        fail($sformatf("%s: %s of %s ended with%s apb_pslverr%s", req_what, kind, reg_name(req_addr),
                       r.err ? "" : "out", r.aborted ? " (abandoned)" : ""));
      else if (!req_write && (r.rdata & req_mask) !== (req_want & req_mask))
        fail($sformatf("%s: %s reads %h, expected %h (mask %h)", req_what, reg_name(req_addr),
                       r.rdata, req_want, req_mask));
    end else if (req_check == CHECK_ERROR) begin
      if (r.aborted || !r.err)
        fail($sformatf("%s: %s of 0x%03h ended without apb_pslverr", req_what, kind, req_addr));
    end
  endfunction

  // Every change of the APB inputs happens at a pclk falling edge, and
  // apb_pready is sampled there too, because Verilator runs nonblocking
  // assignments of tasks started from initial blocks as blocking ones. With
  // now set, the caller stands at a safe time and psel rises at once.
  initial begin : apb_master
    apb_result_t r;
    bit write;
    int addr;
    logic [31:0] wdata;
    bit ready;
    logic [31:0] rdata;
    logic err;
    forever begin
      wait (apb_req == 1'b1);
      write = req_write;
      addr = req_addr;
      wdata = req_wdata;
      if (!req_now) @(negedge pclk);
      else if (next_pclk_edge($realtime) - $realtime < 0.05) #0.1;
      r.rdata = 32'h0;
      r.err = 1'b0;
      r.aborted = 1'b0;
      r.waits = 0;
      r.start_cyc = cyc;
      if (write && addr == A_CTRL && wdata[LANES-1:0] != 0) lanes_quiet = 1'b0;
      presetn_hit = !presetn;
      dsp_hit = !rst_dsp_n;
      apb_busy = 1'b1;
      apb_paddr = 12'(addr);
      apb_pwrite = write;
      apb_pwdata = write ? wdata : rnd(2);
      apb_penable = 1'b0;
      apb_psel = 1'b1;

      // Run the setup phase, then access cycles until apb_pready
      @(posedge pclk);
      if (!presetn_hit) @(negedge pclk);
      if (presetn_hit) begin
        r.aborted = 1'b1;
      end else begin
        apb_penable = 1'b1;
        forever begin
          r.waits++;
          ready = (apb_pready === 1'b1);
          rdata = apb_prdata;
          err = apb_pslverr;
          if (apb_pready !== 1'b0 && apb_pready !== 1'b1) fail($sformatf("apb_pready is %b", apb_pready));
          @(posedge pclk);
          if (presetn_hit) begin
            r.aborted = 1'b1;
            break;
          end
          if (ready) begin
            if (err !== 1'b0 && err !== 1'b1) fail($sformatf("apb_pslverr is %b", err));
            r.err = (err === 1'b1);
            r.rdata = rdata;
            break;
          end
          if (r.waits >= APB_TIMEOUT) begin
            fail($sformatf("APB transfer to 0x%03h got no apb_pready in %0d cycles", addr, r.waits));
            break;
          end
          @(negedge pclk);
        end
        if (!r.aborted) begin
          @(negedge pclk);
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
      end
      r.dsp_hit = dsp_hit;
      r.end_cyc = cyc;
      apb_busy = 1'b0;
      if (write && addr == A_CTRL && !r.aborted && !r.err && wdata[LANES-1:0] == 0) begin
        lanes_quiet = 1'b1;
        quiet_from = cyc + QUIET_MARGIN;
      end
      req_result = r;
      judge_transfer(r);
      if (model_on && write && !r.err && !r.aborted) begin
        model_cfg_write(addr, wdata);
        if (addr == A_COMMIT && wdata[0]) model_pass(1'b1, 0, 24'h0, 24'h0);
      end
      apb_req = 1'b0;
    end
  end

  task automatic read_status(output logic [31:0] s);
    apb_read(A_STATUS, s);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] want, int max_cycles, string what);
    logic [31:0] s;
    int limit;
    limit = cyc + max_cycles;
    read_status(s);
    while ((s & mask) !== want && cyc < limit) read_status(s);
    if ((s & mask) !== want)
      fail($sformatf("%s: STATUS %h after %0d cycles, waiting for %h under mask %h",
                     what, s, max_cycles, want, mask));
  endtask

  task automatic wait_sets_idle(string what);
    wait_status(ST_PASS_BUSY | ST_SETS_PENDING, 32'h0, 4000, what);
  endtask

  // Resets

  task automatic dsp_reset_at(real t, int ncycles);
    t = pick_time(t, ncycles * dsp_period);
    wait_until_time(t);
    rst_release_at = t + ncycles * dsp_period;
    rst_dsp_n = 1'b0;
    #(ncycles * dsp_period);
    rst_dsp_n = 1'b1;
  endtask

  task automatic apb_reset_at(real t, int ncycles);
    t = pick_time(t, ncycles * PCLK_PERIOD);
    wait_until_time(t);
    presetn = 1'b0;
    #(ncycles * PCLK_PERIOD);
    presetn = 1'b1;
  endtask

  // Both resets fall after time 0 so that every flop model sees the edge
  task automatic init_run();
    #1.0;
    rst_dsp_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    check_on = 1'b1;
    repeat (2) @(posedge pclk);
    wait_until_time(pick_time($realtime + 1.0, 0.0));
    rst_dsp_n = 1'b1;
    presetn = 1'b1;
    wait_cycles(RELEASE_GUARD + 4);
  endtask

  task automatic phase(string name);
    $display("BENCH %s: %s at cycle %0d (L1 %0d and L5 %0d outputs matched, %0d exact)",
             test_name, name, cyc, matched[0], matched[1], exact_count);
  endtask

  task automatic expect_epoch_output(string what);
    if (!epoch_seen[0] || !epoch_seen[1])
      fail($sformatf("%s: no east valid in %s since the reset", what,
                     epoch_seen[0] ? "L5" : (epoch_seen[1] ? "L1" : "either band")));
  endtask

  task automatic drain();
    traffic_on = 1'b0;
    wait_cycles(LATENCY + 16);
    if (expect_l1.size() != 0 || expect_l5.size() != 0)
      fail($sformatf("%0d L1 and %0d L5 samples never came out", expect_l1.size(), expect_l5.size()));
  endtask

  // Registers covered by every reset check
  task automatic check_reset_values(string what, bit status_live);
    int addr;
    logic [31:0] mask;
    for (int n = 0; n < NREGS; n++) begin
      addr = reg_addr(n);
      mask = 32'hFFFF_FFFF;
      if (addr == A_STATUS && status_live) mask = ~(ST_ALIGNED | ST_FILLED_L1 | ST_FILLED_L5);
      expect_reg(addr, reg_reset(addr), mask, what);
    end
  endtask

  // Configuration registers away from their reset values
  localparam int NCONFIG = 8;
  int config_addr [NCONFIG] = '{A_CTRL, A_RLS_CFG, A_RLS_ENERGY, A_RLS_P0, A_SRC_FREQ + 8,
                          A_SRC_ORDER + 8, A_L1_HALF_BW, A_CAPT_CTRL};

  task automatic write_config_set();
    logic [31:0] value;
    for (int n = 0; n < NCONFIG; n++) begin
      case (config_addr[n])
        A_CTRL: value = 32'h0000_0100;
        A_CAPT_CTRL: value = 32'h0000_0004;
        A_RLS_CFG: value = 32'h0000_0A03;
        default: value = (rnd(0) | 32'h1) & rw_mask(config_addr[n]);
      endcase
      apb_write(config_addr[n], value);
      expect_reg(config_addr[n], value, 32'hFFFF_FFFF, "configuration readback");
    end
  endtask

  task automatic check_config_reset(string what);
    for (int n = 0; n < NCONFIG; n++)
      expect_reg(config_addr[n], reg_reset(config_addr[n]), 32'hFFFF_FFFF, what);
    expect_reg(A_STATUS, 32'h0, ~(ST_ALIGNED | ST_FILLED_L1 | ST_FILLED_L5), what);
  endtask

  // Predictor model for the register tests

  logic [39:0] model_source_freq [4];
  bit model_freq_written [4];
  logic [31:0] model_source_order [4];
  logic [39:0] model_center [2];
  logic [31:0] model_half_bw [2];
  logic [39:0] model_work_freq [4];
  logic [31:0] model_work_order [4];
  logic [39:0] model_work_center [2];
  logic [31:0] model_work_half_bw [2];
  logic [63:0] model_candidate [256];
  int model_candidate_count = 0;
  bit model_enable [SLOTS];
  int model_source [SLOTS];
  int model_order [SLOTS];
  logic [31:0] model_freq [SLOTS];
  int model_generation [SLOTS];

  function automatic void model_reset();
    for (int s = 0; s < 4; s++) begin
      model_source_freq[s] = '0;
      model_freq_written[s] = 1'b0;
      model_source_order[s] = '0;
      model_work_freq[s] = '0;
      model_work_order[s] = '0;
    end
    for (int b = 0; b < 2; b++) begin
      model_center[b] = '0;
      model_half_bw[b] = '0;
      model_work_center[b] = '0;
      model_work_half_bw[b] = '0;
    end
    for (int id = 0; id < SLOTS; id++) begin
      model_enable[id] = 1'b0;
      model_source[id] = 0;
      model_order[id] = 0;
      model_freq[id] = '0;
      model_generation[id] = 0;
    end
    model_candidate_count = 0;
  endfunction

  function automatic void model_cfg_write(int addr, logic [31:0] data);
    int s;
    if (addr >= A_SRC_FREQ && addr < A_SRC_ORDER) begin
      s = (addr - A_SRC_FREQ) >> 3;
      if (addr & 4) model_source_freq[s][39:32] = data[7:0];
      else model_source_freq[s][31:0] = data;
      model_freq_written[s] = 1'b1;
    end else if (addr >= A_SRC_ORDER && addr < A_L1_CENTER) begin
      model_source_order[(addr - A_SRC_ORDER) >> 2] = data & 32'h8000_FFFF;
    end else if (addr == A_L1_CENTER) model_center[0][31:0] = data;
    else if (addr == A_L1_CENTER + 4) model_center[0][39:32] = data[7:0];
    else if (addr == A_L1_HALF_BW) model_half_bw[0] = data;
    else if (addr == A_L5_CENTER) model_center[1][31:0] = data;
    else if (addr == A_L5_CENTER + 4) model_center[1][39:32] = data[7:0];
    else if (addr == A_L5_HALF_BW) model_half_bw[1] = data;
  endfunction

  task automatic write40(int addr, logic [39:0] value);
    apb_write(addr, value[31:0]);
    apb_write(addr + 4, {24'h0, value[39:32]});
  endtask

  function automatic void model_select();
    bit next_enable [SLOTS];
    int next_source [SLOTS];
    int next_order [SLOTS];
    logic [31:0] next_freq [SLOTS];
    int next_generation [SLOTS];
    bit filled [SLOTS];
    int chosen [$];
    int rest [$];
    int id, c;
    bit kept;
    logic [63:0] w;
    for (int band = 0; band < 2; band++) begin
      chosen.delete();
      rest.delete();
      for (int k = 0; k < model_candidate_count && chosen.size() < 2 * LANES; k++)
        if (model_candidate[k][63] && model_candidate[k][62] == band[0]) chosen.push_back(k);
      for (int n = 0; n < 2 * LANES; n++) filled[band_slot_id(band, n)] = 1'b0;

      // Keep matching slots of the newest set
      foreach (chosen[k]) begin
        w = model_candidate[chosen[k]];
        kept = 1'b0;
        for (int n = 0; n < 2 * LANES && !kept; n++) begin
          id = band_slot_id(band, n);
          if (!filled[id] && model_enable[id] && model_source[id] == int'(w[61:60]) &&
              model_order[id] == int'(w[59:52]) && model_freq[id] == w[31:0]) begin
            filled[id] = 1'b1;
            next_enable[id] = 1'b1;
            next_source[id] = model_source[id];
            next_order[id] = model_order[id];
            next_freq[id] = model_freq[id];
            next_generation[id] = model_generation[id];
            kept = 1'b1;
          end
        end
        if (!kept) rest.push_back(chosen[k]);
      end

      // Fill free slots in ascending order and restart them
      foreach (rest[k]) begin
        w = model_candidate[rest[k]];
        for (int n = 0; n < 2 * LANES; n++) begin
          id = band_slot_id(band, n);
          if (!filled[id]) begin
            filled[id] = 1'b1;
            next_enable[id] = 1'b1;
            next_source[id] = int'(w[61:60]);
            next_order[id] = int'(w[59:52]);
            next_freq[id] = w[31:0];
            next_generation[id] = (model_generation[id] + 1) % 8;
            break;
          end
        end
      end

      for (int n = 0; n < 2 * LANES; n++) begin
        id = band_slot_id(band, n);
        if (!filled[id]) begin
          next_enable[id] = 1'b0;
          next_source[id] = 0;
          next_order[id] = 0;
          next_freq[id] = '0;
          next_generation[id] = model_generation[id];
        end
      end
    end
    for (id = 0; id < SLOTS; id++) begin
      model_enable[id] = next_enable[id];
      model_source[id] = next_source[id];
      model_order[id] = next_order[id];
      model_freq[id] = next_freq[id];
      model_generation[id] = next_generation[id];
    end
  endfunction

  function automatic void model_pass(bit commit, int nret, logic [23:0] ret0, logic [23:0] ret1);
    logic [23:0] r;
    int order_min, order_max;
    if (commit) begin
      for (int s = 0; s < 4; s++) begin
        model_work_order[s] = model_source_order[s];
        if (model_freq_written[s]) model_work_freq[s] = model_source_freq[s];
        model_freq_written[s] = 1'b0;
      end
      model_work_center = model_center;
      model_work_half_bw = model_half_bw;
    end
    for (int k = 0; k < nret; k++) begin
      r = (k == 0) ? ret0 : ret1;
      model_work_freq[r[23:22]] = khz_to_freq(int'(r[21:0]));
    end
    model_candidate_count = 0;
    for (int s = 0; s < 4; s++) begin
      if (!model_work_order[s][31]) continue;
      order_min = int'(model_work_order[s][7:0]);
      order_max = int'(model_work_order[s][15:8]);
      for (int o = order_min; o <= order_max; o++)
        for (int band = 0; band < 2; band++)
          if (model_candidate_count < 256) begin
            model_candidate[model_candidate_count] = candidate_word(s, o, band, model_work_freq[s],
                                                  model_work_center[band], model_work_half_bw[band]);
            model_candidate_count++;
          end
    end
    model_select();
  endfunction

  task automatic check_slots(string what);
    logic [31:0] word;
    for (int id = 0; id < SLOTS; id++) begin
      word = 32'(model_generation[id] % 8);
      if (model_enable[id])
        word |= 32'h8000_0000 | (32'((id >> 1) & 1) << 30) | (32'(model_source[id]) << 28) | (32'(model_order[id]) << 20);
      expect_reg(A_SLOT + 4 * id, word, 32'hFFFF_FFFF, $sformatf("%s, SLOT%0d", what, id));
      expect_reg(A_SLOT_FREQ + 4 * id, model_enable[id] ? model_freq[id] : 32'h0, 32'hFFFF_FFFF,
                 $sformatf("%s, SLOT%0d_FREQ", what, id));
    end
  endtask

  task automatic check_work_freq(string what);
    for (int s = 0; s < 4; s++) begin
      expect_reg(A_WORK_FREQ + 8 * s, model_work_freq[s][31:0], 32'hFFFF_FFFF, $sformatf("%s, WORK%0d_FREQ_LO", what, s));
      expect_reg(A_WORK_FREQ + 8 * s + 4, {24'h0, model_work_freq[s][39:32]}, 32'hFFFF_FFFF,
                 $sformatf("%s, WORK%0d_FREQ_HI", what, s));
    end
  endtask

  task automatic check_candidate(int index);
    logic [31:0] low, high;
    apb_read(A_CANDIDATE + 4 * index, low);
    apb_read(A_CAND_HIGH, high);
    if ({high, low} !== model_candidate[index])
      fail($sformatf("candidate %0d reads %h, expected %h", index, {high, low}, model_candidate[index]));
  endtask

  // Vector cases

  int setup_words = 0;

  task automatic load_case(string name, output bit ok);
    string dir;
    int n, waits;
    dir = {"tests/cases/", name, CASE_SUFFIX, "/"};
    ok = 1'b1;
    foreach (setup_mem[k]) setup_mem[k] = 32'hBAD0_BAD0;
    foreach (frame_mem[k]) frame_mem[k] = 32'hBAD0_BAD0;
    foreach (expect_mem[k]) expect_mem[k] = 32'hBAD0_BAD0;
    foreach (final_mem[k]) final_mem[k] = 32'hBAD0_BAD0;
    $readmemh({dir, "setup.hex"}, setup_mem);
    $readmemh({dir, "frames.hex"}, frame_mem);
    $readmemh({dir, "expected.hex"}, expect_mem);
    $readmemh({dir, "final.hex"}, final_mem);

    // A missing or empty file leaves its first word at the fill value
    if (setup_mem[0] === 32'hBAD0_BAD0 || frame_mem[0] === 32'hBAD0_BAD0 ||
        expect_mem[0] === 32'hBAD0_BAD0 || final_mem[0] === 32'hBAD0_BAD0) begin
      fail($sformatf("vector files of case %s are missing or empty under %s", name, dir));
      ok = 1'b0;
      return;
    end

    // Count frames up to the end marker
    vector_frames = -1;
    for (n = 0; n < MAX_FRAMES; n++) begin
      if (frame_mem[11 * n] === 32'hF) begin
        vector_frames = n;
        break;
      end
      if ((frame_mem[11 * n] !== 32'h0 && frame_mem[11 * n] !== 32'h1) ||
          (frame_mem[11 * n + 3] !== 32'h0 && frame_mem[11 * n + 3] !== 32'h1) ||
          $isunknown(frame_mem[11 * n + 6]) || frame_mem[11 * n + 6] > 32'hF) begin
        fail($sformatf("frames.hex of %s: line %0d is malformed", name, n));
        ok = 1'b0;
        return;
      end
    end
    if (vector_frames <= 0 || frame_mem[0] !== 32'h1) begin
      fail($sformatf("frames.hex of %s: no end marker or no L1 sample in frame 0", name));
      ok = 1'b0;
      return;
    end

    // Check that the expected outputs line up with the frames
    for (n = 0; n < vector_frames; n++) begin
      if (expect_mem[6 * n] !== frame_mem[11 * n] || expect_mem[6 * n + 3] !== frame_mem[11 * n + 3] ||
          (expect_mem[6 * n] === 32'h0 && (expect_mem[6 * n + 1] | expect_mem[6 * n + 2]) !== 32'h0) ||
          (expect_mem[6 * n + 3] === 32'h0 && (expect_mem[6 * n + 4] | expect_mem[6 * n + 5]) !== 32'h0)) begin
        fail($sformatf("expected.hex of %s: line %0d does not match frame %0d", name, n, n));
        ok = 1'b0;
        return;
      end
    end
    if (expect_mem[6 * vector_frames] !== 32'hF) begin
      fail($sformatf("expected.hex of %s: end marker not after %0d lines", name, vector_frames));
      ok = 1'b0;
      return;
    end

    // Find the end markers of the setup and final lists
    waits = 0;
    setup_words = -1;
    for (n = 0; n < 2048; n++) begin
      if (setup_mem[2 * n] === 32'hFFF) begin
        setup_words = n;
        break;
      end
      if (setup_mem[2 * n] === 32'hFFD) waits += int'(setup_mem[2 * n + 1]);
    end
    ok = ok && setup_words >= 0;
    n = 0;
    while (n < 256 && final_mem[2 * n] !== 32'hFFF) n++;
    ok = ok && n < 256;
    if (!ok) begin
      fail($sformatf("setup.hex or final.hex of %s has no end marker", name));
      return;
    end
    load_writes(dir, name, ok);
    if (!ok) return;
    watchdog_cycles = 2 * (waits + 60 * setup_words + 4 * vector_frames) + 40000;
    $display("BENCH %s: case %s has %0d setup commands and %0d frames", test_name, name, setup_words, vector_frames);
  endtask

  task automatic run_setup();
    logic [31:0] addr, data;
    for (int n = 0; n < setup_words; n++) begin
      addr = setup_mem[2 * n];
      data = setup_mem[2 * n + 1];
      if (addr < 32'hFF0) begin
        apb_write(int'(addr), data);
      end else if (addr == 32'hFFC) begin
        retune_at(cyc + 2, data[23:0]);
        wait_cycles(3);
      end else if (addr == 32'hFFD) begin
        wait_cycles(int'(data));
      end else begin
        fail($sformatf("setup.hex: unknown command %h", addr));
      end
    end
  endtask

  // Writes in mid-run, from the case's writes.hex when it has one: input
  // frame, address and data, three words a write
  localparam int MAX_WRITES = 64;
  localparam longint WRITE_MARGIN_PS = 100;

  logic [31:0] write_mem [0:3*MAX_WRITES+2];
  int write_count = 0;

  task automatic load_writes(string dir, string name, output bit ok);
    int fd, n;
    ok = 1'b1;
    write_count = 0;
    fd = $fopen({dir, "writes.hex"}, "r");
    if (fd == 0) return;
    $fclose(fd);
    foreach (write_mem[k]) write_mem[k] = 32'hBAD0_BAD0;
    $readmemh({dir, "writes.hex"}, write_mem);
    for (n = 0; n < MAX_WRITES && write_mem[3 * n] !== 32'hF_FFFF; n++) begin
      if ($isunknown({write_mem[3 * n], write_mem[3 * n + 1], write_mem[3 * n + 2]}) ||
          write_mem[3 * n] === 32'hBAD0_BAD0 || int'(write_mem[3 * n]) >= vector_frames ||
          write_mem[3 * n + 1] >= 32'hFF0 || (n > 0 && write_mem[3 * n] <= write_mem[3 * n - 3])) begin
        fail($sformatf("writes.hex of %s: write %0d is malformed or out of order", name, n));
        ok = 1'b0;
        return;
      end
    end
    if (n == MAX_WRITES || n == 0) begin
      fail($sformatf("writes.hex of %s has no end marker or no write", name));
      ok = 1'b0;
      return;
    end
    write_count = n;
    $display("BENCH %s: case %s has %0d writes in mid-run", test_name, name, write_count);
  endtask

  // The lanes sample CTRL once a frame, at their commit. A write that the
  // model takes at the output of input frame F must execute 14 to 17 cycles
  // before that output leaves the east port. One cycle later it reaches the
  // next frame's output, and one cycle earlier the frame before.
  localparam int WRITE_LEAD = 14;

  // Aim each write at its four cycles. The request rises at a pclk rising
  // edge, and the command executes two clk_dsp edges after the first edge
  // that follows it. Edges closer than WRITE_MARGIN_PS are skipped.
  task automatic run_writes(int t0);
    longint half, period, raise, offset;
    int first, last, exec_cycle, frame;
    apb_result_t r;
    half = longint'($floor(half_ns * 1000.0 + 0.5));
    period = 2 * half;
    offset = longint'($floor(pclk_offset * 1000.0 + 0.5));
    for (int n = 0; n < write_count; n++) begin
      frame = int'(write_mem[3 * n]);
      last = t0 + 4 * frame + LATENCY - WRITE_LEAD;
      first = last - 3;
      raise = offset + ((now_ps() + 2 * PCLK_PERIOD_PS - offset) / PCLK_PERIOD_PS + 1) * PCLK_PERIOD_PS;
      exec_cycle = 0;
      while (exec_cycle <= last) begin
        exec_cycle = int'((raise - half) / period) + 4;
        if (exec_cycle >= first && exec_cycle <= last && (raise - half) % period >= WRITE_MARGIN_PS &&
            (raise - half) % period <= period - WRITE_MARGIN_PS)
          break;
        raise += PCLK_PERIOD_PS;
      end
      if (exec_cycle > last) begin
        fail($sformatf("stimulus: write %0d of frame %0d cannot execute in cycles %0d to %0d", n, frame, first, last));
        continue;
      end
      wait_until_ps(raise - PCLK_PERIOD_PS / 2);
      apb_xfer(1'b1, int'(write_mem[3 * n + 1]), write_mem[3 * n + 2], r, 1'b1);
      if (r.err || r.aborted) fail($sformatf("write %0d of frame %0d ended with apb_pslverr", n, frame));
      $display("BENCH %s: write of %h to %s for the output of frame %0d executed in cycle %0d",
               test_name, write_mem[3 * n + 2], reg_name(int'(write_mem[3 * n + 1])), frame, exec_cycle);
    end
  endtask

  task automatic check_final();
    int addr;
    logic [31:0] mask;
    for (int n = 0; final_mem[2 * n] !== 32'hFFF; n++) begin
      addr = int'(final_mem[2 * n]);
      mask = (addr == A_STATUS) ? 32'h0000_001F : 32'hFFFF_FFFF;
      expect_reg(addr, final_mem[2 * n + 1], mask, "final register");
    end
  endtask

  // Longest run of input frames with both samples and no retune
  task automatic steady_stretch(output int first, output int length);
    int run_first, run_len;
    first = 0;
    length = 0;
    run_len = 0;
    run_first = 0;
    for (int m = 0; m < vector_frames; m++) begin
      if (frame_mem[11 * m] == 1 && frame_mem[11 * m + 3] == 1 && frame_mem[11 * m + 6] == 0) begin
        if (run_len == 0) run_first = m;
        run_len++;
        if (run_len > length) begin
          first = run_first;
          length = run_len;
        end
      end else begin
        run_len = 0;
      end
    end
  endtask

  // Read UPDATE_COUNT twice, a whole number of blocks apart. An update is
  // issued every 8 cycles, so a read that crossed one cycle later would be
  // off by one. The pclk span is chosen within a few percent of a clk_dsp
  // cycle of the block span, and only start edges that keep every pclk edge
  // of the crossing clear of clk_dsp edges are used, so both reads sample
  // the counter at the same point of the schedule.
  // At three lanes the issues come 5 or 6 cycles apart, and the same holds.
  task automatic measure_updates(int t0);
    int first, length, start_frame, end_frame, blocks, span, pairs, total;
    real best, delta, lo, hi, t, first_edge, f;
    logic [31:0] r1, r2;
    apb_result_t r;
    bit safe;

    steady_stretch(first, length);
    start_frame = ((first + RING + BLOCK - 1) / BLOCK + 3) * BLOCK;
    end_frame = ((first + length + RING) / BLOCK - 1) * BLOCK;
    best = 1.0;
    blocks = 0;
    span = 0;
    for (int n = 1; n <= 16; n++) begin
      int pclk_cycles;
      pclk_cycles = $rtoi(64.0 * n * dsp_period / PCLK_PERIOD + 0.5);
      delta = (pclk_cycles * PCLK_PERIOD - 64.0 * n * dsp_period) / dsp_period;
      if ((delta < 0 ? -delta : delta) < best - 0.01) begin
        best = delta < 0 ? -delta : delta;
        blocks = n;
        span = pclk_cycles;
      end
    end
    delta = (span * PCLK_PERIOD - 64.0 * blocks * dsp_period) / dsp_period;
    lo = 0.03 + (delta < 0 ? -delta : 0.0);
    hi = 0.97 - (delta > 0 ? delta : 0.0);
    if (blocks == 0 || best > 0.2) begin
      fail("no pclk spacing matches a whole number of blocks");
      return;
    end
    $display("BENCH %s: update count over %0d blocks (%0d pclk cycles) in frames %0d to %0d",
             test_name, blocks, span, start_frame, end_frame);

    pairs = 0;
    total = 0;
    t = dsp_edge_time(t0 + 4 * start_frame);
    while (pairs < 3 && t + span * PCLK_PERIOD + 400.0 < dsp_edge_time(t0 + 4 * end_frame)) begin
      first_edge = next_pclk_edge(t + 30.0);
      do begin
        safe = 1'b1;
        for (int j = 0; j < 16; j++) begin
          f = (first_edge + j * PCLK_PERIOD - half_ns) / dsp_period;
          f = f - $floor(f);
          if (f < lo || f > hi) safe = 1'b0;
        end
        if (!safe) first_edge += PCLK_PERIOD;
      end while (!safe);
      wait_until_time(first_edge - PCLK_PERIOD / 2.0);
      apb_xfer(1'b0, A_UPDATE_COUNT, 32'h0, r, 1'b1);
      r1 = r.rdata;
      if (r.err || r.aborted) fail("UPDATE_COUNT read failed");
      wait_until_time(first_edge + span * PCLK_PERIOD - PCLK_PERIOD / 2.0);
      apb_xfer(1'b0, A_UPDATE_COUNT, 32'h0, r, 1'b1);
      r2 = r.rdata;
      if (r.err || r.aborted) fail("UPDATE_COUNT read failed");
      $display("BENCH %s: UPDATE_COUNT %0d then %0d, %0d updates in %0d blocks",
               test_name, r1, r2, r2 - r1, blocks);
      if (r2 - r1 != 32'(4 * LANES * blocks))
        fail($sformatf("%0d updates in %0d blocks, expected %0d", r2 - r1, blocks, 4 * LANES * blocks));
      total += int'(r2 - r1);
      pairs++;
      t = first_edge + span * PCLK_PERIOD + 200.0;
    end
    if (pairs == 0) begin
      fail("the steady stretch is too short for the update count");
      return;
    end
    $display("FIGURE updates_per_block %0.2f", real'(total) / (pairs * blocks));
  endtask

  task automatic cycles_per_sample();
    int first, length, span;
    real worst, value;
    steady_stretch(first, length);
    worst = 0.0;
    if (length < 2 || !east_cyc_l1.exists(first) || !east_cyc_l1.exists(first + length - 1) ||
        !east_cyc_l5.exists(first) || !east_cyc_l5.exists(first + length - 1)) begin
      fail("no steady stretch of east valids for the sample rate");
      return;
    end
    span = east_cyc_l1[first + length - 1] - east_cyc_l1[first];
    value = real'(span) / (length - 1);
    if (value > worst) worst = value;
    span = east_cyc_l5[first + length - 1] - east_cyc_l5[first];
    value = real'(span) / (length - 1);
    if (value > worst) worst = value;
    $display("BENCH %s: steady stretch of frames %0d to %0d", test_name, first, first + length - 1);
    $display("FIGURE cycles_per_sample %0.2f", worst);
    if (worst != 4.0) fail($sformatf("%0.3f cycles between east valids, expected 4", worst));
  endtask

  // Depth of every slot's tone at the ports, over the window of the case's
  // figures.txt, with the phase counted from the window's first output.
  // This holds each slot to the bar on its own, beside the match with the
  // model.
  localparam real SLOT_DEPTH_DB = 40.0;

  task automatic check_slot_depths(string name);
    string line, key, text;
    int fd, first, blocks, count, frame, band;
    longint unsigned freq [SLOTS];
    bit have [SLOTS];
    real angle, c, s, xr, xi, yr, yi, in_re, in_im, out_re, out_im, power_in, power_out, depth, worst;
    first = -1;
    blocks = -1;
    foreach (have[id]) have[id] = 1'b0;
    fd = $fopen({"tests/cases/", name, CASE_SUFFIX, "/figures.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("figures.txt of case %s is missing", name));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s %s", key, text) != 2) continue;
      if (key == "window_first_output") void'($sscanf(text, "%d", first));
      if (key == "window_blocks") void'($sscanf(text, "%d", blocks));
      for (int id = 0; id < SLOTS; id++)
        if (key == $sformatf("slot%0d_tone_freq", id)) have[id] = ($sscanf(text, "%d", freq[id]) == 1);
    end
    $fclose(fd);
    if (first < 0 || blocks <= 0 || have.sum() with (int'(item)) != SLOTS) begin
      fail($sformatf("figures.txt of case %s lacks the window or a slot's tone frequency", name));
      return;
    end

    // Rotate each band's inputs and outputs by the slot's tone and average
    count = blocks * BLOCK;
    worst = 1000.0;
    for (int id = 0; id < SLOTS; id++) begin
      band = (id >> 1) & 1;
      in_re = 0.0;
      in_im = 0.0;
      out_re = 0.0;
      out_im = 0.0;
      for (int n = 0; n < count; n++) begin
        frame = first + n;
        angle = -2.0 * 3.14159265358979323846 * real'((freq[id] * longint'(n)) % 64'h1_0000_0000) / 4294967296.0;
        c = $cos(angle);
        s = $sin(angle);
        if (band == 0 ? !east_data_l1.exists(frame) : !east_data_l5.exists(frame)) begin
          fail($sformatf("slot %0d: no %s output of frame %0d in the window", id, band_name(band), frame));
          return;
        end
        if (band == 0 ? west_data_l1.exists(frame) : west_data_l5.exists(frame)) begin
          xr = $itor($signed(band == 0 ? west_data_l1[frame][15:0] : west_data_l5[frame][15:0]));
          xi = $itor($signed(band == 0 ? west_data_l1[frame][31:16] : west_data_l5[frame][31:16]));
          in_re += xr * c - xi * s;
          in_im += xr * s + xi * c;
        end
        yr = $itor($signed(band == 0 ? east_data_l1[frame][15:0] : east_data_l5[frame][15:0]));
        yi = $itor($signed(band == 0 ? east_data_l1[frame][31:16] : east_data_l5[frame][31:16]));
        out_re += yr * c - yi * s;
        out_im += yr * s + yi * c;
      end
      power_in = (in_re * in_re + in_im * in_im) / (count * count);
      power_out = (out_re * out_re + out_im * out_im) / (count * count);
      depth = 10.0 * $log10(power_in / (power_out > 1.0e-3 ? power_out : 1.0e-3));
      if (depth < worst) worst = depth;
      $display("BENCH %s: slot %0d (%s) tone %0.1f dB below its input over outputs %0d to %0d",
               test_name, id, band_name(band), depth, first, first + count - 1);
      if (depth < SLOT_DEPTH_DB)
        fail($sformatf("slot %0d removed %0.1f dB of its tone, expected at least %0.1f", id, depth, SLOT_DEPTH_DB));
    end
    $display("BENCH %s: shallowest slot tone %0.1f dB", test_name, worst);
  endtask

  task automatic run_vectors(string name);
    bit ok;
    int t0, valid1, valid5;
    phase($sformatf("loading case %s", name));
    load_case(name, ok);
    if (!ok) return;
    init_run();

    phase("setup commands");
    run_setup();
    wait_sets_idle("end of setup");

    phase("frames");
    t0 = cyc + 16;
    vector_mode = 1'b1;
    traffic_start = t0;
    traffic_on = 1'b1;
    fork
      if (name == "workload") measure_updates(t0);
      if (write_count > 0) run_writes(t0);
      begin
        for (int m = 1024; m < vector_frames + RING; m += 1024) begin
          wait_until_cycle(t0 + 4 * m);
          phase($sformatf("frame %0d", m));
        end
        wait_until_cycle(t0 + 4 * vector_frames + LATENCY + 8);
      end
    join
    traffic_on = 1'b0;

    valid1 = 0;
    valid5 = 0;
    for (int m = 0; m < vector_frames; m++) begin
      valid1 += int'(frame_mem[11 * m][0]);
      valid5 += int'(frame_mem[11 * m + 3][0]);
    end
    if (matched[0] != valid1 || matched[1] != valid5)
      fail($sformatf("%0d L1 and %0d L5 outputs matched, the case has %0d and %0d samples",
                     matched[0], matched[1], valid1, valid5));
    if (name == "workload") cycles_per_sample();
    if (LANES > 2 && name == "converge") check_slot_depths(name);

    phase("final registers");
    wait_cycles(512);
    check_final();
  endtask

  // Directed tests

  task automatic load_table(int amplitude);
    for (int n = 0; n < 256; n++) apb_write(A_SINCOS + 4 * n, sincos_word(n, amplitude));
  endtask

  // Reset of the clk_dsp domain
  task automatic test_reset_dsp();
    apb_result_t r;
    real t;
    bit stop;
    int ops;
    watchdog_cycles = 80000;
    init_run();
    model_reset();

    phase("configuration");
    write_config_set();
    start_traffic(100);
    wait_cycles(LATENCY + 64 + int'(rnd(0) % 600));

    phase("minimum reset during a write crossing");
    fork
      apb_xfer(1'b1, A_RLS_P0, 32'h0001_2345, r);
      begin
        @(negedge pclk);
        wait (apb_psel === 1'b1);
        @(posedge pclk);
        t = $realtime + PCLK_PERIOD * (rnd(0) % 2) + (rnd(0) % 15000) / 1000.0;
        dsp_reset_at(t, 4);
      end
    join
    if (!r.dsp_hit) fail("stimulus: the reset missed the write crossing");
    else if (r.aborted || !r.err) fail("a transfer that overlapped rst_dsp_n ended without apb_pslverr");
    $display("BENCH %s: overlapped transfer ended after %0d access cycles, apb_pslverr %0d",
             test_name, r.waits, r.err);
    check_config_reset("after the reset during a crossing");
    wait_cycles(LATENCY + 64);
    expect_epoch_output("reset during a crossing");

    phase("access in the first pclk cycle after a reset");
    write_config_set();
    dsp_reset_at($realtime + (rnd(0) % 40000) / 1000.0, 4);
    apb_xfer(1'b0, A_RLS_CFG, 32'h0, r, 1'b1);
    if (r.err || r.aborted || r.rdata !== RLS_CFG_RESET)
      fail($sformatf("first access after the reset: RLS_CFG %h, apb_pslverr %0d", r.rdata, r.err));
    check_config_reset("after the reset");
    apb_write(A_RLS_ENERGY, 32'h0000_ABCD);
    expect_reg(A_RLS_ENERGY, 32'h0000_ABCD, 32'hFFFF_FFFF, "write after the reset");
    wait_cycles(LATENCY + 64);
    expect_epoch_output("reset between transfers");

    phase("transfer started during a minimum reset");
    fork
      dsp_reset_at($realtime + 5.0 + (rnd(0) % 20000) / 1000.0, 4);
      begin
        wait (rst_dsp_n === 1'b0);
        #0.5;
        apb_xfer(1'b1, A_CTRL, ALL_LANES, r, 1'b1);
      end
    join
    if (r.aborted || !r.err) fail("a write started while rst_dsp_n was low ended without apb_pslverr");
    $display("BENCH %s: transfer started in the reset ended after %0d access cycles", test_name, r.waits);
    expect_reg(A_CTRL, 32'h0, 32'hFFFF_FFFF, "write refused during the reset");
    wait_cycles(LATENCY + 64);
    expect_epoch_output("short reset with a transfer");

    phase("transfers during a long reset");
    fork
      dsp_reset_at($realtime + 10.0, 48);
      begin
        wait (rst_dsp_n === 1'b0);
        #(3 * PCLK_PERIOD);
        apb_xfer(1'b1, A_RLS_P0, 32'h0000_0005, r);
        if (r.aborted || !r.err || r.waits > 3)
          fail($sformatf("write during the reset: apb_pslverr %0d after %0d access cycles", r.err, r.waits));
        apb_xfer(1'b0, A_ID, 32'h0, r);
        if (r.aborted || !r.err || r.waits > 3)
          fail($sformatf("read during the reset: apb_pslverr %0d after %0d access cycles", r.err, r.waits));
        if (rst_dsp_n !== 1'b0) fail("stimulus: the long reset ended before its transfers");
      end
    join
    expect_reg(A_RLS_P0, RLS_P0_RESET, 32'hFFFF_FFFF, "write refused during the long reset");
    wait_cycles(LATENCY + 64);
    expect_epoch_output("long reset");

    phase("reset from a busy state");
    write40(A_SRC_FREQ, khz_to_freq(392700));
    apb_write(A_SRC_ORDER, 32'h8000_0403);
    write40(A_SRC_FREQ + 16, khz_to_freq(10000));
    apb_write(A_SRC_ORDER + 8, 32'h8000_9E75);
    write40(A_L1_CENTER, khz_to_freq(1575420));
    apb_write(A_L1_HALF_BW, khz_to_freq(10000));
    write40(A_L5_CENTER, khz_to_freq(1176450));
    apb_write(A_L5_HALF_BW, khz_to_freq(10000));
    apb_write(A_CTRL, 32'h0000_0100 | ALL_LANES);
    apb_write(A_COMMIT, 32'h1);
    apb_write(A_CAPT_CTRL, 32'h0000_0003);
    stop = 1'b0;
    ops = 0;
    fork
      begin
        int addr, choice;
        while (!stop) begin
          choice = int'(rnd(0) % 8);
          if (choice < 3) begin
            addr = reg_addr(int'(rnd(0) % NREGS));
            apb_xfer(1'b0, addr, 32'h0, r);
          end else if (choice < 5) begin
            addr = config_addr[1 + int'(rnd(0) % (NCONFIG - 1))];
            apb_xfer(1'b1, addr, rnd(0) & rw_mask(addr), r);
          end else if (choice == 5) begin
            addr = A_COMMIT;
            apb_xfer(1'b1, addr, 32'h1, r);
          end else begin
            addr = A_STATUS;
            retune_at(cyc + 2 + int'(rnd(0) % 8), {2'(rnd(0) % 4), 22'(392000 + rnd(0) % 1000)});
            apb_xfer(1'b0, addr, 32'h0, r);
          end
          ops++;
          if (r.dsp_hit && !r.aborted && !r.err) fail("a transfer that overlapped rst_dsp_n ended without apb_pslverr");
          if (!r.dsp_hit && (r.aborted || r.err)) fail($sformatf("busy traffic: transfer to 0x%03h failed", addr));
        end
      end
      begin
        wait_cycles(400 + int'(rnd(0) % 2400));
        fork
          dsp_reset_at($realtime + (rnd(0) % 7000) / 1000.0, 4);
          begin
            wait (rst_dsp_n === 1'b0);
            stop = 1'b1;
          end
        join
      end
    join
    $display("BENCH %s: reset after %0d random transfers and retunes", test_name, ops);
    check_reset_values("after the reset from a busy state", 1'b1);

    // Expect no hand-off while every slot is disabled
    wait_status(ST_ALIGNED, ST_ALIGNED, 400, "alignment after the busy reset");
    expect_reg(A_UPDATE_COUNT, 32'h0, 32'hFFFF_FFFF, "first block after the busy reset");
    wait_cycles(LATENCY + 64);
    expect_reg(A_UPDATE_COUNT, 32'h0, 32'hFFFF_FFFF, "no slot enabled since the busy reset");
    expect_epoch_output("reset from a busy state");

    reset_in_pass();
    reset_in_capture();
    drain();
  endtask

  // Reset while a pass of 256 candidates runs, then a full pass
  task automatic reset_in_pass();
    phase("reset during a predictor pass");
    write40(A_SRC_FREQ + 16, khz_to_freq(10000));
    apb_write(A_SRC_ORDER + 8, 32'h8000_C801);
    write40(A_L1_CENTER, khz_to_freq(1575420));
    apb_write(A_L1_HALF_BW, khz_to_freq(10000));
    write40(A_L5_CENTER, khz_to_freq(1176450));
    apb_write(A_L5_HALF_BW, khz_to_freq(10000));
    apb_write(A_COMMIT, 32'h1);
    wait_status(ST_PASS_BUSY, ST_PASS_BUSY, 400, "pass before the reset");
    dsp_reset_at($realtime + 2.0, 4);
    check_reset_values("after a reset during a pass", 1'b1);

    phase("pass after the reset");
    model_reset();
    model_on = 1'b1;
    write40(A_SRC_FREQ, khz_to_freq(392700));
    apb_write(A_SRC_ORDER, 32'h8000_0503);
    write40(A_SRC_FREQ + 8, khz_to_freq(5000));
    apb_write(A_SRC_ORDER + 4, 32'h8000_EDEA);
    write40(A_SRC_FREQ + 16, khz_to_freq(10000));
    apb_write(A_SRC_ORDER + 8, 32'h8000_9E9D);
    write40(A_SRC_FREQ + 24, khz_to_freq(19200));
    apb_write(A_SRC_ORDER + 12, 32'h8000_523D);
    write40(A_L1_CENTER, khz_to_freq(1575420));
    apb_write(A_L1_HALF_BW, khz_to_freq(10000));
    write40(A_L5_CENTER, khz_to_freq(1176450));
    apb_write(A_L5_HALF_BW, khz_to_freq(10000));

    // Widen the L1 harmonics of source 2 so that the third lane's L1 slots get candidates too
    if (LANES > 2) begin
      apb_write(A_SRC_ORDER + 8, 32'h8000_9F9C);
      apb_write(A_L1_HALF_BW, khz_to_freq(20000));
    end
    apb_write(A_COMMIT, 32'h1);
    wait_sets_idle("pass after the reset");
    expect_reg(A_CAND_COUNT, model_candidate_count, 32'hFFFF_FFFF, "pass after the reset");
    for (int n = 0; n < model_candidate_count; n++) check_candidate(n);
    check_slots("pass after the reset");
    for (int id = 0; id < SLOTS; id++)
      if (!model_enable[id]) fail($sformatf("stimulus: spur %0d has no candidate after the reset", id));
    check_work_freq("pass after the reset");
    model_on = 1'b0;
  endtask

  // Reset an L1 capture while every spur updates, then capture again
  task automatic reset_in_capture();
    logic [31:0] got;
    int arm_start, arm_end, first;
    seen_t captured [256];
    phase("reset during a capture and spur updates");
    apb_write(A_CTRL, ALL_LANES);
    wait_cycles(LATENCY + 64);
    apb_read(A_UPDATE_COUNT, got);
    $display("BENCH %s: %0d hand-offs counted before the reset", test_name, got);
    if (got == 0) fail("stimulus: no hand-off was counted before the reset");
    apb_write(A_CAPT_CTRL, 32'h0000_0001);
    wait_cycles(400);
    expect_reg(A_STATUS, ST_CAPT_BUSY, ST_CAPT_BUSY | ST_CAPT_DONE, "capture before the reset");
    dsp_reset_at($realtime + 2.0, 4);
    check_config_reset("after a reset during a capture");
    expect_reg(A_STATUS, 32'h0, ST_CAPT_BUSY | ST_CAPT_DONE, "capture state after the reset");
    wait_status(ST_ALIGNED, ST_ALIGNED, 400, "alignment after the capture reset");
    expect_reg(A_UPDATE_COUNT, 32'h0, 32'hFFFF_FFFF, "first block after the capture reset");

    phase("capture after the reset");
    wait_cycles(LATENCY + 64);
    arm_start = cyc;
    apb_write(A_CAPT_CTRL, 32'h0000_0001);
    arm_end = cyc;
    wait_status(ST_CAPT_BUSY, 32'h0, 4 * 256 + 600, "capture after the reset");
    expect_reg(A_STATUS, ST_CAPT_DONE, ST_CAPT_BUSY | ST_CAPT_DONE, "capture after the reset finished");
    first = -1;
    apb_read(A_CAPTURE, got);
    foreach (seen_l1[k]) begin
      if (first < 0 && seen_l1[k].cyc >= arm_start - 8 && seen_l1[k].cyc <= arm_end + 24 && seen_l1[k].data === got)
        first = k;
    end
    if (first < 0 || first + 255 >= seen_l1.size()) begin
      fail($sformatf("capture word 0 %h matches no L1 output near the arm", got));
    end else begin
      // Copy the outputs first, because the log drops old entries during the reads
      for (int n = 0; n < 256; n++) captured[n] = seen_l1[first + n];
      for (int n = 1; n < 256; n++) begin
        apb_read(A_CAPTURE + 4 * n, got);
        if (got !== captured[n].data) begin
          fail($sformatf("capture word %0d is %h, the L1 output of cycle %0d was %h",
                         n, got, captured[n].cyc, captured[n].data));
          break;
        end
      end
    end
    apb_write(A_STATUS, ST_CAPT_DONE);
    expect_reg(A_UPDATE_COUNT, 32'h0, 32'hFFFF_FFFF, "no slot enabled since the capture reset");
    expect_epoch_output("capture after the reset");
  endtask

  // Reset of the APB handshake
  task automatic test_reset_apb();
    apb_result_t r, r2;
    logic [31:0] old_value, new_value, other, got;
    int write_len, read_len, took_new, m;
    watchdog_cycles = 60000;
    init_run();

    phase("configuration");
    write_config_set();
    start_traffic(100);
    apb_write(A_L5_HALF_BW, 32'h1234_5678);
    apb_xfer(1'b1, A_L1_HALF_BW, 32'h0F0F_0F0F, r);
    write_len = r.waits;
    apb_xfer(1'b0, A_L1_HALF_BW, 32'h0, r);
    read_len = r.waits;
    $display("BENCH %s: a write takes %0d and a read %0d access cycles", test_name, write_len, read_len);
    wait_cycles(LATENCY + 32);

    phase("presetn in each cycle of a write crossing");
    took_new = 0;
    for (int k = -1; k <= write_len + 2; k++) begin
      old_value = rnd(0);
      new_value = ~old_value;
      other = rnd(0);
      apb_write(A_L1_HALF_BW, old_value);
      apb_write(A_L5_HALF_BW, other);
      fork
        apb_xfer(1'b1, A_L1_HALF_BW, new_value, r);
        begin
          @(negedge pclk);
          wait (apb_psel === 1'b1);
          if (k >= 0) @(posedge pclk);
          repeat (k) @(posedge pclk);
          apb_reset_at($realtime + 5.0, 4);
          if (k % 2 != 0) begin
            apb_xfer(1'b0, A_L5_HALF_BW, 32'h0, r2, 1'b1);
            if (r2.err || r2.aborted || r2.rdata !== other)
              fail($sformatf("first read after presetn: %h, expected %h, apb_pslverr %0d", r2.rdata, other, r2.err));
          end else begin
            apb_xfer(1'b1, A_L5_CENTER, other, r2, 1'b1);
            if (r2.err || r2.aborted) fail("first write after presetn failed");
            expect_reg(A_L5_CENTER, other, 32'hFFFF_FFFF, "first write after presetn");
          end
        end
      join
      apb_read(A_L1_HALF_BW, got);
      if (got === new_value) took_new++;
      else if (got !== old_value)
        fail($sformatf("presetn in write cycle %0d: L1_HALF_BW %h, neither old %h nor new %h",
                       k, got, old_value, new_value));
      if (!r.aborted && got !== new_value) fail($sformatf("completed write in cycle %0d did not take effect", k));
    end
    $display("BENCH %s: %0d of %0d interrupted writes took effect", test_name, took_new, write_len + 4);

    phase("presetn in each cycle of a read crossing");
    for (int k = -1; k <= read_len + 2; k++) begin
      old_value = rnd(0);
      other = ~old_value;
      apb_write(A_L1_HALF_BW, old_value);
      apb_write(A_L5_HALF_BW, other);
      fork
        apb_xfer(1'b0, A_L5_HALF_BW, 32'h0, r);
        begin
          @(negedge pclk);
          wait (apb_psel === 1'b1);
          if (k >= 0) @(posedge pclk);
          repeat (k) @(posedge pclk);
          apb_reset_at($realtime + 5.0, 4);
          apb_xfer(1'b0, A_L1_HALF_BW, 32'h0, r2, 1'b1);
          if (r2.err || r2.aborted || r2.rdata !== old_value)
            fail($sformatf("first read after presetn in read cycle %0d: %h, expected %h, apb_pslverr %0d",
                           k, r2.rdata, old_value, r2.err));
        end
      join
      if (!r.aborted && (r.err || r.rdata !== other))
        fail($sformatf("read completed before presetn in cycle %0d returned %h", k, r.rdata));
      expect_reg(A_L5_HALF_BW, other, 32'hFFFF_FFFF, "register behind an interrupted read");
    end

    phase("presetn between transfers");
    apb_reset_at($realtime + (rnd(0) % 20000) / 1000.0, 4);
    apb_xfer(1'b0, A_ID, 32'h0, r, 1'b1);
    if (r.err || r.aborted || r.rdata !== ID_VALUE) fail($sformatf("first read after an idle presetn: %h", r.rdata));

    expect_reg(A_CTRL, 32'h0000_0100, 32'hFFFF_FFFF, "presetn kept the clk_dsp configuration");
    expect_reg(A_RLS_CFG, 32'h0000_0A03, 32'hFFFF_FFFF, "presetn kept the clk_dsp configuration");
    expect_reg(A_CAPT_CTRL, 32'h0000_0004, 32'hFFFF_FFFF, "presetn kept the clk_dsp configuration");

    // Hold a COMMIT behind two pending sets. The clk_dsp side is still busy
    // with it when presetn ends and the next transfer arrives.
    phase("presetn while a COMMIT is held");
    for (int s = 1; s < 4; s++) apb_write(A_SRC_ORDER + 4 * s, 32'h0);
    apb_write(A_SRC_ORDER, 32'h8000_0301);
    apb_write(A_L5_HALF_BW, 32'h2468_ACE1);
    m = frame_now() + 4;
    retune_at(frame_cycle(m, 1), {2'd1, 22'd400000});
    retune_at(frame_cycle(m + 1, 1), {2'd1, 22'd400100});
    wait_until_cycle(frame_cycle(m + 3, 0));
    expect_reg(A_STATUS, 32'h80, ST_SETS_PENDING, "two retunes queued");
    fork
      apb_xfer(1'b1, A_COMMIT, 32'h1, r);
      begin
        @(negedge pclk);
        wait (apb_psel === 1'b1);
        repeat (24) @(posedge pclk);
        apb_reset_at($realtime + 5.0, 4);
        apb_xfer(1'b0, A_L5_HALF_BW, 32'h0, r2, 1'b1);
        $display("BENCH %s: first read after presetn ended after %0d access cycles", test_name, r2.waits);
        if (r2.err || r2.aborted || r2.rdata !== 32'h2468_ACE1)
          fail($sformatf("first read after presetn behind a held COMMIT: %h, expected %h, apb_pslverr %0d",
                         r2.rdata, 32'h2468_ACE1, r2.err));
      end
    join
    if (!r.aborted) fail("stimulus: the COMMIT was not held until presetn");
    apb_write(A_L1_HALF_BW, 32'h1357_9BDF);
    expect_reg(A_L1_HALF_BW, 32'h1357_9BDF, 32'hFFFF_FFFF, "write after the held COMMIT");
    wait_sets_idle("held COMMIT");
    expect_reg(A_CAND_COUNT, 32'd6, 32'hFFFF_FFFF, "COMMIT interrupted by presetn took effect");
    if (epoch != 1) fail("stimulus: the clk_dsp domain was reset");
    drain();
  endtask

  // Both resets together and overlapping
  task automatic test_reset_both();
    apb_result_t r, r2;
    real t0, dsp_at, apb_at;
    logic [31:0] value;
    string what;
    bit crossing;
    watchdog_cycles = 80000;
    init_run();
    start_traffic(95);
    wait_cycles(LATENCY + 64);

    for (int s = 0; s < 9; s++) begin
      crossing = (s < 7);
      case (s % 7)
        0: begin what = "both together"; dsp_at = 0.0; apb_at = 0.0; end
        1: begin what = "rst_dsp_n first, presetn inside it"; dsp_at = 0.0; apb_at = 12.0; end
        2: begin what = "presetn first, rst_dsp_n inside it"; dsp_at = 25.0; apb_at = 0.0; end
        3: begin what = "presetn first, rst_dsp_n past its end"; dsp_at = 65.0; apb_at = 0.0; end
        4: begin what = "both ending together"; dsp_at = 80.0 - 4 * dsp_period; apb_at = 0.0; end
        5: begin what = "rst_dsp_n first, presetn after it"; dsp_at = 0.0; apb_at = 35.0; end
        default: begin what = "presetn, then rst_dsp_n in the first access"; dsp_at = 0.0; apb_at = 0.0; end
      endcase
      if (s == 7) begin what = "both together, no transfer"; dsp_at = 0.0; apb_at = 0.0; end
      if (s == 8) begin what = "presetn first, rst_dsp_n past its end, no transfer"; dsp_at = 65.0; apb_at = 0.0; end
      phase(what);
      write_config_set();
      value = ~rnd(0);
      r.aborted = 1'b1;
      fork
        if (crossing) apb_xfer(s % 2 == 0, A_L1_HALF_BW, value, r);
        begin
          if (crossing) begin
            @(negedge pclk);
            wait (apb_psel === 1'b1);
            @(posedge pclk);
            repeat (int'(rnd(0) % 4)) @(posedge pclk);
          end
          t0 = $realtime + 5.0;
          if (s == 6) begin
            apb_reset_at(t0, 4);
            fork
              apb_xfer(1'b0, A_ID, 32'h0, r2, 1'b1);
              begin
                @(posedge pclk);
                dsp_reset_at($realtime + 5.0, 4);
              end
            join
            if (!r2.dsp_hit) fail("stimulus: rst_dsp_n missed the first access");
            else if (r2.aborted || !r2.err)
              fail($sformatf("an access overlapping rst_dsp_n ended without apb_pslverr after %0d access cycles (ID read %h)",
                             r2.waits, r2.rdata));
            apb_xfer(1'b0, A_RLS_CFG, 32'h0, r2, 1'b1);
          end else begin
            fork
              dsp_reset_at(t0 + dsp_at, 4);
              apb_reset_at(t0 + apb_at, 4);
            join
            apb_xfer(1'b0, A_RLS_CFG, 32'h0, r2, 1'b1);
          end
          if (r2.err || r2.aborted || r2.rdata !== RLS_CFG_RESET)
            fail($sformatf("%s: first access after the resets read %h, apb_pslverr %0d", what, r2.rdata, r2.err));
        end
      join
      if (crossing && !r.aborted && !r.err)
        fail($sformatf("%s: the interrupted %s ended without apb_pslverr", what, s % 2 == 0 ? "write" : "read"));
      check_config_reset(what);
      wait_cycles(LATENCY + 64);
      expect_epoch_output(what);
    end
    resets_in_test_mode();
    drain();
  endtask

  // Repeat both resets with the synchronizers bypassed by test_mode
  task automatic resets_in_test_mode();
    apb_result_t r;
    phase("resets in test mode");
    test_mode = 1'b1;
    wait_cycles(8);
    write_config_set();

    fork
      dsp_reset_at($realtime + 10.0, 48);
      begin
        wait (rst_dsp_n === 1'b0);
        #(3 * PCLK_PERIOD);
        apb_xfer(1'b1, A_RLS_P0, 32'h0000_0005, r);
        if (r.aborted || !r.err || r.waits > 3)
          fail($sformatf("test mode, write during rst_dsp_n: apb_pslverr %0d after %0d access cycles", r.err, r.waits));
        apb_xfer(1'b0, A_ID, 32'h0, r);
        if (r.aborted || !r.err || r.waits > 3)
          fail($sformatf("test mode, read during rst_dsp_n: apb_pslverr %0d after %0d access cycles", r.err, r.waits));
        if (rst_dsp_n !== 1'b0) fail("stimulus: the test mode reset ended before its transfers");
      end
    join
    apb_xfer(1'b0, A_RLS_CFG, 32'h0, r, 1'b1);
    if (r.err || r.aborted || r.rdata !== RLS_CFG_RESET)
      fail($sformatf("test mode, first access after rst_dsp_n: RLS_CFG %h, apb_pslverr %0d", r.rdata, r.err));
    check_config_reset("test mode, after rst_dsp_n");
    apb_write(A_RLS_ENERGY, 32'h0001_5A5A);
    expect_reg(A_RLS_ENERGY, 32'h0001_5A5A, 32'hFFFF_FFFF, "test mode, write after rst_dsp_n");

    apb_reset_at($realtime + (rnd(0) % 20000) / 1000.0, 4);
    apb_xfer(1'b0, A_RLS_ENERGY, 32'h0, r, 1'b1);
    if (r.err || r.aborted || r.rdata !== 32'h0001_5A5A)
      fail($sformatf("test mode, first access after presetn: RLS_ENERGY %h, apb_pslverr %0d", r.rdata, r.err));
    wait_cycles(LATENCY + 64);
    expect_epoch_output("reset in test mode");
    test_mode = 1'b0;
    wait_cycles(8);
    expect_reg(A_RLS_ENERGY, 32'h0001_5A5A, 32'hFFFF_FFFF, "back in function mode");
  endtask

  // Register pattern of a pass, without the capture start bit
  function automatic logic [31:0] held_pattern(int pass, int addr);
    logic [31:0] word;
    case (pass)
      0: word = 32'hFFFF_FFFF;
      1: word = 32'h0000_0000;
      2: word = 32'h5555_5555;
      3: word = 32'hAAAA_AAAA;
      4: word = 32'h9E37_79B9 * 32'(addr + 1);
      default: word = ~(32'h9E37_79B9 * 32'(addr + 1));
    endcase
    if (addr == A_CAPT_CTRL) word &= ~32'h1;
    return word;
  endfunction

  // Registers, status, memories and reconfiguration
  task automatic test_regs();
    logic [31:0] got, pattern;
    logic [39:0] freq_a;
    logic [23:0] retune_a, retune_b;
    int addr, m, m1, m2, m3, first, arm_start, arm_end, diffs, exact_before;
    seen_t captured [256];
    int unmapped [12] = '{12'h02C, 12'h030, 12'h03C, 12'h07C, 12'h08C, 12'h0B0, 12'h0FC,
                          A_SLOT + 4 * SLOTS, 12'h13C, A_SLOT_FREQ + 4 * SLOTS, 12'h200, 12'h3FC};
    int picks [24] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 100, 117, 118, 127, 128,
                       240, 245, 250, 253, 254, 255};
    real power_in, power_out, x, y;
    watchdog_cycles = 120000;
    init_run();
    model_reset();
    model_on = 1'b1;

    phase("reset values");
    check_reset_values("after reset", 1'b0);
    expect_reg(12'h003, ID_VALUE, 32'hFFFF_FFFF, "address bits [1:0] ignored");

    phase("read and write");
    for (int n = 0; n < NREGS; n++) begin
      addr = reg_addr(n);
      if (rw_mask(addr) == 0) continue;
      for (int p = 0; p < 4; p++) begin
        case (p)
          0: pattern = 32'hFFFF_FFFF;
          1: pattern = 32'h0;
          2: pattern = 32'hA5C3_5A3C;
          default: pattern = ~32'hA5C3_5A3C;
        endcase
        if (addr == A_CAPT_CTRL) pattern &= ~32'h1;
        apb_write(addr, pattern);
        expect_reg(addr, pattern & rw_mask(addr), 32'hFFFF_FFFF, "read back");
      end
      apb_write(addr, reg_reset(addr));
    end

    // Write every register before reading any, so that a write that disturbs
    // another register is seen. The last two passes give each register its
    // own word and run from the top of the map down.
    phase("every register holding a pattern");
    for (int p = 0; p < 6; p++) begin
      for (int k = 0; k < NREGS; k++) begin
        addr = reg_addr(p < 4 ? k : NREGS - 1 - k);
        if (rw_mask(addr) == 0) continue;
        apb_write(addr, held_pattern(p, addr));
      end
      for (int k = 0; k < NREGS; k++) begin
        addr = reg_addr(k);
        if (rw_mask(addr) == 0) continue;
        expect_reg(addr, held_pattern(p, addr) & rw_mask(addr), 32'hFFFF_FFFF,
                   $sformatf("pattern %0d held", p));
      end
    end
    for (int n = 0; n < NREGS; n++) begin
      addr = reg_addr(n);
      if (rw_mask(addr) != 0) apb_write(addr, reg_reset(addr));
    end
    check_reset_values("after the pattern passes", 1'b0);

    phase("read-only registers and errors");
    for (int n = 0; n < NREGS; n++) begin
      addr = reg_addr(n);
      if (rw_mask(addr) != 0 || addr == A_COMMIT || addr == A_STATUS) continue;
      apb_write(addr, ~reg_reset(addr));
      expect_reg(addr, reg_reset(addr), 32'hFFFF_FFFF, "write to a read-only register ignored");
    end
    apb_write(A_STATUS, 32'hFFFF_FFFF);
    expect_reg(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS write");
    expect_reg(A_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT reads 0");
    foreach (unmapped[k]) begin
      expect_error(1'b0, unmapped[k], 32'h0, "unmapped read");
      expect_error(1'b1, unmapped[k], 32'hFFFF_FFFF, "unmapped write");
    end
    expect_error(1'b0, A_SINCOS, 32'h0, "sine table read");
    expect_error(1'b0, A_SINCOS + 12'h3FC, 32'h0, "sine table read");
    expect_error(1'b1, A_CAPTURE, 32'h0, "capture buffer write");
    expect_error(1'b1, A_CANDIDATE + 12'h3FC, 32'h0, "candidate table write");
    check_reset_values("after the register tests", 1'b0);

    phase("sine table load");
    load_table(AMPLITUDE);

    phase("alignment and fill");
    expect_reg(A_STATUS, 32'h0, 32'hFFFF_FFFF, "before the first sample");
    start_traffic(100);
    wait_cycles(24);
    expect_reg(A_STATUS, ST_ALIGNED, 32'hFFFF_FFFF, "after the first sample");

    inject_band = 0;
    inject_cycle = frame_cycle(frame_now() + 3, 2);
    wait_until_cycle(inject_cycle + 8);
    expect_reg(A_STATUS, ST_ALIGNED | ST_SLOT_ERROR, 32'hFFFF_FFFF, "L1 valid in frame cycle 2");
    apb_write(A_STATUS, 32'h0);
    expect_reg(A_STATUS, ST_SLOT_ERROR, ST_SLOT_ERROR, "slot_error after writing 0");
    apb_write(A_STATUS, ST_SLOT_ERROR);
    expect_reg(A_STATUS, ST_ALIGNED, 32'hFFFF_FFFF, "slot_error cleared");
    inject_band = 1;
    inject_cycle = frame_cycle(frame_now() + 3, 1);
    wait_until_cycle(inject_cycle + 8);
    expect_reg(A_STATUS, ST_ALIGNED | ST_SLOT_ERROR, 32'hFFFF_FFFF, "L5 valid in frame cycle 1");
    apb_write(A_STATUS, ST_SLOT_ERROR);
    if (!slot_error_expected) fail("stimulus: no misplaced valid was seen");
    if (frame_now() > 240) fail("stimulus: fill check came too late");
    expect_reg(A_STATUS, ST_ALIGNED, 32'hFFFF_FFFF, "before the ring wraps");
    wait_until_cycle(frame_cycle(RING + 8, 0));
    expect_reg(A_STATUS, ST_ALIGNED | ST_FILLED_L1 | ST_FILLED_L5, 32'hFFFF_FFFF, "after the ring wraps");

    phase("dropped retune");
    m = frame_now() + 4;
    retune_at(frame_cycle(m, 1), {2'd3, 22'd19190});
    retune_at(frame_cycle(m + 1, 1), {2'd3, 22'd19210});
    retune_at(frame_cycle(m + 2, 1), {2'd3, 22'd19230}, 1'b0);
    wait_until_cycle(frame_cycle(m + 4, 0));
    expect_reg(A_STATUS, ST_RETUNE_DROPPED | 32'h80, ST_RETUNE_DROPPED | ST_SETS_PENDING, "third retune of a full queue");
    wait_sets_idle("dropped retune");
    check_work_freq("dropped retune");
    apb_write(A_STATUS, ST_RETUNE_DROPPED);
    expect_reg(A_STATUS, 32'h0, ST_RETUNE_DROPPED, "retune_dropped cleared");

    phase("candidate table");
    write40(A_SRC_FREQ, khz_to_freq(392700));
    apb_write(A_SRC_ORDER, 32'h8000_0503);
    write40(A_SRC_FREQ + 8, khz_to_freq(525000));
    apb_write(A_SRC_ORDER + 4, 32'h8000_0302);
    write40(A_L1_CENTER, khz_to_freq(1575420));
    apb_write(A_L1_HALF_BW, khz_to_freq(10000));
    write40(A_L5_CENTER, khz_to_freq(1176450));
    apb_write(A_L5_HALF_BW, khz_to_freq(10000));
    apb_write(A_COMMIT, 32'h1);
    wait_sets_idle("first commit");
    expect_reg(A_CAND_COUNT, model_candidate_count, 32'hFFFF_FFFF, "first pass");
    for (int n = 0; n < model_candidate_count; n++) check_candidate(n);
    check_slots("first commit");
    check_work_freq("first commit");

    phase("full candidate table");
    write40(A_SRC_FREQ + 16, khz_to_freq(10000));
    apb_write(A_SRC_ORDER + 8, 32'h8000_C801);
    write40(A_SRC_FREQ + 24, khz_to_freq(19200));
    apb_write(A_SRC_ORDER + 12, 32'h8000_523D);
    apb_write(A_COMMIT, 32'h1);
    wait_status(ST_PASS_BUSY, ST_PASS_BUSY, 400, "pass of 256 candidates");
    expect_error(1'b0, A_CANDIDATE, 32'h0, "candidate read during a pass");
    wait_sets_idle("second commit");
    expect_reg(A_CAND_COUNT, 32'd256, 32'hFFFF_FFFF, "pass stops at 256 candidates");
    foreach (picks[k]) check_candidate(picks[k]);
    check_slots("second commit");

    phase("commit queued behind a retune");
    m = frame_now() + 4;
    retune_at(frame_cycle(m, 3), {2'd0, 22'd392500});
    wait_until_cycle(frame_cycle(m + 3, 0));
    apb_write(A_SRC_ORDER + 8, 32'h8000_7575);
    apb_write(A_COMMIT, 32'h1);
    wait_sets_idle("retune then commit");
    check_slots("retune then commit");
    check_work_freq("retune then commit");
    expect_reg(A_CAND_COUNT, model_candidate_count, 32'hFFFF_FFFF, "retune then commit");

    phase("order range with its minimum above its maximum");
    apb_write(A_SRC_ORDER + 4, 32'h8000_0203);
    apb_write(A_COMMIT, 32'h1);
    wait_sets_idle("empty order range");
    expect_reg(A_CAND_COUNT, model_candidate_count, 32'hFFFF_FFFF, "empty order range");
    for (int n = 0; n < model_candidate_count; n++) begin
      check_candidate(n);
      if (model_candidate[n][61:60] == 2'd1) fail("stimulus: source 1 gave a candidate");
    end
    check_slots("empty order range");

    // Empty the range of every source, then restore the ranges
    apb_write(A_SRC_ORDER, 32'h8000_0001);
    apb_write(A_SRC_ORDER + 8, 32'h8000_7F80);
    apb_write(A_SRC_ORDER + 12, 32'h8000_00FF);
    apb_write(A_COMMIT, 32'h1);
    wait_sets_idle("every order range empty");
    if (model_candidate_count != 0) fail("stimulus: an empty order range gave a candidate");
    expect_reg(A_CAND_COUNT, 32'h0, 32'hFFFF_FFFF, "every order range empty");
    check_slots("every order range empty");
    apb_write(A_SRC_ORDER, 32'h8000_0503);
    apb_write(A_SRC_ORDER + 4, 32'h8000_0302);
    apb_write(A_SRC_ORDER + 8, 32'h8000_7575);
    apb_write(A_SRC_ORDER + 12, 32'h8000_523D);
    apb_write(A_COMMIT, 32'h1);
    wait_sets_idle("order ranges restored");
    expect_reg(A_CAND_COUNT, model_candidate_count, 32'hFFFF_FFFF, "order ranges restored");
    check_slots("order ranges restored");

    phase("capture of L5");
    arm_start = cyc;
    apb_write(A_CAPT_CTRL, 32'h0000_0003);
    arm_end = cyc;
    expect_error(1'b0, A_CAPTURE, 32'h0, "capture read while busy");
    expect_reg(A_STATUS, ST_CAPT_BUSY, ST_CAPT_BUSY | ST_CAPT_DONE, "capture armed");
    wait_status(ST_CAPT_BUSY, 32'h0, 4 * 256 + 600, "capture of L5");
    expect_reg(A_STATUS, ST_CAPT_DONE, ST_CAPT_BUSY | ST_CAPT_DONE, "capture finished");
    first = -1;
    apb_read(A_CAPTURE, got);
    foreach (seen_l5[k]) begin
      if (first < 0 && seen_l5[k].cyc >= arm_start - 8 && seen_l5[k].cyc <= arm_end + 24 && seen_l5[k].data === got)
        first = k;
    end
    if (first < 0 || first + 255 >= seen_l5.size()) begin
      fail($sformatf("capture word 0 %h matches no L5 output near the arm", got));
    end else begin
      // Copy the outputs first, because the log drops old entries during the reads
      for (int n = 0; n < 256; n++) captured[n] = seen_l5[first + n];
      for (int n = 1; n < 256; n++) begin
        apb_read(A_CAPTURE + 4 * n, got);
        if (got !== captured[n].data) begin
          fail($sformatf("capture word %0d is %h, the L5 output of cycle %0d was %h",
                         n, got, captured[n].cyc, captured[n].data));
          break;
        end
      end
    end
    apb_write(A_STATUS, ST_CAPT_DONE);
    expect_reg(A_STATUS, 32'h0, ST_CAPT_DONE | ST_CAPT_BUSY, "capt_done cleared");

    phase("capture on a set");
    apb_write(A_CAPT_CTRL, 32'h0000_0005);
    m = frame_now() + 6;
    retune_at(frame_cycle(m, 0), {2'd3, 22'd19200});
    wait_status(ST_CAPT_BUSY, 32'h0, LATENCY + 4 * 256 + 800, "capture on a set");
    for (int n = 0; n < 256; n++) begin
      apb_read(A_CAPTURE + 4 * n, got);
      if (!east_data_l1.exists(m + n) || got !== east_data_l1[m + n]) begin
        fail($sformatf("capture on a set: word %0d is %h, the L1 output of frame %0d was %h",
                       n, got, m + n, east_data_l1.exists(m + n) ? east_data_l1[m + n] : 32'hx));
        break;
      end
    end
    apb_write(A_STATUS, ST_CAPT_DONE);
    check_slots("capture on a set");

    phase("one spur on lane 0");
    apb_write(A_SRC_ORDER, 32'h0);
    apb_write(A_SRC_ORDER + 4, 32'h0);
    apb_write(A_SRC_ORDER + 12, 32'h0);
    write40(A_SRC_FREQ + 16, khz_to_freq(1575420 + 2500));
    apb_write(A_SRC_ORDER + 8, 32'h8000_0101);
    apb_write(A_COMMIT, 32'h1);
    wait_sets_idle("one spur");
    check_slots("one spur");
    apb_write(A_CTRL, 32'h0000_0001);

    // Replay a tone on the spur frequency after two restarts
    retune_a = {2'd2, 22'(1575420 + 1700)};
    retune_b = {2'd2, 22'(1575420 + 2500)};
    freq_a = 40'(candidate_word(2, 1, 0, khz_to_freq(1575420 + 1700), model_work_center[0], model_work_half_bw[0]));
    for (int k = 0; k < TONE_FRAMES; k++) begin
      real angle;
      angle = 2.0 * 3.14159265358979323846 * real'(64'(freq_a[31:0]) * k % 64'h1_0000_0000) / 4294967296.0 + 0.3;
      tone_mem[k] = {12'($rtoi($floor(700.0 * $sin(angle) + 0.5))), 12'($rtoi($floor(700.0 * $cos(angle) + 0.5)))};
    end
    m1 = frame_now() + 8;
    m2 = m1 + TONE_FRAMES;
    m3 = m2 + 128;
    tone_len = TONE_FRAMES;
    tone_base[0] = m1;
    tone_base[1] = m3;
    retune_at(frame_cycle(m1, 2), retune_a);
    retune_at(frame_cycle(m2, 2), retune_b);
    retune_at(frame_cycle(m3, 2), retune_a);
    wait_until_cycle(frame_cycle(m1 + TONE_FRAMES, 0) + LATENCY + 4);

    phase("table writes while a lane is enabled");
    for (int j = 0; j < 4; j++)
      expect_error(1'b1, A_SINCOS + 4 * ((37 + 61 * j) % 256), ~sincos_word((37 + 61 * j) % 256, AMPLITUDE),
                   "sine table write with lane 0 enabled");
    if (cyc + 16 > frame_cycle(m3, 0) + LATENCY) fail("stimulus: table writes ran into the second tone");
    wait_until_cycle(frame_cycle(m3 + TONE_FRAMES, 0) + LATENCY + 4);
    diffs = 0;
    power_in = 0.0;
    power_out = 0.0;
    for (int k = 0; k < TONE_FRAMES; k++) begin
      if (!east_data_l1.exists(m1 + k) || !east_data_l1.exists(m3 + k)) begin
        fail($sformatf("tone output of frame %0d or %0d missing", m1 + k, m3 + k));
        break;
      end
      if (east_data_l1[m1 + k] !== east_data_l1[m3 + k]) begin
        fail($sformatf("tone replay differs at step %0d: %h after the first restart, %h after the third",
                       k, east_data_l1[m1 + k], east_data_l1[m3 + k]));
        break;
      end
      if (east_data_l1[m3 + k] !== west_data_l1[m3 + k]) diffs++;
      if (k >= TONE_FRAMES - 48) begin
        x = $itor($signed(west_data_l1[m3 + k][15:0]));
        y = $itor($signed(west_data_l1[m3 + k][31:16]));
        power_in += x * x + y * y;
        x = $itor($signed(east_data_l1[m3 + k][15:0]));
        y = $itor($signed(east_data_l1[m3 + k][31:16]));
        power_out += x * x + y * y;
      end
    end
    $display("BENCH %s: lane 0 changed %0d of %0d tone outputs, residual %0.1f dB below the tone",
             test_name, diffs, TONE_FRAMES, 10.0 * $log10(power_in / (power_out + 1.0)));
    if (diffs < TONE_FRAMES / 2) fail($sformatf("lane 0 changed only %0d of %0d tone outputs", diffs, TONE_FRAMES));
    if (power_out * 10.0 > power_in) fail("lane 0 removed less than 10 dB of the tone");
    tone_base = '{-1, -1, -1};
    check_slots("after the tone");

    phase("reconfiguration while running");
    apb_write(A_CTRL, ALL_LANES);
    wait_cycles(200);
    apb_write(A_CTRL, 32'h0000_0102);
    wait_cycles(150);
    apb_write(A_RLS_CFG, 32'h0000_0806);
    apb_write(A_CTRL, 32'h0000_0000);
    exact_before = exact_count;
    wait_cycles(1200);
    apb_write(A_CTRL, 32'h0000_0101);
    wait_cycles(300);
    apb_write(A_CTRL, 32'h0000_0100);
    wait_cycles(600);
    $display("BENCH %s: %0d outputs equal to the input shifted by 4 with every lane disabled",
             test_name, exact_count - exact_before);
    if (exact_count - exact_before < 300) fail("too few outputs checked with every lane disabled");

    lane_one_replay();
    if (LANES > 2) lane_two_replay();
    if (LANES > 2) slots_kept_in_place();
    drain();
  endtask

  // Two L5 spurs on lane 1, replayed after three restarts. The second restart
  // follows blocks of valid hand-offs on noise and the third follows a
  // disable and enable of the lane. A stale update, or a lane that does not
  // come back in its restart state, changes the replay.
  task automatic lane_one_replay();
    logic [31:0] word6, word7;
    logic [23:0] retune_a, retune_b;
    int m, m1, m2, m3, m4, diffs, exact_before;
    int replay [3];
    real angle6, angle7, power_in, power_out, x, y;

    phase("two spurs on lane 1");
    apb_write(A_SRC_ORDER + 8, 32'h0);
    write40(A_SRC_FREQ, khz_to_freq(4990));
    apb_write(A_SRC_ORDER, 32'h8000_EEE9);
    apb_write(A_COMMIT, 32'h1);
    wait_sets_idle("two spurs on lane 1");
    check_slots("two spurs on lane 1");
    if (!model_enable[6] || !model_enable[7] || model_order[6] != 236 || model_order[7] != 237 ||
        model_enable[0] || model_enable[1] || model_enable[4] || model_enable[5])
      fail("stimulus: L5 slots 2 and 3 do not hold orders 236 and 237 alone");
    apb_write(A_CTRL, 32'h0000_0002);

    // Build the tone pair on the words of spurs 6 and 7
    retune_a = {2'd0, 22'd5000};
    retune_b = {2'd0, 22'd4995};
    word6 = 32'(candidate_word(0, 236, 1, khz_to_freq(5000), model_work_center[1], model_work_half_bw[1]));
    word7 = 32'(candidate_word(0, 237, 1, khz_to_freq(5000), model_work_center[1], model_work_half_bw[1]));
    for (int k = 0; k < TONE_FRAMES; k++) begin
      angle6 = 2.0 * 3.14159265358979323846 * real'(64'(word6) * k % 64'h1_0000_0000) / 4294967296.0 + 0.3;
      angle7 = 2.0 * 3.14159265358979323846 * real'(64'(word7) * k % 64'h1_0000_0000) / 4294967296.0 + 1.9;
      tone_mem[k] = {12'($rtoi($floor(600.0 * ($sin(angle6) + $sin(angle7)) + 0.5))),
                     12'($rtoi($floor(600.0 * ($cos(angle6) + $cos(angle7)) + 0.5)))};
    end
    tone_band = 1;
    tone_len = TONE_FRAMES;

    // Restart on the tone, move away on noise, restart on the tone again
    m1 = frame_now() + 8;
    m2 = m1 + TONE_FRAMES;
    m3 = m2 + 128;
    tone_base[0] = m1;
    tone_base[1] = m3;
    retune_at(frame_cycle(m1, 2), retune_a);
    retune_at(frame_cycle(m2, 2), retune_b);
    retune_at(frame_cycle(m3, 2), retune_a);
    m = m3 + TONE_FRAMES + 8;
    retune_at(frame_cycle(m, 2), retune_b);
    wait_until_cycle(frame_cycle(m + 16, 0) + LATENCY);

    phase("lane 1 disabled and enabled again");
    apb_write(A_CTRL, 32'h0000_0000);
    exact_before = exact_count;
    wait_cycles(LATENCY + 400);
    $display("BENCH %s: %0d outputs equal to the input shifted by 4 with lane 1 disabled",
             test_name, exact_count - exact_before);
    if (exact_count - exact_before < 300) fail("too few outputs checked with lane 1 disabled");
    apb_write(A_CTRL, 32'h0000_0002);
    m4 = frame_now() + 8;
    m4 += (m1 - m4) & 15;
    tone_base[2] = m4;
    retune_at(frame_cycle(m4, 2), retune_a);
    wait_until_cycle(frame_cycle(m4 + TONE_FRAMES, 0) + LATENCY + 4);

    // Compare the replays, then measure the last
    replay = '{m1, m3, m4};
    for (int r = 1; r < 3; r++) begin
      for (int k = 0; k < TONE_FRAMES; k++) begin
        if (!east_data_l5.exists(replay[0] + k) || !east_data_l5.exists(replay[r] + k)) begin
          fail($sformatf("lane 1 tone output of frame %0d or %0d missing", replay[0] + k, replay[r] + k));
          break;
        end
        if (east_data_l5[replay[0] + k] !== east_data_l5[replay[r] + k]) begin
          fail($sformatf("lane 1 replay %0d differs at step %0d: %h after the first restart, %h now",
                         r + 1, k, east_data_l5[replay[0] + k], east_data_l5[replay[r] + k]));
          break;
        end
      end
    end
    diffs = 0;
    power_in = 0.0;
    power_out = 0.0;
    for (int k = 0; k < TONE_FRAMES; k++) begin
      if (!east_data_l5.exists(m4 + k) || !west_data_l5.exists(m4 + k)) break;
      if (east_data_l5[m4 + k] !== west_data_l5[m4 + k]) diffs++;
      if (k >= TONE_FRAMES - 48) begin
        x = $itor($signed(west_data_l5[m4 + k][15:0]));
        y = $itor($signed(west_data_l5[m4 + k][31:16]));
        power_in += x * x + y * y;
        x = $itor($signed(east_data_l5[m4 + k][15:0]));
        y = $itor($signed(east_data_l5[m4 + k][31:16]));
        power_out += x * x + y * y;
      end
    end
    $display("BENCH %s: lane 1 changed %0d of %0d tone outputs, residual %0.1f dB below the tones",
             test_name, diffs, TONE_FRAMES, 10.0 * $log10(power_in / (power_out + 1.0)));
    if (diffs < TONE_FRAMES / 2) fail($sformatf("lane 1 changed only %0d of %0d tone outputs", diffs, TONE_FRAMES));
    if (power_out * 10.0 > power_in) fail("lane 1 removed less than 10 dB of the tones");

    apb_write(A_CTRL, 32'h0000_0000);
    tone_base = '{-1, -1, -1};
    tone_band = 0;
    check_slots("after the lane 1 tones");
  endtask

  // Two L5 spurs on the third lane, behind the four that source 0 keeps on
  // lanes 0 and 1. They are replayed after a restart on noise and after the
  // lane alone was disabled and enabled again in mid-traffic. While it is
  // disabled every output must equal its input shifted by 4.
  task automatic lane_two_replay();
    logic [31:0] word_a, word_b, lane_bit;
    logic [23:0] retune_a, retune_b;
    int spur_a, spur_b, m, m1, m2, m3, m4, diffs, exact_before;
    int replay [3];
    real angle_a, angle_b, power_in, power_out, x, y;
    spur_a = SLOTS - 2;
    spur_b = SLOTS - 1;
    lane_bit = 32'(1) << (LANES - 1);

    phase("two spurs on lane 2");
    write40(A_SRC_FREQ + 8, khz_to_freq(5002));
    apb_write(A_SRC_ORDER + 4, 32'h8000_EDEC);
    apb_write(A_COMMIT, 32'h1);
    wait_sets_idle("two spurs on lane 2");
    check_slots("two spurs on lane 2");
    if (!model_enable[spur_a] || !model_enable[spur_b] || model_source[spur_a] != 1 || model_source[spur_b] != 1 ||
        model_order[spur_a] != 236 || model_order[spur_b] != 237 || !model_enable[2] || !model_enable[3] ||
        !model_enable[6] || !model_enable[7] || model_source[2] != 0 || model_source[7] != 0)
      fail("stimulus: the third lane's L5 slots do not hold source 1 behind source 0");
    for (int id = 0; id < SLOTS; id++)
      if (((id >> 1) & 1) == 0 && model_enable[id]) fail($sformatf("stimulus: L1 spur %0d is enabled", id));
    apb_write(A_CTRL, lane_bit);

    // Table writes are refused while the third lane alone is enabled
    for (int j = 0; j < 2; j++)
      expect_error(1'b1, A_SINCOS + 4 * ((91 + 67 * j) % 256), ~sincos_word((91 + 67 * j) % 256, AMPLITUDE),
                   "sine table write with lane 2 enabled");

    // Build the tone pair on the words of the two spurs
    retune_a = {2'd1, 22'd5000};
    retune_b = {2'd1, 22'd5004};
    word_a = 32'(candidate_word(1, 236, 1, khz_to_freq(5000), model_work_center[1], model_work_half_bw[1]));
    word_b = 32'(candidate_word(1, 237, 1, khz_to_freq(5000), model_work_center[1], model_work_half_bw[1]));
    for (int k = 0; k < TONE_FRAMES; k++) begin
      angle_a = 2.0 * 3.14159265358979323846 * real'(64'(word_a) * k % 64'h1_0000_0000) / 4294967296.0 + 0.7;
      angle_b = 2.0 * 3.14159265358979323846 * real'(64'(word_b) * k % 64'h1_0000_0000) / 4294967296.0 + 2.6;
      tone_mem[k] = {12'($rtoi($floor(600.0 * ($sin(angle_a) + $sin(angle_b)) + 0.5))),
                     12'($rtoi($floor(600.0 * ($cos(angle_a) + $cos(angle_b)) + 0.5)))};
    end
    tone_band = 1;
    tone_len = TONE_FRAMES;

    // Restart on the tone, move away on noise, restart on the tone again
    m1 = frame_now() + 8;
    m2 = m1 + TONE_FRAMES;
    m3 = m2 + 128;
    tone_base[0] = m1;
    tone_base[1] = m3;
    retune_at(frame_cycle(m1, 2), retune_a);
    retune_at(frame_cycle(m2, 2), retune_b);
    retune_at(frame_cycle(m3, 2), retune_a);
    m = m3 + TONE_FRAMES + 8;
    retune_at(frame_cycle(m, 2), retune_b);
    wait_until_cycle(frame_cycle(m + 16, 0) + LATENCY);

    phase("lane 2 disabled and enabled again");
    apb_write(A_CTRL, 32'h0000_0000);
    exact_before = exact_count;
    wait_cycles(LATENCY + 400);
    $display("BENCH %s: %0d outputs equal to the input shifted by 4 with lane 2 disabled",
             test_name, exact_count - exact_before);
    if (exact_count - exact_before < 300) fail("too few outputs checked with lane 2 disabled");
    apb_write(A_CTRL, lane_bit);
    m4 = frame_now() + 8;
    m4 += (m1 - m4) & 15;
    tone_base[2] = m4;
    retune_at(frame_cycle(m4, 2), retune_a);
    wait_until_cycle(frame_cycle(m4 + TONE_FRAMES, 0) + LATENCY + 4);

    // Compare the replays, then measure the last
    replay = '{m1, m3, m4};
    for (int r = 1; r < 3; r++) begin
      for (int k = 0; k < TONE_FRAMES; k++) begin
        if (!east_data_l5.exists(replay[0] + k) || !east_data_l5.exists(replay[r] + k)) begin
          fail($sformatf("lane 2 tone output of frame %0d or %0d missing", replay[0] + k, replay[r] + k));
          break;
        end
        if (east_data_l5[replay[0] + k] !== east_data_l5[replay[r] + k]) begin
          fail($sformatf("lane 2 replay %0d differs at step %0d: %h after the first restart, %h now",
                         r + 1, k, east_data_l5[replay[0] + k], east_data_l5[replay[r] + k]));
          break;
        end
      end
    end
    diffs = 0;
    power_in = 0.0;
    power_out = 0.0;
    for (int k = 0; k < TONE_FRAMES; k++) begin
      if (!east_data_l5.exists(m4 + k) || !west_data_l5.exists(m4 + k)) break;
      if (east_data_l5[m4 + k] !== west_data_l5[m4 + k]) diffs++;
      if (k >= TONE_FRAMES - 48) begin
        x = $itor($signed(west_data_l5[m4 + k][15:0]));
        y = $itor($signed(west_data_l5[m4 + k][31:16]));
        power_in += x * x + y * y;
        x = $itor($signed(east_data_l5[m4 + k][15:0]));
        y = $itor($signed(east_data_l5[m4 + k][31:16]));
        power_out += x * x + y * y;
      end
    end
    $display("BENCH %s: lane 2 changed %0d of %0d tone outputs, residual %0.1f dB below the tones",
             test_name, diffs, TONE_FRAMES, 10.0 * $log10(power_in / (power_out + 1.0)));
    if (diffs < TONE_FRAMES / 2) fail($sformatf("lane 2 changed only %0d of %0d tone outputs", diffs, TONE_FRAMES));
    if (power_out * 10.0 > power_in) fail("lane 2 removed less than 10 dB of the tones");

    apb_write(A_CTRL, 32'h0000_0000);
    tone_base = '{-1, -1, -1};
    tone_band = 0;
    check_slots("after the lane 2 tones");
  endtask

  // Narrow source 0 to orders 236 and 237 behind the lane 2 spurs. The first
  // L5 candidate then matches L5 slot 2 and the next three match slots 3 to 5,
  // so each must keep its slot and generation while slots 0 and 1 are emptied.
  task automatic slots_kept_in_place();
    int kept [4] = '{6, 7, 10, 11};
    int generation [SLOTS];
    bit ok;

    phase("L5 slots kept behind emptied ones");
    for (int id = 0; id < SLOTS; id++) generation[id] = model_generation[id];

    // Commit the narrower range and read every slot
    apb_write(A_SRC_ORDER, 32'h8000_EDEC);
    apb_write(A_COMMIT, 32'h1);
    wait_sets_idle("L5 slots kept behind emptied ones");
    check_slots("L5 slots kept behind emptied ones");

    // Hold the model to the selection rule
    ok = !model_enable[2] && !model_enable[3] && model_source[6] == 0 && model_order[6] == 236;
    foreach (kept[k])
      ok &= model_enable[kept[k]] && model_generation[kept[k]] == generation[kept[k]];
    for (int k = 0; k < model_candidate_count; k++) begin
      if (model_candidate[k][63] && model_candidate[k][62]) begin
        ok &= model_candidate[k][61:60] == 2'd0 && model_candidate[k][59:52] == 8'd236;
        break;
      end
    end
    if (!ok) fail("stimulus: the first L5 candidate is not in slot 2, or the model did not keep slots 2 to 5");
  endtask

  // Selection entries with odd sources

  // Source 1 gives the first in-band candidate of each band and source 3 the
  // second, so that every selection entry that fills a slot holds an odd source.
  localparam logic [39:0] SELECT_FREQ1 = 40'd1_000_000_000;
  localparam logic [39:0] SELECT_FREQ3 = 40'd1_450_000_000;
  localparam logic [39:0] SELECT_L1_CENTER = 40'd1_200_000_000;
  localparam logic [31:0] SELECT_L1_HALF_BW = 32'd300_000_000;
  localparam logic [39:0] SELECT_L5_CENTER = 40'd2_950_000_000;
  localparam logic [31:0] SELECT_L5_HALF_BW = 32'd100_000_000;
  localparam int SELECT_RETUNE_KHZ = 11898;

  task automatic expect_select_slot(int spur, int source, int order, logic [39:0] freq, int generation,
                                    string what);
    int band;
    logic [63:0] word;
    band = (spur >> 1) & 1;
    word = candidate_word(source, order, band, freq, band ? SELECT_L5_CENTER : SELECT_L1_CENTER,
                          band ? SELECT_L5_HALF_BW : SELECT_L1_HALF_BW);
    if (!word[63]) fail($sformatf("stimulus: source %0d order %0d is out of band for SLOT%0d", source, order, spur));
    expect_reg(A_SLOT + 4 * spur, 32'h8000_0000 | (32'(band) << 30) | (32'(source) << 28) | (32'(order) << 20)
               | 32'(generation), 32'hFFFF_FFFF, $sformatf("%s, SLOT%0d", what, spur));
    expect_reg(A_SLOT_FREQ + 4 * spur, word[31:0], 32'hFFFF_FFFF, $sformatf("%s, SLOT%0d_FREQ", what, spur));
  endtask

  task automatic expect_select_rest(logic [39:0] freq3, string what);
    for (int spur = 4; spur < SLOTS; spur++) begin
      expect_reg(A_SLOT + 4 * spur, 32'h0, 32'hFFFF_FFFF, $sformatf("%s, SLOT%0d", what, spur));
      expect_reg(A_SLOT_FREQ + 4 * spur, 32'h0, 32'hFFFF_FFFF, $sformatf("%s, SLOT%0d_FREQ", what, spur));
    end
    expect_reg(A_WORK_FREQ + 8, SELECT_FREQ1[31:0], 32'hFFFF_FFFF, $sformatf("%s, WORK1_FREQ_LO", what));
    expect_reg(A_WORK_FREQ + 12, {24'h0, SELECT_FREQ1[39:32]}, 32'hFFFF_FFFF, $sformatf("%s, WORK1_FREQ_HI", what));
    expect_reg(A_WORK_FREQ + 24, freq3[31:0], 32'hFFFF_FFFF, $sformatf("%s, WORK3_FREQ_LO", what));
    expect_reg(A_WORK_FREQ + 28, {24'h0, freq3[39:32]}, 32'hFFFF_FFFF, $sformatf("%s, WORK3_FREQ_HI", what));
  endtask

  // Commit, then retune source 3. The block is not aligned, so each set is
  // applied when its pass ends. The retune keeps the source 1 slots and
  // refills the source 3 ones.
  task automatic test_select_source();
    logic [39:0] retuned;
    watchdog_cycles = cyc + 40000;
    retuned = khz_to_freq(SELECT_RETUNE_KHZ);
    init_run();

    phase("commit of sources 1 and 3");
    write40(A_SRC_FREQ + 8, SELECT_FREQ1);
    write40(A_SRC_FREQ + 24, SELECT_FREQ3);
    apb_write(A_SRC_ORDER + 4, 32'h8000_0401);
    apb_write(A_SRC_ORDER + 12, 32'h8000_0201);
    write40(A_L1_CENTER, SELECT_L1_CENTER);
    apb_write(A_L1_HALF_BW, SELECT_L1_HALF_BW);
    write40(A_L5_CENTER, SELECT_L5_CENTER);
    apb_write(A_L5_HALF_BW, SELECT_L5_HALF_BW);
    apb_write(A_COMMIT, 32'h1);
    wait_sets_idle("commit of sources 1 and 3");
    expect_reg(A_CAND_COUNT, 32'd12, 32'hFFFF_FFFF, "commit, CAND_COUNT");
    expect_select_slot(0, 1, 1, SELECT_FREQ1, 1, "commit");
    expect_select_slot(1, 3, 1, SELECT_FREQ3, 1, "commit");
    expect_select_slot(2, 1, 3, SELECT_FREQ1, 1, "commit");
    expect_select_slot(3, 3, 2, SELECT_FREQ3, 1, "commit");
    expect_select_rest(SELECT_FREQ3, "commit");

    phase("retune of source 3");
    retune_at(cyc + 2, {2'd3, 22'(SELECT_RETUNE_KHZ)}, 1'b0);
    wait_cycles(6);
    wait_sets_idle("retune of source 3");
    expect_select_slot(0, 1, 1, SELECT_FREQ1, 1, "retune");
    expect_select_slot(1, 3, 1, retuned, 2, "retune");
    expect_select_slot(2, 1, 3, SELECT_FREQ1, 1, "retune");
    expect_select_slot(3, 3, 2, retuned, 2, "retune");
    expect_select_rest(retuned, "retune");

    phase("samples with every lane disabled");
    start_traffic(100);
    wait_cycles(LATENCY + 64);
    drain();
  endtask

  // Retune merge flag, seen at the ports

  localparam logic [31:0] ST_RETUNE_MERGED = 32'h400;
  localparam logic [31:0] ST_FILLED = ST_FILLED_L1 | ST_FILLED_L5;
  localparam logic [31:0] ST_LIVE = ST_PASS_BUSY | ST_SETS_PENDING;
  localparam longint PCLK_PERIOD_PS = 20000;
  localparam int MERGE_IDLE_TIMEOUT = 4000;
  localparam int FILLED_FRAME = RING + 14;
  localparam longint MERGE_PCLK_RISE_PS = 5000;
  localparam int MERGE_START_SEARCH = 4000;

  longint half_ps = 3571;
  longint period_ps = 7142;
  int align_edge = -1;

  function automatic void progress(string message);
    $display("BENCH %s: %s at cycle %0d", test_name, message, cyc);
  endfunction

  // Copy $realtime before scaling it. The simulator takes $realtime * 1000.0
  // as whole ns, which loses a pclk phase below 1 ns.
  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  // Edge c of clk_dsp is the rising edge after which cyc reads c. A port
  // value driven in the cycle before it is sampled there.
  function automatic longint dsp_edge_ps(int c);
    return half_ps + longint'(c - 1) * period_ps;
  endfunction

  function automatic int first_dsp_edge_after(longint t);
    return int'((t - half_ps) / period_ps) + 2;
  endfunction

  function automatic bit near_edge_ps(longint t);
    longint a, b;
    a = (t - half_ps) % period_ps;
    b = (t - longint'(pclk_offset * 1000.0)) % PCLK_PERIOD_PS;
    return a < 300 || a > period_ps - 300 || b < 300 || b > PCLK_PERIOD_PS - 300;
  endfunction

  function automatic longint pick_time_ps(longint t, longint length);
    while (near_edge_ps(t) || near_edge_ps(t + length)) t += 250;
    return t;
  endfunction

  task automatic wait_until_ps(longint t);
    if (t > now_ps()) #((t - now_ps()) / 1000.0);
  endtask

  task automatic wait_until_edge(int c);
    while (cyc < c) @(negedge clk_dsp);
  endtask

  function automatic int frame_step_of(int c);
    return (c - align_edge) % 4;
  endfunction

  function automatic int aligned_edge(int frame, int step);
    return align_edge + 4 * frame + step;
  endfunction

  // Port events by the edge that samples them
  task automatic merge_retune(int c, int source, int khz);
    retune_at(c, {2'(source), 22'(khz)}, 1'b0);
  endtask

  task automatic valid_at(int c, bit both);
    if (c < cyc + 2) fail($sformatf("stimulus: valid for cycle %0d is already past", c));
    valid_cycle_q.push_back(c);
    valid_both_q.push_back(both);
  endtask

  task automatic align_at(int c);
    valid_at(c, 1'b1);
    align_edge = c;
  endtask

  // STATUS transfers
  task automatic write_status(logic [31:0] data, string what, input bit now = 1'b0);
    apb_result_t r;
    apb_xfer(1'b1, A_STATUS, data, r, now);
    if (r.err || r.aborted) fail($sformatf("%s: STATUS write of %h ended with apb_pslverr", what, data));
  endtask

  task automatic expect_status(logic [31:0] want, logic [31:0] mask, string what, input bit now = 1'b0);
    apb_result_t r;
    apb_xfer(1'b0, A_STATUS, 32'h0, r, now);
    if (r.err || r.aborted) fail($sformatf("%s: STATUS read ended with apb_pslverr", what));
    else if ((r.rdata & mask) !== (want & mask))
      fail($sformatf("%s: STATUS reads %h, expected %h (mask %h)", what, r.rdata, want, mask));
  endtask

  task automatic wait_merge_idle(string what);
    apb_result_t r;
    int limit;
    limit = cyc + MERGE_IDLE_TIMEOUT;
    apb_xfer(1'b0, A_STATUS, 32'h0, r);
    while ((r.rdata & ST_LIVE) != 0 && cyc < limit) apb_xfer(1'b0, A_STATUS, 32'h0, r);
    if ((r.rdata & ST_LIVE) != 0 || r.err)
      fail($sformatf("%s: STATUS %h, sets still pending after %0d cycles", what, r.rdata, MERGE_IDLE_TIMEOUT));
  endtask

  task automatic expect_merge_work(int source, int khz, string what);
    apb_result_t low, high;
    apb_xfer(1'b0, A_WORK_FREQ + 8 * source, 32'h0, low);
    apb_xfer(1'b0, A_WORK_FREQ + 8 * source + 4, 32'h0, high);
    if (low.err || high.err) fail($sformatf("%s: WORK_FREQ read ended with apb_pslverr", what));
    else if ({high.rdata[7:0], low.rdata} !== khz_to_freq(khz))
      fail($sformatf("%s: WORK%0d_FREQ reads %h, expected %h (%0d kHz)", what, source,
                     {high.rdata[7:0], low.rdata}, khz_to_freq(khz), khz));
  endtask

  // Resets away from both clocks' rising edges
  task automatic dsp_reset_ps(int cycles);
    longint t, length;
    length = cycles * period_ps;
    t = pick_time_ps(now_ps() + 1000, length);
    wait_until_ps(t);
    rst_dsp_n = 1'b0;
    #(length / 1000.0);
    rst_dsp_n = 1'b1;
    align_edge = -1;
  endtask

  task automatic apb_reset_ps(int cycles);
    longint t, length;
    length = cycles * PCLK_PERIOD_PS;
    t = pick_time_ps(now_ps() + 1000, length);
    wait_until_ps(t);
    presetn = 1'b0;
    #(length / 1000.0);
    presetn = 1'b1;
  endtask

  task automatic both_resets_ps(int pclk_cycles);
    longint t, length;
    length = pclk_cycles * PCLK_PERIOD_PS;
    t = pick_time_ps(now_ps() + 1000, length);
    wait_until_ps(t);
    rst_dsp_n = 1'b0;
    presetn = 1'b0;
    #(length / 1000.0);
    rst_dsp_n = 1'b1;
    presetn = 1'b1;
    align_edge = -1;
  endtask

  // Pick when to raise a transfer. The pclk side raises req at the first
  // pclk rising edge of the transfer, the clk_dsp synchronizer takes it at
  // the next clk_dsp edge e1, and the command executes in the cycle from
  // e1 + 2. The start moves on by pclk cycles until the cycle offset cycles
  // after that one lies in a frame step of the mask, and until e1 comes at
  // least gap_ps after the request rises.
  task automatic plan_transfer(int offset, bit [3:0] steps, longint gap_ps, output longint start,
                               output int exec_cycle);
    longint raise;
    repeat (8) @(negedge pclk);
    start = now_ps() + 2 * PCLK_PERIOD_PS;
    forever begin
      raise = start + PCLK_PERIOD_PS / 2;
      exec_cycle = first_dsp_edge_after(raise) + 2;
      if ((align_edge < 0 || steps[frame_step_of(exec_cycle + offset)])
          && dsp_edge_ps(exec_cycle - 2) - raise >= gap_ps) break;
      start += PCLK_PERIOD_PS;
    end
  endtask

  // Aim a clear of bit 10 at a merge offset cycles after the cycle in which
  // it executes, with the frame's first retune in step 0
  task automatic aimed_clear(int offset, int source, string what, output int exec_cycle, output int merge_cycle);
    longint start;
    int step;
    plan_transfer(offset, 4'b1110, 0, start, exec_cycle);
    merge_cycle = exec_cycle + offset;
    step = frame_step_of(merge_cycle);
    merge_retune(merge_cycle - step, source, 20000);
    merge_retune(merge_cycle, source, 20100);
    progress($sformatf("%s: write executes in cycle %0d, merge in cycle %0d (step %0d)",
                       what, exec_cycle, merge_cycle, step));
    wait_until_ps(start);
    write_status(ST_RETUNE_MERGED, what, 1'b1);
    wait_until_edge(exec_cycle + 4);
  endtask

  // Aim a STATUS read at a merge in the same way
  task automatic aimed_read(int offset, int source, string what, output logic [31:0] data,
                            output int exec_cycle, output int merge_cycle);
    longint start;
    int step;
    apb_result_t r;
    plan_transfer(offset, 4'b1110, 0, start, exec_cycle);
    merge_cycle = exec_cycle + offset;
    step = frame_step_of(merge_cycle);
    merge_retune(merge_cycle - step, source, 20200);
    merge_retune(merge_cycle, source, 20300);
    progress($sformatf("%s: read executes in cycle %0d, merge in cycle %0d (step %0d)",
                       what, exec_cycle, merge_cycle, step));
    wait_until_ps(start);
    apb_xfer(1'b0, A_STATUS, 32'h0, r, 1'b1);
    data = r.rdata;
    if (r.err || r.aborted) fail($sformatf("%s: STATUS read ended with apb_pslverr", what));
    wait_until_edge(exec_cycle + 4);
  endtask

  // Program a source's frequency, then plan a COMMIT whose commit_req falls
  // in step 1 or 2 of its frame
  task automatic aimed_commit(int source, logic [39:0] freq, string what, output longint start,
                              output int frame_start);
    apb_result_t r;
    int commit_cycle;
    apb_xfer(1'b1, A_SRC_FREQ + 8 * source, freq[31:0], r);
    if (r.err || r.aborted) fail($sformatf("%s: SRC_FREQ low write ended with apb_pslverr", what));
    apb_xfer(1'b1, A_SRC_FREQ + 8 * source + 4, {24'd0, freq[39:32]}, r);
    if (r.err || r.aborted) fail($sformatf("%s: SRC_FREQ high write ended with apb_pslverr", what));
    plan_transfer(1, 4'b0110, 0, start, commit_cycle);
    commit_cycle += 1;
    frame_start = commit_cycle - frame_step_of(commit_cycle);
  endtask

  task automatic issue_commit(longint start, string what);
    apb_result_t r;
    wait_until_ps(start);
    apb_xfer(1'b1, A_COMMIT, 32'h1, r, 1'b1);
    if (r.err || r.aborted) fail($sformatf("%s: COMMIT write ended with apb_pslverr", what));
  endtask

  // Merge two retunes of one source in a frame a few frames on
  task automatic set_flag(int source, logic [31:0] base, string what);
    int m;
    m = (cyc - align_edge) / 4 + 3;
    merge_retune(aligned_edge(m, 0), source, 21000 + source);
    merge_retune(aligned_edge(m, 1), source, 21010 + source);
    wait_until_edge(aligned_edge(m, 3));
    wait_merge_idle(what);
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, what);
  endtask

  task automatic align_and_fill(string what);
    align_at(cyc + 20);
    wait_until_edge(aligned_edge(FILLED_FRAME, 0));
    wait_merge_idle(what);
    expect_status(ST_ALIGNED | ST_FILLED, 32'hFFFF_FFFF, what);
  endtask

  // Reset time at a point of a crossing: point 0 lies in the setup phase,
  // point 1 between the rise of req and e1, and point k above 1 at
  // e1 + k - 1.75 cycles, away from both clock edges
  function automatic longint point_time(int point, longint start, int exec_cycle);
    longint raise, e1;
    raise = start + PCLK_PERIOD_PS / 2;
    e1 = dsp_edge_ps(exec_cycle - 2);
    case (point)
      0: return start + PCLK_PERIOD_PS / 4;
      1: return (raise + e1) / 2;
      default: return e1 + longint'(4 * point - 7) * half_ps / 2;
    endcase
  endfunction

  // A clear cut by presetn keeps the flag until the first clk_dsp flop has
  // taken the request, and clears it after
  task automatic clear_cut_by_presetn(int point, logic [31:0] base);
    longint start, t, length;
    int exec_cycle;
    bit kept;
    apb_result_t r;
    string what;
    what = $sformatf("presetn at point %0d of a clear", point);
    plan_transfer(0, 4'b1111, 2000, start, exec_cycle);
    length = 4 * PCLK_PERIOD_PS;
    t = pick_time_ps(point_time(point, start, exec_cycle), length);
    kept = (t < dsp_edge_ps(exec_cycle - 2));
    progress($sformatf("%s: presetn falls %0d ps from the rise of req and %0d ps from e1, flag %s",
                       what, t - (start + PCLK_PERIOD_PS / 2), t - dsp_edge_ps(exec_cycle - 2),
                       kept ? "kept" : "cleared"));
    fork
      begin
        wait_until_ps(start);
        apb_xfer(1'b1, A_STATUS, ST_RETUNE_MERGED, r, 1'b1);
        if (!r.aborted) fail($sformatf("%s: the transfer ended before presetn", what));
      end
      begin
        wait_until_ps(t);
        presetn = 1'b0;
        #(length / 1000.0);
        presetn = 1'b1;
      end
    join
    expect_status(base | (kept ? ST_RETUNE_MERGED : 32'h0), 32'hFFFF_FFFF, what, 1'b1);
  endtask

  // A clear cut by rst_dsp_n of the minimum 4 cycles ends with apb_pslverr
  task automatic clear_cut_by_dsp_reset(int point);
    longint start, t, length;
    int exec_cycle;
    apb_result_t r;
    string what;
    what = $sformatf("rst_dsp_n at point %0d of a clear", point);
    plan_transfer(0, 4'b1111, 2000, start, exec_cycle);
    length = 4 * period_ps;
    t = pick_time_ps(point_time(point, start, exec_cycle), length);
    progress($sformatf("%s: rst_dsp_n falls %0d ps from e1", what, t - dsp_edge_ps(exec_cycle - 2)));
    fork
      begin
        wait_until_ps(start);
        apb_xfer(1'b1, A_STATUS, ST_RETUNE_MERGED, r, 1'b1);
      end
      begin
        wait_until_ps(t);
        rst_dsp_n = 1'b0;
        #(length / 1000.0);
        rst_dsp_n = 1'b1;
      end
    join
    align_edge = -1;
    if (r.aborted || !r.err) fail($sformatf("%s: the transfer ended without apb_pslverr", what));
    expect_status(32'h0, 32'hFFFF_FFFF, what);
  endtask

  // Start where a clk_dsp falling edge has a pclk rising edge 5 ns after it,
  // as at time 0 of the run's own pclk phase. A follow-on run then makes the
  // same transfers and prints the same lines, with its cycles shifted. At
  // 7.142 ns the pclk edges step through the clk_dsp period in 2 ps steps over
  // 3571 pclk cycles, so that point is met exactly for an even pclk offset in
  // ps and within 1 ps for an odd one.
  task automatic wait_merge_start(output bit found);
    longint rise, start, miss;
    int n;
    found = 1'b0;
    rise = longint'(pclk_offset * 1000.0);
    while (rise < now_ps() + MERGE_PCLK_RISE_PS) rise += PCLK_PERIOD_PS;
    for (n = 0; n < MERGE_START_SEARCH; n++) begin
      start = ((rise - MERGE_PCLK_RISE_PS + half_ps) / period_ps) * period_ps;
      miss = rise - MERGE_PCLK_RISE_PS - start;
      if (miss >= -1 && miss <= 1 && start >= now_ps()) break;
      rise += PCLK_PERIOD_PS;
    end
    if (n == MERGE_START_SEARCH) begin
      fail($sformatf("stimulus: no pclk rising edge %0d ps after a clk_dsp falling edge within 1 ps in %0d pclk cycles",
                     MERGE_PCLK_RISE_PS, MERGE_START_SEARCH));
      return;
    end
    found = 1'b1;
    wait_until_ps(start);
    if (start > 0) progress($sformatf("start at %0d ps, pclk rising edge %0d ps later", start, rise - start));
  endtask

  task automatic test_retune_merged();
    int c, m, exec_cycle, merge_cycle, frame_start;
    longint start;
    logic [31:0] base, data;
    int dsp_points [3] = '{1, 3, 5};
    bit found;
    watchdog_cycles = cyc + 200000;
    half_ps = longint'($floor(period_ns * 500.0 + 0.5));
    period_ps = 2 * half_ps;
    wait_merge_start(found);
    if (!found) return;

    // Reset both domains and read at once
    #1.0;
    rst_dsp_n = 1'b0;
    presetn = 1'b0;
    check_on = 1'b1;
    repeat (8) @(posedge pclk);
    wait_until_ps(pick_time_ps(now_ps() + 1000, 0));
    rst_dsp_n = 1'b1;
    presetn = 1'b1;
    expect_status(32'h0, 32'hFFFF_FFFF, "first read after both resets", 1'b1);
    progress("both resets released");

    // Retune one source in two cycles before alignment
    c = cyc + 20;
    merge_retune(c, 0, 392800);
    merge_retune(c + 1, 0, 392900);
    wait_until_edge(c + 4);
    wait_merge_idle("retunes before alignment");
    expect_status(32'h0, 32'hFFFF_FFFF, "retunes before alignment");
    progress("retunes before alignment leave the flag clear");

    // Merge in the first aligned frame. The retune in the cycle before
    // alignment makes a set of its own.
    c = cyc + 20;
    merge_retune(c - 1, 1, 10000);
    align_at(c);
    merge_retune(c, 1, 10010);
    merge_retune(c + 2, 1, 10020);
    wait_until_edge(c + 8);
    expect_status(ST_ALIGNED | ST_RETUNE_MERGED, ~ST_LIVE, "merge in frame 0");
    wait_until_edge(aligned_edge(FILLED_FRAME, 0));
    wait_merge_idle("merge in frame 0");
    base = ST_ALIGNED | ST_FILLED;
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "merge in frame 0, ring filled");
    progress("merge in the first aligned frame sets the flag");

    // Write 0, then 1 to every other W1C bit
    write_status(32'h0, "write of 0");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "after a write of 0");
    m = (cyc - align_edge) / 4 + 3;
    valid_at(aligned_edge(m, 2), 1'b0);
    wait_until_edge(aligned_edge(m + 2, 0));
    expect_status(base | ST_RETUNE_MERGED | ST_SLOT_ERROR, 32'hFFFF_FFFF, "slot_error beside the flag");
    write_status(ST_SLOT_ERROR | ST_RETUNE_DROPPED | ST_CAPT_DONE, "write of the other W1C bits");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "after a write of the other W1C bits");
    progress("writes of 0 and of the other W1C bits leave the flag set");

    // Set slot_error and retune_dropped beside the flag
    m = (cyc - align_edge) / 4 + 4;
    valid_at(aligned_edge(m, 1), 1'b1);
    merge_retune(aligned_edge(m, 3), 0, 392700);
    merge_retune(aligned_edge(m + 1, 3), 1, 10030);
    merge_retune(aligned_edge(m + 2, 3), 2, 20000);
    wait_until_edge(aligned_edge(m + 4, 0));
    expect_status(base | ST_RETUNE_MERGED | ST_SLOT_ERROR | ST_RETUNE_DROPPED, ~ST_LIVE,
                  "third frame of retunes dropped");
    wait_merge_idle("third frame of retunes dropped");
    expect_status(base | ST_RETUNE_MERGED | ST_SLOT_ERROR | ST_RETUNE_DROPPED, 32'hFFFF_FFFF,
                  "third frame of retunes dropped, sets applied");

    // Clear the flag alone
    write_status(ST_RETUNE_MERGED, "clear");
    expect_status(base | ST_SLOT_ERROR | ST_RETUNE_DROPPED, 32'hFFFF_FFFF, "after the clear");
    progress("a write of 1 to bit 10 clears the flag alone");

    // One retune of each source in a frame, one source across a frame boundary
    m = (cyc - align_edge) / 4 + 4;
    for (int s = 0; s < 4; s++) merge_retune(aligned_edge(m, s), s, 30000 + s);
    merge_retune(aligned_edge(m + 1, 0), 3, 30010);
    wait_until_edge(aligned_edge(m + 3, 0));
    wait_merge_idle("single retunes");
    expect_status(base | ST_SLOT_ERROR | ST_RETUNE_DROPPED, 32'hFFFF_FFFF, "single retunes");
    write_status(ST_SLOT_ERROR | ST_RETUNE_DROPPED, "clear of the other flags");
    expect_status(base, 32'hFFFF_FFFF, "other flags cleared");
    progress("one retune a source in a frame leaves the flag clear");

    // Set and clear in one cycle: the set wins
    aimed_clear(0, 2, "set and clear together", exec_cycle, merge_cycle);
    expect_status(base | ST_RETUNE_MERGED, ~ST_LIVE, "set and clear together");
    wait_merge_idle("set and clear together");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "set and clear together, set applied");
    progress("the set wins over a clear in the same cycle");

    // Set one cycle before the clear: the clear wins
    write_status(ST_RETUNE_MERGED, "clear before the next aim");
    expect_status(base, 32'hFFFF_FFFF, "clear before the next aim");
    aimed_clear(-1, 3, "clear after a set", exec_cycle, merge_cycle);
    expect_status(base, ~ST_LIVE, "clear one cycle after a set");
    wait_merge_idle("clear one cycle after a set");
    expect_status(base, 32'hFFFF_FFFF, "clear one cycle after a set, set applied");
    progress("a clear one cycle after the set clears it");

    // Merge in a dropped frame
    m = (cyc - align_edge) / 4 + 4;
    merge_retune(aligned_edge(m, 0), 0, 392600);
    merge_retune(aligned_edge(m + 1, 0), 1, 10040);
    merge_retune(aligned_edge(m + 2, 0), 3, 19190);
    merge_retune(aligned_edge(m + 2, 1), 3, 19210);
    wait_until_edge(aligned_edge(m + 4, 0));
    wait_merge_idle("merge in a dropped frame");
    expect_status(base | ST_RETUNE_MERGED | ST_RETUNE_DROPPED, 32'hFFFF_FFFF, "merge in a dropped frame");
    write_status(ST_RETUNE_DROPPED, "clear of retune_dropped");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "after the clear of retune_dropped");
    progress("a merge in a dropped frame sets the flag beside retune_dropped");

    // presetn alone keeps the flag
    repeat (4) @(negedge pclk);
    apb_reset_ps(4);
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "first read after presetn", 1'b1);
    progress("presetn keeps the flag");

    // rst_dsp_n alone clears it
    dsp_reset_ps(6);
    expect_status(32'h0, 32'hFFFF_FFFF, "first read after rst_dsp_n", 1'b1);
    repeat (4) @(negedge pclk);
    apb_reset_ps(4);
    expect_status(32'h0, 32'hFFFF_FFFF, "first read after presetn with the flag clear", 1'b1);
    progress("rst_dsp_n clears the flag");

    // Merge in the first aligned frame after rst_dsp_n
    c = cyc + 20;
    align_at(c);
    merge_retune(c + 1, 2, 20200);
    merge_retune(c + 3, 2, 20300);
    wait_until_edge(c + 8);
    expect_status(ST_ALIGNED | ST_RETUNE_MERGED, ~ST_LIVE, "merge in frame 0 after rst_dsp_n");
    wait_until_edge(aligned_edge(FILLED_FRAME, 0));
    wait_merge_idle("merge in frame 0 after rst_dsp_n");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "merge in frame 0 after rst_dsp_n, ring filled");
    progress("merge in the first aligned frame after rst_dsp_n sets the flag");

    // Set and clear in one cycle with the flag already set
    aimed_clear(0, 2, "set and clear together, flag set", exec_cycle, merge_cycle);
    expect_status(base | ST_RETUNE_MERGED, ~ST_LIVE, "set and clear together, flag set");
    wait_merge_idle("set and clear together, flag set");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "set and clear together, flag set, set applied");
    progress("a set and a clear in one cycle leave a set flag at 1");

    // Set one cycle after the clear
    aimed_clear(1, 3, "set after a clear", exec_cycle, merge_cycle);
    expect_status(base | ST_RETUNE_MERGED, ~ST_LIVE, "set one cycle after a clear");
    wait_merge_idle("set one cycle after a clear");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "set one cycle after a clear, set applied");
    progress("a set one cycle after a clear sets the flag again");

    // Retunes of source 1 in steps 0, 1 and 3 around a clear in step 2
    write_status(ST_RETUNE_MERGED, "clear before the step run");
    expect_status(base, 32'hFFFF_FFFF, "clear before the step run");
    plan_transfer(0, 4'b0100, 0, start, exec_cycle);
    merge_retune(exec_cycle - 2, 1, 10100);
    merge_retune(exec_cycle - 1, 1, 10110);
    merge_retune(exec_cycle + 1, 1, 10120);
    progress($sformatf("step run: clear executes in cycle %0d, step 2", exec_cycle));
    wait_until_ps(start);
    write_status(ST_RETUNE_MERGED, "step run", 1'b1);
    wait_until_edge(exec_cycle + 6);
    expect_status(base | ST_RETUNE_MERGED, ~ST_LIVE, "step run");
    wait_merge_idle("step run");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "step run, set applied");
    progress("a retune in step 3 sets the flag again after a clear in step 2");

    // One source in every step of a frame
    write_status(ST_RETUNE_MERGED, "clear before four retunes");
    expect_status(base, 32'hFFFF_FFFF, "clear before four retunes");
    m = (cyc - align_edge) / 4 + 3;
    for (int p = 0; p < 4; p++) merge_retune(aligned_edge(m, p), 2, 20400 + 10 * p);
    wait_until_edge(aligned_edge(m + 2, 0));
    wait_merge_idle("four retunes of one source");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "four retunes of one source");
    progress("four retunes of one source in a frame set the flag");

    // STATUS reads in the cycle after a merge and in the merge's own cycle
    write_status(ST_RETUNE_MERGED, "clear before the aimed reads");
    expect_status(base, 32'hFFFF_FFFF, "clear before the aimed reads");
    aimed_read(-1, 0, "read after a merge", data, exec_cycle, merge_cycle);
    if ((data & ~ST_LIVE) !== (base | ST_RETUNE_MERGED))
      fail($sformatf("read after a merge: STATUS reads %h, expected %h (mask %h)", data,
                     base | ST_RETUNE_MERGED, ~ST_LIVE));
    wait_merge_idle("read after a merge");
    write_status(ST_RETUNE_MERGED, "clear between the aimed reads");
    expect_status(base, 32'hFFFF_FFFF, "clear between the aimed reads");
    aimed_read(0, 1, "read in the merge cycle", data, exec_cycle, merge_cycle);
    if ((data & ~ST_LIVE) !== base)
      fail($sformatf("read in the merge cycle: STATUS reads %h, expected %h (mask %h)", data, base, ~ST_LIVE));
    expect_status(base | ST_RETUNE_MERGED, ~ST_LIVE, "read after the one in the merge cycle");
    wait_merge_idle("read in the merge cycle");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "read in the merge cycle, set applied");
    progress("a read in the merge cycle returns 0 in bit 10 and the next read 1");

    // A retune over a committed frequency in the commit's frame
    write_status(ST_RETUNE_MERGED, "clear before the commits");
    expect_status(base, 32'hFFFF_FFFF, "clear before the commits");
    aimed_commit(0, khz_to_freq(391000), "commit and one retune", start, frame_start);
    merge_retune(frame_start + 3, 0, 393500);
    progress($sformatf("commit and one retune: retune in cycle %0d", frame_start + 3));
    issue_commit(start, "commit and one retune");
    wait_until_edge(frame_start + 8);
    wait_merge_idle("commit and one retune");
    expect_status(base, 32'hFFFF_FFFF, "commit and one retune");
    expect_merge_work(0, 393500, "commit and one retune");
    progress("a retune over a commit's frequency leaves the flag clear");

    aimed_commit(0, khz_to_freq(391100), "commit and two retunes", start, frame_start);
    merge_retune(frame_start, 0, 393600);
    merge_retune(frame_start + 3, 0, 393700);
    progress($sformatf("commit and two retunes: retunes in cycles %0d and %0d", frame_start, frame_start + 3));
    issue_commit(start, "commit and two retunes");
    wait_until_edge(frame_start + 8);
    wait_merge_idle("commit and two retunes");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "commit and two retunes");
    expect_merge_work(0, 393700, "commit and two retunes");
    progress("a second retune in a commit's frame sets the flag");

    // rst_dsp_n of exactly the minimum with the flag set
    dsp_reset_ps(4);
    expect_status(32'h0, 32'hFFFF_FFFF, "first read after a 4-cycle rst_dsp_n", 1'b1);
    progress("rst_dsp_n of 4 cycles clears a set flag");

    // Both resets together with the flag set
    align_and_fill("after the 4-cycle rst_dsp_n");
    set_flag(3, base, "merge before both resets");
    both_resets_ps(4);
    expect_status(32'h0, 32'hFFFF_FFFF, "first read after both resets with the flag set", 1'b1);
    progress("both resets together clear a set flag");

    // A clear as the first access after rst_dsp_n
    dsp_reset_ps(4);
    write_status(ST_RETUNE_MERGED, "clear at once after rst_dsp_n", 1'b1);
    expect_status(32'h0, 32'hFFFF_FFFF, "after the clear at once after rst_dsp_n");
    dsp_reset_ps(4);
    c = cyc + 20;
    align_at(c);
    merge_retune(c + 1, 1, 10300);
    merge_retune(c + 2, 1, 10310);
    wait_until_edge(c + 6);
    write_status(ST_RETUNE_MERGED, "clear as the first access after rst_dsp_n");
    expect_status(ST_ALIGNED, ~ST_LIVE, "after the clear as the first access after rst_dsp_n");
    progress("a clear as the first access after rst_dsp_n is served");

    // presetn during a clear
    wait_until_edge(aligned_edge(FILLED_FRAME, 0));
    wait_merge_idle("before the presetn cuts");
    expect_status(base, 32'hFFFF_FFFF, "before the presetn cuts");
    for (int point = 0; point < 6; point++) begin
      set_flag(point % 4, base, $sformatf("merge before presetn point %0d", point));
      clear_cut_by_presetn(point, base);
    end
    progress("presetn keeps the flag before the first flop takes the request and clears it after");

    // rst_dsp_n during a clear
    foreach (dsp_points[k]) begin
      if (k > 0) align_and_fill($sformatf("before rst_dsp_n point %0d", dsp_points[k]));
      set_flag(k, base, $sformatf("merge before rst_dsp_n point %0d", dsp_points[k]));
      clear_cut_by_dsp_reset(dsp_points[k]);
    end
    progress("rst_dsp_n during a clear ends it with apb_pslverr and clears the flag");
  endtask

  // Run control

  string follow_on = "";
  bit follow_on_started = 1'b0;
  bit follow_on_done = 1'b0;

  function automatic bit is_follow_on(string name);
    return name == "select_source" || name == "retune_merged";
  endfunction

  // Go on with the test named by +then, under its own name. It starts from
  // its own reset of both domains, with the host's stimulus stopped.
  task automatic run_follow_on();
    string host;
    host = test_name;
    $display("BENCH %s: follow-on %s from cycle %0d", host, follow_on, cyc);
    traffic_on = 1'b0;
    model_on = 1'b0;
    test_mode = 1'b0;
    test_name = follow_on;
    follow_on_started = 1'b1;
    wait (follow_on_done);
    test_name = host;
    $display("BENCH %s: follow-on %s ended at cycle %0d", host, follow_on, cyc);
  endtask

  task automatic finish_run();
    // The watchdog and the error limit count an error before they get here,
    // so neither starts the follow-on
    if (follow_on != "" && !follow_on_started && errors == 0) run_follow_on();
    if (finishing) return;
    finishing = 1'b1;
    if (latency_count == 0) begin
      errors++;
      $display("BENCH FAIL %s: no west-to-east latency was measured", test_name);
    end else begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
      if (latency_max != LATENCY || latency_min != LATENCY) begin
        errors++;
        $display("BENCH FAIL %s: latency from %0d to %0d cycles, expected %0d", test_name, latency_min, latency_max, LATENCY);
      end
    end
    $display("FIGURE cycles %0d", cyc);
    $display("BENCH %s: %0d cycles, %0d L1 and %0d L5 outputs matched, %0d equal to the model, %0d equal to the input shifted by 4",
             test_name, cyc, matched[0], matched[1], vector_count, exact_count);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "%0d mismatches", errors);
    end
  endtask

  bit started = 1'b0;

  function automatic bit is_vector_case(string name);
    if (LANES > 2 && name == "lane_toggle") return 1'b1;
    return name == "workload" || name == "converge" || name == "retune_queue" || name == "retune_phase" ||
           name == "prehop" || name == "overlap" || name == "restart_staged" || name == "sat_angle";
  endfunction

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("then=%s", follow_on));
    half_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    dsp_period = 2.0 * half_ns;
    for (int s = 0; s < 4; s++) rng[s] = (seed + 1) * 32'h9E37_79B9 + s * 32'h7F4A_7C15 + 1;
    for (int s = 0; s < 4; s++) void'(rnd(s));
    pclk_offset = 1.0 + (rnd(0) % 18000) / 1000.0;
    // The merge flag run aims transfers at single clk_dsp cycles, so its pclk keeps one phase
    if (test_name == "retune_merged") pclk_offset = 5.0;
    $display("BENCH %s: seed %0d, clk_dsp %0.3f ns, pclk %0.1f ns from %0.3f ns",
             test_name, seed, dsp_period, PCLK_PERIOD, pclk_offset);

    fork
      forever begin
        #(half_ns);
        clk_dsp = ~clk_dsp;
      end
      begin
        #(pclk_offset);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD / 2.0);
          pclk = 1'b0;
          #(PCLK_PERIOD / 2.0);
        end
      end
      begin
        while (cyc < watchdog_cycles) @(negedge clk_dsp);
        fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    started = 1'b1;
    if (!is_vector_case(test_name) && test_name != "reset_dsp" && test_name != "reset_apb" &&
        test_name != "select_source" && test_name != "retune_merged" &&
        test_name != "reset_both" && test_name != "regs") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    if (follow_on != "" && (!is_follow_on(follow_on) || is_follow_on(test_name))) begin
      fail($sformatf("%s cannot follow %s", follow_on, test_name));
      finish_run();
    end
  end

  // One process a test, so that each compiles on its own
  initial begin : vector_test
    wait (started);
    if (is_vector_case(test_name)) begin
      run_vectors(test_name);
      finish_run();
    end
  end

  initial begin : reset_dsp_test
    wait (started);
    if (test_name == "reset_dsp") begin
      test_reset_dsp();
      finish_run();
    end
  end

  initial begin : reset_apb_test
    wait (started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      finish_run();
    end
  end

  initial begin : reset_both_test
    wait (started);
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_run();
    end
  end

  initial begin : regs_test
    wait (started);
    if (test_name == "regs") begin
      test_regs();
      finish_run();
    end
  end

  // Run select_source and retune_merged on their own or as a follow-on test.
  // Keep one call of each, because every call site gets its own copy of the
  // test when the simulator inlines the tasks.
  initial begin : follow_on_test
    bit alone;
    wait (started);
    alone = is_follow_on(test_name);
    if (!alone) wait (follow_on_started);
    if (test_name == "select_source") test_select_source();
    else test_retune_merged();
    if (alone) finish_run();
    else follow_on_done = 1'b1;
  end

endmodule
