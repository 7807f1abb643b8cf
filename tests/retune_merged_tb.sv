// Retune merge flag test

`timescale 1ns / 1ps

module retune_merged_tb;
  import spc_tb_pkg::*;

  localparam real PCLK_PERIOD = 20.0;
  localparam longint PCLK_PERIOD_PS = 20000;
  localparam longint PCLK_RISE_PS = 5000;
  localparam int APB_TIMEOUT = 400;
  localparam int IDLE_TIMEOUT = 4000;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int FILLED_FRAME = RING + 14;

  localparam logic [31:0] ST_RETUNE_MERGED = 32'h400;
  localparam logic [31:0] ST_FILLED = ST_FILLED_L1 | ST_FILLED_L5;
  localparam logic [31:0] ST_LIVE = ST_PASS_BUSY | ST_SETS_PENDING;

  // Run settings
  real period_ns = 7.142;
  real half_ns = 3.571;
  longint half_ps = 3571;
  longint period_ps = 7142;
  int cyc = 0;
  int errors = 0;
  bit finishing = 1'b0;
  int align_edge = -1;

  // Ports
  logic clk_dsp = 1'b0;
  logic rst_dsp_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic l1_in_valid = 1'b0;
  logic l5_in_valid = 1'b0;
  logic retune_valid = 1'b0;
  logic [23:0] retune_data = '0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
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

  pauridia_spc dut (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(rst_dsp_n),
    .l1_in_valid(l1_in_valid),
    .l1_in_i(12'h000),
    .l1_in_q(12'h000),
    .l5_in_valid(l5_in_valid),
    .l5_in_i(12'h000),
    .l5_in_q(12'h000),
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
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always @(posedge clk_dsp) cyc <= cyc + 1;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL retune_merged cycle %0d: %s", cyc, message);
  endfunction

  function automatic void progress(string message);
    $display("BENCH retune_merged: %s at cycle %0d", message, cyc);
  endfunction

  // Clock edge arithmetic
  // Edge c of clk_dsp is the rising edge after which cyc reads c. A port
  // value driven in the cycle before it is sampled there.
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint dsp_edge_ps(int c);
    return half_ps + longint'(c - 1) * period_ps;
  endfunction

  function automatic int first_dsp_edge_after(longint t);
    return int'((t - half_ps) / period_ps) + 2;
  endfunction

  function automatic bit near_edge(longint t);
    longint a, b;
    a = (t - half_ps) % period_ps;
    b = (t - PCLK_RISE_PS) % PCLK_PERIOD_PS;
    return a < 300 || a > period_ps - 300 || b < 300 || b > PCLK_PERIOD_PS - 300;
  endfunction

  // Move an asynchronous event and its end away from both clocks' rising edges
  function automatic longint pick_time(longint t, longint length);
    while (near_edge(t) || near_edge(t + length)) t += 250;
    return t;
  endfunction

  task automatic wait_until_ps(longint t);
    if (t > now_ps()) #((t - now_ps()) / 1000.0);
  endtask

  task automatic wait_until_edge(int c);
    while (cyc < c) @(negedge clk_dsp);
  endtask

  function automatic int frame_phase_of(int c);
    return (c - align_edge) % 4;
  endfunction

  function automatic int frame_edge(int frame, int phase);
    return align_edge + 4 * frame + phase;
  endfunction

  // Port drivers
  // Retunes and valids are queued by the edge that samples them, in order.
  int retune_edges [$];
  logic [23:0] retune_words [$];
  int valid_edges [$];
  bit valid_both [$];

  task automatic retune_at(int c, int source, int khz);
    if (c <= cyc + 1) fail($sformatf("stimulus: retune for edge %0d is already past", c));
    retune_edges.push_back(c);
    retune_words.push_back({2'(source), 22'(khz)});
  endtask

  task automatic valid_at(int c, bit both);
    if (c <= cyc + 1) fail($sformatf("stimulus: valid for edge %0d is already past", c));
    valid_edges.push_back(c);
    valid_both.push_back(both);
  endtask

  always @(negedge clk_dsp) begin : port_driver
    int c;
    c = cyc + 1;
    retune_valid = 1'b0;
    retune_data = '0;
    l1_in_valid = 1'b0;
    l5_in_valid = 1'b0;
    if (retune_edges.size() > 0 && retune_edges[0] < c) begin
      fail($sformatf("stimulus: retune for edge %0d was queued out of order", retune_edges[0]));
      retune_edges.delete();
      retune_words.delete();
    end
    if (retune_edges.size() > 0 && retune_edges[0] == c) begin
      void'(retune_edges.pop_front());
      retune_valid = 1'b1;
      retune_data = retune_words.pop_front();
    end
    if (valid_edges.size() > 0 && valid_edges[0] == c) begin
      void'(valid_edges.pop_front());
      l1_in_valid = 1'b1;
      l5_in_valid = valid_both.pop_front();
    end
  end

  // Probes of the set pulse, the applied clear and the flag
  // Each is logged by the clk_dsp cycle in which it is high, named by the
  // edge that starts that cycle.
  int pulse_log [$];
  int clear_log [$];
  int rise_log [$];
  int fall_log [$];
  int read_log [$];
  int commit_log [$];
  logic flag_before = 1'b0;

  // Probe inside the design unless built for ports alone, as the sign-off's
  // mutant runs are: they flatten the design, so no unit scope exists there.
`ifdef RETUNE_MERGED_PORTS_ONLY
  localparam bit PROBES = 1'b0;
