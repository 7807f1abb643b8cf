// RLS stage decode dump

`timescale 1ns / 1ps

`ifndef SPC_TOP
`define SPC_TOP pauridia_spc
`endif

module rls_decode_tb;

  logic clk_dsp = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic l1_in_valid = 1'b0;
  logic l5_in_valid = 1'b0;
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
    .l1_in_i(12'd0),
    .l1_in_q(12'd0),
    .l5_in_valid(l5_in_valid),
    .l5_in_i(12'd0),
    .l5_in_q(12'd0),
    .l1_out_valid(l1_out_valid),
    .l1_out_i(l1_out_i),
    .l1_out_q(l1_out_q),
    .l5_out_valid(l5_out_valid),
    .l5_out_i(l5_out_i),
    .l5_out_q(l5_out_q),
    .retune_valid(1'b0),
    .retune_data(24'd0),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #3.571 clk_dsp = ~clk_dsp;
  always #10.0 pclk = ~pclk;

  // Print one stage of the decode as hit:spur
  function automatic string stage(input string name, input logic hit, input int id);
    return $sformatf(" %s=%0d:%0d", name, hit, id);
  endfunction

  int cycles = 128;
  int dumped = 0;
  int waited = 0;
  int handle;
  string dump_path = "decode.txt";

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("dump=%s", dump_path));
    handle = $fopen(dump_path, "w");
    if (handle == 0) begin
      $display("rls decode: cannot write %s", dump_path);
      $finish;
    end
    $fdisplay(handle, "lanes=%0d spurs=%0d block=%0d", dut.LANES, $bits(dut.u_rls.slot_ok),
              1 << $bits(dut.u_rls.block_cycle));

    // Release both resets, then align the frame counter with one sample
    repeat (8) @(posedge clk_dsp);
    rst_dsp_n <= 1'b1;
    presetn <= 1'b1;
    repeat (8) @(posedge clk_dsp);
    l1_in_valid <= 1'b1;
    l5_in_valid <= 1'b1;
    @(posedge clk_dsp);
    l1_in_valid <= 1'b0;
    l5_in_valid <= 1'b0;
    $display("rls decode: frame aligned at %0t, dumping %0d cycles to %s", $time, cycles, dump_path);

    // Sample the decode between edges, where it has settled
    while (dumped < cycles && waited < cycles + 1000) begin
      @(negedge clk_dsp);
      waited++;
      if (dut.u_rls.rst_n && dut.u_rls.frame_aligned) begin
        $fdisplay(handle, "cycle=%0d%s%s%s%s%s%s%s load=%0d,%0d read=%0d", dut.u_rls.block_cycle,
                  stage("deliver", dut.u_rls.deliver_hit, int'(dut.u_rls.deliver_id)),
                  stage("issue", dut.u_rls.issue_hit, int'(dut.u_rls.issue_id)),
                  stage("recip", dut.u_rls.recip_hit, int'(dut.u_rls.recip_id)),
                  stage("gain", dut.u_rls.gain_hit, int'(dut.u_rls.gain_id)),
                  stage("update", dut.u_rls.update_hit, int'(dut.u_rls.update_id)),
                  stage("weight", dut.u_rls.weight_hit, int'(dut.u_rls.weight_id)),
                  stage("write", dut.u_rls.write_hit, int'(dut.u_rls.write_id)),
                  dut.u_rls.g_recip[0].load, dut.u_rls.g_recip[1].load, dut.u_rls.gain_id[0]);
        dumped++;
      end
    end

    $fclose(handle);
    $display("rls decode: %0d cycles written", dumped);
    $finish;
  end

endmodule
