// ============================================================================
// ilish_mus.sv    Ilish-MUS massive-MIMO user selector top
// ============================================================================

module ilish_mus #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        rst_reg_n,

  input  logic [63:0] chan_tdata,
  input  logic        chan_tvalid,
  input  logic        chan_tlast,
  output logic        chan_tready,

  output logic [31:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,

  input  logic [7:0]  csr_awaddr,
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  output logic [1:0]  csr_bresp,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  input  logic [7:0]  csr_araddr,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic        csr_irq,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_sync;
  logic core_rst_q;
  logic reg_rst_sync;
  logic reg_rst_q;
  logic rst_both_core;
  logic rst_both_reg;

  reset_sync u_core_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (core_rst_sync)
  );

  reset_sync u_reg_rst_sync (
    .clk      (clk_reg),
    .rst_n_in (rst_reg_n),
    .rst_out  (reg_rst_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_q <= core_rst_sync;
  end

  always_ff @(posedge clk_reg) begin
    reg_rst_q <= reg_rst_sync;
  end

  // Each domain reads the other domain's reset as a timed synchronous signal.
  assign rst_both_core = core_rst_q & reg_rst_q;
  assign rst_both_reg = reg_rst_q & core_rst_q;

  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Register block
  // --------------------------------------------------------------------------

  logic        cfg_enable;
  logic        cfg_stop_rule;
  logic [5:0]  cfg_candidates;
  logic [4:0]  cfg_max_users;
  logic [31:0] cfg_sigma2;
  logic [31:0] cfg_budget;
  logic [4:0]  cfg_floor;
  logic [15:0] cfg_min_gain;
  logic        core_busy;
  logic        done_event;
  logic [31:0] done_result;
  logic [31:0] done_cycles;

  csr_regs #(
    .LANES (LANES)
  ) u_csr (
    .clk_reg        (clk_reg),
    .rst            (reg_rst_q),
    .rst_both       (rst_both_reg),
    .csr_awaddr     (csr_awaddr),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_bresp      (csr_bresp),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_araddr     (csr_araddr),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_irq        (csr_irq),
    .cfg_enable     (cfg_enable),
    .cfg_stop_rule  (cfg_stop_rule),
    .cfg_candidates (cfg_candidates),
    .cfg_max_users  (cfg_max_users),
    .cfg_sigma2     (cfg_sigma2),
    .cfg_budget     (cfg_budget),
    .cfg_floor      (cfg_floor),
    .cfg_min_gain   (cfg_min_gain),
    .core_busy      (core_busy),
    .done_event     (done_event),
    .done_result    (done_result),
    .done_cycles    (done_cycles)
  );

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  logic        chan_accept;
  logic        config_load;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        out_ready;
  logic        summary_accepted;

  chan_rx u_chan_rx (
    .clk         (clk),
    .rst         (core_rst_q),
    .rst_both    (rst_both_core),
    .chan_tdata  (chan_tdata),
    .chan_tvalid (chan_tvalid),
    .chan_tlast  (chan_tlast),
    .chan_tready (chan_tready),
    .enable      (cfg_enable),
    .accept      (chan_accept),
    .config_load (config_load),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_ready  (beat_ready)
  );

  res_tx u_res_tx (
    .clk        (clk),
    .rst        (core_rst_q),
    .rst_both   (rst_both_core),
    .beat_valid (out_valid),
    .beat_data  (out_data),
    .beat_last  (out_last),
    .beat_ready (out_ready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (res_tready)
  );

  assign summary_accepted = res_tvalid & res_tready & res_tlast;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // With one v buffer a selection group computes only after the rate unit
  // has read the previous group, which five lanes cannot afford within their
  // cycle budget. Up to four lanes keep one.
  localparam int V_BANKS = (LANES > 4) ? 2 : 1;

  logic [31:0]            dec_sigma2;
  logic [31:0]            dec_budget;
  logic [4:0]             dec_sh;
  logic                   dec_clear;
  logic                   busy_select;
  logic                   busy_lanes;

  logic [3:0]             h_ce;
  logic [3:0]             h_we;
  logic [3:0][7:0]        h_addr;
  logic [63:0]            h_wdata;
  logic [3:0][63:0]       h_rdata;
  logic [3:0][63:0]       h_q;
  logic [1:0]             g_ce;
  logic [1:0]             g_we;
  logic [1:0][7:0]        g_addr;
  logic [63:0]            g_wdata;
  logic [1:0][63:0]       g_rdata;
  logic [1:0][63:0]       g_q;
  logic                   seq_a_rd_en;
  logic [6:0]             seq_a_rd_addr;
  logic [63:0]            seq_a_q;

  logic [LANES-1:0]       op_valid;
  logic                   op_clear;
  logic                   op_last;
  logic [1:0]             op_a_sel;
  logic [1:0]             op_b_sel;
  logic                   op_conj_a;
  logic                   op_conj_b;
  logic                   op_neg;
  logic [4:0]             op_g_idx;
  logic [3:0]             op_v_idx;
  logic                   op_v_bank;
  logic [1:0]             op_mode;
  logic [LANES-1:0][6:0]  op_shift;
  logic [3:0]             op_dest;
  logic [31:0]            bus_a;
  logic [LANES-1:0][31:0] bus_b;
  logic [LANES-1:0]       lane_g_we;
  logic [4:0]             lane_g_widx;
  logic [31:0]            lane_g_wdata;
  logic                   lane_g_wconj;

  logic [LANES-1:0]       lane_raw_valid;
  logic [LANES-1:0][39:0] lane_raw_data;
  logic [LANES-1:0]       lane_res_valid;
  logic [LANES-1:0][1:0]  lane_res_mode;
  logic [LANES-1:0][31:0] lane_res_data;
  logic [LANES-1:0][25:0] lane_res_c;
  logic [LANES-1:0][15:0] lane_res_gkk;
  logic                   lane_rd_bank;
  logic [3:0]             lane_rd_idx;
  logic [LANES-1:0][31:0] lane_rd_data;

  logic                   recip_in_valid;
  logic [24:0]            recip_in_c;
  logic                   recip_out_valid;
  logic [15:0]            recip_out_rm;
  logic [4:0]             recip_out_er;

  logic                   cand_valid;
  logic                   cand_ready;
  logic [4:0]             cand_k;
  logic [4:0]             cand_e;
  logic [15:0]            cand_rm;
  logic [4:0]             cand_er;
  logic [2:0]             cand_lane;
  logic [4:0]             cand_s;
  logic                   rate_v_req;
  logic [2:0]             rate_v_lane;
  logic [3:0]             rate_v_idx;
  logic [31:0]            rate_v_data;
  logic                   rate_v_busy;
  logic                   rate_res_valid;
  logic [4:0]             rate_res_k;
  logic [19:0]            rate_res_rate;
  logic                   rate_idle;
  logic                   rep_start;
  logic [4:0]             rep_s;
  logic                   rep_valid;
  logic                   rep_ready;
  logic [4:0]             rep_user;
  logic [15:0]            rep_rate;
  logic [31:0]            rep_power;
  logic                   rep_last_user;
  logic                   rep_done_valid;
  logic [19:0]            rep_sum;

  logic                   commit_clear;
  logic                   commit_start;
  logic                   commit_busy;
  logic                   commit_done;
  logic [4:0]             commit_s;
  logic [15:0]            commit_rm;
  logic [4:0]             commit_er;
  logic [4:0]             winner_e;
  logic [4:0]             winner_user;
  logic                   commit_v_req;
  logic                   commit_v_bank;
  logic                   rate_v_bank;
  logic [3:0]             commit_v_idx;
  logic [31:0]            commit_v_data;
  logic [3:0]             sel_idx;
  logic [4:0]             sel_e;
  logic [4:0]             sel_user;
  logic                   cu_a_rd_en;
  logic                   cu_a_rd_bank;
  logic [6:0]             cu_a_rd_addr;
  logic [63:0]            cu_a_rd_data;
  logic                   cu_a_wr_en;
  logic                   cu_a_wr_bank;
  logic [6:0]             cu_a_wr_addr;
  logic [63:0]            cu_a_wr_data;
  logic                   active_bank;
  logic signed [7:0]      ea;
  logic                   na_we;
  logic [3:0]             na_idx;
  logic signed [15:0]     na_diag;
  logic signed [7:0]      na_ea;
  logic [4:0]             na_e;
  logic [4:0]             na_user;

  sequencer #(
    .LANES   (LANES),
    .V_BANKS (V_BANKS)
  ) u_seq (
    .clk              (clk),
    .rst              (core_rst_q),
    .rst_both         (rst_both_core),
    .cfg_stop_rule    (cfg_stop_rule),
    .cfg_candidates   (cfg_candidates),
    .cfg_max_users    (cfg_max_users),
    .cfg_sigma2       (cfg_sigma2),
    .cfg_budget       (cfg_budget),
    .cfg_floor        (cfg_floor),
    .cfg_min_gain     (cfg_min_gain),
    .core_busy        (core_busy),
    .done_event       (done_event),
    .done_result      (done_result),
    .done_cycles      (done_cycles),
    .chan_accept      (chan_accept),
    .config_load      (config_load),
    .chan_valid       (beat_valid),
    .chan_data        (beat_data),
    .chan_last        (beat_last),
    .chan_ready       (beat_ready),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_ready        (out_ready),
    .summary_accepted (summary_accepted),
    .dec_sigma2       (dec_sigma2),
    .dec_budget       (dec_budget),
    .dec_sh           (dec_sh),
    .dec_clear        (dec_clear),
    .busy_select      (busy_select),
    .busy_lanes       (busy_lanes),
    .h_ce             (h_ce),
    .h_we             (h_we),
    .h_addr           (h_addr),
    .h_wdata          (h_wdata),
    .h_q              (h_q),
    .g_ce             (g_ce),
    .g_we             (g_we),
    .g_addr           (g_addr),
    .g_wdata          (g_wdata),
    .g_q              (g_q),
    .a_rd_en          (seq_a_rd_en),
    .a_rd_addr        (seq_a_rd_addr),
    .a_q              (seq_a_q),
    .ea               (ea),
    .op_valid         (op_valid),
    .op_clear         (op_clear),
    .op_last          (op_last),
    .op_a_sel         (op_a_sel),
    .op_b_sel         (op_b_sel),
    .op_conj_a        (op_conj_a),
    .op_conj_b        (op_conj_b),
    .op_neg           (op_neg),
    .op_g_idx         (op_g_idx),
    .op_v_idx         (op_v_idx),
    .op_v_bank        (op_v_bank),
    .op_mode          (op_mode),
    .op_shift         (op_shift),
    .op_dest          (op_dest),
    .bus_a            (bus_a),
    .bus_b            (bus_b),
    .g_we_lane        (lane_g_we),
    .g_widx           (lane_g_widx),
    .g_wdata_lane     (lane_g_wdata),
    .g_wconj          (lane_g_wconj),
    .raw_valid        (lane_raw_valid[0]),
    .raw_data         (lane_raw_data[1:0]),
    .res_valid        (lane_res_valid[0]),
    .res_mode         (lane_res_mode[0]),
    .res_data         (lane_res_data),
    .res_c            (lane_res_c),
    .res_gkk          (lane_res_gkk),
    .recip_in_valid   (recip_in_valid),
    .recip_in_c       (recip_in_c),
    .recip_out_valid  (recip_out_valid),
    .recip_out_rm     (recip_out_rm),
    .recip_out_er     (recip_out_er),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_k           (cand_k),
    .cand_e           (cand_e),
    .cand_rm          (cand_rm),
    .cand_er          (cand_er),
    .cand_lane        (cand_lane),
    .cand_s           (cand_s),
    .v_busy           (rate_v_busy),
    .rate_v_bank      (rate_v_bank),
    .rate_res_valid   (rate_res_valid),
    .rate_res_k       (rate_res_k),
    .rate_res_rate    (rate_res_rate),
    .rep_start        (rep_start),
    .rep_s            (rep_s),
    .rep_valid        (rep_valid),
    .rep_ready        (rep_ready),
    .rep_user         (rep_user),
    .rep_rate         (rep_rate),
    .rep_power        (rep_power),
    .rep_done_valid   (rep_done_valid),
    .rep_sum          (rep_sum),
    .commit_clear     (commit_clear),
    .commit_start     (commit_start),
    .commit_done      (commit_done),
    .commit_s         (commit_s),
    .commit_rm        (commit_rm),
    .commit_er        (commit_er),
    .winner_e         (winner_e),
    .winner_user      (winner_user),
    .sel_idx          (sel_idx),
    .sel_e            (sel_e),
    .sel_user         (sel_user),
    .commit_v_bank    (commit_v_bank)
  );

  // --------------------------------------------------------------------------
  // Channel banks
  // --------------------------------------------------------------------------

  logic [3:0] h_read;
  logic [3:0] h_q_clk;

  for (genvar b = 0; b < 4; b++) begin : u_hmem
    sram_256x64 u_bank (
      .clk     (clk),
      .rst     (core_rst_q),
      .scan_en (scan_en),
      .ce      (h_ce[b]),
      .we      (h_we[b]),
      .addr    (h_addr[b]),
      .wdata   (h_wdata),
      .rdata   (h_rdata[b])
    );

    always_ff @(posedge clk) begin
      h_read[b] <= h_ce[b] & ~h_we[b];
    end

    clock_gate u_q_gate (
      .clk_in      (clk),
      .enable      (h_read[b] | core_rst_q),
      .test_enable (scan_en),
      .clk_out     (h_q_clk[b])
    );

    logic [63:0] q;

    always_ff @(posedge h_q_clk[b]) begin
      q <= h_rdata[b];
    end

    // Output register clocked only after a read
    q_after_read : assert property (@(posedge clk)
                                    !(h_ce[b] && !h_we[b]) |=> !h_read[b] || core_rst_q);

    assign h_q[b] = q;
  end

  // --------------------------------------------------------------------------
  // Gram banks
  // --------------------------------------------------------------------------

  logic [1:0] g_read;
  logic [1:0] g_q_clk;

  for (genvar b = 0; b < 2; b++) begin : u_gmem
    sram_256x64 u_bank (
      .clk     (clk),
      .rst     (core_rst_q),
      .scan_en (scan_en),
      .ce      (g_ce[b]),
      .we      (g_we[b]),
      .addr    (g_addr[b]),
      .wdata   (g_wdata),
      .rdata   (g_rdata[b])
    );

    always_ff @(posedge clk) begin
      g_read[b] <= g_ce[b] & ~g_we[b];
    end

    clock_gate u_q_gate (
      .clk_in      (clk),
      .enable      (g_read[b] | core_rst_q),
      .test_enable (scan_en),
      .clk_out     (g_q_clk[b])
    );

    logic [63:0] q;

    always_ff @(posedge g_q_clk[b]) begin
      q <= g_rdata[b];
    end

    // Output register clocked only after a read
    q_after_read : assert property (@(posedge clk)
                                    !(g_ce[b] && !g_we[b]) |=> !g_read[b] || core_rst_q);

    assign g_q[b] = q;
  end

  // --------------------------------------------------------------------------
  // Inverse banks
  // --------------------------------------------------------------------------

  logic [1:0]        a_ce;
  logic [1:0]        a_we;
  logic [1:0][6:0]   a_addr;
  logic [1:0][63:0]  a_rdata;
  logic [1:0][63:0]  a_q;
  logic [1:0]        a_read;
  logic [1:0]        a_q_clk;
  logic [1:0]        cu_rd_bank_pipe;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      a_we[b] = cu_a_wr_en & (cu_a_wr_bank == 1'(b));
      a_ce[b] = a_we[b] | (cu_a_rd_en & (cu_a_rd_bank == 1'(b))) |
                (seq_a_rd_en & (active_bank == 1'(b)));
      if (a_we[b]) begin
        a_addr[b] = cu_a_wr_addr;
      end else if (cu_a_rd_en) begin
        a_addr[b] = cu_a_rd_addr;
      end else begin
        a_addr[b] = seq_a_rd_addr;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : u_amem
    sram_128x64 u_bank (
      .clk     (clk),
      .rst     (core_rst_q),
      .scan_en (scan_en),
      .ce      (a_ce[b]),
      .we      (a_we[b]),
      .addr    (a_addr[b]),
      .wdata   (cu_a_wr_data),
      .rdata   (a_rdata[b])
    );

    always_ff @(posedge clk) begin
      a_read[b] <= a_ce[b] & ~a_we[b];
    end

    clock_gate u_q_gate (
      .clk_in      (clk),
      .enable      (a_read[b] | core_rst_q),
      .test_enable (scan_en),
      .clk_out     (a_q_clk[b])
    );

    logic [63:0] q;

    always_ff @(posedge a_q_clk[b]) begin
      q <= a_rdata[b];
    end

    // Output register clocked only after a read
    q_after_read : assert property (@(posedge clk)
                                    !(a_ce[b] && !a_we[b]) |=> !a_read[b] || core_rst_q);

    assign a_q[b] = q;
  end

  always_ff @(posedge clk) begin
    cu_rd_bank_pipe <= {cu_rd_bank_pipe[0], cu_a_rd_bank};
  end

  assign cu_a_rd_data = a_q[cu_rd_bank_pipe[1]];
  assign seq_a_q = a_q[active_bank];

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] lane_buf_clk;
  logic [2:0]       rate_v_lane_q;

  // The recompute leaves even rows of v in lane 0 and odd rows in lane 1,
  // both at the even index.
  logic commit_v_odd_q;

  always_comb begin
    lane_rd_bank = commit_v_req ? commit_v_bank : rate_v_bank;
    lane_rd_idx = commit_v_req ? {commit_v_idx[3:1], 1'b0} : rate_v_idx;
  end

  always_ff @(posedge clk) begin
    rate_v_lane_q <= rate_v_lane;
    commit_v_odd_q <= commit_v_idx[0];
  end

  always_comb begin
    rate_v_data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (rate_v_lane_q == 3'(l)) begin
        rate_v_data = lane_rd_data[l];
      end
    end
  end

  assign commit_v_data = lane_rd_data[commit_v_odd_q];

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (busy_lanes | core_rst_q),
      .test_enable (scan_en),
      .clk_out     (lane_clk[l])
    );

    clock_gate u_buf_gate (
      .clk_in      (clk),
      .enable      (busy_select | core_rst_q),
      .test_enable (scan_en),
      .clk_out     (lane_buf_clk[l])
    );

    cmac_lane #(
      .V_BANKS (V_BANKS)
    ) u_lane (
      .clk       (lane_clk[l]),
      .clk_buf   (lane_buf_clk[l]),
      .rst       (core_rst_q),
      .op_valid  (op_valid[l]),
      .op_clear  (op_clear),
      .op_last   (op_last),
      .op_a_sel  (op_a_sel),
      .op_b_sel  (op_b_sel),
      .op_conj_a (op_conj_a),
      .op_conj_b (op_conj_b),
      .op_neg    (op_neg),
      .op_g_idx  (op_g_idx),
      .op_v_idx  (op_v_idx),
      .op_v_bank (op_v_bank),
      .op_mode   (op_mode),
      .op_shift  (op_shift[l]),
      .op_dest   (op_dest),
      .bus_a     (bus_a),
      .bus_b     (bus_b[l]),
      .g_we      (lane_g_we[l]),
      .g_widx    (lane_g_widx),
      .g_wdata   (lane_g_wdata),
      .g_wconj   (lane_g_wconj),
      .rd_bank   (lane_rd_bank),
      .rd_idx    (lane_rd_idx),
      .rd_data   (lane_rd_data[l]),
      .raw_valid (lane_raw_valid[l]),
      .raw_data  (lane_raw_data[l]),
      .res_valid (lane_res_valid[l]),
      .res_mode  (lane_res_mode[l]),
      .res_data  (lane_res_data[l]),
      .res_c     (lane_res_c[l]),
      .res_gkk   (lane_res_gkk[l])
    );
  end

  // --------------------------------------------------------------------------
  // Reciprocal and rate units
  // --------------------------------------------------------------------------

  logic recip_clk;
  logic rate_clk;

  clock_gate u_recip_gate (
    .clk_in      (clk),
    .enable      (busy_select | core_rst_q),
    .test_enable (scan_en),
    .clk_out     (recip_clk)
  );

  recip_unit u_recip (
    .clk       (recip_clk),
    .rst       (core_rst_q),
    .in_valid  (recip_in_valid),
    .in_c      (recip_in_c),
    .out_valid (recip_out_valid),
    .out_rm    (recip_out_rm),
    .out_er    (recip_out_er)
  );

  clock_gate u_rate_gate (
    .clk_in      (clk),
    .enable      (core_busy | core_rst_q),
    .test_enable (scan_en),
    .clk_out     (rate_clk)
  );

  rate_unit u_rate (
    .clk            (rate_clk),
    .rst            (core_rst_q),
    .cfg_sigma2     (dec_sigma2),
    .cfg_budget     (dec_budget),
    .cfg_sh         (dec_sh),
    .clear          (dec_clear),
    .na_we          (na_we),
    .na_idx         (na_idx),
    .na_diag        (na_diag),
    .na_ea          (na_ea),
    .na_e           (na_e),
    .na_user        (na_user),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_k         (cand_k),
    .cand_e         (cand_e),
    .cand_rm        (cand_rm),
    .cand_er        (cand_er),
    .cand_lane      (cand_lane),
    .cand_s         (cand_s),
    .v_req          (rate_v_req),
    .v_lane         (rate_v_lane),
    .v_idx          (rate_v_idx),
    .v_data         (rate_v_data),
    .v_busy         (rate_v_busy),
    .res_valid      (rate_res_valid),
    .res_k          (rate_res_k),
    .res_rate       (rate_res_rate),
    .idle           (rate_idle),
    .rep_start      (rep_start),
    .rep_s          (rep_s),
    .rep_valid      (rep_valid),
    .rep_ready      (rep_ready),
    .rep_user       (rep_user),
    .rep_rate       (rep_rate),
    .rep_power      (rep_power),
    .rep_last_user  (rep_last_user),
    .rep_done_valid (rep_done_valid),
    .rep_sum        (rep_sum)
  );

  // --------------------------------------------------------------------------
  // Commit unit
  // --------------------------------------------------------------------------

  commit_unit u_commit (
    .clk         (clk),
    .rst         (core_rst_q),
    .clear       (commit_clear),
    .start       (commit_start),
    .busy        (commit_busy),
    .done        (commit_done),
    .s           (commit_s),
    .rm          (commit_rm),
    .er          (commit_er),
    .winner_e    (winner_e),
    .winner_user (winner_user),
    .v_req       (commit_v_req),
    .v_idx       (commit_v_idx),
    .v_data      (commit_v_data),
    .sel_idx     (sel_idx),
    .sel_e       (sel_e),
    .sel_user    (sel_user),
    .a_rd_en     (cu_a_rd_en),
    .a_rd_bank   (cu_a_rd_bank),
    .a_rd_addr   (cu_a_rd_addr),
    .a_rd_data   (cu_a_rd_data),
    .a_wr_en     (cu_a_wr_en),
    .a_wr_bank   (cu_a_wr_bank),
    .a_wr_addr   (cu_a_wr_addr),
    .a_wr_data   (cu_a_wr_data),
    .active_bank (active_bank),
    .ea          (ea),
    .na_we       (na_we),
    .na_idx      (na_idx),
    .na_diag     (na_diag),
    .na_ea       (na_ea),
    .na_e        (na_e),
    .na_user     (na_user)
  );

endmodule
