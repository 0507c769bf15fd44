Release 1.2 RTL change: the MIN_GAIN register and the minimum-gain stop rule.
Written by git diff of rtl/ from release 1.1 (4050e01) to release 1.2. The
flow applies it reversed to a copy of rtl/ to rebuild release 1.1's routed
database, which the ECO starts from.

diff --git a/rtl/csr_regs.sv b/rtl/csr_regs.sv
index 2edd22d..58eacd9 100644
--- a/rtl/csr_regs.sv
+++ b/rtl/csr_regs.sv
@@ -36,6 +36,7 @@ module csr_regs #(
   output logic [31:0] cfg_sigma2,
   output logic [31:0] cfg_budget,
   output logic [4:0]  cfg_floor,
+  output logic [15:0] cfg_min_gain,
 
   input  logic        core_busy,
   input  logic        core_error,
@@ -59,6 +60,7 @@ module csr_regs #(
   localparam logic [5:0] WORD_LAST_CYCLES  = 6'h08;
   localparam logic [5:0] WORD_IRQ_STATUS   = 6'h09;
   localparam logic [5:0] WORD_ID           = 6'h0A;
+  localparam logic [5:0] WORD_MIN_GAIN     = 6'h0B;
 
   localparam logic [31:0] RESET_CANDIDATES = 32'd32;
   localparam logic [31:0] RESET_MAX_USERS  = 32'd16;
@@ -67,7 +69,7 @@ module csr_regs #(
   localparam logic [31:0] RESET_FLOOR      = 32'd8;
 
   localparam logic [15:0] DESIGN_CODE = 16'h1D5E;
-  localparam logic [7:0]  VERSION     = 8'h01;
+  localparam logic [7:0]  VERSION     = 8'h02;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -108,7 +110,7 @@ module csr_regs #(
   assign w_fire       = csr_wvalid & csr_wready;
   assign b_fire       = csr_bvalid & csr_bready;
   assign write_go     = aw_full & w_full & ~rst;
-  assign write_mapped = aw_word <= WORD_ID;
+  assign write_mapped = aw_word <= WORD_MIN_GAIN;
   assign write_apply  = write_go & ~write_orphan;
   assign write_mask   = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
 
@@ -170,6 +172,7 @@ module csr_regs #(
   logic        write_sigma2;
   logic        write_budget;
   logic        write_floor;
+  logic        write_min_gain;
   logic        done_clear;
   logic        done_record;
 
@@ -179,6 +182,7 @@ module csr_regs #(
   assign write_sigma2     = write_apply & (aw_word == WORD_NOISE_POWER);
   assign write_budget     = write_apply & (aw_word == WORD_POWER_BUDGET);
   assign write_floor      = write_apply & (aw_word == WORD_SCHUR_FLOOR) & w_strb[0];
+  assign write_min_gain   = write_apply & (aw_word == WORD_MIN_GAIN);
   assign done_clear       = write_apply & (aw_word == WORD_IRQ_STATUS) & w_strb[0] & w_data[0];
 
   // A completion seen during a lone register reset is held and recorded as
@@ -203,6 +207,7 @@ module csr_regs #(
       cfg_sigma2     <= RESET_SIGMA2;
       cfg_budget     <= RESET_BUDGET;
       cfg_floor      <= RESET_FLOOR[4:0];
+      cfg_min_gain   <= 16'd0;
       last_result    <= 32'd0;
       last_cycles    <= 32'd0;
       irq_done       <= 1'b0;
@@ -225,6 +230,9 @@ module csr_regs #(
       if (write_floor) begin
         cfg_floor <= w_data[4:0];
       end
+      if (write_min_gain) begin
+        cfg_min_gain <= (cfg_min_gain & ~write_mask[15:0]) | (w_data[15:0] & write_mask[15:0]);
+      end
       if (done_record) begin
         last_result <= done_result;
         last_cycles <= done_cycles;
