// ============================================================================
// min_gain_eco.sv    Release 1.2 minimum-gain logic for the routed block
// ============================================================================

module min_gain_eco (
  // clocks
  input  logic        clk_reg,
  input  logic        constants_clk,
  input  logic        scan_en,

  // register block state, taken from the flops' inverted outputs
  input  logic        reg_rst_n,
  input  logic        aw_full_n,
  input  logic        w_full_n,
  input  logic        write_orphan_n,
  input  logic [5:0]  aw_word_n,
  input  logic [1:0]  w_strb_n,
  input  logic [15:0] w_data_n,
  input  logic        r_valid_n,

  // read address channel, after the port buffers
  input  logic [7:2]  csr_araddr,
  input  logic        csr_arvalid,

  // next states of release 1.1
  input  logic [15:0] r_data_next,
  input  logic        r_resp_next,
  input  logic        b_resp_next,

  // committed sum rate, from the flops' inverted outputs
  input  logic [19:0] best_rate_n,

  // next states of release 1.2
  output logic [15:0] r_data_fixed,
  output logic        r_resp_fixed,
  output logic        b_resp_fixed,
  output logic [19:0] next_level
);

  localparam logic [5:0] WORD_ID       = 6'h0A;
  localparam logic [5:0] WORD_MIN_GAIN = 6'h0B;

  logic        reg_rst;
  logic        write_go;
  logic        write_min_gain;
  logic [15:0] write_mask;
  logic        gain_clk;
  logic [15:0] cfg_min_gain;
  logic [15:0] dec_min_gain;

  assign reg_rst  = ~reg_rst_n;
  assign write_go = ~aw_full_n & ~w_full_n & ~reg_rst;

  // ==========================================================================
  // MIN_GAIN register
  // ==========================================================================

  assign write_min_gain = write_go & write_orphan_n & (~aw_word_n == WORD_MIN_GAIN);
  assign write_mask     = {{8{~w_strb_n[1]}}, {8{~w_strb_n[0]}}};

  clock_gate u_gain_gate (
    .clk_in      (clk_reg),
    .enable      (reg_rst | write_min_gain),
    .test_enable (scan_en),
    .clk_out     (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (reg_rst) begin
      cfg_min_gain <= 16'd0;
    end else begin
      cfg_min_gain <= (cfg_min_gain & ~write_mask) | (~w_data_n & write_mask);
    end
  end

  // The decision constants' gated clock ticks only where release 1.1 loads
  // them, so this copy needs no enable of its own.
  always_ff @(posedge constants_clk) begin
    dec_min_gain <= cfg_min_gain;
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  // Release 1.1 answered word 0x0B with SLVERR and zero data, and its ID
  // read version 0x01.
  logic read_fire;
  logic read_gain;
  logic read_id;

  assign read_fire = csr_arvalid & ~reg_rst & r_valid_n;
  assign read_gain = read_fire & (csr_araddr == WORD_MIN_GAIN);
  assign read_id   = read_fire & (csr_araddr == WORD_ID);

  always_comb begin
    r_data_fixed    = r_data_next | ({16{read_gain}} & cfg_min_gain);
    r_data_fixed[8] = (r_data_next[8] & ~read_id) | (read_gain & cfg_min_gain[8]);
    r_data_fixed[9] = r_data_next[9] | read_id | (read_gain & cfg_min_gain[9]);
  end

  assign r_resp_fixed = r_resp_next & ~read_gain;
  assign b_resp_fixed = b_resp_next & ~write_min_gain;

  // ==========================================================================
  // Stop level
  // ==========================================================================

  logic [20:0] gain_sum;

  assign gain_sum   = {1'b0, ~best_rate_n} + {5'd0, dec_min_gain};
  assign next_level = gain_sum[20] ? 20'hF_FFFF : gain_sum[19:0];

endmodule
