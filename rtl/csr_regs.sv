// ----------------------------------------------------------------------------
// csr_regs.sv
// AXI4-Lite control and status registers
// ----------------------------------------------------------------------------

module csr_regs #(
  parameter int LANES = 4
) (
  input  logic        clk_reg,
  input  logic        rst,
  input  logic        rst_both,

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

  output logic        cfg_enable,
  output logic        cfg_stop_rule,
  output logic [5:0]  cfg_candidates,
  output logic [4:0]  cfg_max_users,
  output logic [31:0] cfg_sigma2,
  output logic [31:0] cfg_budget,
  output logic [4:0]  cfg_floor,
  output logic [15:0] cfg_min_gain,

  input  logic        core_busy,
  input  logic        done_event,
  input  logic [31:0] done_result,
  input  logic [31:0] done_cycles
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [5:0] WORD_CTRL         = 6'h00;
  localparam logic [5:0] WORD_STATUS       = 6'h01;
  localparam logic [5:0] WORD_CANDIDATES   = 6'h02;
  localparam logic [5:0] WORD_MAX_USERS    = 6'h03;
  localparam logic [5:0] WORD_NOISE_POWER  = 6'h04;
  localparam logic [5:0] WORD_POWER_BUDGET = 6'h05;
  localparam logic [5:0] WORD_SCHUR_FLOOR  = 6'h06;
  localparam logic [5:0] WORD_LAST_RESULT  = 6'h07;
  localparam logic [5:0] WORD_LAST_CYCLES  = 6'h08;
  localparam logic [5:0] WORD_IRQ_STATUS   = 6'h09;
  localparam logic [5:0] WORD_ID           = 6'h0A;
  localparam logic [5:0] WORD_MIN_GAIN     = 6'h0B;

  localparam logic [31:0] RESET_CANDIDATES = 32'd32;
  localparam logic [31:0] RESET_MAX_USERS  = 32'd16;
  localparam logic [31:0] RESET_SIGMA2     = 32'h0000_1000;
  localparam logic [31:0] RESET_BUDGET     = 32'h0010_0000;
  localparam logic [31:0] RESET_FLOOR      = 32'd8;

  localparam logic [15:0] DESIGN_CODE = 16'h1D5E;
  localparam logic [7:0]  VERSION     = 8'h03;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic [2:0]  ctrl;
  logic        irq_done;
  logic [31:0] last_result;
  logic [31:0] last_cycles;
  logic        done_held;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        aw_full;
  logic [5:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        b_valid;
  logic [1:0]  b_resp;
  logic        write_orphan;

  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        write_go;
  logic        write_apply;
  logic        write_mapped;
  logic [31:0] write_mask;

  assign csr_awready = ~rst & ~aw_full & ~b_valid;
  assign csr_wready  = ~rst & ~w_full & ~b_valid;
  assign csr_bvalid  = b_valid & ~rst;
  assign csr_bresp   = b_resp;

  assign aw_fire      = csr_awvalid & csr_awready;
  assign w_fire       = csr_wvalid & csr_wready;
  assign b_fire       = csr_bvalid & csr_bready;
  assign write_go     = aw_full & w_full & ~rst;
  assign write_mapped = aw_word <= WORD_MIN_GAIN;
  assign write_apply  = write_go & ~write_orphan;
  assign write_mask   = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  // Address and data holding
  always_ff @(posedge clk_reg) begin
    if (aw_fire) begin
      aw_word <= csr_awaddr[7:2];
    end
    if (w_fire) begin
      w_data <= csr_wdata;
      w_strb <= csr_wstrb;
    end
  end

  // Transaction state
  // Accepted transactions survive a lone register reset and are answered
  // with SLVERR afterwards, so only the joint reset clears this state.
  always_ff @(posedge clk_reg) begin
    if (rst_both) begin
      aw_full      <= 1'b0;
      w_full       <= 1'b0;
      b_valid      <= 1'b0;
      b_resp       <= RESP_OKAY;
      write_orphan <= 1'b0;
    end else if (rst) begin
      b_resp       <= RESP_SLVERR;
      write_orphan <= write_orphan | aw_full | w_full | b_valid;
    end else begin
      if (aw_fire) begin
        aw_full <= 1'b1;
      end
      if (w_fire) begin
        w_full <= 1'b1;
      end
      if (write_go) begin
        aw_full <= 1'b0;
        w_full  <= 1'b0;
        b_valid <= 1'b1;
        b_resp  <= (write_orphan | ~write_mapped) ? RESP_SLVERR : RESP_OKAY;
      end
      if (b_fire) begin
        b_valid      <= 1'b0;
        write_orphan <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [31:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  logic        write_ctrl;
  logic        write_candidates;
  logic        write_max_users;
  logic        write_sigma2;
  logic        write_budget;
  logic        write_floor;
  logic        write_min_gain;
  logic        done_clear;
  logic        done_record;

  assign write_ctrl       = write_apply & (aw_word == WORD_CTRL) & w_strb[0];
  assign write_candidates = write_apply & (aw_word == WORD_CANDIDATES) & w_strb[0];
  assign write_max_users  = write_apply & (aw_word == WORD_MAX_USERS) & w_strb[0];
  assign write_sigma2     = write_apply & (aw_word == WORD_NOISE_POWER);
  assign write_budget     = write_apply & (aw_word == WORD_POWER_BUDGET);
  assign write_floor      = write_apply & (aw_word == WORD_SCHUR_FLOOR) & w_strb[0];
  assign write_min_gain   = write_apply & (aw_word == WORD_MIN_GAIN);
  assign done_clear       = write_apply & (aw_word == WORD_IRQ_STATUS) & w_strb[0] & w_data[0];

  // A completion seen during a lone register reset is held and recorded as
  // soon as the reset ends, because the decision itself is not aborted.
  assign done_record = ~rst & (done_event | done_held);

  always_ff @(posedge clk_reg) begin
    if (rst_both) begin
      done_held <= 1'b0;
    end else if (rst) begin
      done_held <= done_held | done_event;
    end else begin
      done_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (rst) begin
      ctrl           <= 3'd0;
      cfg_candidates <= RESET_CANDIDATES[5:0];
      cfg_max_users  <= RESET_MAX_USERS[4:0];
      cfg_sigma2     <= RESET_SIGMA2;
      cfg_budget     <= RESET_BUDGET;
      cfg_floor      <= RESET_FLOOR[4:0];
      cfg_min_gain   <= 16'd0;
      last_result    <= 32'd0;
      last_cycles    <= 32'd0;
      irq_done       <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl <= w_data[2:0];
      end
      if (write_candidates) begin
        cfg_candidates <= w_data[5:0];
      end
      if (write_max_users) begin
        cfg_max_users <= w_data[4:0];
      end
      if (write_sigma2) begin
        cfg_sigma2 <= merge(cfg_sigma2, w_data, write_mask);
      end
      if (write_budget) begin
        cfg_budget <= merge(cfg_budget, w_data, write_mask);
      end
      if (write_floor) begin
        cfg_floor <= w_data[4:0];
      end
      if (write_min_gain) begin
        cfg_min_gain <= (cfg_min_gain & ~write_mask[15:0]) | (w_data[15:0] & write_mask[15:0]);
      end
      if (done_record) begin
        last_result <= done_result;
        last_cycles <= done_cycles;
      end
      irq_done <= done_record | (irq_done & ~done_clear);
    end
  end

  assign cfg_enable    = ctrl[0];
  assign cfg_stop_rule = ctrl[1];
  assign csr_irq       = irq_done & ctrl[2];

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        r_valid;
  logic [31:0] r_data;
  logic [1:0]  r_resp;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        ar_fire;
  logic        r_fire;

  assign csr_arready = ~rst & ~r_valid;
  assign csr_rvalid  = r_valid & ~rst;
  assign csr_rdata   = r_data;
  assign csr_rresp   = r_resp;

  assign ar_fire = csr_arvalid & csr_arready;
  assign r_fire  = csr_rvalid & csr_rready;

  // Read multiplexer
  always_comb begin
    read_value  = 32'd0;
    read_mapped = 1'b1;
    case (csr_araddr[7:2])
      WORD_CTRL:         read_value[2:0] = ctrl;
      WORD_STATUS:       read_value[1:0] = {last_result[31], core_busy};
      WORD_CANDIDATES:   read_value[5:0] = cfg_candidates;
      WORD_MAX_USERS:    read_value[4:0] = cfg_max_users;
      WORD_NOISE_POWER:  read_value      = cfg_sigma2;
      WORD_POWER_BUDGET: read_value      = cfg_budget;
      WORD_SCHUR_FLOOR:  read_value[4:0] = cfg_floor;
      WORD_LAST_RESULT:  read_value      = last_result;
      WORD_LAST_CYCLES:  read_value      = last_cycles;
      WORD_IRQ_STATUS:   read_value[0]   = irq_done;
      WORD_ID:           read_value      = {DESIGN_CODE, VERSION, 4'd0, LANES[3:0]};
      WORD_MIN_GAIN:     read_value[15:0] = cfg_min_gain;
      default:           read_mapped     = 1'b0;
    endcase
  end

  // Read response
  // A read pending at a lone register reset keeps its valid and is answered
  // with zero data and SLVERR.
  always_ff @(posedge clk_reg) begin
    if (rst_both) begin
      r_valid <= 1'b0;
    end else if (ar_fire) begin
      r_valid <= 1'b1;
    end else if (r_fire) begin
      r_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (rst) begin
      r_data <= 32'd0;
      r_resp <= RESP_SLVERR;
    end else if (ar_fire) begin
      r_data <= read_value;
      r_resp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
