// ----------------------------------------------------------------------------
// rate_unit.sv
// Noise levels, water-filling and sum rate
// ----------------------------------------------------------------------------

module rate_unit (
  input  logic               clk,
  input  logic               rst,

  input  logic [31:0]        cfg_sigma2,
  input  logic [31:0]        cfg_budget,
  input  logic [4:0]         cfg_sh,
  input  logic               clear,

  input  logic               na_we,
  input  logic [3:0]         na_idx,
  input  logic signed [15:0] na_diag,
  input  logic signed [7:0]  na_ea,
  input  logic [4:0]         na_e,
  input  logic [4:0]         na_user,

  input  logic               cand_valid,
  output logic               cand_ready,
  input  logic [4:0]         cand_k,
  input  logic [4:0]         cand_e,
  input  logic [15:0]        cand_rm,
  input  logic [4:0]         cand_er,
  input  logic [2:0]         cand_lane,
  input  logic [4:0]         cand_s,

  output logic               v_req,
  output logic [2:0]         v_lane,
  output logic [3:0]         v_idx,
  input  logic [31:0]        v_data,
  output logic               v_busy,

  output logic               res_valid,
  output logic [4:0]         res_k,
  output logic [19:0]        res_rate,
  output logic               idle,

  input  logic               rep_start,
  input  logic [4:0]         rep_s,
  output logic               rep_valid,
  input  logic               rep_ready,
  output logic [4:0]         rep_user,
  output logic [15:0]        rep_rate,
  output logic [31:0]        rep_power,
  output logic               rep_last_user,
  output logic               rep_done_valid,
  output logic [19:0]        rep_sum
);

  // Pipeline depths
  localparam int NA_DEPTH   = 6;     // input register, multiplier, scaler
  localparam int LV_DEPTH   = 19;    // slot issue to insertion
  localparam int TAIL_DEPTH = 11;    // walk result to sum

  localparam logic [39:0] LEVEL_MAX = '1;

  // ==========================================================================
  // Selected-user table
  // ==========================================================================

  logic [39:0]       sel_level [16];
  logic [4:0]        sel_e     [16];
  logic [4:0]        sel_user  [16];

  logic              na_pipe_valid [NA_DEPTH];
  logic [3:0]        na_pipe_idx   [NA_DEPTH];
  logic signed [9:0] na_amount_q   [4];
  logic [14:0]       na_diag_q;
  logic [46:0]       na_product;
  logic [39:0]       na_scaled;

  // Input register
  // The scale exponent 30 - sh + 2e - ea spans -128 to 220, so ten bits.
  always_ff @(posedge clk) begin
    na_diag_q      <= na_diag[15] ? 15'd0 : na_diag[14:0];
    na_amount_q[0] <= 10'sd30 - $signed({5'd0, cfg_sh}) + $signed({4'd0, na_e, 1'b0})
                      - $signed({{2{na_ea[7]}}, na_ea});
    for (int i = 1; i < 4; i++) begin
      na_amount_q[i] <= na_amount_q[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int i = 0; i < NA_DEPTH; i++) begin
        na_pipe_valid[i] <= 1'b0;
      end
    end else begin
      na_pipe_valid[0] <= na_we;
      for (int i = 1; i < NA_DEPTH; i++) begin
        na_pipe_valid[i] <= na_pipe_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    na_pipe_idx[0] <= na_idx;
    for (int i = 1; i < NA_DEPTH; i++) begin
      na_pipe_idx[i] <= na_pipe_idx[i-1];
    end
  end

  // sigma2 * diag, scaled
  rate_mult #(
    .AW (32),
    .BW (15)
  ) u_na_mult (
    .clk (clk),
    .a   (cfg_sigma2),
    .b   (na_diag_q),
    .p   (na_product)
  );

  rate_shift #(
    .XW (47),
    .LW (10)
  ) u_na_shift (
    .clk    (clk),
    .x      (na_product),
    .amount (na_amount_q[3]),
    .y      (na_scaled)
  );

  // Table write
  // e and the user index are written at once because the next candidate's
  // first slot reads e when it issues. Its first NA read comes 11 cycles
  // later, after the scaled level has landed.
  always_ff @(posedge clk) begin
    if (na_we) begin
      sel_e[na_idx]    <= na_e;
      sel_user[na_idx] <= na_user;
    end
    if (na_pipe_valid[NA_DEPTH-1]) begin
      sel_level[na_pipe_idx[NA_DEPTH-1]] <= na_scaled;
    end
  end

  // ==========================================================================
  // Candidate intake and slot issue
  // ==========================================================================

  logic        pend_valid;
  logic [4:0]  pend_k;
  logic [4:0]  pend_e;
  logic [15:0] pend_rm;
  logic [4:0]  pend_er;
  logic [2:0]  pend_lane;
  logic [4:0]  pend_s;

  logic        rep_request;
  logic [4:0]  rep_count;

  logic        cur_valid;
  logic        cur_report;
  logic [4:0]  cur_k;
  logic [4:0]  cur_e;
  logic [15:0] cur_rm;
  logic [4:0]  cur_er;
  logic [2:0]  cur_lane;
  logic [4:0]  cur_count;
  logic [3:0]  cur_idx;
  logic [4:0]  debt;

  logic        slot_last;
  logic        slot_own;
  logic        slot_read;
  logic [4:0]  slot_e;
  logic [7:0]  slot_base;
  logic [7:0]  slot_amount;
  logic        next_avail;
  logic [4:0]  next_count;
  logic        room;
  logic        load;
  logic        cand_fire;

  assign cand_ready = (~pend_valid | load) & ~rst;
  assign cand_fire  = cand_valid & cand_ready;

  // Current slot
  assign slot_last = ({1'b0, cur_idx} == cur_count - 5'd1);
  assign slot_own  = ~cur_report & slot_last;
  assign slot_read = cur_valid & ~cur_report & ~slot_last;

  assign v_req  = slot_read;
  assign v_lane = cur_lane;
  assign v_idx  = cur_idx;
  assign v_busy = (pend_valid & (pend_s != 5'd0)) | slot_read;

  // Noise scale exponent: 24 - sh + 2e_i - er for a selected user, 46 - sh + 2e_k - er for the candidate
  assign slot_e      = slot_own ? cur_e : sel_e[cur_idx];
  assign slot_base   = slot_own ? 8'd46 : 8'd24;
  assign slot_amount = slot_base - {3'd0, cfg_sh} + {2'd0, slot_e, 1'b0} - {3'd0, cur_er};

  // Next candidate
  // Candidate c+1 may start only when its last level reaches the walk file no
  // earlier than the walk of candidate c ends, which holds back to back when
  // its level count is not smaller. Otherwise debt counts the cycles to wait.
  assign next_avail = pend_valid | rep_request;
  assign next_count = pend_valid ? pend_s + 5'd1 : rep_count;
  assign room       = cur_valid ? (slot_last & (cur_count <= next_count)) : (debt <= next_count);
  assign load       = next_avail & room;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
    end else if (cand_fire) begin
      pend_valid <= 1'b1;
    end else if (load && pend_valid) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_fire) begin
      pend_k    <= cand_k;
      pend_e    <= cand_e;
      pend_rm   <= cand_rm;
      pend_er   <= cand_er;
      pend_lane <= cand_lane;
      pend_s    <= cand_s;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      debt      <= '0;
    end else begin
      if (load) begin
        cur_valid <= 1'b1;
      end else if (cur_valid && slot_last) begin
        cur_valid <= 1'b0;
      end
      if (cur_valid && slot_last && !load) begin
        debt <= cur_count - 5'd1;
      end else if (debt != 5'd0) begin
        debt <= debt - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cur_report <= ~pend_valid;
      cur_k      <= pend_k;
      cur_e      <= pend_e;
      cur_rm     <= pend_rm;
      cur_er     <= pend_er;
      cur_lane   <= pend_lane;
      cur_count  <= next_count;
      cur_idx    <= '0;
    end else if (cur_valid) begin
      cur_idx    <= cur_idx + 4'd1;
    end
  end

  // ==========================================================================
  // Level pipeline
  // ==========================================================================

  logic              lv_valid  [1:LV_DEPTH];
  logic              lv_last   [1:LV_DEPTH];
  logic              lv_report [1:LV_DEPTH];
  logic [3:0]        lv_idx    [1:LV_DEPTH];
  logic [4:0]        lv_k      [1:LV_DEPTH];
  logic              lv_own    [1:12];
  logic signed [7:0] lv_amount [1:10];
  logic [15:0]       lv_rm     [1:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= LV_DEPTH; i++) begin
        lv_valid[i] <= 1'b0;
      end
    end else begin
      lv_valid[1] <= cur_valid;
      for (int i = 2; i <= LV_DEPTH; i++) begin
        lv_valid[i] <= lv_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lv_last[1]   <= slot_last;
    lv_report[1] <= cur_report;
    lv_idx[1]    <= cur_idx;
    lv_k[1]      <= cur_k;
    lv_own[1]    <= slot_own;
    lv_amount[1] <= slot_amount;
    lv_rm[1]     <= cur_rm;
    for (int i = 2; i <= LV_DEPTH; i++) begin
      lv_last[i]   <= lv_last[i-1];
      lv_report[i] <= lv_report[i-1];
      lv_idx[i]    <= lv_idx[i-1];
      lv_k[i]      <= lv_k[i-1];
    end
    for (int i = 2; i <= 12; i++) begin
      lv_own[i] <= lv_own[i-1];
    end
    for (int i = 2; i <= 10; i++) begin
      lv_amount[i] <= lv_amount[i-1];
    end
    lv_rm[2] <= lv_rm[1];
  end

  // v capture and magnitude
  logic [31:0] v_q;
  logic [15:0] mag_i;
  logic [15:0] mag_q;

  always_ff @(posedge clk) begin
    v_q   <= v_data;
    mag_i <= v_q[15] ? 16'(-v_q[15:0]) : v_q[15:0];
    mag_q <= v_q[31] ? 16'(-v_q[31:16]) : v_q[31:16];
  end

  // q = RNE(sigma2 * rm, 16)
  logic [47:0] q_product;
  logic [31:0] q_value;
  logic [31:0] q_value_q;

  rate_mult #(
    .AW (32),
    .BW (16)
  ) u_q_mult (
    .clk (clk),
    .a   (cfg_sigma2),
    .b   (lv_rm[2]),
    .p   (q_product)
  );

  assign q_value = q_product[47:16]
                 + {31'd0, q_product[15] & ((|q_product[14:0]) | q_product[16])};

  always_ff @(posedge clk) begin
    q_value_q <= q_value;
  end

  // |v|^2
  logic [31:0] square_i;
  logic [31:0] square_q;
  logic [31:0] q_operand;
  logic [31:0] w_operand;

  rate_mult #(
    .AW (16),
    .BW (16)
  ) u_square_i (
    .clk (clk),
    .a   (mag_i),
    .b   (mag_i),
    .p   (square_i)
  );

  rate_mult #(
    .AW (16),
    .BW (16)
  ) u_square_q (
    .clk (clk),
    .a   (mag_q),
    .b   (mag_q),
    .p   (square_q)
  );

  // The candidate's own level takes q alone (W = 1), and a report level
  // takes no v term (W = 0).
  always_ff @(posedge clk) begin
    q_operand <= q_value_q;
    if (lv_report[6]) begin
      w_operand <= '0;
    end else if (lv_own[6]) begin
      w_operand <= 32'd1;
    end else begin
      w_operand <= square_i + square_q;
    end
  end

  // q * W, scaled
  logic [63:0] qw_product;
  logic [39:0] qw_scaled;

  rate_mult #(
    .AW (32),
    .BW (32)
  ) u_qw_mult (
    .clk (clk),
    .a   (q_operand),
    .b   (w_operand),
    .p   (qw_product)
  );

  rate_shift #(
    .XW (64),
    .LW (8)
  ) u_qw_shift (
    .clk    (clk),
    .x      (qw_product),
    .amount (lv_amount[10]),
    .y      (qw_scaled)
  );

  // Add NA and clamp
  logic [39:0] na_operand;
  logic [40:0] level_sum;
  logic [39:0] level_q;

  always_ff @(posedge clk) begin
    na_operand <= sel_level[lv_idx[11]];
  end

  always_ff @(posedge clk) begin
    level_sum <= {1'b0, qw_scaled} + (lv_own[12] ? 41'd0 : {1'b0, na_operand});
  end

  always_ff @(posedge clk) begin
    if (level_sum[40]) begin
      level_q <= LEVEL_MAX;
    end else if (level_sum[39:0] == 40'd0) begin
      level_q <= 40'd1;
    end else begin
      level_q <= level_sum[39:0];
    end
  end

  // Level log
  logic [39:0] level_delay [15:LV_DEPTH];
  logic [15:0] level_lg;

  log2_unit u_level_log (
    .clk (clk),
    .x   ({8'd0, level_q}),
    .lg  (level_lg)
  );

  always_ff @(posedge clk) begin
    level_delay[15] <= level_q;
    for (int i = 16; i <= LV_DEPTH; i++) begin
      level_delay[i] <= level_delay[i-1];
    end
  end

  // ==========================================================================
  // Insertion file
  // ==========================================================================

  logic [39:0] ins_level [16];
  logic [15:0] ins_lg    [16];
  logic [15:0] ins_used;
  logic [4:0]  ins_count;

  logic [39:0] new_level;
  logic [15:0] new_lg;
  logic [15:0] take;
  logic [39:0] next_level [16];
  logic [15:0] next_lg    [16];
  logic [15:0] next_used;
  logic        ins_valid;
  logic        ins_last;

  logic [15:0] user_lg [16];

  assign new_level = level_delay[LV_DEPTH];
  assign new_lg    = level_lg;
  assign ins_valid = lv_valid[LV_DEPTH];
  assign ins_last  = lv_last[LV_DEPTH];

  // Sorted insert
  // Equal levels keep arrival order, so the new level goes above its ties.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      take[j] = ~ins_used[j] | (ins_level[j] > new_level);
    end
    for (int j = 0; j < 16; j++) begin
      if (j > 0 && take[j-1]) begin
        next_level[j] = ins_level[j-1];
        next_lg[j]    = ins_lg[j-1];
        next_used[j]  = ins_used[j-1];
      end else if (take[j]) begin
        next_level[j] = new_level;
        next_lg[j]    = new_lg;
        next_used[j]  = 1'b1;
      end else begin
        next_level[j] = ins_level[j];
        next_lg[j]    = ins_lg[j];
        next_used[j]  = ins_used[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ins_used  <= '0;
      ins_count <= '0;
    end else if (ins_valid) begin
      ins_used  <= ins_last ? 16'd0 : next_used;
      ins_count <= ins_last ? 5'd0 : ins_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ins_valid && !ins_last) begin
      ins_level <= next_level;
      ins_lg    <= next_lg;
    end
  end

  // Per-user logs for the report stream
  always_ff @(posedge clk) begin
    if (ins_valid && lv_report[LV_DEPTH]) begin
      user_lg[lv_idx[LV_DEPTH]] <= new_lg;
    end
  end

  // ==========================================================================
  // Walk file
  // ==========================================================================

  logic [39:0] walk_level [16];
  logic [15:0] walk_lg    [16];
  logic [4:0]  walk_count;
  logic [4:0]  walk_m;
  logic        walk_report;
  logic [4:0]  walk_k;
  logic        walk_load;
  logic        walk_active;

  assign walk_load   = ins_valid & ins_last;
  assign walk_active = (walk_count != 5'd0);

  // The last insertion of a candidate lands here directly, while the walk of
  // the previous candidate reads its final entry in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_count <= '0;
    end else if (walk_load) begin
      walk_count <= ins_count + 5'd1;
    end else if (walk_active) begin
      walk_count <= walk_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_level  <= next_level;
      walk_lg     <= next_lg;
      walk_m      <= 5'd1;
      walk_report <= lv_report[LV_DEPTH];
      walk_k      <= lv_k[LV_DEPTH];
    end else if (walk_active) begin
      for (int j = 0; j < 15; j++) begin
        walk_level[j] <= walk_level[j+1];
        walk_lg[j]    <= walk_lg[j+1];
      end
      walk_m <= walk_m + 5'd1;
    end
  end

  // Running sums
  logic        w1_valid;
  logic        w1_first;
  logic        w1_last;
  logic        w1_report;
  logic [4:0]  w1_k;
  logic [4:0]  w1_m;
  logic [39:0] w1_level;
  logic [45:0] w1_total;
  logic [19:0] w1_lgsum;
  logic [44:0] w1_scaled;

  always_ff @(posedge clk) begin
    if (rst) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= walk_active;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_active) begin
      w1_first  <= (walk_m == 5'd1);
      w1_last   <= (walk_count == 5'd1);
      w1_report <= walk_report;
      w1_k      <= walk_k;
      w1_m      <= walk_m;
      w1_level  <= walk_level[0];
      w1_total  <= ((walk_m == 5'd1) ? {14'd0, cfg_budget} : w1_total) + {6'd0, walk_level[0]};
      w1_lgsum  <= ((walk_m == 5'd1) ? 20'd0 : w1_lgsum) + {4'd0, walk_lg[0]};
      w1_scaled <= {40'd0, walk_m} * {5'd0, walk_level[0]};
    end
  end

  // Water level test
  // T_m > m * N_(m) fails for good once it fails, as the levels ascend.
  logic        fits;
  logic        best_stop;
  logic [4:0]  best_mstar;
  logic [45:0] best_total;
  logic [19:0] best_lgsum;
  logic [39:0] best_top;
  logic        next_stop;
  logic [4:0]  next_mstar;
  logic [45:0] next_total;
  logic [19:0] next_lgsum;
  logic [39:0] next_top;

  assign fits = (w1_total > {1'b0, w1_scaled});

  always_comb begin
    next_stop  = best_stop;
    next_mstar = best_mstar;
    next_total = best_total;
    next_lgsum = best_lgsum;
    next_top   = best_top;
    if (w1_first) begin
      next_stop  = ~fits;
      next_mstar = fits ? 5'd1 : 5'd0;
      next_total = w1_total;
      next_lgsum = fits ? w1_lgsum : 20'd0;
      next_top   = w1_level;
    end else if (!best_stop && fits) begin
      next_mstar = w1_m;
      next_total = w1_total;
      next_lgsum = w1_lgsum;
      next_top   = w1_level;
    end else begin
      next_stop  = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (w1_valid) begin
      best_stop  <= next_stop;
      best_mstar <= next_mstar;
      best_total <= next_total;
      best_lgsum <= next_lgsum;
      best_top   <= next_top;
    end
  end

  // ==========================================================================
  // Water level and sum
  // ==========================================================================

  logic        tail_valid  [0:TAIL_DEPTH];
  logic        tail_report [0:TAIL_DEPTH];
  logic [4:0]  tail_k      [0:TAIL_DEPTH];
  logic [4:0]  tail_mstar  [0:TAIL_DEPTH];
  logic [19:0] tail_lgsum  [0:TAIL_DEPTH];
  logic [45:0] tail_total;
  logic [45:0] tail_total_q;
  logic [16:0] tail_factor;
  // verilator lint_off UNUSEDSIGNAL
  logic [62:0] mu_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [46:0] mu;
  logic [15:0] mu_lg;
  logic [20:0] mu_scaled;
  logic [19:0] sum_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i <= TAIL_DEPTH; i++) begin
        tail_valid[i] <= 1'b0;
      end
    end else begin
      tail_valid[0] <= w1_valid & w1_last;
      for (int i = 1; i <= TAIL_DEPTH; i++) begin
        tail_valid[i] <= tail_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tail_report[0] <= w1_report;
    tail_k[0]      <= w1_k;
    tail_mstar[0]  <= next_mstar;
    tail_lgsum[0]  <= next_lgsum;
    for (int i = 1; i <= TAIL_DEPTH; i++) begin
      tail_report[i] <= tail_report[i-1];
      tail_k[i]      <= tail_k[i-1];
      tail_mstar[i]  <= tail_mstar[i-1];
      tail_lgsum[i]  <= tail_lgsum[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (w1_valid && w1_last) begin
      tail_total <= next_total;
    end
  end

  // RM[m] = ceil(2^16 / m)
  always_ff @(posedge clk) begin
    tail_total_q <= tail_total;
    case (tail_mstar[0])
      5'd1:    tail_factor <= 17'd65536;
      5'd2:    tail_factor <= 17'd32768;
      5'd3:    tail_factor <= 17'd21846;
      5'd4:    tail_factor <= 17'd16384;
      5'd5:    tail_factor <= 17'd13108;
      5'd6:    tail_factor <= 17'd10923;
      5'd7:    tail_factor <= 17'd9363;
      5'd8:    tail_factor <= 17'd8192;
      5'd9:    tail_factor <= 17'd7282;
      5'd10:   tail_factor <= 17'd6554;
      5'd11:   tail_factor <= 17'd5958;
      5'd12:   tail_factor <= 17'd5462;
      5'd13:   tail_factor <= 17'd5042;
      5'd14:   tail_factor <= 17'd4682;
      5'd15:   tail_factor <= 17'd4370;
      5'd16:   tail_factor <= 17'd4096;
      default: tail_factor <= 17'd0;
    endcase
  end

  // mu = (T * RM[m]) >> 16
  rate_mult #(
    .AW (46),
    .BW (17)
  ) u_mu_mult (
    .clk (clk),
    .a   (tail_total_q),
    .b   (tail_factor),
    .p   (mu_product)
  );

  assign mu = mu_product[62:16];

  // mu is zero when no level fits, and every result is then forced to zero.
  log2_unit u_mu_log (
    .clk (clk),
    .x   ({1'b0, mu}),
    .lg  (mu_lg)
  );

  // m * Lg(mu) - sum of Lg(N)
  always_ff @(posedge clk) begin
    mu_scaled <= {16'd0, tail_mstar[9]} * {5'd0, mu_lg};
    sum_q     <= 20'(mu_scaled - {1'b0, tail_lgsum[10]});
  end

  assign res_valid = tail_valid[TAIL_DEPTH] & ~tail_report[TAIL_DEPTH];
  assign res_k     = tail_k[TAIL_DEPTH];
  assign res_rate  = sum_q;

  // In-flight count
  logic [5:0] inflight;

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= '0;
    end else if (cand_fire && !res_valid) begin
      inflight <= inflight + 6'd1;
    end else if (!cand_fire && res_valid) begin
      inflight <= inflight - 6'd1;
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  typedef enum logic [2:0] {
    REP_IDLE,
    REP_FILL,
    REP_LOAD,
    REP_CALC,
    REP_SEND,
    REP_DONE
  } rep_state_t;

  rep_state_t  rep_state;
  logic [3:0]  rep_index;
  logic [46:0] rep_mu;
  logic [15:0] rep_mu_lg;
  logic [4:0]  rep_mstar;
  logic [39:0] rep_top;
  logic [19:0] rep_total;
  logic [39:0] rs_level;
  logic [15:0] rs_lg;
  logic [4:0]  rs_user;
  logic        rs_active;
  logic [46:0] rs_excess;
  logic        rep_valid_q;
  logic [4:0]  rep_user_q;
  logic [15:0] rep_rate_q;
  logic [31:0] rep_power_q;
  logic        rep_last_q;
  logic        tail_report_done;

  assign tail_report_done = tail_valid[TAIL_DEPTH] & tail_report[TAIL_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_state   <= REP_IDLE;
      rep_request <= 1'b0;
      rep_valid_q <= 1'b0;
    end else begin
      case (rep_state)
        REP_IDLE: begin
          if (rep_start) begin
            rep_state   <= (rep_s == 5'd0) ? REP_DONE : REP_FILL;
            rep_request <= (rep_s != 5'd0);
          end
        end
        REP_FILL: begin
          if (load && !pend_valid) begin
            rep_request <= 1'b0;
          end
          if (tail_report_done) begin
            rep_state <= REP_LOAD;
          end
        end
        REP_LOAD: begin
          rep_state <= REP_CALC;
        end
        REP_CALC: begin
          rep_state   <= REP_SEND;
          rep_valid_q <= 1'b1;
        end
        REP_SEND: begin
          if (rep_ready) begin
            rep_valid_q <= 1'b0;
            rep_state   <= rep_last_q ? REP_DONE : REP_LOAD;
          end
        end
        REP_DONE: begin
          rep_state <= REP_IDLE;
        end
        default: begin
          rep_state <= REP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rep_state == REP_IDLE && rep_start) begin
      rep_count <= rep_s;
      rep_total <= '0;
    end
    if (tail_valid[4] && tail_report[4]) begin
      rep_mu <= mu;
    end
    if (tail_valid[9] && tail_report[9]) begin
      rep_mu_lg <= mu_lg;
    end
    if (tail_valid[0] && tail_report[0]) begin
      rep_mstar <= tail_mstar[0];
    end
    if (w1_valid && w1_last && w1_report) begin
      rep_top <= next_top;
    end
    if (tail_report_done) begin
      rep_total <= sum_q;
      rep_index <= '0;
    end
    if (rep_state == REP_SEND && rep_ready) begin
      rep_index <= rep_index + 4'd1;
    end
  end

  // User beat
  assign rs_active = (rep_mstar != 5'd0) & (rs_level <= rep_top);
  assign rs_excess = rep_mu - {7'd0, rs_level};

  always_ff @(posedge clk) begin
    if (rep_state == REP_LOAD) begin
      rs_level <= (sel_level[rep_index] == 40'd0) ? 40'd1 : sel_level[rep_index];
      rs_lg    <= user_lg[rep_index];
      rs_user  <= sel_user[rep_index];
    end
    if (rep_state == REP_CALC) begin
      rep_user_q  <= rs_user;
      rep_rate_q  <= rs_active ? rep_mu_lg - rs_lg : 16'd0;
      rep_power_q <= !rs_active ? 32'd0 : (|rs_excess[46:32]) ? 32'hFFFF_FFFF : rs_excess[31:0];
      rep_last_q  <= ({1'b0, rep_index} == rep_count - 5'd1);
    end
  end

  assign rep_valid      = rep_valid_q;
  assign rep_user       = rep_user_q;
  assign rep_rate       = rep_rate_q;
  assign rep_power      = rep_power_q;
  assign rep_last_user  = rep_last_q;
  assign rep_done_valid = (rep_state == REP_DONE);
  assign rep_sum        = rep_total;

  assign idle = ~pend_valid & ~cur_valid & ~rep_request & (inflight == 6'd0) & (rep_state == REP_IDLE);

endmodule
