// Pauridia-SPC top level

// Top cell and lane count of each product
// The three-lane derivative's design description defines SPC_THREE_LANES. Each
// header names its module in full, because the sign-off's mutant check finds
// the top by its name in the source.
`ifdef SPC_THREE_LANES
`define SPC_TOP pauridia_spc3
`define SPC_LANES 3
module pauridia_spc3 #(
  parameter int LANES = 3
) (
`else
`define SPC_TOP pauridia_spc
`define SPC_LANES 2
module pauridia_spc #(
  parameter int LANES = 2
) (
`endif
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int NS = 4 * LANES;

  if (LANES < 2 || LANES > 3) begin : g_lanes_check
    $error("pauridia_spc is built with 2 or 3 lanes");
  end

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Reset of the clk_dsp domain
  logic rst_n;

  spc_reset_sync u_rst_dsp (
    .clk       (clk_dsp),
    .rst_n     (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // Configuration and status
  logic [LANES-1:0] lane_enable;
  logic             pll_enable;
  logic [4:0]       lambda_shift;
  logic [4:0]       pll_shift;
  logic [16:0]      rls_energy;
  logic [16:0]      rls_p0;
  logic [159:0]     src_freq;
  logic [31:0]      src_order_min;
  logic [31:0]      src_order_max;
  logic [3:0]       src_enable;
  logic [3:0]       src_freq_written;
  logic [39:0]      l1_center;
  logic [31:0]      l1_half_bw;
  logic [39:0]      l5_center;
  logic [31:0]      l5_half_bw;
  logic             commit_req;
  logic             commit_ready;
  logic             sincos_we;
  logic [7:0]       sincos_addr;
  logic [31:0]      sincos_wdata;
  logic             cand_rd_req;
  logic [7:0]       cand_rd_addr;
  logic             cand_rd_valid;
  logic [63:0]      cand_rd_data;
  logic             capt_rd_req;
  logic [7:0]       capt_rd_addr;
  logic             capt_rd_valid;
  logic [31:0]      capt_rd_data;
  logic             capt_start;
  logic             capt_band;
  logic             capt_on_apply;
  logic             capt_busy;
  logic             capt_done_set;
  logic             slot_error_set;
  logic             retune_dropped_set;
  logic             retune_merged_set;
  logic             update_pulse;
  logic             pass_busy;
  logic [1:0]       sets_pending;
  logic [8:0]       cand_count;
  logic [159:0]     work_freq;
  logic [32*NS-1:0] slot_info;
  logic [32*NS-1:0] slot_freq;

  // Frame timing and west port
  logic        frame_aligned;
  logic [1:0]  frame_phase;
  logic [7:0]  frame_index;
  logic        l1_valid;
  logic [11:0] l1_i;
  logic [11:0] l1_q;
  logic        l5_valid;
  logic [11:0] l5_i;
  logic [11:0] l5_q;

  spc_frame u_frame (
    .clk            (clk_dsp),
    .rst_n          (rst_n),
    .l1_in_valid    (l1_in_valid),
    .l1_in_i        (l1_in_i),
    .l1_in_q        (l1_in_q),
    .l5_in_valid    (l5_in_valid),
    .l5_in_i        (l5_in_i),
    .l5_in_q        (l5_in_q),
    .frame_aligned  (frame_aligned),
    .frame_phase    (frame_phase),
    .frame_index    (frame_index),
    .slot_error_set (slot_error_set),
    .l1_valid       (l1_valid),
    .l1_i           (l1_i),
    .l1_q           (l1_q),
    .l5_valid       (l5_valid),
    .l5_i           (l5_i),
    .l5_q           (l5_q)
  );

  // Look-ahead lines
  // L1 is read two frames ahead for its marks and carries the entry on for
  // four frames. L5 is read just before its own rewrite.
  logic        mark_valid;
  logic        mark_set;
  logic        mark_hit;
  logic        mark_hit_set;
  logic        filled_l1;
  logic        filled_l5;
  logic        l1_x_valid;
  logic        l1_x_mark;
  logic [11:0] l1_x_i;
  logic [11:0] l1_x_q;
  logic        l5_x_valid;
  logic [11:0] l5_x_i;
  logic [11:0] l5_x_q;

  spc_lookahead #(
    .READ_PHASE  (0),
    .WRITE_PHASE (1),
    .READ_AHEAD  (2),
    .TRANSPORT   (4)
  ) u_la_l1 (
    .clk           (clk_dsp),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_aligned (frame_aligned),
    .frame_phase   (frame_phase),
    .frame_index   (frame_index),
    .in_valid      (l1_valid),
    .in_i          (l1_i),
    .in_q          (l1_q),
    .mark_valid    (mark_valid),
    .mark_set      (mark_set),
    .x_valid       (l1_x_valid),
    .x_mark        (l1_x_mark),
    .x_i           (l1_x_i),
    .x_q           (l1_x_q),
    .mark_hit      (mark_hit),
    .mark_hit_set  (mark_hit_set),
    .filled        (filled_l1)
  );

  // The L5 ring's marks are written but only the L1 ring's are read
  /* verilator lint_off PINCONNECTEMPTY */
  spc_lookahead #(
    .READ_PHASE  (2),
    .WRITE_PHASE (3),
    .READ_AHEAD  (-1),
    .TRANSPORT   (0)
  ) u_la_l5 (
    .clk           (clk_dsp),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_aligned (frame_aligned),
    .frame_phase   (frame_phase),
    .frame_index   (frame_index),
    .in_valid      (l5_valid),
    .in_i          (l5_i),
    .in_q          (l5_q),
    .mark_valid    (mark_valid),
    .mark_set      (mark_set),
    .x_valid       (l5_x_valid),
    .x_mark        (),
    .x_i           (l5_x_i),
    .x_q           (l5_x_q),
    .mark_hit      (),
    .mark_hit_set  (),
    .filled        (filled_l5)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Harmonic predictor
  logic             set_apply;
  logic [NS-1:0]    set_enable;
  logic [NS-1:0]    set_restart;
  logic [32*NS-1:0] set_freq;

  spc_predictor #(
    .LANES (LANES)
  ) u_pred (
    .clk                (clk_dsp),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .retune_valid       (retune_valid),
    .retune_data        (retune_data),
    .src_freq           (src_freq),
    .src_order_min      (src_order_min),
    .src_order_max      (src_order_max),
    .src_enable         (src_enable),
    .l1_center          (l1_center),
    .l1_half_bw         (l1_half_bw),
    .l5_center          (l5_center),
    .l5_half_bw         (l5_half_bw),
    .src_freq_written   (src_freq_written),
    .commit_req         (commit_req),
    .commit_ready       (commit_ready),
    .frame_aligned      (frame_aligned),
    .frame_phase        (frame_phase),
    .mark_valid         (mark_valid),
    .mark_set           (mark_set),
    .mark_hit           (mark_hit),
    .mark_hit_set       (mark_hit_set),
    .set_apply          (set_apply),
    .set_enable         (set_enable),
    .set_restart        (set_restart),
    .set_freq           (set_freq),
    .cand_rd_req        (cand_rd_req),
    .cand_rd_addr       (cand_rd_addr),
    .cand_rd_valid      (cand_rd_valid),
    .cand_rd_data       (cand_rd_data),
    .pass_busy          (pass_busy),
    .sets_pending       (sets_pending),
    .cand_count         (cand_count),
    .retune_dropped_set (retune_dropped_set),
    .retune_merged_set  (retune_merged_set),
    .work_freq          (work_freq),
    .slot_info          (slot_info),
    .slot_freq          (slot_freq)
  );

  // Reconstruction lanes
  logic [20*LANES-1:0] sum_l1_i;
  logic [20*LANES-1:0] sum_l1_q;
  logic [20*LANES-1:0] sum_l5_i;
  logic [20*LANES-1:0] sum_l5_q;
  logic [72*LANES-1:0] hand_ci;
  logic [72*LANES-1:0] hand_cq;
  logic [4*LANES-1:0]  hand_valid;
  logic [12*LANES-1:0] hand_gen;
  logic [72*LANES-1:0] used_wi;
  logic [72*LANES-1:0] used_wq;
  logic [4*LANES-1:0]  slot_restart;
  logic [LANES-1:0]    lane_hold;
  logic [4*LANES-1:0]  slot_hold;
  logic                y_l1_valid;
  logic [15:0]         y_l1_i;
  logic [15:0]         y_l1_q;
  logic                y_l5_valid;
  logic [15:0]         y_l5_i;
  logic [15:0]         y_l5_q;
  logic                wb_valid;
  logic [3:0]          wb_id;
  logic [2:0]          wb_gen;
  logic [17:0]         wb_wi;
  logic [17:0]         wb_wq;
  logic [15:0]         wb_c;

  spc_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk           (clk_dsp),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_aligned (frame_aligned),
    .frame_phase   (frame_phase),
    .frame_index   (frame_index[3:0]),
    .lane_enable   (lane_enable[0]),
    .set_apply     (set_apply),
    .set_enable    (set_enable[3:0]),
    .set_restart   (set_restart[3:0]),
    .set_freq      (set_freq[127:0]),
    .sincos_we     (sincos_we),
    .sincos_addr   (sincos_addr),
    .sincos_wdata  (sincos_wdata),
    .y_l1_valid    (y_l1_valid),
    .y_l1_i        (y_l1_i),
    .y_l1_q        (y_l1_q),
    .y_l5_valid    (y_l5_valid),
    .y_l5_i        (y_l5_i),
    .y_l5_q        (y_l5_q),
    .wb_valid      (wb_valid),
    .wb_id         (wb_id),
    .wb_gen        (wb_gen),
    .wb_wi         (wb_wi),
    .wb_wq         (wb_wq),
    .wb_c          (wb_c),
    .sum_l1_i      (sum_l1_i[19:0]),
    .sum_l1_q      (sum_l1_q[19:0]),
    .sum_l5_i      (sum_l5_i[19:0]),
    .sum_l5_q      (sum_l5_q[19:0]),
    .hand_ci       (hand_ci[71:0]),
    .hand_cq       (hand_cq[71:0]),
    .hand_valid    (hand_valid[3:0]),
    .hand_gen      (hand_gen[11:0]),
    .used_wi       (used_wi[71:0]),
    .used_wq       (used_wq[71:0]),
    .slot_restart  (slot_restart[3:0]),
    .slot_hold     (lane_hold[0])
  );

  spc_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk           (clk_dsp),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_aligned (frame_aligned),
    .frame_phase   (frame_phase),
    .frame_index   (frame_index[3:0]),
    .lane_enable   (lane_enable[1]),
    .set_apply     (set_apply),
    .set_enable    (set_enable[7:4]),
    .set_restart   (set_restart[7:4]),
    .set_freq      (set_freq[255:128]),
    .sincos_we     (sincos_we),
    .sincos_addr   (sincos_addr),
    .sincos_wdata  (sincos_wdata),
    .y_l1_valid    (y_l1_valid),
    .y_l1_i        (y_l1_i),
    .y_l1_q        (y_l1_q),
    .y_l5_valid    (y_l5_valid),
    .y_l5_i        (y_l5_i),
    .y_l5_q        (y_l5_q),
    .wb_valid      (wb_valid),
    .wb_id         (wb_id),
    .wb_gen        (wb_gen),
    .wb_wi         (wb_wi),
    .wb_wq         (wb_wq),
    .wb_c          (wb_c),
    .sum_l1_i      (sum_l1_i[39:20]),
    .sum_l1_q      (sum_l1_q[39:20]),
    .sum_l5_i      (sum_l5_i[39:20]),
    .sum_l5_q      (sum_l5_q[39:20]),
    .hand_ci       (hand_ci[143:72]),
    .hand_cq       (hand_cq[143:72]),
    .hand_valid    (hand_valid[7:4]),
    .hand_gen      (hand_gen[23:12]),
    .used_wi       (used_wi[143:72]),
    .used_wq       (used_wq[143:72]),
    .slot_restart  (slot_restart[7:4]),
    .slot_hold     (lane_hold[1])
  );

  if (LANES > 2) begin : g_lane2
    spc_lane #(
      .LANE (2)
    ) u_lane2 (
      .clk           (clk_dsp),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .frame_aligned (frame_aligned),
      .frame_phase   (frame_phase),
      .frame_index   (frame_index[3:0]),
      .lane_enable   (lane_enable[2]),
      .set_apply     (set_apply),
      .set_enable    (set_enable[11:8]),
      .set_restart   (set_restart[11:8]),
      .set_freq      (set_freq[383:256]),
      .sincos_we     (sincos_we),
      .sincos_addr   (sincos_addr),
      .sincos_wdata  (sincos_wdata),
      .y_l1_valid    (y_l1_valid),
      .y_l1_i        (y_l1_i),
      .y_l1_q        (y_l1_q),
      .y_l5_valid    (y_l5_valid),
      .y_l5_i        (y_l5_i),
      .y_l5_q        (y_l5_q),
      .wb_valid      (wb_valid),
      .wb_id         (wb_id),
      .wb_gen        (wb_gen),
      .wb_wi         (wb_wi),
      .wb_wq         (wb_wq),
      .wb_c          (wb_c),
      .sum_l1_i      (sum_l1_i[59:40]),
      .sum_l1_q      (sum_l1_q[59:40]),
      .sum_l5_i      (sum_l5_i[59:40]),
      .sum_l5_q      (sum_l5_q[59:40]),
      .hand_ci       (hand_ci[215:144]),
      .hand_cq       (hand_cq[215:144]),
      .hand_valid    (hand_valid[11:8]),
      .hand_gen      (hand_gen[35:24]),
      .used_wi       (used_wi[215:144]),
      .used_wq       (used_wq[215:144]),
      .slot_restart  (slot_restart[11:8]),
      .slot_hold     (lane_hold[2])
    );
  end

  // Spread each lane's hold over its slots
  always_comb begin
    for (int id = 0; id < NS; id++)
      slot_hold[id] = lane_hold[id / 4];
  end

  // RLS engine
  spc_rls #(
    .LANES (LANES)
  ) u_rls (
    .clk           (clk_dsp),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_aligned (frame_aligned),
    .frame_phase   (frame_phase),
    .frame_index   (frame_index[3:0]),
    .pll_enable    (pll_enable),
    .lambda_shift  (lambda_shift),
    .pll_shift     (pll_shift),
    .rls_energy    (rls_energy),
    .rls_p0        (rls_p0),
    .hand_ci       (hand_ci),
    .hand_cq       (hand_cq),
    .hand_valid    (hand_valid),
    .hand_gen      (hand_gen),
    .used_wi       (used_wi),
    .used_wq       (used_wq),
    .slot_restart  (slot_restart),
    .slot_hold     (slot_hold),
    .wb_valid      (wb_valid),
    .wb_id         (wb_id),
    .wb_gen        (wb_gen),
    .wb_wi         (wb_wi),
    .wb_wq         (wb_wq),
    .wb_c          (wb_c),
    .update_pulse  (update_pulse)
  );

  // Cancellation and east port
  logic out_mark;

  spc_cancel #(
    .LANES (LANES)
  ) u_cancel (
    .clk           (clk_dsp),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_aligned (frame_aligned),
    .frame_phase   (frame_phase),
    .l1_x_valid    (l1_x_valid),
    .l1_x_mark     (l1_x_mark),
    .l1_x_i        (l1_x_i),
    .l1_x_q        (l1_x_q),
    .l5_x_valid    (l5_x_valid),
    .l5_x_i        (l5_x_i),
    .l5_x_q        (l5_x_q),
    .sum_l1_i      (sum_l1_i),
    .sum_l1_q      (sum_l1_q),
    .sum_l5_i      (sum_l5_i),
    .sum_l5_q      (sum_l5_q),
    .l1_out_valid  (l1_out_valid),
    .l1_out_i      (l1_out_i),
    .l1_out_q      (l1_out_q),
    .l5_out_valid  (l5_out_valid),
    .l5_out_i      (l5_out_i),
    .l5_out_q      (l5_out_q),
    .out_mark      (out_mark),
    .y_l1_valid    (y_l1_valid),
    .y_l1_i        (y_l1_i),
    .y_l1_q        (y_l1_q),
    .y_l5_valid    (y_l5_valid),
    .y_l5_i        (y_l5_i),
    .y_l5_q        (y_l5_q)
  );

  // Capture buffer
  spc_capture u_capt (
    .clk           (clk_dsp),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .capt_start    (capt_start),
    .capt_band     (capt_band),
    .capt_on_apply (capt_on_apply),
    .res_l1_valid  (l1_out_valid),
    .res_l1_i      (l1_out_i),
    .res_l1_q      (l1_out_q),
    .res_l5_valid  (l5_out_valid),
    .res_l5_i      (l5_out_i),
    .res_l5_q      (l5_out_q),
    .out_mark      (out_mark),
    .capt_rd_req   (capt_rd_req),
    .capt_rd_addr  (capt_rd_addr),
    .capt_rd_valid (capt_rd_valid),
    .capt_rd_data  (capt_rd_data),
    .capt_busy     (capt_busy),
    .capt_done_set (capt_done_set)
  );

  // APB interface
  spc_apb #(
    .LANES (LANES)
  ) u_apb (
    .pclk               (pclk),
    .presetn            (presetn),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk_dsp            (clk_dsp),
    .rst_dsp_n          (rst_dsp_n),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .lane_enable        (lane_enable),
    .pll_enable         (pll_enable),
    .lambda_shift       (lambda_shift),
    .pll_shift          (pll_shift),
    .rls_energy         (rls_energy),
    .rls_p0             (rls_p0),
    .src_freq           (src_freq),
    .src_order_min      (src_order_min),
    .src_order_max      (src_order_max),
    .src_enable         (src_enable),
    .src_freq_written   (src_freq_written),
    .l1_center          (l1_center),
    .l1_half_bw         (l1_half_bw),
    .l5_center          (l5_center),
    .l5_half_bw         (l5_half_bw),
    .commit_req         (commit_req),
    .sincos_we          (sincos_we),
    .sincos_addr        (sincos_addr),
    .sincos_wdata       (sincos_wdata),
    .cand_rd_req        (cand_rd_req),
    .cand_rd_addr       (cand_rd_addr),
    .capt_rd_req        (capt_rd_req),
    .capt_rd_addr       (capt_rd_addr),
    .capt_start         (capt_start),
    .capt_band          (capt_band),
    .capt_on_apply      (capt_on_apply),
    .commit_ready       (commit_ready),
    .cand_rd_valid      (cand_rd_valid),
    .cand_rd_data       (cand_rd_data),
    .capt_rd_valid      (capt_rd_valid),
    .capt_rd_data       (capt_rd_data),
    .slot_error_set     (slot_error_set),
    .retune_dropped_set (retune_dropped_set),
    .retune_merged_set  (retune_merged_set),
    .capt_done_set      (capt_done_set),
    .update_pulse       (update_pulse),
    .frame_aligned      (frame_aligned),
    .filled_l1          (filled_l1),
    .filled_l5          (filled_l5),
    .pass_busy          (pass_busy),
    .sets_pending       (sets_pending),
    .capt_busy          (capt_busy),
    .cand_count         (cand_count),
    .work_freq          (work_freq),
    .slot_info          (slot_info),
    .slot_freq          (slot_freq)
  );

endmodule
