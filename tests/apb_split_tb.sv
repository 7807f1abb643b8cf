// APB split state test

`timescale 1ns / 1ps

`ifndef SPC_TOP
`define SPC_TOP pauridia_spc
`endif

module apb_split_tb;
  import spc_tb_pkg::*;

  localparam real PCLK_PERIOD = 20.0;
  localparam longint PCLK_PERIOD_PS = 20000;
  localparam longint PCLK_RISE_PS = 5000;
  localparam longint HALF_PS = 3571;
  localparam longint PERIOD_PS = 2 * HALF_PS;
  localparam int CUT_TIMEOUT = 200;
  localparam int READ_TIMEOUT = 2000;
  localparam int RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 5000000;

  // Each run repeats the same scenario at a whole multiple of both clock
  // periods, so that every run meets the same phase of clk_dsp against pclk.
  localparam longint SLOT_PS = 71420000;
  localparam longint BOTH_RESETS_PS = 1000;
  localparam longint RELEASE_PS = 162000;
  localparam logic [31:0] PATTERN = 32'h5A5A_A5A5;
  localparam longint FIRST_READ_PS = 15000 + 30 * PCLK_PERIOD_PS;
  localparam longint READ_START_PS = 15000 + 60 * PCLK_PERIOD_PS;

  // Flop bits of the state machine, by bit index
  localparam int BITS = 6;
  localparam string BIT_NAMES [BITS] = '{"apb_pslverr", "apb_pready", "watch", "req", "pstate[0]", "pstate[1]"};

  typedef enum int {MODE_PLAIN, MODE_BEFORE, MODE_AFTER, MODE_DEPOSIT} mode_t;

  int cyc = 0;
  int errors = 0;
  bit finishing = 1'b0;

  // Ports
  logic clk_dsp = 1'b0;
  logic rst_dsp_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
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

  `SPC_TOP dut (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(rst_dsp_n),
    .l1_in_valid(1'b0),
    .l1_in_i(12'h000),
    .l1_in_q(12'h000),
    .l5_in_valid(1'b0),
    .l5_in_i(12'h000),
    .l5_in_q(12'h000),
    .l1_out_valid(l1_out_valid),
    .l1_out_i(l1_out_i),
    .l1_out_q(l1_out_q),
    .l5_out_valid(l5_out_valid),
    .l5_out_i(l5_out_i),
    .l5_out_q(l5_out_q),
    .retune_valid(1'b0),
    .retune_data(24'h0),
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
    $display("BENCH FAIL apb_split cycle %0d: %s", cyc, message);
  endfunction

  function automatic void progress(string message);
    $display("BENCH apb_split: %s", message);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until_ps(longint t);
    if (t > now_ps()) #((t - now_ps()) / 1000.0);
  endtask

  // State machine flops
  function automatic logic [BITS-1:0] flops();
    return {2'(dut.u_apb.pstate), dut.u_apb.req, dut.u_apb.watch, dut.u_apb.apb_pready, dut.u_apb.apb_pslverr};
  endfunction

  // Deposit a state into the flops
  // A blocking assignment sets each flop once, and its next clock edge loads
  // it from its D input again, as in silicon.
  task automatic deposit(logic [BITS-1:0] value);
    dut.u_apb.pstate = type(dut.u_apb.pstate)'(value[5:4]);
    dut.u_apb.req = value[3];
    dut.u_apb.watch = value[2];
    dut.u_apb.apb_pready = value[1];
    dut.u_apb.apb_pslverr = value[0];
  endtask

  function automatic string state_text(logic [BITS-1:0] value);
    return $sformatf("pstate %0d req %0d watch %0d apb_pready %0d apb_pslverr %0d", value[5:4], value[3],
                     value[2], value[1], value[0]);
  endfunction

  // APB transfers
  // Inputs change and apb_pready is sampled at pclk falling edges. The caller
  // stands at a falling edge and apb_psel rises at once. done_ps is the pclk
  // edge that raised apb_pready.
  task automatic apb_transfer(bit write, int addr, logic [31:0] wdata, int timeout, output logic [31:0] rdata,
                              output bit err, output bit ended, output longint done_ps);
    int waits;
    apb_paddr = 12'(addr);
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < timeout) begin
      @(negedge pclk);
      waits++;
    end
    rdata = apb_prdata;
    err = (apb_pslverr !== 1'b0);
    ended = (apb_pready === 1'b1);
    done_ps = now_ps() - PCLK_PERIOD_PS / 2;
    if (ended) begin
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // Run one ID read from a fresh reset of both domains
  // An L1_HALF_BW write and read leave a pattern in apb_prdata first, so
  // that a cut read that ends OKAY without data of its own is seen. Unless
  // the mode is plain, rst_dsp_n falls 1 ps before or after the pclk edge
  // edge_offset_ps after the access edge and is held for its minimum. The
  // flops are recorded 2 ps after that edge, and a deposit replaces them then.
  longint slot_end_ps = 0;

  task automatic run_slot(mode_t mode, longint edge_offset_ps, logic [BITS-1:0] mixture,
                          output logic [BITS-1:0] seen, output string outcome, output bit served,
                          output longint access_ps, output longint done_ps);
    longint slot_ps, edge_ps, fall_ps, start_ps, end_ps;
    logic [31:0] data;
    bit err, ended;

    slot_ps = (slot_end_ps / SLOT_PS + 1) * SLOT_PS;
    wait_until_ps(slot_ps + BOTH_RESETS_PS);
    presetn = 1'b0;
    rst_dsp_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    wait_until_ps(slot_ps + RELEASE_PS);
    presetn = 1'b1;
    rst_dsp_n = 1'b1;

    wait_until_ps(slot_ps + FIRST_READ_PS);
    apb_transfer(1'b1, A_L1_HALF_BW, PATTERN, CUT_TIMEOUT, data, err, ended, done_ps);
    @(negedge pclk);
    apb_transfer(1'b0, A_L1_HALF_BW, 32'h0, CUT_TIMEOUT, data, err, ended, done_ps);
    if (!ended || err || data !== PATTERN)
      fail($sformatf("stimulus: L1_HALF_BW read before the ID read gave %h, apb_pready %0d, apb_pslverr %0d", data,
                     ended, err));

    access_ps = slot_ps + READ_START_PS + PCLK_PERIOD_PS / 2;
    edge_ps = access_ps + edge_offset_ps;
    fall_ps = edge_ps + ((mode == MODE_BEFORE) ? -1 : 1);
    seen = 'x;
    wait_until_ps(slot_ps + READ_START_PS);
    fork
      apb_transfer(1'b0, A_ID, 32'h0, CUT_TIMEOUT, data, err, ended, done_ps);
      if (mode != MODE_PLAIN) begin
        wait_until_ps(fall_ps);
        rst_dsp_n = 1'b0;
        #(RESET_CYCLES * PERIOD_PS / 1000.0);
        rst_dsp_n = 1'b1;
      end
      if (mode != MODE_PLAIN) begin
        wait_until_ps(edge_ps + 2);
        seen = flops();
        if (mode == MODE_DEPOSIT) begin
          deposit(mixture);
          if (flops() !== mixture) fail($sformatf("the deposit of %s left %s", state_text(mixture),
                                                  state_text(flops())));
        end
      end
    join

    // Judge the cut read, then read twice as soon as rst_dsp_n is high
    served = 1'b0;
    if (!ended) outcome = $sformatf("cut read got no apb_pready in %0d cycles", CUT_TIMEOUT);
    else if (!err && data !== ID_VALUE) outcome = $sformatf("cut read ended OKAY with %h", data);
    else begin
      outcome = err ? "cut read apb_pslverr" : "cut read OKAY";
      served = 1'b1;
      for (int n = 1; n <= 2 && served; n++) begin
        @(negedge pclk);
        start_ps = now_ps();
        apb_transfer(1'b0, A_ID, 32'h0, READ_TIMEOUT, data, err, ended, end_ps);
        if (!ended) outcome = $sformatf("%s, read %0d got no apb_pready in %0d cycles", outcome, n, READ_TIMEOUT);
        else if (err || data !== ID_VALUE)
          outcome = $sformatf("%s, read %0d gave %h with apb_pslverr %0d", outcome, n, data, err);
        else outcome = $sformatf("%s, read %0d OKAY in %0d cycles", outcome, n,
                                 (end_ps - start_ps - PCLK_PERIOD_PS / 2) / PCLK_PERIOD_PS);
        served = ended && !err && data === ID_VALUE;
      end
    end
    slot_end_ps = now_ps();
  endtask

  // Split one edge
  // Run A and run B give the values that each flop can take. Every mixture
  // of their bits is then deposited in run B, and each distinct one is run.
  task automatic split_edge(string name, longint edge_offset_ps);
    logic [BITS-1:0] before_values, after_values, seen, mixture;
    bit tried [1 << BITS];
    longint access_ps, done_ps;
    string outcome, before_outcome, after_outcome, differs;
    bit served;
    int distinct, failed;

    run_slot(MODE_BEFORE, edge_offset_ps, '0, before_values, before_outcome, served, access_ps, done_ps);
    if (!served) fail($sformatf("%s, rst_dsp_n 1 ps before the edge: %s", name, before_outcome));
    run_slot(MODE_AFTER, edge_offset_ps, '0, after_values, after_outcome, served, access_ps, done_ps);
    if (!served) fail($sformatf("%s, rst_dsp_n 1 ps after the edge: %s", name, after_outcome));

    differs = "";
    for (int b = BITS - 1; b >= 0; b--)
      if (before_values[b] !== after_values[b]) differs = {differs, " ", BIT_NAMES[b]};
    progress($sformatf("%s: A, rst_dsp_n 1 ps before: %s; %s", name, state_text(before_values), before_outcome));
    progress($sformatf("%s: B, rst_dsp_n 1 ps after: %s; %s", name, state_text(after_values), after_outcome));
    progress($sformatf("%s: A and B %s", name, (differs == "") ? "agree" : {"differ in", differs}));

    distinct = 0;
    failed = 0;
    foreach (tried[n]) tried[n] = 1'b0;
    for (int mask = 0; mask < (1 << BITS); mask++) begin
      mixture = (before_values & BITS'(mask)) | (after_values & ~BITS'(mask));
      if (tried[mixture]) continue;
      tried[mixture] = 1'b1;
      distinct++;
      run_slot(MODE_DEPOSIT, edge_offset_ps, mixture, seen, outcome, served, access_ps, done_ps);
      if (seen !== after_values)
        fail($sformatf("%s: run B did not repeat, %s before the deposit", name, state_text(seen)));
      if (!served) begin
        failed++;
        fail($sformatf("%s: mixture %s: %s", name, state_text(mixture), outcome));
      end
    end
    progress($sformatf("%s: %0d mixtures, %0d distinct, %0d served, %0d failed", name, 1 << BITS,
                       distinct, distinct - failed, failed));
  endtask

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("BENCH apb_split: %0d cycles", cyc);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL apb_split: %0d errors", errors);
      $fatal(1, "%0d mismatches", errors);
    end
  endtask

  task automatic run_test();
    logic [BITS-1:0] seen;
    longint access_ps, done_ps, ready_offset_ps;
    string outcome;
    bit served;

    // Time an uncut ID read
    run_slot(MODE_PLAIN, 0, '0, seen, outcome, served, access_ps, done_ps);
    if (!served) fail($sformatf("uncut ID read: %s", outcome));
    ready_offset_ps = done_ps - access_ps;
    progress($sformatf("%0d lanes, ID %h: an uncut ID read raises apb_pready %0d pclk cycles after its access edge",
                       LANES, ID_VALUE, ready_offset_ps / PCLK_PERIOD_PS));
    if (ready_offset_ps < 2 * PCLK_PERIOD_PS)
      fail("stimulus: the ID read ends too soon for an edge in its access phase");

    // Split each edge
    split_edge("edge ending the setup phase", 0);
    split_edge("edge in the access phase before the acknowledge", PCLK_PERIOD_PS);
    split_edge("edge raising apb_pready", ready_offset_ps);
  endtask

  initial begin : main
    $display("BENCH apb_split: clk_dsp %0.3f ns, pclk %0.1f ns", PERIOD_PS / 1000.0, PCLK_PERIOD);
    if (SLOT_PS % PERIOD_PS != 0 || SLOT_PS % PCLK_PERIOD_PS != 0)
      fail("stimulus: the run period is no multiple of both clocks");
    fork
      forever begin
        #(HALF_PS / 1000.0);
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
