// ============================================================================
// sequencer.sv    Decision phases, channel load and result packet
// ============================================================================

module sequencer #(
  parameter int LANES = 4,
  parameter int V_BANKS = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_both,

  // configuration from the register block
  input  logic                          cfg_stop_rule,
  input  logic [5:0]                    cfg_candidates,
  input  logic [4:0]                    cfg_max_users,
  input  logic [31:0]                   cfg_sigma2,
  input  logic [31:0]                   cfg_budget,
  input  logic [4:0]                    cfg_floor,
  input  logic [15:0]                   cfg_min_gain,

  // status to the register block
  output logic                          core_busy,
  output logic                          done_event,
  output logic [31:0]                   done_result,
  output logic [31:0]                   done_cycles,

  // channel beats
  output logic                          chan_accept,
  input  logic                          config_load,
  input  logic                          chan_valid,
  input  logic [63:0]                   chan_data,
  input  logic                          chan_last,
  output logic                          chan_ready,

  // result beats
  output logic                          out_valid,
  output logic [31:0]                   out_data,
  output logic                          out_last,
  input  logic                          out_ready,
  input  logic                          summary_accepted,

  // decision constants for the rate unit
  output logic [31:0]                   dec_sigma2,
  output logic [31:0]                   dec_budget,
  output logic [4:0]                    dec_sh,
  output logic                          dec_clear,
  output logic                          busy_select,
  output logic                          busy_lanes,

  // channel banks
  output logic [3:0]                    h_ce,
  output logic [3:0]                    h_we,
  output logic [3:0][7:0]               h_addr,
  output logic [63:0]                   h_wdata,
  input  logic [3:0][63:0]              h_q,

  // Gram banks
  output logic [1:0]                    g_ce,
  output logic [1:0]                    g_we,
  output logic [1:0][7:0]               g_addr,
  output logic [63:0]                   g_wdata,
  input  logic [1:0][63:0]              g_q,

  // inverse bank reads
  output logic                          a_rd_en,
  output logic [6:0]                    a_rd_addr,
  input  logic [63:0]                   a_q,
  input  logic signed [7:0]             ea,

  // lane operations
  output logic [LANES-1:0]              op_valid,
  output logic                          op_clear,
  output logic                          op_last,
  output logic [1:0]                    op_a_sel,
  output logic [1:0]                    op_b_sel,
  output logic                          op_conj_a,
  output logic                          op_conj_b,
  output logic                          op_neg,
  output logic [4:0]                    op_g_idx,
  output logic [3:0]                    op_v_idx,
  output logic                          op_v_bank,
  output logic [1:0]                    op_mode,
  output logic [LANES-1:0][6:0]         op_shift,
  output logic [3:0]                    op_dest,
  output logic [31:0]                   bus_a,
  output logic [LANES-1:0][31:0]        bus_b,
  output logic [LANES-1:0]              g_we_lane,
  output logic [4:0]                    g_widx,
  output logic [31:0]                   g_wdata_lane,
  output logic                          g_wconj,

  // lane results
  input  logic                          raw_valid,
  input  logic [1:0][39:0]              raw_data,
  input  logic                          res_valid,
  input  logic [1:0]                    res_mode,
  input  logic [LANES-1:0][31:0]        res_data,
  input  logic [LANES-1:0][25:0]        res_c,
  input  logic [LANES-1:0][15:0]        res_gkk,

  // reciprocal unit
  output logic                          recip_in_valid,
  output logic [24:0]                   recip_in_c,
  input  logic                          recip_out_valid,
  input  logic [15:0]                   recip_out_rm,
  input  logic [4:0]                    recip_out_er,

  // rate unit
  output logic                          cand_valid,
  input  logic                          cand_ready,
  output logic [4:0]                    cand_k,
  output logic [4:0]                    cand_e,
  output logic [15:0]                   cand_rm,
  output logic [4:0]                    cand_er,
  output logic [2:0]                    cand_lane,
  output logic [4:0]                    cand_s,
  input  logic                          v_busy,
  output logic                          rate_v_bank,
  input  logic                          rate_res_valid,
  input  logic [4:0]                    rate_res_k,
  input  logic [19:0]                   rate_res_rate,
  output logic                          rep_start,
  output logic [4:0]                    rep_s,
  input  logic                          rep_valid,
  output logic                          rep_ready,
  input  logic [4:0]                    rep_user,
  input  logic [15:0]                   rep_rate,
  input  logic [31:0]                   rep_power,
  input  logic                          rep_done_valid,
  input  logic [19:0]                   rep_sum,

  // commit unit
  output logic                          commit_clear,
  output logic                          commit_start,
  input  logic                          commit_done,
  output logic [4:0]                    commit_s,
  output logic [15:0]                   commit_rm,
  output logic [4:0]                    commit_er,
  output logic [4:0]                    winner_e,
  output logic [4:0]                    winner_user,
  input  logic [3:0]                    sel_idx,
  output logic [4:0]                    sel_e,
  output logic [4:0]                    sel_user,
  output logic                          commit_v_bank
);

  // --------------------------------------------------------------------------
  // Phase control
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_LOAD,
    PH_GRAM,
    PH_SELECT,
    PH_REPORT,
    PH_SUMMARY,
    PH_FINISH
  } phase_t;

  phase_t      phase;
  logic [10:0] beat_count;
  logic        load_error;
  logic        n_legal;
  logic [5:0]  dec_n;
  logic [5:0]  first_n;
  logic [4:0]  dec_k_eff;
  logic [4:0]  dec_floor;
  logic        dec_stop_rule;
  logic [15:0] dec_min_gain;
  logic        beat_fire;
  logic        beat_in_range;
  logic [10:0] beat_final;
  logic        gram_start;
  logic        gram_done;
  logic        select_start;
  logic        select_done;
  logic [4:0]  select_count;
  logic [1:0]  stop_reason;
  logic [31:0] summary_word;
  logic        report_second;
  logic [31:0] cycle_count;
  logic        done_hold;
  logic        summary_fire;

  logic        first_legal;
  logic [3:0]  load_we;
  logic [7:0]  load_addr;
  logic [4:0]  first_k_eff;
  logic [1:0]  load_op_valid;
  logic        load_op_clear;
  logic        load_op_last;
  logic [63:0] load_bus;
  logic [4:0]  load_user;
  logic        diag_valid;
  logic [4:0]  diag_user;
  logic [39:0] diag_value;

  assign chan_accept = (phase == PH_IDLE) | (phase == PH_LOAD);
  assign chan_ready = chan_accept;
  assign beat_fire = chan_valid & chan_ready;
  assign first_legal = (cfg_candidates != 6'd0) & (cfg_candidates <= 6'd32);
  always_comb begin
    first_k_eff = (cfg_max_users > 5'd16) ? 5'd16 : cfg_max_users;
    if (cfg_candidates < 6'(first_k_eff)) begin
      first_k_eff = cfg_candidates[4:0];
    end
  end

  assign beat_final = {dec_n[5:0], 5'd0} - 11'd1;
  assign beat_in_range = n_legal & (beat_count <= beat_final);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PH_IDLE;
      gram_start <= 1'b0;
      select_start <= 1'b0;
      rep_start <= 1'b0;
      dec_clear <= 1'b0;
      commit_clear <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      rep_ready <= 1'b0;
      load_we <= '0;
      load_op_valid <= '0;
    end else begin
      gram_start <= 1'b0;
      select_start <= 1'b0;
      rep_start <= 1'b0;
      dec_clear <= 1'b0;
      commit_clear <= 1'b0;
      rep_ready <= 1'b0;
      load_we <= '0;
      load_op_valid <= '0;
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end
      case (phase)
        PH_IDLE: begin
          if (beat_fire) begin
            dec_n <= first_n;
            dec_clear <= 1'b1;
            commit_clear <= 1'b1;
            load_we[0] <= n_legal;
            load_addr <= 8'd0;
            load_op_valid <= {2{n_legal}};
            beat_count <= 11'd1;
            load_error <= ~n_legal;
            if (chan_last) begin
              phase <= PH_SUMMARY;
            end else begin
              phase <= PH_LOAD;
            end
          end
        end
        PH_LOAD: begin
          if (beat_fire) begin
            for (int b = 0; b < 4; b++) begin
              load_we[b] <= beat_in_range & (beat_count[6:5] == 2'(b));
            end
            load_addr <= {beat_count[9:7], beat_count[4:0]};
            load_op_valid <= {2{beat_in_range}};
            if (beat_count != 11'h7ff) begin
              beat_count <= beat_count + 11'd1;
            end
            if (chan_last != (beat_count == beat_final)) begin
              load_error <= 1'b1;
            end
            if (chan_last) begin
              if (load_error || !n_legal || beat_count != beat_final) begin
                phase <= PH_SUMMARY;
              end else begin
                gram_start <= 1'b1;
                phase <= PH_GRAM;
              end
            end
          end
        end
        PH_GRAM: begin
          if (gram_done) begin
            select_start <= 1'b1;
            phase <= PH_SELECT;
          end
        end
        PH_SELECT: begin
          if (select_done) begin
            rep_start <= 1'b1;
            rep_s <= select_count;
            report_second <= 1'b0;
            phase <= PH_REPORT;
          end
        end
        PH_REPORT: begin
          if (rep_done_valid) begin
            phase <= PH_SUMMARY;
          end else if (rep_valid && !rep_ready && (!out_valid || out_ready)) begin
            out_valid <= 1'b1;
            out_last <= 1'b0;
            if (!report_second) begin
              out_data <= {rep_rate, 11'd0, rep_user};
              report_second <= 1'b1;
            end else begin
              out_data <= rep_power;
              report_second <= 1'b0;
              rep_ready <= 1'b1;
            end
          end
        end
        PH_SUMMARY: begin
          if (!out_valid || out_ready) begin
            out_valid <= 1'b1;
            out_data <= summary_word;
            out_last <= 1'b1;
            phase <= PH_FINISH;
          end
        end
        PH_FINISH: begin
          if (summary_accepted) begin
            phase <= PH_IDLE;
          end
        end
        default: phase <= PH_IDLE;
      endcase
    end
  end

  // Decision constants
  // The channel port loads them in every cycle in which it is open for a
  // first beat, so they hold the registers' values of the cycle that accepts
  // it. Their readers act only within a decision. dec_n takes its value only
  // when the core takes the first beat, because the exponent table compares
  // it while the lanes drain an aborted load.
  always_ff @(posedge clk) begin
    if (config_load) begin
      first_n <= cfg_candidates;
      n_legal <= first_legal;
      dec_k_eff <= first_k_eff;
      dec_floor <= cfg_floor;
      dec_stop_rule <= cfg_stop_rule;
      dec_min_gain <= cfg_min_gain;
      dec_sigma2 <= cfg_sigma2;
      dec_budget <= cfg_budget;
    end
  end

  // Constants taken in the cycle that accepted the first beat
  constants_taken : assert property (@(posedge clk)
                                     phase == PH_IDLE && beat_fire && !rst |-> $past(config_load));

  // Summary word
  // The error word is written on every last beat taken in PH_IDLE or
  // PH_LOAD. Every way into PH_SUMMARY writes the word, so only the word
  // written on the way is read.
  logic summary_load;

  assign summary_load = ~rst & ((beat_fire & chan_last) | ((phase == PH_REPORT) & rep_done_valid));

  always_ff @(posedge clk) begin
    if (summary_load) begin
      summary_word <= (phase == PH_REPORT) ? {1'b0, stop_reason, select_count, 4'b0000, rep_sum} : 32'h8000_0000;
    end
  end

  // Summary written on the way into PH_SUMMARY
  summary_written : assert property (@(posedge clk)
                                     phase != PH_SUMMARY && !summary_load |=> phase != PH_SUMMARY || rst);

  // Completion
  // The port handshake of the summary beat is registered first. The event is
  // kept through a lone core reset, so that a summary beat that the port
  // accepted just before the reset is still recorded.
  always_ff @(posedge clk) begin
    if (rst_both) begin
      summary_fire <= 1'b0;
      done_event <= 1'b0;
      done_hold <= 1'b0;
    end else begin
      summary_fire <= summary_accepted & (phase == PH_FINISH);
      done_hold <= summary_fire;
      done_event <= summary_fire | done_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (summary_fire) begin
      done_result <= summary_word;
      done_cycles <= cycle_count;
    end
  end

  // Diagonal sums during the load, even antennas in lane 0 and odd in lane 1.
  // The bank write data is the same beat register.
  assign h_wdata = load_bus;

  // The beat register and its operation flags load with every beat that the
  // port holds, which the core takes in PH_IDLE and PH_LOAD.
  always_ff @(posedge clk) begin
    if (chan_valid) begin
      load_bus <= chan_data;
      load_op_clear <= (phase == PH_IDLE) || (beat_count[4:0] == 5'd0);
      load_op_last <= (phase != PH_IDLE) && (beat_count[4:0] == 5'd31);
    end
    if (beat_fire && phase != PH_IDLE && beat_count[4:0] == 5'd31) begin
      load_user <= beat_count[9:5];
    end
  end

  // Beat register read only after a beat
  load_bus_held : assert property (@(posedge clk)
                                   !chan_valid |=> (load_op_valid == '0 && load_we == '0) || rst);

  // The lane sums are valid only in the cycle of raw_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      diag_valid <= 1'b0;
    end else begin
      diag_valid <= raw_valid;
    end
    if (raw_valid) begin
      diag_user <= load_user;
      diag_value <= raw_data[0] + raw_data[1];
    end
  end

  // Diagonal sum held between users
  diag_value_held : assert property (@(posedge clk) !raw_valid |=> !diag_valid || rst);

  // The count runs from two cycles after the port accepted the first beat and
  // is sampled one cycle after the port accepted the summary beat, so it
  // starts at one. The upper bits step on the carry of the low byte.
  always_ff @(posedge clk) begin
    if (phase == PH_IDLE) begin
      cycle_count <= 32'd1;
    end else if (cycle_count != 32'hffff_ffff) begin
      cycle_count[7:0] <= cycle_count[7:0] + 8'd1;
      if (cycle_count[7:0] == 8'hff) begin
        cycle_count[31:8] <= cycle_count[31:8] + 24'd1;
      end
    end
  end

  // Upper count bits held between carries
  count_upper_held : assert property (@(posedge clk)
                                      phase != PH_IDLE && cycle_count[7:0] != 8'hff |=> $stable(cycle_count[31:8]));

  assign core_busy = (phase != PH_IDLE);
  assign busy_select = (phase == PH_SELECT) | (phase == PH_REPORT);
  // The lane clocks run on for a while after the compute phases, so that an
  // aborted load drains its pipeline before the clocks stop.
  logic       lanes_active;
  logic [3:0] lanes_drain;

  assign lanes_active = (phase == PH_LOAD) | (phase == PH_GRAM) | (phase == PH_SELECT);
  assign busy_lanes = lanes_active | (lanes_drain != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_drain <= '0;
    end else if (lanes_active) begin
      lanes_drain <= 4'd15;
    end else if (lanes_drain != 4'd0) begin
      lanes_drain <= lanes_drain - 4'd1;
    end
  end
  assign commit_s = select_count;

  // --------------------------------------------------------------------------
  // Gram pass
  // --------------------------------------------------------------------------

  logic [31:0][4:0]       e_table;
  logic [3:0]             tile_h_ce;
  logic [3:0][7:0]        tile_h_addr;
  logic [1:0]             tile_gw_ce;
  logic [7:0]             tile_gw_addr;
  logic [63:0]            tile_gw_data;
  logic [LANES-1:0]       tile_op_valid;
  logic                   tile_op_clear;
  logic                   tile_op_last;
  logic [LANES-1:0][6:0]  tile_op_shift;
  logic [31:0]            tile_bus_a;
  logic [LANES-1:0][31:0] tile_bus_b;

  gram_tiler #(
    .LANES (LANES)
  ) u_tiler (
    .clk       (clk),
    .rst       (rst),
    .start     (gram_start),
    .cfg_n     (dec_n),
    .done      (gram_done),
    .diag_valid (diag_valid),
    .diag_user  (diag_user),
    .diag_value (diag_value),
    .e_table   (e_table),
    .sh        (dec_sh),
    .h_ce      (tile_h_ce),
    .h_addr    (tile_h_addr),
    .h_q       (h_q),
    .gw_ce     (tile_gw_ce),
    .gw_addr   (tile_gw_addr),
    .gw_data   (tile_gw_data),
    .op_valid  (tile_op_valid),
    .op_clear  (tile_op_clear),
    .op_last   (tile_op_last),
    .op_shift  (tile_op_shift),
    .bus_a     (tile_bus_a),
    .bus_b     (tile_bus_b),
    .res_valid (res_valid & (phase == PH_GRAM)),
    .res_data  (res_data)
  );

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  logic [1:0]             sel_gr_ce;
  logic [7:0]             sel_gr_addr;
  logic [LANES-1:0]       sel_op_valid;
  logic                   sel_op_clear;
  logic                   sel_op_last;
  logic [1:0]             sel_op_a_sel;
  logic [1:0]             sel_op_b_sel;
  logic                   sel_op_conj_a;
  logic                   sel_op_neg;
  logic [1:0]             sel_op_mode;
  logic [6:0]             sel_op_shift;
  logic [31:0]            sel_bus_a;
  logic [1:0][31:0]       sel_bus_pair;

  select_ctrl #(
    .LANES   (LANES),
    .V_BANKS (V_BANKS)
  ) u_select (
    .clk             (clk),
    .rst             (rst),
    .start           (select_start),
    .cfg_n           (dec_n),
    .k_eff           (dec_k_eff),
    .cfg_floor       (dec_floor),
    .cfg_stop_rule   (dec_stop_rule),
    .cfg_min_gain    (dec_min_gain),
    .e_table         (e_table),
    .done            (select_done),
    .sel_count       (select_count),
    .stop_reason     (stop_reason),
    .gr_ce           (sel_gr_ce),
    .gr_addr         (sel_gr_addr),
    .g_q             (g_q),
    .a_rd_en         (a_rd_en),
    .a_rd_addr       (a_rd_addr),
    .a_q             (a_q),
    .ea              (ea),
    .op_valid        (sel_op_valid),
    .op_clear        (sel_op_clear),
    .op_last         (sel_op_last),
    .op_a_sel        (sel_op_a_sel),
    .op_b_sel        (sel_op_b_sel),
    .op_conj_a       (sel_op_conj_a),
    .op_neg          (sel_op_neg),
    .op_g_idx        (op_g_idx),
    .op_v_idx        (op_v_idx),
    .op_v_bank       (op_v_bank),
    .op_mode         (sel_op_mode),
    .op_shift        (sel_op_shift),
    .op_dest         (op_dest),
    .bus_a           (sel_bus_a),
    .bus_pair        (sel_bus_pair),
    .g_we            (g_we_lane),
    .g_widx          (g_widx),
    .g_wdata         (g_wdata_lane),
    .g_wconj         (g_wconj),
    .res_valid       (res_valid),
    .res_mode        (res_mode),
    .res_c           (res_c),
    .res_gkk         (res_gkk),
    .recip_in_valid  (recip_in_valid),
    .recip_in_c      (recip_in_c),
    .recip_out_valid (recip_out_valid),
    .recip_out_rm    (recip_out_rm),
    .recip_out_er    (recip_out_er),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_k          (cand_k),
    .cand_e          (cand_e),
    .cand_rm         (cand_rm),
    .cand_er         (cand_er),
    .cand_lane       (cand_lane),
    .cand_s          (cand_s),
    .v_busy          (v_busy),
    .rate_v_bank     (rate_v_bank),
    .rate_res_valid  (rate_res_valid),
    .rate_res_k      (rate_res_k),
    .rate_res_rate   (rate_res_rate),
    .commit_start    (commit_start),
    .commit_done     (commit_done),
    .commit_rm       (commit_rm),
    .commit_er       (commit_er),
    .winner_e        (winner_e),
    .winner_user     (winner_user),
    .sel_idx         (sel_idx),
    .sel_e           (sel_e),
    .sel_user        (sel_user),
    .commit_v_bank   (commit_v_bank)
  );

  // --------------------------------------------------------------------------
  // Shared lane and bank ports
  // --------------------------------------------------------------------------

  // The three sources are never active together, so the operation fields
  // are merged with an OR of the valid masks and selects on the source.
  localparam logic [1:0] SEL_BUS  = 2'd0;
  localparam logic [1:0] SEL_BUSB = 2'd3;
  localparam logic [1:0] MODE_RAW = 2'd0;
  localparam logic [1:0] MODE_GRAM = 2'd1;

  logic gram_phase;
  logic load_source;

  assign gram_phase = (phase == PH_GRAM);
  assign load_source = |load_op_valid;

  always_comb begin
    op_valid = tile_op_valid | sel_op_valid;
    op_valid[1:0] = op_valid[1:0] | load_op_valid;
    if (load_source) begin
      op_clear = load_op_clear;
      op_last = load_op_last;
      op_a_sel = SEL_BUSB;
      op_b_sel = SEL_BUS;
      op_conj_a = 1'b1;
      op_mode = MODE_RAW;
      bus_b = tile_bus_b;
      bus_b[0] = load_bus[31:0];
      bus_b[1] = load_bus[63:32];
    end else if (gram_phase) begin
      op_clear = tile_op_clear;
      op_last = tile_op_last;
      op_a_sel = SEL_BUS;
      op_b_sel = SEL_BUS;
      op_conj_a = 1'b1;
      op_mode = MODE_GRAM;
      bus_b = tile_bus_b;
    end else begin
      op_clear = sel_op_clear;
      op_last = sel_op_last;
      op_a_sel = sel_op_a_sel;
      op_b_sel = sel_op_b_sel;
      op_conj_a = sel_op_conj_a;
      op_mode = sel_op_mode;
      bus_b = tile_bus_b;
      bus_b[0] = sel_bus_pair[0];
      bus_b[1] = sel_bus_pair[1];
    end
    bus_a = gram_phase ? tile_bus_a : sel_bus_a;
    for (int l = 0; l < LANES; l++) begin
      op_shift[l] = gram_phase ? tile_op_shift[l] : sel_op_shift;
    end
  end

  assign op_conj_b = 1'b0;
  assign op_neg = ~load_source & ~gram_phase & sel_op_neg;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      h_ce[b] = tile_h_ce[b] | load_we[b];
      h_we[b] = load_we[b];
      h_addr[b] = load_we[b] ? load_addr : tile_h_addr[b];
    end
  end

  always_comb begin
    g_ce = tile_gw_ce | sel_gr_ce;
    g_we = tile_gw_ce;
    g_wdata = tile_gw_data;
    for (int b = 0; b < 2; b++) begin
      g_addr[b] = gram_phase ? tile_gw_addr : sel_gr_addr;
    end
  end

endmodule
