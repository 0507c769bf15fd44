// ----------------------------------------------------------------------------
// chan_rx.sv
// Channel stream receiver with two-entry skid buffer
// ----------------------------------------------------------------------------

module chan_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_both,
  input  logic [63:0] chan_tdata,
  input  logic        chan_tvalid,
  input  logic        chan_tlast,
  output logic        chan_tready,
  input  logic        enable,
  input  logic        accept,
  output logic        config_load,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  input  logic        beat_ready
);

  logic        ready_q;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        tail;
  logic        chan_open;
  logic        discard;

  logic        in_fire;
  logic        store;
  logic        out_fire;
  logic        out_load;
  logic        skid_valid_next;
  logic        tail_next;
  logic        discard_next;

  // Handshakes
  // The ready flop lags the internal reset by one cycle, so it is masked here
  // to keep the port closed for the whole reset. ENABLE gates only a first
  // beat, and in the cycle that accepts it, so that the port and the core
  // take a packet on one sample of it.
  assign chan_tready = ready_q & ~rst & (chan_open | enable);
  assign in_fire     = chan_tvalid & chan_tready;
  assign store       = in_fire & ~discard;
  assign out_fire    = beat_valid & beat_ready;
  assign out_load    = ~beat_valid | out_fire;

  // The configuration loads in every cycle in which the port is open for a
  // first beat, so the last load is in the cycle that accepts it.
  assign config_load = ready_q & ~rst & ~chan_open;

  // Next state for the ready flop
  assign skid_valid_next = ~out_load & (skid_valid | store);
  assign tail_next       = (tail | (store & chan_tlast)) & ~(out_fire & beat_last);
  assign discard_next    = discard & ~(in_fire & chan_tlast);

  // Ready and control flags
  // Ready stays low from a stored tlast until the cycle after the core takes
  // it, because accept only falls one cycle after that.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q    <= 1'b0;
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      tail       <= 1'b0;
    end else begin
      ready_q    <= discard_next | (accept & ~skid_valid_next & ~tail & ~tail_next);
      beat_valid <= ~out_load | skid_valid | store;
      skid_valid <= skid_valid_next;
      tail       <= tail_next;
    end
  end

  // Packet tracking across a lone core reset
  always_ff @(posedge clk) begin
    if (rst_both) begin
      chan_open <= 1'b0;
      discard   <= 1'b0;
    end else if (rst) begin
      discard <= chan_open;
    end else if (in_fire) begin
      chan_open <= ~chan_tlast;
      discard   <= discard_next;
    end
  end

  // Buffer data
  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_valid) begin
        beat_data <= skid_data;
        beat_last <= skid_last;
      end else begin
        beat_data <= chan_tdata;
        beat_last <= chan_tlast;
      end
    end
    if (store) begin
      skid_data <= chan_tdata;
      skid_last <= chan_tlast;
    end
  end

  // The skid entry takes every stored beat, which is safe because a full
  // entry closes the port, so no beat is stored behind it.
  skid_data_held : assert property (@(posedge clk) skid_valid |-> !store);

endmodule