@@ -273,6 +281,7 @@ module csr_regs #(
       WORD_LAST_CYCLES:  read_value      = last_cycles;
       WORD_IRQ_STATUS:   read_value[0]   = irq_done;
       WORD_ID:           read_value      = {DESIGN_CODE, VERSION, 4'd0, LANES[3:0]};
+      WORD_MIN_GAIN:     read_value[15:0] = cfg_min_gain;
       default:           read_mapped     = 1'b0;
     endcase
   end
diff --git a/rtl/ilish_mus.sv b/rtl/ilish_mus.sv
index 9ce0fce..94f06be 100644
--- a/rtl/ilish_mus.sv
+++ b/rtl/ilish_mus.sv
@@ -92,6 +92,7 @@ module ilish_mus #(
   logic [31:0] cfg_sigma2;
   logic [31:0] cfg_budget;
   logic [4:0]  cfg_floor;
+  logic [15:0] cfg_min_gain;
   logic        core_busy;
   logic        core_error;
   logic        done_event;
@@ -129,6 +130,7 @@ module ilish_mus #(
     .cfg_sigma2     (cfg_sigma2),
     .cfg_budget     (cfg_budget),
     .cfg_floor      (cfg_floor),
+    .cfg_min_gain   (cfg_min_gain),
     .core_busy      (core_busy),
     .core_error     (core_error),
     .done_event     (done_event),
@@ -328,6 +330,7 @@ module ilish_mus #(
     .cfg_sigma2       (cfg_sigma2),
     .cfg_budget       (cfg_budget),
     .cfg_floor        (cfg_floor),
+    .cfg_min_gain     (cfg_min_gain),
     .core_busy        (core_busy),
     .core_error       (core_error),
     .done_event       (done_event),
diff --git a/rtl/select_ctrl.sv b/rtl/select_ctrl.sv
index 5c63cbd..c873c9f 100644
--- a/rtl/select_ctrl.sv
+++ b/rtl/select_ctrl.sv
@@ -14,6 +14,7 @@ module select_ctrl #(
   input  logic [4:0]                    k_eff,
   input  logic [4:0]                    cfg_floor,
   input  logic                          cfg_stop_rule,
+  input  logic [15:0]                   cfg_min_gain,
   input  logic [31:0][4:0]              e_table,
   output logic                          done,
   output logic [4:0]                    sel_count,
@@ -139,7 +140,9 @@ module select_ctrl #(
   logic        best_valid;
   logic [4:0]  best_k;
   logic [19:0] best_rate;
-  logic [19:0] prev_rate;
+  logic [19:0] stop_level;
+  logic [20:0] gain_sum;
+  logic [19:0] next_level;
   logic [5:0]  push_count;
   logic [5:0]  result_count;
   logic        recompute_begin;
@@ -164,6 +167,13 @@ module select_ctrl #(
   assign eval_done = pf_step_done & ~group_ready & ce_idle & ~val_busy &
                      (outstanding == 5'd0) & (result_count == push_count);
 
+  // Stop level
+  // The committed sum rate plus the minimum gain is formed at the commit,
+  // off the decision's compare. A level above the largest sum rate is held
+  // at that rate, which decides alike because no sum rate exceeds it.
+  assign gain_sum   = {1'b0, best_rate} + {5'd0, cfg_min_gain};
+  assign next_level = gain_sum[20] ? 20'hF_FFFF : gain_sum[19:0];
+
   always_ff @(posedge clk) begin
     if (rst) begin
       step_state <= STEP_IDLE;
@@ -174,7 +184,7 @@ module select_ctrl #(
       recompute_begin <= 1'b0;
       early_begin <= 1'b0;
       commit_start <= 1'b0;
-      prev_rate <= '0;
+      stop_level <= '0;
     end else begin
       done <= 1'b0;
       step_begin <= 1'b0;
@@ -186,7 +196,7 @@ module select_ctrl #(
           if (start) begin
             s <= '0;
             selected <= '0;
-            prev_rate <= '0;
+            stop_level <= '0;
             step_state <= STEP_CHECK;
           end
         end
@@ -205,7 +215,7 @@ module select_ctrl #(
           end
         end
         STEP_DECIDE: begin
-          if (!best_valid || (cfg_stop_rule && best_rate <= prev_rate)) begin
+          if (!best_valid || (cfg_stop_rule && best_rate <= stop_level)) begin
             done <= 1'b1;
             step_state <= STEP_IDLE;
           end else begin
@@ -239,7 +249,7 @@ module select_ctrl #(
           if (commit_done) begin
             s <= s + 5'd1;
             selected[best_k] <= 1'b1;
-            prev_rate <= best_rate;
+            stop_level <= next_level;
             step_state <= STEP_CHECK;
           end
         end
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index 47d2ac6..bbbf6ae 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -18,6 +18,7 @@ module sequencer #(
   input  logic [31:0]                   cfg_sigma2,
   input  logic [31:0]                   cfg_budget,
   input  logic [4:0]                    cfg_floor,
+  input  logic [15:0]                   cfg_min_gain,
 
   // status to the register block
   output logic                          core_busy,
@@ -167,6 +168,7 @@ module sequencer #(
   logic [4:0]  dec_k_eff;
   logic [4:0]  dec_floor;
   logic        dec_stop_rule;
+  logic [15:0] dec_min_gain;
   logic        beat_fire;
   logic        beat_in_range;
   logic [10:0] beat_final;
@@ -338,6 +340,7 @@ module sequencer #(
       dec_k_eff <= first_k_eff;
       dec_floor <= cfg_floor;
       dec_stop_rule <= cfg_stop_rule;
+      dec_min_gain <= cfg_min_gain;
       dec_sigma2 <= cfg_sigma2;
       dec_budget <= cfg_budget;
     end
@@ -546,6 +549,7 @@ module sequencer #(
     .k_eff           (dec_k_eff),
     .cfg_floor       (dec_floor),
     .cfg_stop_rule   (dec_stop_rule),
+    .cfg_min_gain    (dec_min_gain),
     .e_table         (e_table),
     .done            (select_done),
     .sel_count       (select_count),
