// ============================================================================
// select_ctrl.sv    Greedy user selection steps and commit control
// ============================================================================

module select_ctrl #(
  parameter int LANES = 4,
  parameter int V_BANKS = 2
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          start,
  input  logic [5:0]                    cfg_n,
  input  logic [4:0]                    k_eff,
  input  logic [4:0]                    cfg_floor,
  input  logic                          cfg_stop_rule,
  input  logic [15:0]                   cfg_min_gain,
  input  logic [31:0][4:0]              e_table,
  output logic                          done,
  output logic [4:0]                    sel_count,
  output logic [1:0]                    stop_reason,

  // Gram bank reads
  output logic [1:0]                    gr_ce,
  output logic [7:0]                    gr_addr,
  input  logic [1:0][63:0]              g_q,

  // inverse bank reads
  output logic                          a_rd_en,
  output logic [6:0]                    a_rd_addr,
  input  logic [63:0]                   a_q,
  input  logic signed [7:0]             ea,

  // lane operations
  output logic [LANES-1:0]              op_valid,
  output logic                          op_clear,
  output logic                          op_last,
  output logic [1:0]                    op_a_sel,
  output logic [1:0]                    op_b_sel,
  output logic                          op_conj_a,
  output logic                          op_neg,
  output logic [4:0]                    op_g_idx,
  output logic [3:0]                    op_v_idx,
  output logic                          op_v_bank,
  output logic [1:0]                    op_mode,
  output logic [6:0]                    op_shift,
  output logic [3:0]                    op_dest,
  output logic [31:0]                   bus_a,
  output logic [1:0][31:0]              bus_pair,

  // g buffer writes
  output logic [LANES-1:0]              g_we,
  output logic [4:0]                    g_widx,
  output logic [31:0]                   g_wdata,
  output logic                          g_wconj,

  // lane results
  input  logic                          res_valid,
  input  logic [1:0]                    res_mode,
  input  logic [LANES-1:0][25:0]        res_c,
  input  logic [LANES-1:0][15:0]        res_gkk,

  // reciprocal unit
  output logic                          recip_in_valid,
  output logic [24:0]                   recip_in_c,
  input  logic                          recip_out_valid,
  input  logic [15:0]                   recip_out_rm,
  input  logic [4:0]                    recip_out_er,

  // rate unit
  output logic                          cand_valid,
  input  logic                          cand_ready,
  output logic [4:0]                    cand_k,
  output logic [4:0]                    cand_e,
  output logic [15:0]                   cand_rm,
  output logic [4:0]                    cand_er,
  output logic [2:0]                    cand_lane,
  output logic [4:0]                    cand_s,
  input  logic                          v_busy,
  output logic                          rate_v_bank,
  input  logic                          rate_res_valid,
  input  logic [4:0]                    rate_res_k,
  input  logic [19:0]                   rate_res_rate,

  // commit unit
  output logic                          commit_start,
  input  logic                          commit_done,
  output logic [15:0]                   commit_rm,
  output logic [4:0]                    commit_er,
  output logic [4:0]                    winner_e,
  output logic [4:0]                    winner_user,
  input  logic [3:0]                    sel_idx,
  output logic [4:0]                    sel_e,
  output logic [4:0]                    sel_user,
  output logic                          commit_v_bank
);

  localparam logic [1:0] SEL_BUS   = 2'd0;
  localparam logic [1:0] SEL_G     = 2'd1;
  localparam logic [1:0] SEL_V     = 2'd2;
  localparam logic [1:0] SEL_SCALE = 2'd3;
  localparam logic [1:0] SEL_BUSB  = 2'd3;
  localparam logic [1:0] MODE_VEC  = 2'd2;
  localparam logic [1:0] MODE_SCHUR = 2'd3;
  localparam int         GIDX_DIAG = 16;
  // Five lanes with two v buffers keep more candidates in flight than four
  // entries hold.
  localparam int         QUEUE_DEPTH = (LANES > 4) ? 8 : 4;
  localparam int         QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int         G_HOLD = 2;

  // --------------------------------------------------------------------------
  // Selected list
  // --------------------------------------------------------------------------

  logic [15:0][4:0] list_user;
  logic [31:0]      selected;
  logic [4:0]       s;

  assign sel_count = s;
  assign sel_user = list_user[sel_idx];
  assign sel_e = e_table[sel_user];

  // --------------------------------------------------------------------------
  // Step control
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_CHECK,
    STEP_EVAL,
    STEP_DECIDE,
    STEP_RECOMPUTE,
    STEP_COMMIT,
    STEP_WAIT
  } step_state_t;

  step_state_t step_state;
  logic        step_begin;
  logic        eval_done;
  logic        best_valid;
  logic [4:0]  best_k;
  logic [19:0] best_rate;
  logic [19:0] stop_level;
  logic [20:0] gain_sum;
  logic [19:0] next_level;
  logic [5:0]  push_count;
  logic [5:0]  result_count;
  logic        recompute_begin;
  logic        recompute_done;
  logic        early_begin;
  logic        early_ok;
  logic [3:0]  settle;
  logic [15:0] best_rm;
  logic [4:0]  best_er;

  // Prefetch and compute status
  logic        pf_step_done;
  logic        group_ready;
  logic        ce_idle;
  logic        val_busy;
  logic [4:0]  outstanding;
  logic [1:0]  g_hold;
  logic        g_free;

  assign early_ok = (s + 5'd1 < k_eff);

  assign eval_done = pf_step_done & ~group_ready & ce_idle & ~val_busy &
                     (outstanding == 5'd0) & (result_count == push_count);

  // Stop level
  // The committed sum rate plus the minimum gain is formed at the commit,
  // off the decision's compare. A level above the largest sum rate is held
  // at that rate, which decides alike because no sum rate exceeds it.
  assign gain_sum   = {1'b0, best_rate} + {5'd0, cfg_min_gain};
  assign next_level = gain_sum[20] ? 20'hF_FFFF : gain_sum[19:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      step_state <= STEP_IDLE;
      s <= '0;
      selected <= '0;
      done <= 1'b0;
      step_begin <= 1'b0;
      recompute_begin <= 1'b0;
      early_begin <= 1'b0;
      commit_start <= 1'b0;
      stop_level <= '0;
    end else begin
      done <= 1'b0;
      step_begin <= 1'b0;
      recompute_begin <= 1'b0;
      early_begin <= 1'b0;
      commit_start <= 1'b0;
      case (step_state)
        STEP_IDLE: begin
          if (start) begin
            s <= '0;
            selected <= '0;
            stop_level <= '0;
            step_state <= STEP_CHECK;
          end
        end
        STEP_CHECK: begin
          if (s == k_eff) begin
            done <= 1'b1;
            step_state <= STEP_IDLE;
          end else begin
            step_begin <= 1'b1;
            step_state <= STEP_EVAL;
          end
        end
        STEP_EVAL: begin
          if (eval_done && !step_begin) begin
            step_state <= STEP_DECIDE;
          end
        end
        STEP_DECIDE: begin
          if (!best_valid || (cfg_stop_rule && best_rate <= stop_level)) begin
            done <= 1'b1;
            step_state <= STEP_IDLE;
          end else begin
            list_user[s[3:0]] <= best_k;
            if (s == 5'd0) begin
              commit_start <= 1'b1;
              early_begin <= early_ok;
              step_state <= STEP_WAIT;
            end else begin
              recompute_begin <= 1'b1;
              step_state <= STEP_RECOMPUTE;
            end
          end
        end
        STEP_RECOMPUTE: begin
          if (recompute_done) begin
            // The last v word lands fifteen cycles after its operation was
            // generated, and the commit unit may read it as soon as it starts.
            settle <= 4'd12;
            step_state <= STEP_COMMIT;
          end
        end
        STEP_COMMIT: begin
          settle <= settle - 4'd1;
          if (settle == 4'd0) begin
            commit_start <= 1'b1;
            step_state <= STEP_WAIT;
          end
        end
        STEP_WAIT: begin
          if (commit_done) begin
            s <= s + 5'd1;
            selected[best_k] <= 1'b1;
            stop_level <= next_level;
            step_state <= STEP_CHECK;
          end
        end
        default: step_state <= STEP_IDLE;
      endcase
    end
  end

  // Stop reason
  // Cleared at each count check and written by each decision, so that it
  // holds how the selection ended until the next one starts. The stop rule
  // counts only where a candidate passed its floor. No reset: every
  // selection passes a count check before its summary.
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (step_state == STEP_DECIDE) begin
        stop_reason <= {best_valid, ~best_valid};
      end else if (step_state == STEP_CHECK) begin
        stop_reason <= 2'b00;
      end
    end
  end

  // The best candidate stays put from the decision to the end of the commit.
  assign winner_user = best_k;
  assign winner_e = e_table[best_k];
  assign commit_rm = best_rm;
  assign commit_er = best_er;

  // --------------------------------------------------------------------------
  // Group prefetch
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PF_IDLE,
    PF_FIND,
    PF_READ,
    PF_HAND,
    PF_WAIT
  } pf_state_t;

  pf_state_t            pf_state;
  logic                 pf_commit;
  logic [5:0]           pf_ptr;
  logic [2:0]           pf_lane;
  logic [4:0]           pf_i;
  logic [LANES-1:0][4:0] pf_k;
  logic [LANES-1:0]     pf_valid;
  logic [4:0]           pf_s;
  logic                 pf_skip_best;
  logic                 pf_armed;

  logic                 grp_take;

  logic [31:0]          remaining;
  logic                 found;
  logic [4:0]           found_k;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      remaining[k] = (6'(k) < cfg_n) & ~selected[k] & ~(pf_skip_best & (best_k == 5'(k))) &
                     (6'(k) >= pf_ptr);
    end
    found = |remaining;
    found_k = '0;
    for (int k = 31; k >= 0; k--) begin
      if (remaining[k]) begin
        found_k = 5'(k);
      end
    end
  end

  // Gram address of the next g entry
  logic [4:0] rd_k;
  logic [4:0] rd_other;
  logic [4:0] rd_row;
  logic [4:0] rd_col;
  logic       rd_conj;

  always_comb begin
    rd_k = '0;
    for (int l = 0; l < LANES; l++) begin
      if (pf_lane == 3'(l)) begin
        rd_k = pf_k[l];
      end
    end
    rd_other = (pf_i == pf_s) ? rd_k : list_user[pf_i[3:0]];
    if (rd_other <= rd_k) begin
      rd_row = rd_other;
      rd_col = rd_k;
      rd_conj = 1'b0;
    end else begin
      rd_row = rd_k;
      rd_col = rd_other;
      rd_conj = 1'b1;
    end
  end

  logic [3:1]        pt_valid;
  logic [3:1][2:0]   pt_lane;
  logic [3:1][4:0]   pt_idx;
  logic [3:1]        pt_half;
  logic [3:1]        pt_conj;
  logic [3:1]        pt_bank;
  logic [3:1]        pt_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_state <= PF_IDLE;
      pf_step_done <= 1'b1;
      pf_armed <= 1'b0;
      group_ready <= 1'b0;
      gr_ce <= '0;
      pt_valid[1] <= 1'b0;
    end else begin
      gr_ce <= '0;
      pt_valid[1] <= 1'b0;
      if (grp_take) begin
        group_ready <= 1'b0;
      end
      if (start || step_begin) begin
        pf_armed <= 1'b0;
      end
      case (pf_state)
        PF_IDLE: begin
          if ((step_begin && !pf_armed) || recompute_begin) begin
            pf_commit <= recompute_begin;
            pf_s <= s;
            pf_skip_best <= 1'b0;
            pf_ptr <= '0;
            pf_lane <= '0;
            pf_valid <= '0;
            pf_step_done <= recompute_begin;
            pf_state <= PF_FIND;
          end else if (early_begin) begin
            pf_commit <= 1'b0;
            pf_s <= s + 5'd1;
            pf_skip_best <= 1'b1;
            pf_armed <= 1'b1;
            pf_ptr <= '0;
            pf_lane <= '0;
            pf_valid <= '0;
            pf_step_done <= 1'b0;
            pf_state <= PF_FIND;
          end
        end
        PF_FIND: begin
          pf_i <= '0;
          if (pf_commit) begin
            pf_k[0] <= best_k;
            pf_valid[0] <= 1'b1;
            pf_state <= PF_READ;
          end else if (found) begin
            for (int l = 0; l < LANES; l++) begin
              if (pf_lane == 3'(l)) begin
                pf_k[l] <= found_k;
                pf_valid[l] <= 1'b1;
              end
            end
            pf_ptr <= 6'(found_k) + 6'd1;
            pf_state <= PF_READ;
          end else if (pf_lane == 3'd0) begin
            pf_step_done <= 1'b1;
            pf_state <= PF_IDLE;
          end else begin
            pf_state <= PF_HAND;
          end
        end
        PF_READ: begin
          gr_ce[rd_col[1]] <= 1'b1;
          gr_addr <= {rd_row, rd_col[4:2]};
          pt_valid[1] <= 1'b1;
          pt_lane[1] <= pf_lane;
          pt_idx[1] <= (pf_i == pf_s) ? 5'(GIDX_DIAG) : pf_i;
          pt_half[1] <= rd_col[0];
          pt_conj[1] <= rd_conj;
          pt_bank[1] <= rd_col[1];
          pt_pair[1] <= pf_commit;
          pf_i <= pf_i + 5'd1;
          if (pf_i == pf_s) begin
            pf_lane <= pf_lane + 3'd1;
            if (pf_commit || pf_lane == 3'(LANES - 1)) begin
              pf_state <= PF_HAND;
            end else begin
              pf_state <= PF_FIND;
            end
          end
        end
        PF_HAND: begin
          if (!group_ready) begin
            group_ready <= 1'b1;
            pf_state <= PF_WAIT;
          end
        end
        PF_WAIT: begin
          if (!group_ready && g_free) begin
            pf_lane <= '0;
            pf_valid <= '0;
            if (pf_commit && early_ok) begin
              pf_commit <= 1'b0;
              pf_s <= s + 5'd1;
              pf_skip_best <= 1'b1;
              pf_armed <= 1'b1;
              pf_ptr <= '0;
              pf_step_done <= 1'b0;
              pf_state <= PF_FIND;
            end else if (pf_commit) begin
              pf_state <= PF_IDLE;
            end else begin
              pf_state <= PF_FIND;
            end
          end
        end
        default: pf_state <= PF_IDLE;
      endcase
      // The winner joins the selected set at the end of its commit, and the
      // argmax may move on after that.
      if (commit_done) begin
        pf_skip_best <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pt_valid[3:2] <= '0;
    end else begin
      pt_valid[3:2] <= pt_valid[2:1];
    end
    if (pt_valid[1] || pt_valid[2]) begin
      pt_lane[3:2] <= pt_lane[2:1];
      pt_idx[3:2] <= pt_idx[2:1];
      pt_half[3:2] <= pt_half[2:1];
      pt_conj[3:2] <= pt_conj[2:1];
      pt_bank[3:2] <= pt_bank[2:1];
      pt_pair[3:2] <= pt_pair[2:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      g_we <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        g_we[l] <= pt_valid[3] & ((pt_lane[3] == 3'(l)) | (pt_pair[3] & (l == 1)));
      end
    end
    if (pt_valid[3]) begin
      g_widx <= pt_idx[3];
      g_wconj <= pt_conj[3];
      g_wdata <= pt_half[3] ? g_q[pt_bank[3]][63:32] : g_q[pt_bank[3]][31:0];
    end
  end

  // Read tags and g word held while no entry is on its way
  pt_fields_held : assert property (@(posedge clk)
                                    !(pt_valid[1] || pt_valid[2]) |=> !(pt_valid[2] || pt_valid[3]) || rst);
  g_wdata_held : assert property (@(posedge clk) !pt_valid[3] |=> g_we == '0 || rst);

  // --------------------------------------------------------------------------
  // Compute engine
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    CE_IDLE,
    CE_VEC,
    CE_GAP,
    CE_SCALE,
    CE_SCHUR
  } ce_state_t;

  ce_state_t            ce_state;
  logic [LANES-1:0][4:0] ce_k;
  logic [LANES-1:0]     ce_valid;
  logic                 ce_commit;
  logic [3:0]           ce_i;
  logic [3:0]           ce_j;
  logic [3:0]           ce_gap;
  logic                 ce_vbank;
  logic                 ce_next_vbank;
  logic [1:0]           vbank_inflight;
  logic [1:0]           vbank_free;
  logic                 val_slot_full;
  logic                 gen_valid;
  logic                 gen_clear;
  logic                 gen_last;
  logic [1:0]           gen_a_sel;
  logic [1:0]           gen_b_sel;
  logic                 gen_conj_a;
  logic                 gen_neg;
  logic [4:0]           gen_g_idx;
  logic [3:0]           gen_v_idx;
  logic [1:0]           gen_mode;
  logic [3:0]           gen_dest;
  logic                 gen_half;
  logic [LANES-1:0]     gen_mask;
  logic [3:0]           s_last;
  logic [3:0]           pair_last;

  assign s_last = s[3:0] - 4'd1;
  assign pair_last = s[3:0] + 4'(s[0]) - 4'd1;
  assign ce_idle = (ce_state == CE_IDLE);
  // A handed group stays in the prefetch registers until it is taken.
  assign grp_take = ce_idle & group_ready &
                    (pf_commit | ((step_state == STEP_EVAL) & vbank_free[ce_next_vbank]));

  // The lanes hold one g buffer. The prefetch of the next group waits until
  // the operations of this group have read their g entries. A prefetch write
  // and a lane read both land five cycles after they are issued, and the
  // Schur terms read g in index order at one entry per cycle, as the prefetch
  // writes it, so the prefetch may start with the first Schur term.
  assign g_free = (ce_idle & (g_hold == 2'd0)) | (ce_state == CE_SCHUR);

  always_ff @(posedge clk) begin
    if (rst) begin
      g_hold <= '0;
    end else if (!ce_idle) begin
      g_hold <= 2'(G_HOLD);
    end else if (g_hold != 2'd0) begin
      g_hold <= g_hold - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_state <= CE_IDLE;
      ce_next_vbank <= 1'b0;
      recompute_done <= 1'b0;
    end else begin
      recompute_done <= 1'b0;
      case (ce_state)
        CE_IDLE: begin
          if (grp_take) begin
            ce_k <= pf_k;
            ce_valid <= pf_commit ? LANES'(1) : pf_valid;
            ce_commit <= pf_commit;
            ce_vbank <= ce_next_vbank;
            ce_next_vbank <= ~ce_next_vbank & (V_BANKS > 1);
            ce_i <= '0;
            ce_j <= '0;
            if (s == 5'd0) begin
              ce_state <= CE_GAP;
              ce_gap <= 4'd0;
            end else begin
              ce_state <= CE_VEC;
            end
          end
        end
        CE_VEC: begin
          ce_j <= ce_j + 4'd1;
          if (ce_commit) begin
            if (ce_j == pair_last) begin
              ce_j <= '0;
              ce_i <= ce_i + 4'd2;
              if (5'(ce_i) + 5'd2 >= s) begin
                ce_i <= '0;
                recompute_done <= 1'b1;
                ce_state <= CE_IDLE;
              end
            end
          end else if (ce_j == s_last) begin
            ce_j <= '0;
            ce_i <= ce_i + 4'd1;
            if (ce_i == s_last) begin
              // Schur term i reads v_i eight cycles after the last term of
              // row i, and row i ends s - 1 - i terms before the vector phase
              // does, so the wait shrinks as the rows get longer.
              ce_i <= '0;
              ce_state <= CE_GAP;
              ce_gap <= (s > 5'd6) ? 4'd0 : 4'(5'd6 - s);
            end
          end
        end
        CE_GAP: begin
          if (ce_gap != 4'd0) begin
            ce_gap <= ce_gap - 4'd1;
          end else if (!val_slot_full) begin
            ce_state <= CE_SCALE;
          end
        end
        CE_SCALE: begin
          ce_i <= '0;
          ce_state <= (s == 5'd0) ? CE_IDLE : CE_SCHUR;
        end
        CE_SCHUR: begin
          ce_i <= ce_i + 4'd1;
          if (ce_i == s_last) begin
            ce_state <= CE_IDLE;
          end
        end
        default: ce_state <= CE_IDLE;
      endcase
    end
  end

  always_comb begin
    gen_valid = 1'b0;
    gen_clear = 1'b0;
    gen_last = 1'b0;
    gen_a_sel = SEL_BUS;
    gen_b_sel = SEL_G;
    gen_conj_a = 1'b0;
    gen_neg = 1'b0;
    gen_g_idx = 5'(ce_j);
    gen_v_idx = ce_i;
    gen_mode = MODE_VEC;
    gen_dest = ce_i;
    gen_half = ce_j[0];
    gen_mask = ce_valid;
    if (ce_state == CE_VEC && ce_commit) begin
      gen_valid = (5'(ce_j) < s);
      gen_clear = (ce_j == 4'd0);
      gen_last = (ce_j == s_last);
      gen_a_sel = SEL_BUSB;
      gen_mask = '0;
      gen_mask[0] = 1'b1;
      gen_mask[1] = (5'(ce_i) + 5'd1 < s);
    end else if (ce_state == CE_VEC) begin
      gen_valid = 1'b1;
      gen_clear = (ce_j == 4'd0);
      gen_last = (ce_j == s_last);
    end else if (ce_state == CE_SCALE) begin
      gen_valid = 1'b1;
      gen_clear = 1'b1;
      gen_last = (s == 5'd0);
      gen_a_sel = SEL_G;
      gen_b_sel = SEL_SCALE;
      gen_g_idx = 5'(GIDX_DIAG);
      gen_mode = MODE_SCHUR;
    end else if (ce_state == CE_SCHUR) begin
      gen_valid = 1'b1;
      gen_last = (ce_i == s_last);
      gen_a_sel = SEL_G;
      gen_b_sel = SEL_V;
      gen_conj_a = 1'b1;
      gen_neg = 1'b1;
      gen_g_idx = 5'(ce_i);
      gen_mode = MODE_SCHUR;
    end
  end

  assign commit_v_bank = ce_vbank;

  // Inverse reads ahead of the operations. Outside the recompute an odd
  // column takes its entry from the word that the even column read, which
  // the bank's output register still holds, so each word is read once.
  always_ff @(posedge clk) begin
    if (rst) begin
      a_rd_en <= 1'b0;
    end else begin
      a_rd_en <= (ce_state == CE_VEC) & (ce_commit | ~ce_j[0]);
    end
    a_rd_addr <= {ce_i[3:0] + 4'(ce_commit & ce_j[0]), ce_j[3:1]};
  end

  logic [3:1] a_rd_skipped;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_rd_skipped <= '0;
    end else begin
      a_rd_skipped <= {a_rd_skipped[2:1], (ce_state == CE_VEC) & ~ce_commit & ce_j[0]};
    end
  end

  // Word of the even column still in the output register for the odd one
  odd_column_word_held : assert property (@(posedge clk) disable iff (rst)
                                          a_rd_skipped[3] |-> $stable(a_q));

  // In the recompute, lanes 0 and 1 take rows 2p and 2p + 1 on their own
  // buses, which leave through a half select without a register of their
  // own. Row 2p is read first and held for two cycles. The low half of row
  // 2p + 1 is taken as it arrives and its high half is held for the next.
  logic [3:1]  at_pair;
  logic [3:1]  at_odd;
  logic [63:0] pair_word;
  logic [31:0] pair_odd_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      at_pair <= '0;
    end else begin
      at_pair <= {at_pair[2:1], (ce_state == CE_VEC) & ce_commit};
    end
    at_odd <= {at_odd[2:1], ce_j[0]};
    if (at_pair[3] && !at_odd[3]) begin
      pair_word <= a_q;
    end
    if (at_pair[3] && at_odd[3]) begin
      pair_odd_high <= a_q[63:32];
    end
  end

  logic [3:1]              dl_valid;
  logic [3:1][LANES-1:0]   dl_mask;
  logic [3:1]              dl_clear;
  logic [3:1]              dl_last;
  logic [3:1][1:0]         dl_a_sel;
  logic [3:1][1:0]         dl_b_sel;
  logic [3:1]              dl_conj_a;
  logic [3:1]              dl_neg;
  logic [3:1][4:0]         dl_g_idx;
  logic [3:1][3:0]         dl_v_idx;
  logic [3:1]              dl_v_bank;
  logic [3:1][1:0]         dl_mode;
  logic [3:1][3:0]         dl_dest;
  logic [4:1]              dl_half;
  logic                    dl_shift;

  // Operations meet the inverse words four cycles after they are generated.
  localparam int TAP = 3;

  // The pair buses read the half select once more after the tap, so the
  // line shifts while the engine or any stage is busy.
  assign dl_shift = ~ce_idle | (|dl_valid);

  always_comb begin
    bus_pair[0] = dl_half[4] ? pair_word[63:32] : pair_word[31:0];
    bus_pair[1] = dl_half[4] ? pair_odd_high : a_q[31:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dl_valid <= '0;
      op_valid <= '0;
    end else begin
      dl_valid <= {dl_valid[2:1], gen_valid};
      op_valid <= dl_valid[TAP] ? dl_mask[TAP] : '0;
    end
    if (dl_shift) begin
      dl_mask <= {dl_mask[2:1], gen_mask};
      dl_clear <= {dl_clear[2:1], gen_clear};
      dl_last <= {dl_last[2:1], gen_last};
      dl_a_sel <= {dl_a_sel[2:1], gen_a_sel};
      dl_b_sel <= {dl_b_sel[2:1], gen_b_sel};
      dl_conj_a <= {dl_conj_a[2:1], gen_conj_a};
      dl_neg <= {dl_neg[2:1], gen_neg};
      dl_g_idx <= {dl_g_idx[2:1], gen_g_idx};
      dl_v_idx <= {dl_v_idx[2:1], gen_v_idx};
      dl_v_bank <= {dl_v_bank[2:1], ce_vbank};
      dl_mode <= {dl_mode[2:1], gen_mode};
      dl_dest <= {dl_dest[2:1], gen_dest};
      dl_half <= {dl_half[3:1], gen_half};
    end

    if (dl_valid[TAP]) begin
      op_clear <= dl_clear[TAP];
      op_last <= dl_last[TAP];
      op_a_sel <= dl_a_sel[TAP];
      op_b_sel <= dl_b_sel[TAP];
      op_conj_a <= dl_conj_a[TAP];
      op_neg <= dl_neg[TAP];
      op_g_idx <= dl_g_idx[TAP];
      op_v_idx <= dl_v_idx[TAP];
      op_v_bank <= dl_v_bank[TAP];
      op_mode <= dl_mode[TAP];
      op_dest <= dl_dest[TAP];
      bus_a <= dl_half[3] ? a_q[63:32] : a_q[31:0];
    end
  end

  // Vector rounding shift ea - 11
  always_ff @(posedge clk) begin
    logic signed [8:0] shift_wide;
    shift_wide = 9'(ea) - 9'sd11;
    if (dl_valid[TAP]) begin
      if (shift_wide > 9'sd48) begin
        op_shift <= 7'sd48;
      end else if (shift_wide < -9'sd32) begin
        op_shift <= -7'sd32;
      end else begin
        op_shift <= 7'(shift_wide);
      end
    end
  end

  // Operation fields held while no operation is issued, and the delay line
  // while it and the engine are empty
  op_fields_held : assert property (@(posedge clk) !dl_valid[TAP] |=> op_valid == '0 || rst);
  dl_fields_held : assert property (@(posedge clk) !dl_shift |=> (dl_valid == '0 && op_valid == '0) || rst);

  // --------------------------------------------------------------------------
  // Candidate validation
  // --------------------------------------------------------------------------

  // The lanes hold c and the diagonal entry until the next Schur group, which
  // cannot start while the slot is full, so both are read in place.
  logic [LANES-1:0][4:0]     val_k;
  logic [LANES-1:0]          val_lane_valid;
  logic                      val_vbank;
  logic [LANES-1:0]          val_pass;
  logic                      val_push;
  logic [2:0]                val_lane;
  logic [24:0]               val_c_pick;
  logic                      val_pass_pick;
  logic [4:0]                val_k_pick;
  logic [2:0]                tag_lane;
  logic [4:0]                tag_k;
  logic [LANES-1:0]          floor_pass;

  always_comb begin
    val_c_pick = '0;
    val_k_pick = '0;
    val_pass_pick = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (val_lane == 3'(l)) begin
        val_c_pick = res_c[l][24:0];
        val_k_pick = val_k[l];
        val_pass_pick = val_pass[l];
      end
    end
  end

  // Floor test c * 2^F > Gkk * 2^9, taken as c > floor(Gkk * 2^9 / 2^F)
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      floor_pass[l] = $signed(res_c[l]) > 26'($signed({res_gkk[l], 9'd0}) >>> cfg_floor);
    end
  end

  // Validation slot
  always_ff @(posedge clk) begin
    if (rst) begin
      val_slot_full <= 1'b0;
      val_push <= 1'b0;
      vbank_inflight <= '0;
      recip_in_valid <= 1'b0;
      push_count <= '0;
    end else begin
      recip_in_valid <= 1'b0;
      if (step_begin) begin
        push_count <= '0;
      end
      if (grp_take && !pf_commit) begin
        vbank_inflight[ce_next_vbank] <= 1'b1;
      end
      if (ce_state == CE_GAP && ce_gap == 4'd0 && !val_slot_full) begin
        val_slot_full <= 1'b1;
        val_k <= ce_k;
        val_lane_valid <= ce_valid;
        val_vbank <= ce_vbank;
      end
      if (res_valid && res_mode == MODE_SCHUR) begin
        val_pass <= val_lane_valid & floor_pass;
        val_push <= 1'b1;
        val_lane <= '0;
      end
      if (val_push && outstanding < 5'(QUEUE_DEPTH)) begin
        if (val_pass_pick) begin
          recip_in_valid <= 1'b1;
          recip_in_c <= val_c_pick;
          push_count <= push_count + 6'd1;
        end
        val_lane <= val_lane + 3'd1;
        if (val_lane == 3'(LANES - 1)) begin
          val_push <= 1'b0;
          val_slot_full <= 1'b0;
          vbank_inflight[val_vbank] <= 1'b0;
        end
      end
    end
  end

  assign val_busy = val_slot_full;

  // --------------------------------------------------------------------------
  // Reciprocal tags and candidate queue
  // --------------------------------------------------------------------------

  // An entry stays in the queue until the rate unit returns its result, so
  // that the argmax can take the reciprocal of its best candidate from it.
  // Tag fields bank, lane, user; queue fields bank, rm, er, lane, user
  logic [QUEUE_DEPTH-1:0][8:0] tag_mem;
  logic [QUEUE_BITS-1:0] tag_wr;
  logic [QUEUE_BITS-1:0] tag_rd;

  logic              tag_vbank;

  assign {tag_vbank, tag_lane, tag_k} = tag_mem[tag_rd];

  logic [QUEUE_DEPTH-1:0][29:0] queue_mem;
  logic [QUEUE_BITS-1:0] queue_wr;
  logic [QUEUE_BITS-1:0] queue_rd;
  logic [QUEUE_BITS-1:0] queue_done;
  logic [QUEUE_BITS:0] queue_count;
  logic [29:0]       queue_head;
  logic [20:0]       queue_result;
  logic              queue_pop;
  logic              rate_hold;
  logic [1:0]        accept_delay;
  logic              v_busy_q;
  logic [1:0][3:0]   bank_pending;
  logic              recip_push;

  assign recip_push = val_push & (outstanding < 5'(QUEUE_DEPTH)) & val_pass_pick;
  assign queue_head = queue_mem[queue_rd];
  assign queue_result = queue_mem[queue_done][28:8];
  assign rate_hold = v_busy_q | (|accept_delay);
  assign cand_valid = (queue_count != '0) & ((queue_head[29] == rate_v_bank) | ~rate_hold);
  assign queue_pop = cand_valid & cand_ready;
  assign cand_k = queue_head[4:0];
  assign cand_lane = queue_head[7:5];
  assign cand_er = queue_head[12:8];
  assign cand_rm = queue_head[28:13];
  assign cand_e = e_table[cand_k];
  assign cand_s = s;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_wr <= '0;
      tag_rd <= '0;
      queue_wr <= '0;
      queue_rd <= '0;
      queue_done <= '0;
      queue_count <= '0;
      outstanding <= '0;
      accept_delay <= '0;
      v_busy_q <= 1'b0;
      bank_pending <= '0;
      rate_v_bank <= 1'b0;
    end else begin
      accept_delay <= {accept_delay[0], queue_pop};
      v_busy_q <= v_busy;
      if (recip_push) begin
        tag_mem[tag_wr] <= {val_vbank, val_lane, val_k_pick};
        tag_wr <= tag_wr + 1'b1;
      end
      if (recip_out_valid) begin
        tag_rd <= tag_rd + 1'b1;
        queue_mem[queue_wr] <= {tag_vbank, recip_out_rm, recip_out_er, tag_lane, tag_k};
        queue_wr <= queue_wr + 1'b1;
      end
      if (queue_pop) begin
        queue_rd <= queue_rd + 1'b1;
        rate_v_bank <= queue_head[29];
      end
      if (rate_res_valid) begin
        queue_done <= queue_done + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(recip_out_valid) - (QUEUE_BITS+1)'(queue_pop);
      outstanding <= outstanding + 5'(recip_push) - 5'(rate_res_valid);
      for (int b = 0; b < 2; b++) begin
        bank_pending[b] <= bank_pending[b] + 4'(recip_push && val_vbank == 1'(b))
                                          - 4'(queue_pop && queue_head[29] == 1'(b));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      vbank_free[b] = ~vbank_inflight[b] & (bank_pending[b] == 4'd0) &
                      ~((rate_v_bank == 1'(b)) & rate_hold);
    end
  end

  // --------------------------------------------------------------------------
  // Argmax
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
      result_count <= '0;
    end else begin
      if (step_begin) begin
        best_valid <= 1'b0;
        result_count <= '0;
      end else if (rate_res_valid) begin
        result_count <= result_count + 6'd1;
        if (!best_valid || rate_res_rate > best_rate) begin
          best_valid <= 1'b1;
          best_k <= rate_res_k;
          best_rate <= rate_res_rate;
          best_rm <= queue_result[20:5];
          best_er <= queue_result[4:0];
        end
      end
    end
  end

endmodule
