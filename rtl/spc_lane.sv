// Reconstruction lane

module spc_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_aligned,
  input  logic [1:0]   frame_phase,
  input  logic [3:0]   frame_index,
  input  logic         lane_enable,
  input  logic         set_apply,
  input  logic [3:0]   set_enable,
  input  logic [3:0]   set_restart,
  input  logic [127:0] set_freq,
  input  logic         sincos_we,
  input  logic [7:0]   sincos_addr,
  input  logic [31:0]  sincos_wdata,
  input  logic         y_l1_valid,
  input  logic [15:0]  y_l1_i,
  input  logic [15:0]  y_l1_q,
  input  logic         y_l5_valid,
  input  logic [15:0]  y_l5_i,
  input  logic [15:0]  y_l5_q,
  input  logic         wb_valid,
  input  logic [3:0]   wb_id,
  input  logic [2:0]   wb_gen,
  input  logic [17:0]  wb_wi,
  input  logic [17:0]  wb_wq,
  input  logic [15:0]  wb_c,
  output logic [19:0]  sum_l1_i,
  output logic [19:0]  sum_l1_q,
  output logic [19:0]  sum_l5_i,
  output logic [19:0]  sum_l5_q,
  output logic [71:0]  hand_ci,
  output logic [71:0]  hand_cq,
  output logic [3:0]   hand_valid,
  output logic [11:0]  hand_gen,
  output logic [71:0]  used_wi,
  output logic [71:0]  used_wq,
  output logic [3:0]   slot_restart,
  output logic         slot_hold
);

  // Saturation
  function automatic logic [17:0] sat18(input logic signed [39:0] value);
    if (value > 40'sd131071)
      return 18'h1ffff;
    if (value < -40'sd131072)
      return 18'h20000;
    return value[17:0];
  endfunction

  function automatic logic [15:0] sat16(input logic signed [39:0] value);
    if (value > 40'sd32767)
      return 16'h7fff;
    if (value < -40'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // Frame timing
  // The phase commit in phase 3 sets up the next frame. Weights are read four
  // cycles after the phase, so their commit comes one frame later.
  logic       commit;
  logic       block_end;
  logic       block_start;
  logic [1:0] slot;
  assign commit      = ~frame_aligned | (frame_phase == 2'd3);
  assign block_end   = frame_aligned & (frame_phase == 2'd3) & (frame_index == 4'd15);
  assign block_start = frame_aligned & (frame_phase == 2'd3) & (frame_index == 4'd0);
  assign slot        = frame_phase;

  // Pending set
  logic       pending_valid;
  logic [3:0] pending_enable;
  logic [3:0] pending_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid   <= 1'b0;
      pending_enable  <= '0;
      pending_restart <= '0;
    end else if (commit) begin
      pending_valid   <= 1'b0;
      pending_restart <= '0;
    end else if (set_apply) begin
      pending_valid   <= 1'b1;
      pending_enable  <= set_enable;
      pending_restart <= pending_restart | set_restart;
    end
  end

  // Restarts at the commit
  logic       apply;
  logic [3:0] apply_enable;
  logic [3:0] next_enable;
  logic [3:0] enable;
  logic       lane_on;
  logic       wake;
  logic [3:0] restart;
  logic [3:0] clear;
  assign apply        = pending_valid | set_apply;
  assign apply_enable = set_apply ? set_enable : pending_enable;
  assign next_enable  = apply ? apply_enable : enable;
  assign wake         = lane_enable & ~lane_on;
  assign restart      = commit ? (pending_restart | (set_apply ? set_restart : 4'd0) | {4{wake}}) : 4'd0;
  assign clear        = restart | {4{commit & ~lane_enable}};
  assign slot_restart = restart;
  assign slot_hold    = ~lane_on;

  // Write-backs for this lane
  logic [1:0]      wb_slot;
  logic            wb_accept;
  logic [3:0][2:0] slot_gen;
  assign wb_slot   = wb_id[1:0];
  assign wb_accept = wb_valid & (wb_id[3:2] == 2'(LANE)) & (wb_gen == slot_gen[wb_slot]) & lane_on;

  // Gate the datapath of an idle lane
  // The clock runs on for a while after the lane is disabled, so that the
  // pipeline drains.
  logic [3:0] drain;
  logic       lane_active;
  logic       gclk;
  assign lane_active = lane_on | (drain != 4'd0);

  spc_clock_gate u_gate (
    .clk     (clk),
    .enable  (lane_active),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Correlation timing
  // The second correlation stage of slot j runs in phase j, three frames
  // after the estimate, so a block's first frame is seen while the frame
  // index ends in 3 and its last while it ends in 2.
  logic corr_first;
  logic corr_last;
  assign corr_first = frame_aligned & (frame_index == 4'd3);
  assign corr_last  = frame_aligned & (frame_index == 4'd2);

  // Slot registers, each group behind its own clock gate
  logic [3:0][31:0] phi;
  logic [3:0][31:0] freq;
  logic [3:0][15:0] c;
  logic [3:0][17:0] wi;
  logic [3:0][17:0] wq;
  logic [3:0][17:0] ci;
  logic [3:0][17:0] cq;
  logic [3:0]       staged_valid;
  logic [3:0]       weight_clear;
  logic [31:0]      phi_next;
  logic [36:0]      acc_next_i;
  logic [36:0]      acc_next_q;

  for (genvar j = 0; j < 4; j++) begin : g_slot
    logic        phi_load;
    logic        freq_load;
    logic        c_load;
    logic        staged_load;
    logic        w_load;
    logic        hand_load;
    logic        phi_clk;
    logic        freq_clk;
    logic        c_clk;
    logic        staged_clk;
    logic        w_clk;
    logic        hand_clk;
    logic [31:0] phi_value;
    logic [31:0] freq_value;
    logic [15:0] c_value;
    logic [17:0] staged_wi_value;
    logic [17:0] staged_wq_value;
    logic [15:0] staged_c_value;
    logic [17:0] wi_value;
    logic [17:0] wq_value;
    logic [17:0] ci_value;
    logic [17:0] cq_value;

    assign phi_load    = clear[j] | (frame_aligned & lane_on & (slot == 2'(j)));
    assign freq_load   = set_apply & set_restart[j];
    assign c_load      = clear[j] | (block_end & staged_valid[j]);
    assign staged_load = wb_accept & (wb_slot == 2'(j));
    assign w_load      = commit & (weight_clear[j] | (block_start & staged_valid[j]));
    assign hand_load   = lane_active & corr_last & (slot == 2'(j));

    spc_clock_gate u_gate_phi (
      .clk     (clk),
      .enable  (phi_load),
      .test_en (scan_en),
      .gclk    (phi_clk)
    );

    spc_clock_gate u_gate_freq (
      .clk     (clk),
      .enable  (freq_load),
      .test_en (scan_en),
      .gclk    (freq_clk)
    );

    spc_clock_gate u_gate_c (
      .clk     (clk),
      .enable  (c_load),
      .test_en (scan_en),
      .gclk    (c_clk)
    );

    spc_clock_gate u_gate_staged (
      .clk     (clk),
      .enable  (staged_load),
      .test_en (scan_en),
      .gclk    (staged_clk)
    );

    spc_clock_gate u_gate_w (
      .clk     (clk),
      .enable  (w_load),
      .test_en (scan_en),
      .gclk    (w_clk)
    );

    spc_clock_gate u_gate_hand (
      .clk     (clk),
      .enable  (hand_load),
      .test_en (scan_en),
      .gclk    (hand_clk)
    );

    // Advance or clear the phase
    always_ff @(posedge phi_clk or negedge rst_n) begin
      if (!rst_n)
        phi_value <= '0;
      else
        phi_value <= clear[j] ? 32'd0 : phi_next;
    end

    // Take a restarted slot's word
    always_ff @(posedge freq_clk or negedge rst_n) begin
      if (!rst_n)
        freq_value <= '0;
      else
        freq_value <= set_freq[32*j +: 32];
    end

    // Activate or clear the correction
    always_ff @(posedge c_clk or negedge rst_n) begin
      if (!rst_n)
        c_value <= '0;
      else
        c_value <= clear[j] ? 16'd0 : staged_c_value;
    end

    // Stage the delivered update
    always_ff @(posedge staged_clk) begin
      staged_wi_value <= wb_wi;
      staged_wq_value <= wb_wq;
      staged_c_value  <= wb_c;
    end

    // Activate or clear the weight
    always_ff @(posedge w_clk or negedge rst_n) begin
      if (!rst_n) begin
        wi_value <= '0;
        wq_value <= '0;
      end else begin
        wi_value <= weight_clear[j] ? 18'd0 : staged_wi_value;
        wq_value <= weight_clear[j] ? 18'd0 : staged_wq_value;
      end
    end

    // Hand off the block's correlation
    always_ff @(posedge hand_clk or negedge rst_n) begin
      if (!rst_n) begin
        ci_value <= '0;
        cq_value <= '0;
      end else begin
        ci_value <= sat18(40'($signed(acc_next_i) >>> 17));
        cq_value <= sat18(40'($signed(acc_next_q) >>> 17));
      end
    end

    assign phi[j]   = phi_value;
    assign freq[j]  = freq_value;
    assign c[j]     = c_value;
    assign wi[j]    = wi_value;
    assign wq[j]    = wq_value;
    assign ci[j]    = ci_value;
    assign cq[j]    = cq_value;
  end

  assign hand_ci = ci;
  assign hand_cq = cq;

  // Keep the weights of the block for the hand-off
  logic             prev_clk;
  logic [3:0][17:0] prev_wi;
  logic [3:0][17:0] prev_wq;

  spc_clock_gate u_gate_prev (
    .clk     (clk),
    .enable  (commit & block_start),
    .test_en (scan_en),
    .gclk    (prev_clk)
  );

  always_ff @(posedge prev_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_wi <= '0;
      prev_wq <= '0;
    end else begin
      prev_wi <= wi;
      prev_wq <= wq;
    end
  end

  assign used_wi = prev_wi;
  assign used_wq = prev_wq;

  // Slot control
  logic [3:0]      block_ok;
  logic [3:0]      hand_ok;
  logic [3:0][2:0] hand_block_gen;
  logic [3:0]      frame_ok;
  assign frame_ok = next_enable & {4{lane_enable}} & ~restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= '0;
      slot_gen       <= '0;
      lane_on        <= 1'b0;
      drain          <= 4'd15;
      staged_valid   <= '0;
      weight_clear   <= '1;
      block_ok       <= '0;
      hand_ok        <= '0;
      hand_block_gen <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (restart[j])
          slot_gen[j] <= slot_gen[j] + 3'd1;
      end

      if (commit && apply)
        enable <= apply_enable;
      if (commit)
        lane_on <= lane_enable;

      if (lane_on)
        drain <= 4'd15;
      else if (drain != 4'd0)
        drain <= drain - 4'd1;

      for (int j = 0; j < 4; j++) begin
        if (clear[j] || block_start)
          staged_valid[j] <= 1'b0;
        else if (wb_accept && wb_slot == 2'(j))
          staged_valid[j] <= 1'b1;
      end

      if (commit)
        weight_clear <= clear;

      if (commit && block_end) begin
        hand_ok        <= block_ok;
        hand_block_gen <= slot_gen;
        block_ok       <= frame_ok;
      end else if (commit) begin
        block_ok <= block_ok & frame_ok;
      end
    end
  end

  // Advance the phase accumulator
  logic [31:0] phi_now;
  assign phi_now  = phi[slot];
  assign phi_next = phi_now + freq[slot] + {{16{c[slot][15]}}, c[slot]};

  // Request the table word
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;

  // Keep a table write through rst_dsp_n, as the strobe before it does
  always_ff @(posedge clk) begin
    table_we    <= sincos_we;
    table_addr  <= sincos_we ? sincos_addr : phi_now[31:24];
    table_wdata <= sincos_wdata;
  end

  spc_sram_256x32 u_sincos (
    .clk   (clk),
    .en    (1'b1),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // Carry the slot enable to the weight select
  logic [3:0] use_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      use_pipe <= '0;
    else
      use_pipe <= {use_pipe[2:0], enable[slot] & lane_on};
  end

  // Scale the fine phase
  logic [9:0]  u_1;
  logic [9:0]  u_2;
  logic [17:0] u_scaled;

  always_ff @(posedge gclk) begin
    u_1      <= phi_now[23:14];
    u_2      <= u_1;
    u_scaled <= 18'(u_2) * 18'd201;
  end

  // Correct the table word, first stage
  logic signed [15:0] table_sin;
  logic signed [15:0] table_cos;
  logic [25:0]        sin_low;
  logic [25:0]        cos_low;
  logic [15:0]        sin_hold;
  logic [15:0]        cos_hold;
  logic [8:0]         u_high;
  assign table_sin = table_rdata[31:16];
  assign table_cos = table_rdata[15:0];

  always_ff @(posedge gclk) begin
    sin_low  <= table_sin * $signed({1'b0, u_scaled[8:0]});
    cos_low  <= table_cos * $signed({1'b0, u_scaled[8:0]});
    sin_hold <= table_sin;
    cos_hold <= table_cos;
    u_high   <= u_scaled[17:9];
  end

  // Correct the table word, second stage
  // cos - floor(P / 2^23) is formed as floor((cos * 2^23 + 2^23 - 1 - P) / 2^23),
  // so that the whole term is one sum.
  logic signed [40:0] ref_c_sum;
  logic signed [40:0] ref_s_sum;
  logic [15:0]        ref_c;
  logic [15:0]        ref_s;
  assign ref_c_sum = (41'($signed(cos_hold)) <<< 23) + 41'sd8388607
                     - ((41'($signed(sin_hold)) * 41'($signed({1'b0, u_high}))) <<< 9) - 41'($signed(sin_low));
  assign ref_s_sum = (41'($signed(sin_hold)) <<< 23)
                     + ((41'($signed(cos_hold)) * 41'($signed({1'b0, u_high}))) <<< 9) + 41'($signed(cos_low));

  always_ff @(posedge gclk) begin
    ref_c <= sat16(40'(ref_c_sum >>> 23));
    ref_s <= sat16(40'(ref_s_sum >>> 23));
  end

  // Select the active weight, 0 for a disabled slot
  logic [17:0] weight_i;
  logic [17:0] weight_q;

  always_ff @(posedge gclk) begin
    weight_i <= use_pipe[3] ? wi[slot] : 18'd0;
    weight_q <= use_pipe[3] ? wq[slot] : 18'd0;
  end

  // Rotate, first stage
  logic [26:0] rot_i_low;
  logic [26:0] rot_q_low;
  logic [15:0] rot_c;
  logic [15:0] rot_s;
  logic [8:0]  wi_high;
  logic [8:0]  wq_high;

  always_ff @(posedge gclk) begin
    rot_i_low <= $signed(ref_c) * $signed({1'b0, weight_i[8:0]}) - $signed(ref_s) * $signed({1'b0, weight_q[8:0]});
    rot_q_low <= $signed(ref_c) * $signed({1'b0, weight_q[8:0]}) + $signed(ref_s) * $signed({1'b0, weight_i[8:0]});
    rot_c     <= ref_c;
    rot_s     <= ref_s;
    wi_high   <= weight_i[17:9];
    wq_high   <= weight_q[17:9];
  end

  // Rotate, second stage, with the band partner added in
  // Slot j leaves the rotation in phase j+2. The odd slot of each band adds
  // the even slot's estimate before the shift, which is exact because that
  // estimate has no fraction bits.
  logic signed [19:0] e_hold_i;
  logic signed [19:0] e_hold_q;
  logic signed [19:0] partner_i;
  logic signed [19:0] partner_q;
  logic signed [37:0] rot_i_sum;
  logic signed [37:0] rot_q_sum;
  logic signed [19:0] e_i;
  logic signed [19:0] e_q;
  assign partner_i = frame_phase[0] ? e_hold_i : 20'sd0;
  assign partner_q = frame_phase[0] ? e_hold_q : 20'sd0;
  assign rot_i_sum = (((38'($signed(rot_c)) * 38'($signed(wi_high))) - (38'($signed(rot_s)) * 38'($signed(wq_high)))) <<< 9)
                     + 38'($signed(rot_i_low)) + (38'(partner_i) <<< 16);
  assign rot_q_sum = (((38'($signed(rot_c)) * 38'($signed(wq_high))) + (38'($signed(rot_s)) * 38'($signed(wi_high)))) <<< 9)
                     + 38'($signed(rot_q_low)) + (38'(partner_q) <<< 16);
  assign e_i       = 20'(rot_i_sum >>> 16);
  assign e_q       = 20'(rot_q_sum >>> 16);

  // Register the even estimate and the band sums
  logic hold_clk;
  logic l1_clk;
  logic l5_clk;

  spc_clock_gate u_gate_hold (
    .clk     (clk),
    .enable  (~frame_phase[0]),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  spc_clock_gate u_gate_l1 (
    .clk     (clk),
    .enable  (frame_phase == 2'd3),
    .test_en (scan_en),
    .gclk    (l1_clk)
  );

  spc_clock_gate u_gate_l5 (
    .clk     (clk),
    .enable  (frame_phase == 2'd1),
    .test_en (scan_en),
    .gclk    (l5_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      e_hold_i <= '0;
      e_hold_q <= '0;
    end else begin
      e_hold_i <= e_i;
      e_hold_q <= e_q;
    end
  end

  always_ff @(posedge l1_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_l1_i <= '0;
      sum_l1_q <= '0;
    end else begin
      sum_l1_i <= e_i;
      sum_l1_q <= e_q;
    end
  end

  always_ff @(posedge l5_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_l5_i <= '0;
      sum_l5_q <= '0;
    end else begin
      sum_l5_i <= e_i;
      sum_l5_q <= e_q;
    end
  end

  // Delay the reference to the returned residual
  // Each edge of the gated clock reads the entry under the pointer, written six
  // edges earlier, and overwrites it. Only that entry is clocked, which saves
  // the power of shifting all six.
  logic [2:0]       ref_pointer;
  logic [5:0][31:0] ref_entry;
  logic [31:0]      ref_delayed;

  // Step the pointer modulo 6
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      ref_pointer <= '0;
    else
      ref_pointer <= (ref_pointer == 3'd5) ? 3'd0 : ref_pointer + 3'd1;
  end

  // Write the entry under the pointer
  for (genvar k = 0; k < 6; k++) begin : g_ref
    logic        entry_clk;
    logic [31:0] entry_value;

    spc_clock_gate u_gate_entry (
      .clk     (gclk),
      .enable  (ref_pointer == 3'(k)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {ref_c, ref_s};
    end

    assign ref_entry[k] = entry_value;
  end

  // Select the entry under the pointer
  always_comb begin
    ref_delayed = ref_entry[0];
    for (int k = 1; k < 6; k++) begin
      if (ref_pointer == 3'(k))
        ref_delayed = ref_entry[k];
    end
  end

  // Correlate, first stage
  // Slot j meets its band's residual in phase j+3, so L5 is in phases 1 and 2.
  // The residual is 0 in frames without a valid entry, which then add nothing.
  logic               corr_l5;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic [15:0]        corr_c;
  logic [15:0]        corr_s;
  logic [25:0]        corr_i_low;
  logic [25:0]        corr_q_low;
  logic [15:0]        y_i_hold;
  logic [15:0]        y_q_hold;
  logic [7:0]         corr_c_high;
  logic [7:0]         corr_s_high;
  logic               corr_valid;
  assign corr_l5 = (frame_phase == 2'd1) || (frame_phase == 2'd2);
  assign y_i     = corr_l5 ? y_l5_i : y_l1_i;
  assign y_q     = corr_l5 ? y_l5_q : y_l1_q;
  assign corr_c  = ref_delayed[31:16];
  assign corr_s  = ref_delayed[15:0];

  always_ff @(posedge gclk) begin
    corr_i_low  <= y_i * $signed({1'b0, corr_c[7:0]}) + y_q * $signed({1'b0, corr_s[7:0]});
    corr_q_low  <= y_q * $signed({1'b0, corr_c[7:0]}) - y_i * $signed({1'b0, corr_s[7:0]});
    y_i_hold    <= y_i;
    y_q_hold    <= y_q;
    corr_c_high <= corr_c[15:8];
    corr_s_high <= corr_s[15:8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      corr_valid <= 1'b0;
    else
      corr_valid <= corr_l5 ? y_l5_valid : y_l1_valid;
  end

  // Correlate, second stage
  // The pointer steps through the four accumulator entries on every edge of
  // the gated clock, so the entry under it holds the current slot's sum. After
  // a pause of the gated clock the pointer no longer matches the slot, but
  // only within a block that is already invalid, and the next block starts
  // every sum from 0.
  logic [1:0]         acc_pointer;
  logic [3:0][36:0]   acc_i;
  logic [3:0][36:0]   acc_q;
  logic signed [36:0] acc_base_i;
  logic signed [36:0] acc_base_q;
  assign acc_base_i = corr_first ? 37'sd0 : $signed(acc_i[acc_pointer]);
  assign acc_base_q = corr_first ? 37'sd0 : $signed(acc_q[acc_pointer]);
  assign acc_next_i = acc_base_i
                      + (((37'($signed(y_i_hold)) * 37'($signed(corr_c_high))) + (37'($signed(y_q_hold)) * 37'($signed(corr_s_high)))) <<< 8)
                      + 37'($signed(corr_i_low));
  assign acc_next_q = acc_base_q
                      + (((37'($signed(y_q_hold)) * 37'($signed(corr_c_high))) - (37'($signed(y_i_hold)) * 37'($signed(corr_s_high)))) <<< 8)
                      + 37'($signed(corr_q_low));

  // Step the pointer modulo 4
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      acc_pointer <= '0;
    else
      acc_pointer <= acc_pointer + 2'd1;
  end

  // Write the sum back under the pointer
  for (genvar k = 0; k < 4; k++) begin : g_acc
    logic        entry_clk;
    logic [36:0] entry_i;
    logic [36:0] entry_q;

    spc_clock_gate u_gate_entry (
      .clk     (gclk),
      .enable  (acc_pointer == 2'(k)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_i <= acc_next_i;
      entry_q <= acc_next_q;
    end

    assign acc_i[k] = entry_i;
    assign acc_q[k] = entry_q;
  end

  // Track valid entries and hand off
  logic [1:0] band_valid;
  logic       corr_band;
  logic       band_ok;
  assign corr_band = slot[1];
  assign band_ok   = (corr_first | band_valid[corr_band]) & corr_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= '0;
      hand_valid <= '0;
      hand_gen   <= '0;
    end else begin
      if (slot[0])
        band_valid[corr_band] <= band_ok;
      for (int j = 0; j < 4; j++) begin
        if (corr_last && slot == 2'(j)) begin
          hand_valid[j]      <= band_ok & hand_ok[j];
          hand_gen[3*j +: 3] <= hand_block_gen[j];
        end
      end
    end
  end

endmodule
