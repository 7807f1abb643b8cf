// Residual capture buffer

module spc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        capt_start,
  input  logic        capt_band,
  input  logic        capt_on_apply,
  input  logic        res_l1_valid,
  input  logic [15:0] res_l1_i,
  input  logic [15:0] res_l1_q,
  input  logic        res_l5_valid,
  input  logic [15:0] res_l5_i,
  input  logic [15:0] res_l5_q,
  input  logic        out_mark,
  input  logic        capt_rd_req,
  input  logic [7:0]  capt_rd_addr,
  output logic        capt_rd_valid,
  output logic [31:0] capt_rd_data,
  output logic        capt_busy,
  output logic        capt_done_set
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    TRIGGER = 2'd1,
    RECORD  = 2'd2
  } state_t;

  state_t      state;
  logic        band;
  logic        sample_valid;
  logic        sample_mark;
  logic [31:0] sample_word;
  logic [7:0]  write_addr;
  logic        write_now;
  logic        last_write;
  logic [1:0]  read_pipe;
  logic        gclk;
  logic        band_valid;

  assign capt_busy = (state != IDLE);

  // Gate the sample path while idle
  // The gate is held open during reset, so that the registers behind it take
  // their reset values even in a simulator that sees no reset edge.
  spc_clock_gate u_cg (
    .clk     (clk),
    .enable  (capt_busy | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Register the selected band
  assign band_valid = band ? res_l5_valid : res_l1_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_mark <= 1'b0;
    end else begin
      sample_valid <= capt_busy & ~capt_start & band_valid;
      sample_mark <= capt_busy & ~capt_start & out_mark;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sample_word <= '0;
    end else begin
      sample_word <= band ? {res_l5_q, res_l5_i} : {res_l1_q, res_l1_i};
    end
  end

  // Decide each write
  assign write_now = sample_valid & ((state == RECORD) | ((state == TRIGGER) & sample_mark));
  assign last_write = write_now & (write_addr == 8'hFF);

  // Arm, trigger and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      band <= 1'b0;
      write_addr <= '0;
      capt_done_set <= 1'b0;
    end else begin
      capt_done_set <= 1'b0;
      if (capt_start) begin
        state <= capt_on_apply ? TRIGGER : RECORD;
        band <= capt_band;
        write_addr <= '0;
      end else if (last_write) begin
        state <= IDLE;
        write_addr <= '0;
        capt_done_set <= 1'b1;
      end else if (write_now) begin
        state <= RECORD;
        write_addr <= write_addr + 8'd1;
      end else if ((state == TRIGGER) & sample_mark) begin
        state <= RECORD;
      end
    end
  end

  // Return read data with the buffer latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], capt_rd_req};
    end
  end

  assign capt_rd_valid = read_pipe[1];

  spc_sram_256x32 u_buf (
    .clk   (clk),
    .en    (write_now | capt_rd_req),
    .we    (write_now),
    .addr  (write_now ? write_addr : capt_rd_addr),
    .wdata (sample_word),
    .rdata (capt_rd_data)
  );

endmodule
