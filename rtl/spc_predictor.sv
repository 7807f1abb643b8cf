// Harmonic predictor

module spc_predictor #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  retune_valid,
  input  logic [23:0]           retune_data,
  input  logic [159:0]          src_freq,
  input  logic [31:0]           src_order_min,
  input  logic [31:0]           src_order_max,
  input  logic [3:0]            src_enable,
  input  logic [39:0]           l1_center,
  input  logic [31:0]           l1_half_bw,
  input  logic [39:0]           l5_center,
  input  logic [31:0]           l5_half_bw,
  input  logic [3:0]            src_freq_written,
  input  logic                  commit_req,
  output logic                  commit_ready,
  input  logic                  frame_aligned,
  input  logic [1:0]            frame_phase,
  output logic                  mark_valid,
  output logic                  mark_set,
  input  logic                  mark_hit,
  input  logic                  mark_hit_set,
  output logic                  set_apply,
  output logic [4*LANES-1:0]    set_enable,
  output logic [4*LANES-1:0]    set_restart,
  output logic [32*4*LANES-1:0] set_freq,
  input  logic                  cand_rd_req,
  input  logic [7:0]            cand_rd_addr,
  output logic                  cand_rd_valid,
  output logic [63:0]           cand_rd_data,
  output logic                  pass_busy,
  output logic [1:0]            sets_pending,
  output logic [8:0]            cand_count,
  output logic                  retune_dropped_set,
  output logic                  retune_merged_set,
  output logic [159:0]          work_freq,
  output logic [32*4*LANES-1:0] slot_info,
  output logic [32*4*LANES-1:0] slot_freq
);

  localparam int BS = 2 * LANES;
  localparam int SW = $clog2(BS);
  // One kHz in NCO units, scaled by 2^8 (2^40 * 1000 / 35e6, rounded)
  localparam logic [28:0] KHZ_SCALE = 29'd31414618;

  // Map a band slot to its spur number
  function automatic int slot_id(input int band, input int slot);
    return 4 * (slot / 2) + 2 * band + (slot % 2);
  endfunction

  // Retune input and frame merge

  logic        rt_valid;
  logic [23:0] rt_data;
  logic [3:0]  rt_hit;
  logic        acc_commit;
  logic [3:0]  acc_retuned;
  // Each source's kHz value is written behind its own clock gate.
  /* verilator lint_off MULTIDRIVEN */
  logic [21:0] acc_khz [4];
  /* verilator lint_on MULTIDRIVEN */
  logic        cur_commit;
  logic [3:0]  cur_retuned;
  logic [21:0] cur_khz [4];
  logic        cur_any;
  logic        frame_end;

  // Register the retune port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_valid <= 1'b0;
      rt_data <= '0;
    end else begin
      rt_valid <= retune_valid;
      rt_data <= retune_data;
    end
  end

  // Merge the frame's events
  // Before alignment every cycle closes a frame, so each event makes a set
  // of its own at once.
  assign frame_end = ~frame_aligned | (frame_phase == 2'd3);
  assign cur_commit = acc_commit | commit_req;
  assign cur_retuned = acc_retuned | rt_hit;
  assign cur_any = cur_commit | (|cur_retuned);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      rt_hit[s] = rt_valid & (rt_data[23:22] == 2'(s));
      cur_khz[s] = rt_hit[s] ? rt_data[21:0] : acc_khz[s];
    end
  end

  // Flag a retune that replaces one of the same frame
  assign retune_merged_set = |(rt_hit & acc_retuned);

  // Keep the newest retune of each source
  // Every gate is held open during reset, so that the registers behind it
  // take their reset values even in a simulator that sees no reset edge.
  for (genvar s = 0; s < 4; s++) begin : g_acc
    logic khz_gclk;

    spc_clock_gate u_cg_acc (
      .clk     (clk),
      .enable  (rt_hit[s] | ~rst_n),
      .test_en (scan_en),
      .gclk    (khz_gclk)
    );

    always_ff @(posedge khz_gclk or negedge rst_n) begin
      if (!rst_n) begin
        acc_khz[s] <= '0;
      end else begin
        acc_khz[s] <= rt_data[21:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_commit <= 1'b0;
      acc_retuned <= '0;
    end else if (frame_end) begin
      acc_commit <= 1'b0;
      acc_retuned <= '0;
    end else begin
      acc_commit <= cur_commit;
      acc_retuned <= cur_retuned;
    end
  end

  // Set queue

  logic [1:0] alloc;
  logic [1:0] done;
  logic [1:0] marked;
  logic       newest;
  logic       alloc_index;
  logic       do_alloc;
  logic       do_drop;
  logic [1:0] queued;
  logic       pass_start;
  logic       start_index;
  logic       pass_set;
  logic       hit_ready;
  logic       hit_early;
  logic [1:0] unmarked_ready;
  logic       apply_now;
  logic       apply_index;
  logic       fill_now;

  assign alloc_index = alloc[0];
  assign do_alloc = frame_end & cur_any & ~(alloc[0] & alloc[1]);
  assign do_drop = frame_end & cur_any & alloc[0] & alloc[1];
  assign commit_ready = ~(alloc[0] & alloc[1]);
  assign sets_pending = 2'(alloc[0]) + 2'(alloc[1]);

  assign queued = alloc & ~done;
  assign start_index = (queued[0] & queued[1]) ? ~newest : queued[1];

  assign hit_ready = mark_hit & alloc[mark_hit_set] & done[mark_hit_set];
  assign hit_early = mark_hit & alloc[mark_hit_set] & ~done[mark_hit_set];
  assign unmarked_ready = alloc & done & ~marked;
  assign apply_now = hit_ready | (|unmarked_ready);

  always_comb begin
    if (hit_ready) begin
      apply_index = mark_hit_set;
    end else if (unmarked_ready[0] & unmarked_ready[1]) begin
      apply_index = ~newest;
    end else begin
      apply_index = unmarked_ready[1];
    end
  end

  // Allocate, complete and release sets
  // A mark that meets the subtractor before its pass has ended turns the set
  // into an unmarked one, so that it is still applied, at the end of its pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc <= '0;
      done <= '0;
      marked <= '0;
      newest <= 1'b0;
      mark_valid <= 1'b0;
      mark_set <= 1'b0;
      retune_dropped_set <= 1'b0;
    end else begin
      mark_valid <= do_alloc & frame_aligned;
      retune_dropped_set <= do_drop;
      if (do_alloc) begin
        alloc[alloc_index] <= 1'b1;
        done[alloc_index] <= 1'b0;
        marked[alloc_index] <= frame_aligned;
        newest <= alloc_index;
        mark_set <= alloc_index;
      end
      if (fill_now) begin
        done[pass_set] <= 1'b1;
      end
      if (hit_early) begin
        marked[mark_hit_set] <= 1'b0;
      end
      if (apply_now) begin
        alloc[apply_index] <= 1'b0;
        done[apply_index] <= 1'b0;
      end
    end
  end

  // Set storage

  logic        set_commit [2];
  logic [3:0]  set_retuned [2];
  logic [21:0] set_khz [2][4];
  logic        set_en [2][2][BS];
  logic        set_rs [2][2][BS];
  logic [31:0] set_fq [2][2][BS];

  // Results of the current pass
  logic        res_en [2][BS];
  logic        res_rs [2][BS];
  logic [1:0]  res_src [2][BS];
  logic [7:0]  res_order [2][BS];
  logic [31:0] res_fq [2][BS];
  logic [2:0]  res_gen [2][BS];

  for (genvar i = 0; i < 2; i++) begin : g_set
    logic        load;
    logic        store;
    logic        load_gclk;
    logic        store_gclk;
    logic        commit_q;
    logic [3:0]  retuned_q;
    logic [21:0] khz_q [4];
    logic        en_q [2][BS];
    logic        rs_q [2][BS];
    logic [31:0] fq_q [2][BS];

    assign load = do_alloc & (alloc_index == 1'(i));
    assign store = fill_now & (pass_set == 1'(i));

    // Take the events of the frame
    spc_clock_gate u_cg_load (
      .clk     (clk),
      .enable  ((load & ~store) | ~rst_n),
      .test_en (scan_en),
      .gclk    (load_gclk)
    );

    always_ff @(posedge load_gclk or negedge rst_n) begin
      if (!rst_n) begin
        commit_q <= 1'b0;
        retuned_q <= '0;
        for (int s = 0; s < 4; s++) begin
          khz_q[s] <= '0;
        end
      end else begin
        commit_q <= cur_commit;
        retuned_q <= cur_retuned;
        for (int s = 0; s < 4; s++) begin
          khz_q[s] <= cur_khz[s];
        end
      end
    end

    // Take the results of the pass
    spc_clock_gate u_cg_store (
      .clk     (clk),
      .enable  (store | ~rst_n),
      .test_en (scan_en),
      .gclk    (store_gclk)
    );

    always_ff @(posedge store_gclk or negedge rst_n) begin
      if (!rst_n) begin
        for (int b = 0; b < 2; b++) begin
          for (int s = 0; s < BS; s++) begin
            en_q[b][s] <= 1'b0;
            rs_q[b][s] <= 1'b0;
            fq_q[b][s] <= '0;
          end
        end
      end else begin
        for (int b = 0; b < 2; b++) begin
          for (int s = 0; s < BS; s++) begin
            en_q[b][s] <= res_en[b][s];
            rs_q[b][s] <= res_rs[b][s];
            fq_q[b][s] <= res_fq[b][s];
          end
        end
      end
    end

    assign set_commit[i] = commit_q;
    assign set_retuned[i] = retuned_q;
    assign set_khz[i] = khz_q;
    assign set_en[i] = en_q;
    assign set_rs[i] = rs_q;
    assign set_fq[i] = fq_q;
  end

  // Pass sequencer

  typedef enum logic [2:0] {
    PS_IDLE   = 3'd0,
    PS_CONFIG = 3'd1,
    PS_SOURCE = 3'd2,
    PS_MUL    = 3'd3,
    PS_EMIT   = 3'd4,
    PS_DRAIN  = 3'd5,
    PS_FILL   = 3'd6
  } pstate_t;

  pstate_t     pstate;
  logic        pass_gclk;
  logic        work_gclk;
  logic        take_commit;
  logic        at_config;
  logic        at_source;
  logic        at_mul;

  // Working configuration
  // Each source frequency is written behind its own clock gate.
  /* verilator lint_off MULTIDRIVEN */
  logic [39:0] work_f [4];
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0]  work_omin [4];
  logic [7:0]  work_omax [4];
  logic [3:0]  work_en;
  logic [39:0] work_center [2];
  logic [31:0] work_half [2];
  logic [3:0]  freq_dirty;

  // Conversion engine
  logic [3:0]  conv_mask;
  logic        conv_loaded;
  logic [2:0]  conv_step;
  logic [23:0] conv_khz;
  logic [46:0] conv_acc;
  logic [46:0] conv_next;
  logic [28:0] conv_part;
  logic [1:0]  conv_src;
  logic        conv_write;
  logic        conv_busy;
  logic        conv_mask_gclk;
  logic        conv_step_gclk;
  logic        conv_khz_gclk;
  logic        conv_acc_gclk;

  // Candidate generator
  logic [2:0]  src_ptr;
  logic [3:0]  src_avail;
  logic [1:0]  src_next;
  logic        src_found;
  logic [1:0]  cur_src;
  logic [7:0]  cur_order;
  logic [7:0]  cur_omax;
  logic [39:0] cur_f;
  logic [47:0] harm;
  logic [1:0]  mul_step;
  logic [1:0]  mul_bits;
  logic        emit_band;
  logic [8:0]  emit_count;
  logic        emit_valid;
  logic        s1_valid;
  logic        w_valid;
  logic        order_step;
  logic        source_done;
  logic        src_ptr_gclk;
  logic        emit_gclk;
  logic        source_gclk;
  logic        order_gclk;
  logic        harm_gclk;

  assign pass_busy = (pstate != PS_IDLE);
  assign pass_start = (pstate == PS_IDLE) & (queued[0] | queued[1]);
  assign fill_now = (pstate == PS_FILL);
  assign emit_valid = (pstate == PS_EMIT);
  assign at_config = (pstate == PS_CONFIG);
  assign at_source = (pstate == PS_SOURCE);
  assign at_mul = (pstate == PS_MUL);
  assign take_commit = at_config & set_commit[pass_set];

  // Pick the next source with candidates
  always_comb begin
    src_found = 1'b0;
    src_next = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      src_avail[s] = work_en[s] & (work_omin[s] <= work_omax[s]) & (3'(s) >= src_ptr);
      if (src_avail[s]) begin
        src_found = 1'b1;
        src_next = 2'(s);
      end
    end
  end

  // Step the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pstate <= PS_IDLE;
      pass_set <= 1'b0;
    end else begin
      case (pstate)
        PS_IDLE: begin
          if (pass_start) begin
            pass_set <= start_index;
            pstate <= PS_CONFIG;
          end
        end
        PS_CONFIG: begin
          pstate <= PS_SOURCE;
        end
        PS_SOURCE: begin
          if (!src_found) begin
            pstate <= PS_DRAIN;
          end else if (!conv_mask[src_next]) begin
            pstate <= PS_MUL;
          end
        end
        PS_MUL: begin
          if (mul_step == 2'd3) begin
            pstate <= PS_EMIT;
          end
        end
        PS_EMIT: begin
          if (emit_count == 9'd255) begin
            pstate <= PS_DRAIN;
          end else if (emit_band & (cur_order == cur_omax)) begin
            pstate <= PS_SOURCE;
          end
        end
        PS_DRAIN: begin
          if (!s1_valid & !w_valid & (conv_mask == 4'd0)) begin
            pstate <= PS_FILL;
          end
        end
        PS_FILL: begin
          pstate <= PS_IDLE;
        end
        default: begin
          pstate <= PS_IDLE;
        end
      endcase
    end
  end

  spc_clock_gate u_cg_pass (
    .clk     (clk),
    .enable  (pass_busy | ~rst_n),
    .test_en (scan_en),
    .gclk    (pass_gclk)
  );

  // Convert retuned kHz values
  always_comb begin
    conv_src = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (conv_mask[s]) begin
        conv_src = 2'(s);
      end
    end
  end

  always_comb begin
    conv_part = '0;
    for (int k = 0; k < 16; k++) begin
      if (conv_khz[23:20] == 4'(k)) begin
        conv_part = 29'(k) * KHZ_SCALE;
      end
    end
  end

  assign conv_next = ((conv_step == 3'd0) ? 47'd0 : (conv_acc << 4)) + 47'(conv_part);
  assign conv_write = conv_loaded & (conv_step == 3'd5);
  assign conv_busy = pass_busy & ~at_config & (conv_mask != 4'd0);

  // Take the retuned sources, then drop each when converted
  spc_clock_gate u_cg_conv_mask (
    .clk     (clk),
    .enable  (at_config | (conv_busy & conv_write) | ~rst_n),
    .test_en (scan_en),
    .gclk    (conv_mask_gclk)
  );

  always_ff @(posedge conv_mask_gclk or negedge rst_n) begin
    if (!rst_n) begin
      conv_mask <= '0;
    end else if (at_config) begin
      conv_mask <= set_retuned[pass_set];
    end else begin
      conv_mask[conv_src] <= 1'b0;
    end
  end

  // Count the steps of a conversion
  spc_clock_gate u_cg_conv_step (
    .clk     (clk),
    .enable  (at_config | conv_busy | ~rst_n),
    .test_en (scan_en),
    .gclk    (conv_step_gclk)
  );

  always_ff @(posedge conv_step_gclk or negedge rst_n) begin
    if (!rst_n) begin
      conv_loaded <= 1'b0;
      conv_step <= '0;
    end else if (at_config | !conv_loaded) begin
      conv_loaded <= ~at_config;
      conv_step <= '0;
    end else begin
      conv_loaded <= (conv_step != 3'd5);
      conv_step <= conv_step + 3'd1;
    end
  end

  // Load the kHz value, then shift out one digit a step
  spc_clock_gate u_cg_conv_khz (
    .clk     (clk),
    .enable  (conv_busy | ~rst_n),
    .test_en (scan_en),
    .gclk    (conv_khz_gclk)
  );

  always_ff @(posedge conv_khz_gclk or negedge rst_n) begin
    if (!rst_n) begin
      conv_khz <= '0;
    end else if (!conv_loaded) begin
      conv_khz <= {2'b00, set_khz[pass_set][conv_src]};
    end else begin
      conv_khz <= conv_khz << 4;
    end
  end

  // Accumulate the partial products
  spc_clock_gate u_cg_conv_acc (
    .clk     (clk),
    .enable  ((conv_busy & conv_loaded) | ~rst_n),
    .test_en (scan_en),
    .gclk    (conv_acc_gclk)
  );

  always_ff @(posedge conv_acc_gclk or negedge rst_n) begin
    if (!rst_n) begin
      conv_acc <= '0;
    end else begin
      conv_acc <= conv_next;
    end
  end

  // Generate candidates
  always_comb begin
    case (mul_step)
      2'd0:    mul_bits = cur_order[7:6];
      2'd1:    mul_bits = cur_order[5:4];
      2'd2:    mul_bits = cur_order[3:2];
      default: mul_bits = cur_order[1:0];
    endcase
  end

  assign order_step = emit_valid & emit_band & (cur_order != cur_omax);
  assign source_done = emit_valid & emit_band & (cur_order == cur_omax);

  // Point past the finished source
  spc_clock_gate u_cg_src_ptr (
    .clk     (clk),
    .enable  (at_config | source_done | ~rst_n),
    .test_en (scan_en),
    .gclk    (src_ptr_gclk)
  );

  always_ff @(posedge src_ptr_gclk or negedge rst_n) begin
    if (!rst_n) begin
      src_ptr <= '0;
    end else if (at_config) begin
      src_ptr <= '0;
    end else begin
      src_ptr <= 3'(cur_src) + 3'd1;
    end
  end

  // Count the candidates, two bands an order
  spc_clock_gate u_cg_emit (
    .clk     (clk),
    .enable  (at_config | emit_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (emit_gclk)
  );

  always_ff @(posedge emit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      emit_count <= '0;
      emit_band <= 1'b0;
    end else if (at_config) begin
      emit_count <= '0;
      emit_band <= 1'b0;
    end else begin
      emit_count <= emit_count + 9'd1;
      emit_band <= ~emit_band;
    end
  end

  // Take the source
  spc_clock_gate u_cg_source (
    .clk     (clk),
    .enable  (at_source | ~rst_n),
    .test_en (scan_en),
    .gclk    (source_gclk)
  );

  always_ff @(posedge source_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cur_src <= '0;
      cur_omax <= '0;
      cur_f <= '0;
    end else begin
      cur_src <= src_next;
      cur_omax <= work_omax[src_next];
      cur_f <= work_f[src_next];
    end
  end

  // Start at the lowest order, then step it
  spc_clock_gate u_cg_order (
    .clk     (clk),
    .enable  (at_source | order_step | ~rst_n),
    .test_en (scan_en),
    .gclk    (order_gclk)
  );

  always_ff @(posedge order_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cur_order <= '0;
    end else if (at_source) begin
      cur_order <= work_omin[src_next];
    end else begin
      cur_order <= cur_order + 8'd1;
    end
  end

  // Multiply out the first harmonic, then add the source frequency for each order
  spc_clock_gate u_cg_harm (
    .clk     (clk),
    .enable  (at_source | at_mul | order_step | ~rst_n),
    .test_en (scan_en),
    .gclk    (harm_gclk)
  );

  always_ff @(posedge harm_gclk or negedge rst_n) begin
    if (!rst_n) begin
      harm <= '0;
    end else if (at_source) begin
      harm <= '0;
    end else if (at_mul) begin
      harm <= (harm << 2)
            + (mul_bits[1] ? {7'd0, cur_f, 1'b0} : 48'd0)
            + (mul_bits[0] ? {8'd0, cur_f} : 48'd0);
    end else begin
      harm <= harm + {8'd0, cur_f};
    end
  end

  // Step the multiply
  always_ff @(posedge pass_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mul_step <= '0;
    end else if (at_source) begin
      mul_step <= '0;
    end else if (at_mul) begin
      mul_step <= mul_step + 2'd1;
    end
  end

  // Candidate pipeline

  logic [32:0] s1_diff;
  logic        s1_fits;
  logic [1:0]  s1_src;
  logic [7:0]  s1_order;
  logic        s1_band;
  logic [7:0]  s1_addr;
  logic [48:0] diff_full;
  logic [7:0]  w_addr;
  logic [63:0] w_word;
  logic        in_band;
  logic [33:0] diff_wide;
  logic [33:0] half_wide;

  // Subtract the band centre
  assign diff_full = {1'b0, harm} - {9'd0, work_center[emit_band]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      s1_valid <= emit_valid;
      w_valid <= s1_valid;
    end
  end

  always_ff @(posedge pass_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_diff <= '0;
      s1_fits <= 1'b0;
      s1_src <= '0;
      s1_order <= '0;
      s1_band <= 1'b0;
      s1_addr <= '0;
    end else begin
      s1_diff <= diff_full[32:0];
      s1_fits <= (diff_full[48:32] == 17'd0) | (diff_full[48:32] == 17'h1FFFF);
      s1_src <= cur_src;
      s1_order <= cur_order;
      s1_band <= emit_band;
      s1_addr <= emit_count[7:0];
    end
  end

  // Test the band edges
  assign diff_wide = {s1_diff[32], s1_diff};
  assign half_wide = {2'b00, work_half[s1_band]};
  assign in_band = s1_fits
                 & ($signed(diff_wide) > -$signed(half_wide))
                 & ($signed(diff_wide) < $signed(half_wide));

  always_ff @(posedge pass_gclk or negedge rst_n) begin
    if (!rst_n) begin
      w_addr <= '0;
      w_word <= '0;
    end else begin
      w_addr <= s1_addr;
      w_word <= {in_band, s1_band, s1_src, s1_order, 20'd0, s1_diff[31:0]};
    end
  end

  // Candidate table
  logic [1:0] rd_pipe;

  spc_sram_256x64 u_cand (
    .clk   (clk),
    .en    (w_valid | cand_rd_req),
    .we    (w_valid),
    .addr  (w_valid ? w_addr : cand_rd_addr),
    .wdata (w_word),
    .rdata (cand_rd_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pipe <= '0;
    end else begin
      rd_pipe <= {rd_pipe[0], cand_rd_req};
    end
  end

  assign cand_rd_valid = rd_pipe[1];

  // Selection and slot matching

  logic          asg_en [2][BS];
  logic [1:0]    asg_src [2][BS];
  logic [7:0]    asg_order [2][BS];
  logic [31:0]   asg_fq [2][BS];
  logic [2:0]    asg_gen [2][BS];
  logic          asg_gclk;

  // Each band's count and each entry are written behind their own clock gate.
  /* verilator lint_off MULTIDRIVEN */
  logic [SW:0]   sel_count [2];
  logic [1:0]    sel_src [2][BS];
  logic [7:0]    sel_order [2][BS];
  logic [31:0]   sel_fq [2][BS];
  logic [BS-1:0] sel_match [2][BS];
  /* verilator lint_on MULTIDRIVEN */
  logic [BS-1:0] w_match;
  logic          w_band;
  logic          sel_take;

  // Compare each in-band candidate with its band's assignment
  assign w_band = w_word[62];

  always_comb begin
    for (int s = 0; s < BS; s++) begin
      w_match[s] = asg_en[w_band][s]
                 & (asg_src[w_band][s] == w_word[61:60])
                 & (asg_order[w_band][s] == w_word[59:52])
                 & (asg_fq[w_band][s] == w_word[31:0]);
    end
  end

  // Take up to BS in-band candidates of each band
  assign sel_take = pass_busy & ~at_config & w_valid & w_word[63] & (32'(sel_count[w_band]) < BS);

  for (genvar b = 0; b < 2; b++) begin : g_sel
    logic count_gclk;

    spc_clock_gate u_cg_count (
      .clk     (clk),
      .enable  (at_config | (sel_take & (w_band == 1'(b))) | ~rst_n),
      .test_en (scan_en),
      .gclk    (count_gclk)
    );

    always_ff @(posedge count_gclk or negedge rst_n) begin
      if (!rst_n) begin
        sel_count[b] <= '0;
      end else if (at_config) begin
        sel_count[b] <= '0;
      end else begin
        sel_count[b] <= sel_count[b] + 1'b1;
      end
    end

    for (genvar i = 0; i < BS; i++) begin : g_entry
      logic entry_gclk;

      spc_clock_gate u_cg_entry (
        .clk     (clk),
        .enable  ((sel_take & (w_band == 1'(b)) & (32'(sel_count[b]) == i)) | ~rst_n),
        .test_en (scan_en),
        .gclk    (entry_gclk)
      );

      always_ff @(posedge entry_gclk or negedge rst_n) begin
        if (!rst_n) begin
          sel_src[b][i] <= '0;
          sel_order[b][i] <= '0;
          sel_fq[b][i] <= '0;
          sel_match[b][i] <= '0;
        end else begin
          sel_src[b][i] <= w_word[61:60];
          sel_order[b][i] <= w_word[59:52];
          sel_fq[b][i] <= w_word[31:0];
          sel_match[b][i] <= w_match;
        end
      end
    end
  end

  // Keep matched slots, fill the rest in slot order
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [BS-1:0] kept;
      logic [BS-1:0] taken;
      logic [BS-1:0] filled;
      logic [SW-1:0] fill_from [BS];
      logic          placed;

      kept = '0;
      for (int i = 0; i < BS; i++) begin
        if (32'(sel_count[b]) > i) begin
          kept = kept | sel_match[b][i];
        end
      end

      taken = kept;
      filled = '0;
      for (int s = 0; s < BS; s++) begin
        fill_from[s] = '0;
      end
      for (int i = 0; i < BS; i++) begin
        placed = 1'b0;
        if ((32'(sel_count[b]) > i) & (sel_match[b][i] == '0)) begin
          for (int s = 0; s < BS; s++) begin
            if (!placed & !taken[s]) begin
              placed = 1'b1;
              taken[s] = 1'b1;
              filled[s] = 1'b1;
              fill_from[s] = SW'(i);
            end
          end
        end
      end

      for (int s = 0; s < BS; s++) begin
        res_en[b][s] = kept[s] | filled[s];
        res_rs[b][s] = filled[s];
        res_gen[b][s] = asg_gen[b][s] + 3'(filled[s]);
        if (filled[s]) begin
          res_src[b][s] = sel_src[b][fill_from[s]];
          res_order[b][s] = sel_order[b][fill_from[s]];
          res_fq[b][s] = sel_fq[b][fill_from[s]];
        end else if (kept[s]) begin
          res_src[b][s] = asg_src[b][s];
          res_order[b][s] = asg_order[b][s];
          res_fq[b][s] = asg_fq[b][s];
        end else begin
          res_src[b][s] = '0;
          res_order[b][s] = '0;
          res_fq[b][s] = '0;
        end
      end
    end
  end

  // Record the newest assignment
  spc_clock_gate u_cg_asg (
    .clk     (clk),
    .enable  (fill_now | ~rst_n),
    .test_en (scan_en),
    .gclk    (asg_gclk)
  );

  always_ff @(posedge asg_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < BS; s++) begin
          asg_en[b][s] <= 1'b0;
          asg_src[b][s] <= '0;
          asg_order[b][s] <= '0;
          asg_fq[b][s] <= '0;
          asg_gen[b][s] <= '0;
        end
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < BS; s++) begin
          asg_en[b][s] <= res_en[b][s];
          asg_src[b][s] <= res_src[b][s];
          asg_order[b][s] <= res_order[b][s];
          asg_fq[b][s] <= res_fq[b][s];
          asg_gen[b][s] <= res_gen[b][s];
        end
      end
    end
  end

  // Count the candidates of the pass
  always_ff @(posedge asg_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cand_count <= '0;
    end else begin
      cand_count <= emit_count;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < BS; s++) begin
        slot_info[32*slot_id(b, s) +: 32] = {asg_en[b][s], asg_en[b][s] & 1'(b), asg_src[b][s],
                                             asg_order[b][s], 17'd0, asg_gen[b][s]};
        slot_freq[32*slot_id(b, s) +: 32] = asg_fq[b][s];
      end
    end
  end

  // Copy the commit
  spc_clock_gate u_cg_work (
    .clk     (clk),
    .enable  (take_commit | ~rst_n),
    .test_en (scan_en),
    .gclk    (work_gclk)
  );

  always_ff @(posedge work_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        work_omin[s] <= '0;
        work_omax[s] <= '0;
      end
      work_en <= '0;
      for (int b = 0; b < 2; b++) begin
        work_center[b] <= '0;
        work_half[b] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        work_omin[s] <= src_order_min[8*s +: 8];
        work_omax[s] <= src_order_max[8*s +: 8];
      end
      work_en <= src_enable;
      work_center[0] <= l1_center;
      work_center[1] <= l5_center;
      work_half[0] <= l1_half_bw;
      work_half[1] <= l5_half_bw;
    end
  end

  // Copy each source frequency from the commit or from its retune
  // A commit takes only the frequencies written since the last one.
  for (genvar s = 0; s < 4; s++) begin : g_work
    logic freq_load;
    logic freq_gclk;

    assign freq_load = (take_commit & (freq_dirty[s] | src_freq_written[s]))
                     | (~take_commit & conv_write & (conv_src == 2'(s)));

    spc_clock_gate u_cg_freq (
      .clk     (clk),
      .enable  (freq_load | ~rst_n),
      .test_en (scan_en),
      .gclk    (freq_gclk)
    );

    always_ff @(posedge freq_gclk or negedge rst_n) begin
      if (!rst_n) begin
        work_f[s] <= '0;
      end else if (take_commit) begin
        work_f[s] <= src_freq[40*s +: 40];
      end else begin
        work_f[s] <= {1'b0, conv_next[46:8]};
      end
    end
  end

  // Track source frequencies written since the last commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_dirty <= '0;
    end else if (take_commit) begin
      freq_dirty <= '0;
    end else begin
      freq_dirty <= freq_dirty | src_freq_written;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      work_freq[40*s +: 40] = work_f[s];
    end
  end

  // Apply sets

  logic out_gclk;

  spc_clock_gate u_cg_out (
    .clk     (clk),
    .enable  (apply_now | ~rst_n),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_apply <= 1'b0;
    end else begin
      set_apply <= apply_now;
    end
  end

  always_ff @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      set_enable <= '0;
      set_restart <= '0;
      set_freq <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < BS; s++) begin
          set_enable[slot_id(b, s)] <= set_en[apply_index][b][s];
          set_restart[slot_id(b, s)] <= set_rs[apply_index][b][s];
          set_freq[32*slot_id(b, s) +: 32] <= set_fq[apply_index][b][s];
        end
      end
    end
  end

endmodule
