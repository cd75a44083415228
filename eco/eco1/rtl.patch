diff -ru a/rtl/crestone_dpd.sv b/rtl/crestone_dpd.sv
--- a/rtl/crestone_dpd.sv
+++ b/rtl/crestone_dpd.sv
@@ -44,6 +44,7 @@
   logic [K-1:0][31:0]    tx_kern;
   logic                  tx_kern_index;
   logic [31:0]           tx_y;
+  logic                  tx_clip;
   logic [31:0]           dac_sample;
   logic                  dac_valid_unused;
 
@@ -185,6 +186,7 @@
     .sample_out             (tx_sample),
     .index_out              (tx_index),
     .y_in                   (tx_y),
+    .clip_in                (tx_clip),
     .dac_out                (dac_sample),
     .dac_valid              (dac_valid_unused),
     .sel_bank0              (sel_bank0),
@@ -247,7 +249,8 @@
     .index_in (tx_kern_index),
     .coef0    (coef_bank0),
     .coef1    (coef_bank1),
-    .y_out    (tx_y)
+    .y_out    (tx_y),
+    .clip_out (tx_clip)
   );
 
   // ORX PATH
diff -ru a/rtl/dpd_apply.sv b/rtl/dpd_apply.sv
--- a/rtl/dpd_apply.sv
+++ b/rtl/dpd_apply.sv
@@ -7,7 +7,8 @@
   input  logic               index_in,
   input  logic [K-1:0][27:0] coef0,
   input  logic [K-1:0][27:0] coef1,
-  output logic [31:0]        y_out
+  output logic [31:0]        y_out,
+  output logic               clip_out
 );
 
   localparam int GROUP      = 4;
@@ -152,8 +153,16 @@
     end
   endfunction
 
+  function automatic logic saturates(input logic [SUM_WIDTH-13:0] shifted);
+    logic [SUM_WIDTH-28:0] top;
+
+    top = shifted[SUM_WIDTH-13:15];
+    return !(&top || !(|top));
+  endfunction
+
   always_ff @(posedge clk) begin
     y_out <= {saturate(si_shifted_q), saturate(sq_shifted_q)};
+    clip_out <= saturates(si_shifted_q) || saturates(sq_shifted_q);
   end
 
 endmodule
diff -ru a/rtl/dpd_config.sv b/rtl/dpd_config.sv
--- a/rtl/dpd_config.sv
+++ b/rtl/dpd_config.sv
@@ -15,6 +15,7 @@
   output logic [31:0]        sample_out,
   output logic               index_out,
   input  logic [31:0]        y_in,
+  input  logic               clip_in,
   output logic [31:0]        dac_out,
   output logic               dac_valid,
 
@@ -56,7 +57,7 @@
 );
 
   localparam logic [15:0] ID_VALUE    = 16'hD7C1;
-  localparam logic [7:0]  VERSION     = 8'd1;
+  localparam logic [7:0]  VERSION     = 8'd2;
   localparam logic [19:0] SYM_LEN_RST  = 20'd52608;
   localparam logic [19:0] SYM_LONG_RST = 20'd53376;
   localparam logic [3:0]  GUARD_SLOTS = 4'd12;
@@ -458,14 +459,15 @@
   assign index_out = active_bank;
 
   // STATUS AND COUNTERS
-  logic [7:0]  status;
-  logic [7:0]  status_events;
+  logic [8:0]  status;
+  logic [8:0]  status_events;
+  logic        tx_clipped;
   logic [15:0] fifo_restarts;
   logic [15:0] captures;
   logic [15:0] commits;
   logic [5:0]  state;
 
-  assign status_events = {solver_accept, aborted_q, restart_q, result_rejected,
+  assign status_events = {tx_clipped, solver_accept, aborted_q, restart_q, result_rejected,
                           solve_aborted, discarded_q, solver_drop, host_refuse};
   assign state = {solver_busy_q, gram_busy_q, capture_busy, fifo_run, active_bank, pending};
 
@@ -478,7 +480,7 @@
       commits <= '0;
       epoch <= '0;
     end else begin
-      status <= (clear_cmd ? 8'd0 : status) | status_events;
+      status <= (clear_cmd ? 9'd0 : status) | status_events;
       if (clear_cmd) begin
         fifo_restarts <= {15'd0, restart_q};
         captures <= {15'd0, handed_q};
@@ -537,7 +539,7 @@
       ADDR_ID:           scalar_value = ID_VALUE;
       ADDR_PARAM:        scalar_value = {VERSION, 8'(K)};
       ADDR_CTRL:         scalar_value = {15'd0, learn_en};
-      ADDR_STATUS:       scalar_value = {8'd0, status};
+      ADDR_STATUS:       scalar_value = {7'd0, status};
       ADDR_STATE:        scalar_value = {10'd0, state};
       ADDR_RESTARTS:     scalar_value = fifo_restarts;
       ADDR_CAPTURES:     scalar_value = captures;
@@ -619,6 +621,10 @@
     end
   end
 
+  // A clip counts only in a sample slot. STATUS takes it at the edge that
+  // puts the sample on tx_out_data.
+  assign tx_clipped = clip_in && sample_pipe[15];
+
   always_ff @(posedge clk) begin
     answer_pipe[3] <= answer;
     for (int s = 4; s <= 15; s++) begin
