// ----------------------------------------------------------------------------
// res_tx.sv
// Result stream transmitter with two-entry skid buffer
// ----------------------------------------------------------------------------

module res_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_both,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_last,
  output logic        beat_ready,
  output logic [31:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready
);

  localparam logic [31:0] CLOSE_BEAT = 32'h8000_0000;

  logic        out_valid;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        res_open;
  logic        closing;

  logic        in_fire;
  logic        out_fire;
  logic        out_load;
  logic        close_load;

  // Handshakes
  // The valid flop lags the internal reset by one cycle, so it is masked here
  // to keep the port quiet for the whole reset.
  assign res_tvalid = out_valid & ~rst;
  assign beat_ready = ~skid_valid & ~closing & ~rst;
  assign in_fire    = beat_valid & beat_ready;
  assign out_fire   = res_tvalid & res_tready;
  assign out_load   = ~out_valid | out_fire;

  // A packet left open by a lone core reset is closed with an error summary
  // loaded into the output stage during the reset. Core beats are held off
  // until it has gone, so no core summary can be in flight behind it.
  assign close_load = rst & ~rst_both & res_open;

  // Valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= close_load;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= ~out_load | skid_valid | in_fire;
      skid_valid <= ~out_load & (skid_valid | in_fire);
    end
  end

  // Packet tracking across a lone core reset
  always_ff @(posedge clk) begin
    if (rst_both) begin
      res_open <= 1'b0;
    end else if (out_fire) begin
      res_open <= ~res_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closing <= close_load;
    end else if (out_fire) begin
      closing <= 1'b0;
    end
  end

  // Buffer data
  always_ff @(posedge clk) begin
    if (close_load) begin
      res_tdata <= CLOSE_BEAT;
      res_tlast <= 1'b1;
    end else if (out_load) begin
      if (skid_valid) begin
        res_tdata <= skid_data;
        res_tlast <= skid_last;
      end else begin
        res_tdata <= beat_data;
        res_tlast <= beat_last;
      end
    end
    if (~out_load & in_fire) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

endmodule
