ECO 2: model, cases and benches of STATUS bits 5 and 6

The model records for each reader that a group had a flag at 1 since STATUS
was last read, returns the record in bits 5 and 6 and clears it with the
read. The case generator checks that every STATUS read of a case falls where
the flags no longer change, and adds the status case. The main bench keeps
its noise in a core reset below the reset TA_ON, and adds two procedures
that the status case calls: reads of STATUS swept across a set, each trial
at the same phase of the two clocks, and a register reset swept across a
read of STATUS. The chain bench drives both macros' samples and reads the
bits of each.

make eco2-bench-sources copies model/, tests/gen_cases.py and tb/ into
build/eco2/bench, keeping their folders, and applies this with
patch -p1 -d build/eco2/bench.

diff -ruN a/model/nlc_model.py b/model/nlc_model.py
--- a/model/nlc_model.py
+++ b/model/nlc_model.py
@@ -152,6 +152,9 @@
         self.ta_sum = 0
         self.ta_state = 0
 
+        # asperity record, STATUS bit 5 or 6
+        self.seen = 0
+
         # delay buffer and decision path
         idle = Group.idle()
         self.delay = [idle] * 64
@@ -328,6 +331,8 @@
         # stage 1: flags and restored samples
         g = pipe[1]
         g.flags = self.detect(g.x)
+        if any(g.flags):
+            self.seen = 1
         g.base = b_now
         g.r = [sat(x * scale - b_now, W) for x in g.x]
 
@@ -411,6 +416,13 @@
         self.ta_state = state
         return tuple(flags)
 
+    def idle_flags(self, cycles):
+        """Flags of the next groups of zero samples, the detector left as it is."""
+        saved = (list(self.ta_window), self.ta_pos, self.ta_sum, self.ta_state)
+        flags = [self.detect((0, 0, 0, 0)) for _ in range(cycles)]
+        self.ta_window, self.ta_pos, self.ta_sum, self.ta_state = saved
+        return flags
+
 
 # ---------------------------------------------------------------------------
 # Whole macro
@@ -459,9 +471,10 @@
         if addr == ADDR_ID:
             return ID_BASE | self.version << 8 | self.sample_w, False
         if addr == ADDR_STATUS:
-            a, b = self.readers
-            status = (int(self.core_ready) | a.ta_state << 1 | b.ta_state << 2
-                      | a.window_open() << 3 | b.window_open() << 4)
+            status = self.status()
+            # the read clears both asperity records
+            for reader in self.readers:
+                reader.seen = 0
             return status, False
         if addr == ADDR_DEC_LATENCY:
             return self.latency, False
@@ -470,6 +483,12 @@
             return 0, True
         return reader.reg_read(offset)
 
+    def status(self):
+        """STATUS as a read would return it, without the read's clear."""
+        a, b = self.readers
+        return (int(self.core_ready) | a.ta_state << 1 | b.ta_state << 2
+                | a.window_open() << 3 | b.window_open() << 4 | a.seen << 5 | b.seen << 6)
+
     def decode_reader(self, addr):
         if not 0 <= addr <= 0x3FF:
             return None, None
diff -ruN a/tb/chain_tb.sv b/tb/chain_tb.sv
--- a/tb/chain_tb.sv
+++ b/tb/chain_tb.sv
@@ -65,6 +65,8 @@
   logic        south_rs_err;
   logic [31:0] south_rs_rdata;
 
+  logic [31:0] south_adc_a = '0;
+  logic [31:0] south_adc_b = '0;
   logic [39:0] south_out_a;
   logic [39:0] south_out_b;
   logic [3:0]  south_erase_a;
