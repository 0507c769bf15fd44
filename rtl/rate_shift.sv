// ----------------------------------------------------------------------------
// rate_shift.sv
// Scale by a power of two, rounding and overflow flags
// ----------------------------------------------------------------------------

// x * 2^amount truncated to 40 bits, with the round-to-nearest-even increment
// and the overflow flag beside it. The caller adds round_up and saturates.
module rate_shift #(
  parameter int XW = 64,
  parameter int LW = 8
) (
  input  logic                 clk,
  input  logic                 valid,
  input  logic [XW-1:0]        x,
  input  logic signed [LW-1:0] amount,
  output logic [39:0]          value,
  output logic                 overflow,
  output logic                 round_up
);

  logic [63:0] x_wide;
  logic        left;
  logic [5:0]  left_amount;
  logic [5:0]  right_amount;
  logic        right_large;
  logic [63:0] left_mask;
  logic [63:0] right_full;
  logic [63:0] low_mask;
  logic        guard;
  logic        sticky;

  assign x_wide = 64'(x);
  assign left   = (amount >= 0);

  // Amount clamps
  // A left shift of 40 or more saturates any nonzero input, and a right shift
  // of 64 or more leaves less than half an LSB of a 63-bit input.
  always_comb begin
    left_amount  = 6'd40;
    right_amount = 6'd0;
    right_large  = 1'b1;
    if (left && amount < 40) begin
      left_amount = 6'(amount);
    end
    if (!left && amount > -64) begin
      right_amount = 6'(-amount);
      right_large  = 1'b0;
    end
  end

  // Left: bits that would land at 40 or above
  assign left_mask = {64{1'b1}} << (6'd40 - left_amount);

  // Right: quotient, guard and sticky bits
  assign right_full = x_wide >> right_amount;
  assign low_mask   = ~({64{1'b1}} << right_amount);
  assign guard      = |(x_wide & (low_mask ^ (low_mask >> 1)));
  assign sticky     = |(x_wide & (low_mask >> 1));

  always_ff @(posedge clk) begin
    if (valid) begin
      if (left) begin
        value    <= 40'(x_wide << left_amount);
        overflow <= |(x_wide & left_mask);
        round_up <= 1'b0;
      end else if (right_large) begin
        value    <= '0;
        overflow <= 1'b0;
        round_up <= 1'b0;
      end else begin
        value    <= right_full[39:0];
        overflow <= |right_full[63:40];
        round_up <= guard & (sticky | right_full[0]);
      end
    end
  end

endmodule
