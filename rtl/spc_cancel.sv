// Cancellation and east port

module spc_cancel #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                frame_aligned,
  input  logic [1:0]          frame_phase,
  input  logic                l1_x_valid,
  input  logic                l1_x_mark,
  input  logic [11:0]         l1_x_i,
  input  logic [11:0]         l1_x_q,
  input  logic                l5_x_valid,
  input  logic [11:0]         l5_x_i,
  input  logic [11:0]         l5_x_q,
  input  logic [20*LANES-1:0] sum_l1_i,
  input  logic [20*LANES-1:0] sum_l1_q,
  input  logic [20*LANES-1:0] sum_l5_i,
  input  logic [20*LANES-1:0] sum_l5_q,
  output logic                l1_out_valid,
  output logic [15:0]         l1_out_i,
  output logic [15:0]         l1_out_q,
  output logic                l5_out_valid,
  output logic [15:0]         l5_out_i,
  output logic [15:0]         l5_out_q,
  output logic                out_mark,
  output logic                y_l1_valid,
  output logic [15:0]         y_l1_i,
  output logic [15:0]         y_l1_q,
  output logic                y_l5_valid,
  output logic [15:0]         y_l5_i,
  output logic [15:0]         y_l5_q
);

  function automatic logic [15:0] sat16(input logic signed [23:0] value);
    if (value > 24'sd32767)
      return 16'h7fff;
    if (value < -24'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // Sum the lanes
  logic signed [23:0] spur_l1_i;
  logic signed [23:0] spur_l1_q;
  logic signed [23:0] spur_l5_i;
  logic signed [23:0] spur_l5_q;

  always_comb begin
    spur_l1_i = '0;
    spur_l1_q = '0;
    spur_l5_i = '0;
    spur_l5_q = '0;
    for (int k = 0; k < LANES; k++) begin
      spur_l1_i = spur_l1_i + 24'($signed(sum_l1_i[20*k +: 20]));
      spur_l1_q = spur_l1_q + 24'($signed(sum_l1_q[20*k +: 20]));
      spur_l5_i = spur_l5_i + 24'($signed(sum_l5_i[20*k +: 20]));
      spur_l5_q = spur_l5_q + 24'($signed(sum_l5_q[20*k +: 20]));
    end
  end

  // Subtract and saturate
  logic [15:0] res_l1_i;
  logic [15:0] res_l1_q;
  logic [15:0] res_l5_i;
  logic [15:0] res_l5_q;
  assign res_l1_i = l1_x_valid ? sat16(24'($signed({l1_x_i, 4'd0})) - spur_l1_i) : '0;
  assign res_l1_q = l1_x_valid ? sat16(24'($signed({l1_x_q, 4'd0})) - spur_l1_q) : '0;
  assign res_l5_i = l5_x_valid ? sat16(24'($signed({l5_x_i, 4'd0})) - spur_l5_i) : '0;
  assign res_l5_q = l5_x_valid ? sat16(24'($signed({l5_x_q, 4'd0})) - spur_l5_q) : '0;

  // East port and returned residual
  // The residual copy holds for the whole frame, while the port shows the
  // sample for one cycle only.
  logic compute;
  logic hold_clk;
  assign compute = frame_aligned & (frame_phase == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_out_valid <= 1'b0;
      l1_out_i     <= '0;
      l1_out_q     <= '0;
      l5_out_valid <= 1'b0;
      l5_out_i     <= '0;
      l5_out_q     <= '0;
      out_mark     <= 1'b0;
    end else begin
      l1_out_valid <= compute & l1_x_valid;
      l1_out_i     <= compute ? res_l1_i : '0;
      l1_out_q     <= compute ? res_l1_q : '0;
      l5_out_valid <= compute & l5_x_valid;
      l5_out_i     <= compute ? res_l5_i : '0;
      l5_out_q     <= compute ? res_l5_q : '0;
      out_mark     <= compute & l1_x_mark;
    end
  end

  spc_clock_gate u_gate_hold (
    .clk     (clk),
    .enable  (compute),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_l1_valid <= 1'b0;
      y_l1_i     <= '0;
      y_l1_q     <= '0;
      y_l5_valid <= 1'b0;
      y_l5_i     <= '0;
      y_l5_q     <= '0;
    end else begin
      y_l1_valid <= l1_x_valid;
      y_l1_i     <= res_l1_i;
      y_l1_q     <= res_l1_q;
      y_l5_valid <= l5_x_valid;
      y_l5_i     <= res_l5_i;
      y_l5_q     <= res_l5_q;
    end
  end

endmodule
