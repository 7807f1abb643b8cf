// RLS engine

module spc_rls #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                frame_aligned,
  input  logic [1:0]          frame_phase,
  input  logic [3:0]          frame_index,
  input  logic                pll_enable,
  input  logic [4:0]          lambda_shift,
  input  logic [4:0]          pll_shift,
  input  logic [16:0]         rls_energy,
  input  logic [16:0]         rls_p0,
  input  logic [72*LANES-1:0] hand_ci,
  input  logic [72*LANES-1:0] hand_cq,
  input  logic [4*LANES-1:0]  hand_valid,
  input  logic [12*LANES-1:0] hand_gen,
  input  logic [72*LANES-1:0] used_wi,
  input  logic [72*LANES-1:0] used_wq,
  input  logic [4*LANES-1:0]  slot_restart,
  input  logic [4*LANES-1:0]  slot_hold,
  output logic                wb_valid,
  output logic [3:0]          wb_id,
  output logic [2:0]          wb_gen,
  output logic [17:0]         wb_wi,
  output logic [17:0]         wb_wq,
  output logic [15:0]         wb_c,
  output logic                update_pulse
);

  localparam int NS  = 4 * LANES;
  localparam int IDW = $clog2(NS);

  // Stage offsets from the issue
  // Each offset keeps every multiplier to one operation a cycle, both for the
  // 8-cycle issue spacing and for the 5, 5, 6 pattern of three lanes.
  localparam int S_DELIVER = -6;
  localparam int S_ISSUE   = 0;
  localparam int S_RECIP   = 3;
  localparam int S_GAIN    = 12;
  localparam int S_UPDATE  = 15;
  localparam int S_WEIGHT  = 18;
  localparam int S_WRITE   = 22;

  // Position of a corrected correlation in its shift register when it is used
  localparam int K_TAP = (LANES == 2) ? 1 : 2;

  if (LANES < 2 || LANES > 3) begin : g_lanes_check
    $error("spc_rls supports 2 or 3 lanes");
  end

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

  function automatic logic [11:0] sat12(input logic signed [39:0] value);
    if (value > 40'sd2047)
      return 12'h7ff;
    if (value < -40'sd2048)
      return 12'h800;
    return value[11:0];
  endfunction

  // Issue schedule
  function automatic int issue_offset(input int id);
    if (NS <= 8)
      return 8 * id;
    return (64 * id) / NS;
  endfunction

  function automatic logic [IDW:0] issue_at(input logic [5:0] cycle);
    logic [IDW:0] hit;
    hit = '0;
    for (int id = 0; id < NS; id++) begin
      if (cycle == 6'(issue_offset(id)))
        hit = {1'b1, IDW'(id)};
    end
    return hit;
  endfunction

  // One restoring division step
  function automatic logic [23:0] divide_step(input logic [22:0] remainder, input logic [22:0] divisor);
    logic [23:0] twice;
    twice = {remainder, 1'b0};
    if (twice >= {1'b0, divisor})
      return {1'b1, 23'(twice - {1'b0, divisor})};
    return {1'b0, twice[22:0]};
  endfunction

  // Block cycle
  // The hand-off of spur 0 is complete in phase 1 of the third frame of a
  // block, so cycle 0 of the schedule is placed there.
  logic [5:0] block_cycle;
  assign block_cycle = {frame_index, frame_phase} - 6'd9;

  // Stage decode
  logic [IDW:0] at_deliver;
  logic [IDW:0] at_issue;
  logic [IDW:0] at_recip;
  logic [IDW:0] at_gain;
  logic [IDW:0] at_update;
  logic [IDW:0] at_weight;
  logic [IDW:0] at_write;
  assign at_deliver = issue_at(block_cycle - 6'(S_DELIVER));
  assign at_issue   = issue_at(block_cycle - 6'(S_ISSUE));
  assign at_recip   = issue_at(block_cycle - 6'(S_RECIP));
  assign at_gain    = issue_at(block_cycle - 6'(S_GAIN));
  assign at_update  = issue_at(block_cycle - 6'(S_UPDATE));
  assign at_weight  = issue_at(block_cycle - 6'(S_WEIGHT));
  assign at_write   = issue_at(block_cycle - 6'(S_WRITE));

  logic           deliver_hit;
  logic           issue_hit;
  logic           recip_hit;
  logic           gain_hit;
  logic           update_hit;
  logic           weight_hit;
  logic           write_hit;
  logic [IDW-1:0] deliver_id;
  logic [IDW-1:0] issue_id;
  logic [IDW-1:0] recip_id;
  logic [IDW-1:0] gain_id;
  logic [IDW-1:0] update_id;
  logic [IDW-1:0] weight_id;
  logic [IDW-1:0] write_id;
  assign deliver_hit = frame_aligned & at_deliver[IDW];
  assign issue_hit   = frame_aligned & at_issue[IDW];
  assign recip_hit   = frame_aligned & at_recip[IDW];
  assign gain_hit    = frame_aligned & at_gain[IDW];
  assign update_hit  = frame_aligned & at_update[IDW];
  assign weight_hit  = frame_aligned & at_weight[IDW];
  assign write_hit   = frame_aligned & at_write[IDW];
  assign deliver_id  = at_deliver[IDW-1:0];
  assign issue_id    = at_issue[IDW-1:0];
  assign recip_id    = at_recip[IDW-1:0];
  assign gain_id     = at_gain[IDW-1:0];
  assign update_id   = at_update[IDW-1:0];
  assign weight_id   = at_weight[IDW-1:0];
  assign write_id    = at_write[IDW-1:0];

  // Hand-off buses
  logic [NS-1:0][17:0] ci;
  logic [NS-1:0][17:0] cq;
  logic [NS-1:0][2:0]  gen_in;
  logic [NS-1:0][17:0] w_used_i;
  logic [NS-1:0][17:0] w_used_q;
  assign ci       = hand_ci;
  assign cq       = hand_cq;
  assign gen_in   = hand_gen;
  assign w_used_i = used_wi;
  assign w_used_q = used_wq;

  // Updates in flight
  logic [NS-1:0]      flight_valid;
  logic [NS-1:0][2:0] flight_gen;
  logic [NS-1:0][2:0] gen;
  logic [NS-1:0]      undelivered;
  logic [NS-1:0]      slot_ok;

  always_comb begin
    for (int n = 0; n < NS; n++)
      slot_ok[n] = flight_valid[n] & (flight_gen[n] == gen[n]) & ~slot_restart[n] & ~slot_hold[n];
  end

  // Gated update pipeline
  logic busy;
  logic gclk;
  assign busy = (|flight_valid) | (issue_hit & hand_valid[issue_id]);

  spc_clock_gate u_gate (
    .clk     (clk),
    .enable  (busy),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Slot state
  logic [NS-1:0][16:0] p;
  logic [NS-1:0][17:0] w_e_i;
  logic [NS-1:0][17:0] w_e_q;
  logic [NS-1:0][15:0] c_e;

  // Shared state reads
  // The stages that share a read never fall in the same cycle, in either
  // schedule.
  logic [IDW-1:0] p_read_id;
  logic [IDW-1:0] w_read_id;
  logic [IDW-1:0] c_read_id;
  logic [16:0]    p_read;
  logic [17:0]    w_read_i;
  logic [17:0]    w_read_q;
  logic [15:0]    c_read;
  assign p_read_id = gain_hit ? gain_id : issue_id;
  assign w_read_id = weight_hit ? weight_id : issue_id;
  assign c_read_id = write_hit ? write_id : deliver_id;
  assign p_read    = p[p_read_id];
  assign w_read_i  = w_e_i[w_read_id];
  assign w_read_q  = w_e_q[w_read_id];
  assign c_read    = c_e[c_read_id];

  // Step 6, pending weight change
  logic [17:0] v_i;
  logic [17:0] v_q;
  assign v_i = sat18(40'($signed(w_read_i)) - 40'($signed(w_used_i[issue_id])));
  assign v_q = sat18(40'($signed(w_read_q)) - 40'($signed(w_used_q[issue_id])));

  // Multipliers
  // The first stage forms the product with the low nine bits of b, the second
  // adds the high part into the same sum.
  logic [2:0][17:0] mul_a;
  logic [2:0][17:0] mul_b;
  logic [2:0][17:0] mul_a_hold;
  logic [2:0][8:0]  mul_b_high;
  logic [2:0][27:0] mul_lo;
  logic [2:0][35:0] mul_res;

  // Step 2, denominator
  logic [22:0] d;
  logic [23:0] first_step;
  assign d          = 23'(mul_res[0][33:12]) + 23'd262144;
  assign first_step = divide_step(23'd262144, d);

  // Step 7, corrected correlation
  logic [17:0] k_new_i;
  logic [17:0] k_new_q;
  assign k_new_i = sat18(40'($signed(ci[recip_id])) - 40'($signed(mul_res[1]) >>> 16));
  assign k_new_q = sat18(40'($signed(cq[recip_id])) - 40'($signed(mul_res[2]) >>> 16));

  // Step 3, two alternating reciprocal units
  // A unit needs nine cycles and serves every other issue, so issues may come
  // as close as five cycles apart.
  logic [16:0] r;

  for (genvar u = 0; u < 2; u++) begin : g_recip
    logic        load;
    logic        divisor_clk;
    logic [22:0] divisor;
    logic [22:0] remainder;
    logic [16:0] quotient;
    logic [23:0] step_a;
    logic [23:0] step_b;

    assign load   = recip_hit & (recip_id[0] == 1'(u));
    assign step_a = divide_step(remainder, divisor);
    assign step_b = divide_step(step_a[22:0], divisor);

    spc_clock_gate u_gate_divisor (
      .clk     (clk),
      .enable  (load),
      .test_en (scan_en),
      .gclk    (divisor_clk)
    );

    always_ff @(posedge divisor_clk) begin
      divisor <= d;
    end

    always_ff @(posedge gclk) begin
      if (load) begin
        remainder <= first_step[22:0];
        quotient  <= {16'd0, first_step[23]};
      end else begin
        remainder <= step_b[22:0];
        quotient  <= {quotient[14:0], step_a[23], step_b[23]};
      end
    end
  end

  assign r = gain_id[0] ? g_recip[1].quotient : g_recip[0].quotient;

  // Step 4 and 5, gain and covariance
  logic [16:0] g;
  logic [17:0] g_sum;
  logic [16:0] p_new;
  assign g     = mul_res[2][33:17];
  assign g_sum = {1'b0, g} + 18'(g >> lambda_shift);
  assign p_new = g_sum[17] ? 17'h1ffff : g_sum[16:0];

  // Step 8 and 9, weight update
  logic [20:0] dw_i;
  logic [20:0] dw_q;
  logic [17:0] w_new_i;
  logic [17:0] w_new_q;
  assign dw_i    = mul_res[0][34:14];
  assign dw_q    = mul_res[1][34:14];
  assign w_new_i = sat18(40'($signed(w_read_i)) + 40'($signed(dw_i)));
  assign w_new_q = sat18(40'($signed(w_read_q)) + 40'($signed(dw_q)));

  // Step 10 and 11, frequency correction
  // The 21-bit weight change is split as 8*high + low, so that the error
  // products fit the 18x18 multipliers.
  logic [22:0]        err_low;
  logic [39:0]        err;
  logic signed [46:0] err_shifted;
  logic [12:0]        err_twice;
  logic [13:0]        err_round;
  logic [11:0]        err_step;
  logic [15:0]        c_new;

  // Scale by 2^6 and round half up, so that noise adds no drift
  // The shift stops one place short, and the rounding bit is added after the
  // saturation to 13 bits, which keeps the adder narrow.
  assign err_shifted = $signed({err, 7'd0}) >>> pll_shift;
  assign err_twice   = (err_shifted > 47'sd4095) ? 13'h0fff : (err_shifted < -47'sd4096) ? 13'h1000 : err_shifted[12:0];
  assign err_round   = 14'($signed(err_twice)) + 14'd1;
  assign err_step    = sat12(40'($signed(err_round[13:1])));
  assign c_new       = pll_enable ? sat16(40'($signed(c_read)) + 40'($signed(err_step))) : c_read;

  // Select the multiplier operands
  logic [2:0][17:0] k_i;
  logic [2:0][17:0] k_q;

  always_ff @(posedge gclk) begin
    if (update_hit) begin
      mul_a[0] <= {1'b0, g};
      mul_b[0] <= k_i[K_TAP];
      mul_a[1] <= {1'b0, g};
      mul_b[1] <= k_q[K_TAP];
    end else if (weight_hit) begin
      mul_a[0] <= dw_q[20:3];
      mul_b[0] <= w_read_i;
      mul_a[1] <= dw_i[20:3];
      mul_b[1] <= w_read_q;
    end else begin
      mul_a[0] <= {1'b0, p_read};
      mul_b[0] <= {1'b0, rls_energy};
      mul_a[1] <= {1'b0, rls_energy};
      mul_b[1] <= v_i;
    end

    if (gain_hit) begin
      mul_a[2] <= {1'b0, p_read};
      mul_b[2] <= {1'b0, r};
    end else begin
      mul_a[2] <= {1'b0, rls_energy};
      mul_b[2] <= v_q;
    end
  end

  // Multiply in two stages
  always_ff @(posedge gclk) begin
    for (int n = 0; n < 3; n++) begin
      mul_lo[n]     <= $signed(mul_a[n]) * $signed({1'b0, mul_b[n][8:0]});
      mul_a_hold[n] <= mul_a[n];
      mul_b_high[n] <= mul_b[n][17:9];
      mul_res[n]    <= ((36'($signed(mul_a_hold[n])) * 36'($signed(mul_b_high[n]))) <<< 9) + 36'($signed(mul_lo[n]));
    end
  end

  // Keep the corrected correlation
  // A value waits twelve cycles, over which one more issue follows with two
  // lanes and two more with three, so it is read from a fixed position.
  logic k_clk;

  spc_clock_gate u_gate_k (
    .clk     (clk),
    .enable  (recip_hit),
    .test_en (scan_en),
    .gclk    (k_clk)
  );

  always_ff @(posedge k_clk) begin
    k_i <= {k_i[1:0], k_new_i};
    k_q <= {k_q[1:0], k_new_q};
  end

  // Form the phase error
  // The high products leave the multipliers three cycles after the weight
  // stage, one cycle before the write.
  logic err_low_clk;

  spc_clock_gate u_gate_err_low (
    .clk     (clk),
    .enable  (weight_hit),
    .test_en (scan_en),
    .gclk    (err_low_clk)
  );

  always_ff @(posedge err_low_clk) begin
    err_low <= $signed({1'b0, dw_q[2:0]}) * $signed(w_read_i) - $signed({1'b0, dw_i[2:0]}) * $signed(w_read_q);
  end

  always_ff @(posedge gclk) begin
    err <= ((40'($signed(mul_res[0])) - 40'($signed(mul_res[1]))) <<< 3) + 40'($signed(err_low));
  end

  // Write the slot state
  // Each field has its own clock gate and is written at its own stage. A
  // restart wins over a write-back in the same cycle.
  for (genvar n = 0; n < NS; n++) begin : g_slot
    logic        p_load;
    logic        w_load;
    logic        c_load;
    logic        p_clk;
    logic        w_clk;
    logic        c_clk;
    logic [16:0] p_value;
    logic [17:0] w_i_value;
    logic [17:0] w_q_value;
    logic [15:0] c_value;

    assign p_load = slot_restart[n] | (update_hit & (update_id == IDW'(n)) & slot_ok[n]);
    assign w_load = slot_restart[n] | (weight_hit & (weight_id == IDW'(n)) & slot_ok[n]);
    assign c_load = slot_restart[n] | (write_hit & (write_id == IDW'(n)) & slot_ok[n]);

    spc_clock_gate u_gate_p (
      .clk     (clk),
      .enable  (p_load),
      .test_en (scan_en),
      .gclk    (p_clk)
    );

    spc_clock_gate u_gate_w (
      .clk     (clk),
      .enable  (w_load),
      .test_en (scan_en),
      .gclk    (w_clk)
    );

    spc_clock_gate u_gate_c (
      .clk     (clk),
      .enable  (c_load),
      .test_en (scan_en),
      .gclk    (c_clk)
    );

    always_ff @(posedge p_clk or negedge rst_n) begin
      if (!rst_n)
        p_value <= '0;
      else
        p_value <= slot_restart[n] ? rls_p0 : p_new;
    end

    always_ff @(posedge w_clk or negedge rst_n) begin
      if (!rst_n) begin
        w_i_value <= '0;
        w_q_value <= '0;
      end else begin
        w_i_value <= slot_restart[n] ? 18'd0 : w_new_i;
        w_q_value <= slot_restart[n] ? 18'd0 : w_new_q;
      end
    end

    always_ff @(posedge c_clk or negedge rst_n) begin
      if (!rst_n)
        c_value <= '0;
      else
        c_value <= slot_restart[n] ? 16'd0 : c_new;
    end

    assign p[n]     = p_value;
    assign w_e_i[n] = w_i_value;
    assign w_e_q[n] = w_q_value;
    assign c_e[n]   = c_value;
  end

  // Track updates and results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen          <= '0;
      flight_valid <= '0;
      flight_gen   <= '0;
      undelivered  <= '0;
    end else begin
      for (int n = 0; n < NS; n++) begin
        if (issue_hit && issue_id == IDW'(n)) begin
          flight_valid[n] <= hand_valid[n];
          flight_gen[n]   <= gen_in[n];
        end

        if (write_hit && write_id == IDW'(n)) begin
          flight_valid[n] <= 1'b0;
          if (slot_ok[n])
            undelivered[n] <= 1'b1;
        end

        if (deliver_hit && deliver_id == IDW'(n))
          undelivered[n] <= 1'b0;

        if (slot_restart[n] || slot_hold[n])
          undelivered[n] <= 1'b0;

        if (slot_restart[n])
          gen[n] <= gen[n] + 3'd1;
      end
    end
  end

  // Deliver each result to its lane in the following block
  // The lane stages it for the block boundary after that, two boundaries
  // after the hand-off.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid     <= 1'b0;
      update_pulse <= 1'b0;
    end else begin
      wb_valid     <= deliver_hit & undelivered[deliver_id] & ~slot_restart[deliver_id] & ~slot_hold[deliver_id];
      update_pulse <= issue_hit & hand_valid[issue_id];
    end
  end

  always_ff @(posedge clk) begin
    wb_id  <= 4'(deliver_id);
    wb_gen <= gen[deliver_id];
    wb_wi  <= w_e_i[deliver_id];
    wb_wq  <= w_e_q[deliver_id];
    wb_c   <= c_read;
  end

  // Check the schedule for double claims
  // A resource's claims add up the spurs at each stage that uses it, so two
  // spurs at one stage count as well as two stages in one cycle. The checks
  // read only the schedule, so a fault shows within a block of alignment.
  function automatic int spurs_at(input int offset);
    int count;
    count = 0;
    for (int id = 0; id < NS; id++) begin
      if (block_cycle - 6'(offset) == 6'(issue_offset(id)))
        count++;
    end
    return count;
  endfunction

  // Hold a unit from its load to the cycle before the gain reads it, since the
  // next load may fall in the cycle of the read
  function automatic int recip_holders(input int unit);
    int count;
    count = 0;
    for (int id = 0; id < NS; id++) begin
      if (id % 2 == unit && 6'(block_cycle - 6'(S_RECIP) - 6'(issue_offset(id))) < 6'(S_GAIN - S_RECIP))
        count++;
    end
    return count;
  endfunction

  always @(posedge clk) begin
    if (rst_n && frame_aligned) begin
      assert (spurs_at(S_ISSUE) + spurs_at(S_UPDATE) + spurs_at(S_WEIGHT) <= 1)
        else $error("RLS schedule conflict: multipliers 0 and 1 claimed twice at block cycle %0d", block_cycle);
      assert (spurs_at(S_ISSUE) + spurs_at(S_GAIN) <= 1)
        else $error("RLS schedule conflict: multiplier 2 and the p read claimed twice at block cycle %0d", block_cycle);
      assert (spurs_at(S_ISSUE) + spurs_at(S_WEIGHT) <= 1)
        else $error("RLS schedule conflict: w read claimed twice at block cycle %0d", block_cycle);
      assert (spurs_at(S_DELIVER) + spurs_at(S_WRITE) <= 1)
        else $error("RLS schedule conflict: c read claimed twice at block cycle %0d", block_cycle);
      assert (spurs_at(S_UPDATE) <= 1 && spurs_at(S_WEIGHT) <= 1 && spurs_at(S_WRITE) <= 1)
        else $error("RLS schedule conflict: a field write claimed twice at block cycle %0d", block_cycle);
      assert (recip_holders(0) <= 1 && recip_holders(1) <= 1)
        else $error("RLS schedule conflict: a reciprocal unit claimed twice at block cycle %0d", block_cycle);
    end
  end

endmodule
