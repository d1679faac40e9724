ECO 3: benches of the rs_ outputs cleared by the retimed register reset

The rs_ outputs keep what the port's stages hold until the first rising
edge of reg_clk after reg_rst_n falls, are 0 from that edge until the third
rising edge after it rises, and change only at rising edges. The main bench
checks the pins against that window, and at the assertion that they have not
changed. It also fails on any change of the pins between rising edges, so
that an answer sampled at a falling edge is the one that the master takes at
the next rising edge. The reset sweep accepts an answer taken at the first
rising edge after the assertion, when it is whole and correct, and the chain
bench clears each macro's pins over the same window.

make eco3-bench-sources copies the part's model, case generator and benches
into build/eco3/part/bench, and ECO 2's into build/eco3/revb/bench and
build/eco3/revc/bench, keeping their folders, and applies this to each copy
with patch -p1.

diff -ruN a/tb/chain_tb.sv b/tb/chain_tb.sv
--- a/tb/chain_tb.sv
+++ b/tb/chain_tb.sv
@@ -188,14 +188,41 @@
     if (!reg_rst_n && !south_reg_rst_n)
       monitor_on <= 1'b1;
 
+  // Each macro's rs_ pins are 0 from the first rising reg_clk edge with its
+  // reg_rst_n low until the third rising edge after it rises, and before
+  // that first edge they keep what its stages hold.
+  bit north_cleared = 1'b0;
+  bit south_cleared = 1'b0;
+  int north_release_edges = 0;
+  int south_release_edges = 0;
+
+  always @(posedge reg_clk) begin
+    if (!reg_rst_n) begin
+      north_cleared <= 1'b1;
+      north_release_edges <= 0;
+    end else if (north_cleared) begin
+      north_release_edges <= north_release_edges + 1;
+      if (north_release_edges == FIRST_TAKEN_EDGE - 2)
+        north_cleared <= 1'b0;
+    end
+    if (!south_reg_rst_n) begin
+      south_cleared <= 1'b1;
+      south_release_edges <= 0;
+    end else if (south_cleared) begin
+      south_release_edges <= south_release_edges + 1;
+      if (south_release_edges == FIRST_TAKEN_EDGE - 2)
+        south_cleared <= 1'b0;
+    end
+  end
+
   always @(negedge reg_clk) begin
     reg_cycle++;
     if (monitor_on) begin
-      if (!port_idle_ok(rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata, !reg_rst_n))
+      if (!port_idle_ok(rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata, north_cleared))
         fail($sformatf("north rs_ pins not 0 where required: req %b ack %b hop %0d addr %h wdata %h err %b rdata %h",
                        rs_req, rs_ack, rs_hop, rs_addr, rs_wdata, rs_err, rs_rdata));
       if (!port_idle_ok(south_rs_req, south_rs_write, south_rs_hop, south_rs_addr, south_rs_wdata, south_rs_ack,
-                        south_rs_err, south_rs_rdata, !south_reg_rst_n))
+                        south_rs_err, south_rs_rdata, south_cleared))
         fail($sformatf("south rs_ pins not 0 where required: req %b ack %b hop %0d addr %h wdata %h err %b rdata %h",
                        south_rs_req, south_rs_ack, south_rs_hop, south_rs_addr, south_rs_wdata, south_rs_err,
                        south_rs_rdata));
diff -ruN a/tb/laredo_nlc_tb.sv b/tb/laredo_nlc_tb.sv
--- a/tb/laredo_nlc_tb.sv
+++ b/tb/laredo_nlc_tb.sv
@@ -142,18 +142,35 @@
   ack_t        acks[$];
   forward_t    forwards[$];
 
-  always @(posedge reg_clk)
-    if (!reg_rst_n)
+  // The rs_ pins keep what the port's stages hold until the first rising
+  // reg_clk edge with reg_rst_n low, and are 0 from that edge until the third
+  // rising edge after reg_rst_n rises. A transfer sampled here before that
+  // first edge is the one that the master takes at it.
+  bit rs_cleared = 1'b0;
+  int rs_release_edges = 0;
+
+  always @(posedge reg_clk) begin
+    if (!reg_rst_n) begin
       port_monitor <= 1'b1;
+      rs_cleared <= 1'b1;
+      rs_release_edges <= 0;
+    end else if (rs_cleared) begin
+      rs_release_edges <= rs_release_edges + 1;
+      if (rs_release_edges == PORT_SYNC_EDGES - 1)
+        rs_cleared <= 1'b0;
+    end
+  end
 
   always @(negedge reg_clk) begin
     reg_cycle++;
 
     // sample
     if (port_monitor) begin
