// ============================================================================
// commit_unit.sv    Bordered inverse update after each selection
// ============================================================================

module commit_unit #(
  parameter int A_RD_LATENCY = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               start,
  output logic               busy,
  output logic               done,

  // At most 15 users are selected before a commit, so bit 4 is not used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]         s,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]        rm,
  input  logic [4:0]         er,
  input  logic [4:0]         winner_e,
  input  logic [4:0]         winner_user,

  // winner's v in lane 0
  output logic               v_req,
  output logic [3:0]         v_idx,
  input  logic [31:0]        v_data,

  // selected list
  output logic [3:0]         sel_idx,
  input  logic [4:0]         sel_e,
  input  logic [4:0]         sel_user,

  // inverse banks
  output logic               a_rd_en,
  output logic               a_rd_bank,
  output logic [6:0]         a_rd_addr,
  input  logic [63:0]        a_rd_data,
  output logic               a_wr_en,
  output logic               a_wr_bank,
  output logic [6:0]         a_wr_addr,
  output logic [63:0]        a_wr_data,
  output logic               active_bank,
  output logic signed [7:0]  ea,

  // noise table writes
  output logic               na_we,
  output logic [3:0]         na_idx,
  output logic signed [15:0] na_diag,
  output logic signed [7:0]  na_ea,
  output logic [4:0]         na_e,
  output logic [4:0]         na_user
);

  // --------------------------------------------------------------------------
  // Operations
  // --------------------------------------------------------------------------

  // Entries (kind[2] set) run the whole pipeline. SCAN reads v for bw and
  // ROW_V loads v_i ahead of row i.
  localparam logic [2:0] KIND_SCAN  = 3'd0;
  localparam logic [2:0] KIND_ROW_V = 3'd1;
  localparam logic [2:0] KIND_INNER = 3'd4;
  localparam logic [2:0] KIND_BCOL  = 3'd5;
  localparam logic [2:0] KIND_BROW  = 3'd6;
  localparam logic [2:0] KIND_DIAG  = 3'd7;

  typedef struct packed {
    logic [2:0] kind;
    logic [3:0] row;
    logic [3:0] col;
    logic       last;
  } op_t;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    SCAN_WAIT,
    EXPONENT,
    AMOUNTS,
    STREAM,
    DRAIN
  } state_t;

  state_t state;

  // commit inputs
  logic [3:0]  s_q;
  logic [15:0] rm_q;
  logic [4:0]  er_q;
  logic [4:0]  winner_e_q;
  logic [4:0]  winner_user_q;

  // issue
  logic [3:0]  row;
  logic [3:0]  col;
  logic        fetch_row;
  logic        issue_valid;
  op_t         issue_op;
  logic        issue_vread;
  logic [3:0]  issue_vindex;

  // exponent and shift amounts
  logic [16:0]       peak_v;
  logic [4:0]        bw;
  logic [3:0]        ba;
  logic signed [9:0] exp_border;
  logic signed [9:0] exp_inverse;
  logic signed [9:0] exp_product;
  logic signed [9:0] exp_min;
  logic signed [7:0] ea_new;
  logic signed [9:0] amount_t1;
  logic signed [9:0] amount_t2;
  logic signed [9:0] amount_border;
  logic signed [9:0] amount_diag;
  logic [5:0]        shift_t1;
  logic [5:0]        shift_t2;
  logic [5:0]        shift_border;
  logic [5:0]        shift_diag;

  // capture
  logic        capture_valid;
  op_t         capture_op;
  logic [31:0] capture_v;
  logic [31:0] capture_a;
  logic [31:0] row_v;

  // finish
  logic        finish;
  logic [14:0] peak_diag;
  logic [3:0]  ba_new;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  assign busy = (state != IDLE);

  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      s_q           <= s[3:0];
      rm_q          <= rm;
      er_q          <= er;
      winner_e_q    <= winner_e;
      winner_user_q <= winner_user;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state       <= IDLE;
      issue_valid <= 1'b0;
      done        <= 1'b0;
      active_bank <= 1'b0;
      ea          <= '0;
      ba          <= '0;
    end else begin
      issue_valid <= 1'b0;
      done        <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            col   <= '0;
            state <= (s[3:0] == 4'd0) ? EXPONENT : SCAN;
          end
        end

        SCAN: begin
          issue_valid   <= 1'b1;
          issue_op      <= '{kind: KIND_SCAN, row: 4'd0, col: col, last: (col == s_q - 4'd1)};
          issue_vread   <= 1'b1;
          issue_vindex  <= col;
          col           <= col + 4'd1;
          if (col == s_q - 4'd1) begin
            state <= SCAN_WAIT;
          end
        end

        SCAN_WAIT: begin
          if (capture_valid && capture_op.kind == KIND_SCAN && capture_op.last) begin
            state <= EXPONENT;
          end
        end

        EXPONENT: begin
          state <= AMOUNTS;
        end

        AMOUNTS: begin
          row       <= '0;
          col       <= '0;
          fetch_row <= (s_q != 4'd0);
          state     <= STREAM;
        end

        STREAM: begin
          issue_valid <= 1'b1;
          if (fetch_row) begin
            issue_op     <= '{kind: KIND_ROW_V, row: row, col: 4'd0, last: 1'b0};
            issue_vread  <= 1'b1;
            issue_vindex <= row;
            fetch_row    <= 1'b0;
          end else begin
            issue_op.row  <= row;
            issue_op.col  <= col;
            issue_op.last <= (row == s_q) && (col == s_q);
            issue_vindex  <= col;
            if (row != s_q && col != s_q) begin
              issue_op.kind <= KIND_INNER;
              issue_vread   <= 1'b1;
            end else if (row != s_q) begin
              issue_op.kind <= KIND_BCOL;
              issue_vread   <= 1'b0;
            end else if (col != s_q) begin
              issue_op.kind <= KIND_BROW;
              issue_vread   <= 1'b1;
            end else begin
              issue_op.kind <= KIND_DIAG;
              issue_vread   <= 1'b0;
            end
            if (col == s_q) begin
              row       <= row + 4'd1;
              col       <= '0;
              fetch_row <= (row + 4'd1 != s_q);
              if (row == s_q) begin
                state <= DRAIN;
              end
            end else begin
              col <= col + 4'd1;
            end
          end
        end

        DRAIN: begin
          if (finish) begin
            active_bank <= ~active_bank;
            ea          <= ea_new;
            ba          <= ba_new;
            done        <= 1'b1;
            state       <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Bank and v reads
  // --------------------------------------------------------------------------

  // Reads of v are delayed so that v_data and a_rd_data of one operation
  // arrive in the same cycle.
  assign a_rd_en   = issue_valid && issue_op.kind == KIND_INNER;
  assign a_rd_bank = active_bank;
  assign a_rd_addr = {issue_op.row, issue_op.col[3:1]};

  op_t  op_delay       [A_RD_LATENCY];
  logic op_delay_valid [A_RD_LATENCY];
  logic delay_shift;

  // Delay line moves while an operation is in it or entering
  always_comb begin
    delay_shift = issue_valid;
    for (int k = 0; k < A_RD_LATENCY - 1; k++) begin
      delay_shift = delay_shift || op_delay_valid[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int k = 0; k < A_RD_LATENCY; k++) begin
        op_delay_valid[k] <= 1'b0;
      end
    end else begin
      op_delay_valid[0] <= issue_valid;
      for (int k = 1; k < A_RD_LATENCY; k++) begin
        op_delay_valid[k] <= op_delay_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (delay_shift) begin
      op_delay[0] <= issue_op;
      for (int k = 1; k < A_RD_LATENCY; k++) begin
        op_delay[k] <= op_delay[k-1];
      end
    end
  end

  op_delay_held : assert property (@(posedge clk) disable iff (rst)
                                   !delay_shift |=> !op_delay_valid[A_RD_LATENCY-1]);

  generate
    if (A_RD_LATENCY == 1) begin : g_v_direct
      assign v_req = issue_valid && issue_vread;
      assign v_idx = issue_vindex;
    end else begin : g_v_delayed
      logic       vread_delay  [A_RD_LATENCY-1];
      logic [3:0] vindex_delay [A_RD_LATENCY-1];

      always_ff @(posedge clk) begin
        if (rst || clear) begin
          for (int k = 0; k < A_RD_LATENCY - 1; k++) begin
            vread_delay[k] <= 1'b0;
          end
        end else begin
          vread_delay[0] <= issue_valid && issue_vread;
          for (int k = 1; k < A_RD_LATENCY - 1; k++) begin
            vread_delay[k] <= vread_delay[k-1];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (delay_shift) begin
          vindex_delay[0] <= issue_vindex;
          for (int k = 1; k < A_RD_LATENCY - 1; k++) begin
            vindex_delay[k] <= vindex_delay[k-1];
          end
        end
      end

      // The top also registers v_idx[0] in the request cycle to pick the lane.
      vindex_held : assert property (@(posedge clk) disable iff (rst)
                                     !delay_shift |=> !v_req);

      assign v_req = vread_delay[A_RD_LATENCY-2];
      assign v_idx = vindex_delay[A_RD_LATENCY-2];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= op_delay_valid[A_RD_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (op_delay_valid[A_RD_LATENCY-1]) begin
      capture_op <= op_delay[A_RD_LATENCY-1];
      capture_v  <= v_data;
      capture_a  <= op_delay[A_RD_LATENCY-1].col[0] ? a_rd_data[63:32] : a_rd_data[31:0];
    end
    if (op_delay_valid[A_RD_LATENCY-1] && op_delay[A_RD_LATENCY-1].kind == KIND_ROW_V) begin
      row_v <= v_data;
    end
  end

  capture_held : assert property (@(posedge clk) disable iff (rst)
                                  !op_delay_valid[A_RD_LATENCY-1] |=> !capture_valid);

  // --------------------------------------------------------------------------
  // Exponent
  // --------------------------------------------------------------------------

  logic [16:0] magnitude_re;
  logic [16:0] magnitude_im;
  logic [16:0] magnitude;

  assign magnitude_re = capture_v[15] ? 17'd0 - {1'b1, capture_v[15:0]} : {1'b0, capture_v[15:0]};
  assign magnitude_im = capture_v[31] ? 17'd0 - {1'b1, capture_v[31:16]} : {1'b0, capture_v[31:16]};
  assign magnitude    = (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;

  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      peak_v <= '0;
    end else if (capture_valid && capture_op.kind == KIND_SCAN && magnitude > peak_v) begin
      peak_v <= magnitude;
    end
  end

  always_comb begin
    bw = '0;
    for (int i = 0; i < 17; i++) begin
      if (peak_v[i]) begin
        bw = 5'(i + 1);
      end
    end
  end

  // ea' = 15 - E, E = max(16 - er, max(bA - ea, 2 bw - 5 - er) + 1)
  assign exp_border  = 10'(er_q) - 10'sd1;
  assign exp_inverse = 10'(ea) + 10'sd14 - 10'(ba);
  assign exp_product = 10'(er_q) + 10'sd19 - 10'(2 * bw);

  always_comb begin
    exp_min = exp_border;
    if (s_q != 4'd0 && exp_inverse < exp_min) begin
      exp_min = exp_inverse;
    end
    if (s_q != 4'd0 && exp_product < exp_min) begin
      exp_min = exp_product;
    end
  end

  // The exponent stays in [-28, 30] over 16 commits, so eight bits hold it.
  always_ff @(posedge clk) begin
    if (state == EXPONENT) begin
      ea_new <= 8'(exp_min);
    end
  end

  assign na_ea = ea_new;

  // --------------------------------------------------------------------------
  // Shift amounts
  // --------------------------------------------------------------------------

  // t1 = floor(A << (ea' - ea + 8)) is taken as floor((A << 22) >> (14 + ea - ea')),
  // a right shift of 0 to 72. t2 and the border divide by 2^(er + 14 - ea') and
  // 2^(er + 11 - ea'), the corner by 2^(er - ea'). Each amount is clamped where
  // the shifted operand has no bits left (sign only for the floors, zero after
  // rounding for the border and corner), which leaves every result unchanged.
  assign amount_t1     = 10'sd14 + 10'(ea) - 10'(ea_new);
  assign amount_t2     = 10'(er_q) + 10'sd14 - 10'(ea_new);
  assign amount_border = 10'(er_q) + 10'sd11 - 10'(ea_new);
  assign amount_diag   = 10'(er_q) - 10'(ea_new);

  // t2, border and corner amounts are kept minus one, for the guard bit.
  always_ff @(posedge clk) begin
    if (state == AMOUNTS) begin
      shift_t1     <= (amount_t1 > 10'sd37) ? 6'd37 : 6'(amount_t1);
      shift_t2     <= (amount_t2 > 10'sd47) ? 6'd46 : 6'(amount_t2 - 10'sd1);
      shift_border <= (amount_border > 10'sd32) ? 6'd31 : 6'(amount_border - 10'sd1);
      shift_diag   <= (amount_diag > 10'sd17) ? 6'd16 : 6'(amount_diag - 10'sd1);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: v_i * conj(v_j) by bytes of v_j
  // --------------------------------------------------------------------------

  logic               valid_1;
  op_t                op_1;
  logic signed [23:0] rr_high_1;
  logic signed [24:0] rr_low_1;
  logic signed [23:0] ii_high_1;
  logic signed [24:0] ii_low_1;
  logic signed [23:0] ir_high_1;
  logic signed [24:0] ir_low_1;
  logic signed [23:0] ri_high_1;
  logic signed [24:0] ri_low_1;
  logic [31:0]        operand_1;
  logic [31:0]        a_1;

  logic signed [15:0] vi_re;
  logic signed [15:0] vi_im;
  logic               entry_captured;

  assign vi_re = $signed(row_v[15:0]);
  assign vi_im = $signed(row_v[31:16]);

  assign entry_captured = capture_valid && capture_op.kind[2];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= entry_captured;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_captured) begin
      op_1      <= capture_op;
      rr_high_1 <= vi_re * $signed(capture_v[15:8]);
      rr_low_1  <= vi_re * $signed({1'b0, capture_v[7:0]});
      ii_high_1 <= vi_im * $signed(capture_v[31:24]);
      ii_low_1  <= vi_im * $signed({1'b0, capture_v[23:16]});
      ir_high_1 <= vi_im * $signed(capture_v[15:8]);
      ir_low_1  <= vi_im * $signed({1'b0, capture_v[7:0]});
      ri_high_1 <= vi_re * $signed(capture_v[31:24]);
      ri_low_1  <= vi_re * $signed({1'b0, capture_v[23:16]});
      operand_1 <= (capture_op.kind == KIND_BCOL) ? row_v : capture_v;
      a_1       <= capture_a;
    end
  end

  stage_1_held : assert property (@(posedge clk) disable iff (rst)
                                  !entry_captured |=> !valid_1);

  // --------------------------------------------------------------------------
  // Stage 2: product sums and operand select
  // --------------------------------------------------------------------------

  logic               valid_2;
  op_t                op_2;
  logic signed [32:0] pv_re_2;
  logic signed [32:0] pv_im_2;
  logic [31:0]        a_2;

  logic signed [32:0] inner_re;
  logic signed [32:0] inner_im;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;

  assign inner_re   = (33'(rr_high_1) <<< 8) + (33'(ii_high_1) <<< 8) + 33'(rr_low_1) + 33'(ii_low_1);
  assign inner_im   = (33'(ir_high_1) <<< 8) - (33'(ri_high_1) <<< 8) + 33'(ir_low_1) - 33'(ri_low_1);
  assign operand_re = $signed(operand_1[15:0]);
  assign operand_im = $signed(operand_1[31:16]);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  // The border row conj(A'[j][s]) is rounded from rm * conj(-v_j) directly.
  // This is exact because rounding to nearest even is odd-symmetric and the
  // border stays below 2^14 + 1 in magnitude, so it never saturates.
  always_ff @(posedge clk) begin
    if (valid_1) begin
      op_2 <= op_1;
      a_2  <= a_1;
      case (op_1.kind)
        KIND_BCOL: begin
          pv_re_2 <= -33'(operand_re);
          pv_im_2 <= -33'(operand_im);
        end
        KIND_BROW: begin
          pv_re_2 <= -33'(operand_re);
          pv_im_2 <= 33'(operand_im);
        end
        KIND_DIAG: begin
          pv_re_2 <= 33'sd1;
          pv_im_2 <= '0;
        end
        default: begin
          pv_re_2 <= inner_re;
          pv_im_2 <= inner_im;
        end
      endcase
    end
  end

  stage_2_held : assert property (@(posedge clk) disable iff (rst)
                                  !valid_1 |=> !valid_2);

  // --------------------------------------------------------------------------
  // Stage 3: rm * pv by bytes of rm, t1 shift
  // --------------------------------------------------------------------------

  logic               valid_3;
  op_t                op_3;
  logic signed [41:0] x_re_low_3;
  logic signed [41:0] x_re_high_3;
  logic signed [41:0] x_im_low_3;
  logic signed [41:0] x_im_high_3;
  logic signed [37:0] t1_re_wide_3;
  logic signed [37:0] t1_im_wide_3;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      op_3         <= op_2;
      x_re_low_3   <= pv_re_2 * $signed({1'b0, rm_q[7:0]});
      x_re_high_3  <= pv_re_2 * $signed({1'b0, rm_q[15:8]});
      x_im_low_3   <= pv_im_2 * $signed({1'b0, rm_q[7:0]});
      x_im_high_3  <= pv_im_2 * $signed({1'b0, rm_q[15:8]});
      t1_re_wide_3 <= $signed({a_2[15:0], 22'd0}) >>> shift_t1;
      t1_im_wide_3 <= $signed({a_2[31:16], 22'd0}) >>> shift_t1;
    end
  end

  stage_3_held : assert property (@(posedge clk) disable iff (rst)
                                  !valid_2 |=> !valid_3);

  // --------------------------------------------------------------------------
  // Stage 4: rm * pv sum, t1 saturation
  // --------------------------------------------------------------------------

  logic               valid_4;
  op_t                op_4;
  logic signed [47:0] x_re_4;
  logic signed [47:0] x_im_4;
  logic signed [24:0] t1_re_4;
  logic signed [24:0] t1_im_4;
  logic [5:0]         shift_4;

  // |t2| < 2^22 because E >= 2 bw - 4 - er, so a t1 beyond 25 bits saturates
  // the entry on its own and can be clamped there.
  function automatic logic signed [24:0] sat25(input logic signed [37:0] value);
    if (value > 38'sd16777215) begin
      return 25'sd16777215;
    end else if (value < -38'sd16777216) begin
      return -25'sd16777216;
    end
    return 25'(value);
  endfunction

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_3) begin
      op_4    <= op_3;
      x_re_4  <= 48'(x_re_low_3) + (48'(x_re_high_3) <<< 8);
      x_im_4  <= 48'(x_im_low_3) + (48'(x_im_high_3) <<< 8);
      t1_re_4 <= sat25(t1_re_wide_3);
      t1_im_4 <= sat25(t1_im_wide_3);
      case (op_3.kind)
        KIND_INNER: shift_4 <= shift_t2;
        KIND_DIAG:  shift_4 <= shift_diag;
        default:    shift_4 <= shift_border;
      endcase
    end
  end

  stage_4_held : assert property (@(posedge clk) disable iff (rst)
                                  !valid_3 |=> !valid_4);

  // --------------------------------------------------------------------------
  // Stage 5: floor shift with guard and sticky bits
  // --------------------------------------------------------------------------

  logic               valid_5;
  op_t                op_5;
  logic signed [22:0] q_re_5;
  logic signed [22:0] q_im_5;
  logic               up_re_5;
  logic               up_im_5;
  logic signed [24:0] t1_re_5;
  logic signed [24:0] t1_im_5;

  // Bits above 23 are dropped. |t2| < 2^22 by the bw term of E, and the border
  // and corner quotients are below 2^19.
  logic [23:0] guard_re;
  logic [23:0] guard_im;
  logic [47:0] below_mask;
  logic        sticky_re;
  logic        sticky_im;

  assign guard_re   = 24'(x_re_4 >>> shift_4);
  assign guard_im   = 24'(x_im_4 >>> shift_4);
  assign below_mask = ~({48{1'b1}} << shift_4);
  assign sticky_re  = |(x_re_4 & below_mask);
  assign sticky_im  = |(x_im_4 & below_mask);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_4) begin
      op_5    <= op_4;
      q_re_5  <= $signed(guard_re[23:1]);
      q_im_5  <= $signed(guard_im[23:1]);
      up_re_5 <= guard_re[0] && (sticky_re || guard_re[1]);
      up_im_5 <= guard_im[0] && (sticky_im || guard_im[1]);
      t1_re_5 <= t1_re_4;
      t1_im_5 <= t1_im_4;
    end
  end

  stage_5_held : assert property (@(posedge clk) disable iff (rst)
                                  !valid_4 |=> !valid_5);

  // --------------------------------------------------------------------------
  // Stage 6: t1 + t2, rounding and saturation
  // --------------------------------------------------------------------------

  logic               valid_6;
  logic [3:0]         row_6;
  logic [3:0]         col_6;
  logic               last_6;
  logic signed [15:0] result_re_6;
  logic signed [15:0] result_im_6;

  function automatic logic signed [15:0] entry_round(input logic               inner,
                                                     input logic signed [24:0] t1,
                                                     input logic signed [22:0] q,
                                                     input logic               up);
    logic signed [25:0] sum;
    logic signed [23:0] base;
    logic               carry;
    logic signed [24:0] rounded;
    sum = 26'(t1) + 26'(q);
    if (inner) begin
      base  = 24'(sum >>> 8);
      carry = sum[7] && ((|sum[6:0]) || sum[8]);
    end else begin
      base  = 24'(q);
      carry = up;
    end
    rounded = 25'(base) + 25'(carry);
    if (rounded > 25'sd32767) begin
      return 16'sd32767;
    end else if (rounded < -25'sd32768) begin
      return -16'sd32768;
    end
    return 16'(rounded);
  endfunction

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_5) begin
      row_6       <= op_5.row;
      col_6       <= op_5.col;
      last_6      <= op_5.last;
      result_re_6 <= entry_round(op_5.kind == KIND_INNER, t1_re_5, q_re_5, up_re_5);
      result_im_6 <= entry_round(op_5.kind == KIND_INNER, t1_im_5, q_im_5, up_im_5);
    end
  end

  // sel_idx follows row_6, and its lookup is taken only into the next na_e and na_user.
  stage_6_held : assert property (@(posedge clk) disable iff (rst)
                                  !valid_5 |=> !valid_6);

  // --------------------------------------------------------------------------
  // Bank write and noise table
  // --------------------------------------------------------------------------

  logic [31:0] even_entry;
  logic        diag_6;
  logic        row_end_6;

  assign diag_6    = (row_6 == col_6);
  assign row_end_6 = (col_6 == s_q);
  assign sel_idx   = row_6;
  assign a_wr_bank = ~active_bank;

  // First commit of a decision writes inverse bank 1
  first_commit_bank : assert property (@(posedge clk) disable iff (rst)
                                       a_wr_en && s_q == 4'd0 |-> a_wr_bank);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      a_wr_en <= 1'b0;
      na_we   <= 1'b0;
      finish  <= 1'b0;
    end else begin
      a_wr_en <= valid_6 && (col_6[0] || row_end_6);
      na_we   <= valid_6 && diag_6;
      finish  <= valid_6 && last_6;
    end
  end

  // Odd columns close a word; an even last column leaves the high half zero.
  always_ff @(posedge clk) begin
    if (valid_6 && !col_6[0]) begin
      even_entry <= {result_im_6, result_re_6};
    end
    if (valid_6) begin
      a_wr_addr <= {row_6, col_6[3:1]};
      a_wr_data <= col_6[0] ? {result_im_6, result_re_6, even_entry}
                               : {32'd0, result_im_6, result_re_6};
      na_idx    <= row_6;
      na_diag   <= result_re_6;
      na_e      <= (row_6 == s_q) ? winner_e_q : sel_e;
      na_user   <= (row_6 == s_q) ? winner_user_q : sel_user;
    end
  end

  // Bank and noise table take these words only under their write enables
  write_held : assert property (@(posedge clk) disable iff (rst)
                                !valid_6 |=> !(a_wr_en || na_we));

  // Diagonal entries are never negative, so the widest one sets bA.
  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      peak_diag <= '0;
    end else if (valid_6 && diag_6 && 15'(result_re_6) > peak_diag) begin
      peak_diag <= 15'(result_re_6);
    end
  end

  always_comb begin
    ba_new = '0;
    for (int i = 0; i < 15; i++) begin
      if (peak_diag[i]) begin
        ba_new = 4'(i + 1);
      end
    end
  end

endmodule
