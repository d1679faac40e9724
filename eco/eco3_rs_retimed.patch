ECO 3: the rs_ outputs are cleared by the retimed register reset

The 80 outputs of the chain to the south are gated with reg_rst, the
registered copy of the reset synchroniser's output that the synchronous
resets take, in place of the synchroniser's output itself. An assertion of
reg_rst_n then changes them at the first rising edge of reg_clk after it,
and never between edges. The port of the synchroniser's own output is left
open. make applies this to a copy of each mended layout's RTL.

--- a/rtl/nlc_regport.sv
+++ b/rtl/nlc_regport.sv
@@ -5,7 +5,6 @@
 module nlc_regport (
   input  logic        reg_clk,
   input  logic        reg_rst,
-  input  logic        reg_rst_now,
 
   // Chain from the north
   input  logic        rn_req,
@@ -205,15 +204,16 @@
   // Outputs
   // -------------------------------------------------------------------------
 
-  // The unretimed reset clears the outputs as soon as reg_rst_n is asserted,
-  // since the registers behind them reset only on the second edge after it.
-  assign rs_req   = req_stage && !reg_rst_now;
-  assign rs_write = write_stage && !reg_rst_now;
-  assign rs_hop   = hop_stage & {2{!reg_rst_now}};
-  assign rs_addr  = addr_stage & {10{!reg_rst_now}};
-  assign rs_wdata = wdata_stage & {32{!reg_rst_now}};
-  assign rs_ack   = ack_stage && !reg_rst_now;
-  assign rs_err   = err_stage && !reg_rst_now;
-  assign rs_rdata = rdata_stage & {32{!reg_rst_now}};
+  // The retimed reset clears the outputs from the first rising edge of
+  // reg_clk after reg_rst_n is asserted, one edge before the registers behind
+  // them reset, so that the outputs change only at a clock edge.
+  assign rs_req   = req_stage && !reg_rst;
+  assign rs_write = write_stage && !reg_rst;
+  assign rs_hop   = hop_stage & {2{!reg_rst}};
+  assign rs_addr  = addr_stage & {10{!reg_rst}};
+  assign rs_wdata = wdata_stage & {32{!reg_rst}};
+  assign rs_ack   = ack_stage && !reg_rst;
+  assign rs_err   = err_stage && !reg_rst;
+  assign rs_rdata = rdata_stage & {32{!reg_rst}};
 
 endmodule
--- a/rtl/laredo_nlc.sv
+++ b/rtl/laredo_nlc.sv
@@ -54,7 +54,6 @@
   logic rst;
   logic rst_now;
   logic reg_rst;
-  logic reg_rst_now;
 
   nlc_rst_sync u_rst_sync_core (
     .clk     (clk),
@@ -67,7 +66,7 @@
     .clk     (reg_clk),
     .reset_n (reg_rst_n),
     .rst     (reg_rst),
-    .rst_now (reg_rst_now)
+    .rst_now ()
   );
 
   // -------------------------------------------------------------------------
@@ -86,7 +85,6 @@
   nlc_regport u_regport (
     .reg_clk         (reg_clk),
     .reg_rst         (reg_rst),
-    .reg_rst_now     (reg_rst_now),
     .rn_req          (rn_req),
     .rn_write        (rn_write),
     .rn_hop          (rn_hop),