-      if (!reg_rst_n) begin
+      if (rs_cleared) begin
         if ({rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata} !== '0)
-          fail($sformatf("rs_ pins not 0 while reg_rst_n is low: req %b ack %b hop %0d addr %h wdata %h err %b rdata %h",
+          fail($sformatf("rs_ pins not 0 %s: req %b ack %b hop %0d addr %h wdata %h err %b rdata %h",
+                         reg_rst_n ? "before the third rising reg_clk edge after reg_rst_n rose"
+                                   : "after the first rising reg_clk edge with reg_rst_n low",
                          rs_req, rs_ack, rs_hop, rs_addr, rs_wdata, rs_err, rs_rdata));
       end else begin
         if (rs_ack !== 1'b1 && {rs_err, rs_rdata} !== '0)
@@ -175,6 +192,13 @@
     -> rtick;
   end
 
+  // The rs_ pins change only at rising reg_clk edges, so what rtick samples
+  // is what the master takes at the next one.
+  always @(rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata)
+    if (port_monitor && reg_cycle_ps > 0 && (bench_time_ps() - reg_start_ps) % reg_cycle_ps != 0)
+      fail($sformatf("rs_ pins changed %0d ps after a rising reg_clk edge, not on one, with reg_rst_n %b",
+                     (bench_time_ps() - reg_start_ps) % reg_cycle_ps, reg_rst_n));
+
   function automatic string kind(input logic write);
     string text;
     text = write ? "write" : "read";
@@ -614,6 +638,7 @@
     bit got;
     bit answered;
     ack_t a;
+    logic [79:0] pins_before;
     string what;
     answered = 1'b0;
     what = $sformatf("reg_rst_n %0d clk cycles after a write, request on edge %0d after release", delay, edge_number);
@@ -625,10 +650,11 @@
     wait_reg_cycle(start);
     repeat (delay + 1) @(ctick);
     step_clear_of_clock_edges();
+    pins_before = {rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata};
     reg_rst_n = 1'b0;
     #(ASSERT_SETTLE_NS);
-    if ({rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata} !== '0)
-      fail({what, ": rs_ pins not 0 at the assertion of reg_rst_n"});
+    if ({rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata} !== pins_before)
+      fail({what, ": rs_ pins changed at the assertion of reg_rst_n"});
 
     // an answer already on the pins before the first reset edge is the normal one
     @(posedge reg_clk);
@@ -636,7 +662,7 @@
     while (acks.size() != 0) begin
       a = acks.pop_front();
       if (a.cycle >= reg_cycle)
-        fail({what, ": answered while reg_rst_n low, ", ack_text(a)});
+        fail({what, ": answered after the first rising reg_clk edge with reg_rst_n low, ", ack_text(a)});
       else if (a.err !== 1'b0 || a.rdata !== '0)
         fail({what, ": write answered before the reset with ", ack_text(a)});
       else
@@ -832,7 +858,8 @@
     while (rtick_ps() < release_at)
       @(rtick);
 
-    // the rs_ pins are 0 from the assertion on, so an answer came before it
+    // the rs_ pins are 0 from the first edge after the assertion on, so an
+    // answer was taken at that edge or before it
     answered = 1'b0;
     if (acks.size() != 0) begin
       a = acks.pop_front();
diff -ruN a/tb/reset_tb.sv b/tb/reset_tb.sv
--- a/tb/reset_tb.sv
+++ b/tb/reset_tb.sv
@@ -270,6 +270,14 @@
     adc_b_data = next_lfsr(adc_b_data ^ 32'h2);
   end
 
+  // The rs_ pins change only at rising reg_clk edges, so an answer sampled
+  // at a falling edge is the one that the master takes at the next rising
+  // edge.
+  always @(rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata)
+    if (now_ps() > REG_RISE_PS && edge_phase(now_ps(), REG_RISE_PS, REG_PERIOD_PS) != 0)
+      fail(TRAFFIC, $sformatf("rs_ pins changed %0d ps after a rising reg_clk edge, not on one, with reg_rst_n %b",
+                              edge_phase(now_ps(), REG_RISE_PS, REG_PERIOD_PS), reg_rst_n));
+
   task automatic check_quiet(input string where);
     while (answers.size() != 0) begin
       answer_t a;
@@ -628,14 +636,16 @@
       reset_contents();
       wait_ready();
     end else begin
-      // Answered before the reset, or else performed once or not at all
+      // Answered at the first rising reg_clk edge after the assertion or
+      // before it, or else performed once or not at all
       while (reset_busy)
         @(rtick);
       answered = answers.size() != 0;
       if (answered) begin
         a = answers.pop_front();
-        if (a.at > assert_at)
-          fail(TRAFFIC, $sformatf("answered on reg cycle %0d, after reg_rst_n fell", a.cycle));
+        if (a.at > next_edge(assert_at, REG_RISE_PS, REG_PERIOD_PS))
+          fail(TRAFFIC, $sformatf("answered on reg cycle %0d, after the first rising reg_clk edge after reg_rst_n fell",
+                                  a.cycle));
         else if (a.err !== 1'b0 || a.rdata !== (write ? 32'd0 : old_value))
           fail(TRAFFIC, $sformatf("answered before the reset with err %b rdata %h, expected err 0 rdata %h", a.err,
                                   a.rdata, write ? 32'd0 : old_value));
