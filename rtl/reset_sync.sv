// ----------------------------------------------------------------------------
// reset_sync.sv
// Two-flop reset synchronizer, active-high output
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic rst_meta;

  always_ff @(posedge clk) begin
    rst_meta <= ~rst_n_in;
    rst_out  <= rst_meta;
  end

endmodule
