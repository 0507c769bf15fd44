// ----------------------------------------------------------------------------
// rate_mult.sv
// Three-stage pipelined unsigned multiplier
// ----------------------------------------------------------------------------

module rate_mult #(
  parameter int AW = 32,
  parameter int BW = 32
) (
  input  logic             clk,
  input  logic [AW-1:0]    a,
  input  logic [BW-1:0]    b,
  output logic [AW+BW-1:0] p
);

  // Rows of A times four bits of B, summed four at a time, then in full
  localparam int ROWS   = (BW + 3) / 4;
  localparam int GROUPS = (ROWS + 3) / 4;
  localparam int BPAD   = 16 * GROUPS;

  logic [BPAD-1:0]  b_pad;
  logic [AW+3:0]    row_q   [ROWS];
  logic [AW+15:0]   group   [GROUPS];
  logic [AW+15:0]   group_q [GROUPS];
  logic [AW+BPAD:0] total;

  assign b_pad = BPAD'(b);

  // Rows
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      row_q[r] <= {4'd0, a} * {{AW{1'b0}}, b_pad[4*r +: 4]};
    end
  end

  // Groups of four rows
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group[g] = '0;
      for (int r = 4 * g; r < 4 * g + 4 && r < ROWS; r++) begin
        group[g] = group[g] + ((AW + 16)'(row_q[r]) << (4 * (r - 4 * g)));
      end
    end
  end

  always_ff @(posedge clk) begin
    group_q <= group;
  end

  // Final sum
  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + ((AW + BPAD + 1)'(group_q[g]) << (16 * g));
    end
  end

  always_ff @(posedge clk) begin
    p <= total[AW+BW-1:0];
  end

endmodule
