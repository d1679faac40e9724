ECO 1: the response stage's last branch tests finish_ready

finish_placed holds the term !(rn_ack && refuse_placed), which is redundant in
the response stage's last branch because rn_ack is 0 there. The branch tests
the same condition without it. make eco1-rtl applies this to a copy of rtl/.

diff --git a/rtl/nlc_regport.sv b/rtl/nlc_regport.sv
index 1c0beba..b12f8c0 100644
--- a/rtl/nlc_regport.sv
+++ b/rtl/nlc_regport.sv
@@ -94,10 +94,12 @@ module nlc_regport (
   // the slot. A refusal that finds the slot full is dropped, a finished
   // handshake waits in place because the core holds its acknowledge.
   logic refuse_placed;
+  logic finish_ready;
   logic finish_placed;
 
   assign refuse_placed = refuse && !own_pending;
-  assign finish_placed = (answered || abandon) && !own_pending && !(rn_ack && refuse_placed);
+  assign finish_ready  = (answered || abandon) && !own_pending;
+  assign finish_placed = finish_ready && !(rn_ack && refuse_placed);
 
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
@@ -164,7 +166,7 @@ module nlc_regport (
       ack_stage   <= 1'b1;
       err_stage   <= 1'b1;
       rdata_stage <= '0;
-    end else if (finish_placed) begin
+    end else if (finish_ready) begin
       ack_stage   <= 1'b1;
       err_stage   <= finish_error;
       rdata_stage <= finish_rdata;
