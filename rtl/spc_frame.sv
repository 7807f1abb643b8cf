// Sample input and frame counter

module spc_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        l1_in_valid,
  input  logic [11:0] l1_in_i,
  input  logic [11:0] l1_in_q,
  input  logic        l5_in_valid,
  input  logic [11:0] l5_in_i,
  input  logic [11:0] l5_in_q,
  output logic        frame_aligned,
  output logic [1:0]  frame_phase,
  output logic [7:0]  frame_index,
  output logic        slot_error_set,
  output logic        l1_valid,
  output logic [11:0] l1_i,
  output logic [11:0] l1_q,
  output logic        l5_valid,
  output logic [11:0] l5_i,
  output logic [11:0] l5_q
);

  // West port registers
  logic        west_l1_valid;
  logic        west_l5_valid;
  logic [11:0] west_l1_i;
  logic [11:0] west_l1_q;
  logic [11:0] west_l5_i;
  logic [11:0] west_l5_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_l1_valid <= 1'b0;
      west_l5_valid <= 1'b0;
    end else begin
      west_l1_valid <= l1_in_valid;
      west_l5_valid <= l5_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_l1_i <= l1_in_i;
    west_l1_q <= l1_in_q;
    west_l5_i <= l5_in_i;
    west_l5_q <= l5_in_q;
  end

  // Frame counter
  // The cycle that holds the first L1 sample is already phase 0 of frame 0,
  // so the outputs bypass the counter until it has taken over.
  logic       aligned;
  logic [1:0] phase;
  logic [7:0] index;

  assign frame_aligned = aligned | west_l1_valid;
  assign frame_phase   = aligned ? phase : 2'd0;
  assign frame_index   = aligned ? index : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      phase   <= '0;
      index   <= '0;
    end else if (frame_aligned) begin
      aligned <= 1'b1;
      phase   <= frame_phase + 2'd1;
      if (frame_phase == 2'd3)
        index <= frame_index + 8'd1;
    end
  end

  // Accept the samples of phase 0
  logic take;
  assign take     = frame_aligned & (frame_phase == 2'd0);
  assign l1_valid = take & west_l1_valid;
  assign l5_valid = take & west_l5_valid;
  assign l1_i     = l1_valid ? west_l1_i : '0;
  assign l1_q     = l1_valid ? west_l1_q : '0;
  assign l5_i     = l5_valid ? west_l5_i : '0;
  assign l5_q     = l5_valid ? west_l5_q : '0;

  // Flag valids in other phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_error_set <= 1'b0;
    else
      slot_error_set <= frame_aligned & (frame_phase != 2'd0) & (west_l1_valid | west_l5_valid);
  end

endmodule
