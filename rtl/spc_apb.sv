// APB slave and register file

module spc_apb #(
  parameter int LANES = 2
) (
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic [11:0]           apb_paddr,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  input  logic                  clk_dsp,
  // The raw reset also feeds a level synchronizer, on purpose
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst_dsp_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  output logic [LANES-1:0]      lane_enable,
  output logic                  pll_enable,
  output logic [4:0]            lambda_shift,
  output logic [4:0]            pll_shift,
  output logic [16:0]           rls_energy,
  output logic [16:0]           rls_p0,
  // These are written a part at a time, each part behind its own clock gate.
  /* verilator lint_off MULTIDRIVEN */
  output logic [159:0]          src_freq,
  output logic [31:0]           src_order_min,
  output logic [31:0]           src_order_max,
  output logic [3:0]            src_enable,
  /* verilator lint_on MULTIDRIVEN */
  output logic [3:0]            src_freq_written,
  /* verilator lint_off MULTIDRIVEN */
  output logic [39:0]           l1_center,
  /* verilator lint_on MULTIDRIVEN */
  output logic [31:0]           l1_half_bw,
  /* verilator lint_off MULTIDRIVEN */
  output logic [39:0]           l5_center,
  /* verilator lint_on MULTIDRIVEN */
  output logic [31:0]           l5_half_bw,
  output logic                  commit_req,
  input  logic                  commit_ready,
  output logic                  sincos_we,
  output logic [7:0]            sincos_addr,
  output logic [31:0]           sincos_wdata,
  output logic                  cand_rd_req,
  output logic [7:0]            cand_rd_addr,
  input  logic                  cand_rd_valid,
  input  logic [63:0]           cand_rd_data,
  output logic                  capt_rd_req,
  output logic [7:0]            capt_rd_addr,
  input  logic                  capt_rd_valid,
  input  logic [31:0]           capt_rd_data,
  output logic                  capt_start,
  output logic                  capt_band,
  output logic                  capt_on_apply,
  input  logic                  slot_error_set,
  input  logic                  retune_dropped_set,
  input  logic                  retune_merged_set,
  input  logic                  capt_done_set,
  input  logic                  update_pulse,
  input  logic                  frame_aligned,
  input  logic                  filled_l1,
  input  logic                  filled_l5,
  input  logic                  pass_busy,
  input  logic [1:0]            sets_pending,
  input  logic                  capt_busy,
  input  logic [8:0]            cand_count,
  input  logic [159:0]          work_freq,
  input  logic [32*4*LANES-1:0] slot_info,
  input  logic [32*4*LANES-1:0] slot_freq
);

  localparam int NS = 4 * LANES;

  // Word addresses
  localparam logic [9:0] A_ID           = 10'd0;
  localparam logic [9:0] A_CTRL         = 10'd1;
  localparam logic [9:0] A_STATUS       = 10'd2;
  localparam logic [9:0] A_RLS_CFG      = 10'd3;
  localparam logic [9:0] A_RLS_ENERGY   = 10'd4;
  localparam logic [9:0] A_RLS_P0       = 10'd5;
  localparam logic [9:0] A_UPDATE_COUNT = 10'd6;
  localparam logic [9:0] A_COMMIT       = 10'd7;
  localparam logic [9:0] A_CAPT_CTRL    = 10'd8;
  localparam logic [9:0] A_CAND_COUNT   = 10'd9;
  localparam logic [9:0] A_CAND_HIGH    = 10'd10;
  localparam logic [9:0] A_L1_CENTER_LO = 10'd28;
  localparam logic [9:0] A_L1_CENTER_HI = 10'd29;
  localparam logic [9:0] A_L1_HALF_BW   = 10'd30;
  localparam logic [9:0] A_L5_CENTER_LO = 10'd32;
  localparam logic [9:0] A_L5_CENTER_HI = 10'd33;
  localparam logic [9:0] A_L5_HALF_BW   = 10'd34;

  localparam logic [31:0] ID_VALUE = {24'h535000, 8'(LANES)};

  // pclk side

  typedef enum logic [1:0] {
    P_IDLE = 2'd0,
    P_WAKE = 2'd1,
    P_WAIT = 2'd2,
    P_REQ  = 2'd3
  } pstate_t;

  pstate_t     pstate;
  logic        prst_n;
  logic        dsp_alive_held;
  logic        dsp_alive;
  logic        dsp_level;
  logic        dsp_down;
  logic        down_seen;
  logic        sel_now;
  logic        sel_d1;
  logic        sel_d2;
  logic        watch;
  logic        refuse;
  logic        req;
  logic        ack;
  logic        ack_sync;
  logic        req_sync;
  logic        apb_start;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;
  logic [31:0] rdata_hold;
  logic        err_hold;

  // Synchronize both resets
  spc_reset_sync u_prst (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_out_n (prst_n)
  );

  // The pclk side follows the raw clk_dsp reset through a synchronizer of its
  // own, so that it sees the clk_dsp domain go down even while presetn is low.
  spc_reset_sync u_dsp_alive (
    .clk       (pclk),
    .rst_n     (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (dsp_alive_held)
  );

  // Sample the alive flag once
  // Its synchronizer falls at once with rst_dsp_n. Taken as data by several
  // flops, that fall could split the transfer state from the request near a
  // pclk edge, so the state machine sees it only through this flop, one edge
  // late, with most of a cycle to settle. No reset, so that it keeps watching
  // while presetn is low.
  always_ff @(posedge pclk) begin
    dsp_alive <= dsp_alive_held;
  end

  spc_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // Watch the raw clk_dsp reset through each selection
  // The alive flag alone cannot tell a reset in force from one that ended
  // just before the setup phase, whose access must be served. So the raw
  // reset is also sampled as a level, two edges late, against the select
  // delayed by as much. These flops have no reset, because they must keep
  // watching while presetn is released. An idle bus clears them in three
  // edges.
  assign sel_now = apb_psel & ~(apb_penable & apb_pready);

  spc_sync u_dsp_level (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (rst_dsp_n),
    .q     (dsp_level)
  );

  always_ff @(posedge pclk) begin
    sel_d1 <= sel_now;
    sel_d2 <= sel_d1;
    down_seen <= sel_d2 & (down_seen | ~dsp_level);
  end

  assign dsp_down = down_seen | (sel_d2 & ~dsp_level);

  // Refuse a transfer that met a clk_dsp reset
  // The level samples of the two edges before a start belong to the bus
  // before it, so they count from the second edge of the transfer on.
  assign refuse = ~dsp_alive | (watch & dsp_down);

  // Start on any selected cycle while idle
  // A setup phase that fell inside the presetn release is picked up in the
  // access phase.
  assign apb_start = (pstate == P_IDLE) & apb_psel & ~(apb_penable & apb_pready);

  // Ignore the byte offset
  logic unused_paddr;

  assign unused_paddr = ^apb_paddr[1:0];

  // Hold address and data for the crossing
  always_ff @(posedge pclk) begin
    if (apb_start) begin
      hold_addr <= apb_paddr[11:2];
      hold_wdata <= apb_pwdata;
      hold_write <= apb_pwrite;
    end
  end

  // Run the transfer
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      pstate <= P_IDLE;
      req <= 1'b0;
      watch <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      watch <= (pstate != P_IDLE);
      case (pstate)
        P_IDLE: begin
          if (apb_start) begin
            if (!dsp_alive) begin
              pstate <= P_WAKE;
            end else if (ack_sync) begin
              pstate <= P_WAIT;
            end else begin
              req <= 1'b1;
              pstate <= P_REQ;
            end
          end
        end
        P_WAKE: begin
          if (watch & dsp_down) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            pstate <= P_IDLE;
          end else if (watch & dsp_alive) begin
            pstate <= P_WAIT;
          end
        end
        P_WAIT: begin
          if (refuse) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            pstate <= P_IDLE;
          end else if (!ack_sync) begin
            req <= 1'b1;
            pstate <= P_REQ;
          end
        end
        P_REQ: begin
          if (refuse) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            pstate <= P_IDLE;
          end else if (ack_sync) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= err_hold;
            pstate <= P_IDLE;
          end
        end
      endcase
    end
  end

  // Take read data once acknowledged
  always_ff @(posedge pclk) begin
    if ((pstate == P_REQ) & ack_sync) begin
      apb_prdata <= rdata_hold;
    end
  end

  // clk_dsp side

  typedef enum logic [2:0] {
    D_IDLE   = 3'd0,
    D_EXEC   = 3'd1,
    D_COMMIT = 3'd2,
    D_MEM    = 3'd3,
    D_ACK    = 3'd4
  } dstate_t;

  dstate_t     dstate;
  logic [1:0]  settle;
  logic        armed;
  logic        abandon;
  logic        take;
  logic        finish;
  logic [9:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_write;
  logic        cmd_gclk;
  logic        cfg_write;
  logic        ctrl_gclk;
  logic        rls_cfg_gclk;
  logic        rls_energy_gclk;
  logic        rls_p0_gclk;
  logic        capt_ctrl_gclk;
  logic        l1_center_low_gclk;
  logic        l1_center_high_gclk;
  logic        l1_half_bw_gclk;
  logic        l5_center_low_gclk;
  logic        l5_center_high_gclk;
  logic        l5_half_bw_gclk;

  spc_sync u_req_sync (
    .clk   (clk_dsp),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Wait for a low request after reset
  // The synchronizer reads 0 for two cycles after reset whatever the request
  // is, so a low request counts only once those cycles have passed.
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
      armed <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] & ~req_sync) begin
        armed <= 1'b1;
      end
    end
  end

  assign take = (dstate == D_IDLE) & armed & req_sync;

  // Copy the held command
  spc_clock_gate u_cg_cmd (
    .clk     (clk_dsp),
    .enable  (take),
    .test_en (scan_en),
    .gclk    (cmd_gclk)
  );

  always_ff @(posedge cmd_gclk) begin
    cmd_addr <= hold_addr;
    cmd_wdata <= hold_wdata;
    cmd_write <= hold_write;
  end

  // Decode the command
  logic        in_regs;
  logic        in_sincos;
  logic        in_capture;
  logic        in_cand;
  logic        is_src_freq;
  logic        is_src_order;
  logic        is_work;
  logic        is_slot;
  logic        is_slot_freq;
  logic [1:0]  src_index;
  logic [3:0]  slot_index;
  logic        reg_mapped;
  logic [31:0] reg_word;
  logic [31:0] status_word;

  assign in_regs = (cmd_addr[9:8] == 2'b00);
  assign in_sincos = (cmd_addr[9:8] == 2'b01);
  assign in_capture = (cmd_addr[9:8] == 2'b10);
  assign in_cand = (cmd_addr[9:8] == 2'b11);
  assign is_src_freq = in_regs & (cmd_addr[7:3] == 5'd2);
  assign is_src_order = in_regs & (cmd_addr[7:2] == 6'd6);
  assign is_work = in_regs & ((cmd_addr[7:0] >= 8'd36) & (cmd_addr[7:0] <= 8'd43));
  assign is_slot = in_regs & (cmd_addr[7:4] == 4'd4) & (32'(cmd_addr[3:0]) < NS);
  assign is_slot_freq = in_regs & (cmd_addr[7:4] == 4'd5) & (32'(cmd_addr[3:0]) < NS);
  assign slot_index = cmd_addr[3:0];

  always_comb begin
    if (is_src_freq) begin
      src_index = cmd_addr[2:1];
    end else if (is_work) begin
      src_index = 2'(cmd_addr[3:1] - 3'd2);
    end else begin
      src_index = cmd_addr[1:0];
    end
  end

  // Status flags
  logic slot_error;
  logic retune_dropped;
  logic capt_done;
  logic retune_merged;

  assign status_word = {21'd0, retune_merged, capt_done, capt_busy, sets_pending, pass_busy,
                        filled_l5, filled_l1, frame_aligned, retune_dropped, slot_error};

  // Counters
  logic [31:0] update_count;
  logic [31:0] cand_high;

  // Select the read word
  always_comb begin
    reg_mapped = 1'b1;
    reg_word = 32'd0;
    if (is_src_freq) begin
      if (cmd_addr[0]) begin
        reg_word = {24'd0, src_freq[40*src_index+32 +: 8]};
      end else begin
        reg_word = src_freq[40*src_index +: 32];
      end
    end else if (is_src_order) begin
      reg_word = {src_enable[src_index], 15'd0, src_order_max[8*src_index +: 8],
                  src_order_min[8*src_index +: 8]};
    end else if (is_work) begin
      if (cmd_addr[0]) begin
        reg_word = {24'd0, work_freq[40*src_index+32 +: 8]};
      end else begin
        reg_word = work_freq[40*src_index +: 32];
      end
    end else if (is_slot | is_slot_freq) begin
      for (int k = 0; k < NS; k++) begin
        if (32'(slot_index) == k) begin
          reg_word = is_slot ? slot_info[32*k +: 32] : slot_freq[32*k +: 32];
        end
      end
    end else if (in_regs) begin
      case (cmd_addr)
        A_ID:           reg_word = ID_VALUE;
        A_CTRL:         reg_word = {23'd0, pll_enable, 8'(lane_enable)};
        A_STATUS:       reg_word = status_word;
        A_RLS_CFG:      reg_word = {19'd0, pll_shift, 3'd0, lambda_shift};
        A_RLS_ENERGY:   reg_word = {15'd0, rls_energy};
        A_RLS_P0:       reg_word = {15'd0, rls_p0};
        A_UPDATE_COUNT: reg_word = update_count;
        A_COMMIT:       reg_word = 32'd0;
        A_CAPT_CTRL:    reg_word = {29'd0, capt_on_apply, capt_band, 1'b0};
        A_CAND_COUNT:   reg_word = {23'd0, cand_count};
        A_CAND_HIGH:    reg_word = cand_high;
        A_L1_CENTER_LO: reg_word = l1_center[31:0];
        A_L1_CENTER_HI: reg_word = {24'd0, l1_center[39:32]};
        A_L1_HALF_BW:   reg_word = l1_half_bw;
        A_L5_CENTER_LO: reg_word = l5_center[31:0];
        A_L5_CENTER_HI: reg_word = {24'd0, l5_center[39:32]};
        A_L5_HALF_BW:   reg_word = l5_half_bw;
        default:        reg_mapped = 1'b0;
      endcase
    end else begin
      reg_mapped = 1'b0;
    end
  end

  // Classify the command
  logic exec_error;
  logic exec_commit;
  logic exec_mem;
  logic exec_sincos;

  always_comb begin
    exec_error = 1'b0;
    exec_commit = 1'b0;
    exec_mem = 1'b0;
    exec_sincos = 1'b0;
    if (in_regs) begin
      exec_error = ~reg_mapped;
      exec_commit = reg_mapped & cmd_write & (cmd_addr == A_COMMIT) & cmd_wdata[0];
    end else if (in_sincos) begin
      exec_error = ~cmd_write | (|lane_enable);
      exec_sincos = cmd_write & ~(|lane_enable);
    end else if (in_capture) begin
      exec_error = cmd_write | capt_busy;
      exec_mem = ~cmd_write & ~capt_busy;
    end else begin
      exec_error = cmd_write | pass_busy;
      exec_mem = ~cmd_write & ~pass_busy;
    end
  end

  assign finish = ((dstate == D_EXEC) & ~exec_commit & ~exec_mem)
                | ((dstate == D_COMMIT) & commit_ready)
                | ((dstate == D_MEM) & (in_capture ? capt_rd_valid : cand_rd_valid));

  // Step the command
  // A command whose request fell while it ran (presetn) still runs to its
  // end, but gets no acknowledge, because the requester has given it up.
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      dstate <= D_IDLE;
      ack <= 1'b0;
      abandon <= 1'b0;
    end else begin
      if (dstate != D_IDLE) begin
        abandon <= abandon | ~req_sync;
      end
      case (dstate)
        D_IDLE: begin
          abandon <= 1'b0;
          if (take) begin
            dstate <= D_EXEC;
          end
        end
        D_EXEC, D_COMMIT, D_MEM: begin
          if (finish) begin
            if (abandon | ~req_sync) begin
              dstate <= D_IDLE;
            end else begin
              ack <= 1'b1;
              dstate <= D_ACK;
            end
          end else if (dstate == D_EXEC) begin
            dstate <= exec_commit ? D_COMMIT : D_MEM;
          end
        end
        D_ACK: begin
          if (!req_sync) begin
            ack <= 1'b0;
            dstate <= D_IDLE;
          end
        end
        default: begin
          ack <= 1'b0;
          dstate <= D_IDLE;
        end
      endcase
    end
  end

  // Hold the result for the pclk side
  always_ff @(posedge clk_dsp) begin
    if (dstate == D_EXEC) begin
      rdata_hold <= cmd_write ? 32'd0 : reg_word;
      err_hold <= exec_error;
    end else if ((dstate == D_MEM) & finish) begin
      rdata_hold <= in_capture ? capt_rd_data : cand_rd_data[31:0];
    end
  end

  // Issue commit and memory requests
  assign commit_req = (dstate == D_COMMIT) & commit_ready;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      capt_rd_req <= 1'b0;
      cand_rd_req <= 1'b0;
    end else begin
      capt_rd_req <= 1'b0;
      cand_rd_req <= 1'b0;
      if (dstate == D_EXEC) begin
        capt_rd_req <= exec_mem & in_capture;
        cand_rd_req <= exec_mem & in_cand;
      end
    end
  end

  // Strobe a table write
  // No reset, so that a write whose execution cycle has ended still reaches
  // the table when rst_dsp_n falls. It reads 0 from the first edge in reset.
  always_ff @(posedge clk_dsp) begin
    sincos_we <= (dstate == D_EXEC) & exec_sincos;
  end

  assign sincos_addr = cmd_addr[7:0];
  assign sincos_wdata = cmd_wdata;
  assign capt_rd_addr = cmd_addr[7:0];
  assign cand_rd_addr = cmd_addr[7:0];

  // Write the configuration
  // Each register word has a clock gate of its own, open on its write alone.
  // Every gate is held open during reset, so that the registers behind it
  // take their reset values even in a simulator that sees no reset edge.
  assign cfg_write = (dstate == D_EXEC) & cmd_write & in_regs;

  for (genvar s = 0; s < 4; s++) begin : g_src
    logic source_write;
    logic freq_low_gclk;
    logic freq_high_gclk;
    logic order_gclk;

    assign source_write = cfg_write & (src_index == 2'(s));

    // Write SRCn_FREQ_LO and SRCn_FREQ_HI
    spc_clock_gate u_cg_freq_low (
      .clk     (clk_dsp),
      .enable  ((source_write & is_src_freq & ~cmd_addr[0]) | ~rst_n),
      .test_en (scan_en),
      .gclk    (freq_low_gclk)
    );

    always_ff @(posedge freq_low_gclk or negedge rst_n) begin
      if (!rst_n) begin
        src_freq[40*s +: 32] <= '0;
      end else begin
        src_freq[40*s +: 32] <= cmd_wdata;
      end
    end

    spc_clock_gate u_cg_freq_high (
      .clk     (clk_dsp),
      .enable  ((source_write & is_src_freq & cmd_addr[0]) | ~rst_n),
      .test_en (scan_en),
      .gclk    (freq_high_gclk)
    );

    always_ff @(posedge freq_high_gclk or negedge rst_n) begin
      if (!rst_n) begin
        src_freq[40*s+32 +: 8] <= '0;
      end else begin
        src_freq[40*s+32 +: 8] <= cmd_wdata[7:0];
      end
    end

    // Write SRCn_ORDER
    spc_clock_gate u_cg_order (
      .clk     (clk_dsp),
      .enable  ((source_write & is_src_order) | ~rst_n),
      .test_en (scan_en),
      .gclk    (order_gclk)
    );

    always_ff @(posedge order_gclk or negedge rst_n) begin
      if (!rst_n) begin
        src_order_min[8*s +: 8] <= '0;
        src_order_max[8*s +: 8] <= '0;
        src_enable[s] <= 1'b0;
      end else begin
        src_order_min[8*s +: 8] <= cmd_wdata[7:0];
        src_order_max[8*s +: 8] <= cmd_wdata[15:8];
        src_enable[s] <= cmd_wdata[31];
      end
    end
  end

  // Write CTRL
  spc_clock_gate u_cg_ctrl (
    .clk     (clk_dsp),
    .enable  ((cfg_write & (cmd_addr == A_CTRL)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (ctrl_gclk)
  );

  always_ff @(posedge ctrl_gclk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
      pll_enable <= 1'b0;
    end else begin
      lane_enable <= cmd_wdata[LANES-1:0];
      pll_enable <= cmd_wdata[8];
    end
  end

  // Write RLS_CFG
  spc_clock_gate u_cg_rls_cfg (
    .clk     (clk_dsp),
    .enable  ((cfg_write & (cmd_addr == A_RLS_CFG)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (rls_cfg_gclk)
  );

  always_ff @(posedge rls_cfg_gclk or negedge rst_n) begin
    if (!rst_n) begin
      lambda_shift <= 5'd5;
      pll_shift <= 5'd20;
    end else begin
      lambda_shift <= cmd_wdata[4:0];
      pll_shift <= cmd_wdata[12:8];
    end
  end

  // Write RLS_ENERGY
  spc_clock_gate u_cg_rls_energy (
    .clk     (clk_dsp),
    .enable  ((cfg_write & (cmd_addr == A_RLS_ENERGY)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (rls_energy_gclk)
  );

  always_ff @(posedge rls_energy_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rls_energy <= 17'd109863;
    end else begin
      rls_energy <= cmd_wdata[16:0];
    end
  end

  // Write RLS_P0
  spc_clock_gate u_cg_rls_p0 (
    .clk     (clk_dsp),
    .enable  ((cfg_write & (cmd_addr == A_RLS_P0)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (rls_p0_gclk)
  );

  always_ff @(posedge rls_p0_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rls_p0 <= 17'd65536;
    end else begin
      rls_p0 <= cmd_wdata[16:0];
    end
  end

  // Write the CAPT_CTRL settings
  spc_clock_gate u_cg_capt_ctrl (
    .clk     (clk_dsp),
    .enable  ((cfg_write & (cmd_addr == A_CAPT_CTRL)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (capt_ctrl_gclk)
  );

  always_ff @(posedge capt_ctrl_gclk or negedge rst_n) begin
    if (!rst_n) begin
      capt_band <= 1'b0;
      capt_on_apply <= 1'b0;
    end else begin
      capt_band <= cmd_wdata[1];
      capt_on_apply <= cmd_wdata[2];
    end
  end

  // Write L1_CENTER_LO
  spc_clock_gate u_cg_l1_center_low (
    .clk     (clk_dsp),
    .enable  ((cfg_write & (cmd_addr == A_L1_CENTER_LO)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (l1_center_low_gclk)
  );

  always_ff @(posedge l1_center_low_gclk or negedge rst_n) begin
    if (!rst_n) begin
      l1_center[31:0] <= '0;
    end else begin
      l1_center[31:0] <= cmd_wdata;
    end
  end

  // Write L1_CENTER_HI
  spc_clock_gate u_cg_l1_center_high (
    .clk     (clk_dsp),
    .enable  ((cfg_write & (cmd_addr == A_L1_CENTER_HI)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (l1_center_high_gclk)
  );

  always_ff @(posedge l1_center_high_gclk or negedge rst_n) begin
    if (!rst_n) begin
      l1_center[39:32] <= '0;
    end else begin
      l1_center[39:32] <= cmd_wdata[7:0];
    end
  end

  // Write L1_HALF_BW
  spc_clock_gate u_cg_l1_half_bw (
    .clk     (clk_dsp),
    .enable  ((cfg_write & (cmd_addr == A_L1_HALF_BW)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (l1_half_bw_gclk)
  );

  always_ff @(posedge l1_half_bw_gclk or negedge rst_n) begin
    if (!rst_n) begin
      l1_half_bw <= '0;
    end else begin
      l1_half_bw <= cmd_wdata;
    end
  end

  // Write L5_CENTER_LO
  spc_clock_gate u_cg_l5_center_low (
    .clk     (clk_dsp),
    .enable  ((cfg_write & (cmd_addr == A_L5_CENTER_LO)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (l5_center_low_gclk)
  );

  always_ff @(posedge l5_center_low_gclk or negedge rst_n) begin
    if (!rst_n) begin
      l5_center[31:0] <= '0;
    end else begin
      l5_center[31:0] <= cmd_wdata;
    end
  end

  // Write L5_CENTER_HI
  spc_clock_gate u_cg_l5_center_high (
    .clk     (clk_dsp),
    .enable  ((cfg_write & (cmd_addr == A_L5_CENTER_HI)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (l5_center_high_gclk)
  );

  always_ff @(posedge l5_center_high_gclk or negedge rst_n) begin
    if (!rst_n) begin
      l5_center[39:32] <= '0;
    end else begin
      l5_center[39:32] <= cmd_wdata[7:0];
    end
  end

  // Write L5_HALF_BW
  spc_clock_gate u_cg_l5_half_bw (
    .clk     (clk_dsp),
    .enable  ((cfg_write & (cmd_addr == A_L5_HALF_BW)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (l5_half_bw_gclk)
  );

  always_ff @(posedge l5_half_bw_gclk or negedge rst_n) begin
    if (!rst_n) begin
      l5_half_bw <= '0;
    end else begin
      l5_half_bw <= cmd_wdata;
    end
  end

  // Pulse start and source-written strobes
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      capt_start <= 1'b0;
      src_freq_written <= '0;
    end else begin
      capt_start <= cfg_write & (cmd_addr == A_CAPT_CTRL) & cmd_wdata[0];
      src_freq_written <= '0;
      if (cfg_write & is_src_freq) begin
        src_freq_written[src_index] <= 1'b1;
      end
    end
  end

  // Set and clear status flags
  // A set pulse wins over a clear in the same cycle.
  logic status_write;

  assign status_write = cfg_write & (cmd_addr == A_STATUS);

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      slot_error <= 1'b0;
      retune_dropped <= 1'b0;
      capt_done <= 1'b0;
      retune_merged <= 1'b0;
    end else begin
      slot_error <= slot_error_set | (slot_error & ~(status_write & cmd_wdata[0]));
      retune_dropped <= retune_dropped_set | (retune_dropped & ~(status_write & cmd_wdata[1]));
      capt_done <= capt_done_set | (capt_done & ~(status_write & cmd_wdata[9]));
      retune_merged <= retune_merged_set | (retune_merged & ~(status_write & cmd_wdata[10]));
    end
  end

  // Count updates
  logic count_gclk;

  spc_clock_gate u_cg_count (
    .clk     (clk_dsp),
    .enable  (update_pulse | ~rst_n),
    .test_en (scan_en),
    .gclk    (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
    end else begin
      update_count <= update_count + 32'd1;
    end
  end

  // Latch the candidate high word
  logic cand_high_gclk;

  spc_clock_gate u_cg_cand_high (
    .clk     (clk_dsp),
    .enable  (((dstate == D_MEM) & in_cand & cand_rd_valid) | ~rst_n),
    .test_en (scan_en),
    .gclk    (cand_high_gclk)
  );

  always_ff @(posedge cand_high_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cand_high <= '0;
    end else begin
      cand_high <= cand_rd_data[63:32];
    end
  end

endmodule
