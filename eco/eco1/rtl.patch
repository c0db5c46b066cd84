diff -ru a/tarn_ctrl.sv b/tarn_ctrl.sv
--- a/tarn_ctrl.sv
+++ b/tarn_ctrl.sv
@@ -51,6 +51,7 @@
   output logic [47:0]      engine_error,
   output logic             engine_commit,
   output logic             engine_abort,
+  input  wire              engine_clamped,
   output logic [15:0]      lambda,
   output logic [17:0]      lambda_inv
 );
@@ -388,6 +389,19 @@
     end
   end
 
+  // ECO 1: a committed update of the burst clamped its denominator. The
+  // report reads it in the cycle after the end word, before the next start
+  // clears it, so it needs no stage and no reset.
+  logic clamped;
+
+  always_ff @(posedge clk) begin
+    if (start) begin
+      clamped <= 1'b0;
+    end else if (engine_commit && engine_clamped) begin
+      clamped <= 1'b1;
+    end
+  end
+
   // report, staged one cycle so that a one-word burst has its count
   logic        staged;
   logic [7:0]  staged_onu;
@@ -429,7 +443,7 @@
   assign report_data = {count_after,
                         staged_energy,
                         staged_length, staged_updates,
-                        dropped, missed, 5'd0, staged_runt, staged_stored, staged_matched, staged_onu};
+                        dropped, missed, 4'd0, clamped, staged_runt, staged_stored, staged_matched, staged_onu};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ru a/tarn_eq.sv b/tarn_eq.sv
--- a/tarn_eq.sv
+++ b/tarn_eq.sv
@@ -644,6 +644,7 @@
   wire [47:0]   engine_error;
   wire          engine_commit;
   wire          engine_abort;
+  wire          engine_clamped;
   wire [15:0]   lambda;
   wire [17:0]   lambda_inv;
 
@@ -691,6 +692,7 @@
     .engine_error       (engine_error),
     .engine_commit      (engine_commit),
     .engine_abort       (engine_abort),
+    .engine_clamped     (engine_clamped),
     .lambda             (lambda),
     .lambda_inv         (lambda_inv)
   );
@@ -738,7 +740,8 @@
     .p_out       (engine_p),
     .taps_out    (engine_taps),
     .taps_next   (engine_taps_next),
-    .ready       (engine_ready)
+    .ready       (engine_ready),
+    .clamped     (engine_clamped)
   );
 
   tarn_broadcast u_broadcast (
diff -ru a/tarn_rls.sv b/tarn_rls.sv
--- a/tarn_rls.sv
+++ b/tarn_rls.sv
@@ -19,7 +19,8 @@
   output logic [1007:0] p_out,
   output logic [383:0]  taps_out,
   output logic [383:0]  taps_next,
-  output logic          ready
+  output logic          ready,
+  output logic          clamped
 );
 
   localparam int N = 2 * TAPS;
@@ -535,19 +536,43 @@
   logic signed [49:0] s_sum;
   logic signed [49:0] s_scaled;
   logic [23:0] denominator;
+  logic below;
+  logic above;
+  logic divide;
 
   assign s_sum = $signed(acc_re[0]) + $signed(acc_re[1]);
   assign s_scaled = s_sum >>> 6;
-  assign denominator = (s_scaled < 50'sh80000) ? 24'h80000 : (s_scaled > 50'shffffff) ? 24'hffffff : s_scaled[23:0];
+  assign below = s_scaled < 50'sh80000;
+  assign above = s_scaled > 50'shffffff;
+  assign denominator = below ? 24'h80000 : above ? 24'hffffff : s_scaled[23:0];
+  assign divide = busy && step == 7'(D_STEP);
 
   tarn_rls_recip u_recip (
     .clk      (clk),
     .rst_n    (rst_n),
-    .start    (busy && step == 7'(D_STEP)),
+    .start    (divide),
     .divisor  (denominator),
     .quotient (reciprocal)
   );
 
+  // ECO 1: clamp of the update in flight. The bounds settle late in the
+  // cycle, so they are registered as they are, and the divide step's value is
+  // kept one cycle later. That is before any commit can read it, so it needs
+  // no reset.
+  logic inside_q;
+  logic divide_q;
+
+  always_ff @(posedge clk) begin
+    inside_q <= !(below || above);
+    divide_q <= divide;
+  end
+
+  always_ff @(posedge clk) begin
+    if (divide_q) begin
+      clamped <= !inside_q;
+    end
+  end
+
 endmodule
 
 `default_nettype wire
