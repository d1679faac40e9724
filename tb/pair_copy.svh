// ---------------------------------------------------------------------------
// pair_copy.svh : core side, case reader and procedures of one copy
// ---------------------------------------------------------------------------

  for (genvar c = 0; c < 2; c++) begin : copy

    // =======================================================================
    // Place in the chain
    // =======================================================================

    // HOP reaches this copy. A request on the master's pins is on this copy's
    // rn_ pins REQ_LAG cycles later, and this copy's rs_ pins are on the
    // south rs_ pins RSP_LAG cycles later.
    localparam int HOP     = c;
    localparam int PEER    = 1 - c;
    localparam int REQ_LAG = c;
    localparam int RSP_LAG = 1 - c;

    function automatic string copy_name();
      string text;
      text = c == 0 ? "north" : "south";
      return text;
    endfunction

    // =======================================================================
    // Pins of this copy
    // =======================================================================

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        reg_rst_n = 1'b1;
    logic        scan_en = 1'b0;
    logic [31:0] adc_a_data = '0;
    logic [31:0] adc_b_data = '0;
    logic [3:0]  dec_a_bits = '0;
    logic [3:0]  dec_b_bits = '0;
    logic        dec_valid = 1'b0;
    wire  [39:0] out_a_data;
    wire  [3:0]  out_a_erase;
    wire  [39:0] out_b_data;
    wire  [3:0]  out_b_erase;
    wire         out_valid;

    if (c == 0) begin : pins
      assign n_clk        = clk;
      assign n_rst_n      = rst_n;
      assign n_reg_rst_n  = reg_rst_n;
      assign n_scan_en    = scan_en;
      assign n_adc_a_data = adc_a_data;
      assign n_adc_b_data = adc_b_data;
      assign n_dec_a_bits = dec_a_bits;
      assign n_dec_b_bits = dec_b_bits;
      assign n_dec_valid  = dec_valid;
      assign out_a_data   = n_out_a_data;
      assign out_a_erase  = n_out_a_erase;
      assign out_b_data   = n_out_b_data;
      assign out_b_erase  = n_out_b_erase;
      assign out_valid    = n_out_valid;
    end else begin : pins
      assign s_clk        = clk;
      assign s_rst_n      = rst_n;
      assign s_reg_rst_n  = reg_rst_n;
      assign s_scan_en    = scan_en;
      assign s_adc_a_data = adc_a_data;
      assign s_adc_b_data = adc_b_data;
      assign s_dec_a_bits = dec_a_bits;
      assign s_dec_b_bits = dec_b_bits;
      assign s_dec_valid  = dec_valid;
      assign out_a_data   = s_out_a_data;
      assign out_a_erase  = s_out_a_erase;
      assign out_b_data   = s_out_b_data;
      assign out_b_erase  = s_out_b_erase;
      assign out_valid    = s_out_valid;
    end

    // =======================================================================
    // Reporting
    // =======================================================================

    int          line_number = 0;
    int unsigned core_cycle = 0;
    string       case_name = "power-on";

    task automatic fail(input string message);
      report($sformatf("%s, %s line %0d, clk cycle %0d: %s", copy_name(), case_name, line_number, core_cycle, message));
    endtask

    // =======================================================================
    // Core clock
    // =======================================================================

    // The south clock runs SOUTH_PHASE_PS (or +phase_ps) behind the north
    // one, at the same period. Rises at clk_start_ps + clk_low_ps + k *
    // clk_cycle_ps, falls at clk_start_ps + (k + 1) * clk_cycle_ps.
    real    clk_period_ns = 0.941;
    bit     clocks_started = 1'b0;
    int     period_ps;
    longint clk_start_ps = -1;
    longint clk_low_ps   = 0;
    longint clk_cycle_ps = 0;

    initial begin
      int high_ps;
      int offset_ps;
      if (!$value$plusargs("period_ns=%f", clk_period_ns))
        clk_period_ns = 0.941;
      offset_ps = 0;
      if (c == 1 && !$value$plusargs("phase_ps=%d", offset_ps))
        offset_ps = SOUTH_PHASE_PS;
      period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
      high_ps = period_ps / 2;
      #(real'(offset_ps) / 1000.0);
      clk_low_ps   = period_ps - high_ps;
      clk_cycle_ps = period_ps;
      clk_start_ps = bench_time_ps();
      clock_start_ps[c] = clk_start_ps;
      clock_low_ps[c] = clk_low_ps;
      clock_cycle_ps[c] = clk_cycle_ps;
      clocks_started = 1'b1;
      forever begin
        #(real'(period_ps - high_ps) / 1000.0);
        clk = 1'b1;
        #(real'(high_ps) / 1000.0);
        clk = 1'b0;
      end
    end

    // =======================================================================
    // Reset edges clear of clock edges
    // =======================================================================

    // A reset edge in the time step of a clock edge may be seen by that edge or
    // not, so no edge of this copy's rst_n or reg_rst_n shares a time step
    // with an edge of its clk or of reg_clk, rising or falling.
    function automatic bit clock_edge_at(input longint t);
      longint p;
      if (clk_cycle_ps > 0 && t >= clk_start_ps) begin
        p = (t - clk_start_ps) % clk_cycle_ps;
        if (p == clk_low_ps || p == 0)
          return 1'b1;
      end
      if (reg_cycle_ps > 0 && t >= reg_start_ps) begin
        p = (t - reg_start_ps) % reg_cycle_ps;
        if (p == 0 || p == reg_high_ps)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function automatic longint clear_of_clock_edges(input longint t);
      longint moved;
      moved = t;
      while (clock_edge_at(moved))
        moved++;
      return moved;
    endfunction

    function automatic longint off_edges(input longint t);
      return clear_of_clock_edges(t);
    endfunction

    task automatic step_clear_of_clock_edges();
      longint now;
      longint clear;
      now = bench_time_ps();
      clear = clear_of_clock_edges(now);
      if (clear != now)
        #(real'(clear - now) / 1000.0);
    endtask

    // Every edge of the four pins notes its time step, and a reset edge that
    // shares one with a clock edge stops the run, in whichever order the
    // simulator wakes the two.
    longint guard_clk_ps       = -1;
    longint guard_reg_clk_ps   = -1;
    longint guard_rst_ps       = -1;
    longint guard_reg_rst_ps   = -1;
    string  guard_clk_edge     = "";
    string  guard_reg_clk_edge = "";
    string  guard_rst_edge     = "";
    string  guard_reg_rst_edge = "";
    bit     guard_time_checked = 1'b0;

    function automatic string edge_name(input logic value);
      return value === 1'b1 ? "rising" : value === 1'b0 ? "falling" : "unknown";
    endfunction

    task automatic reset_edge_race(input longint t, input string reset_edge, input string clock_edge);
      stop($sformatf("%0d ps, reset edge race: %s in the time step of %s", t, reset_edge, clock_edge));
    endtask

    task automatic guard_reset_edge(input string name, input logic value, output longint at, output string edge_text);
      longint t;
      t = bench_time_ps();
      at = t;
      edge_text = $sformatf("%s %s %s edge", copy_name(), name, edge_name(value));
      if (t <= 0)
        return;
      if (t == guard_clk_ps)
        reset_edge_race(t, edge_text, guard_clk_edge);
      if (t == guard_reg_clk_ps)
        reset_edge_race(t, edge_text, guard_reg_clk_edge);
    endtask

    task automatic guard_clock_edge(input string name, input logic value, output longint at, output string edge_text);
      longint t;
      t = bench_time_ps();
      at = t;
      edge_text = $sformatf("a %s %s edge", edge_name(value), name);
      if (t <= 0)
        return;
      if (t == guard_rst_ps)
        reset_edge_race(t, guard_rst_edge, edge_text);
      if (t == guard_reg_rst_ps)
        reset_edge_race(t, guard_reg_rst_edge, edge_text);
    endtask

    always @(clk) begin
      guard_clock_edge("clk", clk, guard_clk_ps, guard_clk_edge);
      if (!guard_time_checked && clk === 1'b1 && guard_clk_ps > 0) begin
        guard_time_checked = 1'b1;
        if (guard_clk_ps != clk_start_ps + clk_low_ps)
          stop($sformatf("reset edge guard: the first rising %s clk edge reads %0d ps, not the %0d ps of its schedule",
                         copy_name(), guard_clk_ps, clk_start_ps + clk_low_ps));
      end
    end

    always @(reg_clk)
      guard_clock_edge("reg_clk", reg_clk, guard_reg_clk_ps, guard_reg_clk_edge);

    always @(rst_n)
      guard_reset_edge("rst_n", rst_n, guard_rst_ps, guard_rst_edge);

    always @(reg_rst_n)
      guard_reset_edge("reg_rst_n", reg_rst_n, guard_reg_rst_ps, guard_reg_rst_edge);

    // =======================================================================
    // Core side: cycle count, out_valid watch, throughput
    // =======================================================================

    // Every core-side action happens on ctick, at the falling clk edge: inputs
    // are driven for the coming rising edge and outputs are stable.
    event        ctick;
    int unsigned deadline = 40000;
    bit          valid_armed = 1'b0;
    longint      valid_cycles = 0;
    longint      first_valid = -1;
    longint      last_valid = -1;

    // core registers reset on the second clk edge with rst_n low
    logic [1:0] core_reset_edges = '0;

    always @(posedge clk)
      core_reset_edges <= rst_n ? 2'b00 : {core_reset_edges[0], 1'b1};

    // A copy may wait for the other copy's use of the chain, so its
    // watchdog allows the other's whole case on top of its own.
    always @(negedge clk) begin
      core_cycle++;
      if (!case_done[c] && core_cycle > deadline + budget[PEER])
        stop($sformatf("watchdog: %0d %s clk cycles passed without the case ending (line %0d)", core_cycle,
                       copy_name(), line_number));
      if (valid_armed && out_valid !== 1'b1)
        fail("out_valid fell while rst_n was high");
      if (!rst_n && out_valid !== 1'b0)
        fail("out_valid high while rst_n is low");
      if (!rst_n && core_reset_edges[1] && {out_a_data, out_a_erase, out_b_data, out_b_erase} !== '0)
        fail($sformatf("output registers not 0 in core reset: a %h erase %b, b %h erase %b", out_a_data, out_a_erase,
                       out_b_data, out_b_erase));
      if (valid_armed && out_valid === 1'b1 && !case_done[c]) begin
        valid_cycles++;
        if (first_valid < 0)
          first_valid = core_cycle;
        last_valid = core_cycle;
      end
      -> ctick;
    end

    // The outputs change only at a rising edge of this copy's own clk, and
    // out_valid also at the assertion of its rst_n. With equal periods a copy
    // on the other copy's clock would give the same cycles, and this shows it.
    function automatic bit own_rise_now();
      longint t;
      t = bench_time_ps() - clk_start_ps - clk_low_ps;
      return clk_cycle_ps > 0 && t >= 0 && t % clk_cycle_ps == 0;
    endfunction

    always @(out_a_data, out_a_erase, out_b_data, out_b_erase)
      if (clocks_started && !own_rise_now())
        fail($sformatf("outputs changed at %0d ps, off a rising edge of this copy's clk", bench_time_ps()));

    always @(out_valid)
      if (clocks_started && !own_rise_now() && !(out_valid === 1'b0 && bench_time_ps() == guard_rst_ps))
        fail($sformatf("out_valid changed to %b at %0d ps, off a rising edge of this copy's clk and off an assertion of its rst_n",
                       out_valid, bench_time_ps()));

    // =======================================================================
    // Register side of this copy
    // =======================================================================

    logic [31:0] id_value = '0;
    bit          id_known = 1'b0;

    // Responses or forwarded requests that no procedure expected
    task automatic check_quiet(input string where);
      while (acks.size() != 0)
        fail({where, ": unexpected response, ", ack_text(acks.pop_front())});
      while (forwards.size() != 0)
        fail({where, ": unexpected request on rs_, ", forward_text(forwards.pop_front())});
    endtask

    // One request from the next register cycle, and its response
    task automatic access(input logic write, input logic [9:0] addr, input logic [31:0] wdata,
                          output bit got, output logic err, output logic [31:0] rdata,
                          input int timeout = ACCESS_TIMEOUT, input int hop = HOP);
      int unsigned start;
      ack_t a;
      chain_take(c);
      @(rtick);
      start = reg_cycle + 1;
      plan_request(start, write, hop[1:0], addr, wdata);
      wait_reg_cycle(start);
      wait_ack(start, timeout, got, a);
      err = a.err;
      rdata = a.rdata;
      chain_give(c);
    endtask

    task automatic expect_access(input logic write, input logic [9:0] addr, input logic [31:0] wdata,
                                 input logic [31:0] rdata_expected, input logic err_expected, input string what,
                                 input int hop = HOP);
      bit got;
      logic err;
      logic [31:0] rdata;
      chain_take(c);
      access(write, addr, wdata, got, err, rdata, ACCESS_TIMEOUT, hop);
      if (!got)
        fail($sformatf("%s hop %0d %s %h: no response within %0d reg_clk cycles", what, hop, kind(write), addr,
                       ACCESS_TIMEOUT));
      else if (err !== err_expected || rdata !== rdata_expected)
        fail($sformatf("%s hop %0d %s %h: expected err %b rdata %h, got err %b rdata %h", what, hop, kind(write),
                       addr, err_expected, rdata_expected, err, rdata));
      check_quiet(what);
      chain_give(c);
    endtask

    // A request whose answer must not come, because a chain stage on its way
    // is in reset
    task automatic expect_lost(input logic write, input logic [9:0] addr, input logic [31:0] wdata, input int hop,
                               input string what);
      bit got;
      logic err;
      logic [31:0] rdata;
      chain_take(c);
      access(write, addr, wdata, got, err, rdata, ACCESS_TIMEOUT, hop);
      if (got)
        fail($sformatf("%s: hop %0d %s of %h answered with err %b rdata %h, expected no answer", what, hop, kind(write),
                       addr, err, rdata));
      check_quiet(what);
      chain_give(c);
    endtask

    // Polls STATUS until the port serves it; refusals are expected until then.
    task automatic poll_status(input string what, output bit served, output logic [31:0] status);
      bit got;
      logic err;
      logic [31:0] rdata;
      served = 1'b0;
      status = '0;
      chain_take(c);
      for (int attempt = 0; attempt < 200; attempt++) begin
        access(1'b0, ADDR_STATUS, 32'd0, got, err, rdata);
        if (!got) begin
          fail({what, ": STATUS poll not answered"});
          break;
        end
        if (err === 1'b0) begin
          if (rdata[0] !== 1'b1)
            fail($sformatf("%s: STATUS served with core ready 0 (%h)", what, rdata));
          served = 1'b1;
          status = rdata;
          check_quiet(what);
          break;
        end
        if (rdata !== '0)
          fail($sformatf("%s: refused STATUS poll with rdata %h", what, rdata));
      end
      if (!served && errors == 0)
        fail({what, ": port still refusing after 200 STATUS polls"});
      chain_give(c);
    endtask

    task automatic wait_port_ready(input string what);
      bit served;
      logic [31:0] status;
      poll_status(what, served, status);
    endtask

    // =======================================================================
    // Core reset
    // =======================================================================

    logic [31:0] lfsr_core = 32'h6A09_E667 ^ (c * 32'h0F0F_1234);
    bit          noise_drive = 1'b0;
    bit          schedule_drive = 1'b0;
    int unsigned schedule_origin = 0;
    logic [31:0] schedule_hold [2];
    logic [31:0] schedule_a [4];
    logic [31:0] schedule_b [4];
    int unsigned ready_reg_cycle = 0;
    int unsigned rise_min = 1000;
    int unsigned rise_max = 0;

    // Samples of the noise are cut to -64 to 63, so that a moving sum of 16
    // stays within the reset TA_ON and no flag sets STATUS bits 5 and 6, which
    // the cases cannot foresee.
    function automatic logic [31:0] quiet_noise(input logic [31:0] word);
      logic [31:0] samples;
      for (int i = 0; i < 4; i++)
        samples[8*i +: 8] = {word[8*i + 7], word[8*i + 7], word[8*i +: 6]};
      return samples;
    endfunction

    // Pseudo-random traffic on the west and east pins while noise_drive is set
    always @(ctick) begin
      if (noise_drive) begin
        lfsr_core = next_lfsr(lfsr_core);
        adc_a_data = quiet_noise(lfsr_core);
        lfsr_core = next_lfsr(lfsr_core);
        adc_b_data = quiet_noise(lfsr_core);
        dec_a_bits = lfsr_core[3:0];
        dec_b_bits = lfsr_core[7:4];
        dec_valid = lfsr_core[8] | lfsr_core[9];
      end
      if (schedule_drive)
        drive_schedule();
    end

    // Hold words until the cycle before schedule_origin, the period from then on
    function automatic void drive_schedule();
      int unsigned position;
      if (core_cycle < schedule_origin) begin
        adc_a_data = schedule_hold[0];
        adc_b_data = schedule_hold[1];
      end else begin
        position = (core_cycle - schedule_origin) % 4;
        adc_a_data = schedule_a[position];
        adc_b_data = schedule_b[position];
      end
      dec_a_bits = '0;
      dec_b_bits = '0;
      dec_valid = 1'b0;
    endfunction

    task automatic drive_idle();
      adc_a_data = '0;
      adc_b_data = '0;
      dec_a_bits = '0;
      dec_b_bits = '0;
      dec_valid = 1'b0;
    endtask

    // Called on a ctick. Asserts rst_n for length cycles, then waits for
    // out_valid and checks its rise. With quiet set the pins go idle at the
    // assertion, and the outputs must then stay 0 until out_valid rises, which
    // holds while the table holds only zeros.
    task automatic core_reset_pulse(input bit traffic, input string what, input bit quiet = 1'b0,
                                    input int length = CORE_RESET_CYCLES);
      int unsigned released;
      int unsigned rise;
      int unsigned leaks;
      if (traffic)
        noise_drive = 1'b1;
      if (quiet)
        drive_idle();
      step_clear_of_clock_edges();
      rst_n = 1'b0;
      valid_armed = 1'b0;
      #(ASSERT_SETTLE_NS);
      if (out_valid !== 1'b0)
        fail({what, ": out_valid not low at the assertion of rst_n"});
      repeat (length) @(ctick);
      step_clear_of_clock_edges();
      rst_n = 1'b1;
      released = core_cycle;
      leaks = 0;
      while (out_valid !== 1'b1 && core_cycle < released + VALID_RISE + 40) begin
        if (quiet && {out_a_data, out_a_erase, out_b_data, out_b_erase} !== '0) begin
          leaks++;
          if (leaks == 1)
            fail($sformatf("%s: outputs not 0 %0d cycles after rst_n rose: a %h erase %b, b %h erase %b", what,
                           core_cycle - released, out_a_data, out_a_erase, out_b_data, out_b_erase));
        end
        @(ctick);
      end
      rise = core_cycle - released;
      noise_drive = 1'b0;
      if (!schedule_drive)
        drive_idle();
      if (out_valid !== 1'b1) begin
        fail($sformatf("%s: out_valid still low %0d cycles after rst_n rose", what, rise));
        return;
      end
      if (rise != VALID_RISE)
        fail($sformatf("%s: out_valid rose %0d cycles after rst_n rose, expected %0d", what, rise, VALID_RISE));
      ready_reg_cycle = reg_cycle;
      valid_armed = 1'b1;
      rise_min = rise < rise_min ? rise : rise_min;
      rise_max = rise > rise_max ? rise : rise_max;
    endtask

    // Chain traffic while this copy's core is not ready: refusal, forwarding,
    // passing, and the other copy served through or past this one
    task automatic chain_during_reset(input string what);
      bit got;
      logic err;
      logic [31:0] rdata;
      int unsigned request_at;
      int unsigned response_at;
      chain_take(c);
      repeat (3) @(rtick);
      access(1'b0, ADDR_ID, 32'd0, got, err, rdata);
      if (!got || err !== 1'b1 || rdata !== '0)
        fail($sformatf("%s: read during core reset: expected rs_err with rdata 0, got response %b err %b rdata %h",
                       what, got, err, rdata));
      @(rtick);
      request_at = reg_cycle + 1;
      response_at = reg_cycle + 2;
      plan_request(request_at, 1'b1, 2'd3, 10'h2A5, 32'hC0FF_EE01);
      plan_response(response_at, 1'b1, 32'h5EED_0042);
      wait_reg_cycle(response_at + 3);
      if (forwards.size() != 1 || forwards[0].cycle != request_at + 2 || forwards[0].hop !== 2'd1 ||
          forwards[0].write !== 1'b1 || forwards[0].addr !== 10'h2A5 || forwards[0].wdata !== 32'hC0FF_EE01)
        fail($sformatf("%s: hop-3 request not through both copies unchanged two cycles later during core reset", what));
      else
        void'(forwards.pop_front());
      if (acks.size() != 1 || acks[0].cycle != response_at + 2 || acks[0].err !== 1'b1 || acks[0].rdata !== 32'h5EED_0042)
        fail($sformatf("%s: passing response not through both copies two cycles later during core reset", what));
      else
        void'(acks.pop_front());
      check_quiet(what);
      if (id_known)
        expect_access(1'b0, ADDR_ID, 32'd0, id_value, 1'b0, {what, ", ID of the other copy"}, PEER);
      chain_give(c);
    endtask

    // Mode 1 keeps traffic on both edges through the reset and the clear. Mode 2
    // holds the pins idle and returns in the cycle in which out_valid is first
    // high, which the case aligns with the model's sixth step after the clear.
    // Mode 3 follows traffic at once, idles the pins from the assertion and
    // checks that no sample from before the reset reaches the outputs.
    // Mode 2 must return in its cycle, so only mode 1, which uses the chain,
    // waits for it.
    task automatic run_core_reset(input int mode);
      if (mode == 1)
        chain_take(c);
      @(ctick);
      if (mode == 1) begin
        fork
          core_reset_pulse(1'b1, "core reset in traffic");
          chain_during_reset("core reset in traffic");
        join
        check_quiet("core reset");
        chain_give(c);
      end else if (mode == 3) begin
        core_reset_pulse(1'b0, "core reset out of traffic, pins idle", 1'b1);
      end else begin
        core_reset_pulse(1'b0, "core reset");
      end
    endtask

    // The hold words stand on the pins for hold_cycles cycles, in the cycle of
    // the assertion, through the reset and on the three edges after release that
    // the core does not take. The first word of the period is taken on edge 4
    // after the release, and the period runs until STATUS has been served.
    task automatic reset_with_schedule(input int hold_cycles, input logic [31:0] hold_a, input logic [31:0] hold_b,
                                       input logic [31:0] period_a [4], input logic [31:0] period_b [4],
                                       input logic [31:0] status_expected, input int limit);
      bit served;
      logic [31:0] status;
      string what;
      what = "core reset between scheduled samples";
      chain_take(c);
      @(ctick);
      schedule_hold = '{hold_a, hold_b};
      schedule_a = period_a;
      schedule_b = period_b;
      schedule_origin = core_cycle + hold_cycles + CORE_RESET_CYCLES + 3;
      schedule_drive = 1'b1;
      drive_schedule();
      repeat (hold_cycles) @(ctick);
      core_reset_pulse(1'b0, what);
      poll_status(what, served, status);
      if (served && core_cycle > schedule_origin + limit)
        fail($sformatf("%s: STATUS served %0d cycles into the period, after the %0d that the case covers", what,
                       core_cycle - schedule_origin, limit));
      else if (served && status !== status_expected)
        fail($sformatf("%s: STATUS expected %h got %h", what, status_expected, status));
      @(ctick);
      schedule_drive = 1'b0;
      drive_idle();
      check_quiet(what);
      chain_give(c);
    endtask

    int sweep_refused = 0;
    int sweep_served = 0;
    int long_refused = 0;
    int long_served = 0;

    // Core reset a number of clk cycles after the request reaches this copy;
    // the request is answered with rs_err or normally, and no write survives
    // the reset. A reset longer than the usual one outlasts the master's
    // time-out, and the answer must still come within it.
    task automatic reset_during_access(input int delay, input logic write, input logic [9:0] addr,
                                       input logic [31:0] wdata, input logic [31:0] value_before,
                                       input logic [31:0] value_after, input int length = CORE_RESET_CYCLES);
      int unsigned start;
      bit got;
      ack_t a;
      string what;
      what = $sformatf("core reset %0d clk cycles after a %s of %h", delay, kind(write), addr);
      if (length != CORE_RESET_CYCLES)
        what = $sformatf("%s, held %0d clk cycles", what, length);
      chain_take(c);
      @(rtick);
      start = reg_cycle + 1;
      plan_request(start, write, HOP, addr, wdata);
      fork
        begin
          wait_reg_cycle(start + REQ_LAG);
          repeat (delay) @(ctick);
          @(ctick);
          core_reset_pulse(1'b0, what, 1'b0, length);
        end
        begin
          wait_reg_cycle(start);
          wait_ack(start, ACCESS_TIMEOUT, got, a);
        end
      join
      if (!got)
        fail($sformatf("%s: request not answered within %0d reg_clk cycles", what, ACCESS_TIMEOUT));
      else if (a.err === 1'b1 && a.rdata !== '0)
        fail($sformatf("%s: refused with rdata %h", what, a.rdata));
      else if (a.err === 1'b0 && a.rdata !== (write ? 32'd0 : value_before))
        fail($sformatf("%s: served with rdata %h, expected %h", what, a.rdata, write ? 32'd0 : value_before));
      else if (length != CORE_RESET_CYCLES) begin
        if (a.err === 1'b1)
          long_refused++;
        else
          long_served++;
      end else if (a.err === 1'b1)
        sweep_refused++;
      else
        sweep_served++;
      check_quiet(what);
      wait_port_ready(what);
      expect_access(1'b0, addr, 32'd0, value_after, 1'b0, {what, ", read back"});
      chain_give(c);
    endtask

    // Back-to-back writes of base+k across a core reset; the first one served
    // must stand, and it must come soon after out_valid rises.
    task automatic access_after_ready(input int offset, input logic [9:0] addr, input logic [31:0] base);
      bit got;
      bit served;
      logic err;
      logic [31:0] rdata;
      logic [31:0] value;
      int unsigned served_at;
      int polls;
      string what;
      what = $sformatf("polling writes from %0d reg_clk cycles after core reset", offset);
      served = 1'b0;
      value = '0;
      served_at = 0;
      polls = 0;
      chain_take(c);
      @(ctick);
      fork
        core_reset_pulse(1'b0, what);
        begin
          repeat (offset) @(rtick);
          while (!served && polls < 400) begin
            access(1'b1, addr, base + polls, got, err, rdata);
            if (!got) begin
              fail($sformatf("%s: write %0d not answered", what, polls));
              break;
            end
            if (err === 1'b0) begin
              served = 1'b1;
              value = base + polls;
              served_at = reg_cycle;
            end else begin
              if (rdata !== '0)
                fail($sformatf("%s: refusal with rdata %h", what, rdata));
              polls++;
            end
          end
        end
      join
      check_quiet(what);
      if (!served)
        fail({what, ": no write served"});
      else begin
        if (served_at > ready_reg_cycle + READY_SERVE_LIMIT + CHAIN_LAG)
          fail($sformatf("%s: first write answered on reg cycle %0d, %0d cycles after out_valid rose", what, served_at,
                         served_at - ready_reg_cycle));
        expect_access(1'b0, addr, 32'd0, value, 1'b0, {what, ", read back"});
        $display("NOTE %s %s: write %0d served, answered %0d reg_clk cycles after out_valid rose", copy_name(), what,
                 polls, int'(served_at) - int'(ready_reg_cycle));
      end
      chain_give(c);
    endtask

    // A stream of passing responses keeps a refusal waiting in the response
    // slot, so the own request taken before it can neither finish nor drop its
    // level. A core reset then meets a request level that stays high through
    // the whole clear. The core must answer that level with rs_err once it is
    // ready and must not perform the access again.
    task automatic held_across_reset(input int stream, input logic [9:0] addr, input logic [31:0] wdata,
                                     input logic [31:0] value_after);
      int unsigned base;
      int unsigned own_at [2];
      int own_count;
      bit [127:0] passed;
      ack_t a;
      string what;
      what = $sformatf("request held over a core reset by %0d passing responses", stream);
      chain_take(c);
      @(rtick);
      base = reg_cycle + 1;
      plan_request(base, 1'b1, HOP, addr, wdata);
      plan_request(base + 1, 1'b1, HOP, addr, ~wdata);
      for (int i = 0; i < stream; i++)
        plan_response(base + 1 + i, i[0], 32'hC0DE_0051 | (i << 8));
      wait_reg_cycle(base + 12);
      @(ctick);
      core_reset_pulse(1'b0, what);
      if (reg_cycle + 8 > base + 1 + stream)
        fail($sformatf("%s: the stream ended before the core was ready again", what));
      wait_reg_cycle(base + 1 + stream + ACCESS_TIMEOUT);

      passed = '0;
      own_count = 0;
      while (acks.size() != 0) begin
        int index;
        a = acks.pop_front();
        index = int'(a.cycle) - int'(base) - 2 - CHAIN_LAG;
        if (index >= 0 && index < stream && a.rdata === (32'hC0DE_0051 | (index << 8))) begin
          if (a.err !== index[0])
            fail({what, ": passing response changed, ", ack_text(a)});
          passed[index] = 1'b1;
        end else if (a.err === 1'b1 && a.rdata === '0 && own_count < 2) begin
          own_at[own_count] = a.cycle;
          own_count++;
        end else
          fail({what, ": unexpected response, ", ack_text(a)});
      end
      for (int i = 0; i < stream; i++)
        if (!passed[i])
          fail($sformatf("%s: passing response %0d not on rs_ack on reg cycle %0d", what, i, base + 2 + CHAIN_LAG + i));
      if (own_count != 2)
        fail($sformatf("%s: %0d own responses with rs_err, expected the refusal and the held request", what,
                       own_count));
      else if (own_at[0] != base + stream + 2 + CHAIN_LAG || own_at[1] != base + stream + 3 + CHAIN_LAG)
        fail($sformatf("%s: own responses on reg cycles %0d and %0d, expected %0d and %0d", what, own_at[0],
                       own_at[1], base + stream + 2 + CHAIN_LAG, base + stream + 3 + CHAIN_LAG));
      check_quiet(what);
      wait_port_ready(what);
      expect_access(1'b0, addr, 32'd0, value_after, 1'b0, {what, ", read back"});
      chain_give(c);
    endtask

    // =======================================================================
    // Register-port reset in traffic
    // =======================================================================

    int lost_after_release = 0;
    int port_sweep_answered = 0;
    int port_sweep_cut = 0;
    bit watch_south_silent = 1'b0;
    int unsigned watch_south_from = 0;

    // The north copy's rs_ pins are 0 from the first rising reg_clk edge with
    // its reg_rst_n low, and the south copy, which has nothing of its own to
    // send, passes them on from the second: from the sample after that edge
    // on, the pair's rs_ pins are 0 while the north copy's reset lasts.
    always @(rtick)
      if (c == 0 && watch_south_silent && reg_cycle >= watch_south_from &&
          {rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata} !== '0)
        fail($sformatf("south rs_ pins not 0 while north reg_rst_n is low: req %b ack %b err %b rdata %h", rs_req,
                       rs_ack, rs_err, rs_rdata));

    // Master cycle of a request that this copy takes on the edge-th rising
    // reg_clk edge after a release made just after rtick release_cycle
    function automatic int unsigned edge_cycle(input int unsigned release_cycle, input int edge_number);
      return release_cycle + edge_number - 1 - REQ_LAG;
    endfunction

    task automatic port_reset(input int delay, input int edge_number, input logic [9:0] addr,
                              input logic [31:0] old_value, input logic [31:0] new_value);
      int unsigned start;
      int unsigned released;
      int unsigned asked;
      bit got;
      bit answered;
      ack_t a;
      logic [79:0] pins_before;
      string what;
      answered = 1'b0;
      what = $sformatf("reg_rst_n %0d clk cycles after a write, request on edge %0d after release", delay, edge_number);
      chain_take(c);

      // write in flight, then the reset at a clk edge
      @(rtick);
      start = reg_cycle + 1;
      plan_request(start, 1'b1, HOP, addr, new_value);
      wait_reg_cycle(start + REQ_LAG);
      repeat (delay + 1) @(ctick);
      step_clear_of_clock_edges();
      pins_before = {rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata};
      reg_rst_n = 1'b0;
      #(ASSERT_SETTLE_NS);
      if (c == 1 && {rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata} !== pins_before)
        fail({what, ": rs_ pins changed at the assertion of reg_rst_n"});

      // an answer on this copy's rs_ pins before the first reset edge is the
      // normal one, and reaches the south rs_ pins RSP_LAG cycles later
      @(posedge reg_clk);
      @(rtick);
      while (acks.size() != 0) begin
        a = acks.pop_front();
        if (a.cycle >= reg_cycle + RSP_LAG)
          fail({what, ": answered after the first rising reg_clk edge with reg_rst_n low, ", ack_text(a)});
        else if (a.err !== 1'b0 || a.rdata !== '0)
          fail({what, ": write answered before the reset with ", ack_text(a)});
        else
          answered = 1'b1;
      end
      if (c == 0) begin
        watch_south_from = reg_cycle + 1;
        watch_south_silent = 1'b1;
      end
      if (answered)
        port_sweep_answered++;
      else
        port_sweep_cut++;
      check_quiet(what);

      // traffic that arrives during the reset is lost
      plan_request(reg_cycle + 1, 1'b1, HOP + 1, 10'h155, 32'hA5A5_0001);
      plan_request(reg_cycle + 2, 1'b0, HOP, 10'h000, 32'd0);
      plan_response(reg_cycle + 3, 1'b0, 32'h0BAD_F00D);
      repeat (PORT_RESET_CYCLES - 3) @(rtick);
      asked = edge_cycle(reg_cycle + 2, edge_number);
      plan_request(asked, 1'b0, HOP, addr, 32'd0);
      @(rtick);
      @(rtick);
      step_clear_of_clock_edges();
      watch_south_silent = 1'b0;
      reg_rst_n = 1'b1;
      released = reg_cycle;
      wait_reg_cycle(asked);
      check_quiet({what, ", before the first request after release"});

      // the first request after release
      wait_ack(asked, LOST_TIMEOUT, got, a);
      if (got && edge_number <= PORT_SYNC_EDGES)
        fail($sformatf("%s: request on reg_clk edge %0d after release taken, expected lost", what, edge_number));
      if (!got) begin
        lost_after_release++;
        if (edge_number > PORT_SYNC_EDGES)
          fail({what, ": request after release not answered"});
        access(1'b0, addr, 32'd0, got, a.err, a.rdata);
        if (!got)
          fail({what, ": second request after release not answered"});
      end
      if (got) begin
        if (a.err !== 1'b0)
          fail({what, ": read after release refused"});
        else if (answered && a.rdata !== new_value)
          fail($sformatf("%s: write answered before the reset but %h reads %h", what, addr, a.rdata));
        else if (a.rdata !== old_value && a.rdata !== new_value)
          fail($sformatf("%s: read after release gave %h, expected %h or %h", what, a.rdata, old_value, new_value));
      end
      check_quiet(what);

      // restore
      expect_access(1'b1, addr, old_value, 32'd0, 1'b0, {what, ", restore"});
      expect_access(1'b0, addr, 32'd0, old_value, 1'b0, {what, ", read back"});
      chain_give(c);
    endtask

    // -----------------------------------------------------------------------
    // Register resets of the pair
    // -----------------------------------------------------------------------

    // North reg_rst_n: a request already past north is answered by south, then
    // every request through north is lost, and after the release a request
    // on edge edge_number reaches the copy at hop.
    task automatic north_port_reset(input int edge_number, input int hop);
      int unsigned at;
      int unsigned asked;
      bit got;
      ack_t a;
      string what;
      what = $sformatf("north reg_rst_n, hop %0d request on edge %0d after release", hop, edge_number);
      chain_take(c);
      @(rtick);
      at = reg_cycle + 1;
      plan_request(at, 1'b0, 2'd1, ADDR_ID, 32'd0);
      wait_reg_cycle(at + 2);
      step_clear_of_clock_edges();
      reg_rst_n = 1'b0;
      wait_ack(at, ACCESS_TIMEOUT, got, a);
      if (!got)
        fail({what, ": south's answer to a request that had passed north before the reset was lost"});
      else if (a.err !== 1'b0 || a.rdata !== id_value)
        fail({what, ": south's answer changed, ", ack_text(a)});
      check_quiet(what);

      expect_lost(1'b0, ADDR_ID, 32'd0, 1, {what, ", read of south through north in reset"});
      expect_lost(1'b0, ADDR_ID, 32'd0, 0, {what, ", read of north in reset"});

      asked = edge_cycle(reg_cycle + 1, edge_number);
      plan_request(asked, 1'b0, hop[1:0], ADDR_ID, 32'd0);
      @(rtick);
      step_clear_of_clock_edges();
      reg_rst_n = 1'b1;
      wait_ack(asked, LOST_TIMEOUT, got, a);
      if (edge_number <= PORT_SYNC_EDGES) begin
        if (got)
          fail($sformatf("%s: taken, expected lost: %s", what, ack_text(a)));
        else
          lost_after_release++;
        expect_access(1'b0, ADDR_ID, 32'd0, id_value, 1'b0, {what, ", next request"}, hop);
      end else if (!got)
        fail({what, ": not answered"});
      else if (a.err !== 1'b0 || a.rdata !== id_value)
        fail({what, ": answered with ", ack_text(a)});
      check_quiet(what);
      chain_give(c);
    endtask

    // South reg_rst_n: a read of the north copy's STATUS and a write of one of
    // its registers are taken and performed by north, and their answers are
    // lost in south's chain stage. A request for south on the fourth edge after
    // the release is served.
    task automatic south_port_reset(input logic [9:0] write_addr, input logic [31:0] write_data,
                                    input logic [9:0] own_addr, input logic [31:0] own_value);
      int unsigned asked;
      bit got;
      ack_t a;
      string what;
      what = "south reg_rst_n";
      chain_take(c);
      @(rtick);
      step_clear_of_clock_edges();
      reg_rst_n = 1'b0;
      repeat (2) @(rtick);
      expect_lost(1'b0, ADDR_STATUS, 32'd0, 0, {what, ", STATUS read of north"});
      expect_lost(1'b1, write_addr, write_data, 0, {what, ", write of north"});
      expect_lost(1'b0, own_addr, 32'd0, 1, {what, ", read of south"});

      asked = edge_cycle(reg_cycle + 1, PORT_SYNC_EDGES + 1);
      plan_request(asked, 1'b0, 2'd1, own_addr, 32'd0);
      @(rtick);
      step_clear_of_clock_edges();
      reg_rst_n = 1'b1;
      wait_ack(asked, ACCESS_TIMEOUT, got, a);
      if (!got)
        fail({what, ": request for south on the first edge out of reset not answered"});
      else if (a.err !== 1'b0 || a.rdata !== own_value)
        fail($sformatf("%s: first request out of reset: expected rdata %h, got %s", what, own_value, ack_text(a)));
      check_quiet(what);
      chain_give(c);
    endtask

    // =======================================================================
    // Resets swept across one handshake
    // =======================================================================

    // The assertion moves in steps of SWEEP_STEP_PS relative to the rising
    // reg_clk edge on which this copy takes the request, up to a little after
    // the answer. The step shares no factor with either clock period, so the
    // trials meet new phases of both clocks.
    localparam longint SWEEP_STEP_PS      = 97;
    localparam longint CORE_SWEEP_FROM_PS = -2000;
    localparam longint PORT_SWEEP_FROM_PS = -4500;
    localparam longint SWEEP_TO_PS        = 22000;
    localparam int     TRIAL_CYCLES       = 1000;
    localparam logic [9:0] CORE_SWEEP_ADDR = 10'h202;
    localparam logic [9:0] PORT_SWEEP_ADDR = 10'h102;

    // Writable registers outside the table window, with their fields
    localparam int WRITABLE = 15;
    localparam logic [9:0]  WRITABLE_ADDR [WRITABLE] = '{
      10'h002, 10'h100, 10'h101, 10'h102, 10'h103, 10'h104, 10'h105, 10'h108,
      10'h200, 10'h201, 10'h202, 10'h203, 10'h204, 10'h205, 10'h208};
    localparam logic [31:0] WRITABLE_MASK [WRITABLE] = '{
      32'h0000_003F, 32'h0000_001F, 32'h000F_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0FFF_0FFF, 32'h0000_0FFF,
      32'h0000_00FF, 32'h0000_001F, 32'h000F_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0FFF_0FFF, 32'h0000_0FFF,
      32'h0000_00FF};

    int read_sweep_served = 0;
    int read_sweep_refused = 0;
    int write_sweep_answered = 0;
    int write_sweep_performed = 0;
    int write_sweep_dropped = 0;

    // Rising reg_clk edge on which this copy takes a request planned for the
    // next rtick
    function automatic longint next_take_ps();
      return rtick_ps() + reg_period_ps() + reg_period_ps() / 2 + REQ_LAG * reg_period_ps();
    endfunction

    // A read of a register that holds a value other than its reset value, with
    // rst_n asserted at an offset from the edge that takes it. The answer is
    // the value read before the reset or rs_err.
    task automatic core_reset_across_read(input longint offset, input logic [31:0] value);
      int unsigned start;
      int unsigned released;
      longint      assert_at;
      longint      release_at;
      bit          got;
      ack_t        a;
      string       what;
      what = $sformatf("rst_n %0d ps from the edge that takes a read of %h", offset, CORE_SWEEP_ADDR);
      chain_take(c);
      expect_access(1'b1, CORE_SWEEP_ADDR, value, 32'd0, 1'b0, {what, ", write before the read"});
      @(rtick);
      start = reg_cycle + 1;
      assert_at = off_edges(next_take_ps() + offset);
      release_at = off_edges(assert_at + CORE_RESET_CYCLES * period_ps);
      plan_request(start, 1'b0, HOP, CORE_SWEEP_ADDR, 32'd0);
      fork
        begin
          #(real'(assert_at - rtick_ps()) / 1000.0);
          rst_n = 1'b0;
          valid_armed = 1'b0;
          #(real'(release_at - assert_at) / 1000.0);
          rst_n = 1'b1;
        end
        begin
          wait_reg_cycle(start);
          wait_ack(start, ACCESS_TIMEOUT, got, a);
        end
      join
      if (!got)
        fail({what, ": not answered"});
      else if (a.err === 1'b1 && a.rdata === '0)
        read_sweep_refused++;
      else if (a.err === 1'b0 && a.rdata === value)
        read_sweep_served++;
      else
        fail($sformatf("%s: answered with err %b rdata %h, expected rs_err or the value %h read before the reset", what,
                       a.err, a.rdata, value));
      check_quiet(what);

      released = core_cycle;
      while (out_valid !== 1'b1 && core_cycle < released + VALID_RISE + 40)
        @(ctick);
      if (out_valid !== 1'b1)
        fail({what, ": out_valid still low after the reset"});
      valid_armed = 1'b1;
      wait_port_ready(what);
      chain_give(c);
    endtask

    // A write with reg_rst_n asserted at an offset from the edge that takes
    // it, then reads on the third and fourth reg_clk edges after the release.
    // The third is lost, the fourth finds the write performed once or not at
    // all, and performed if it was answered. A write taken on the second edge
    // after the assertion or later is lost.
    task automatic port_reset_across_write(input longint offset, input logic [31:0] value, inout logic [31:0] current);
      int unsigned start;
      int unsigned third;
      longint      take_at;
      longint      assert_at;
      longint      release_at;
      longint      third_at;
      bit          answered;
      bit          late;
      bit          got;
      ack_t        a;
      string       what;
      what = $sformatf("reg_rst_n %0d ps from the edge that takes a write of %h", offset, PORT_SWEEP_ADDR);
      chain_take(c);
      @(rtick);
      start = reg_cycle + 1;
      take_at = next_take_ps();
      assert_at = off_edges(take_at + offset);
      release_at = off_edges(assert_at + PORT_RESET_CYCLES * reg_period_ps());
      late = take_at > assert_at + reg_period_ps() - edge_phase(assert_at, reg_rise_ps(), reg_period_ps());
      plan_request(start, 1'b1, HOP, PORT_SWEEP_ADDR, value);
      fork
        begin
          #(real'(assert_at - rtick_ps()) / 1000.0);
          reg_rst_n = 1'b0;
          #(real'(release_at - assert_at) / 1000.0);
          reg_rst_n = 1'b1;
        end
      join_none
      while (rtick_ps() + REQ_LAG * reg_period_ps() < release_at)
        @(rtick);

      // the rs_ pins are 0 from the first rising reg_clk edge after the
      // assertion on, so an answer was taken at that edge or before it
      answered = 1'b0;
      if (acks.size() != 0) begin
        a = acks.pop_front();
        answered = 1'b1;
        if (a.err !== 1'b0 || a.rdata !== '0)
          fail({what, ": answered before the reset with ", ack_text(a)});
      end
      check_quiet(what);

      third_at = release_at + 3 * reg_period_ps() - edge_phase(release_at, reg_rise_ps(), reg_period_ps());
      third = reg_cycle + int'((third_at - reg_period_ps() / 2 - rtick_ps()) / reg_period_ps()) - REQ_LAG;
      plan_request(third, 1'b0, HOP, PORT_SWEEP_ADDR, 32'd0);
      plan_request(third + 1, 1'b0, HOP, PORT_SWEEP_ADDR, 32'd0);
      wait_reg_cycle(third + 1);
      wait_ack(third + 1, ACCESS_TIMEOUT, got, a);
      repeat (4) @(rtick);
      if (!got)
        fail({what, ": neither read after the release answered"});
      else begin
        if (a.err !== 1'b0)
          fail({what, ": the read on the third reg_clk edge after the release was taken, ", ack_text(a)});
        else if (a.rdata !== current && a.rdata !== value)
          fail($sformatf("%s: %h holds %h, expected %h or %h", what, PORT_SWEEP_ADDR, a.rdata, current, value));
        else if (answered && a.rdata !== value)
          fail($sformatf("%s: answered but not performed, %h holds %h", what, PORT_SWEEP_ADDR, a.rdata));
        else if (late && a.rdata === value)
          fail({what, ": taken on the second reg_clk edge after the assertion or later and performed"});
        else if (answered)
          write_sweep_answered++;
        else if (a.rdata === value)
          write_sweep_performed++;
        else
          write_sweep_dropped++;
        current = a.rdata;
      end
      check_quiet(what);
      chain_give(c);
    endtask

    task automatic core_reset_sweep();
      int trials;
      trials = 0;
      for (longint offset = CORE_SWEEP_FROM_PS; offset <= SWEEP_TO_PS; offset += SWEEP_STEP_PS)
        trials++;
      deadline = core_cycle + trials * TRIAL_CYCLES;
      for (longint offset = CORE_SWEEP_FROM_PS; offset <= SWEEP_TO_PS; offset += SWEEP_STEP_PS)
        core_reset_across_read(offset, 32'h6B00_0000 ^ (32'(offset) * 32'h0001_0003));
    endtask

    // Every other writable register holds a value of its own throughout, so a
    // write at a wrong address shows at the end.
    task automatic port_reset_sweep();
      logic [31:0] current;
      logic [31:0] marks [WRITABLE];
      int          trials;
      trials = 0;
      for (longint offset = PORT_SWEEP_FROM_PS; offset <= SWEEP_TO_PS; offset += SWEEP_STEP_PS)
        trials++;
      deadline = core_cycle + trials * TRIAL_CYCLES;
      for (int i = 0; i < WRITABLE; i++) begin
        marks[i] = WRITABLE_ADDR[i] == 10'h002 ? 32'd33 : (32'h2545_F491 * (i + 1)) & WRITABLE_MASK[i] & ~32'h800;
        expect_access(1'b1, WRITABLE_ADDR[i], marks[i], 32'd0, 1'b0, "port reset sweep, marks");
      end
      current = marks[3];
      for (longint offset = PORT_SWEEP_FROM_PS; offset <= SWEEP_TO_PS; offset += SWEEP_STEP_PS)
        port_reset_across_write(offset, 32'h3C00_0000 ^ (32'(offset) * 32'h0003_0001), current);
      marks[3] = current;
      for (int i = 0; i < WRITABLE; i++)
        expect_access(1'b0, WRITABLE_ADDR[i], 32'd0, marks[i], 1'b0, "port reset sweep, registers after it");
    endtask

    // =======================================================================
    // STATUS bits 5 and 6
    // =======================================================================

    // A group taken at clk edge n sets its reader's bit at edge n+4 if any of
    // its flags is 1, and its flags are on out_*_erase in cycle n+12. A read of
    // STATUS is performed at one clk edge after the request is on rn_req and
    // before the answer is on rs_ack, and returns a set made at an earlier edge
    // only. The trials drive groups of which the first alone is flagged.
    localparam int          RECORD_SET_EDGE = 4;
    localparam int          ERASE_CYCLE     = 12;
    localparam logic [31:0] RECORD_BITS     = 32'h0000_0060;
    localparam int          RECORD_LEAD     = 8;
    localparam int          PHASE_SEARCH    = 5000;
    localparam longint      CUT_STEP_PS     = 293;

    logic [31:0] event_a [$];
    logic [31:0] event_b [$];

    // Rising clk edge that takes the pins driven at the ctick of core cycle k
    function automatic longint clk_edge_ps(input longint k);
      return clk_start_ps + clk_low_ps + k * clk_cycle_ps;
    endfunction

    // Drives the trial's groups, reader A's from the ctick of cycle first_a and
    // B's from first_b, and checks that out_*_erase holds the first group's
    // flags 12 cycles later and no flag in any other cycle of the trial.
    task automatic drive_event(input int unsigned first_a, input int unsigned first_b, input logic [3:0] erase_a,
                               input logic [3:0] erase_b, input string what);
      int unsigned last;
      int unsigned k;
      logic [3:0] expected;
      last = (first_a > first_b ? first_a : first_b) + event_a.size() + ERASE_CYCLE + 2;
      if (core_cycle + 1 >= first_a || core_cycle + 1 >= first_b) begin
        fail($sformatf("%s: the groups start at cycle %0d, which has passed", what, first_a));
        return;
      end
      while (core_cycle < last) begin
        @(ctick);
        k = core_cycle;
        adc_a_data = k >= first_a && k - first_a < event_a.size() ? event_a[k - first_a] : '0;
        adc_b_data = k >= first_b && k - first_b < event_b.size() ? event_b[k - first_b] : '0;
        dec_a_bits = '0;
        dec_b_bits = '0;
        dec_valid = 1'b0;
        expected = k == first_a + ERASE_CYCLE ? erase_a : 4'b0000;
        if (out_a_erase !== expected)
          fail($sformatf("%s: out_a_erase %b in cycle %0d of the groups, expected %b", what, out_a_erase,
                         int'(k) - int'(first_a), expected));
        expected = k == first_b + ERASE_CYCLE ? erase_b : 4'b0000;
        if (out_b_erase !== expected)
          fail($sformatf("%s: out_b_erase %b in cycle %0d of the groups, expected %b", what, out_b_erase,
                         int'(k) - int'(first_b), expected));
      end
      drive_idle();
    endtask

    // -----------------------------------------------------------------------
    // A set on the edge of the read
    // -----------------------------------------------------------------------

    int record_first [2] = '{0, 0};
    int record_second [2] = '{0, 0};
    int record_step [2] = '{0, 0};
    bit record_stepped [2] = '{1'b0, 1'b0};

    // Phase of this copy's clk at the rising reg_clk edge on which this copy
    // takes a request planned for master cycle m
    function automatic longint take_phase(input int unsigned m);
      longint t;
      t = rtick_at_ps(m) + reg_period_ps() / 2 + REQ_LAG * reg_period_ps() - clk_start_ps - clk_low_ps;
      return (t % clk_cycle_ps + clk_cycle_ps) % clk_cycle_ps;
    endfunction

    // Reader A's group sets its bit on the clk edge offset after the reg_clk
    // edge that takes the read, edge 1 being the first after it, and B's one
    // edge later. A second read follows once both groups have passed. Exactly
    // one of the two reads returns each set, the first if the set came before
    // the request was on this copy's rn_req, the second if it came after the
    // answer was on this copy's rs_ack.
    task automatic record_read_trial(input int offset, input int unsigned start, input logic [3:0] erase_a,
                                     input logic [3:0] erase_b, input logic [31:0] status);
      longint      request_ps;
      longint      answer_ps;
      longint      set_ps [2];
      longint      next_edge;
      int unsigned first_a;
      bit          got;
      logic        err;
      logic [31:0] second;
      logic [1:0]  returned [2];
      ack_t        a;
      string       what;
      what = $sformatf("STATUS read with reader A's set on clk edge %0d after the edge that takes it", offset);
      request_ps = rtick_at_ps(start) + REQ_LAG * reg_period_ps() / 2;
      next_edge = (rtick_at_ps(start) + reg_period_ps() / 2 + REQ_LAG * reg_period_ps() - clk_start_ps - clk_low_ps)
                  / clk_cycle_ps + 1;
      first_a = int'(next_edge) + offset - 1 - RECORD_SET_EDGE;
      set_ps[0] = clk_edge_ps(first_a + RECORD_SET_EDGE);
      set_ps[1] = clk_edge_ps(first_a + 1 + RECORD_SET_EDGE);
      plan_request(start, 1'b0, HOP, ADDR_STATUS, 32'd0);
      fork
        drive_event(first_a, first_a + 1, erase_a, erase_b, what);
        begin
          wait_reg_cycle(start);
          wait_ack(start, ACCESS_TIMEOUT, got, a);
        end
      join
      if (!got) begin
        fail({what, ": not answered"});
        return;
      end
      answer_ps = rtick_at_ps(a.cycle) - reg_period_ps() / 2 - RSP_LAG * reg_period_ps();
      access(1'b0, ADDR_STATUS, 32'd0, got, err, second);
      if (!got) begin
        fail({what, ": second read not answered"});
        return;
      end
      check_quiet(what);
      if (a.err !== 1'b0 || err !== 1'b0 || (a.rdata & ~RECORD_BITS) !== status || (second & ~RECORD_BITS) !== status) begin
        fail($sformatf("%s: read %h err %b, then %h err %b, expected %h with bits 5 and 6 apart", what, a.rdata, a.err,
                       second, err, status));
        return;
      end

      for (int r = 0; r < 2; r++) begin
        string reader;
        reader = r == 0 ? "reader A" : "reader B";
        returned[r] = {second[5 + r], a.rdata[5 + r]};
        if (returned[r] == 2'b00)
          fail($sformatf("%s: %s's set at %0d ps returned by neither read, lost in the read's clear", what, reader,
                         set_ps[r]));
        else if (returned[r] == 2'b11)
          fail($sformatf("%s: %s's set returned by both reads", what, reader));
        else if (set_ps[r] <= request_ps && returned[r][0] !== 1'b1)
          fail($sformatf("%s: %s's set at %0d ps, before the request at %0d ps, left to the second read", what, reader,
                         set_ps[r], request_ps));
        else if (set_ps[r] >= answer_ps && returned[r][0] !== 1'b0)
          fail($sformatf("%s: %s's set at %0d ps returned by a read answered at %0d ps", what, reader, set_ps[r],
                         answer_ps));
        else if (returned[r][0] && record_stepped[r])
          fail($sformatf("%s: %s's set returned by the first read, after a trial with an earlier set left it to the second",
                         what, reader));
        if (returned[r] == 2'b01)
          record_first[r]++;
        if (returned[r] == 2'b10) begin
          record_second[r]++;
          if (!record_stepped[r]) begin
            record_stepped[r] = 1'b1;
            record_step[r] = offset + r;
          end
        end
      end
    endtask

    // Every trial takes its request at the same phase of clk, so that the
    // read falls on the same clk edge after it, and the first trial whose set
    // the read leaves to the second one puts the set on the read's edge.
    task automatic record_read_sweep(input int first, input int last, input logic [3:0] erase_a,
                                     input logic [3:0] erase_b, input logic [31:0] status);
      longint      phase;
      int unsigned start;
      int          searched;
      phase = -1;
      for (int offset = first; offset <= last; offset++) begin
        chain_take(c);
        @(rtick);
        start = reg_cycle + RECORD_LEAD;
        if (phase < 0)
          phase = take_phase(start);
        searched = 0;
        while (take_phase(start) != phase && searched < PHASE_SEARCH) begin
          start++;
          searched++;
        end
        if (searched == PHASE_SEARCH) begin
          fail($sformatf("no reg_clk edge within %0d cycles takes a request at clk phase %0d ps", PHASE_SEARCH, phase));
          chain_give(c);
          return;
        end
        record_read_trial(offset, start, erase_a, erase_b, status);
        chain_give(c);
      end
      for (int r = 0; r < 2; r++) begin
        if (record_first[r] == 0 || record_second[r] == 0)
          fail($sformatf("reads swept across a set of reader %s: %0d sets returned by the first read, %0d by the second, so the sweep did not span the read",
                         r == 0 ? "A" : "B", record_first[r], record_second[r]));
      end
      if (record_stepped[0] && record_stepped[1] && record_step[0] != record_step[1])
        fail($sformatf("reader A's bit is read on clk edge %0d after the request and reader B's on edge %0d, not on one edge",
                       record_step[0], record_step[1]));
    endtask

    // -----------------------------------------------------------------------
    // A read cut off by a register reset
    // -----------------------------------------------------------------------

    int cut_answered = 0;
    int cut_cleared = 0;
    int cut_kept = 0;

    // Both bits set, then a read of STATUS with reg_rst_n asserted at an offset
    // from the edge that takes it, and a read on the fourth reg_clk edge after
    // the release. An answered read returns both bits and clears them, a read
    // performed without an answer clears them, and a lost read leaves them. A
    // read taken on the second reg_clk edge after the assertion or later is lost.
    task automatic record_cut_trial(input longint offset, input logic [3:0] erase_a, input logic [3:0] erase_b,
                                    input logic [31:0] status);
      int unsigned start;
      int unsigned third;
      int unsigned first;
      longint      take_at;
      longint      assert_at;
      longint      release_at;
      longint      third_at;
      bit          answered;
      bit          late;
      bit          got;
      ack_t        a;
      string       what;
      what = $sformatf("reg_rst_n %0d ps from the edge that takes a STATUS read", offset);
      chain_take(c);
      @(ctick);
      first = core_cycle + 2;
      drive_event(first, first, erase_a, erase_b, what);

      @(rtick);
      start = reg_cycle + 1;
      take_at = next_take_ps();
      assert_at = off_edges(take_at + offset);
      release_at = off_edges(assert_at + PORT_RESET_CYCLES * reg_period_ps());
      late = take_at > assert_at + reg_period_ps() - edge_phase(assert_at, reg_rise_ps(), reg_period_ps());
      plan_request(start, 1'b0, HOP, ADDR_STATUS, 32'd0);
      fork
        begin
          #(real'(assert_at - rtick_ps()) / 1000.0);
          reg_rst_n = 1'b0;
          #(real'(release_at - assert_at) / 1000.0);
          reg_rst_n = 1'b1;
        end
      join_none
      while (rtick_ps() + REQ_LAG * reg_period_ps() < release_at)
        @(rtick);

      // the rs_ pins are 0 from the first rising reg_clk edge after the
      // assertion on, so an answer was taken at that edge or before it
      answered = 1'b0;
      if (acks.size() != 0) begin
        a = acks.pop_front();
        answered = 1'b1;
        if (a.err !== 1'b0 || a.rdata !== (status | RECORD_BITS))
          fail($sformatf("%s: answered before the reset with %s, expected rdata %h", what, ack_text(a),
                         status | RECORD_BITS));
      end
      check_quiet(what);

      third_at = release_at + 3 * reg_period_ps() - edge_phase(release_at, reg_rise_ps(), reg_period_ps());
      third = reg_cycle + int'((third_at - reg_period_ps() / 2 - rtick_ps()) / reg_period_ps()) - REQ_LAG;
      plan_request(third, 1'b0, HOP, ADDR_STATUS, 32'd0);
      plan_request(third + 1, 1'b0, HOP, ADDR_STATUS, 32'd0);
      wait_reg_cycle(third + 1);
      wait_ack(third + 1, ACCESS_TIMEOUT, got, a);
      repeat (4) @(rtick);
      if (!got)
        fail({what, ": neither read after the release answered"});
      else if (a.err !== 1'b0)
        fail({what, ": the read on the third reg_clk edge after the release was taken, ", ack_text(a)});
      else if (a.rdata !== status && a.rdata !== (status | RECORD_BITS))
        fail($sformatf("%s: STATUS after the release %h, expected %h or %h", what, a.rdata, status, status | RECORD_BITS));
      else if (answered && a.rdata !== status)
        fail($sformatf("%s: the answered read did not clear bits 5 and 6, STATUS after the release %h", what, a.rdata));
      else if (late && a.rdata !== (status | RECORD_BITS))
        fail({what, ": taken on the second reg_clk edge after the assertion or later, and the bits cleared"});
      else if (answered)
        cut_answered++;
      else if (a.rdata === status)
        cut_cleared++;
      else
        cut_kept++;
      check_quiet(what);
      chain_give(c);
    endtask

    task automatic record_cut_sweep(input logic [3:0] erase_a, input logic [3:0] erase_b, input logic [31:0] status);
      int trials;
      trials = 0;
      for (longint offset = PORT_SWEEP_FROM_PS; offset <= SWEEP_TO_PS; offset += CUT_STEP_PS) begin
        record_cut_trial(offset, erase_a, erase_b, status);
        trials++;
      end
      if (cut_answered == 0 || cut_cleared == 0 || cut_kept == 0)
        fail($sformatf("port reset swept across %0d STATUS reads: %0d answered, %0d cleared unanswered, %0d left, so it did not span the read",
                       trials, cut_answered, cut_cleared, cut_kept));
    endtask

    // =======================================================================
    // Misbehaving master
    // =======================================================================

    // A second request for this copy while the first is in progress, with an
    // optional passing response on rn_ack (passing > 0) passing-1 cycles after it.
    task automatic busy_pair(input int gap, input logic write1, input logic [9:0] addr1, input logic [31:0] wdata1,
                             input logic [31:0] rdata1, input logic err1, input logic write2, input logic [9:0] addr2,
                             input logic [31:0] wdata2, input int passing);
      int unsigned first;
      int unsigned second;
      int unsigned pass_at;
      int unsigned refusal_at;
      int refusals;
      int answers;
      int passed;
      ack_t a;
      string what;
      what = $sformatf("second request %0d cycles after the first%s", gap,
                       passing != 0 ? $sformatf(", passing response %0d cycles after it", passing - 1) : "");
      chain_take(c);
      @(rtick);
      first = reg_cycle + 1;
      second = first + gap;
      pass_at = second + passing - 1;
      plan_request(first, write1, HOP, addr1, wdata1);
      plan_request(second, write2, HOP, addr2, wdata2);
      if (passing != 0)
        plan_response(pass_at, 1'b1, 32'hC0DE_B00B);
      wait_reg_cycle(second);
      if (acks.size() != 0)
        fail({what, ": first request answered before the second was sent, busy case not reached"});
      wait_reg_cycle(second + ACCESS_TIMEOUT);

      // the refusal in the next free response cycle, the first unchanged
      refusals = 0;
      answers = 0;
      passed = 0;
      refusal_at = 0;
      while (acks.size() != 0) begin
        a = acks.pop_front();
        if (passing != 0 && a.rdata === 32'hC0DE_B00B && a.err === 1'b1) begin
          passed++;
          if (a.cycle != pass_at + 1 + CHAIN_LAG)
            fail($sformatf("%s: passing response on reg cycle %0d, expected %0d", what, a.cycle, pass_at + 1 + CHAIN_LAG));
        end else if (a.err === 1'b1 && a.rdata === '0 && refusals == 0 && answers == 0) begin
          refusals++;
          refusal_at = a.cycle;
        end else if (a.err === err1 && a.rdata === rdata1 && answers == 0) begin
          answers++;
        end else
          fail({what, ": unexpected response ", ack_text(a)});
      end
      if (passing != 0 && passed != 1)
        fail($sformatf("%s: passing response seen %0d times", what, passed));
      if (refusals != 1)
        fail({what, ": the second request was not refused before the first was answered"});
      else if (refusal_at > second + (passing != 0 ? 3 : 2) + CHAIN_LAG)
        fail($sformatf("%s: refusal on reg cycle %0d, %0d cycles after the second request", what, refusal_at,
                       refusal_at - second));
      if (answers != 1)
        fail($sformatf("%s: first request answered %0d times with err %b rdata %h", what, answers, err1, rdata1));
      check_quiet(what);
      chain_give(c);
    endtask

    // A hop count past the end of the pair leaves the south rs_ pins two
    // cycles later with two fewer hops and is never answered.
    task automatic beyond_chain(input int hop, input logic write, input logic [9:0] addr, input logic [31:0] wdata);
      int unsigned at;
      int pair_hop;
      string what;
      pair_hop = hop <= 1 ? 2 : 3;
      what = $sformatf("hop %0d request", pair_hop);
      chain_take(c);
      @(rtick);
      at = reg_cycle + 1;
      plan_request(at, write, pair_hop[1:0], addr, wdata);
      wait_reg_cycle(at + 2);
      if (forwards.size() == 0)
        fail({what, ": not on the south rs_ pins two cycles later"});
      else begin
        forward_t f;
        f = forwards.pop_front();
        if (f.cycle != at + 2 || f.hop !== pair_hop[1:0] - 2'd2 || f.write !== write || f.addr !== addr ||
            f.wdata !== wdata)
          fail($sformatf("%s: expected on reg cycle %0d hop %0d write %b addr %h wdata %h, got %s", what, at + 2,
                         pair_hop - 2, write, addr, wdata, forward_text(f)));
      end
      wait_reg_cycle(at + ACCESS_TIMEOUT);
      check_quiet({what, ", no response expected"});
      chain_give(c);
    endtask

    task automatic passing(input logic own, input logic write, input logic [9:0] addr, input logic [31:0] wdata,
                           input logic [31:0] rdata, input logic err, input int start, input int length,
                           input int second, input logic [31:0] second_data);
      int unsigned base;
      int unsigned own_at;
      int own_count;
      bit [63:0] passed;
      ack_t a;
      string what;
      what = $sformatf("%0d passing responses from cycle %0d%s", length, start,
                       second != 0 ? ", second request while the own response waits" : "");
      chain_take(c);
      @(rtick);
      base = reg_cycle + 1;
      if (own)
        plan_request(base, write, HOP, addr, wdata);
      for (int i = 0; i < length; i++)
        plan_response(base + start + i, i[0], 32'hC0DE_0000 | (i << 8) | start);
      if (second != 0)
        plan_request(base + second, 1'b1, HOP, addr, second_data);
      wait_reg_cycle(base + start + length + ACCESS_TIMEOUT);

      passed = '0;
      own_count = 0;
      own_at = 0;
      while (acks.size() != 0) begin
        int index;
        a = acks.pop_front();
        index = int'(a.cycle) - int'(base) - start - 1 - CHAIN_LAG;
        if (index >= 0 && index < length && a.rdata === (32'hC0DE_0000 | (index << 8) | start)) begin
          if (a.err !== index[0])
            fail({what, ": passing response changed, ", ack_text(a)});
          passed[index] = 1'b1;
        end else if (own && a.err === err && a.rdata === rdata) begin
          own_count++;
          own_at = a.cycle;
        end else
          fail({what, ": unexpected response, ", ack_text(a)});
      end
      for (int i = 0; i < length; i++)
        if (!passed[i])
          fail($sformatf("%s: passing response %0d not on rs_ack on reg cycle %0d", what, i,
                         base + start + i + 1 + CHAIN_LAG));
      if (own && own_count != 1)
        fail($sformatf("%s: own response seen %0d times", what, own_count));
      if (own && own_count == 1 && length >= 8 && own_at != base + start + length + 1 + CHAIN_LAG)
        fail($sformatf("%s: own response on reg cycle %0d, expected the first free cycle %0d", what, own_at,
                       base + start + length + 1 + CHAIN_LAG));
      check_quiet(what);
      chain_give(c);
    endtask

    // =======================================================================
    // Responses that meet in the south copy's chain stage
    // =======================================================================

    // Finds a master cycle from lead cycles on whose request the south copy
    // takes at the given phase of its clk, or the phase of the first one.
    function automatic int unsigned aligned_start(input int lead, inout longint phase);
      int unsigned start;
      longint t;
      int searched;
      start = reg_cycle + lead;
      searched = 0;
      do begin
        t = rtick_at_ps(start) + reg_period_ps() / 2 + reg_period_ps() - clock_start_ps[1] - clock_low_ps[1];
        t = (t % clock_cycle_ps[1] + clock_cycle_ps[1]) % clock_cycle_ps[1];
        if (phase < 0)
          phase = t;
        if (t != phase) begin
          start++;
          searched++;
        end
      end while (t != phase && searched < PHASE_SEARCH);
      return start;
    endfunction

    // Takes the chain for a trial that starts at a master cycle aligned as
    // above. The wait for that cycle leaves the chain to the other copy, and
    // a start that finds the chain in use moves to the next aligned cycle.
    task automatic aligned_take(input int lead, input int early, inout longint phase, output int unsigned start);
      forever begin
        start = aligned_start(lead + early, phase);
        wait_reg_cycle(start - 2 - early);
        if (chain_owner == -1) begin
          chain_take(c);
          return;
        end
        @(rtick);
      end
    endtask

    // A stream of passing responses put on rn_ack holds back north's answer in
    // north's stage and south's in south's. North's then reaches south's
    // stage in the cycle after the stream, where south's own answer waits: the
    // passing one leaves first and the own one in the next cycle.
    task automatic meet_after_stream(input bit with_north, input logic [9:0] north_addr, input logic [31:0] north_value);
      int unsigned base;
      int unsigned stream_end;
      int stream_seen;
      ack_t a;
      string what;
      what = with_north ? "north's and south's answers held by a stream" : "south's answer held by a stream";
      chain_take(c);
      @(rtick);
      base = reg_cycle + 1;
      plan_request(base, 1'b0, 2'd1, ADDR_ID, 32'd0);
      if (with_north)
        plan_request(base + 1, 1'b0, 2'd0, north_addr, 32'd0);
      for (int i = 0; i < 14; i++)
        plan_response(base + 2 + i, i[0], 32'hFEED_0000 | i);
      stream_end = base + 2 + 13 + 1 + CHAIN_LAG;
      wait_reg_cycle(stream_end + ACCESS_TIMEOUT);
      stream_seen = 0;
      for (int i = 0; i < 14 && acks.size() != 0; i++) begin
        a = acks.pop_front();
        if (a.cycle != base + 2 + i + 1 + CHAIN_LAG || a.rdata !== (32'hFEED_0000 | i) || a.err !== i[0])
          fail({what, ": passing response out of place, ", ack_text(a)});
        else
          stream_seen++;
      end
      if (stream_seen != 14)
        fail($sformatf("%s: %0d of 14 passing responses left the south copy in place", what, stream_seen));
      if (with_north) begin
        if (acks.size() == 0)
          fail({what, ": north's answer lost"});
        else begin
          a = acks.pop_front();
          if (a.cycle != stream_end + 1 || a.rdata !== north_value || a.err !== 1'b0)
            fail($sformatf("%s: expected north's answer %h first, on reg cycle %0d, got %s", what, north_value,
                           stream_end + 1, ack_text(a)));
        end
      end
      if (acks.size() == 0)
        fail({what, ": south's answer lost"});
      else begin
        a = acks.pop_front();
        if (a.cycle != stream_end + 1 + with_north || a.rdata !== id_value || a.err !== 1'b0)
          fail($sformatf("%s: expected south's answer %h on reg cycle %0d, got %s", what, id_value,
                         stream_end + 1 + with_north, ack_text(a)));
      end
      check_quiet(what);
      chain_give(c);
    endtask

    // Two trials in each alignment period, both at one phase of south's clk,
    // so that south's answer has one undisturbed cycle in each kind:
    //  * a read of south with one passing response put on rn_ack, moved by one
    //    cycle in each period; it always leaves south two cycles later, and
    //    where it takes the cycle of south's own answer, the own one leaves in
    //    the next cycle;
    //  * a read of south and a read of north, the gap between them moved by one
    //    cycle in each period; north's answer passes south's stage, and in the
    //    trial in which it arrives where south's answer would leave, it leaves
    //    first and south's follows in the next cycle. This breaks the master's
    //    one-request rule on purpose.
    // In every other trial south's answer leaves in its undisturbed cycle.
    localparam int MEET_TRIALS = 14;
    localparam int MEET_FIRST  = -4;
    localparam int MEET_OFFSET = 80;
    localparam int NOT_SEEN    = -1000;

    // South's undisturbed cycle, from the trials whose other answer was
    // more than two cycles away; -1 where no trial was
    function automatic int undisturbed_cycle(input int own_at [], input int other_at [], output int votes,
                                             output bit agree);
      int cycle;
      cycle = -1;
      votes = 0;
      agree = 1'b1;
      for (int i = 0; i < own_at.size(); i++)
        if (own_at[i] != NOT_SEEN && other_at[i] != NOT_SEEN &&
            (own_at[i] - other_at[i] > 2 || other_at[i] - own_at[i] > 2)) begin
          if (cycle < 0)
            cycle = own_at[i];
          else if (own_at[i] != cycle)
            agree = 1'b0;
          votes++;
        end
      return cycle;
    endfunction

    // Checks south's answer in each trial against the undisturbed cycle, and
    // returns the number of trials in which the other answer took that cycle.
    task automatic check_meetings(input string what, input int own_at [], input int other_at [],
                                  input string table_text, output int met);
      int undisturbed;
      int votes;
      bit agree;
      met = 0;
      undisturbed = undisturbed_cycle(own_at, other_at, votes, agree);
      if (votes == 0 || !agree) begin
        fail($sformatf("%s: no single undisturbed cycle of south's answer (other/south:%s)", what, table_text));
        return;
      end
      for (int i = 0; i < own_at.size(); i++) begin
        if (own_at[i] == NOT_SEEN || other_at[i] == NOT_SEEN)
          continue;
        if (other_at[i] == undisturbed) begin
          met++;
          if (own_at[i] != undisturbed + 1)
            fail($sformatf("%s: the passing answer took south's cycle %0d, and south's left on cycle %0d, not the next one",
                           what, undisturbed, own_at[i]));
        end else if (own_at[i] != undisturbed)
          fail($sformatf("%s: south's answer moved to cycle %0d from %0d with the passing answer on cycle %0d", what,
                         own_at[i], undisturbed, other_at[i]));
      end
      $display("NOTE %s: %s, cycles after south's request (other/south:%s), south's undisturbed cycle %0d, %0d trials met",
               copy_name(), what, table_text, undisturbed, met);
    endtask

    localparam int MEET_WINDOW = 32;
    localparam int MEET_SLOTS  = 4;
    localparam int MEET_GAP_COUNT = 7;
    localparam int MEET_GAPS [MEET_GAP_COUNT] = '{-3, -2, -1, 1, 2, 3, 4};

    // Answers of one trial, as cycles after the given master cycle
    task automatic trial_answers(input int unsigned from, input logic [31:0] first_value, input logic first_err,
                                 input logic [31:0] second_value, input logic second_err, input string what,
                                 output int first_at, output int second_at);
      ack_t a;
      wait_reg_cycle(from + MEET_WINDOW);
      first_at = NOT_SEEN;
      second_at = NOT_SEEN;
      while (acks.size() != 0) begin
        a = acks.pop_front();
        if (a.err === first_err && a.rdata === first_value && first_at == NOT_SEEN)
          first_at = int'(a.cycle) - int'(from);
        else if (a.err === second_err && a.rdata === second_value && second_at == NOT_SEEN)
          second_at = int'(a.cycle) - int'(from);
        else
          fail($sformatf("%s: unexpected response %s", what, ack_text(a)));
      end
      if (first_at == NOT_SEEN || second_at == NOT_SEEN)
        fail($sformatf("%s: answers seen %b and %b", what, first_at != NOT_SEEN, second_at != NOT_SEEN));
      check_quiet(what);
    endtask

    // Each alignment period holds one passing-response trial and then
    // MEET_SLOTS two-request trials, each slot at its own fixed phase. North's
    // answer takes 5 or 6 cycles by phase, and the two requests cannot share
    // a cycle, so one phase may never bring the meeting; the slots give four.
    task automatic meeting_sweeps(input logic [9:0] north_addr, input logic [31:0] north_value);
      int unsigned base;
      int unsigned second;
      int inject_own [];
      int inject_passed [];
      int meet_north [MEET_SLOTS][];
      int meet_south [MEET_SLOTS][];
      string meet_text [MEET_SLOTS];
      int met;
      int met_slots;
      longint phase;
      string inject_text;
      inject_own = new[MEET_TRIALS];
      inject_passed = new[MEET_TRIALS];
      for (int slot = 0; slot < MEET_SLOTS; slot++) begin
        meet_north[slot] = new[MEET_GAP_COUNT];
        meet_south[slot] = new[MEET_GAP_COUNT];
        meet_text[slot] = "";
      end
      inject_text = "";
      phase = -1;
      for (int trial = 0; trial < MEET_TRIALS; trial++) begin
        @(rtick);
        aligned_take(8, 0, phase, base);

        // a passing response put on rn_ack against south's answer
        plan_request(base, 1'b0, 2'd1, ADDR_ID, 32'd0);
        plan_response(base + 2 + trial, 1'b1, 32'hBEAD_0000 | trial);
        trial_answers(base, id_value, 1'b0, 32'hBEAD_0000 | trial, 1'b1, "passing response sweep",
                      inject_own[trial], inject_passed[trial]);
        if (inject_passed[trial] != 2 + trial + 1 + CHAIN_LAG)
          fail($sformatf("passing response sweep: a response put on rn_ack %0d cycles after south's request left %0d cycles after it, expected %0d",
                         2 + trial, inject_passed[trial], 2 + trial + 1 + CHAIN_LAG));
        inject_text = {inject_text, $sformatf(" %0d/%0d", inject_passed[trial], inject_own[trial])};

        // reads of south and of north, gap cycles apart, in each slot
        if (trial < MEET_GAP_COUNT)
          for (int slot = 0; slot < MEET_SLOTS; slot++) begin
            int gap;
            gap = MEET_GAPS[trial];
            second = base + (slot + 1) * (MEET_WINDOW + 9);
            wait_reg_cycle(second - 6);
            plan_request(second, 1'b0, 2'd1, ADDR_ID, 32'd0);
            plan_request(second + gap, 1'b0, 2'd0, north_addr, 32'd0);
            trial_answers(second, id_value, 1'b0, north_value, 1'b0, $sformatf("meeting sweep, gap %0d", gap),
                          meet_south[slot][trial], meet_north[slot][trial]);
            meet_text[slot] = {meet_text[slot], $sformatf(" %0d:%0d/%0d", gap, meet_north[slot][trial],
                                                          meet_south[slot][trial])};
          end
        chain_give(c);
      end

      check_meetings($sformatf("passing response swept at south clk phase %0d ps", phase), inject_own, inject_passed,
                     inject_text, met);
      if (met != 1)
        fail($sformatf("passing response sweep: %0d trials put the passing response on south's own cycle, expected 1", met));
      met_slots = 0;
      for (int slot = 0; slot < MEET_SLOTS; slot++) begin
        check_meetings($sformatf("north's answer swept in slot %0d (gap:)", slot), meet_south[slot], meet_north[slot],
                       meet_text[slot], met);
        met_slots += met != 0;
      end
      if (met_slots == 0)
        fail("meeting sweep: north's answer never reached south's stage in the cycle of south's own answer");
    endtask

    // =======================================================================
    // Background accesses during traffic
    // =======================================================================

    // Background procedures run one after another in the order of their
    // lines and take the chain themselves, so the traffic lines after them
    // go on while the other copy still holds the chain. One that finds the
    // previous one still running waits for it in the background.
    int background_issued = 0;
    int background_done = 0;

    task automatic wait_background();
      while (background_done < background_issued)
        @(ctick);
    endtask

    task automatic start_background(output int ticket);
      ticket = background_issued;
      background_issued++;
    endtask

    task automatic background_turn(input int ticket);
      while (background_done < ticket)
        @(rtick);
    endtask

    task automatic end_background();
      background_done++;
    endtask

    // =======================================================================
    // Case file
    // =======================================================================

    int          fd;
    int          sample_cycles = 0;
    int          register_accesses = 0;
    int          resets = 0;
    bit          print_throughput = 1'b0;
    realtime     traffic_first = -1;
    realtime     traffic_last = -1;

    task automatic check_outputs(input logic [39:0] exp_a, input logic [3:0] exp_erase_a, input logic [39:0] exp_b,
                                 input logic [3:0] exp_erase_b, input logic exp_valid);
      if (out_valid !== exp_valid) begin
        fail($sformatf("out_valid expected %b got %b", exp_valid, out_valid));
        return;
      end
      for (int i = 0; i < 4; i++) begin
        if (out_a_data[10*i +: 10] !== exp_a[10*i +: 10])
          fail($sformatf("out_a_data sample %0d expected %0d got %0d", i, $signed(exp_a[10*i +: 10]),
                         $signed(out_a_data[10*i +: 10])));
        if (out_b_data[10*i +: 10] !== exp_b[10*i +: 10])
          fail($sformatf("out_b_data sample %0d expected %0d got %0d", i, $signed(exp_b[10*i +: 10]),
                         $signed(out_b_data[10*i +: 10])));
      end
      if (out_a_erase !== exp_erase_a)
        fail($sformatf("out_a_erase expected %b got %b", exp_erase_a, out_a_erase));
      if (out_b_erase !== exp_erase_b)
        fail($sformatf("out_b_erase expected %b got %b", exp_erase_b, out_b_erase));
    endtask

    task automatic bad_line(input string line);
      stop($sformatf("%s case %s line %0d cannot be read: %s", copy_name(), case_name, line_number, line));
    endtask

    // The groups of a trial, one E line each after its K or U line
    task automatic read_event(input int groups);
      string line;
      logic [31:0] word_a;
      logic [31:0] word_b;
      event_a.delete();
      event_b.delete();
      for (int i = 0; i < groups; i++) begin
        line = "";
        if ($fgets(line, fd) == 0)
          bad_line("end of file among the E lines");
        line_number++;
        if ($sscanf(line, "E %h %h", word_a, word_b) != 2)
          bad_line(line);
        event_a.push_back(word_a);
        event_b.push_back(word_b);
      end
    endtask

    // Fields of a case line, its command included
    function automatic int field_count(input string line);
      int count;
      count = 0;
      for (int i = 0; i < line.len(); i++)
        if (line.getc(i) != " " && (i == 0 || line.getc(i - 1) == " "))
          count++;
      return count;
    endfunction

    task automatic run_line(input string line);
      logic [63:0] f[13];
      logic [31:0] period_a [4];
      logic [31:0] period_b [4];
      int n;
      int ticket;
      byte command;
      command = line.getc(0);
      case (command)
        "D": begin
          n = $sscanf(line, "D %d", f[0]);
          if (n != 1) bad_line(line);
          deadline = core_cycle + f[0];
          budget[c] = int'(f[0]);
        end

        "S": begin
          n = $sscanf(line, "S %h %h %h %h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9]);
          if (n != 10) bad_line(line);
          @(ctick);
          adc_a_data = f[0][31:0];
          adc_b_data = f[1][31:0];
          dec_a_bits = f[2][3:0];
          dec_b_bits = f[3][3:0];
          dec_valid = f[4][0];
          check_outputs(f[5][39:0], f[6][3:0], f[7][39:0], f[8][3:0], f[9][0]);
          sample_cycles++;
          if (traffic_first < 0)
            traffic_first = $realtime;
          traffic_last = $realtime;
        end

        "I": begin
          n = $sscanf(line, "I %d", f[0]);
          if (n != 1) bad_line(line);
          repeat (f[0]) begin
            @(ctick);
            drive_idle();
          end
        end

        "W", "R": begin
          n = $sscanf(line.substr(1, line.len() - 1), "%h %h %h", f[0], f[1], f[2]);
          if (n != 3) bad_line(line);
          wait_background();
          chain_take(c);
          check_quiet("before access");
          if (command == "W")
            expect_access(1'b1, f[0][9:0], f[1][31:0], 32'd0, f[2][0], "register");
          else
            expect_access(1'b0, f[0][9:0], 32'd0, f[1][31:0], f[2][0], "register");
          chain_give(c);
          if (command == "R" && f[0][9:0] == ADDR_ID && !f[2][0]) begin
            id_value = f[1][31:0];
            id_known = 1'b1;
          end
          register_accesses++;
        end

        "T": begin
          n = $sscanf(line, "T %d", f[0]);
          if (n != 1) f[0] = 0;
          wait_background();
          run_core_reset(int'(f[0]));
          resets++;
        end

        "Z": begin
          n = $sscanf(line, "Z %d %h %h %h %h %h %h %h %h %h %h %h %d", f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7],
                      f[8], f[9], f[10], f[11], f[12]);
          if (n != 13) bad_line(line);
          for (int i = 0; i < 4; i++) begin
            period_a[i] = f[3 + i][31:0];
            period_b[i] = f[7 + i][31:0];
          end
          wait_background();
          reset_with_schedule(int'(f[0]), f[1][31:0], f[2][31:0], period_a, period_b, f[11][31:0], int'(f[12]));
          resets++;
        end

        // "X delay write addr wdata before after", with the reset's length in
        // clk cycles as an optional last field
        "X": begin
          f[6] = CORE_RESET_CYCLES;
          if (field_count(line) == 8)
            n = $sscanf(line, "X %d %d %h %h %h %h %d", f[0], f[1], f[2], f[3], f[4], f[5], f[6]) - 1;
          else
            n = $sscanf(line, "X %d %d %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5]);
          if (n != 6 || f[6] < 4)
            bad_line(line);
          wait_background();
          reset_during_access(int'(f[0]), f[1][0], f[2][9:0], f[3][31:0], f[4][31:0], f[5][31:0], int'(f[6]));
          resets++;
        end

        "Y": begin
          n = $sscanf(line, "Y %d %h %h", f[0], f[1], f[2]);
          if (n != 3) bad_line(line);
          wait_background();
          access_after_ready(int'(f[0]), f[1][9:0], f[2][31:0]);
          resets++;
        end

        "Q": begin
          n = $sscanf(line, "Q %d %h %h %h", f[0], f[1], f[2], f[3]);
          if (n != 4 || f[0] < 1 || f[0] > 128) bad_line(line);
          wait_background();
          held_across_reset(int'(f[0]), f[1][9:0], f[2][31:0], f[3][31:0]);
          resets++;
        end

        "G": begin
          n = $sscanf(line, "G %d %d %h %h %h", f[0], f[1], f[2], f[3], f[4]);
          if (n != 5) bad_line(line);
          start_background(ticket);
          fork
            begin
              automatic int turn = ticket;
              automatic int          delay = int'(f[0]);
              automatic int          edge_number = int'(f[1]);
              automatic logic [9:0]  addr = f[2][9:0];
              automatic logic [31:0] old_value = f[3][31:0];
              automatic logic [31:0] new_value = f[4][31:0];
              background_turn(turn);
              port_reset(delay, edge_number, addr, old_value, new_value);
              end_background();
            end
          join_none
          resets++;
        end

        // register reset of this copy in traffic, in the background: for north
        // "L edge hop", for south "L write_addr write_data own_addr own_value"
        "L": begin
          if (c == 0) begin
            n = $sscanf(line, "L %d %d", f[0], f[1]);
            if (n != 2 || !id_known) bad_line(line);
          end else begin
            n = $sscanf(line, "L %h %h %h %h", f[0], f[1], f[2], f[3]);
            if (n != 4) bad_line(line);
          end
          start_background(ticket);
          fork
            begin
              automatic int turn = ticket;
              automatic logic [63:0] g [4] = '{f[0], f[1], f[2], f[3]};
              background_turn(turn);
              if (c == 0)
                north_port_reset(int'(g[0]), int'(g[1]));
              else
                south_port_reset(g[0][9:0], g[1][31:0], g[2][9:0], g[3][31:0]);
              end_background();
            end
          join_none
          resets++;
        end

        "V": begin
          n = $sscanf(line, "V %d %h %h %h %h", f[0], f[1], f[2], f[3], f[4]);
          if (n != 5) bad_line(line);
          start_background(ticket);
          fork
            begin
              automatic int turn = ticket;
              automatic logic        write = f[0][0];
              automatic logic [9:0]  addr = f[1][9:0];
              automatic logic [31:0] wdata = f[2][31:0];
              automatic logic [31:0] rdata = f[3][31:0];
              automatic logic        err = f[4][0];
              background_turn(turn);
              expect_access(write, addr, wdata, rdata, err, "access during traffic");
              end_background();
            end
          join_none
          register_accesses++;
        end

        "B": begin
          n = $sscanf(line, "B %d %d %h %h %h %h %d %h %h %d", f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8],
                      f[9]);
          if (n != 10) bad_line(line);
          wait_background();
          busy_pair(int'(f[0]), f[1][0], f[2][9:0], f[3][31:0], f[4][31:0], f[5][0], f[6][0], f[7][9:0], f[8][31:0],
                    int'(f[9]));
          register_accesses += 2;
        end

        "H": begin
          n = $sscanf(line, "H %d %d %h %h", f[0], f[1], f[2], f[3]);
          if (n != 4) bad_line(line);
          wait_background();
          beyond_chain(int'(f[0]), f[1][0], f[2][9:0], f[3][31:0]);
          register_accesses++;
        end

        "P": begin
          n = $sscanf(line, "P %d %d %h %h %h %d %d %d %d %h", f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8],
                      f[9]);
          if (n != 10) bad_line(line);
          wait_background();
          passing(f[0][0], f[1][0], f[2][9:0], f[3][31:0], f[4][31:0], f[5][0], int'(f[6]), int'(f[7]), int'(f[8]),
                  f[9][31:0]);
          register_accesses++;
        end

        // north: answers that meet in south's stage, "N addr value" of a
        // north register that differs from ID
        "N": begin
          n = $sscanf(line, "N %h %h", f[0], f[1]);
          if (n != 2 || c != 0 || !id_known || f[1][31:0] == id_value) bad_line(line);
          wait_background();
          meet_after_stream(1'b0, f[0][9:0], f[1][31:0]);
          meet_after_stream(1'b1, f[0][9:0], f[1][31:0]);
          meeting_sweeps(f[0][9:0], f[1][31:0]);
          register_accesses += 2 * MEET_TRIALS + 2 * MEET_SLOTS * MEET_GAP_COUNT + 3;
        end

        "J": begin
          wait_background();
          barriers[c]++;
          while (barriers[PEER] < barriers[c] && !case_done[PEER])
            @(rtick);
          if (barriers[PEER] < barriers[c])
            fail($sformatf("barrier %0d: the other copy's case ended without it", barriers[c]));
        end

        "M": begin
          n = $sscanf(line, "M %d", f[0]);
          if (n != 1) bad_line(line);
          garbage_fields = f[0][0];
        end

        "K", "U": begin
          if (command == "K") begin
            n = $sscanf(line, "K %d %d %h %h %h %d", f[0], f[1], f[2], f[3], f[4], f[5]);
            if (n != 6) bad_line(line);
          end else begin
            n = $sscanf(line, "U %h %h %h %d", f[2], f[3], f[4], f[5]);
            if (n != 4) bad_line(line);
          end
          read_event(int'(f[5]));
          wait_background();
          if (command == "K")
            record_read_sweep(int'($signed(f[0][31:0])), int'($signed(f[1][31:0])), f[2][3:0], f[3][3:0], f[4][31:0]);
          else
            record_cut_sweep(f[2][3:0], f[3][3:0], f[4][31:0]);
        end

        "F": print_throughput = 1'b1;

        "#": ;

        default: bad_line(line);
      endcase
    endtask

    // =======================================================================
    // Sequence of this copy
    // =======================================================================

    // Each case starts from reset values, so a copy given several cases
    // resets both of its domains between them, holding the chain because its
    // register reset cuts the chain.
    task automatic reset_between_cases(input string next);
      string what;
      what = {"reset before case ", next};
      chain_take(c);
      @(ctick);
      step_clear_of_clock_edges();
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      valid_armed = 1'b0;
      repeat (PORT_RESET_CYCLES) @(rtick);
      step_clear_of_clock_edges();
      reg_rst_n = 1'b1;
      repeat (4) @(ctick);
      core_reset_pulse(1'b0, what);
      wait_port_ready(what);
      chain_give(c);
    endtask

    task automatic start_case_counts();
      line_number = 0;
      sample_cycles = 0;
      register_accesses = 0;
      resets = 0;
      traffic_first = -1;
      traffic_last = -1;
      sweep_refused = 0;
      sweep_served = 0;
      long_refused = 0;
      long_served = 0;
      port_sweep_answered = 0;
      port_sweep_cut = 0;
      read_sweep_served = 0;
      read_sweep_refused = 0;
      write_sweep_answered = 0;
      write_sweep_performed = 0;
      write_sweep_dropped = 0;
      record_first = '{0, 0};
      record_second = '{0, 0};
      record_step = '{0, 0};
      record_stepped = '{1'b0, 1'b0};
      cut_answered = 0;
      cut_cleared = 0;
      cut_kept = 0;
      lost_after_release = 0;
    endtask

    task automatic run_case(input string cases, input string name);
      string path;
      string line;
      int status;
      bit measured;
      case_name = name;
      start_case_counts();
      measured = print_throughput;
      path = {cases, "/", name, ".txt"};
      fd = $fopen(path, "r");
      if (fd == 0)
        stop($sformatf("cannot open %s", path));
      $display("%s copy: case %s", copy_name(), path);

      while (!$feof(fd)) begin
        line = "";
        status = $fgets(line, fd);
        if (status == 0)
          break;
        line_number++;
        while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r"
                                  || line.getc(line.len() - 1) == " "))
          line = line.substr(0, line.len() - 2);
        if (line.len() == 0)
          continue;
        run_line(line);
      end
      $fclose(fd);

      wait_background();
      repeat (20) @(rtick);
      chain_take(c);
      check_quiet("end of case");
      chain_give(c);

      // the two reset cases end with a reset swept across a handshake
      if (name == "core_reset")
        core_reset_sweep();
      if (name == "reg_reset")
        port_reset_sweep();

      $display("%s summary of %s: %0d case lines, %0d compared cycles, %0d register transactions, %0d resets, clk cycle %0d",
               copy_name(), name, line_number, sample_cycles, register_accesses, resets, core_cycle);
      // a sweep that never fell on both sides of the answer did not cross the handshake
      if (sweep_refused + sweep_served != 0) begin
        $display("NOTE %s core reset sweep: %0d requests refused, %0d served before the reset", copy_name(),
                 sweep_refused, sweep_served);
        if (sweep_refused == 0 || sweep_served == 0)
          fail("core reset sweep did not span the handshake");
      end
      // a long reset that never met an unanswered handshake tested nothing
      if (long_refused + long_served != 0) begin
        $display("NOTE %s core resets past the time-out: %0d requests refused, %0d served before the reset",
                 copy_name(), long_refused, long_served);
        if (long_refused == 0)
          fail("no core reset past the time-out met a handshake that the core had not answered");
      end
      if (port_sweep_answered + port_sweep_cut != 0) begin
        $display("NOTE %s port reset sweep: %0d writes cut by the reset, %0d answered before it", copy_name(),
                 port_sweep_cut, port_sweep_answered);
        if (port_sweep_cut == 0 || port_sweep_answered == 0)
          fail("port reset sweep did not span the handshake");
      end
      if (read_sweep_served + read_sweep_refused != 0) begin
        $display("NOTE %s core reset swept across a read: %0d answered with the value before the reset, %0d with rs_err",
                 copy_name(), read_sweep_served, read_sweep_refused);
        if (read_sweep_served == 0 || read_sweep_refused == 0)
          fail("core reset sweep across a read did not span the handshake");
      end
      if (write_sweep_answered + write_sweep_performed + write_sweep_dropped != 0) begin
        $display("NOTE %s port reset swept across a write: %0d answered, %0d performed without an answer, %0d dropped",
                 copy_name(), write_sweep_answered, write_sweep_performed, write_sweep_dropped);
        if (write_sweep_answered == 0 || write_sweep_performed == 0 || write_sweep_dropped == 0)
          fail("port reset sweep across a write did not span the handshake");
      end
      if (record_first[0] + record_second[0] != 0)
        $display("NOTE %s reads swept across a set: the read is performed on clk edge %0d after the reg_clk edge that takes it, and returned the set in %0d and %0d trials and left it to the next read in %0d and %0d (readers A and B)",
                 copy_name(), record_step[0], record_first[0], record_first[1], record_second[0], record_second[1]);
      if (cut_answered + cut_cleared + cut_kept != 0)
        $display("NOTE %s port reset swept across a STATUS read: %0d answered, %0d performed and cut off, %0d lost",
                 copy_name(), cut_answered, cut_cleared, cut_kept);
      if (lost_after_release != 0)
        $display("NOTE %s: %0d requests sampled within %0d reg_clk edges of reg_rst_n release were not taken",
                 copy_name(), lost_after_release, PORT_SYNC_EDGES);
      if (sample_cycles == 0)
        fail("the case compared no output cycle");
      if (print_throughput && !measured) begin
        copy_traffic_first[c] = longint'(traffic_first);
        copy_traffic_last[c] = longint'(traffic_last);
      end
    endtask

    initial begin
      string cases;
      string list;
      string names [$];
      int from;

      if (!$value$plusargs("cases=%s", cases))
        cases = "build/pair/cases";
      if (c == 0 && !$value$plusargs("north=%s", list))
        stop("no +north=CASE[,CASE...] given");
      if (c == 1 && !$value$plusargs("south=%s", list))
        stop("no +south=CASE[,CASE...] given");
      from = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list.getc(i) == ",") begin
          if (i > from)
            names.push_back(list.substr(from, i - 1));
          from = i + 1;
        end
      if (names.size() == 0)
        stop($sformatf("no case in +%s=%s", copy_name(), list));
      wait (clocks_started);
      $display("%s copy: clk period %0.3f ns, first rising edge at %0d ps, cases %s", copy_name(), clk_period_ns,
               clk_start_ps + clk_low_ps, list);

      // power-on: both resets fall before the first clock edge, so the asynchronous
      // assertion reaches the synchronisers whatever state they start in
      drive_idle();
      #0.1;
      step_clear_of_clock_edges();
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      repeat (PORT_RESET_CYCLES) @(rtick);
      step_clear_of_clock_edges();
      reg_rst_n = 1'b1;
      repeat (4) @(ctick);
      core_reset_pulse(1'b0, "power-on reset");
      power_on_done[c] = 1'b1;
      wait (power_on_done[PEER]);
      wait_port_ready("power-on");

      foreach (names[i]) begin
        if (i > 0)
          reset_between_cases(names[i]);
        run_case(cases, names[i]);
      end
      $display("NOTE %s out_valid rose %0d to %0d clk cycles after rst_n rose", copy_name(), rise_min, rise_max);

      copy_cycles[c] = core_cycle;
      if (print_throughput) begin
        copy_throughput[c] = 1'b1;
        copy_samples_per_cycle[c] = last_valid > first_valid ?
                                    8.0 * real'(valid_cycles) / real'(last_valid - first_valid + 1) : 0.0;
      end
      case_done[c] = 1'b1;
    end

  end
