// Four-state reset harness
`timescale 1ns/1ps

module reset_x_tb;
  logic        clk_dsp = 0, pclk = 0;
  logic        rst_dsp_n = 1, presetn = 1;
  logic        l1_in_valid = 0, l5_in_valid = 0;
  logic [11:0] l1_in_i = 0, l1_in_q = 0, l5_in_i = 0, l5_in_q = 0;
  logic        retune_valid = 0;
  logic [23:0] retune_data = 0;
  logic [11:0] apb_paddr = 0;
  logic        apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [31:0] apb_pwdata = 0;
  logic        scan_en = 0, test_mode = 0;
  logic [7:0]  scan_in = 0;
  logic        l1_out_valid, l5_out_valid;
  logic [15:0] l1_out_i, l1_out_q, l5_out_i, l5_out_q;
  logic [31:0] apb_prdata;
  logic        apb_pready, apb_pslverr;
  logic [7:0]  scan_out;

`ifndef SPC_TOP
`define SPC_TOP pauridia_spc
`endif
  `SPC_TOP dut (.*);

  always #3.571 clk_dsp = ~clk_dsp;
  always #10 pclk = ~pclk;

  int checked = 0;
  int unknown = 0;
  bit watching = 0;

  // Check the control outputs at every edge of either clock once reset has acted
  task automatic check_outputs(string clock);
    if (!watching) return;
    checked++;
    if ($isunknown({l1_out_valid, l5_out_valid, apb_pready, apb_pslverr, scan_out})) begin
      unknown++;
      if (unknown <= 10)
        $error("%0.3f ns on %s: l1_out_valid=%b l5_out_valid=%b apb_pready=%b apb_pslverr=%b scan_out=%b",
               $realtime, clock, l1_out_valid, l5_out_valid, apb_pready, apb_pslverr, scan_out);
    end
  endtask

  int valids = 0;

  always @(posedge clk_dsp) begin
    check_outputs("clk_dsp");
    if (l1_out_valid === 1'b1) valids++;
  end
  always @(posedge pclk) check_outputs("pclk");

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    apb_psel <= 0;
    apb_penable <= 0;
    apb_pwrite <= 0;
  endtask

  int frames;

  initial begin
    if (!$value$plusargs("frames=%d", frames)) frames = 300;

    // Assert both resets, then release each on its own clock
    #1;
    rst_dsp_n = 0;
    presetn = 0;
    repeat (2) @(posedge pclk);
    watching = 1;
    $display("reset_x: resets asserted, watching the control outputs");
    repeat (4) @(posedge pclk);
    @(negedge clk_dsp) rst_dsp_n = 1;
    @(negedge pclk) presetn = 1;
    repeat (4) @(posedge pclk);

    // Read the ID register and enable the lanes through APB
    $display("reset_x: APB read and write");
    fork
      begin
        apb(0, 12'h000, 0);
        apb(1, 12'h004, 32'h3);
        apb(0, 12'h008, 0);
      end
      begin
        repeat (2000) @(posedge pclk);
        $error("APB transfers did not complete");
      end
    join_any
    disable fork;

    // Send samples, one frame every four clk_dsp cycles
    $display("reset_x: sending %0d frames", frames);
    repeat (frames) begin
      @(negedge clk_dsp);
      l1_in_valid = 1;
      l5_in_valid = 1;
      l1_in_i = $urandom;
      l1_in_q = $urandom;
      l5_in_i = $urandom;
      l5_in_q = $urandom;
      @(negedge clk_dsp);
      l1_in_valid = 0;
      l5_in_valid = 0;
      repeat (2) @(negedge clk_dsp);
    end
    repeat (100) @(posedge clk_dsp);

    if (checked == 0) $error("no edge was checked");
    if (unknown) $error("%0d of %0d edges saw an X or Z on a control output", unknown, checked);
    else $display("reset_x: PASS, %0d edges checked, %0d L1 output samples, no X or Z on a control output",
                  checked, valids);
    $finish;
  end
endmodule