@@ -80,8 +82,8 @@
     .rst_n       (rst_n),
     .reg_rst_n   (south_reg_rst_n),
     .scan_en     (1'b0),
-    .adc_a_data  (32'd0),
-    .adc_b_data  (32'd0),
+    .adc_a_data  (south_adc_a),
+    .adc_b_data  (south_adc_b),
     .out_a_data  (south_out_a),
     .out_a_erase (south_erase_a),
     .out_b_data  (south_out_b),
@@ -499,6 +501,87 @@
   endtask
 
   // =========================================================================
+  // STATUS bits 5 and 6 of each macro
+  // =========================================================================
+
+  // With TA_ON below TA_OFF a sample of 120 raises one flag, the sample of
+  // -30 after it ends the flag, and the slow return of the last groups keeps
+  // the moving sum within TA_ON when the 120 leaves it. The flags of a group
+  // taken at clk edge n are on out_*_erase in cycle n+12.
+  localparam logic [9:0]  ADDR_THRESH_A = 10'h104;
+  localparam logic [9:0]  ADDR_THRESH_B = 10'h204;
+  localparam logic [31:0] EVENT_THRESH  = 32'h0200_0064;
+  localparam logic [31:0] RESET_THRESH  = 32'h0300_0400;
+  localparam logic [31:0] STATUS_QUIET  = 32'h0000_0001;
+  localparam int          ERASE_CYCLE   = 12;
+  localparam int          EVENT_GROUPS  = 9;
+  localparam logic [31:0] EVENT [EVENT_GROUPS] = '{
+    32'h0000_E278, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'hFAFA_0000,
+    32'hFAFA_FAFA, 32'hFAFA_FAFA, 32'hFAFA_FAFA, 32'h0000_00FA};
+  localparam logic [3:0]  EVENT_ERASE   = 4'b0001;
+
+  // The event on the readers selected as {north A, north B, south A, south B}
+  task automatic asperity(input logic [3:0] readers);
+    int unsigned first;
+    logic [3:0] erase [4];
+    logic [3:0] expected;
+    @(ctick);
+    first = core_cycle + 1;
+    while (core_cycle < first + EVENT_GROUPS + ERASE_CYCLE + 2) begin
+      @(ctick);
+      adc_a_data  = readers[3] && core_cycle - first < EVENT_GROUPS ? EVENT[core_cycle - first] : '0;
+      adc_b_data  = readers[2] && core_cycle - first < EVENT_GROUPS ? EVENT[core_cycle - first] : '0;
+      south_adc_a = readers[1] && core_cycle - first < EVENT_GROUPS ? EVENT[core_cycle - first] : '0;
+      south_adc_b = readers[0] && core_cycle - first < EVENT_GROUPS ? EVENT[core_cycle - first] : '0;
+      erase = '{out_a_erase, out_b_erase, south_erase_a, south_erase_b};
+      for (int i = 0; i < 4; i++) begin
+        expected = readers[3 - i] && core_cycle == first + ERASE_CYCLE ? EVENT_ERASE : 4'b0000;
+        if (erase[i] !== expected)
+          fail($sformatf("%s out_%s_erase %b in cycle %0d of the event, expected %b", i < 2 ? "north" : "south",
+                         i % 2 == 0 ? "a" : "b", erase[i], core_cycle - first, expected));
+      end
+    end
+  endtask
+
+  // Each macro's bits record its own readers. A read of one macro, and a
+  // request that passes north for south, leave the other's bits, and a
+  // read clears the bits of its own macro.
+  task automatic asperity_records();
+    phase = "asperity records";
+    for (int hop = 0; hop < 2; hop++) begin
+      expect_access(1'b1, hop[1:0], ADDR_THRESH_A, EVENT_THRESH, 32'd0, 1'b0, "TA_THRESH of reader A");
+      expect_access(1'b1, hop[1:0], ADDR_THRESH_B, EVENT_THRESH, 32'd0, 1'b0, "TA_THRESH of reader B");
+      expect_access(1'b0, hop[1:0], ADDR_STATUS, 32'd0, STATUS_QUIET, 1'b0, "STATUS before the events");
+    end
+
+    asperity(4'b1001);
+    expect_access(1'b0, 2'd1, ADDR_STATUS, 32'd0, STATUS_QUIET | 32'h40, 1'b0, "south after north A and south B");
+    expect_access(1'b0, 2'd0, ADDR_STATUS, 32'd0, STATUS_QUIET | 32'h20, 1'b0, "north after north A and south B");
+    expect_access(1'b0, 2'd0, ADDR_STATUS, 32'd0, STATUS_QUIET, 1'b0, "north read again");
+    expect_access(1'b0, 2'd1, ADDR_STATUS, 32'd0, STATUS_QUIET, 1'b0, "south read again");
+
+    asperity(4'b0110);
+    expect_access(1'b0, 2'd0, ADDR_STATUS, 32'd0, STATUS_QUIET | 32'h40, 1'b0, "north after north B and south A");
+    expect_access(1'b0, 2'd1, ADDR_STATUS, 32'd0, STATUS_QUIET | 32'h20, 1'b0, "south after north B and south A");
+    expect_access(1'b0, 2'd1, ADDR_STATUS, 32'd0, STATUS_QUIET, 1'b0, "south read again");
+    expect_access(1'b0, 2'd0, ADDR_STATUS, 32'd0, STATUS_QUIET, 1'b0, "north read again");
+
+    asperity(4'b1111);
+    expect_access(1'b1, 2'd1, ADDR_STATUS, 32'h60, 32'd0, 1'b1, "write of STATUS in south");
+    expect_access(1'b1, 2'd0, ADDR_STATUS, 32'h60, 32'd0, 1'b1, "write of STATUS in north");
+    expect_access(1'b0, 2'd1, ADDR_TARGET, 32'd0, SOUTH_TARGET, 1'b0, "TARGET of south");
+    expect_access(1'b0, 2'd0, ADDR_THRESH_B, 32'd0, EVENT_THRESH, 1'b0, "TA_THRESH of north");
+    expect_access(1'b0, 2'd1, ADDR_STATUS, 32'd0, STATUS_QUIET | 32'h60, 1'b0, "south after all four");
+    expect_access(1'b0, 2'd0, ADDR_STATUS, 32'd0, STATUS_QUIET | 32'h60, 1'b0, "north after all four");
+    for (int hop = 0; hop < 2; hop++) begin
+      expect_access(1'b0, hop[1:0], ADDR_STATUS, 32'd0, STATUS_QUIET, 1'b0, "STATUS read again");
+      expect_access(1'b1, hop[1:0], ADDR_THRESH_A, RESET_THRESH, 32'd0, 1'b0, "TA_THRESH of reader A restored");
+      expect_access(1'b1, hop[1:0], ADDR_THRESH_B, RESET_THRESH, 32'd0, 1'b0, "TA_THRESH of reader B restored");
+    end
+    check_quiet(phase);
+  endtask
+
+  // =========================================================================
   // Main sequence
   // =========================================================================
 
@@ -508,6 +591,7 @@
              REG_PERIOD_NS, version);
     power_on();
     hop_routing();
+    asperity_records();
     beyond_chain(2);
     beyond_chain(3);
     meet_in_south(1'b0);
diff -ruN a/tb/laredo_nlc_tb.sv b/tb/laredo_nlc_tb.sv
--- a/tb/laredo_nlc_tb.sv
+++ b/tb/laredo_nlc_tb.sv
@@ -278,13 +278,23 @@
   int unsigned rise_min = 1000;
   int unsigned rise_max = 0;
 
+  // Samples of the noise are cut to -64 to 63, so that a moving sum of 16
+  // stays within the reset TA_ON and no flag sets STATUS bits 5 and 6, which
+  // the cases cannot foresee.
+  function automatic logic [31:0] quiet_noise(input logic [31:0] word);
+    logic [31:0] samples;
+    for (int i = 0; i < 4; i++)
+      samples[8*i +: 8] = {word[8*i + 7], word[8*i + 7], word[8*i +: 6]};
+    return samples;
+  endfunction
+
   // Pseudo-random traffic on the west and east pins while noise_drive is set
   always @(ctick) begin
     if (noise_drive) begin
       lfsr_core = next_lfsr(lfsr_core);
-      adc_a_data = lfsr_core;
+      adc_a_data = quiet_noise(lfsr_core);
       lfsr_core = next_lfsr(lfsr_core);
-      adc_b_data = lfsr_core;
+      adc_b_data = quiet_noise(lfsr_core);
       dec_a_bits = lfsr_core[3:0];
       dec_b_bits = lfsr_core[7:4];
       dec_valid = lfsr_core[8] | lfsr_core[9];
@@ -904,6 +914,301 @@
   endtask
 
   // =========================================================================
+  // STATUS bits 5 and 6
+  // =========================================================================
+
+  // A group taken at clk edge n sets its reader's bit at edge n+4 if any of
+  // its flags is 1, and its flags are on out_*_erase in cycle n+12. A read of
+  // STATUS is performed at one clk edge after the request is on rn_req and
+  // before the answer is on rs_ack, and returns a set made at an earlier edge
+  // only. The trials drive groups of which the first alone is flagged.
+  localparam int          RECORD_SET_EDGE = 4;
+  localparam int          ERASE_CYCLE     = 12;
+  localparam logic [31:0] RECORD_BITS     = 32'h0000_0060;
+  localparam int          RECORD_LEAD     = 8;
+  localparam int          PHASE_SEARCH    = 5000;
+  localparam longint      CUT_STEP_PS     = 293;
+
+  logic [31:0] event_a [$];
+  logic [31:0] event_b [$];
+
+  // Rising clk edge that takes the pins driven at the ctick of core cycle k
+  function automatic longint clk_edge_ps(input longint k);
+    return clk_start_ps + clk_low_ps + k * clk_cycle_ps;
+  endfunction
+
+  // Falling reg_clk edge on which reg_cycle becomes c
+  function automatic longint rtick_at_ps(input longint c);
+    return reg_rise_ps() + reg_period_ps() / 2 + (c - 1) * reg_period_ps();
+  endfunction
+
+  // Drives the trial's groups, reader A's from the ctick of cycle first_a and
+  // B's from first_b, and checks that out_*_erase holds the first group's
+  // flags 12 cycles later and no flag in any other cycle of the trial.
+  task automatic drive_event(input int unsigned first_a, input int unsigned first_b, input logic [3:0] erase_a,
+                             input logic [3:0] erase_b, input string what);
+    int unsigned last;
+    int unsigned k;
+    logic [3:0] expected;
+    last = (first_a > first_b ? first_a : first_b) + event_a.size() + ERASE_CYCLE + 2;
+    if (core_cycle + 1 >= first_a || core_cycle + 1 >= first_b) begin
+      fail($sformatf("%s: the groups start at cycle %0d, which has passed", what, first_a));
+      return;
+    end
+    while (core_cycle < last) begin
+      @(ctick);
+      k = core_cycle;
+      adc_a_data = k >= first_a && k - first_a < event_a.size() ? event_a[k - first_a] : '0;
+      adc_b_data = k >= first_b && k - first_b < event_b.size() ? event_b[k - first_b] : '0;
+      dec_a_bits = '0;
+      dec_b_bits = '0;
+      dec_valid = 1'b0;
+      expected = k == first_a + ERASE_CYCLE ? erase_a : 4'b0000;
+      if (out_a_erase !== expected)
+        fail($sformatf("%s: out_a_erase %b in cycle %0d of the groups, expected %b", what, out_a_erase,
+                       int'(k) - int'(first_a), expected));
+      expected = k == first_b + ERASE_CYCLE ? erase_b : 4'b0000;
+      if (out_b_erase !== expected)
+        fail($sformatf("%s: out_b_erase %b in cycle %0d of the groups, expected %b", what, out_b_erase,
+                       int'(k) - int'(first_b), expected));
+    end
+    drive_idle();
+  endtask
+
+  // -------------------------------------------------------------------------
+  // A set on the edge of the read
+  // -------------------------------------------------------------------------
+
+  int record_first [2] = '{0, 0};
+  int record_second [2] = '{0, 0};
+  int record_step [2] = '{0, 0};
+  bit record_stepped [2] = '{1'b0, 1'b0};
+
+  // Phase of clk at the rising reg_clk edge that takes a request planned
+  // for cycle c
+  function automatic longint take_phase(input int unsigned c);
+    longint t;
+    t = rtick_at_ps(c) + reg_period_ps() / 2 - clk_start_ps - clk_low_ps;
+    return (t % clk_cycle_ps + clk_cycle_ps) % clk_cycle_ps;
+  endfunction
+
+  // Reader A's group sets its bit on the clk edge offset after the reg_clk
+  // edge that takes the read, edge 1 being the first after it, and B's one
+  // edge later. A second read follows once both groups have passed. Exactly
+  // one of the two reads returns each set, the first if the set came before
+  // the request was on rn_req, the second if it came after the answer was on
+  // rs_ack.
+  task automatic record_read_trial(input int offset, input int unsigned start, input logic [3:0] erase_a,
+                                   input logic [3:0] erase_b, input logic [31:0] status);
+    longint      request_ps;
+    longint      answer_ps;
+    longint      set_ps [2];
+    longint      next_edge;
+    int unsigned first_a;
+    bit          got;
+    logic        err;
+    logic [31:0] second;
+    logic [1:0]  returned [2];
+    ack_t        a;
+    string       what;
+    what = $sformatf("STATUS read with reader A's set on clk edge %0d after the edge that takes it", offset);
+    request_ps = rtick_at_ps(start);
+    next_edge = (request_ps + reg_period_ps() / 2 - clk_start_ps - clk_low_ps) / clk_cycle_ps + 1;
+    first_a = int'(next_edge) + offset - 1 - RECORD_SET_EDGE;
+    set_ps[0] = clk_edge_ps(first_a + RECORD_SET_EDGE);
+    set_ps[1] = clk_edge_ps(first_a + 1 + RECORD_SET_EDGE);
+    plan_request(start, 1'b0, 2'd0, ADDR_STATUS, 32'd0);
+    fork
+      drive_event(first_a, first_a + 1, erase_a, erase_b, what);
+      begin
+        wait_reg_cycle(start);
+        wait_ack(start, ACCESS_TIMEOUT, got, a);
+      end
+    join
+    if (!got) begin
+      fail({what, ": not answered"});
+      return;
+    end
+    answer_ps = rtick_at_ps(a.cycle) - reg_period_ps() / 2;
+    access(1'b0, ADDR_STATUS, 32'd0, got, err, second);
+    if (!got) begin
+      fail({what, ": second read not answered"});
+      return;
+    end
+    check_quiet(what);
+    if (a.err !== 1'b0 || err !== 1'b0 || (a.rdata & ~RECORD_BITS) !== status || (second & ~RECORD_BITS) !== status) begin
+      fail($sformatf("%s: read %h err %b, then %h err %b, expected %h with bits 5 and 6 apart", what, a.rdata, a.err,
+                     second, err, status));
+      return;
+    end
+
+    for (int r = 0; r < 2; r++) begin
+      string reader;
+      reader = r == 0 ? "reader A" : "reader B";
+      returned[r] = {second[5 + r], a.rdata[5 + r]};
+      if (returned[r] == 2'b00)
+        fail($sformatf("%s: %s's set at %0d ps returned by neither read, lost in the read's clear", what, reader,
+                       set_ps[r]));
+      else if (returned[r] == 2'b11)
+        fail($sformatf("%s: %s's set returned by both reads", what, reader));
+      else if (set_ps[r] <= request_ps && returned[r][0] !== 1'b1)
+        fail($sformatf("%s: %s's set at %0d ps, before the request at %0d ps, left to the second read", what, reader,
+                       set_ps[r], request_ps));
+      else if (set_ps[r] >= answer_ps && returned[r][0] !== 1'b0)
+        fail($sformatf("%s: %s's set at %0d ps returned by a read answered at %0d ps", what, reader, set_ps[r],
+                       answer_ps));
+      else if (returned[r][0] && record_stepped[r])
+        fail($sformatf("%s: %s's set returned by the first read, after a trial with an earlier set left it to the second",
+                       what, reader));
+      if (returned[r] == 2'b01)
+        record_first[r]++;
+      if (returned[r] == 2'b10) begin
+        record_second[r]++;
+        if (!record_stepped[r]) begin
+          record_stepped[r] = 1'b1;
+          record_step[r] = offset + r;
+        end
+      end
+    end
+  endtask
+
+  // Every trial takes its request at the same phase of clk, so that the
+  // read falls on the same clk edge after it, and the first trial whose set
+  // the read leaves to the second one puts the set on the read's edge.
+  task automatic record_read_sweep(input int first, input int last, input logic [3:0] erase_a,
+                                   input logic [3:0] erase_b, input logic [31:0] status);
+    longint      phase;
+    int unsigned start;
+    int          searched;
+    phase = -1;
+    for (int offset = first; offset <= last; offset++) begin
+      @(rtick);
+      start = reg_cycle + RECORD_LEAD;
+      if (phase < 0)
+        phase = take_phase(start);
+      searched = 0;
+      while (take_phase(start) != phase && searched < PHASE_SEARCH) begin
+        start++;
+        searched++;
+      end
+      if (searched == PHASE_SEARCH) begin
+        fail($sformatf("no reg_clk edge within %0d cycles takes a request at clk phase %0d ps", PHASE_SEARCH, phase));
+        return;
+      end
+      record_read_trial(offset, start, erase_a, erase_b, status);
+    end
+    for (int r = 0; r < 2; r++) begin
+      if (record_first[r] == 0 || record_second[r] == 0)
+        fail($sformatf("reads swept across a set of reader %s: %0d sets returned by the first read, %0d by the second, so the sweep did not span the read",
+                       r == 0 ? "A" : "B", record_first[r], record_second[r]));
+    end
+    if (record_stepped[0] && record_stepped[1] && record_step[0] != record_step[1])
+      fail($sformatf("reader A's bit is read on clk edge %0d after the request and reader B's on edge %0d, not on one edge",
+                     record_step[0], record_step[1]));
+  endtask
+
+  // -------------------------------------------------------------------------
+  // A read cut off by a register reset
+  // -------------------------------------------------------------------------
+
+  int cut_answered = 0;
+  int cut_cleared = 0;
+  int cut_kept = 0;
+
+  // Both bits set, then a read of STATUS with reg_rst_n asserted at an offset
+  // from the edge that takes it, and a read on the fourth reg_clk edge after
+  // the release. An answered read returns both bits and clears them, a read
+  // performed without an answer clears them, and a lost read leaves them. A
+  // read taken on the second reg_clk edge after the assertion or later is lost.
+  task automatic record_cut_trial(input longint offset, input logic [3:0] erase_a, input logic [3:0] erase_b,
+                                  input logic [31:0] status);
+    int unsigned start;
+    int unsigned third;
+    int unsigned first;
+    longint      take_at;
+    longint      assert_at;
+    longint      release_at;
+    longint      third_at;
+    bit          answered;
+    bit          late;
+    bit          got;
+    ack_t        a;
+    string       what;
+    what = $sformatf("reg_rst_n %0d ps from the edge that takes a STATUS read", offset);
+    @(ctick);
+    first = core_cycle + 2;
+    drive_event(first, first, erase_a, erase_b, what);
+
+    @(rtick);
+    start = reg_cycle + 1;
+    take_at = rtick_ps() + reg_period_ps() + reg_period_ps() / 2;
+    assert_at = off_edges(take_at + offset);
+    release_at = off_edges(assert_at + PORT_RESET_CYCLES * reg_period_ps());
+    late = take_at > assert_at + reg_period_ps() - edge_phase(assert_at, reg_rise_ps(), reg_period_ps());
+    plan_request(start, 1'b0, 2'd0, ADDR_STATUS, 32'd0);
+    fork
+      begin
+        #(real'(assert_at - rtick_ps()) / 1000.0);
+        reg_rst_n = 1'b0;
+        #(real'(release_at - assert_at) / 1000.0);
+        reg_rst_n = 1'b1;
+      end
+    join_none
+    while (rtick_ps() < release_at)
+      @(rtick);
+
+    // the rs_ pins are 0 from the assertion on, so an answer came before it
+    answered = 1'b0;
+    if (acks.size() != 0) begin
+      a = acks.pop_front();
+      answered = 1'b1;
+      if (a.err !== 1'b0 || a.rdata !== (status | RECORD_BITS))
+        fail($sformatf("%s: answered before the reset with %s, expected rdata %h", what, ack_text(a),
+                       status | RECORD_BITS));
+    end
+    check_quiet(what);
+
+    third_at = release_at + 3 * reg_period_ps() - edge_phase(release_at, reg_rise_ps(), reg_period_ps());
+    third = reg_cycle + int'((third_at - reg_period_ps() / 2 - rtick_ps()) / reg_period_ps());
+    plan_request(third, 1'b0, 2'd0, ADDR_STATUS, 32'd0);
+    plan_request(third + 1, 1'b0, 2'd0, ADDR_STATUS, 32'd0);
+    wait_reg_cycle(third + 1);
+    wait_ack(third + 1, ACCESS_TIMEOUT, got, a);
+    repeat (4) @(rtick);
+    if (!got) begin
+      fail({what, ": neither read after the release answered"});
+      return;
+    end
+    if (a.err !== 1'b0)
+      fail({what, ": the read on the third reg_clk edge after the release was taken, ", ack_text(a)});
+    else if (a.rdata !== status && a.rdata !== (status | RECORD_BITS))
+      fail($sformatf("%s: STATUS after the release %h, expected %h or %h", what, a.rdata, status, status | RECORD_BITS));
+    else if (answered && a.rdata !== status)
+      fail($sformatf("%s: the answered read did not clear bits 5 and 6, STATUS after the release %h", what, a.rdata));
+    else if (late && a.rdata !== (status | RECORD_BITS))
+      fail({what, ": taken on the second reg_clk edge after the assertion or later, and the bits cleared"});
+    else if (answered)
+      cut_answered++;
+    else if (a.rdata === status)
+      cut_cleared++;
+    else
+      cut_kept++;
+    check_quiet(what);
+  endtask
+
+  task automatic record_cut_sweep(input logic [3:0] erase_a, input logic [3:0] erase_b, input logic [31:0] status);
+    int trials;
+    trials = 0;
+    for (longint offset = PORT_SWEEP_FROM_PS; offset <= SWEEP_TO_PS; offset += CUT_STEP_PS) begin
+      record_cut_trial(offset, erase_a, erase_b, status);
+      trials++;
+    end
+    if (cut_answered == 0 || cut_cleared == 0 || cut_kept == 0)
+      fail($sformatf("port reset swept across %0d STATUS reads: %0d answered, %0d cleared unanswered, %0d left, so it did not span the read",
+                     trials, cut_answered, cut_cleared, cut_kept));
+  endtask
+
+  // =========================================================================
   // Misbehaving master
   // =========================================================================
 
@@ -1093,6 +1398,25 @@
     $finish;
   endtask
 
+  // The groups of a trial, one E line each after its K or U line
+  task automatic read_event(input int groups);
+    string line;
+    logic [31:0] word_a;
+    logic [31:0] word_b;
+    event_a.delete();
+    event_b.delete();
+    for (int i = 0; i < groups; i++) begin
+      line = "";
+      if ($fgets(line, fd) == 0)
+        bad_line("end of file among the E lines");
+      line_number++;
+      if ($sscanf(line, "E %h %h", word_a, word_b) != 2)
+        bad_line(line);
+      event_a.push_back(word_a);
+      event_b.push_back(word_b);
+    end
+  endtask
+
   task automatic run_line(input string line);
     logic [63:0] f[13];
     logic [31:0] period_a [4];
@@ -1259,6 +1583,22 @@
         garbage_fields = f[0][0];
       end
 
+      "K", "U": begin
+        if (command == "K") begin
+          n = $sscanf(line, "K %d %d %h %h %h %d", f[0], f[1], f[2], f[3], f[4], f[5]);
+          if (n != 6) bad_line(line);
+        end else begin
+          n = $sscanf(line, "U %h %h %h %d", f[2], f[3], f[4], f[5]);
+          if (n != 4) bad_line(line);
+        end
+        read_event(int'(f[5]));
+        wait_background();
+        if (command == "K")
+          record_read_sweep(int'($signed(f[0][31:0])), int'($signed(f[1][31:0])), f[2][3:0], f[3][3:0], f[4][31:0]);
+        else
+          record_cut_sweep(f[2][3:0], f[3][3:0], f[4][31:0]);
+      end
+
       "F": print_throughput = 1'b1;
 
       "#": ;
@@ -1361,6 +1701,12 @@
       if (write_sweep_answered == 0 || write_sweep_performed == 0 || write_sweep_dropped == 0)
         fail("port reset sweep across a write did not span the handshake");
     end
+    if (record_first[0] + record_second[0] != 0)
+      $display("NOTE reads swept across a set: the read is performed on clk edge %0d after the reg_clk edge that takes it, and returned the set in %0d and %0d trials and left it to the next read in %0d and %0d (readers A and B)",
+               record_step[0], record_first[0], record_first[1], record_second[0], record_second[1]);
+    if (cut_answered + cut_cleared + cut_kept != 0)
+      $display("NOTE port reset swept across a STATUS read: %0d answered, %0d performed and cut off, %0d lost", cut_answered,
+               cut_cleared, cut_kept);
     if (lost_after_release != 0)
       $display("NOTE %0d requests sampled within %0d reg_clk edges of reg_rst_n release were not taken", lost_after_release,
                PORT_SYNC_EDGES);
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -42,6 +42,12 @@
 SCHEDULE_HOLD = 4       # cycles of hold words before the assertion
 SCHEDULE_LIMIT = 300    # cycles of the period within which STATUS is served
 TA_LENGTH = 16          # samples in the moving sum
+RECORD_BITS = 0x60      # STATUS bits 5 and 6, asperity seen by reader A and B
+RECORD_BIT = {"a": 0x20, "b": 0x40}
+STEADY_CYCLES = 8       # idle groups over which the flags must not change when STATUS is read
+PHASE_TRIAL = 4500      # clk cycles of one trial whose read repeats the phase of clk and reg_clk
+CUT_TRIALS = 100        # trials of a STATUS read cut off by a register reset
+CUT_TRIAL = 400         # clk cycles of one of them
 
 
 def reg(reader, offset):
@@ -162,6 +168,21 @@
         return [self.sample] * 4, self.bits
 
 
+class Events:
+    """Zero samples, with the given groups from a given position on."""
+
+    def __init__(self, groups=(), start=8):
+        self.groups = [list(g) for g in groups]
+        self.start = start
+        self.position = 0
+
+    def group(self):
+        index = self.position - self.start
+        self.position += 1
+        samples = self.groups[index] if 0 <= index < len(self.groups) else [0, 0, 0, 0]
+        return list(samples), nibble(samples)
+
+
 # ---------------------------------------------------------------------------
 # Case writer
 # ---------------------------------------------------------------------------
@@ -229,11 +250,23 @@
 
     def read(self, addr):
         self.before_access()
+        if addr == STATUS:
+            self.check_steady()
         data, err = self.m.reg_read(addr)
         self.emit(f"R {addr:03x} {data & 0xFFFFFFFF:08x} {int(bool(err))}")
         self.control_event(80)
         return data, bool(err)
 
+    def check_steady(self):
+        """The bench reads STATUS some cycles after the model does, so the flags of the idle
+        groups in between must be those that the model has already counted."""
+        for reader in self.m.readers:
+            flagged = {any(flags) for flags in reader.idle_flags(STEADY_CYCLES)}
+            if len(flagged) != 1:
+                raise RuntimeError(f"{self.name}: flags still change where STATUS is read, so the read must move")
+            if flagged.pop() and not reader.seen:
+                raise RuntimeError(f"{self.name}: idle flags that the model has not counted before a STATUS read")
+
     def core_reset(self, traffic=False):
         self.m.core_reset()
         self.emit("T 1" if traffic else "T 0")
@@ -283,13 +316,19 @@
             early.step(*words, 0, 0, 0)
             self.cycle += 1
             if n >= TA_LENGTH:
-                states.add(self.m.reg_read(STATUS)[0])
-                early_states.add(early.reg_read(STATUS)[0])
+                states.add(self.m.status())
+                early_states.add(early.status())
+                # the pins go idle once STATUS is served
+                if any(any(flags) for reader in self.m.readers for flags in reader.idle_flags(STEADY_CYCLES)):
+                    raise RuntimeError(f"{self.name}: a flag after the period ends, where STATUS may be served")
         if len(states) != 1:
             raise RuntimeError(f"{self.name}: STATUS changes while the period runs")
+        if self.m.status() & RECORD_BITS:
+            raise RuntimeError(f"{self.name}: a flag in the period, so bits 5 and 6 depend on the read time")
         if states == early_states:
             raise RuntimeError(f"{self.name}: the period does not show a hold sample taken after release")
         status = states.pop()
+        self.m.reg_read(STATUS)
         words = [pack8(hold[0]), pack8(hold[1])]
         words += [pack8(g) for g in period_a] + [pack8(g) for g in period_b]
         self.emit(f"Z {SCHEDULE_HOLD} " + " ".join(f"{w:08x}" for w in words) + f" {status:08x} {SCHEDULE_LIMIT}")
@@ -385,6 +424,8 @@
             if not err:
                 raise RuntimeError("a background write must be one that is refused")
             rdata = 0
+        elif addr == STATUS:
+            raise RuntimeError("a STATUS read in traffic has no exact time")
         else:
             rdata, err = self.m.reg_read(addr)
         self.emit(f"V {int(write)} {addr:03x} {wdata:08x} {rdata:08x} {int(bool(err))}")
@@ -424,6 +465,62 @@
                   f"{start} {length} {second} {second_data:08x}")
         self.control_event(400)
 
+    def event_flags(self, events):
+        """Erase flags of the first group of each reader's event, which must be its only
+        flagged group and start from a detector that holds no flag."""
+        erase = []
+        for reader, name in zip(self.m.readers, ("a", "b")):
+            saved = (list(reader.ta_window), reader.ta_pos, reader.ta_sum, reader.ta_state)
+            if any(reader.ta_window) or any(any(f) for f in reader.idle_flags(1)):
+                raise RuntimeError(f"{self.name}: the detector of reader {name} is not quiet before the trials")
+            flags = []
+            held = 0
+            for group in events[name]:
+                flags.append(reader.detect(group))
+                held |= reader.ta_state
+            flags += reader.idle_flags(TA_LENGTH // 4 + 1)
+            reader.ta_window, reader.ta_pos, reader.ta_sum, reader.ta_state = saved
+            if not any(flags[0]) or any(any(f) for f in flags[1:]):
+                raise RuntimeError(f"{self.name}: the event of reader {name} must flag its first group alone")
+            # bits 1 and 2 must stay 0, whatever cycle the read falls in
+            if held:
+                raise RuntimeError(f"{self.name}: the event of reader {name} leaves its flag state at 1")
+            erase.append(sum(f << i for i, f in enumerate(flags[0])))
+        return erase
+
+    def record_trials(self, events):
+        """STATUS without bits 5 and 6, and the erase flags, for the bench's swept STATUS reads.
+        The bits are 0 before every trial, and each trial leaves them 0."""
+        self.before_access()
+        status = self.m.status()
+        if status & RECORD_BITS:
+            raise RuntimeError(f"{self.name}: bits 5 and 6 must be 0 before the swept reads")
+        if len(events["a"]) != len(events["b"]):
+            raise RuntimeError(f"{self.name}: both readers' events need the same number of groups")
+        return status, self.event_flags(events)
+
+    def event_lines(self, events):
+        for group_a, group_b in zip(events["a"], events["b"]):
+            self.emit(f"E {pack8(group_a):08x} {pack8(group_b):08x}")
+
+    def record_read_sweep(self, first, last, events):
+        """STATUS reads with reader A's set swept from first to last clk edges after the edge
+        that takes the read, B's one edge later, each followed by a second read."""
+        status, erase = self.record_trials(events)
+        self.emit(f"K {first} {last} {erase[0]:x} {erase[1]:x} {status:08x} {len(events['a'])}")
+        self.event_lines(events)
+        self.control_event(PHASE_TRIAL * (last - first + 1))
+        self.since_traffic = 0
+
+    def record_cut_sweep(self, events):
+        """Both bits set, then a STATUS read with reg_rst_n swept across it and a read after the
+        release."""
+        status, erase = self.record_trials(events)
+        self.emit(f"U {erase[0]:x} {erase[1]:x} {status:08x} {len(events['a'])}")
+        self.event_lines(events)
+        self.control_event(CUT_TRIALS * CUT_TRIAL)
+        self.since_traffic = 0
+
     def idle_fields(self, mode):
         self.emit(f"M {mode}")
 
@@ -927,6 +1024,111 @@
     return case
 
 
+# TA_ON below TA_OFF, so the flag state is |M| > TA_ON without hysteresis: a sample of 120 raises a
+# flag and a following sample of -120 ends it. The moving sum flags the same position again when
+# the 120 leaves it, four groups later.
+EVENT_THRESH = 0x200 << 16 | 0x064
+POSITION_EVENTS = (
+    ("sample 0", [[120, -120, 0, 0]]),
+    ("sample 1", [[0, 120, -120, 0]]),
+    ("sample 2", [[0, 0, 120, -120]]),
+    ("sample 3", [[0, 0, 0, 120], [-120, 0, 0, 0]]),
+    ("samples 0 and 1, flag state 0 at the end of the group", [[120, 0, -120, 0]]),
+)
+# Raises the flag state at the reset thresholds, which then falls back
+BURST = [[127] * 4] * 3
+
+
+def single_event(position):
+    """Groups with one flag, at a sample position of the first: the sample of 120 is
+    followed by a slow return, so the moving sum stays within TA_ON when it leaves."""
+    samples = [0] * position + [120, -30] + [0] * TA_LENGTH + [-6] * 15
+    samples += [0] * (-len(samples) % 4)
+    return [samples[i:i + 4] for i in range(0, len(samples), 4)]
+
+
+def asperity(case, events, length=40):
+    case.traffic(length, Events(events.get("a", ())), Events(events.get("b", ())))
+
+
+def read_record(case, readers):
+    data, _ = case.read(STATUS)
+    expected = sum(RECORD_BIT[r] for r in readers)
+    if data & RECORD_BITS != expected:
+        raise RuntimeError(f"{case.name}: STATUS {data:08x} where bits 5 and 6 should be {expected:02x}")
+    return data
+
+
+def case_status(w, version):
+    case = Case("status", w, version, 1111)
+    case.idle(IDLE_AFTER_CONTROL)
+    identify(case)
+    read_record(case, ())
+    for r in ("a", "b"):
+        case.write(reg(r, TA_THRESH), EVENT_THRESH)
+
+    case.comment("a group with flags at one sample position sets the reader's bit, and a read clears it")
+    for r in ("a", "b"):
+        for label, groups in POSITION_EVENTS:
+            case.comment(f"reader {r.upper()}, {label}")
+            asperity(case, {r: groups})
+            read_record(case, r)
+            read_record(case, ())
+
+    case.comment("both readers, then other reads and writes, a STATUS read refused as busy and writes of STATUS")
+    asperity(case, {"a": [[0, 120, -120, 0]], "b": [[0, 0, 0, 120], [-120, 0, 0, 0]]})
+    for addr in (ID, DEC_LATENCY, reg("a", GAINS), reg("b", GAINS), 0x301, reg("a", TA_THRESH), reg("b", TA_THRESH),
+                 reg("a", COEF), reg("b", BASELINE), reg("a", TABLE_INDEX), reg("b", TABLE_LO), 0x003, 0x3FF):
+        case.read(addr)
+    case.busy_pair(2, (True, reg("a", GAINS), 0x48656), (False, STATUS, 0))
+    case.write(STATUS, 0xFFFFFFFF)
+    case.write(STATUS, 0)
+    case.write(0x301, RECORD_BITS)
+    case.write(DEC_LATENCY, 24)
+    case.write(reg("b", TABLE_INDEX), 0x11)
+    read_record(case, "ab")
+    read_record(case, ())
+
+    case.comment("an asperity at the reset thresholds: the flag state falls back and both bits hold")
+    for r in ("a", "b"):
+        case.write(reg(r, TA_THRESH), 0x03000400)
+    asperity(case, {"a": BURST, "b": [[-s for s in g] for g in BURST]}, length=80)
+    case.idle(2000)
+    asperity(case, {}, length=300)
+    if read_record(case, "ab") & 0x6 != 0:
+        raise RuntimeError(f"{case.name}: the flag state should have fallen back")
+    read_record(case, ())
+
+    case.comment("a core reset clears both bits, out of idle and in traffic")
+    asperity(case, {"a": BURST, "b": BURST}, length=80)
+    case.core_reset()
+    read_record(case, ())
+    asperity(case, {"a": BURST}, length=80)
+    case.core_reset(traffic=True)
+    read_record(case, ())
+
+    case.comment("register resets alone, each with a write in flight, keep both bits, B's set while the first is held")
+    asperity(case, {"a": BURST}, length=80)
+    case.port_reset(0, 2, 0x5A)
+    case.traffic(330, Events(), Events(BURST, start=12))
+    case.port_reset(30, 4, 0x5B)
+    case.traffic(330, Events(), Events())
+    read_record(case, "ab")
+    read_record(case, ())
+
+    case.comment("a set on the edge of the read that clears it is kept for the next read")
+    for r in ("a", "b"):
+        case.write(reg(r, TA_THRESH), EVENT_THRESH)
+    case.record_read_sweep(-5, 31, {"a": single_event(0), "b": single_event(2)})
+    read_record(case, ())
+
+    case.comment("a read cut off by a register reset clears both bits without returning them")
+    case.record_cut_sweep({"a": single_event(1), "b": single_event(2)})
+    identify(case)
+    read_record(case, ())
+    return case
+
+
 SCENARIOS = {
     "workload": case_workload,
     "core_reset": case_core_reset,
@@ -938,6 +1140,7 @@
     "wander": case_wander,
     "table_order": case_table_order,
     "limits": case_limits,
+    "status": case_status,
 }
 
 
