// Selection source test

`timescale 1ns / 1ps

module select_source_tb;
  import spc_tb_pkg::*;

  localparam real PCLK_PERIOD = 20.0;
  localparam int APB_TIMEOUT = 400;
  localparam int PASS_TIMEOUT = 2000;
  localparam int WATCHDOG_CYCLES = 20000;

  // Sources and bands
  // Source 1 gives the first in-band candidate of each band and source 3 the
  // second, so that both selection entries of each band carry an odd source.
  localparam logic [39:0] SOURCE1_FREQ = 40'd1_000_000_000;
  localparam logic [39:0] SOURCE3_FREQ = 40'd1_450_000_000;
  localparam logic [31:0] SOURCE1_ORDER = 32'h8000_0401;
  localparam logic [31:0] SOURCE3_ORDER = 32'h8000_0201;
  localparam logic [39:0] L1_CENTER = 40'd1_200_000_000;
  localparam logic [31:0] L1_HALF = 32'd300_000_000;
  localparam logic [39:0] L5_CENTER = 40'd2_950_000_000;
  localparam logic [31:0] L5_HALF = 32'd100_000_000;
  localparam int RETUNE_KHZ = 11898;
  localparam int CANDIDATES = 12;

  // Run settings
  real period_ns = 7.142;
  real half_ns = 3.571;
  int cyc = 0;
  int errors = 0;
  bit finishing = 1'b0;

  // Ports
  logic clk_dsp = 1'b0;
  logic rst_dsp_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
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
    $display("BENCH FAIL select_source cycle %0d: %s", cyc, message);
  endfunction

  // APB transfers
  // Inputs change and apb_pready is sampled at pclk falling edges; the
  // transfer ends at the rising edge after apb_pready is seen high.
  task automatic apb_transfer(bit write, int addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waits;
    @(negedge pclk);
    apb_paddr = 12'(addr);
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      @(negedge pclk);
      waits++;
    end
    rdata = apb_prdata;
    if (apb_pready !== 1'b1)
      fail($sformatf("APB transfer to 0x%03h got no apb_pready in %0d cycles", addr, waits));
    else if (apb_pslverr !== 1'b0)
      fail($sformatf("%s of 0x%03h ended with apb_pslverr", write ? "write" : "read", addr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_reg(int addr, logic [31:0] data);
    logic [31:0] ignored;
    apb_transfer(1'b1, addr, data, ignored);
  endtask

  task automatic write40(int addr, logic [39:0] value);
    write_reg(addr, value[31:0]);
    write_reg(addr + 4, {24'h0, value[39:32]});
  endtask

  task automatic expect_reg(int addr, logic [31:0] want, string what);
    logic [31:0] data;
    apb_transfer(1'b0, addr, 32'h0, data);
    if (data !== want) fail($sformatf("%s reads %h, expected %h", what, data, want));
  endtask

  // Wait for the pass and the release of its set
  task automatic wait_idle(string what);
    logic [31:0] status;
    int limit;
    limit = cyc + PASS_TIMEOUT;
    apb_transfer(1'b0, A_STATUS, 32'h0, status);
    while ((status & (ST_PASS_BUSY | ST_SETS_PENDING)) != 0 && cyc < limit)
      apb_transfer(1'b0, A_STATUS, 32'h0, status);
    if ((status & (ST_PASS_BUSY | ST_SETS_PENDING)) != 0)
      fail($sformatf("%s: STATUS %h, the set was not applied within %0d cycles", what, status, PASS_TIMEOUT));
  endtask

  // Slot registers
  task automatic expect_slot(int spur, int source, int order, logic [39:0] freq, int generation, string what);
    int band;
    logic [63:0] word;
    band = (spur >> 1) & 1;
    word = candidate_word(source, order, band, freq, band ? L5_CENTER : L1_CENTER, band ? L5_HALF : L1_HALF);
    if (!word[63]) fail($sformatf("stimulus: source %0d order %0d is out of band for SLOT%0d", source, order, spur));
    expect_reg(A_SLOT + 4 * spur, 32'h8000_0000 | (32'(band) << 30) | (32'(source) << 28) | (32'(order) << 20)
               | 32'(generation), $sformatf("%s, SLOT%0d", what, spur));
    expect_reg(A_SLOT_FREQ + 4 * spur, word[31:0], $sformatf("%s, SLOT%0d_FREQ", what, spur));
  endtask

  task automatic expect_slots_off(string what);
    for (int spur = 4; spur < SLOTS; spur++) begin
      expect_reg(A_SLOT + 4 * spur, 32'h0, $sformatf("%s, SLOT%0d", what, spur));
      expect_reg(A_SLOT_FREQ + 4 * spur, 32'h0, $sformatf("%s, SLOT%0d_FREQ", what, spur));
    end
  endtask

  task automatic expect_work_freq(int source, logic [39:0] freq, string what);
    expect_reg(A_WORK_FREQ + 8 * source, freq[31:0], $sformatf("%s, WORK%0d_FREQ_LO", what, source));
    expect_reg(A_WORK_FREQ + 8 * source + 4, {24'h0, freq[39:32]}, $sformatf("%s, WORK%0d_FREQ_HI", what, source));
  endtask

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("BENCH select_source: %0d cycles", cyc);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL select_source: %0d errors", errors);
      $fatal(1, "%0d mismatches", errors);
    end
  endtask

  // Commit, then retune source 3
  // The block is never aligned, so each set is applied when its pass ends.
  // The first pass fills every selected slot from its selection entry; the
  // second keeps the source 1 slots and refills the source 3 ones.
  task automatic run_test();
    logic [39:0] retuned;
    retuned = khz_to_freq(RETUNE_KHZ);

    // Reset both domains
    #1.0;
    rst_dsp_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(negedge clk_dsp);
    $display("BENCH select_source: reset released at cycle %0d", cyc);

    // Program sources 1 and 3 and both bands
    write40(A_SRC_FREQ + 8, SOURCE1_FREQ);
    write40(A_SRC_FREQ + 24, SOURCE3_FREQ);
    write_reg(A_SRC_ORDER + 4, SOURCE1_ORDER);
    write_reg(A_SRC_ORDER + 12, SOURCE3_ORDER);
    write40(A_L1_CENTER, L1_CENTER);
    write_reg(A_L1_HALF_BW, L1_HALF);
    write40(A_L5_CENTER, L5_CENTER);
    write_reg(A_L5_HALF_BW, L5_HALF);
    write_reg(A_COMMIT, 32'h1);
    wait_idle("commit");
    $display("BENCH select_source: commit applied at cycle %0d", cyc);

    // Check the filled slots
    expect_reg(A_CAND_COUNT, CANDIDATES, "commit, CAND_COUNT");
    expect_work_freq(1, SOURCE1_FREQ, "commit");
    expect_work_freq(3, SOURCE3_FREQ, "commit");
    expect_slot(0, 1, 1, SOURCE1_FREQ, 1, "commit");
    expect_slot(1, 3, 1, SOURCE3_FREQ, 1, "commit");
    expect_slot(2, 1, 3, SOURCE1_FREQ, 1, "commit");
    expect_slot(3, 3, 2, SOURCE3_FREQ, 1, "commit");
    expect_slots_off("commit");
    $display("BENCH select_source: slots of the commit checked at cycle %0d", cyc);

    // Retune source 3
    @(negedge clk_dsp);
    retune_valid = 1'b1;
    retune_data = {2'd3, 22'(RETUNE_KHZ)};
    @(negedge clk_dsp);
    retune_valid = 1'b0;
    retune_data = '0;
    repeat (4) @(negedge clk_dsp);
    wait_idle("retune");
    $display("BENCH select_source: retune of source 3 applied at cycle %0d", cyc);

    // Check the kept and refilled slots
    expect_work_freq(1, SOURCE1_FREQ, "retune");
    expect_work_freq(3, retuned, "retune");
    expect_slot(0, 1, 1, SOURCE1_FREQ, 1, "retune");
    expect_slot(1, 3, 1, retuned, 2, "retune");
    expect_slot(2, 1, 3, SOURCE1_FREQ, 1, "retune");
    expect_slot(3, 3, 2, retuned, 2, "retune");
    expect_slots_off("retune");
    $display("BENCH select_source: slots of the retune checked at cycle %0d", cyc);
  endtask

  initial begin : main
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    $display("BENCH select_source: clk_dsp %0.3f ns, pclk %0.1f ns", 2.0 * half_ns, PCLK_PERIOD);
    fork
      forever begin
        #(half_ns);
        clk_dsp = ~clk_dsp;
      end
      begin
        #5.0;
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
