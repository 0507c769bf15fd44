// ============================================================================
// select_ctrl.sv    Greedy user selection steps and commit control
// ============================================================================

module select_ctrl #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          start,
  input  logic [5:0]                    cfg_n,
  input  logic [4:0]                    k_eff,
  input  logic [4:0]                    cfg_floor,
  input  logic                          cfg_stop_rule,
  input  logic [31:0][4:0]              e_table,
  output logic                          done,
  output logic [4:0]                    sel_count,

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
  output logic                          op_g_bank,
  output logic                          op_v_bank,
  output logic [1:0]                    op_mode,
  output logic [6:0]                    op_shift,
  output logic [3:0]                    op_dest,
  output logic [31:0]                   bus_a,
  output logic [1:0][31:0]              bus_pair,

  // g buffer writes
  output logic [LANES-1:0]              g_we,
  output logic                          g_wbank,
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
  localparam int         QUEUE_DEPTH = 16;

  // --------------------------------------------------------------------------
  // Selected list
  // --------------------------------------------------------------------------

  logic [15:0][4:0] list_user;
  logic [15:0][4:0] list_e;
  logic [31:0]      selected;
  logic [4:0]       s;

  assign sel_count = s;
  assign sel_e = list_e[sel_idx];
  assign sel_user = list_user[sel_idx];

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
  logic [19:0] prev_rate;
  logic [5:0]  push_count;
  logic [5:0]  result_count;
  logic        recompute_begin;
  logic        recompute_done;
  logic        early_begin;
  logic        early_ok;
  logic [3:0]  settle;
  logic [31:0][20:0] recip_table;

  // Prefetch and compute status
  logic        pf_step_done;
  logic        group_ready;
  logic        ce_idle;
  logic        val_busy;
  logic [4:0]  outstanding;

  assign early_ok = (s + 5'd1 < k_eff);

  assign eval_done = pf_step_done & ~group_ready & ce_idle & ~val_busy &
                     (outstanding == 5'd0) & (result_count == push_count);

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
      prev_rate <= '0;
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
            prev_rate <= '0;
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
          if (!best_valid || (cfg_stop_rule && best_rate <= prev_rate)) begin
            done <= 1'b1;
            step_state <= STEP_IDLE;
          end else begin
            list_user[s[3:0]] <= best_k;
            list_e[s[3:0]] <= e_table[best_k];
            winner_user <= best_k;
            winner_e <= e_table[best_k];
            commit_rm <= recip_table[best_k][20:5];
            commit_er <= recip_table[best_k][4:0];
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
            prev_rate <= best_rate;
            step_state <= STEP_CHECK;
          end
        end
        default: step_state <= STEP_IDLE;
      endcase
    end
  end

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
  logic                 pf_bank;
  logic [4:0]           pf_s;
  logic [31:0]          pf_mask;
  logic                 pf_armed;

  logic [LANES-1:0][4:0] grp_k;
  logic [LANES-1:0]     grp_valid;
  logic                 grp_bank;
  logic                 grp_commit;
  logic                 grp_take;

  logic [31:0]          remaining;
  logic                 found;
  logic [4:0]           found_k;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      remaining[k] = (6'(k) < cfg_n) & ~pf_mask[k] & (6'(k) >= pf_ptr);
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
  logic [3:1]        pt_gbank;
  logic [3:1]        pt_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_state <= PF_IDLE;
      pf_step_done <= 1'b1;
      pf_armed <= 1'b0;
      group_ready <= 1'b0;
      gr_ce <= '0;
      pt_valid[1] <= 1'b0;
      pf_bank <= 1'b0;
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
            pf_mask <= selected;
            pf_ptr <= '0;
            pf_lane <= '0;
            pf_valid <= '0;
            pf_step_done <= recompute_begin;
            pf_state <= PF_FIND;
          end else if (early_begin) begin
            pf_commit <= 1'b0;
            pf_s <= s + 5'd1;
            pf_mask <= selected | (32'd1 << best_k);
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
          pt_gbank[1] <= pf_bank;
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
            grp_k <= pf_k;
            grp_valid <= pf_valid;
            grp_bank <= pf_bank;
            grp_commit <= pf_commit;
            pf_bank <= ~pf_bank;
            pf_state <= PF_WAIT;
          end
        end
        PF_WAIT: begin
          if (!group_ready) begin
            pf_lane <= '0;
            pf_valid <= '0;
            if (pf_commit && early_ok) begin
              pf_commit <= 1'b0;
              pf_s <= s + 5'd1;
              pf_mask <= selected | (32'd1 << best_k);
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
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pt_valid[3:2] <= '0;
    end else begin
      pt_valid[3:2] <= pt_valid[2:1];
    end
    pt_lane[3:2] <= pt_lane[2:1];
    pt_idx[3:2] <= pt_idx[2:1];
    pt_half[3:2] <= pt_half[2:1];
    pt_conj[3:2] <= pt_conj[2:1];
    pt_bank[3:2] <= pt_bank[2:1];
    pt_gbank[3:2] <= pt_gbank[2:1];
    pt_pair[3:2] <= pt_pair[2:1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      g_we <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        g_we[l] <= pt_valid[3] & ((pt_lane[3] == 3'(l)) | (pt_pair[3] & (l == 1)));
      end
    end
    g_wbank <= pt_gbank[3];
    g_widx <= pt_idx[3];
    g_wconj <= pt_conj[3];
    g_wdata <= pt_half[3] ? g_q[pt_bank[3]][63:32] : g_q[pt_bank[3]][31:0];
  end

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
  logic                 ce_gbank;
  logic                 ce_vbank;
  logic                 ce_commit;
  logic                 ce_next_vbank;
  logic [3:0]           ce_i;
  logic [3:0]           ce_j;
  logic [3:0]           ce_gap;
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
  assign grp_take = ce_idle & group_ready &
                    (grp_commit | ((step_state == STEP_EVAL) & vbank_free[ce_next_vbank]));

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
            ce_k <= grp_k;
            ce_valid <= grp_commit ? LANES'(1) : grp_valid;
            ce_gbank <= grp_bank;
            ce_vbank <= ce_next_vbank;
            ce_commit <= grp_commit;
            ce_next_vbank <= ~ce_next_vbank;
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

  assign commit_v_bank = ce_vbank;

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

  // Inverse reads ahead of the operations
  always_ff @(posedge clk) begin
    if (rst) begin
      a_rd_en <= 1'b0;
    end else begin
      a_rd_en <= (ce_state == CE_VEC);
    end
    a_rd_addr <= {ce_i[3:0] + 4'(ce_commit & ce_j[0]), ce_j[3:1]};
  end

  // In the recompute, lanes 0 and 1 take rows 2p and 2p + 1 on their own
  // buses. Row 2p is read first, so its word is held one cycle longer to
  // line up with the word of row 2p + 1.
  logic [3:1]  at_pair;
  logic [3:1]  at_odd;
  logic [63:0] pair_word;
  logic [63:0] pair_word_hold;
  logic [63:0] pair_word_odd;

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
      pair_word_odd <= a_q;
    end
    pair_word_hold <= pair_word;
  end

  logic [5:1]              dl_valid;
  logic [5:1][LANES-1:0]   dl_mask;
  logic [5:1]              dl_clear;
  logic [5:1]              dl_last;
  logic [5:1][1:0]         dl_a_sel;
  logic [5:1][1:0]         dl_b_sel;
  logic [5:1]              dl_conj_a;
  logic [5:1]              dl_neg;
  logic [5:1][4:0]         dl_g_idx;
  logic [5:1][3:0]         dl_v_idx;
  logic [5:1]              dl_g_bank;
  logic [5:1]              dl_v_bank;
  logic [5:1][1:0]         dl_mode;
  logic [5:1][3:0]         dl_dest;
  logic [5:1]              dl_half;
  logic [2:0]              tap;

  // Operations meet the inverse words four cycles after they are generated,
  // and six in the recompute, where the row pair is lined up first.
  assign tap = ce_commit ? 3'd5 : 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      dl_valid <= '0;
      op_valid <= '0;
    end else begin
      dl_valid <= {dl_valid[4:1], gen_valid};
      op_valid <= dl_valid[tap] ? dl_mask[tap] : '0;
    end
    dl_mask <= {dl_mask[4:1], gen_mask};
    dl_clear <= {dl_clear[4:1], gen_clear};
    dl_last <= {dl_last[4:1], gen_last};
    dl_a_sel <= {dl_a_sel[4:1], gen_a_sel};
    dl_b_sel <= {dl_b_sel[4:1], gen_b_sel};
    dl_conj_a <= {dl_conj_a[4:1], gen_conj_a};
    dl_neg <= {dl_neg[4:1], gen_neg};
    dl_g_idx <= {dl_g_idx[4:1], gen_g_idx};
    dl_v_idx <= {dl_v_idx[4:1], gen_v_idx};
    dl_g_bank <= {dl_g_bank[4:1], ce_gbank};
    dl_v_bank <= {dl_v_bank[4:1], ce_vbank};
    dl_mode <= {dl_mode[4:1], gen_mode};
    dl_dest <= {dl_dest[4:1], gen_dest};
    dl_half <= {dl_half[4:1], gen_half};

    op_clear <= dl_clear[tap];
    op_last <= dl_last[tap];
    op_a_sel <= dl_a_sel[tap];
    op_b_sel <= dl_b_sel[tap];
    op_conj_a <= dl_conj_a[tap];
    op_neg <= dl_neg[tap];
    op_g_idx <= dl_g_idx[tap];
    op_v_idx <= dl_v_idx[tap];
    op_g_bank <= dl_g_bank[tap];
    op_v_bank <= dl_v_bank[tap];
    op_mode <= dl_mode[tap];
    op_dest <= dl_dest[tap];
    bus_a <= dl_half[3] ? a_q[63:32] : a_q[31:0];
    bus_pair[0] <= dl_half[5] ? pair_word_hold[63:32] : pair_word_hold[31:0];
    bus_pair[1] <= dl_half[5] ? pair_word_odd[63:32] : pair_word_odd[31:0];
  end

  // Vector rounding shift ea - 11
  always_ff @(posedge clk) begin
    logic signed [8:0] shift_wide;
    shift_wide = 9'(ea) - 9'sd11;
    if (shift_wide > 9'sd48) begin
      op_shift <= 7'sd48;
    end else if (shift_wide < -9'sd32) begin
      op_shift <= -7'sd32;
    end else begin
      op_shift <= 7'(shift_wide);
    end
  end

  // --------------------------------------------------------------------------
  // Candidate validation
  // --------------------------------------------------------------------------

  logic [LANES-1:0][4:0]     val_k;
  logic [LANES-1:0]          val_lane_valid;
  logic                      val_vbank;
  logic [LANES-1:0][25:0]    val_c;
  logic [LANES-1:0][15:0]    val_gkk;
  logic                      val_compare;
  logic [LANES-1:0]          val_pass;
  logic                      val_push;
  logic [2:0]                val_lane;
  logic [LANES-1:0][56:0]    val_lhs;
  logic [LANES-1:0][24:0]    val_rhs;
  logic                      val_shifted;
  logic [24:0]               val_c_pick;
  logic                      val_pass_pick;
  logic [4:0]                val_k_pick;

  always_comb begin
    val_c_pick = '0;
    val_k_pick = '0;
    val_pass_pick = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (val_lane == 3'(l)) begin
        val_c_pick = val_c[l][24:0];
        val_k_pick = val_k[l];
        val_pass_pick = val_pass[l];
      end
    end
  end

  // Validation slot and floor compare
  always_ff @(posedge clk) begin
    if (rst) begin
      val_slot_full <= 1'b0;
      val_shifted <= 1'b0;
      val_compare <= 1'b0;
      val_push <= 1'b0;
      vbank_inflight <= '0;
      recip_in_valid <= 1'b0;
      push_count <= '0;
    end else begin
      recip_in_valid <= 1'b0;
      val_shifted <= 1'b0;
      val_compare <= 1'b0;
      if (step_begin) begin
        push_count <= '0;
      end
      if (grp_take && !grp_commit) begin
        vbank_inflight[ce_next_vbank] <= 1'b1;
      end
      if (ce_state == CE_GAP && ce_gap == 4'd0 && !val_slot_full) begin
        val_slot_full <= 1'b1;
        val_k <= ce_k;
        val_lane_valid <= ce_valid;
        val_vbank <= ce_vbank;
      end
      if (res_valid && res_mode == MODE_SCHUR) begin
        val_c <= res_c;
        val_gkk <= res_gkk;
        val_shifted <= 1'b1;
      end
      if (val_shifted) begin
        for (int l = 0; l < LANES; l++) begin
          val_lhs[l] <= 57'($signed(val_c[l])) <<< cfg_floor;
          val_rhs[l] <= 25'($signed(val_gkk[l])) <<< 9;
        end
        val_compare <= 1'b1;
      end
      if (val_compare) begin
        for (int l = 0; l < LANES; l++) begin
          val_pass[l] <= val_lane_valid[l] & ($signed(val_lhs[l]) > 57'($signed(val_rhs[l])));
        end
        val_push <= 1'b1;
        val_lane <= '0;
      end
      if (val_push && outstanding < 5'(QUEUE_DEPTH - 1)) begin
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

  // Tag fields bank, lane, user; queue fields bank, e, rm, er, lane, user
  logic [7:0][8:0]   tag_mem;
  logic [2:0]        tag_wr;
  logic [2:0]        tag_rd;
  logic [8:0]        tag_out;

  assign tag_out = tag_mem[tag_rd];

  logic [QUEUE_DEPTH-1:0][34:0] queue_mem;
  logic [3:0]        queue_wr;
  logic [3:0]        queue_rd;
  logic [4:0]        queue_count;
  logic [34:0]       queue_head;
  logic              queue_pop;
  logic              rate_hold;
  logic [1:0]        accept_delay;
  logic              v_busy_q;
  logic [1:0][4:0]   bank_pending;
  logic              recip_push;

  assign recip_push = val_push & (outstanding < 5'(QUEUE_DEPTH - 1)) & val_pass_pick;
  assign queue_head = queue_mem[queue_rd];
  assign rate_hold = v_busy_q | (|accept_delay);
  assign cand_valid = (queue_count != 5'd0) & ((queue_head[34] == rate_v_bank) | ~rate_hold);
  assign queue_pop = cand_valid & cand_ready;
  assign cand_k = queue_head[4:0];
  assign cand_lane = queue_head[7:5];
  assign cand_er = queue_head[12:8];
  assign cand_rm = queue_head[28:13];
  assign cand_e = queue_head[33:29];
  assign cand_s = s;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_wr <= '0;
      tag_rd <= '0;
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
      outstanding <= '0;
      accept_delay <= '0;
      v_busy_q <= 1'b0;
      rate_v_bank <= 1'b0;
      bank_pending <= '0;
    end else begin
      accept_delay <= {accept_delay[0], queue_pop};
      v_busy_q <= v_busy;
      if (recip_push) begin
        tag_mem[tag_wr] <= {val_vbank, val_lane, val_k_pick};
        tag_wr <= tag_wr + 3'd1;
      end
      if (recip_out_valid) begin
        tag_rd <= tag_rd + 3'd1;
        queue_mem[queue_wr] <= {tag_out[8], e_table[tag_out[4:0]], recip_out_rm, recip_out_er, tag_out[7:0]};
        queue_wr <= queue_wr + 4'd1;
      end
      queue_count <= queue_count + 5'(recip_out_valid) - 5'(queue_pop);
      outstanding <= outstanding + 5'(recip_push) - 5'(queue_pop);
      if (queue_pop) begin
        queue_rd <= queue_rd + 4'd1;
        rate_v_bank <= queue_head[34];
      end
      for (int b = 0; b < 2; b++) begin
        bank_pending[b] <= bank_pending[b] + 5'(recip_push && val_vbank == 1'(b))
                                          - 5'(queue_pop && queue_head[34] == 1'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (recip_out_valid) begin
      recip_table[tag_out[4:0]] <= {recip_out_rm, recip_out_er};
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      vbank_free[b] = ~vbank_inflight[b] & (bank_pending[b] == 5'd0) &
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
        end
      end
    end
  end

endmodule
