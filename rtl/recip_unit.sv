// ============================================================================
// recip_unit.sv    Reciprocal from a seed table and two Newton steps
// ============================================================================

module recip_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [24:0] in_c,
  output logic        out_valid,
  output logic [15:0] out_rm,
  output logic [4:0]  out_er
);

  localparam int LATENCY = 8;

  // Each Newton step y' = (y * (2^17 - t)) >> 16 with t = (xn * y) >> 24 is
  // computed as y' = y + ((y * eps) >>> 16) with eps = 2^16 - t. A sweep of
  // every normalized mantissa bounds eps to [-508, 508] in the first step and
  // [0, 5] in the second, so eps is taken from the low bits of xn * y alone,
  // and y never exceeds 65535 (the final clamp is not needed).

  logic [LATENCY-1:0] valid_q;

  logic [4:0]  lead;
  logic [23:0] norm;

  logic [23:0] frac_q1;
  logic [4:0]  er_q1;

  logic [15:0] seed;
  logic [23:0] frac_q2;
  logic [4:0]  er_q2;
  logic [15:0] y0_q2;

  logic [24:0]        mant_q2;
  logic [32:0]        low_q3;
  logic [25:0]        high_q3;
  logic [23:0]        frac_q3;
  logic [4:0]         er_q3;
  logic [15:0]        y0_q3;

  logic [9:0]         t1_low;
  logic signed [9:0]  eps1_q4;
  logic [23:0]        frac_q4;
  logic [4:0]         er_q4;
  logic [15:0]        y0_q4;

  logic signed [26:0] corr1;
  logic [15:0]        y1_q5;
  logic [23:0]        frac_q5;
  logic [4:0]         er_q5;

  logic [24:0]        mant_q5;
  logic [26:0]        low_q6;
  logic [18:0]        high_q6;
  logic [15:0]        y1_q6;
  logic [4:0]         er_q6;

  logic [2:0]         t2_low;
  logic [2:0]         eps2_q7;
  logic [15:0]        y1_q7;
  logic [4:0]         er_q7;

  logic [2:0]         corr2;

  // --------------------------------------------------------------------------
  // Valid pipe
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_q[LATENCY-1];

  // Stage data read only after a load
  // Each stage loads under the valid of the stage before it and is read only
  // under its own.
  first_stage_after_load : assert property (@(posedge clk) !in_valid |=> !valid_q[0]);

  for (genvar i = 1; i < LATENCY; i++) begin : g_stage_check
    stage_after_load : assert property (@(posedge clk) !valid_q[i-1] |=> !valid_q[i]);
  end

  // --------------------------------------------------------------------------
  // Stage 1: normalize
  // --------------------------------------------------------------------------

  always_comb begin
    lead = '0;
    for (int i = 1; i < 25; i++) begin
      if (in_c[i]) begin
        lead = 5'(i);
      end
    end
  end

  assign norm = 24'(in_c << (5'd24 - lead));

  always_ff @(posedge clk) begin
    if (in_valid) begin
      frac_q1 <= norm;
      er_q1   <= lead + 5'd7;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: seed table
  // --------------------------------------------------------------------------

  // Entry i is round(2^23 / (129 + 2i)).
  always_comb begin
    case (frac_q1[23:18])
      6'd0:  seed = 16'd65028;
      6'd1:  seed = 16'd64035;
      6'd2:  seed = 16'd63072;
      6'd3:  seed = 16'd62138;
      6'd4:  seed = 16'd61231;
      6'd5:  seed = 16'd60350;
      6'd6:  seed = 16'd59494;
      6'd7:  seed = 16'd58662;
      6'd8:  seed = 16'd57852;
      6'd9:  seed = 16'd57065;
      6'd10: seed = 16'd56299;
      6'd11: seed = 16'd55554;
      6'd12: seed = 16'd54828;
      6'd13: seed = 16'd54120;
      6'd14: seed = 16'd53431;
      6'd15: seed = 16'd52759;
      6'd16: seed = 16'd52103;
      6'd17: seed = 16'd51464;
      6'd18: seed = 16'd50840;
      6'd19: seed = 16'd50231;
      6'd20: seed = 16'd49637;
      6'd21: seed = 16'd49056;
      6'd22: seed = 16'd48489;
      6'd23: seed = 16'd47935;
      6'd24: seed = 16'd47393;
      6'd25: seed = 16'd46864;
      6'd26: seed = 16'd46346;
      6'd27: seed = 16'd45839;
      6'd28: seed = 16'd45344;
      6'd29: seed = 16'd44859;
      6'd30: seed = 16'd44384;
      6'd31: seed = 16'd43919;
      6'd32: seed = 16'd43464;
      6'd33: seed = 16'd43019;
      6'd34: seed = 16'd42582;
      6'd35: seed = 16'd42154;
      6'd36: seed = 16'd41734;
      6'd37: seed = 16'd41323;
      6'd38: seed = 16'd40920;
      6'd39: seed = 16'd40525;
      6'd40: seed = 16'd40137;
      6'd41: seed = 16'd39756;
      6'd42: seed = 16'd39383;
      6'd43: seed = 16'd39017;
      6'd44: seed = 16'd38657;
      6'd45: seed = 16'd38304;
      6'd46: seed = 16'd37958;
      6'd47: seed = 16'd37617;
      6'd48: seed = 16'd37283;
      6'd49: seed = 16'd36954;
      6'd50: seed = 16'd36631;
      6'd51: seed = 16'd36314;
      6'd52: seed = 16'd36003;
      6'd53: seed = 16'd35696;
      6'd54: seed = 16'd35395;
      6'd55: seed = 16'd35099;
      6'd56: seed = 16'd34808;
      6'd57: seed = 16'd34521;
      6'd58: seed = 16'd34239;
      6'd59: seed = 16'd33962;
      6'd60: seed = 16'd33689;
      6'd61: seed = 16'd33421;
      6'd62: seed = 16'd33157;
      6'd63: seed = 16'd32897;
    endcase
  end

  always_ff @(posedge clk) begin
    if (valid_q[0]) begin
      y0_q2   <= seed;
      frac_q2 <= frac_q1;
      er_q2   <= er_q1;
    end
  end

  // --------------------------------------------------------------------------
  // Stages 3 and 4: first step, xn * y0 by bytes of y0
  // --------------------------------------------------------------------------

  assign mant_q2 = {1'b1, frac_q2};

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      low_q3  <= 33'(mant_q2 * y0_q2[7:0]);
      high_q3 <= 26'(mant_q2 * y0_q2[15:8]);
      frac_q3 <= frac_q2;
      er_q3   <= er_q2;
      y0_q3   <= y0_q2;
    end
  end

  assign t1_low = 10'((34'(low_q3) + {high_q3, 8'd0}) >> 24);

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      eps1_q4 <= -$signed(t1_low);
      frac_q4 <= frac_q3;
      er_q4   <= er_q3;
      y0_q4   <= y0_q3;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: first step, update
  // --------------------------------------------------------------------------

  assign corr1 = $signed({1'b0, y0_q4}) * eps1_q4;

  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      y1_q5   <= y0_q4 + 16'(corr1 >>> 16);
      frac_q5 <= frac_q4;
      er_q5   <= er_q4;
    end
  end

  // --------------------------------------------------------------------------
  // Stages 6 and 7: second step, xn * y1 by bytes of y1
  // --------------------------------------------------------------------------

  assign mant_q5 = {1'b1, frac_q5};

  always_ff @(posedge clk) begin
    if (valid_q[4]) begin
      low_q6  <= 27'(mant_q5 * y1_q5[7:0]);
      high_q6 <= 19'(mant_q5 * y1_q5[15:8]);
      y1_q6   <= y1_q5;
      er_q6   <= er_q5;
    end
  end

  assign t2_low = 3'((low_q6 + {high_q6, 8'd0}) >> 24);

  always_ff @(posedge clk) begin
    if (valid_q[5]) begin
      eps2_q7 <= 3'd0 - t2_low;
      y1_q7   <= y1_q6;
      er_q7   <= er_q6;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: second step, update
  // --------------------------------------------------------------------------

  assign corr2 = 3'((19'(y1_q7) * eps2_q7) >> 16);

  // out_rm and out_er hold between results, since they are read only under
  // out_valid.
  always_ff @(posedge clk) begin
    if (valid_q[6]) begin
      out_rm <= y1_q7 + 16'(corr2);
      out_er <= er_q7;
    end
  end

endmodule
