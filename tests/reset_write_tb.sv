// Table write through rst_dsp_n test

`timescale 1ns / 1ps

`ifndef SPC_TOP
`define SPC_TOP pauridia_spc
`endif

module reset_write_tb;
  import spc_tb_pkg::*;

  localparam real PCLK_PERIOD = 20.0;
  localparam longint PCLK_PERIOD_PS = 20000;
  localparam longint PCLK_RISE_PS = 5000;
  localparam longint HALF_PS = 3571;
  localparam longint PERIOD_PS = 2 * HALF_PS;
  localparam int APB_TIMEOUT = 200;
  localparam int RESET_CYCLES = 6;
  localparam int SETTLE_CYCLES = 12;
  localparam int WATCHDOG_CYCLES = 400000;

  // Entries, the window of the first clk_dsp edge after the access edge for
  // each, and the cycles after E1 in whose middle rst_dsp_n falls
  localparam int ENTRIES [4] = '{8'h00, 8'h5C, 8'hA3, 8'hFF};
  localparam longint GAP_LOW [4] = '{100, 2000, 4000, 6000};
  localparam longint GAP_HIGH [4] = '{650, 3000, 5000, 7000};
  localparam int POINTS [8] = '{1, 2, 3, 4, 5, 6, 8, 12};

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
    $display("BENCH FAIL reset_write cycle %0d: %s", cyc, message);
  endfunction

  function automatic void progress(string message);
    $display("BENCH reset_write: %s", message);
  endfunction

  // Clock edge arithmetic
  // Edge c of clk_dsp is the rising edge after which cyc reads c.
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint dsp_edge_ps(int c);
    return HALF_PS + longint'(c - 1) * PERIOD_PS;
  endfunction

  function automatic int first_dsp_edge_after(longint t);
    return int'((t - HALF_PS) / PERIOD_PS) + 2;
  endfunction

  function automatic bit near_pclk_edge(longint t);
    longint a;
    a = (t - PCLK_RISE_PS) % PCLK_PERIOD_PS;
    return a < 500 || a > PCLK_PERIOD_PS - 500;
  endfunction

  task automatic wait_until_ps(longint t);
    if (t > now_ps()) #((t - now_ps()) / 1000.0);
  endtask

  // Peek a lane's table in the SRAM model
  function automatic logic [31:0] table_word(int lane, int k);
    case (lane)
      0: return dut.u_lane0.u_sincos.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k];
      1: return dut.u_lane1.u_sincos.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k];
