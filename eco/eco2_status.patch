ECO 2: STATUS bits 5 and 6 record an asperity seen by reader A and B

Each reader's four erasure flags of a group leave nlc_reader as ta_flags and
set a bit in nlc_regs while any of them is 1. A read of STATUS clears both
bits in the core cycle that loads the response, and a flag in that cycle
keeps the bit set. A core reset clears them. The version field reads 0x04.
make eco2-rtl applies this to a copy of revision B's RTL.

diff -ruN a/rtl/laredo_nlc.sv b/rtl/laredo_nlc.sv
--- a/rtl/laredo_nlc.sv
+++ b/rtl/laredo_nlc.sv
@@ -131,6 +131,7 @@
   logic [11:0]  coef_a;
   logic [W-1:0] baseline_a;
   logic         ta_state_a;
+  logic [3:0]   ta_flags_a;
   logic         win_read_a;
   logic         win_write_a;
   logic [7:0]   win_index_a;
@@ -150,6 +151,7 @@
   logic [11:0]  coef_b;
   logic [W-1:0] baseline_b;
   logic         ta_state_b;
+  logic [3:0]   ta_flags_b;
   logic         win_read_b;
   logic         win_write_b;
   logic [7:0]   win_index_b;
@@ -186,6 +188,7 @@
     .coef_a          (coef_a),
     .baseline_a      (baseline_a),
     .ta_state_a      (ta_state_a),
+    .ta_flags_a      (ta_flags_a),
     .win_read_a      (win_read_a),
     .win_write_a     (win_write_a),
     .win_index_a     (win_index_a),
@@ -204,6 +207,7 @@
     .coef_b          (coef_b),
     .baseline_b      (baseline_b),
     .ta_state_b      (ta_state_b),
+    .ta_flags_b      (ta_flags_b),
     .win_read_b      (win_read_b),
     .win_write_b     (win_write_b),
     .win_index_b     (win_index_b),
@@ -246,6 +250,7 @@
     .coef         (coef_a),
     .baseline     (baseline_a),
     .ta_state     (ta_state_a),
+    .ta_flags     (ta_flags_a),
     .win_read     (win_read_a),
     .win_write    (win_write_a),
     .win_index    (win_index_a),
@@ -281,6 +286,7 @@
     .coef         (coef_b),
     .baseline     (baseline_b),
     .ta_state     (ta_state_b),
+    .ta_flags     (ta_flags_b),
     .win_read     (win_read_b),
     .win_write    (win_write_b),
     .win_index    (win_index_b),
diff -ruN a/rtl/nlc_reader.sv b/rtl/nlc_reader.sv
--- a/rtl/nlc_reader.sv
+++ b/rtl/nlc_reader.sv
@@ -27,6 +27,7 @@
   output logic [11:0]    coef,
   output logic [W-1:0]   baseline,
   output logic           ta_state,
+  output logic [3:0]     ta_flags,
   input  logic           win_read,
   input  logic           win_write,
   input  logic [7:0]     win_index,
@@ -95,6 +96,8 @@
     .state   (ta_state)
   );
 
+  assign ta_flags = flags3;
+
   nlc_baseline #(.W(W)) u_baseline (
     .clk              (clk),
     .rst              (rst),
diff -ruN a/rtl/nlc_regs.sv b/rtl/nlc_regs.sv
--- a/rtl/nlc_regs.sv
+++ b/rtl/nlc_regs.sv
@@ -35,6 +35,7 @@
   input  logic [11:0]  coef_a,
   input  logic [W-1:0] baseline_a,
   input  logic         ta_state_a,
+  input  logic [3:0]   ta_flags_a,
   output logic         win_read_a,
   output logic         win_write_a,
   output logic [7:0]   win_index_a,
@@ -55,6 +56,7 @@
   input  logic [11:0]  coef_b,
   input  logic [W-1:0] baseline_b,
   input  logic         ta_state_b,
+  input  logic [3:0]   ta_flags_b,
   output logic         win_read_b,
   output logic         win_write_b,
   output logic [7:0]   win_index_b,
@@ -202,6 +204,8 @@
   logic [11:0] ta_off_b;
   logic [7:0]  index_b;
   logic [31:0] staged_b;
+  logic        status_seen_a;
+  logic        status_seen_b;
 
   // Selected reader
   logic [4:0]   control_sel;
@@ -246,7 +250,7 @@
         ADDR_STATUS: begin
           mapped     = 1'b1;
           read_only  = 1'b1;
-          read_value = {27'd0, win_open_b, win_open_a, ta_state_b, ta_state_a, core_ready};
+          read_value = {25'd0, status_seen_b, status_seen_a, win_open_b, win_open_a, ta_state_b, ta_state_a, core_ready};
         end
         ADDR_LATENCY: begin
           mapped     = 1'b1;
@@ -461,6 +465,27 @@
     end
   end
 
+  // -------------------------------------------------------------------------
+  // Asperity seen since the last STATUS read
+  // -------------------------------------------------------------------------
+
+  // A read of STATUS clears the bits in the cycle that loads them into the
+  // response, and a flag in that same cycle sets them again, so that an
+  // asperity between the read and its clear is not lost.
+  logic status_read;
+
+  assign status_read = state == DECODE && page_common && offset == ADDR_STATUS && !command_write;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      status_seen_a <= 1'b0;
+      status_seen_b <= 1'b0;
+    end else begin
+      status_seen_a <= (|ta_flags_a) || (status_seen_a && !status_read);
+      status_seen_b <= (|ta_flags_b) || (status_seen_b && !status_read);
+    end
+  end
+
   // -------------------------------------------------------------------------
   // Pulses to the readers
   // -------------------------------------------------------------------------
diff -ruN a/rtl/nlc_revision.sv b/rtl/nlc_revision.sv
--- a/rtl/nlc_revision.sv
+++ b/rtl/nlc_revision.sv
@@ -3,7 +3,7 @@
 // ---------------------------------------------------------------------------
 
 module nlc_revision #(
-  parameter logic [7:0] VERSION = 8'h03
+  parameter logic [7:0] VERSION = 8'h04
 ) (
   output logic [7:0] version
 );
