deliberate test bug: the busy flag takes finish_ready, so a finished
handshake that must wait while a refusal takes the response slot is lost.
The proof of ECO 1 must refuse this copy (make test-eco1-rtl-proof).

diff --git a/rtl/nlc_regport.sv b/rtl/nlc_regport.sv
--- a/rtl/nlc_regport.sv
+++ b/rtl/nlc_regport.sv
@@ -94,18 +94,20 @@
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
       busy    <= 1'b0;
       request <= 1'b0;
     end else begin
-      busy    <= take || (busy && !finish_placed);
-      request <= (take || (busy && !finish_placed)) && (request || !acknowledge_sync);
+      busy    <= take || (busy && !finish_ready);
+      request <= (take || (busy && !finish_ready)) && (request || !acknowledge_sync);
     end
   end
 
