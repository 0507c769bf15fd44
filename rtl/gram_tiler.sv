// ============================================================================
// gram_tiler.sv    Gram upper pass tile scheduler and user exponents
// ============================================================================

module gram_tiler #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          start,
  input  logic [5:0]                    cfg_n,
  output logic                          done,

  // diagonal sums from the load
  input  logic                          diag_valid,
  input  logic [4:0]                    diag_user,
  input  logic [39:0]                   diag_value,

  // user exponents and shared shift
  output logic [31:0][4:0]              e_table,
  output logic [4:0]                    sh,

  // channel bank reads
  output logic [3:0]                    h_ce,
  output logic [3:0][7:0]               h_addr,
  input  logic [3:0][63:0]              h_q,

  // Gram bank writes
  output logic [1:0]                    gw_ce,
  output logic [7:0]                    gw_addr,
  output logic [63:0]                   gw_data,

  // lane operations
  output logic [LANES-1:0]              op_valid,
  output logic                          op_clear,
  output logic                          op_last,
  output logic [LANES-1:0][6:0]         op_shift,
  output logic [31:0]                   bus_a,
  output logic [LANES-1:0][31:0]        bus_b,

  // lane results
  input  logic                          res_valid,
  input  logic [LANES-1:0][31:0]        res_data
);

  // --------------------------------------------------------------------------
  // Tile iterator
  // --------------------------------------------------------------------------

  logic [5:0] it_row;
  logic [5:0] it_col;
  logic       it_more;

  logic [LANES-1:0]      nx_valid;
  logic [LANES-1:0][4:0] nx_user;
  logic [LANES-1:0][1:0] nx_bank;
  logic [LANES-1:0]      nx_slot;
  logic [3:0][1:0]       nx_rd_en;
  logic [3:0][1:0][4:0]  nx_rd_user;
  logic [2:0]            nx_count;
  logic [5:0]            nx_row_next;
  logic [5:0]            nx_col_next;
  logic                  nx_more_next;

  // A chunk covers consecutive columns of one row. The row stream takes slot 0
  // of its bank, so a column in that bank, or a second column in any bank,
  // takes slot 1. Five lanes would put three streams on the row bank when the
  // chunk starts in it, so that chunk is cut to four columns.
  always_comb begin
    logic [5:0] width;
    logic [5:0] column;
    logic [5:0] left;
    logic [1:0] row_bank;

    row_bank = it_row[1:0];
    width = 6'(LANES);
    if (LANES > 4 && it_col[1:0] == row_bank) begin
      width = 6'd4;
    end
    left = cfg_n - it_col;
    if (left < width) begin
      width = left;
    end
    nx_count = width[2:0];

    nx_rd_en = '0;
    nx_rd_user = '0;
    nx_rd_en[row_bank][0] = 1'b1;
    nx_rd_user[row_bank][0] = it_row[4:0];
    for (int l = 0; l < LANES; l++) begin
      column = it_col + 6'(l);
      nx_user[l] = column[4:0];
      nx_valid[l] = 6'(l) < width;
      nx_bank[l] = column[1:0];
      nx_slot[l] = (l >= 4) || (column[1:0] == row_bank);
      if (nx_valid[l]) begin
        nx_rd_en[nx_bank[l]][nx_slot[l]] = 1'b1;
        nx_rd_user[nx_bank[l]][nx_slot[l]] = nx_user[l];
      end
    end

    nx_row_next = it_row;
    nx_col_next = it_col + width;
    nx_more_next = 1'b1;
    if (it_col + width >= cfg_n) begin
      nx_row_next = it_row + 6'd1;
      nx_col_next = (it_row + 6'd1) & 6'h3e;
      nx_more_next = (it_row + 6'd1 < cfg_n);
    end
  end

  // --------------------------------------------------------------------------
  // Tile descriptors, two sets indexed by tile parity
  // --------------------------------------------------------------------------

  logic [4:0]                 ds_row [2];
  logic [5:0]                 ds_col [2];
  logic [2:0]                 ds_count [2];
  logic [LANES-1:0]           ds_valid [2];
  logic [LANES-1:0][4:0]      ds_user [2];
  logic [LANES-1:0][1:0]      ds_bank [2];
  logic [LANES-1:0]           ds_slot [2];
  logic [3:0][1:0]            ds_rd_en [2];
  logic [3:0][1:0][4:0]       ds_rd_user [2];
  logic [LANES-1:0][6:0]      ds_shift [2];

  // --------------------------------------------------------------------------
  // Issue control
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    TILE_IDLE,
    TILE_FIRST,
    TILE_RUN,
    TILE_DRAIN
  } tile_state_t;

  tile_state_t state;
  logic [5:0]  tau;
  logic        parity;
  logic        next_ready;
  logic        gen;
  logic        gen_parity;
  logic [8:0]  tiles_issued;
  logic [8:0]  tiles_done;
  logic        writer_busy;

  assign gen = (state == TILE_FIRST) | ((state == TILE_RUN) & (tau == 6'd32) & it_more & ~next_ready);
  assign gen_parity = (state == TILE_FIRST) ? 1'b0 : ~parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= TILE_IDLE;
      tau <= '0;
      parity <= 1'b0;
      next_ready <= 1'b0;
      it_more <= 1'b0;
      tiles_issued <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (gen) begin
        it_row <= nx_row_next;
        it_col <= nx_col_next;
        it_more <= nx_more_next;
      end
      case (state)
        TILE_IDLE: begin
          if (start) begin
            it_row <= 6'd0;
            it_col <= 6'd0;
            it_more <= 1'b1;
            state <= TILE_FIRST;
          end
        end
        TILE_FIRST: begin
          state <= TILE_RUN;
          tau <= 6'd0;
          parity <= 1'b0;
          next_ready <= 1'b0;
          tiles_issued <= 9'd1;
        end
        TILE_RUN: begin
          tau <= tau + 6'd1;
          if (gen) begin
            next_ready <= 1'b1;
          end
          if (tau == 6'd63) begin
            if (next_ready) begin
              parity <= ~parity;
              next_ready <= 1'b0;
              tiles_issued <= tiles_issued + 9'd1;
            end else begin
              state <= TILE_DRAIN;
            end
          end
        end
        TILE_DRAIN: begin
          if (tiles_done == tiles_issued && !writer_busy) begin
            state <= TILE_IDLE;
            done <= 1'b1;
          end
        end
        default: state <= TILE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (gen) begin
      ds_row[gen_parity] <= it_row[4:0];
      ds_col[gen_parity] <= it_col;
      ds_count[gen_parity] <= nx_count;
      ds_valid[gen_parity] <= nx_valid;
      ds_user[gen_parity] <= nx_user;
      ds_bank[gen_parity] <= nx_bank;
      ds_slot[gen_parity] <= nx_slot;
      ds_rd_en[gen_parity] <= nx_rd_en;
      ds_rd_user[gen_parity] <= nx_rd_user;
    end
  end

  // --------------------------------------------------------------------------
  // Channel bank reads
  // --------------------------------------------------------------------------

  // Slot 1 streams read on even cycles and slot 0 streams on odd cycles, so
  // both words of a bank line up after the slot 1 delay register.
  logic issue_active;

  assign issue_active = (state == TILE_RUN);

  always_ff @(posedge clk) begin
    if (rst) begin
      h_ce <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        h_ce[b] <= issue_active & ds_rd_en[parity][b][~tau[0]];
      end
    end
    if (issue_active) begin
      for (int b = 0; b < 4; b++) begin
        h_addr[b] <= {ds_rd_user[parity][b][~tau[0]][4:2], tau[5:1]};
      end
    end
  end

  // Bank address held outside the run
  h_addr_held : assert property (@(posedge clk) !issue_active |=> h_ce == '0 || rst);

  // --------------------------------------------------------------------------
  // Operand alignment
  // --------------------------------------------------------------------------

  logic [4:1]       dl_active;
  logic [4:1][5:0]  dl_tau;
  logic [4:1]       dl_parity;
  logic             dl_shift;

  // Stage 3 is read once more under stage 4, so the line shifts while the
  // issue or any of stages 1 to 3 is active.
  assign dl_shift = issue_active | (|dl_active[3:1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      dl_active <= '0;
    end else begin
      dl_active <= {dl_active[3:1], issue_active};
    end
    if (dl_shift) begin
      dl_tau <= {dl_tau[3:1], tau};
      dl_parity <= {dl_parity[3:1], parity};
    end
  end

  // Delay line held only while stages 3 and 4 stay empty
  dl_tau_held : assert property (@(posedge clk) !dl_shift |=> !(dl_active[3] || dl_active[4]) || rst);

  logic [3:0][31:0]       slot1_high;
  logic [LANES-1:0][63:0] stream_word;
  logic [31:0]            row_high;
  logic [1:0]             row_bank;
  logic                   slot1_load;

  assign row_bank = ds_row[dl_parity[3]][1:0];
  assign slot1_load = dl_active[2] & dl_tau[2][0];

  always_ff @(posedge clk) begin
    if (slot1_load) begin
      for (int b = 0; b < 4; b++) begin
        slot1_high[b] <= h_q[b][63:32];
      end
    end
  end

  // Slot 1 high halves read only the cycle after they were loaded
  slot1_high_held : assert property (@(posedge clk) !slot1_load |=> !(dl_active[3] && dl_tau[3][0]) || rst);

  // The low half of a slot 1 word is already free when the word arrives, so
  // only its high half waits a cycle for the slot 0 words.
  always_ff @(posedge clk) begin
    if (dl_active[3]) begin
      for (int l = 0; l < LANES; l++) begin
        if (ds_slot[dl_parity[3]][l]) begin
          if (dl_tau[3][0]) begin
            stream_word[l][63:32] <= slot1_high[ds_bank[dl_parity[3]][l]];
          end else begin
            stream_word[l][31:0] <= h_q[ds_bank[dl_parity[3]][l]][31:0];
          end
        end else if (dl_tau[3][0]) begin
          stream_word[l] <= h_q[ds_bank[dl_parity[3]][l]];
        end
      end
    end
    if (dl_active[3] && dl_tau[3][0]) begin
      row_high <= h_q[row_bank][63:32];
    end
  end

  // --------------------------------------------------------------------------
  // Lane operations
  // --------------------------------------------------------------------------

  // The lane operands leave the stream words through a half select without a
  // register of their own. The row half goes to every lane, so it is
  // registered, straight from the bank for the low half.
  logic op_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        op_valid[l] <= dl_active[4] & ds_valid[dl_parity[4]][l];
      end
    end
    if (dl_active[4]) begin
      op_clear <= (dl_tau[4] == 6'd0);
      op_last <= (dl_tau[4] == 6'd63);
      op_shift <= ds_shift[dl_parity[4]];
      op_high <= dl_tau[4][0];
      bus_a <= dl_tau[3][0] ? h_q[row_bank][31:0] : row_high;
    end
  end

  // Operands held while no operation is issued
  op_operands_held : assert property (@(posedge clk) !dl_active[4] |=> op_valid == '0 || rst);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bus_b[l] = op_high ? stream_word[l][63:32] : stream_word[l][31:0];
    end
  end

  // --------------------------------------------------------------------------
  // User exponents
  // --------------------------------------------------------------------------

  logic [31:0][5:0] bits_table;
  logic [5:0]       bits_new;
  logic [5:0]       bits_max;
  logic             exp_load;

  always_comb begin
    bits_new = 6'd0;
    for (int b = 0; b < 40; b++) begin
      if (diag_value[b]) begin
        bits_new = 6'(b + 1);
      end
    end
  end

  // The peak is kept as the sums arrive, one user every 32 beats. The last
  // user's sum lands a few cycles after the pass has started, long before the
  // first tile's rounding needs the exponents. The exponents then replace the
  // bit lengths in the same table.
  always_ff @(posedge clk) begin
    if (rst) begin
      exp_load <= 1'b0;
    end else begin
      exp_load <= diag_valid & (6'(diag_user) == cfg_n - 6'd1);
    end
    if (diag_valid) begin
      bits_table[diag_user] <= bits_new;
      if (diag_user == 5'd0 || bits_new > bits_max) begin
        bits_max <= bits_new;
      end
    end
    if (exp_load) begin
      for (int k = 0; k < 32; k++) begin
        bits_table[k] <= (bits_table[k] == 6'd0) ? 6'd0 : 6'((bits_max - bits_table[k]) >> 1);
      end
      sh <= (bits_max > 6'd15) ? 5'(bits_max - 6'd15) : 5'd0;
    end
  end

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      e_table[k] = bits_table[k][4:0];
    end
  end

  // Round shift per lane, refreshed from the descriptors while the tile
  // reaches the operand stage
  always_ff @(posedge clk) begin
    if (dl_active[3]) begin
      for (int p = 0; p < 2; p++) begin
        for (int l = 0; l < LANES; l++) begin
          ds_shift[p][l] <= 7'(sh) - 7'(e_table[ds_row[p]]) - 7'(e_table[ds_user[p][l]]);
        end
      end
    end
  end

  // Round shift taken only the cycle after a refresh
  ds_shift_held : assert property (@(posedge clk) !dl_active[3] |=> !dl_active[4] || rst);

  // --------------------------------------------------------------------------
  // Gram writes
  // --------------------------------------------------------------------------

  // A chunk of odd width leaves its last even column waiting for the first
  // column of the next chunk, which shares its Gram word. The lanes hold
  // their results for a whole tile, so the writer reads them in place.
  logic                   result_parity;
  logic [2:0]             write_index;
  logic [31:0]            pend_word;
  logic                   write_parity;
  logic [5:0]             write_column;
  logic [5:0]             write_next;
  logic [3:0]             write_step;
  logic [31:0]            write_this;
  logic [31:0]            write_other;

  always_comb begin
    write_this = '0;
    write_other = '0;
    for (int l = 0; l < LANES; l++) begin
      if (write_index == 3'(l)) begin
        write_this = res_data[l];
      end
      if (write_index + 3'd1 == 3'(l)) begin
        write_other = res_data[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_parity <= 1'b0;
      tiles_done <= '0;
    end else begin
      if (start) begin
        result_parity <= 1'b0;
        tiles_done <= '0;
      end else if (res_valid) begin
        result_parity <= ~result_parity;
        tiles_done <= tiles_done + 9'd1;
      end
    end
  end

  assign write_column = ds_col[write_parity] + 6'(write_index);
  assign write_next = write_column + 6'd1;

  always_comb begin
    write_step = 4'd1;
    if (!write_column[0] && 4'(write_index) + 4'd1 < 4'(ds_count[write_parity])) begin
      write_step = 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writer_busy <= 1'b0;
      gw_ce <= '0;
    end else begin
      gw_ce <= '0;
      if (res_valid) begin
        writer_busy <= 1'b1;
        write_index <= 3'd0;
        write_parity <= result_parity;
      end else if (writer_busy) begin
        if (write_column[0]) begin
          gw_ce[write_column[1]] <= 1'b1;
          gw_data <= {write_this, pend_word};
        end else if (write_step == 4'd2) begin
          gw_ce[write_column[1]] <= 1'b1;
          gw_data <= {write_other, write_this};
        end else if (write_next >= cfg_n) begin
          gw_ce[write_column[1]] <= 1'b1;
          gw_data <= {32'd0, write_this};
        end else begin
          pend_word <= write_this;
        end
        gw_addr <= {ds_row[write_parity], write_column[4:2]};
        write_index <= 3'(4'(write_index) + write_step);
        if (4'(write_index) + write_step >= 4'(ds_count[write_parity])) begin
          writer_busy <= 1'b0;
        end
      end
    end
  end

endmodule