`ifdef SPC_THREE_LANES
      2: return dut.g_lane2.u_lane2.u_sincos.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k];
`endif
      default: return 'x;
    endcase
  endfunction

  logic [31:0] expected [256];

  // Compare every lane with the expected table
  function automatic int table_mismatches(string what);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 256; k++)
        if (table_word(lane, k) !== expected[k]) begin
          if (count < 4)
            fail($sformatf("%s: lane %0d entry 0x%02h holds %h, expected %h", what, lane, k,
                           table_word(lane, k), expected[k]));
          count++;
        end
    return count;
  endfunction

  // APB transfers
  // Inputs change and apb_pready is sampled at pclk falling edges. With now
  // set, the caller stands at a falling edge and apb_psel rises at once.
  // access_ps is the pclk edge that ends the setup phase, done_ps the edge
  // that raised apb_pready.
  task automatic apb_transfer(bit write, int addr, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit err, output bit ended, output longint access_ps,
                              output longint done_ps, output int e1, input bit now = 1'b0);
    int waits;
    if (!now) @(negedge pclk);
    apb_paddr = 12'(addr);
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    access_ps = now_ps();
    e1 = cyc + 1;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      @(negedge pclk);
      waits++;
    end
    rdata = apb_prdata;
    err = (apb_pslverr !== 1'b0);
    ended = (apb_pready === 1'b1);
    done_ps = now_ps() - PCLK_PERIOD_PS / 2;
    if (!ended) fail($sformatf("APB transfer to 0x%03h got no apb_pready in %0d cycles", addr, waits));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(int addr, logic [31:0] data, string what);
    logic [31:0] ignored;
    bit err, ended;
    longint access_ps, done_ps;
    int e1;
    apb_transfer(1'b1, addr, data, ignored, err, ended, access_ps, done_ps, e1);
    if (ended && err) fail($sformatf("%s: write of %h to 0x%03h ended with apb_pslverr", what, data, addr));
  endtask

  task automatic expect_id(string what);
    logic [31:0] data;
    bit err, ended;
    longint access_ps, done_ps;
    int e1;
    apb_transfer(1'b0, A_ID, 32'h0, data, err, ended, access_ps, done_ps, e1);
    if (ended && (err || data !== ID_VALUE))
      fail($sformatf("%s: ID reads %h with apb_pslverr %0d, expected %h", what, data, err, ID_VALUE));
  endtask

  // Uncut table write, from the access edge to apb_pready
  longint write_latency_ps = 0;

  // Load the table
  task automatic load_table();
    for (int k = 0; k < 256; k++) begin
      expected[k] = sincos_word(k, AMPLITUDE);
      apb_write(A_SINCOS + 4 * k, expected[k], "table load");
    end
    repeat (4) @(negedge pclk);
    if (table_mismatches("table load") == 0) progress($sformatf("table loaded in %0d lanes", LANES));
  endtask

  // Pick a start of the setup phase
  // E1 must come between low_ps and high_ps after the access edge.
  task automatic plan_start(longint low_ps, longint high_ps, output longint start, output int e1);
    longint access;
    repeat (4) @(negedge pclk);
    start = now_ps() + 2 * PCLK_PERIOD_PS;
    forever begin
      access = start + PCLK_PERIOD_PS / 2;
      e1 = first_dsp_edge_after(access);
      if (dsp_edge_ps(e1) - access >= low_ps && dsp_edge_ps(e1) - access <= high_ps) break;
      start += PCLK_PERIOD_PS;
    end
  endtask

  // A time in the middle of cycle c, away from pclk rising edges
  function automatic longint mid_cycle_ps(int c);
    longint t;
    t = dsp_edge_ps(c) + HALF_PS + 300;
    if (near_pclk_edge(t)) t -= 1100;
    return t;
  endfunction

  // Write entry k from an idle bus with no reset, and time it
  task automatic uncut_write(int k, longint low_ps, longint high_ps);
    logic [31:0] ignored;
    longint start, access_ps, done_ps;
    int planned_e1, e1;
    bit err, ended;
    string what;
    what = $sformatf("entry 0x%02h, no reset", k);
    expected[k] = ~expected[k];
    plan_start(low_ps, high_ps, start, planned_e1);
    wait_until_ps(start);
    apb_transfer(1'b1, A_SINCOS + 4 * k, expected[k], ignored, err, ended, access_ps, done_ps, e1, 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk_dsp);
    if (ended && err) fail($sformatf("%s: the write ended with apb_pslverr", what));
    write_latency_ps = done_ps - access_ps;
    if (table_mismatches(what) == 0)
      progress({$sformatf("%s: E1 = edge %0d, %0d ps after the access edge; ", what, e1, dsp_edge_ps(e1) - access_ps),
                $sformatf("apb_pready %0d ps after the access edge; new word %h in every lane", write_latency_ps,
                          expected[k])});
  endtask

  // Write entry k and cut the transfer by rst_dsp_n in the middle of cycle E1 + point
  task automatic cut_write(int k, int point, longint low_ps, longint high_ps);
    logic [31:0] old_word, new_word, ignored;
    longint start, access_ps, done_ps, fall_ps, left_ps;
    int planned_e1, e1, lanes_new, lanes_old;
    bit err, ended, takes_effect;
    string what, outcome;

    what = $sformatf("entry 0x%02h, rst_dsp_n in E1+%0d", k, point);
    old_word = expected[k];
    new_word = {~old_word[15:0], old_word[31:16]} ^ {8'(point), 8'(k), 16'h5A3C};
    if (new_word == old_word) new_word = ~old_word;
    plan_start(low_ps, high_ps, start, planned_e1);
    fall_ps = mid_cycle_ps(planned_e1 + point);
    wait_until_ps(start);
    fork
      apb_transfer(1'b1, A_SINCOS + 4 * k, new_word, ignored, err, ended, access_ps, done_ps, e1, 1'b1);
      begin
        wait_until_ps(fall_ps);
        rst_dsp_n = 1'b0;
        #(RESET_CYCLES * PERIOD_PS / 1000.0);
        rst_dsp_n = 1'b1;
      end
    join
    repeat (SETTLE_CYCLES) @(posedge clk_dsp);

    // Check the bookkeeping of E1
    if (e1 != planned_e1 || first_dsp_edge_after(access_ps) != e1)
      fail($sformatf("%s: stimulus: E1 is edge %0d, planned %0d", what, e1, planned_e1));

    // Check the end of the transfer
    // A reset that falls in the last two pclk cycles of an uncut write may
    // meet its acknowledge on the way through the pclk synchronizers, and the
    // transfer then ends OKAY with its write done.
    left_ps = access_ps + write_latency_ps - fall_ps;
    if (!ended) outcome = "no apb_pready";
    else if (fall_ps > done_ps) outcome = err ? "apb_pslverr after it ended" : "OKAY, ended before the reset";
    else outcome = err ? "apb_pslverr" : "OKAY";
    if (ended && fall_ps > done_ps && err)
      fail($sformatf("%s: the transfer ended before the reset, with apb_pslverr", what));
    if (ended && fall_ps < done_ps && !err && left_ps > 2 * PCLK_PERIOD_PS)
      fail($sformatf("%s: the transfer ended OKAY although rst_dsp_n fell %0d ps before an uncut write ends",
                     what, left_ps));

    // Check every lane's table
    // The write takes effect if its execution cycle E1+2 had ended.
    takes_effect = (fall_ps > dsp_edge_ps(e1 + 3));
    lanes_new = 0;
    lanes_old = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (table_word(lane, k) === new_word) lanes_new++;
      else if (table_word(lane, k) === old_word) lanes_old++;
    end
    if (takes_effect) expected[k] = new_word;
    progress({$sformatf("%s: E1 = edge %0d, %0d ps after the access edge; ", what, e1, dsp_edge_ps(e1) - access_ps),
              $sformatf("reset %0d ps after E1, %0d ps after the access edge; ", fall_ps - dsp_edge_ps(e1),
                        fall_ps - access_ps),
              $sformatf("transfer %s after %0d pclk cycles; new word %h in %0d lanes, old %h in %0d", outcome,
                        (done_ps - access_ps) / PCLK_PERIOD_PS, new_word, lanes_new, old_word, lanes_old)});

    // Carry on from what the table holds after a mismatch
    if (table_mismatches(takes_effect ? $sformatf("%s: the executed write", what)
                                      : $sformatf("%s: the write met by the reset", what)) != 0)
      expected[k] = table_word(0, k);
    expect_id($sformatf("%s: first read after the reset", what));
  endtask

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("BENCH reset_write: %0d cycles", cyc);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL reset_write: %0d errors", errors);
      $fatal(1, "%0d mismatches", errors);
    end
  endtask

  task automatic run_test();
    // Reset both domains
    #1.0;
    rst_dsp_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    #3.0;
    rst_dsp_n = 1'b1;
    presetn = 1'b1;
    expect_id("first read after both resets");
    progress($sformatf("%0d lanes, ID %h", LANES, ID_VALUE));

    // Load the table with every lane disabled
    apb_write(A_CTRL, 32'h0, "lanes off");
    load_table();

    // Write each entry once uncut, then cut a write at each point
    foreach (ENTRIES[n]) begin
      uncut_write(ENTRIES[n], GAP_LOW[n], GAP_HIGH[n]);
      foreach (POINTS[p]) cut_write(ENTRIES[n], POINTS[p], GAP_LOW[n], GAP_HIGH[n]);
    end
  endtask

  initial begin : main
    $display("BENCH reset_write: clk_dsp %0.3f ns, pclk %0.1f ns", PERIOD_PS / 1000.0, PCLK_PERIOD);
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
