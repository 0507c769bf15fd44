Release 1.3 RTL change: the stop reason in the summary beat, and ID version 0x03.
Written by git diff of rtl/ from release 1.2.1 (4e9d390) to release 1.3. The
flow applies it reversed to a copy of rtl/ to rebuild release 1.2.1's routed
database, which the metal-only change starts from, and release 1.1's and 1.2's
before it, with the release 1.2 patch reversed after it.

diff --git a/rtl/csr_regs.sv b/rtl/csr_regs.sv
index 58eacd9..967cd25 100644
--- a/rtl/csr_regs.sv
+++ b/rtl/csr_regs.sv
@@ -69,7 +69,7 @@ module csr_regs #(
   localparam logic [31:0] RESET_FLOOR      = 32'd8;
 
   localparam logic [15:0] DESIGN_CODE = 16'h1D5E;
-  localparam logic [7:0]  VERSION     = 8'h02;
+  localparam logic [7:0]  VERSION     = 8'h03;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
diff --git a/rtl/select_ctrl.sv b/rtl/select_ctrl.sv
index c873c9f..4bcaeef 100644
--- a/rtl/select_ctrl.sv
+++ b/rtl/select_ctrl.sv
@@ -18,6 +18,7 @@ module select_ctrl #(
   input  logic [31:0][4:0]              e_table,
   output logic                          done,
   output logic [4:0]                    sel_count,
+  output logic [1:0]                    stop_reason,
 
   // Gram bank reads
   output logic [1:0]                    gr_ce,
@@ -258,6 +259,21 @@ module select_ctrl #(
     end
   end
 
+  // Stop reason
+  // Cleared at each count check and written by each decision, so that it
+  // holds how the selection ended until the next one starts. The stop rule
+  // counts only where a candidate passed its floor. No reset: every
+  // selection passes a count check before its summary.
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      if (step_state == STEP_DECIDE) begin
+        stop_reason <= {best_valid, ~best_valid};
+      end else if (step_state == STEP_CHECK) begin
+        stop_reason <= 2'b00;
+      end
+    end
+  end
+
   // The best candidate stays put from the decision to the end of the commit.
   assign winner_user = best_k;
   assign winner_e = e_table[best_k];
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index bbbf6ae..d04bea4 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -177,6 +177,7 @@ module sequencer #(
   logic        select_start;
   logic        select_done;
   logic [4:0]  select_count;
+  logic [1:0]  stop_reason;
   logic [31:0] summary_word;
   logic        report_second;
   logic [31:0] cycle_count;
@@ -362,7 +363,7 @@ module sequencer #(
 
   always_ff @(posedge clk) begin
     if (summary_load) begin
-      summary_word <= (phase == PH_REPORT) ? {3'b000, select_count, 4'b0000, rep_sum} : 32'h8000_0000;
+      summary_word <= (phase == PH_REPORT) ? {1'b0, stop_reason, select_count, 4'b0000, rep_sum} : 32'h8000_0000;
     end
   end
 
@@ -553,6 +554,7 @@ module sequencer #(
     .e_table         (e_table),
     .done            (select_done),
     .sel_count       (select_count),
+    .stop_reason     (stop_reason),
     .gr_ce           (sel_gr_ce),
     .gr_addr         (sel_gr_addr),
     .g_q             (g_q),
