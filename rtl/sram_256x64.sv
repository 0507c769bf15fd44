// ----------------------------------------------------------------------------
// sram_256x64.sv
// 256 x 64 single-port SRAM with own clock gate
// ----------------------------------------------------------------------------

module sram_256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  clock_gate u_gate (
    .clk_in      (clk),
    .enable      (ce | rst),
    .test_enable (scan_en),
    .clk_out     (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
