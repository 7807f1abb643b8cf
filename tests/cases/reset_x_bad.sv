// Top with an output valid that no reset reaches

module pauridia_spc (
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        l1_in_valid,
  input  logic [11:0] l1_in_i,
  input  logic [11:0] l1_in_q,
  input  logic        l5_in_valid,
  input  logic [11:0] l5_in_i,
  input  logic [11:0] l5_in_q,
  output logic        l1_out_valid,
  output logic [15:0] l1_out_i,
  output logic [15:0] l1_out_q,
  output logic        l5_out_valid,
  output logic [15:0] l5_out_i,
  output logic [15:0] l5_out_q,
  input  logic        retune_valid,
  input  logic [23:0] retune_data,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The L1 valid register has lost its reset, so it holds X until its first load
  logic l1_valid_q;
  logic [1:0] phase;
  always_ff @(posedge clk_dsp or negedge rst_dsp_n)
    if (!rst_dsp_n) phase <= 2'd0;
    else phase <= phase + 2'd1;
  always_ff @(posedge clk_dsp)
    if (l1_in_valid || phase == 2'd3) l1_valid_q <= l1_in_valid;

  logic l5_valid_q;
  always_ff @(posedge clk_dsp or negedge rst_dsp_n)
    if (!rst_dsp_n) l5_valid_q <= 1'b0;
    else l5_valid_q <= l5_in_valid;

  logic ready_q;
  always_ff @(posedge pclk or negedge presetn)
    if (!presetn) ready_q <= 1'b0;
    else ready_q <= apb_psel & ~ready_q;

  assign l1_out_valid = l1_valid_q;
  assign l1_out_i = '0;
  assign l1_out_q = '0;
  assign l5_out_valid = l5_valid_q;
  assign l5_out_i = '0;
  assign l5_out_q = '0;
  assign apb_prdata = '0;
  assign apb_pready = ready_q;
  assign apb_pslverr = 1'b0;
  assign scan_out = '0;
endmodule
