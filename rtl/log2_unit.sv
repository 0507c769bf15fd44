// ----------------------------------------------------------------------------
// log2_unit.sv
// Interpolated base-2 logarithm in Q6.10, two stages
// ----------------------------------------------------------------------------

module log2_unit #(
  parameter int XW = 48
) (
  input  logic          clk,
  input  logic          valid,
  input  logic [XW-1:0] x,
  output logic [15:0]   lg
);

  logic          valid_q;
  logic [5:0]    msb;
  // The leading one and the bits below the fraction are dropped.
  // verilator lint_off UNUSEDSIGNAL
  logic [XW-1:0] norm;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0]    msb_q;
  logic [5:0]    index_q;
  logic [9:0]    frac_q;
  logic [18:0]   table_entry;
  // verilator lint_off UNUSEDSIGNAL
  logic [16:0]   slope;
  // verilator lint_on UNUSEDSIGNAL
  logic [12:0]   interp;
  logic [10:0]   mantissa;

  // Leading one
  // An input of zero reads as one, which the callers never use.
  always_comb begin
    msb = '0;
    for (int i = 1; i < XW; i++) begin
      if (x[i]) begin
        msb = 6'(i);
      end
    end
  end

  // Normalize
  assign norm = x << (6'(XW - 1) - msb);

  always_ff @(posedge clk) begin
    valid_q <= valid;
    if (valid) begin
      index_q <= norm[XW-2 -: 6];
      frac_q  <= norm[XW-8 -: 10];
      msb_q   <= msb;
    end
  end

  // Table
  always_comb begin
    case (index_q)
      6'd0:  table_entry = {12'd0,    7'd92};
      6'd1:  table_entry = {12'd92,   7'd90};
      6'd2:  table_entry = {12'd182,  7'd89};
      6'd3:  table_entry = {12'd271,  7'd87};
      6'd4:  table_entry = {12'd358,  7'd87};
      6'd5:  table_entry = {12'd445,  7'd85};
      6'd6:  table_entry = {12'd530,  7'd83};
      6'd7:  table_entry = {12'd613,  7'd83};
      6'd8:  table_entry = {12'd696,  7'd82};
      6'd9:  table_entry = {12'd778,  7'd80};
      6'd10: table_entry = {12'd858,  7'd79};
      6'd11: table_entry = {12'd937,  7'd79};
      6'd12: table_entry = {12'd1016, 7'd77};
      6'd13: table_entry = {12'd1093, 7'd76};
      6'd14: table_entry = {12'd1169, 7'd75};
      6'd15: table_entry = {12'd1244, 7'd75};
      6'd16: table_entry = {12'd1319, 7'd73};
      6'd17: table_entry = {12'd1392, 7'd73};
      6'd18: table_entry = {12'd1465, 7'd71};
      6'd19: table_entry = {12'd1536, 7'd71};
      6'd20: table_entry = {12'd1607, 7'd70};
      6'd21: table_entry = {12'd1677, 7'd69};
      6'd22: table_entry = {12'd1746, 7'd68};
      6'd23: table_entry = {12'd1814, 7'd68};
      6'd24: table_entry = {12'd1882, 7'd67};
      6'd25: table_entry = {12'd1949, 7'd66};
      6'd26: table_entry = {12'd2015, 7'd65};
      6'd27: table_entry = {12'd2080, 7'd65};
      6'd28: table_entry = {12'd2145, 7'd63};
      6'd29: table_entry = {12'd2208, 7'd64};
      6'd30: table_entry = {12'd2272, 7'd62};
      6'd31: table_entry = {12'd2334, 7'd62};
      6'd32: table_entry = {12'd2396, 7'd61};
      6'd33: table_entry = {12'd2457, 7'd61};
      6'd34: table_entry = {12'd2518, 7'd60};
      6'd35: table_entry = {12'd2578, 7'd59};
      6'd36: table_entry = {12'd2637, 7'd59};
      6'd37: table_entry = {12'd2696, 7'd58};
      6'd38: table_entry = {12'd2754, 7'd58};
      6'd39: table_entry = {12'd2812, 7'd57};
      6'd40: table_entry = {12'd2869, 7'd57};
      6'd41: table_entry = {12'd2926, 7'd56};
      6'd42: table_entry = {12'd2982, 7'd55};
      6'd43: table_entry = {12'd3037, 7'd55};
      6'd44: table_entry = {12'd3092, 7'd54};
      6'd45: table_entry = {12'd3146, 7'd54};
      6'd46: table_entry = {12'd3200, 7'd54};
      6'd47: table_entry = {12'd3254, 7'd53};
      6'd48: table_entry = {12'd3307, 7'd52};
      6'd49: table_entry = {12'd3359, 7'd53};
      6'd50: table_entry = {12'd3412, 7'd51};
      6'd51: table_entry = {12'd3463, 7'd51};
      6'd52: table_entry = {12'd3514, 7'd51};
      6'd53: table_entry = {12'd3565, 7'd50};
      6'd54: table_entry = {12'd3615, 7'd50};
      6'd55: table_entry = {12'd3665, 7'd50};
      6'd56: table_entry = {12'd3715, 7'd49};
      6'd57: table_entry = {12'd3764, 7'd48};
      6'd58: table_entry = {12'd3812, 7'd49};
      6'd59: table_entry = {12'd3861, 7'd47};
      6'd60: table_entry = {12'd3908, 7'd48};
      6'd61: table_entry = {12'd3956, 7'd47};
      6'd62: table_entry = {12'd4003, 7'd47};
      6'd63: table_entry = {12'd4050, 7'd46};
    endcase
  end

  // Interpolate and round
  assign slope    = {10'd0, table_entry[6:0]} * {7'd0, frac_q};
  assign interp   = {1'b0, table_entry[18:7]} + {6'd0, slope[16:10]};
  assign mantissa = 11'((interp + 13'd2) >> 2);

  always_ff @(posedge clk) begin
    if (valid_q) begin
      lg <= {msb_q, 10'd0} + {5'd0, mantissa};
    end
  end

endmodule
