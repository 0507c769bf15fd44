// ============================================================================
// cmac_lane.sv    Complex multiply-accumulate lane with output rounding
// ============================================================================

module cmac_lane #(
  parameter int V_BANKS = 2
) (
  input  logic               clk,
  input  logic               clk_buf,
  input  logic               rst,

  // operation issue
  input  logic               op_valid,
  input  logic               op_clear,
  input  logic               op_last,
  input  logic [1:0]         op_a_sel,
  input  logic [1:0]         op_b_sel,
  input  logic               op_conj_a,
  input  logic               op_conj_b,
  input  logic               op_neg,
  input  logic [4:0]         op_g_idx,
  input  logic [3:0]         op_v_idx,
  input  logic               op_v_bank,
  input  logic [1:0]         op_mode,
  input  logic signed [6:0]  op_shift,
  input  logic [3:0]         op_dest,
  input  logic [31:0]        bus_a,
  input  logic [31:0]        bus_b,

  // g buffer write
  input  logic               g_we,
  input  logic [4:0]         g_widx,
  input  logic [31:0]        g_wdata,
  input  logic               g_wconj,

  // v buffer read port
  input  logic               rd_bank,
  input  logic [3:0]         rd_idx,
  output logic [31:0]        rd_data,

  // results
  output logic               raw_valid,
  output logic [39:0]        raw_data,
  output logic               res_valid,
  output logic [1:0]         res_mode,
  output logic [31:0]        res_data,
  output logic signed [25:0] res_c,
  output logic signed [15:0] res_gkk
);

  // Operand selects, a: bus, g buffer, zero, bus b; b: bus, g buffer, v buffer, 2^11
  localparam logic [1:0] SEL_BUS    = 2'd0;
  localparam logic [1:0] SEL_G      = 2'd1;
  localparam logic [1:0] SEL_ZERO   = 2'd2;
  localparam logic [1:0] SEL_V      = 2'd2;
  localparam logic [1:0] SEL_BUSB   = 2'd3;
  localparam logic [1:0] SEL_SCALE  = 2'd3;

  localparam logic [1:0] MODE_RAW   = 2'd0;
  localparam logic [1:0] MODE_VEC   = 2'd2;
  localparam logic [1:0] MODE_SCHUR = 2'd3;

  localparam int GIDX_DIAG = 16;

  // --------------------------------------------------------------------------
  // Operand buffers
  // --------------------------------------------------------------------------

  logic [31:0] g_mem [17];
  logic        g_conj [17];
  logic [31:0] v_mem [2][16];
  logic        v_multi;

  // With one v buffer every bank select reads as 0 and bank 1 drops out.
  assign v_multi = (V_BANKS > 1);
  logic [4:0]  gw_slot;

  // The prefetch writes straight from its own registered port, so an entry
  // changes one cycle after g_we.
  assign gw_slot = g_widx[4] ? 5'(GIDX_DIAG) : {1'b0, g_widx[3:0]};

  always_ff @(posedge clk_buf) begin
    if (g_we) begin
      g_mem[gw_slot] <= g_wdata;
      g_conj[gw_slot] <= g_wconj;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: issue registers
  // --------------------------------------------------------------------------

  logic              s1_valid;
  logic              s1_clear;
  logic              s1_last;
  logic [1:0]        s1_a_sel;
  logic [1:0]        s1_b_sel;
  logic              s1_conj_a;
  logic              s1_conj_b;
  logic              s1_neg;
  logic [4:0]        s1_g_idx;
  logic [3:0]        s1_v_idx;
  logic              s1_v_bank;
  logic [1:0]        s1_mode;
  logic signed [6:0] s1_shift;
  logic [3:0]        s1_dest;
  logic [31:0]       s1_bus_a;
  logic [31:0]       s1_bus_b;

  // Each stage's fields load only with the valid entering it, so that their
  // clock is gated and the multipliers hold still in idle cycles. The valids
  // themselves run free, and every reader samples a field under its valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
    end
    if (op_valid) begin
      s1_clear <= op_clear;
      s1_last <= op_last;
      s1_a_sel <= op_a_sel;
      s1_b_sel <= op_b_sel;
      s1_conj_a <= op_conj_a;
      s1_conj_b <= op_conj_b;
      s1_neg <= op_neg;
      s1_g_idx <= op_g_idx;
      s1_v_idx <= op_v_idx;
      s1_v_bank <= op_v_bank;
      s1_mode <= op_mode;
      s1_shift <= op_shift;
      s1_dest <= op_dest;
      s1_bus_a <= bus_a;
      s1_bus_b <= bus_b;
    end
  end

  // Stage read only after its load
  s1_loaded : assert property (@(posedge clk) disable iff (rst)
                               s1_valid |-> $past(op_valid));

  // --------------------------------------------------------------------------
  // Stage 2: operand select
  // --------------------------------------------------------------------------

  logic [4:0]  g_slot;
  logic [31:0] g_read;
  logic        g_read_conj;
  logic [31:0] v_read;
  logic [31:0] a_next;
  logic [31:0] b_next;
  logic        conj_a_next;
  logic        conj_b_next;

  // Index 16 holds the diagonal entry, so the upper indices fold onto it.
  assign g_slot = s1_g_idx[4] ? 5'(GIDX_DIAG) : {1'b0, s1_g_idx[3:0]};
  assign g_read = g_mem[g_slot];
  assign g_read_conj = g_conj[g_slot];
  assign v_read = v_mem[s1_v_bank & v_multi][s1_v_idx];

  always_comb begin
    case (s1_a_sel)
      SEL_BUS:   a_next = s1_bus_a;
      SEL_G:     a_next = g_read;
      SEL_ZERO:  a_next = 32'd0;
      SEL_BUSB:  a_next = s1_bus_b;
    endcase
    case (s1_b_sel)
      SEL_BUS:   b_next = s1_bus_b;
      SEL_G:     b_next = g_read;
      SEL_V:     b_next = v_read;
      SEL_SCALE: b_next = 32'd2048;
    endcase
    conj_a_next = s1_conj_a ^ ((s1_a_sel == SEL_G) & g_read_conj);
    conj_b_next = s1_conj_b ^ ((s1_b_sel == SEL_G) & g_read_conj);
  end

  logic               s2_valid;
  logic               s2_clear;
  logic               s2_last;
  logic               s2_conj_a;
  logic               s2_conj_b;
  logic               s2_neg;
  logic signed [15:0] s2_a_re;
  logic signed [15:0] s2_a_im;
  logic signed [15:0] s2_b_re;
  logic signed [15:0] s2_b_im;
  logic [1:0]         s2_mode;
  logic signed [6:0]  s2_shift;
  logic [3:0]         s2_dest;
  logic               s2_v_bank;

  // Diagonal entry, taken by the scale operation that opens every Schur
  // group and held for the floor test after the result
  always_ff @(posedge clk) begin
    if (s1_valid && s1_clear && s1_mode == MODE_SCHUR) begin
      res_gkk <= g_mem[GIDX_DIAG][15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    if (s1_valid) begin
      s2_clear <= s1_clear;
      s2_last <= s1_last;
      s2_conj_a <= conj_a_next;
      s2_conj_b <= conj_b_next;
      s2_neg <= s1_neg;
      s2_a_re <= a_next[15:0];
      s2_a_im <= a_next[31:16];
      s2_b_re <= b_next[15:0];
      s2_b_im <= b_next[31:16];
      s2_mode <= s1_mode;
      s2_shift <= s1_shift;
      s2_dest <= s1_dest;
      s2_v_bank <= s1_v_bank;
    end
  end

  // Stage read only after its load
  s2_loaded : assert property (@(posedge clk) disable iff (rst)
                               s2_valid |-> $past(s1_valid));

  // --------------------------------------------------------------------------
  // Stage 3: partial products
  // --------------------------------------------------------------------------

  // Each 16x16 product is cut on its second operand into a signed upper
  // byte and an unsigned lower byte, so that the carry-propagate add of the
  // two halves falls into the next stage.
  logic [1:0][23:0]   s3_rr;
  logic [1:0][23:0]   s3_ii;
  logic [1:0][23:0]   s3_ri;
  logic [1:0][23:0]   s3_ir;
  logic               s3_valid;
  logic               s3_clear;
  logic               s3_last;
  logic [3:0]         s3_sign;
  logic [1:0]         s3_mode;
  logic signed [6:0]  s3_shift;
  logic [3:0]         s3_dest;
  logic               s3_v_bank;

  function automatic logic signed [23:0] byte_product(input logic signed [15:0] a,
                                                      input logic [15:0] b,
                                                      input int n);
    if (n == 1) begin
      byte_product = 24'(a * $signed(b[15:8]));
    end else begin
      byte_product = 24'(a * $signed({1'b0, b[7:0]}));
    end
  endfunction

  // Product signs: real part +-rr +-ii, imaginary part +-ri +-ir
  logic [3:0] sign_next;

  always_comb begin
    sign_next[0] = s2_neg;
    sign_next[1] = s2_neg ^ (s2_conj_a == s2_conj_b);
    sign_next[2] = s2_neg ^ s2_conj_b;
    sign_next[3] = s2_neg ^ s2_conj_a;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    if (s2_valid) begin
      for (int n = 0; n < 2; n++) begin
        s3_rr[n] <= byte_product(s2_a_re, s2_b_re, n);
        s3_ii[n] <= byte_product(s2_a_im, s2_b_im, n);
        s3_ri[n] <= byte_product(s2_a_re, s2_b_im, n);
        s3_ir[n] <= byte_product(s2_a_im, s2_b_re, n);
      end
      s3_clear <= s2_clear;
      s3_last <= s2_last;
      s3_sign <= sign_next;
      s3_mode <= s2_mode;
      s3_shift <= s2_shift;
      s3_dest <= s2_dest;
      s3_v_bank <= s2_v_bank;
    end
  end

  // Stage read only after its load
  s3_loaded : assert property (@(posedge clk) disable iff (rst)
                               s3_valid |-> $past(s2_valid));

  // --------------------------------------------------------------------------
  // Stage 4: real products
  // --------------------------------------------------------------------------

  function automatic logic signed [32:0] byte_sum(input logic [1:0][23:0] part);
    byte_sum = (33'($signed(part[1])) <<< 8) + 33'($signed(part[0]));
  endfunction

  logic signed [32:0] s4_rr;
  logic signed [32:0] s4_ii;
  logic signed [32:0] s4_ri;
  logic signed [32:0] s4_ir;
  logic               s4_valid;
  logic               s4_clear;
  logic               s4_last;
  logic [3:0]         s4_sign;
  logic [1:0]         s4_mode;
  logic signed [6:0]  s4_shift;
  logic [3:0]         s4_dest;
  logic               s4_v_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    if (s3_valid) begin
      s4_rr <= byte_sum(s3_rr);
      s4_ii <= byte_sum(s3_ii);
      s4_ri <= byte_sum(s3_ri);
      s4_ir <= byte_sum(s3_ir);
      s4_clear <= s3_clear;
      s4_last <= s3_last;
      s4_sign <= s3_sign;
      s4_mode <= s3_mode;
      s4_shift <= s3_shift;
      s4_dest <= s3_dest;
      s4_v_bank <= s3_v_bank;
    end
  end

  // Stage read only after its load
  s4_loaded : assert property (@(posedge clk) disable iff (rst)
                               s4_valid |-> $past(s3_valid));

  // --------------------------------------------------------------------------
  // Stage 5: complex product
  // --------------------------------------------------------------------------

  // Terms are negated by complement and a carry in, which keeps a single
  // adder per part.
  function automatic logic signed [33:0] signed_pair(input logic signed [32:0] x,
                                                     input logic signed [32:0] y,
                                                     input logic negate_x,
                                                     input logic negate_y);
    signed_pair = (34'(x) ^ {34{negate_x}}) + (34'(y) ^ {34{negate_y}}) +
                  34'(negate_x) + 34'(negate_y);
  endfunction

  logic signed [33:0] s5_re;
  logic signed [33:0] s5_im;
  logic               s5_valid;
  logic               s5_clear;
  logic               s5_last;
  logic [1:0]         s5_mode;
  logic signed [6:0]  s5_shift;
  logic [3:0]         s5_dest;
  logic               s5_v_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
    if (s4_valid) begin
      s5_re <= signed_pair(s4_rr, s4_ii, s4_sign[0], s4_sign[1]);
      s5_im <= signed_pair(s4_ri, s4_ir, s4_sign[2], s4_sign[3]);
      s5_clear <= s4_clear;
      s5_last <= s4_last;
      s5_mode <= s4_mode;
      s5_shift <= s4_shift;
      s5_dest <= s4_dest;
      s5_v_bank <= s4_v_bank;
    end
  end

  // Stage read only after its load
  s5_loaded : assert property (@(posedge clk) disable iff (rst)
                               s5_valid |-> $past(s4_valid));

  // --------------------------------------------------------------------------
  // Stage 6: accumulator
  // --------------------------------------------------------------------------

  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic               acc_last;
  logic [1:0]         acc_mode;
  logic [6:0]         acc_right;
  logic [3:0]         acc_dest;
  logic               acc_v_bank;
  logic signed [7:0]  right_wide;

  // Left shifts by 26 or more saturate any nonzero value, and right shifts by
  // more than 41 round every value to zero, so the range is clamped there.
  always_comb begin
    right_wide = 8'(s5_shift) + 8'sd26;
    if (s5_mode == MODE_SCHUR) begin
      right_wide = 8'sd28;
    end
    if (right_wide < 8'sd0) begin
      right_wide = 8'sd0;
    end
    if (right_wide > 8'sd67) begin
      right_wide = 8'sd67;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      if (s5_clear) begin
        acc_re <= 40'(s5_re);
        acc_im <= 40'(s5_im);
      end else begin
        acc_re <= acc_re + 40'(s5_re);
        acc_im <= acc_im + 40'(s5_im);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_last <= 1'b0;
    end else begin
      acc_last <= s5_valid & s5_last;
    end
    if (s5_valid) begin
      acc_mode <= s5_mode;
      acc_right <= right_wide[6:0];
      acc_dest <= s5_dest;
      acc_v_bank <= s5_v_bank;
    end
  end

  // Result fields read only under acc_last, after their load
  acc_loaded : assert property (@(posedge clk) disable iff (rst)
                                acc_last |-> $past(s5_valid));

  assign raw_valid = acc_last & (acc_mode == MODE_RAW);
  assign raw_data = acc_re;

  // --------------------------------------------------------------------------
  // Stage 7: shift with guard and sticky bits
  // --------------------------------------------------------------------------

  // The sum is read in the cycle after its last term, before the next tile
  // can clear it. One extra bit below the point of the shift catches the
  // guard bit, and the sticky bit compares the trailing zeros of the sum
  // with the shift.
  function automatic logic [6:0] trailing_zeros(input logic [39:0] x);
    trailing_zeros = 7'd127;
    for (int b = 39; b >= 0; b--) begin
      if (x[b]) begin
        trailing_zeros = 7'(b);
      end
    end
  endfunction

  logic signed [67:0] wide_re;
  logic signed [67:0] wide_im;
  logic               s8_valid;
  logic signed [67:0] s8_re;
  logic signed [67:0] s8_im;
  logic               s8_sticky_re;
  logic               s8_sticky_im;
  logic [1:0]         s8_mode;
  logic [3:0]         s8_dest;
  logic               s8_v_bank;

  assign wide_re = {acc_re[39], acc_re, 27'd0};
  assign wide_im = {acc_im[39], acc_im, 27'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= acc_last & (acc_mode != MODE_RAW);
    end
    if (acc_last) begin
      s8_re <= wide_re >>> acc_right;
      s8_im <= wide_im >>> acc_right;
      s8_sticky_re <= (8'(trailing_zeros(acc_re)) + 8'd27) < 8'(acc_right);
      s8_sticky_im <= (8'(trailing_zeros(acc_im)) + 8'd27) < 8'(acc_right);
      s8_mode <= acc_mode;
      s8_dest <= acc_dest;
      s8_v_bank <= acc_v_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: round to nearest even and saturate
  // --------------------------------------------------------------------------

  logic               up_re;
  logic               up_im;
  logic signed [66:0] round_re;
  logic signed [66:0] round_im;
  logic signed [15:0] sat_re;
  logic signed [15:0] sat_im;
  logic signed [25:0] sat_c;

  always_comb begin
    up_re = s8_re[0] & (s8_sticky_re | s8_re[1]);
    up_im = s8_im[0] & (s8_sticky_im | s8_im[1]);
    round_re = s8_re[67:1] + 67'(up_re);
    round_im = s8_im[67:1] + 67'(up_im);
    if (round_re > 67'sd32767) begin
      sat_re = 16'sh7fff;
    end else if (round_re < -67'sd32768) begin
      sat_re = -16'sh8000;
    end else begin
      sat_re = round_re[15:0];
    end
    if (round_im > 67'sd32767) begin
      sat_im = 16'sh7fff;
    end else if (round_im < -67'sd32768) begin
      sat_im = -16'sh8000;
    end else begin
      sat_im = round_im[15:0];
    end
    if (round_re > 67'sd33554431) begin
      sat_c = 26'sh1ffffff;
    end else if (round_re < -67'sd33554432) begin
      sat_c = -26'sh2000000;
    end else begin
      sat_c = round_re[25:0];
    end
  end

  // A Gram result and c share the result register, and vectors go to the v
  // buffer only. c is kept until the next Schur or Gram result, so the floor
  // test and the reciprocal read it in place.
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= s8_valid;
    end
    if (s8_valid) begin
      res_mode <= s8_mode;
    end
    if (s8_valid && s8_mode == MODE_SCHUR) begin
      res_data <= 32'(sat_c);
    end else if (s8_valid && s8_mode != MODE_VEC) begin
      res_data <= {sat_im, sat_re};
    end
  end

  assign res_c = res_data[25:0];

  // --------------------------------------------------------------------------
  // v buffer
  // --------------------------------------------------------------------------

  logic               vw_we;
  logic [3:0]         vw_idx;
  logic [31:0]        vw_data;

  assign vw_we = s8_valid & (s8_mode == MODE_VEC);
  assign vw_idx = s8_dest;
  assign vw_data = {sat_im, sat_re};

  always_ff @(posedge clk_buf) begin
    if (vw_we) begin
      v_mem[s8_v_bank & v_multi][vw_idx] <= vw_data;
    end
  end

  // The port reads every cycle, so the readers' request decode stays out of
  // this path.
  always_ff @(posedge clk_buf) begin
    rd_data <= v_mem[rd_bank & v_multi][rd_idx];
  end

endmodule
