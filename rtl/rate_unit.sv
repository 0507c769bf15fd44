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
  localparam int LV_DEPTH   = 6;     // slot issue to insertion
  localparam int TAIL_DEPTH = 4;     // water level to sum

  localparam logic [39:0] LEVEL_MAX = '1;

  // ==========================================================================
  // Selected-user table
  // ==========================================================================

  logic [39:0]       sel_level [16];
  logic [4:0]        sel_e     [16];
  logic [4:0]        sel_user  [16];

  logic              na_valid_q;
  logic [3:0]        na_idx_q;
  logic [14:0]       na_diag_q;
  logic signed [7:0] na_amount_q;
  logic signed [9:0] na_amount;
  logic [31:0]       sigma2_q;

  // Table write request
  // A write runs down the level pipeline as a slot of its own, in the cycle
  // after na_we, and lands five cycles later. The scale exponent
  // 30 - sh + 2e - ea spans -128 to 220; the scaler reads anything from 40 up
  // as 40 and anything from -64 down as -64, so it is clamped into eight bits.
  assign na_amount = 10'sd30 - $signed({5'd0, cfg_sh}) + $signed({4'd0, na_e, 1'b0})
                   - $signed({{2{na_ea[7]}}, na_ea});

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      na_valid_q <= 1'b0;
    end else begin
      na_valid_q <= na_we;
    end
  end

  always_ff @(posedge clk) begin
    if (na_we) begin
      na_idx_q  <= na_idx;
      na_diag_q <= na_diag[15] ? 15'd0 : na_diag[14:0];
      if (na_amount > 10'sd40) begin
        na_amount_q <= 8'sd40;
      end else if (na_amount < -10'sd64) begin
        na_amount_q <= -8'sd64;
      end else begin
        na_amount_q <= 8'(na_amount);
      end
    end
  end

  // Request read only in the cycle after na_we
  na_after_write : assert property (@(posedge clk) !na_we |=> !na_valid_q);

  // e and the user index are written at once because the next candidate's
  // first slot reads e when it issues.
  always_ff @(posedge clk) begin
    if (na_we) begin
      sel_e[na_idx]    <= na_e;
      sel_user[na_idx] <= na_user;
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
  logic [4:0]  cur_er;
  logic [2:0]  cur_lane;
  logic [4:0]  cur_count;
  logic [3:0]  cur_idx;
  logic [4:0]  debt;
  logic [15:0] cur_rm;

  logic        slot_first;
  logic        slot_last;
  logic        slot_own;
  logic        slot_read;
  logic        stall;
  logic        slot_go;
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
  // A slot waits while a table write takes the level pipeline.
  assign slot_first = (cur_idx == 4'd0);
  assign slot_last  = ({1'b0, cur_idx} == cur_count - 5'd1);
  assign slot_own   = ~cur_report & slot_last;
  assign slot_read  = cur_valid & ~cur_report & ~slot_last;
  assign stall      = na_valid_q;
  assign slot_go    = cur_valid & ~stall;

  assign v_req  = slot_read & ~stall;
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
  assign room       = cur_valid ? (slot_go & slot_last & (cur_count <= next_count)) : (debt <= next_count);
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
      end else if (slot_go && slot_last) begin
        cur_valid <= 1'b0;
      end
      if (slot_go && slot_last && !load) begin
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
    end else if (slot_go) begin
      cur_idx    <= cur_idx + 4'd1;
    end
  end

  // ==========================================================================
  // Level pipeline
  // ==========================================================================

  logic              lv_valid  [1:LV_DEPTH];
  logic              lv_last   [1:LV_DEPTH];
  logic              lv_report [1:LV_DEPTH];
  logic [4:0]        lv_k      [1:LV_DEPTH];
  logic [3:0]        lv_idx    [1:5];
  logic              lv_own    [1:5];
  logic              lv_first  [1:2];
  logic signed [7:0] lv_amount [1:4];
  logic              lv_na     [1:5];
  logic [14:0]       lv_diag;
  logic              lv_load   [1:LV_DEPTH];

  // Stage loads
  // A stage loads only when the stage before it holds a slot or a table
  // write. Stage 6 carries slots alone.
  always_comb begin
    lv_load[1] = cur_valid | na_valid_q;
    for (int i = 2; i < LV_DEPTH; i++) begin
      lv_load[i] = lv_valid[i-1] | lv_na[i-1];
    end
    lv_load[LV_DEPTH] = lv_valid[LV_DEPTH-1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= LV_DEPTH; i++) begin
        lv_valid[i] <= 1'b0;
      end
    end else begin
      lv_valid[1] <= slot_go;
      for (int i = 2; i <= LV_DEPTH; i++) begin
        lv_valid[i] <= lv_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int i = 1; i <= 5; i++) begin
        lv_na[i] <= 1'b0;
      end
    end else begin
      lv_na[1] <= na_valid_q;
      for (int i = 2; i <= 5; i++) begin
        lv_na[i] <= lv_na[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lv_load[1]) begin
      lv_last[1]   <= slot_last;
      lv_report[1] <= cur_report;
      lv_k[1]      <= cur_k;
      lv_idx[1]    <= na_valid_q ? na_idx_q : cur_idx;
      lv_own[1]    <= slot_own;
      lv_first[1]  <= slot_first;
      lv_amount[1] <= na_valid_q ? na_amount_q : slot_amount;
      lv_diag      <= na_diag_q;
    end
    for (int i = 2; i <= LV_DEPTH; i++) begin
      if (lv_load[i]) begin
        lv_last[i]   <= lv_last[i-1];
        lv_report[i] <= lv_report[i-1];
        lv_k[i]      <= lv_k[i-1];
      end
    end
    for (int i = 2; i <= 5; i++) begin
      if (lv_load[i]) begin
        lv_idx[i] <= lv_idx[i-1];
        lv_own[i] <= lv_own[i-1];
      end
    end
    if (lv_load[2]) begin
      lv_first[2] <= lv_first[1];
    end
    for (int i = 2; i <= 4; i++) begin
      if (lv_load[i]) begin
        lv_amount[i] <= lv_amount[i-1];
      end
    end
  end

  // Stage data read only after a load
  // Each stage's registers, v_q, w_operand, the qw product and shift and
  // level_q included, are read only under the stage's own slot or write.
  for (genvar i = 1; i < LV_DEPTH; i++) begin : g_lv_check
    stage_after_load : assert property (@(posedge clk) !lv_load[i] |=> !lv_valid[i] && !lv_na[i]);
  end

  last_stage_after_load : assert property (@(posedge clk) !lv_load[LV_DEPTH] |=> !lv_valid[LV_DEPTH]);

  // v capture
  logic [31:0] v_q;

  always_ff @(posedge clk) begin
    if (lv_load[2]) begin
      v_q <= lv_na[1] ? {17'd0, lv_diag} : v_data;
    end
  end

  // q = RNE(sigma2 * rm, 16), held for the candidate's slots
  logic [15:0] mult_b;
  logic [47:0] mult_p;
  logic [31:0] q_value;
  logic [31:0] q_operand;

  // Operands load while a candidate issues slots, and sigma2 also for the
  // table write that reads it in stage 3.
  always_ff @(posedge clk) begin
    if (cur_valid || lv_na[2]) begin
      sigma2_q <= cfg_sigma2;
      mult_b   <= cur_rm;
    end
  end

  q_operands_loaded : assert property (@(posedge clk)
                                       !(cur_valid || lv_na[2]) |=> !lv_valid[1] && !lv_na[3]);

  rate_mult #(
    .AW (32),
    .BW (16)
  ) u_q_mult (
    .clk   (clk),
    .valid (lv_valid[1] & lv_first[1]),
    .a     (sigma2_q),
    .b     (mult_b),
    .p     (mult_p)
  );

  q_product_loaded : assert property (@(posedge clk)
                                      !(lv_valid[1] && lv_first[1]) |=> !(lv_valid[2] && lv_first[2]));

  assign q_value = mult_p[47:16]
                 + {31'd0, mult_p[15] & ((|mult_p[14:0]) | mult_p[16])};

  always_ff @(posedge clk) begin
    if (lv_valid[2] && lv_first[2]) begin
      q_operand <= q_value;
    end
  end

  // |v|^2
  // The candidate's own level takes q alone (W = 1), a report level takes
  // no v term (W = 0), and a table write takes sigma2 * diag.
  logic signed [15:0] v_re;
  logic signed [15:0] v_im;
  logic [31:0]        w_operand;

  assign v_re = v_q[15:0];
  assign v_im = v_q[31:16];

  always_ff @(posedge clk) begin
    if (lv_load[3]) begin
      if (lv_na[2]) begin
        w_operand <= v_q;
      end else if (lv_report[2]) begin
        w_operand <= '0;
      end else if (lv_own[2]) begin
        w_operand <= 32'd1;
      end else begin
        w_operand <= 32'(v_re * v_re) + 32'(v_im * v_im);
      end
    end
  end

  // q * W, scaled
  // q < 2^32 and W <= 2^31, so the product fits in 63 bits.
  logic [31:0] qw_operand;
  logic [62:0] qw_product;
  logic [39:0] qw_value;
  logic        qw_overflow;
  logic        qw_round;

  assign qw_operand = lv_na[3] ? sigma2_q : q_operand;

  rate_mult #(
    .AW (32),
    .BW (32),
    .PW (63)
  ) u_qw_mult (
    .clk   (clk),
    .valid (lv_load[4]),
    .a     (qw_operand),
    .b     (w_operand),
    .p     (qw_product)
  );

  rate_shift #(
    .XW (63),
    .LW (8)
  ) u_qw_shift (
    .clk      (clk),
    .valid    (lv_load[5]),
    .x        (qw_product),
    .amount   (lv_amount[4]),
    .value    (qw_value),
    .overflow (qw_overflow),
    .round_up (qw_round)
  );

  // Round, add NA and clamp
  // A saturated v term saturates the level too, as NA is never negative. A
  // table write takes the sum before the floor of one.
  logic [39:0] na_operand;
  logic [40:0] level_sum;
  logic [39:0] level_sat;
  logic [39:0] level_q;
  logic        rep_read;
  logic [3:0]  rep_index;
  logic [39:0] read_level;

  // The report shares the table read port in cycles without a level.
  assign read_level = sel_level[rep_read ? rep_index : lv_idx[5]];
  assign na_operand = (lv_own[5] | lv_na[5]) ? 40'd0 : read_level;
  assign level_sum  = {1'b0, na_operand} + {1'b0, qw_value} + {40'd0, qw_round};
  assign level_sat  = (qw_overflow | level_sum[40]) ? LEVEL_MAX : level_sum[39:0];

  always_ff @(posedge clk) begin
    if (lv_load[LV_DEPTH]) begin
      level_q <= (level_sat == 40'd0) ? 40'd1 : level_sat;
    end
  end

  // Table write
  always_ff @(posedge clk) begin
    if (lv_na[5]) begin
      sel_level[lv_idx[5]] <= level_sat;
    end
  end

  // ==========================================================================
  // Insertion file
  // ==========================================================================

  logic [39:0] ins_level [16];
  logic [15:0] ins_used;
  logic [4:0]  ins_count;

  logic [39:0] new_level;
  logic [15:0] take;
  logic [39:0] next_level [16];
  logic [15:0] next_used;
  logic        ins_valid;
  logic        ins_last;

  assign new_level = level_q;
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
        next_used[j]  = ins_used[j-1];
      end else if (take[j]) begin
        next_level[j] = new_level;
        next_used[j]  = 1'b1;
      end else begin
        next_level[j] = ins_level[j];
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
    end
  end

  // ==========================================================================
  // Walk file
  // ==========================================================================

  logic [39:0] walk_level [16];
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
      walk_m      <= 5'd1;
      walk_report <= lv_report[LV_DEPTH];
      walk_k      <= lv_k[LV_DEPTH];
    end else if (walk_active) begin
      for (int j = 0; j < 15; j++) begin
        walk_level[j] <= walk_level[j+1];
      end
      walk_m <= walk_m + 5'd1;
    end
  end

  // Running sums
  // The total stays below 2^32 + 16 * 2^40, so 45 bits.
  logic        w1_valid;
  logic        w1_first;
  logic        w1_last;
  logic        w1_report;
  logic [4:0]  w1_k;
  logic [4:0]  w1_m;
  logic [39:0] w1_level;
  logic [44:0] w1_total;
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
      w1_total  <= ((walk_m == 5'd1) ? {13'd0, cfg_budget} : w1_total) + {5'd0, walk_level[0]};
      w1_scaled <= {40'd0, walk_m} * {5'd0, walk_level[0]};
    end
  end

  // Water level test
  // T_m > m * N_(m) fails for good once it fails, as the levels ascend.
  logic        fits;
  logic        active;
  logic        best_stop;
  logic [4:0]  best_mstar;
  logic [44:0] best_total;
  logic        next_stop;
  logic [4:0]  next_mstar;
  logic [44:0] next_total;

  assign fits    = (w1_total > w1_scaled);
  assign active = fits & (w1_first | ~best_stop);

  always_comb begin
    next_stop  = best_stop;
    next_mstar = best_mstar;
    next_total = best_total;
    if (w1_first) begin
      next_stop  = ~fits;
      next_mstar = fits ? 5'd1 : 5'd0;
      next_total = w1_total;
    end else if (!best_stop && fits) begin
      next_mstar = w1_m;
      next_total = w1_total;
    end else begin
      next_stop  = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (w1_valid) begin
      best_stop  <= next_stop;
      best_mstar <= next_mstar;
      best_total <= next_total;
    end
  end

  // Level logs
  // Lg of a walk entry arrives two cycles after the entry, beside its
  // active flag, and the logs of the included levels are summed.
  logic        acc_valid;
  logic        acc_first;
  logic        acc_include;
  logic [15:0] level_lg;
  logic [19:0] lg_sum;

  log2_unit #(
    .XW (40)
  ) u_level_log (
    .clk   (clk),
    .valid (walk_active),
    .x     (walk_level[0]),
    .lg    (level_lg)
  );

  // Lg of a walk entry read two cycles after its load
  level_log_loaded : assert property (@(posedge clk) !walk_active |=> !w1_valid);
  level_lg_loaded  : assert property (@(posedge clk) !w1_valid |=> !acc_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= w1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (w1_valid) begin
      acc_first   <= w1_first;
      acc_include <= active;
    end
    if (acc_valid) begin
      lg_sum <= (acc_first ? 20'd0 : lg_sum) + (acc_include ? {4'd0, level_lg} : 20'd0);
    end
  end

  // ==========================================================================
  // Water level and sum
  // ==========================================================================

  logic        tail_valid  [0:TAIL_DEPTH];
  logic        tail_report [0:TAIL_DEPTH];
  logic [4:0]  tail_k      [0:TAIL_DEPTH];
  logic [4:0]  tail_mstar  [0:3];
  logic [19:0] tail_lgsum  [2:3];
  logic [46:0] tail_total;
  logic [14:0] tail_factor;
  logic [1:0]  tail_shift;
  // verilator lint_off UNUSEDSIGNAL
  logic [60:0] mu_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [44:0] mu;
  logic [44:0] log_operand;
  logic [15:0] mu_lg;
  logic [19:0] sum_q;
  logic        rep_log;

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
    if (w1_valid && w1_last) begin
      tail_report[0] <= w1_report;
      tail_k[0]      <= w1_k;
      tail_mstar[0]  <= next_mstar;
    end
    for (int i = 1; i <= TAIL_DEPTH; i++) begin
      if (tail_valid[i-1]) begin
        tail_report[i] <= tail_report[i-1];
        tail_k[i]      <= tail_k[i-1];
      end
    end
    for (int i = 1; i <= 3; i++) begin
      if (tail_valid[i-1]) begin
        tail_mstar[i] <= tail_mstar[i-1];
      end
    end
    if (tail_valid[1]) begin
      tail_lgsum[2] <= lg_sum;
    end
    if (tail_valid[2]) begin
      tail_lgsum[3] <= tail_lgsum[2];
    end
  end

  // Stage data read only after a load
  tail_after_load : assert property (@(posedge clk) !(w1_valid && w1_last) |=> !tail_valid[0]);

  for (genvar i = 1; i <= TAIL_DEPTH; i++) begin : g_tail_check
    stage_after_load : assert property (@(posedge clk) !tail_valid[i-1] |=> !tail_valid[i]);
  end

  // RM[m] = ceil(2^16 / m)
  // RM[1] and RM[2] are taken as 2^14 on T shifted left by 2 and 1, so the
  // factor fits in 15 bits.
  always_comb begin
    tail_shift = 2'd0;
    if (next_mstar == 5'd1) begin
      tail_shift = 2'd2;
    end else if (next_mstar == 5'd2) begin
      tail_shift = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (w1_valid && w1_last) begin
      tail_total <= {2'd0, next_total} << tail_shift;
      case (next_mstar)
        5'd1:    tail_factor <= 15'd16384;
        5'd2:    tail_factor <= 15'd16384;
        5'd3:    tail_factor <= 15'd21846;
        5'd4:    tail_factor <= 15'd16384;
        5'd5:    tail_factor <= 15'd13108;
        5'd6:    tail_factor <= 15'd10923;
        5'd7:    tail_factor <= 15'd9363;
        5'd8:    tail_factor <= 15'd8192;
        5'd9:    tail_factor <= 15'd7282;
        5'd10:   tail_factor <= 15'd6554;
        5'd11:   tail_factor <= 15'd5958;
        5'd12:   tail_factor <= 15'd5462;
        5'd13:   tail_factor <= 15'd5042;
        5'd14:   tail_factor <= 15'd4682;
        5'd15:   tail_factor <= 15'd4370;
        5'd16:   tail_factor <= 15'd4096;
        default: tail_factor <= 15'd0;
      endcase
    end
  end

  // mu = (T * RM[m]) >> 16, never above T
  rate_mult #(
    .AW (47),
    .BW (15),
    .PW (61)
  ) u_mu_mult (
    .clk   (clk),
    .valid (tail_valid[0]),
    .a     (tail_total),
    .b     (tail_factor),
    .p     (mu_product)
  );

  assign mu = mu_product[60:16];

  // Lg of mu, and of each level of the report stream
  // The report takes the log unit only in cycles that no mu enters.
  // mu is zero when no level fits, and every result is then forced to zero.
  logic [39:0] rs_level;

  assign log_operand = rep_log ? {5'd0, rs_level} : mu;

  log2_unit #(
    .XW (45)
  ) u_mu_log (
    .clk   (clk),
    .valid (tail_valid[1] | rep_log),
    .x     (log_operand),
    .lg    (mu_lg)
  );

  // m * Lg(mu) - sum of Lg(N)
  // res_rate and res_k hold between results, since they are read only under
  // res_valid.
  always_ff @(posedge clk) begin
    if (tail_valid[3]) begin
      sum_q <= 20'({16'd0, tail_mstar[3]} * {5'd0, mu_lg} - {1'b0, tail_lgsum[3]});
    end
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
    REP_READ,
    REP_LOG,
    REP_WAIT,
    REP_CALC,
    REP_SEND,
    REP_DONE
  } rep_state_t;

  rep_state_t  rep_state;
  logic [44:0] rep_mu;
  logic [15:0] rep_mu_lg;
  logic [4:0]  rep_mstar;
  logic [39:0] rep_top;
  logic [19:0] rep_total;
  logic        rs_active;
  logic [44:0] rs_excess;
  logic        rep_valid_q;
  logic [4:0]  rep_user_q;
  logic [15:0] rep_rate_q;
  logic [31:0] rep_power_q;
  logic        rep_last_q;
  logic        tail_report_done;

  assign tail_report_done = tail_valid[TAIL_DEPTH] & tail_report[TAIL_DEPTH];
  assign rep_read         = (rep_state == REP_READ) & ~lv_valid[5];
  assign rep_log          = (rep_state == REP_LOG) & ~tail_valid[1];

  // Lg of mu and of the report level read two cycles after their load
  mu_log_loaded : assert property (@(posedge clk)
                                   !(tail_valid[1] || rep_log) |=> !(tail_valid[2] || rep_state == REP_WAIT));
  mu_lg_loaded  : assert property (@(posedge clk)
                                   !(tail_valid[2] || rep_state == REP_WAIT) |=> !(tail_valid[3] || rep_state == REP_CALC));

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
            rep_state <= REP_READ;
          end
        end
        REP_READ: begin
          if (rep_read) begin
            rep_state <= REP_LOG;
          end
        end
        REP_LOG: begin
          if (rep_log) begin
            rep_state <= REP_WAIT;
          end
        end
        REP_WAIT: begin
          rep_state <= REP_CALC;
        end
        REP_CALC: begin
          rep_state   <= REP_SEND;
          rep_valid_q <= 1'b1;
        end
        REP_SEND: begin
          if (rep_ready) begin
            rep_valid_q <= 1'b0;
            rep_state   <= rep_last_q ? REP_DONE : REP_READ;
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
    if (w1_valid && w1_last && w1_report) begin
      rep_mstar <= next_mstar;
    end
    // The last active level of the report's walk is the top of the water.
    if (w1_valid && w1_report && active) begin
      rep_top <= w1_level;
    end
    if (tail_valid[1] && tail_report[1]) begin
      rep_mu <= mu;
    end
    if (tail_valid[3] && tail_report[3]) begin
      rep_mu_lg <= mu_lg;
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
  always_ff @(posedge clk) begin
    if (rep_read) begin
      rs_level <= (read_level == 40'd0) ? 40'd1 : read_level;
    end
  end

  assign rs_active = (rep_mstar != 5'd0) & (rs_level <= rep_top);
  assign rs_excess = rep_mu - {5'd0, rs_level};

  always_ff @(posedge clk) begin
    if (rep_state == REP_CALC) begin
      rep_user_q  <= sel_user[rep_index];
      rep_rate_q  <= rs_active ? rep_mu_lg - mu_lg : 16'd0;
      rep_power_q <= !rs_active ? 32'd0 : (|rs_excess[44:32]) ? 32'hFFFF_FFFF : rs_excess[31:0];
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
