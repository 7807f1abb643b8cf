// Look-ahead line

module spc_lookahead #(
  parameter int READ_PHASE  = 0,
  parameter int WRITE_PHASE = 1,
  parameter int READ_AHEAD  = 2,
  parameter int TRANSPORT   = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_aligned,
  input  logic [1:0]  frame_phase,
  input  logic [7:0]  frame_index,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        mark_valid,
  input  logic        mark_set,
  output logic        x_valid,
  output logic        x_mark,
  output logic [11:0] x_i,
  output logic [11:0] x_q,
  output logic        mark_hit,
  output logic        mark_hit_set,
  output logic        filled
);

  localparam logic [1:0] READ_REQUEST  = 2'(READ_PHASE - 1);
  localparam logic [1:0] WRITE_REQUEST = 2'(WRITE_PHASE - 1);
  localparam logic [1:0] DATA_LOAD     = 2'(READ_PHASE + 1);
  localparam logic [1:0] DATA_FIRST    = 2'(READ_PHASE + 2);

  if (WRITE_PHASE < 1 || WRITE_PHASE > 3 || READ_PHASE == WRITE_PHASE) begin : g_phase_check
    $error("spc_lookahead needs the write in phase 1 to 3 and apart from the read");
  end

  // Hold the frame's sample and assemble the entry with its mark
  // The mark of a sample arrives one frame after the sample, so the entry is
  // written in the following frame.
  logic        frame_clk;
  logic        hold_valid;
  logic [11:0] hold_i;
  logic [11:0] hold_q;
  logic [31:0] entry;

  spc_clock_gate u_gate_frame (
    .clk     (clk),
    .enable  (frame_aligned & (frame_phase == 2'd0)),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_i     <= '0;
      hold_q     <= '0;
      entry      <= '0;
    end else begin
      hold_valid <= in_valid;
      hold_i     <= in_i;
      hold_q     <= in_q;
      entry      <= {5'd0, mark_set, mark_valid, hold_valid, hold_q, hold_i};
    end
  end

  // Register the ring requests
  logic       read_request;
  logic       write_request;
  logic [7:0] read_addr;
  logic [7:0] write_addr;
  assign read_request  = frame_aligned & (frame_phase == READ_REQUEST);
  assign write_request = frame_aligned & (frame_phase == WRITE_REQUEST);
  assign read_addr     = frame_index + 8'(READ_AHEAD) + ((READ_PHASE == 0) ? 8'd1 : 8'd0);
  assign write_addr    = frame_index - 8'd1;

  logic       ram_en;
  logic       ram_we;
  logic [7:0] ram_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_en <= read_request | write_request;
      ram_we <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= write_request ? write_addr : read_addr;
  end

  // Entry bits 31:27 are written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  spc_sram_256x32 u_ram (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (entry),
    .rdata (ram_rdata)
  );

  // Track the fill
  // A read is valid once address 0 has been rewritten since alignment and
  // then read, which is the first read of an entry from after alignment.
  logic zero_written;
  logic read_fill;
  logic request_fill;
  logic data_fill;
  assign read_fill = filled | (read_addr == 8'd0 && zero_written);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_written <= 1'b0;
      filled       <= 1'b0;
      request_fill <= 1'b0;
      data_fill    <= 1'b0;
    end else begin
      if (write_request && write_addr == 8'd0)
        zero_written <= 1'b1;
      if (read_request) begin
        filled       <= read_fill;
        request_fill <= read_fill;
      end
      if (frame_aligned && frame_phase == DATA_LOAD)
        data_fill <= request_fill;
    end
  end

  // Decode the entry
  logic        read_valid;
  logic        read_mark;
  logic [11:0] read_i;
  logic [11:0] read_q;
  assign read_valid = ram_rdata[24] & data_fill;
  assign read_mark  = ram_rdata[25] & data_fill;
  assign read_i     = ram_rdata[11:0];
  assign read_q     = ram_rdata[23:12];

  // Report marks on the first data cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_hit     <= 1'b0;
      mark_hit_set <= 1'b0;
    end else begin
      mark_hit     <= frame_aligned & (frame_phase == DATA_FIRST) & read_mark;
      mark_hit_set <= ram_rdata[26];
    end
  end

  // Carry the sample to the subtractor
  // The ring is read early where the mark must reach the predictor in time,
  // and the entry then waits here a frame per stage.
  if (TRANSPORT > 0) begin : g_transport
    logic [TRANSPORT-1:0]       stage_valid;
    logic [TRANSPORT-1:0]       stage_mark;
    logic [TRANSPORT-1:0][11:0] stage_i;
    logic [TRANSPORT-1:0][11:0] stage_q;
    logic                       stage_clk;

    spc_clock_gate u_gate_stage (
      .clk     (clk),
      .enable  (frame_aligned & (frame_phase == DATA_LOAD)),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid <= '0;
        stage_mark  <= '0;
      end else begin
        stage_valid <= TRANSPORT'({stage_valid, read_valid});
        stage_mark  <= TRANSPORT'({stage_mark, read_mark});
      end
    end

    always_ff @(posedge stage_clk) begin
      stage_i <= (TRANSPORT * 12)'({stage_i, read_i});
      stage_q <= (TRANSPORT * 12)'({stage_q, read_q});
    end

    assign x_valid = stage_valid[TRANSPORT-1];
    assign x_mark  = stage_mark[TRANSPORT-1];
    assign x_i     = stage_i[TRANSPORT-1];
    assign x_q     = stage_q[TRANSPORT-1];
  end else begin : g_direct
    assign x_valid = read_valid;
    assign x_mark  = read_mark;
    assign x_i     = read_i;
    assign x_q     = read_q;
  end

endmodule