`else
  localparam bit PROBES = 1'b1;
  always @(negedge clk_dsp) begin : probes
    if (dut.u_pred.retune_merged_set === 1'b1) pulse_log.push_back(cyc);
    if (dut.u_apb.status_write === 1'b1 && dut.u_apb.cmd_wdata[10] === 1'b1) clear_log.push_back(cyc);
    if (dut.u_apb.dstate == 3'd1 && dut.u_apb.cmd_write === 1'b0 && dut.u_apb.cmd_addr == 10'(A_STATUS >> 2))
      read_log.push_back(cyc);
    if (dut.u_apb.commit_req === 1'b1) commit_log.push_back(cyc);
    if (dut.u_apb.retune_merged === 1'b1 && flag_before !== 1'b1) rise_log.push_back(cyc);
    if (dut.u_apb.retune_merged === 1'b0 && flag_before === 1'b1) fall_log.push_back(cyc);
    if ($isunknown(dut.u_apb.retune_merged) && rst_dsp_n === 1'b1)
      fail("the flag register is unknown out of reset");
    flag_before = dut.u_apb.retune_merged;
  end
`endif

  function automatic string cycle_list(int log [$]);
    string text;
    text = "";
    foreach (log[k]) text = {text, $sformatf(" %0d", log[k])};
    return (log.size() == 0) ? " none" : text;
  endfunction

  // Check each probe log against its one expected cycle, or NONE, then empty it
  localparam int NONE = -1;

  function automatic void expect_cycle(string what, string probe, int log [$], int want);
    if (PROBES && ((want == NONE && log.size() != 0) || (want != NONE && (log.size() != 1 || log[0] != want))))
      fail($sformatf("%s: %s in cycles%s, expected %s", what, probe, cycle_list(log),
                     (want == NONE) ? "none" : $sformatf("%0d", want)));
  endfunction

  task automatic expect_probes(string what, int pulse, int rise, int fall);
    expect_cycle(what, "set pulse", pulse_log, pulse);
    expect_cycle(what, "flag rise", rise_log, rise);
    expect_cycle(what, "flag fall", fall_log, fall);
    pulse_log.delete();
    rise_log.delete();
    fall_log.delete();
    clear_log.delete();
    read_log.delete();
    commit_log.delete();
  endtask

  // The same against a list of cycles each
  function automatic void expect_cycles(string what, string probe, int log [$], int want [$]);
    bit same;
    same = (log.size() == want.size());
    foreach (want[k]) if (same && log[k] != want[k]) same = 1'b0;
    if (PROBES && !same) fail($sformatf("%s: %s in cycles%s, expected%s", what, probe, cycle_list(log), cycle_list(want)));
  endfunction

  task automatic expect_probe_lists(string what, int pulses [$], int rises [$], int falls [$]);
    expect_cycles(what, "set pulse", pulse_log, pulses);
    expect_cycles(what, "flag rise", rise_log, rises);
    expect_cycles(what, "flag fall", fall_log, falls);
    pulse_log.delete();
    rise_log.delete();
    fall_log.delete();
    clear_log.delete();
    read_log.delete();
    commit_log.delete();
  endtask

  // APB transfers
  // Inputs change and apb_pready is sampled at pclk falling edges. With now
  // set, the caller stands at a safe time and apb_psel rises at once.
  task automatic apb_transfer(bit write, int addr, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit err, input bit now = 1'b0);
    int waits;
    if (!now) @(negedge pclk);
    apb_paddr = 12'(addr);
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      @(negedge pclk);
      waits++;
    end
    rdata = apb_prdata;
    err = (apb_pslverr !== 1'b0);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB transfer to 0x%03h got no apb_pready in %0d cycles", addr, waits));
      err = 1'b1;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_status(logic [31:0] data, string what, input bit now = 1'b0);
    logic [31:0] ignored;
    bit err;
    apb_transfer(1'b1, A_STATUS, data, ignored, err, now);
    if (err) fail($sformatf("%s: STATUS write of %h ended with apb_pslverr", what, data));
  endtask

  task automatic expect_status(logic [31:0] want, logic [31:0] mask, string what, input bit now = 1'b0);
    logic [31:0] data;
    bit err;
    apb_transfer(1'b0, A_STATUS, 32'h0, data, err, now);
    if (err) fail($sformatf("%s: STATUS read ended with apb_pslverr", what));
    else if ((data & mask) !== (want & mask))
      fail($sformatf("%s: STATUS reads %h, expected %h (mask %h)", what, data, want, mask));
  endtask

  // Wait for every pass to end and every set to be applied
  task automatic wait_idle(string what);
    logic [31:0] data;
    bit err;
    int limit;
    limit = cyc + IDLE_TIMEOUT;
    apb_transfer(1'b0, A_STATUS, 32'h0, data, err);
    while ((data & ST_LIVE) != 0 && cyc < limit) apb_transfer(1'b0, A_STATUS, 32'h0, data, err);
    if ((data & ST_LIVE) != 0 || err)
      fail($sformatf("%s: STATUS %h, sets still pending after %0d cycles", what, data, IDLE_TIMEOUT));
  endtask

  // Resets
  task automatic dsp_reset(int cycles);
    longint t, length;
    length = cycles * period_ps;
    t = pick_time(now_ps() + 1000, length);
    wait_until_ps(t);
    rst_dsp_n = 1'b0;
    #(length / 1000.0);
    rst_dsp_n = 1'b1;
    align_edge = -1;
  endtask

  task automatic apb_reset(int cycles);
    longint t, length;
    length = cycles * PCLK_PERIOD_PS;
    t = pick_time(now_ps() + 1000, length);
    wait_until_ps(t);
    presetn = 1'b0;
    #(length / 1000.0);
    presetn = 1'b1;
  endtask

  // Align the frame at edge c
  task automatic align_at(int c);
    valid_at(c, 1'b1);
    align_edge = c;
  endtask

  // Pick when to raise a transfer
  // The pclk side raises req at the first pclk rising edge of the transfer.
  // The clk_dsp synchronizer takes it at the next clk_dsp edge e1 and shows it
  // one edge later, the command is taken in the cycle from e1 + 1 and executes
  // in the cycle from e1 + 2. The start is moved on by pclk cycles until the
  // cycle offset cycles after that one lies in a frame phase of the mask, and
  // until e1 comes at least gap_ps after the request rises.
  task automatic plan_transfer(int offset, bit [3:0] phases, longint gap_ps, output longint start,
                               output int exec_cycle);
    longint raise;
    repeat (8) @(negedge pclk);
    start = now_ps() + 2 * PCLK_PERIOD_PS;
    forever begin
      raise = start + PCLK_PERIOD_PS / 2;
      exec_cycle = first_dsp_edge_after(raise) + 2;
      if ((align_edge < 0 || phases[frame_phase_of(exec_cycle + offset)])
          && dsp_edge_ps(exec_cycle - 2) - raise >= gap_ps) break;
      start += PCLK_PERIOD_PS;
    end
  endtask

  // Aim a write of 1 to STATUS bit 10 at a merge
  // The merge is put offset cycles after the executing cycle, and its frame's
  // first retune into phase 0.
  task automatic aimed_clear(int offset, int source, string what, output int exec_cycle, output int merge_cycle);
    longint start;
    int phase;
    plan_transfer(offset, 4'b1110, 0, start, exec_cycle);
    merge_cycle = exec_cycle + offset;
    phase = frame_phase_of(merge_cycle);
    retune_at(merge_cycle - phase, source, 20000);
    retune_at(merge_cycle, source, 20100);
    progress($sformatf("%s: write executes in cycle %0d, merge in cycle %0d (phase %0d)",
                       what, exec_cycle, merge_cycle, phase));
    wait_until_ps(start);
    write_status(ST_RETUNE_MERGED, what, 1'b1);
    wait_until_edge(exec_cycle + 4);
    if (PROBES && (clear_log.size() != 1 || clear_log[0] != exec_cycle))
      fail($sformatf("%s: the crossing applied the clear in cycles%s, expected %0d", what,
                     cycle_list(clear_log), exec_cycle));
    if (PROBES && (pulse_log.size() != 1 || pulse_log[0] != merge_cycle))
      fail($sformatf("%s: set pulse in cycles%s, expected %0d", what, cycle_list(pulse_log), merge_cycle));
  endtask

  // Aim a STATUS read at a merge, in the same way
  task automatic aimed_read(int offset, int source, string what, output logic [31:0] data,
                            output int exec_cycle, output int merge_cycle);
    longint start;
    int phase;
    bit err;
    plan_transfer(offset, 4'b1110, 0, start, exec_cycle);
    merge_cycle = exec_cycle + offset;
    phase = frame_phase_of(merge_cycle);
    retune_at(merge_cycle - phase, source, 20200);
    retune_at(merge_cycle, source, 20300);
    progress($sformatf("%s: read executes in cycle %0d, merge in cycle %0d (phase %0d)",
                       what, exec_cycle, merge_cycle, phase));
    read_log.delete();
    wait_until_ps(start);
    apb_transfer(1'b0, A_STATUS, 32'h0, data, err, 1'b1);
    if (err) fail($sformatf("%s: STATUS read ended with apb_pslverr", what));
    wait_until_edge(exec_cycle + 4);
    if (PROBES && (read_log.size() != 1 || read_log[0] != exec_cycle))
      fail($sformatf("%s: the read executed in cycles%s, expected %0d", what, cycle_list(read_log), exec_cycle));
    if (PROBES && (pulse_log.size() != 1 || pulse_log[0] != merge_cycle))
      fail($sformatf("%s: set pulse in cycles%s, expected %0d", what, cycle_list(pulse_log), merge_cycle));
  endtask

  // Write a source's programmed frequency, then aim COMMIT at a frame
  // commit_req is high in the cycle after the write executes. That cycle is
  // put into phase 1 or 2 of its frame, whose first edge is returned.
  task automatic aimed_commit(int source, logic [39:0] freq, string what, output longint start,
                              output int commit_cycle, output int frame_start);
    logic [31:0] ignored;
    bit err;
    apb_transfer(1'b1, A_SRC_FREQ + 8 * source, freq[31:0], ignored, err);
    if (err) fail($sformatf("%s: SRC_FREQ low write ended with apb_pslverr", what));
    apb_transfer(1'b1, A_SRC_FREQ + 8 * source + 4, {24'd0, freq[39:32]}, ignored, err);
    if (err) fail($sformatf("%s: SRC_FREQ high write ended with apb_pslverr", what));
    plan_transfer(1, 4'b0110, 0, start, commit_cycle);
    commit_cycle += 1;
    frame_start = commit_cycle - frame_phase_of(commit_cycle);
  endtask

  task automatic issue_commit(longint start, int commit_cycle, string what);
    logic [31:0] ignored;
    bit err;
    commit_log.delete();
    wait_until_ps(start);
    apb_transfer(1'b1, A_COMMIT, 32'h1, ignored, err, 1'b1);
    if (err) fail($sformatf("%s: COMMIT write ended with apb_pslverr", what));
    if (PROBES && (commit_log.size() != 1 || commit_log[0] != commit_cycle))
      fail($sformatf("%s: commit_req in cycles%s, expected %0d", what, cycle_list(commit_log), commit_cycle));
  endtask

  task automatic expect_work_freq(int source, int khz, string what);
    logic [31:0] low, high;
    bit err_low, err_high;
    apb_transfer(1'b0, A_WORK_FREQ + 8 * source, 32'h0, low, err_low);
    apb_transfer(1'b0, A_WORK_FREQ + 8 * source + 4, 32'h0, high, err_high);
    if (err_low || err_high) fail($sformatf("%s: WORK_FREQ read ended with apb_pslverr", what));
    else if ({high[7:0], low} !== khz_to_freq(khz))
      fail($sformatf("%s: WORK%0d_FREQ reads %h, expected %h (%0d kHz)", what, source, {high[7:0], low},
                     khz_to_freq(khz), khz));
  endtask

  // Merge two retunes of one source in a frame a few frames on
  task automatic set_flag(int source, logic [31:0] base, string what);
    int m;
    m = (cyc - align_edge) / 4 + 3;
    retune_at(frame_edge(m, 0), source, 21000 + source);
    retune_at(frame_edge(m, 1), source, 21010 + source);
    wait_until_edge(frame_edge(m, 3));
    expect_probes(what, frame_edge(m, 1), frame_edge(m, 2), NONE);
    wait_idle(what);
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, what);
  endtask

  // Align after a clk_dsp reset and wait for the ring to fill
  task automatic align_and_fill(string what);
    align_at(cyc + 20);
    wait_until_edge(frame_edge(FILLED_FRAME, 0));
    wait_idle(what);
    expect_status(ST_ALIGNED | ST_FILLED, 32'hFFFF_FFFF, what);
  endtask

  task automatic both_resets(int pclk_cycles);
    longint t, length;
    length = pclk_cycles * PCLK_PERIOD_PS;
    t = pick_time(now_ps() + 1000, length);
    wait_until_ps(t);
    rst_dsp_n = 1'b0;
    presetn = 1'b0;
    #(length / 1000.0);
    rst_dsp_n = 1'b1;
    presetn = 1'b1;
    align_edge = -1;
  endtask

  // A reset time at a point of a crossing
  // Point 0 lies in the setup phase, point 1 between the rise of req and e1,
  // and point k above 1 at e1 + k - 1.75 cycles, away from both clock edges.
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

  // Cut a clear by presetn
  // The bus master is reset with the block, so psel drops with presetn.
  task automatic clear_cut_by_presetn(int point, logic [31:0] base);
    longint start, t, length;
    int exec_cycle;
    bit kept, cut;
    string what, outcome;
    what = $sformatf("presetn at point %0d of a clear", point);
    plan_transfer(0, 4'b1111, 2000, start, exec_cycle);
    length = 4 * PCLK_PERIOD_PS;
    t = pick_time(point_time(point, start, exec_cycle), length);
    kept = (t < dsp_edge_ps(exec_cycle - 2));
    outcome = kept ? "kept" : "cleared";
    progress($sformatf("%s: presetn falls %0d ps from the rise of req and %0d ps from e1, flag %s",
                       what, t - (start + PCLK_PERIOD_PS / 2), t - dsp_edge_ps(exec_cycle - 2), outcome));
    cut = 1'b0;
    fork
      begin
        wait_until_ps(start);
        apb_paddr = 12'(A_STATUS);
        apb_pwrite = 1'b1;
        apb_pwdata = ST_RETUNE_MERGED;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        @(posedge pclk);
        @(negedge pclk);
        if (!cut) apb_penable = 1'b1;
        while (!cut) begin
          if (apb_pready === 1'b1) fail($sformatf("%s: the transfer ended before presetn", what));
          @(negedge pclk);
        end
      end
      begin
        wait_until_ps(t);
        cut = 1'b1;
        presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        #(length / 1000.0);
        presetn = 1'b1;
      end
    join
    expect_status(base | (kept ? ST_RETUNE_MERGED : 32'h0), 32'hFFFF_FFFF, what, 1'b1);
    if (kept) begin
      if (PROBES && (clear_log.size() != 0)) fail($sformatf("%s: clear applied in cycles%s, expected none", what,
                                                cycle_list(clear_log)));
      expect_probes(what, NONE, NONE, NONE);
    end else begin
      if (PROBES && (clear_log.size() != 1 || clear_log[0] != exec_cycle))
        fail($sformatf("%s: clear applied in cycles%s, expected %0d", what, cycle_list(clear_log), exec_cycle));
      expect_probes(what, NONE, NONE, exec_cycle + 1);
    end
  endtask

  // Cut a clear by rst_dsp_n for the minimum of 4 cycles
  task automatic clear_cut_by_dsp_reset(int point);
    longint start, t, length;
    int exec_cycle;
    logic [31:0] ignored;
    bit err;
    string what;
    what = $sformatf("rst_dsp_n at point %0d of a clear", point);
    plan_transfer(0, 4'b1111, 2000, start, exec_cycle);
    length = 4 * period_ps;
    t = pick_time(point_time(point, start, exec_cycle), length);
    progress($sformatf("%s: rst_dsp_n falls %0d ps from e1", what,
                       t - dsp_edge_ps(exec_cycle - 2)));
    fork
      begin
        wait_until_ps(start);
        apb_transfer(1'b1, A_STATUS, ST_RETUNE_MERGED, ignored, err, 1'b1);
      end
      begin
        wait_until_ps(t);
        rst_dsp_n = 1'b0;
        #(length / 1000.0);
        rst_dsp_n = 1'b1;
      end
    join
    align_edge = -1;
    if (!err) fail($sformatf("%s: the transfer ended without apb_pslverr", what));
    expect_status(32'h0, 32'hFFFF_FFFF, what);
    if (t > dsp_edge_ps(exec_cycle + 1)) begin
      if (PROBES && (clear_log.size() != 1 || clear_log[0] != exec_cycle))
        fail($sformatf("%s: clear applied in cycles%s, expected %0d", what, cycle_list(clear_log), exec_cycle));
      expect_probes(what, NONE, NONE, exec_cycle + 1);
    end else begin
      if (PROBES && (clear_log.size() != 0)) fail($sformatf("%s: clear applied in cycles%s, expected none", what,
                                                cycle_list(clear_log)));
      if (PROBES && (fall_log.size() != 1)) fail($sformatf("%s: flag fell in cycles%s, expected once", what,
                                               cycle_list(fall_log)));
      fall_log.delete();
      expect_probes(what, NONE, NONE, NONE);
    end
  endtask

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("BENCH retune_merged: %0d cycles", cyc);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL retune_merged: %0d errors", errors);
      $fatal(1, "%0d mismatches", errors);
    end
  endtask

  task automatic run_test();
    int c, m, exec_cycle, merge_cycle;
    logic [31:0] base;
    int dsp_points [3] = '{1, 3, 5};

    // Reset both domains and read at once
    #1.0;
    rst_dsp_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    wait_until_ps(pick_time(now_ps() + 1000, 0));
    rst_dsp_n = 1'b1;
    presetn = 1'b1;
    expect_status(32'h0, 32'hFFFF_FFFF, "first read after both resets", 1'b1);
    progress("both resets released");

    // Retune one source in two cycles before alignment
    c = cyc + 20;
    retune_at(c, 0, 392800);
    retune_at(c + 1, 0, 392900);
    wait_until_edge(c + 4);
    wait_idle("retunes before alignment");
    expect_status(32'h0, 32'hFFFF_FFFF, "retunes before alignment");
    expect_probes("retunes before alignment", NONE, NONE, NONE);
    progress("retunes before alignment leave the flag clear");

    // Merge in the first aligned frame
    // The retune in the cycle before alignment makes a set of its own.
    c = cyc + 20;
    retune_at(c - 1, 1, 10000);
    align_at(c);
    retune_at(c, 1, 10010);
    retune_at(c + 2, 1, 10020);
    wait_until_edge(c + 8);
    expect_probes("merge in frame 0", c + 2, c + 3, NONE);
    expect_status(ST_ALIGNED | ST_RETUNE_MERGED, ~ST_LIVE, "merge in frame 0");
    wait_until_edge(frame_edge(FILLED_FRAME, 0));
    wait_idle("merge in frame 0");
    base = ST_ALIGNED | ST_FILLED;
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "merge in frame 0, ring filled");
    progress("merge in the first aligned frame sets the flag");

    // Write 0, then 1 to every other W1C bit
    write_status(32'h0, "write of 0");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "after a write of 0");
    m = (cyc - align_edge) / 4 + 3;
    valid_at(frame_edge(m, 2), 1'b0);
    wait_until_edge(frame_edge(m + 2, 0));
    expect_status(base | ST_RETUNE_MERGED | ST_SLOT_ERROR, 32'hFFFF_FFFF, "slot_error beside the flag");
    write_status(ST_SLOT_ERROR | ST_RETUNE_DROPPED | ST_CAPT_DONE, "write of the other W1C bits");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "after a write of the other W1C bits");
    progress("writes of 0 and of the other W1C bits leave the flag set");

    // Set slot_error and retune_dropped beside the flag
    m = (cyc - align_edge) / 4 + 4;
    valid_at(frame_edge(m, 1), 1'b1);
    retune_at(frame_edge(m, 3), 0, 392700);
    retune_at(frame_edge(m + 1, 3), 1, 10030);
    retune_at(frame_edge(m + 2, 3), 2, 20000);
    wait_until_edge(frame_edge(m + 4, 0));
    expect_status(base | ST_RETUNE_MERGED | ST_SLOT_ERROR | ST_RETUNE_DROPPED, ~ST_LIVE,
                  "third frame of retunes dropped");
    wait_idle("third frame of retunes dropped");
    expect_status(base | ST_RETUNE_MERGED | ST_SLOT_ERROR | ST_RETUNE_DROPPED, 32'hFFFF_FFFF,
                  "third frame of retunes dropped, sets applied");
    expect_probes("single retunes in three frames", NONE, NONE, NONE);

    // Clear the flag alone
    write_status(ST_RETUNE_MERGED, "clear");
    expect_status(base | ST_SLOT_ERROR | ST_RETUNE_DROPPED, 32'hFFFF_FFFF, "after the clear");
    if (!PROBES || clear_log.size() == 1) expect_probes("clear", NONE, NONE, clear_log[0] + 1);
    else fail($sformatf("clear: applied in cycles%s, expected one", cycle_list(clear_log)));
    progress("a write of 1 to bit 10 clears the flag alone");

    // One retune of each source in a frame, one source across a frame boundary
    m = (cyc - align_edge) / 4 + 4;
    for (int s = 0; s < 4; s++) retune_at(frame_edge(m, s), s, 30000 + s);
    retune_at(frame_edge(m + 1, 0), 3, 30010);
    wait_until_edge(frame_edge(m + 3, 0));
    wait_idle("single retunes");
    expect_status(base | ST_SLOT_ERROR | ST_RETUNE_DROPPED, 32'hFFFF_FFFF, "single retunes");
    expect_probes("single retunes", NONE, NONE, NONE);
    write_status(ST_SLOT_ERROR | ST_RETUNE_DROPPED, "clear of the other flags");
    expect_status(base, 32'hFFFF_FFFF, "other flags cleared");
    progress("one retune a source in a frame leaves the flag clear");

    // Set and clear in one cycle: the set wins
    aimed_clear(0, 2, "set and clear together", exec_cycle, merge_cycle);
    expect_status(base | ST_RETUNE_MERGED, ~ST_LIVE, "set and clear together");
    wait_idle("set and clear together");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "set and clear together, set applied");
    expect_probes("set and clear together", merge_cycle, merge_cycle + 1, NONE);
    progress("the set wins over a clear in the same cycle");

    // Set one cycle before the clear: the clear wins
    write_status(ST_RETUNE_MERGED, "clear before the next aim");
    expect_status(base, 32'hFFFF_FFFF, "clear before the next aim");
    if (!PROBES || clear_log.size() == 1) expect_probes("clear before the next aim", NONE, NONE, clear_log[0] + 1);
    else fail($sformatf("clear before the next aim: applied in cycles%s, expected one", cycle_list(clear_log)));
    aimed_clear(-1, 3, "clear after a set", exec_cycle, merge_cycle);
    expect_status(base, ~ST_LIVE, "clear one cycle after a set");
    wait_idle("clear one cycle after a set");
    expect_status(base, 32'hFFFF_FFFF, "clear one cycle after a set, set applied");
    expect_probes("clear one cycle after a set", merge_cycle, merge_cycle + 1, exec_cycle + 1);
    progress("a clear one cycle after the set clears it");

    // Merge in a dropped frame
    m = (cyc - align_edge) / 4 + 4;
    retune_at(frame_edge(m, 0), 0, 392600);
    retune_at(frame_edge(m + 1, 0), 1, 10040);
    retune_at(frame_edge(m + 2, 0), 3, 19190);
    retune_at(frame_edge(m + 2, 1), 3, 19210);
    wait_until_edge(frame_edge(m + 4, 0));
    wait_idle("merge in a dropped frame");
    expect_status(base | ST_RETUNE_MERGED | ST_RETUNE_DROPPED, 32'hFFFF_FFFF, "merge in a dropped frame");
    expect_probes("merge in a dropped frame", frame_edge(m + 2, 1), frame_edge(m + 2, 2), NONE);
    write_status(ST_RETUNE_DROPPED, "clear of retune_dropped");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "after the clear of retune_dropped");
    progress("a merge in a dropped frame sets the flag beside retune_dropped");

    // presetn alone keeps the flag
    repeat (4) @(negedge pclk);
    apb_reset(4);
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "first read after presetn", 1'b1);
    progress("presetn keeps the flag");

    // rst_dsp_n alone clears it
    dsp_reset(6);
    expect_status(32'h0, 32'hFFFF_FFFF, "first read after rst_dsp_n", 1'b1);
    if (PROBES && (fall_log.size() != 1)) fail($sformatf("rst_dsp_n: flag fell in cycles%s, expected once", cycle_list(fall_log)));
    fall_log.delete();
    expect_probes("rst_dsp_n", NONE, NONE, NONE);
    repeat (4) @(negedge pclk);
    apb_reset(4);
    expect_status(32'h0, 32'hFFFF_FFFF, "first read after presetn with the flag clear", 1'b1);
    progress("rst_dsp_n clears the flag");

    // Merge in the first aligned frame after rst_dsp_n
    c = cyc + 20;
    align_at(c);
    retune_at(c + 1, 2, 20200);
    retune_at(c + 3, 2, 20300);
    wait_until_edge(c + 8);
    expect_probes("merge in frame 0 after rst_dsp_n", c + 3, c + 4, NONE);
    expect_status(ST_ALIGNED | ST_RETUNE_MERGED, ~ST_LIVE, "merge in frame 0 after rst_dsp_n");
    wait_until_edge(frame_edge(FILLED_FRAME, 0));
    wait_idle("merge in frame 0 after rst_dsp_n");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "merge in frame 0 after rst_dsp_n, ring filled");
    progress("merge in the first aligned frame after rst_dsp_n sets the flag");

    // Set and clear in one cycle with the flag already set
    aimed_clear(0, 2, "set and clear together, flag set", exec_cycle, merge_cycle);
    expect_probes("set and clear together, flag set", merge_cycle, NONE, NONE);
    expect_status(base | ST_RETUNE_MERGED, ~ST_LIVE, "set and clear together, flag set");
    wait_idle("set and clear together, flag set");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "set and clear together, flag set, set applied");
    progress("a set and a clear in one cycle leave a set flag at 1 without a fall");

    // Set one cycle after the clear
    aimed_clear(1, 3, "set after a clear", exec_cycle, merge_cycle);
    expect_probes("set one cycle after a clear", merge_cycle, exec_cycle + 2, exec_cycle + 1);
    expect_status(base | ST_RETUNE_MERGED, ~ST_LIVE, "set one cycle after a clear");
    wait_idle("set one cycle after a clear");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "set one cycle after a clear, set applied");
    progress("a set one cycle after a clear sets the flag again");

    // Retunes of source 1 in phases 0, 1 and 3 around a clear in phase 2
    write_status(ST_RETUNE_MERGED, "clear before the phase run");
    expect_status(base, 32'hFFFF_FFFF, "clear before the phase run");
    expect_probes("clear before the phase run", NONE, NONE, fall_log.size() ? fall_log[0] : NONE);
    begin
      longint start;
      int pulses [$], rises [$], falls [$];
      plan_transfer(0, 4'b0100, 0, start, exec_cycle);
      retune_at(exec_cycle - 2, 1, 10100);
      retune_at(exec_cycle - 1, 1, 10110);
      retune_at(exec_cycle + 1, 1, 10120);
      progress($sformatf("phase run: clear executes in cycle %0d, phase 2", exec_cycle));
      wait_until_ps(start);
      write_status(ST_RETUNE_MERGED, "phase run", 1'b1);
      wait_until_edge(exec_cycle + 6);
      if (PROBES && (clear_log.size() != 1 || clear_log[0] != exec_cycle))
        fail($sformatf("phase run: clear applied in cycles%s, expected %0d", cycle_list(clear_log), exec_cycle));
      pulses.push_back(exec_cycle - 1);
      pulses.push_back(exec_cycle + 1);
      rises.push_back(exec_cycle);
      rises.push_back(exec_cycle + 2);
      falls.push_back(exec_cycle + 1);
      expect_probe_lists("phase run", pulses, rises, falls);
    end
    expect_status(base | ST_RETUNE_MERGED, ~ST_LIVE, "phase run");
    wait_idle("phase run");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "phase run, set applied");
    progress("a retune in phase 3 sets the flag again after a clear in phase 2");

    // One source in every phase: the pulse is high for three cycles
    write_status(ST_RETUNE_MERGED, "clear before four retunes");
    expect_status(base, 32'hFFFF_FFFF, "clear before four retunes");
    clear_log.delete();
    expect_probes("clear before four retunes", NONE, NONE, fall_log.size() ? fall_log[0] : NONE);
    m = (cyc - align_edge) / 4 + 3;
    for (int p = 0; p < 4; p++) retune_at(frame_edge(m, p), 2, 20400 + 10 * p);
    wait_until_edge(frame_edge(m + 2, 0));
    begin
      int pulses [$], rises [$], falls [$];
      for (int p = 1; p < 4; p++) pulses.push_back(frame_edge(m, p));
      rises.push_back(frame_edge(m, 2));
      expect_probe_lists("four retunes of one source", pulses, rises, falls);
    end
    wait_idle("four retunes of one source");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "four retunes of one source");
    progress("four retunes of one source in a frame pulse for three cycles in a row");

    // STATUS reads in the cycle after a merge and in the merge's own cycle
    write_status(ST_RETUNE_MERGED, "clear before the aimed reads");
    expect_status(base, 32'hFFFF_FFFF, "clear before the aimed reads");
    expect_probes("clear before the aimed reads", NONE, NONE, fall_log.size() ? fall_log[0] : NONE);
    begin
      logic [31:0] data;
      aimed_read(-1, 0, "read after a merge", data, exec_cycle, merge_cycle);
      if ((data & ~ST_LIVE) !== (base | ST_RETUNE_MERGED))
        fail($sformatf("read after a merge: STATUS reads %h, expected %h (mask %h)", data,
                       base | ST_RETUNE_MERGED, ~ST_LIVE));
      expect_probes("read after a merge", merge_cycle, merge_cycle + 1, NONE);
      wait_idle("read after a merge");
      write_status(ST_RETUNE_MERGED, "clear between the aimed reads");
      expect_status(base, 32'hFFFF_FFFF, "clear between the aimed reads");
      clear_log.delete();
      fall_log.delete();
      aimed_read(0, 1, "read in the merge cycle", data, exec_cycle, merge_cycle);
      if ((data & ~ST_LIVE) !== base)
        fail($sformatf("read in the merge cycle: STATUS reads %h, expected %h (mask %h)", data, base,
                       ~ST_LIVE));
      expect_status(base | ST_RETUNE_MERGED, ~ST_LIVE, "read after the one in the merge cycle");
      expect_probes("read in the merge cycle", merge_cycle, merge_cycle + 1, NONE);
    end
    wait_idle("read in the merge cycle");
    expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "read in the merge cycle, set applied");
    progress("a read in the merge cycle returns 0 in bit 10 and the next read 1");

    // A retune overrides a programmed frequency in the frame of its commit
    write_status(ST_RETUNE_MERGED, "clear before the commits");
    expect_status(base, 32'hFFFF_FFFF, "clear before the commits");
    expect_probes("clear before the commits", NONE, NONE, fall_log.size() ? fall_log[0] : NONE);
    begin
      longint start;
      int commit_cycle, frame_start;
      aimed_commit(0, khz_to_freq(391000), "commit and one retune", start, commit_cycle, frame_start);
      retune_at(frame_start + 3, 0, 393500);
      progress($sformatf("commit and one retune: commit_req in cycle %0d, retune in cycle %0d",
                         commit_cycle, frame_start + 3));
      issue_commit(start, commit_cycle, "commit and one retune");
      wait_until_edge(frame_start + 8);
      expect_probes("commit and one retune", NONE, NONE, NONE);
      wait_idle("commit and one retune");
      expect_status(base, 32'hFFFF_FFFF, "commit and one retune");
      expect_work_freq(0, 393500, "commit and one retune");
      progress("a retune over a commit's frequency leaves the flag clear");

      aimed_commit(0, khz_to_freq(391100), "commit and two retunes", start, commit_cycle, frame_start);
      retune_at(frame_start, 0, 393600);
      retune_at(frame_start + 3, 0, 393700);
      progress($sformatf("commit and two retunes: retunes in cycles %0d and %0d, commit_req in cycle %0d",
                         frame_start, frame_start + 3, commit_cycle));
      issue_commit(start, commit_cycle, "commit and two retunes");
      wait_until_edge(frame_start + 8);
      expect_probes("commit and two retunes", frame_start + 3, frame_start + 4, NONE);
      wait_idle("commit and two retunes");
      expect_status(base | ST_RETUNE_MERGED, 32'hFFFF_FFFF, "commit and two retunes");
      expect_work_freq(0, 393700, "commit and two retunes");
      progress("a second retune in a commit's frame sets the flag");
    end

    // rst_dsp_n for exactly the minimum with the flag set
    dsp_reset(4);
    expect_status(32'h0, 32'hFFFF_FFFF, "first read after a 4-cycle rst_dsp_n", 1'b1);
    if (PROBES && (fall_log.size() != 1)) fail($sformatf("4-cycle rst_dsp_n: flag fell in cycles%s, expected once",
                                             cycle_list(fall_log)));
    fall_log.delete();
    expect_probes("4-cycle rst_dsp_n", NONE, NONE, NONE);
    progress("rst_dsp_n of 4 cycles clears a set flag");

    // Both resets together with the flag set
    align_and_fill("after the 4-cycle rst_dsp_n");
    set_flag(3, base, "merge before both resets");
    both_resets(4);
    expect_status(32'h0, 32'hFFFF_FFFF, "first read after both resets with the flag set", 1'b1);
    if (PROBES && (fall_log.size() != 1)) fail($sformatf("both resets: flag fell in cycles%s, expected once",
                                             cycle_list(fall_log)));
    fall_log.delete();
    expect_probes("both resets", NONE, NONE, NONE);
    progress("both resets together clear a set flag");

    // A clear as the first access after rst_dsp_n
    dsp_reset(4);
    write_status(ST_RETUNE_MERGED, "clear at once after rst_dsp_n", 1'b1);
    if (PROBES && (clear_log.size() != 1)) fail($sformatf("clear at once after rst_dsp_n: applied in cycles%s, expected once",
                                              cycle_list(clear_log)));
    expect_probes("clear at once after rst_dsp_n", NONE, NONE, NONE);
    expect_status(32'h0, 32'hFFFF_FFFF, "after the clear at once after rst_dsp_n");
    dsp_reset(4);
    c = cyc + 20;
    align_at(c);
    retune_at(c + 1, 1, 10300);
    retune_at(c + 2, 1, 10310);
    wait_until_edge(c + 6);
    write_status(ST_RETUNE_MERGED, "clear as the first access after rst_dsp_n");
    if (!PROBES || clear_log.size() == 1) expect_probes("clear as the first access after rst_dsp_n", c + 2, c + 3, clear_log[0] + 1);
    else fail($sformatf("clear as the first access after rst_dsp_n: applied in cycles%s, expected once",
                        cycle_list(clear_log)));
    expect_status(ST_ALIGNED, ~ST_LIVE, "after the clear as the first access after rst_dsp_n");
    progress("a clear as the first access after rst_dsp_n is served");

    // presetn during a clear
    wait_until_edge(frame_edge(FILLED_FRAME, 0));
    wait_idle("before the presetn cuts");
    expect_status(base, 32'hFFFF_FFFF, "before the presetn cuts");
    for (int point = 0; point < 6; point++) begin
      if (!PROBES || !flag_before) set_flag(point % 4, base, $sformatf("merge before presetn point %0d", point));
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

  initial begin : main
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = longint'($floor(period_ns * 500.0 + 0.5));
    period_ps = 2 * half_ps;
    half_ns = half_ps / 1000.0;
    $display("BENCH retune_merged: clk_dsp %0.3f ns, pclk %0.1f ns", 2.0 * half_ns, PCLK_PERIOD);
    fork
      forever begin
        #(half_ns);
        clk_dsp = ~clk_dsp;
      end
      begin
        #(PCLK_RISE_PS / 1000.0);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD / 2.0);
          pclk = 1'b0;
          #(PCLK_PERIOD / 2.0);
        end
      end
      begin
        while (cyc < WATCHDOG_CYCLES) @(negedge clk_dsp);
        fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    join_none
    run_test();
    finish_run();
  end

endmodule
