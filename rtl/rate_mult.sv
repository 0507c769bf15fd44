// ----------------------------------------------------------------------------
// rate_mult.sv
// Registered unsigned multiplier, one stage
// ----------------------------------------------------------------------------

module rate_mult #(
  parameter int AW = 32,
  parameter int BW = 32,
  parameter int PW = AW + BW
) (
  input  logic          clk,
  input  logic          valid,
  input  logic [AW-1:0] a,
  input  logic [BW-1:0] b,
  output logic [PW-1:0] p
);

  // A product narrower than AW + BW is only asked for where the callers'
  // operand ranges keep the dropped top bits at zero.
  always_ff @(posedge clk) begin
    if (valid) begin
      p <= PW'({{BW{1'b0}}, a} * {{AW{1'b0}}, b});
    end
  end

endmodule
