// ---------------------------------------------------------------------------
// laredo_nlc_tb.sv : self-checking top-level testbench of laredo_nlc
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module laredo_nlc_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam string VERDICT         = "BENCH";
  localparam real REG_PERIOD_NS     = 4.0;
  localparam real REG_PHASE_NS      = 1.37;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  PORT_RESET_CYCLES = 6;
  localparam real ASSERT_SETTLE_NS  = 0.05;
  localparam int  ACCESS_TIMEOUT    = 64;
  localparam int  LOST_TIMEOUT      = 32;
  // rst_n rises 1 ps after a falling clk edge, half a cycle ahead of the rising edge
  // that the synchroniser takes it on. Two synchroniser edges, the retiming
  // edge, the 128 clear writes and stages 7 to 11 then put the rise of
  // out_valid exactly here.
  localparam int  VALID_RISE        = 136;
  localparam int  MAX_REPORTS       = 25;
  localparam int  MAX_ERRORS        = 300;
  // Requests sampled on the first three reg_clk edges after reg_rst_n rises meet
  // the chain stage still held by the reset synchroniser and its retiming stage,
  // so they are lost.
  localparam int  PORT_SYNC_EDGES   = 3;
  // Ready reaches the port two or three reg_clk cycles after the clear ends, a
  // refused poll returns within four, and a served one takes about six, so the
  // first served poll is answered well within this many cycles of out_valid.
  localparam int  READY_SERVE_LIMIT = 24;

  localparam logic [9:0] ADDR_STATUS = 10'h001;

  `include "nlc_bench_common.svh"

  // =========================================================================
  // Design under test
  // =========================================================================

  laredo_nlc dut (.*);

  // =========================================================================
  // Reporting
  // =========================================================================

  int          errors = 0;
  int          line_number = 0;
  string       test_name = "";
  int unsigned core_cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0t ps, case line %0d, clk cycle %0d: %s", $time, line_number, core_cycle, message);
    if (errors == MAX_REPORTS + 1)
      $display("further errors are counted but not printed");
    if (errors >= MAX_ERRORS) begin
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // =========================================================================
  // Clocks
  // =========================================================================

  real clk_period_ns = 0.941;
  bit  clocks_started = 1'b0;
  int  period_ps;

  initial begin
    int high_ps;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.941;
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    clocks_started = 1'b1;
    run_clk(real'(period_ps - high_ps) / 1000.0, real'(high_ps) / 1000.0);
  end

  initial
    run_reg_clk(REG_PHASE_NS, REG_PERIOD_NS);

  // =========================================================================
  // Core side: cycle count, out_valid watch, throughput
  // =========================================================================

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

  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle > deadline) begin
      $display("ERROR watchdog: %0d clk cycles passed without the case ending (line %0d)", core_cycle, line_number);
      $display("BENCH FAIL");
      $finish;
    end
    if (valid_armed && out_valid !== 1'b1)
      fail("out_valid fell while rst_n was high");
    if (!rst_n && out_valid !== 1'b0)
      fail("out_valid high while rst_n is low");
    if (!rst_n && core_reset_edges[1] && {out_a_data, out_a_erase, out_b_data, out_b_erase} !== '0)
      fail($sformatf("output registers not 0 in core reset: a %h erase %b, b %h erase %b", out_a_data, out_a_erase,
                     out_b_data, out_b_erase));
    if (valid_armed && out_valid === 1'b1) begin
      valid_cycles++;
      if (first_valid < 0)
        first_valid = core_cycle;
      last_valid = core_cycle;
    end
    -> ctick;
  end

  // =========================================================================
  // Register side: monitor and scheduled master
  // =========================================================================

  // Every register-side action happens on rtick, at the falling reg_clk edge.
  // The rs_ pins sampled there were loaded by the rising edge before, and the
  // rn_ pins driven there are taken by the rising edge after.
  bit          port_monitor = 1'b0;
  bit          garbage_fields = 1'b0;
  logic [31:0] lfsr_port = 32'h1D87_2B41;
  ack_t        acks[$];
  forward_t    forwards[$];

  always @(posedge reg_clk)
    if (!reg_rst_n)
      port_monitor <= 1'b1;

  always @(negedge reg_clk) begin
    reg_cycle++;

    // sample
    if (port_monitor) begin
      if (!reg_rst_n) begin
        if ({rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata} !== '0)
          fail($sformatf("rs_ pins not 0 while reg_rst_n is low: req %b ack %b hop %0d addr %h wdata %h err %b rdata %h",
                         rs_req, rs_ack, rs_hop, rs_addr, rs_wdata, rs_err, rs_rdata));
      end else begin
        if (rs_ack !== 1'b1 && {rs_err, rs_rdata} !== '0)
          fail($sformatf("rs_err/rs_rdata not 0 with rs_ack low: err %b rdata %h", rs_err, rs_rdata));
        if (rs_req !== 1'b1 && {rs_write, rs_hop, rs_addr, rs_wdata} !== '0)
          fail($sformatf("rs_ request fields not 0 with rs_req low: write %b hop %0d addr %h wdata %h",
                         rs_write, rs_hop, rs_addr, rs_wdata));
      end
      if (rs_ack === 1'b1)
        acks.push_back('{reg_cycle, rs_err, rs_rdata});
      if (rs_req === 1'b1)
        forwards.push_back('{reg_cycle, rs_write, rs_hop, rs_addr, rs_wdata});
    end

    // drive
    lfsr_port = next_lfsr(lfsr_port);
    drive_rn_pins(garbage_fields, lfsr_port);
    scan_in = garbage_fields ? lfsr_port[26:18] : 9'd0;
    -> rtick;
  end

  function automatic string kind(input logic write);
    string text;
    text = write ? "write" : "read";
    return text;
  endfunction

  // Waits for the next response; got is 0 after the time-out.
  task automatic wait_ack(input int unsigned from_cycle, input int timeout, output bit got, output ack_t a);
    got = 1'b0;
    a = '{0, 1'b0, 32'd0};
    while (acks.size() == 0 && reg_cycle <= from_cycle + timeout)
      @(rtick);
    if (acks.size() != 0) begin
      got = 1'b1;
      a = acks.pop_front();
    end
  endtask

  // Responses or forwarded requests that no procedure expected
  task automatic check_quiet(input string where);
    while (acks.size() != 0)
      fail({where, ": unexpected response, ", ack_text(acks.pop_front())});
    while (forwards.size() != 0)
      fail({where, ": unexpected request on rs_, ", forward_text(forwards.pop_front())});
  endtask

  // One request at hop 0 from the next register cycle, and its response
  task automatic access(input logic write, input logic [9:0] addr, input logic [31:0] wdata,
                        output bit got, output logic err, output logic [31:0] rdata,
                        input int timeout = ACCESS_TIMEOUT);
    int unsigned start;
    ack_t a;
    @(rtick);
    start = reg_cycle + 1;
    plan_request(start, write, 2'd0, addr, wdata);
    wait_reg_cycle(start);
    wait_ack(start, timeout, got, a);
    err = a.err;
    rdata = a.rdata;
  endtask

  task automatic expect_access(input logic write, input logic [9:0] addr, input logic [31:0] wdata,
                               input logic [31:0] rdata_expected, input logic err_expected, input string what);
    bit got;
    logic err;
    logic [31:0] rdata;
    access(write, addr, wdata, got, err, rdata);
    if (!got)
      fail($sformatf("%s %s %h: no response within %0d reg_clk cycles", what, kind(write), addr, ACCESS_TIMEOUT));
    else if (err !== err_expected || rdata !== rdata_expected)
      fail($sformatf("%s %s %h: expected err %b rdata %h, got err %b rdata %h", what, kind(write),
                     addr, err_expected, rdata_expected, err, rdata));
    check_quiet(what);
  endtask

  // Polls STATUS until the port serves it; refusals are expected until then.
  task automatic poll_status(input string what, output bit served, output logic [31:0] status);
    bit got;
    logic err;
    logic [31:0] rdata;
    served = 1'b0;
    status = '0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      access(1'b0, ADDR_STATUS, 32'd0, got, err, rdata);
      if (!got) begin
        fail({what, ": STATUS poll not answered"});
        return;
      end
      if (err === 1'b0) begin
        if (rdata[0] !== 1'b1)
          fail($sformatf("%s: STATUS served with core ready 0 (%h)", what, rdata));
        served = 1'b1;
        status = rdata;
        check_quiet(what);
        return;
      end
      if (rdata !== '0)
        fail($sformatf("%s: refused STATUS poll with rdata %h", what, rdata));
    end
    fail({what, ": port still refusing after 200 STATUS polls"});
  endtask

  task automatic wait_port_ready(input string what);
    bit served;
    logic [31:0] status;
    poll_status(what, served, status);
  endtask

  // =========================================================================
  // Core reset
  // =========================================================================

  logic [31:0] lfsr_core = 32'h6A09_E667;
  bit          noise_drive = 1'b0;
  bit          schedule_drive = 1'b0;
  int unsigned schedule_origin = 0;
  logic [31:0] schedule_hold [2];
  logic [31:0] schedule_a [4];
  logic [31:0] schedule_b [4];
  int unsigned ready_reg_cycle = 0;
  int unsigned rise_min = 1000;
  int unsigned rise_max = 0;

  // Pseudo-random traffic on the west and east pins while noise_drive is set
  always @(ctick) begin
    if (noise_drive) begin
      lfsr_core = next_lfsr(lfsr_core);
      adc_a_data = lfsr_core;
      lfsr_core = next_lfsr(lfsr_core);
      adc_b_data = lfsr_core;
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

  // Called on a ctick. Asserts rst_n for CORE_RESET_CYCLES cycles, then waits
  // for out_valid and checks its rise. With quiet set the pins go idle at the
  // assertion, and the outputs must then stay 0 until out_valid rises, which
  // holds while the table holds only zeros.
  task automatic core_reset_pulse(input bit traffic, input string what, input bit quiet = 1'b0);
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
    repeat (CORE_RESET_CYCLES) @(ctick);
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

  // Chain traffic while the core is not ready: refusal, forwarding, passing
  task automatic chain_during_reset(input string what);
    bit got;
    logic err;
    logic [31:0] rdata;
    int unsigned request_at;
    int unsigned response_at;
    repeat (3) @(rtick);
    access(1'b0, 10'h000, 32'd0, got, err, rdata);
    if (!got || err !== 1'b1 || rdata !== '0)
      fail($sformatf("%s: read during core reset: expected rs_err with rdata 0, got response %b err %b rdata %h",
                     what, got, err, rdata));
    @(rtick);
    request_at = reg_cycle + 1;
    response_at = reg_cycle + 2;
    plan_request(request_at, 1'b1, 2'd2, 10'h2A5, 32'hC0FF_EE01);
    plan_response(response_at, 1'b1, 32'h5EED_0042);
    wait_reg_cycle(response_at + 2);
    if (forwards.size() != 1 || forwards[0].cycle != request_at + 1 || forwards[0].hop !== 2'd1 || forwards[0].write !== 1'b1 ||
        forwards[0].addr !== 10'h2A5 || forwards[0].wdata !== 32'hC0FF_EE01)
      fail($sformatf("%s: hop-2 request not forwarded unchanged one cycle later during core reset", what));
    else
      void'(forwards.pop_front());
    if (acks.size() != 1 || acks[0].cycle != response_at + 1 || acks[0].err !== 1'b1 || acks[0].rdata !== 32'h5EED_0042)
      fail($sformatf("%s: passing response not forwarded one cycle later during core reset", what));
    else
      void'(acks.pop_front());
    check_quiet(what);
  endtask

  // Mode 1 keeps traffic on both edges through the reset and the clear. Mode 2
  // holds the pins idle and returns in the cycle in which out_valid is first
  // high, which the case aligns with the model's sixth step after the clear.
  // Mode 3 follows traffic at once, idles the pins from the assertion and
  // checks that no sample from before the reset reaches the outputs.
  task automatic run_core_reset(input int mode);
    @(ctick);
    if (mode == 1) begin
      fork
        core_reset_pulse(1'b1, "core reset in traffic");
        chain_during_reset("core reset in traffic");
      join
    end else if (mode == 3) begin
      core_reset_pulse(1'b0, "core reset out of traffic, pins idle", 1'b1);
    end else begin
      core_reset_pulse(1'b0, "core reset");
    end
    check_quiet("core reset");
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
  endtask

  int sweep_refused = 0;
  int sweep_served = 0;

  // Core reset a number of clk cycles after a request; the request is answered
  // with rs_err or normally, and no write survives the reset.
  task automatic reset_during_access(input int delay, input logic write, input logic [9:0] addr,
                                     input logic [31:0] wdata, input logic [31:0] value_before, input logic [31:0] value_after);
    int unsigned start;
    bit got;
    ack_t a;
    string what;
    what = $sformatf("core reset %0d clk cycles after a %s of %h", delay, kind(write), addr);
    @(rtick);
    start = reg_cycle + 1;
    plan_request(start, write, 2'd0, addr, wdata);
    fork
      begin
        wait_reg_cycle(start);
        repeat (delay) @(ctick);
        @(ctick);
        core_reset_pulse(1'b0, what);
      end
      begin
        wait_reg_cycle(start);
        wait_ack(start, ACCESS_TIMEOUT, got, a);
      end
    join
    if (!got)
      fail({what, ": request not answered"});
    else if (a.err === 1'b1 && a.rdata !== '0)
      fail($sformatf("%s: refused with rdata %h", what, a.rdata));
    else if (a.err === 1'b0 && a.rdata !== (write ? 32'd0 : value_before))
      fail($sformatf("%s: served with rdata %h, expected %h", what, a.rdata, write ? 32'd0 : value_before));
    else if (a.err === 1'b1)
      sweep_refused++;
    else
      sweep_served++;
    check_quiet(what);
    wait_port_ready(what);
    expect_access(1'b0, addr, 32'd0, value_after, 1'b0, {what, ", read back"});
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
    if (!served) begin
      fail({what, ": no write served"});
      return;
    end
    if (served_at > ready_reg_cycle + READY_SERVE_LIMIT)
      fail($sformatf("%s: first write answered on reg cycle %0d, %0d cycles after out_valid rose", what, served_at,
                     served_at - ready_reg_cycle));
    expect_access(1'b0, addr, 32'd0, value, 1'b0, {what, ", read back"});
    $display("NOTE %s: write %0d served, answered %0d reg_clk cycles after out_valid rose", what, polls,
             int'(served_at) - int'(ready_reg_cycle));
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
    @(rtick);
    base = reg_cycle + 1;
    plan_request(base, 1'b1, 2'd0, addr, wdata);
    plan_request(base + 1, 1'b1, 2'd0, addr, ~wdata);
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
      index = int'(a.cycle) - int'(base) - 2;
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
        fail($sformatf("%s: passing response %0d not on rs_ack on reg cycle %0d", what, i, base + 2 + i));
    if (own_count != 2)
      fail($sformatf("%s: %0d own responses with rs_err, expected the refusal and the held request", what,
                     own_count));
    else if (own_at[0] != base + stream + 2 || own_at[1] != base + stream + 3)
      fail($sformatf("%s: own responses on reg cycles %0d and %0d, expected %0d and %0d", what, own_at[0],
                     own_at[1], base + stream + 2, base + stream + 3));
    check_quiet(what);
    wait_port_ready(what);
    expect_access(1'b0, addr, 32'd0, value_after, 1'b0, {what, ", read back"});
  endtask

  // =========================================================================
  // Register-port reset in traffic
  // =========================================================================

  int lost_after_release = 0;
  int port_sweep_answered = 0;
  int port_sweep_cut = 0;

  task automatic port_reset(input int delay, input int edge_number, input logic [9:0] addr,
                            input logic [31:0] old_value, input logic [31:0] new_value);
    int unsigned start;
    int unsigned released;
    int unsigned asked;
    bit got;
    bit answered;
    ack_t a;
    string what;
    answered = 1'b0;
    what = $sformatf("reg_rst_n %0d clk cycles after a write, request on edge %0d after release", delay, edge_number);

    // write in flight, then the reset at a clk edge
    @(rtick);
    start = reg_cycle + 1;
    plan_request(start, 1'b1, 2'd0, addr, new_value);
    wait_reg_cycle(start);
    repeat (delay + 1) @(ctick);
    step_clear_of_clock_edges();
    reg_rst_n = 1'b0;
    #(ASSERT_SETTLE_NS);
    if ({rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata} !== '0)
      fail({what, ": rs_ pins not 0 at the assertion of reg_rst_n"});

    // an answer already on the pins before the first reset edge is the normal one
    @(posedge reg_clk);
    @(rtick);
    while (acks.size() != 0) begin
      a = acks.pop_front();
      if (a.cycle >= reg_cycle)
        fail({what, ": answered while reg_rst_n low, ", ack_text(a)});
      else if (a.err !== 1'b0 || a.rdata !== '0)
        fail({what, ": write answered before the reset with ", ack_text(a)});
      else
        answered = 1'b1;
    end
    if (answered)
      port_sweep_answered++;
    else
      port_sweep_cut++;
    check_quiet(what);

    // traffic that arrives during the reset is lost
    plan_request(reg_cycle + 1, 1'b1, 2'd1, 10'h155, 32'hA5A5_0001);
    plan_request(reg_cycle + 2, 1'b0, 2'd0, 10'h000, 32'd0);
    plan_response(reg_cycle + 3, 1'b0, 32'h0BAD_F00D);
    repeat (PORT_RESET_CYCLES - 2) @(rtick);
    plan_request(reg_cycle + edge_number, 1'b0, 2'd0, addr, 32'd0);
    @(rtick);
    step_clear_of_clock_edges();
    reg_rst_n = 1'b1;
    released = reg_cycle;
    asked = released + edge_number - 1;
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
  endtask

  // =========================================================================
  // Resets swept across one handshake
  // =========================================================================

  // The assertion moves in steps of SWEEP_STEP_PS relative to the rising
  // reg_clk edge that takes the request, up to a little after the answer. The
  // step shares no factor with either clock period, so the trials meet new
  // phases of both clocks.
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

  function automatic longint edge_phase(input longint t, input longint first, input longint period);
    return ((t - first) % period + period) % period;
  endfunction

  function automatic longint reg_rise_ps();
    return longint'(REG_PHASE_NS * 1000.0);
  endfunction

  function automatic longint reg_period_ps();
    return longint'(REG_PERIOD_NS * 1000.0);
  endfunction

  // Time of the present rtick, counted from the reg_clk cycles, because
  // some simulators resolve $realtime to 1 ns only
  function automatic longint rtick_ps();
    return reg_rise_ps() + reg_period_ps() / 2 + longint'(reg_cycle - 1) * reg_period_ps();
  endfunction

  // A reset edge in the time step of a clock edge, rising or falling, may be
  // seen by that edge or not, so such a time is moved by 1 ps.
  function automatic longint off_edges(input longint t);
    return clear_of_clock_edges(t);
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
    expect_access(1'b1, CORE_SWEEP_ADDR, value, 32'd0, 1'b0, {what, ", write before the read"});
    @(rtick);
    start = reg_cycle + 1;
    assert_at = off_edges(rtick_ps() + reg_period_ps() + reg_period_ps() / 2 + offset);
    release_at = off_edges(assert_at + CORE_RESET_CYCLES * period_ps);
    plan_request(start, 1'b0, 2'd0, CORE_SWEEP_ADDR, 32'd0);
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
    @(rtick);
    start = reg_cycle + 1;
    take_at = rtick_ps() + reg_period_ps() + reg_period_ps() / 2;
    assert_at = off_edges(take_at + offset);
    release_at = off_edges(assert_at + PORT_RESET_CYCLES * reg_period_ps());
    late = take_at > assert_at + reg_period_ps() - edge_phase(assert_at, reg_rise_ps(), reg_period_ps());
    plan_request(start, 1'b1, 2'd0, PORT_SWEEP_ADDR, value);
    fork
      begin
        #(real'(assert_at - rtick_ps()) / 1000.0);
        reg_rst_n = 1'b0;
        #(real'(release_at - assert_at) / 1000.0);
        reg_rst_n = 1'b1;
      end
    join_none
    while (rtick_ps() < release_at)
      @(rtick);

    // the rs_ pins are 0 from the assertion on, so an answer came before it
    answered = 1'b0;
    if (acks.size() != 0) begin
      a = acks.pop_front();
      answered = 1'b1;
      if (a.err !== 1'b0 || a.rdata !== '0)
        fail({what, ": answered before the reset with ", ack_text(a)});
    end
    check_quiet(what);

    third_at = release_at + 3 * reg_period_ps() - edge_phase(release_at, reg_rise_ps(), reg_period_ps());
    third = reg_cycle + int'((third_at - reg_period_ps() / 2 - rtick_ps()) / reg_period_ps());
    plan_request(third, 1'b0, 2'd0, PORT_SWEEP_ADDR, 32'd0);
    plan_request(third + 1, 1'b0, 2'd0, PORT_SWEEP_ADDR, 32'd0);
    wait_reg_cycle(third + 1);
    wait_ack(third + 1, ACCESS_TIMEOUT, got, a);
    repeat (4) @(rtick);
    if (!got) begin
      fail({what, ": neither read after the release answered"});
      return;
    end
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
    check_quiet(what);
    current = a.rdata;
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

  // =========================================================================
  // Misbehaving master
  // =========================================================================

  // A second hop-0 request while the first is in progress, with an optional
  // passing response on rn_ack (passing > 0) passing-1 cycles after it.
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
    @(rtick);
    first = reg_cycle + 1;
    second = first + gap;
    pass_at = second + passing - 1;
    plan_request(first, write1, 2'd0, addr1, wdata1);
    plan_request(second, write2, 2'd0, addr2, wdata2);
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
        if (a.cycle != pass_at + 1)
          fail($sformatf("%s: passing response on reg cycle %0d, expected %0d", what, a.cycle, pass_at + 1));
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
    else if (refusal_at > second + (passing != 0 ? 3 : 2))
      fail($sformatf("%s: refusal on reg cycle %0d, %0d cycles after the second request", what, refusal_at,
                     refusal_at - second));
    if (answers != 1)
      fail($sformatf("%s: first request answered %0d times with err %b rdata %h", what, answers, err1, rdata1));
    check_quiet(what);
  endtask

  task automatic beyond_chain(input int hop, input logic write, input logic [9:0] addr, input logic [31:0] wdata);
    int unsigned at;
    string what;
    what = $sformatf("hop %0d request", hop);
    @(rtick);
    at = reg_cycle + 1;
    plan_request(at, write, hop[1:0], addr, wdata);
    wait_reg_cycle(at + 1);
    if (forwards.size() == 0)
      fail({what, ": not on rs_ one cycle later"});
    else begin
      forward_t f;
      f = forwards.pop_front();
      if (f.cycle != at + 1 || f.hop !== hop[1:0] - 2'd1 || f.write !== write || f.addr !== addr || f.wdata !== wdata)
        fail($sformatf("%s: expected on reg cycle %0d hop %0d write %b addr %h wdata %h, got %s", what, at + 1, hop - 1,
                       write, addr, wdata, forward_text(f)));
    end
    wait_reg_cycle(at + ACCESS_TIMEOUT);
    check_quiet({what, ", no response expected"});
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
    @(rtick);
    base = reg_cycle + 1;
    if (own)
      plan_request(base, write, 2'd0, addr, wdata);
    for (int i = 0; i < length; i++)
      plan_response(base + start + i, i[0], 32'hC0DE_0000 | (i << 8) | start);
    if (second != 0)
      plan_request(base + second, 1'b1, 2'd0, addr, second_data);
    wait_reg_cycle(base + start + length + ACCESS_TIMEOUT);

    passed = '0;
    own_count = 0;
    own_at = 0;
    while (acks.size() != 0) begin
      int index;
      a = acks.pop_front();
      index = int'(a.cycle) - int'(base) - start - 1;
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
        fail($sformatf("%s: passing response %0d not on rs_ack on reg cycle %0d", what, i, base + start + i + 1));
    if (own && own_count != 1)
      fail($sformatf("%s: own response seen %0d times", what, own_count));
    if (own && own_count == 1 && length >= 8 && own_at != base + start + length + 1)
      fail($sformatf("%s: own response on reg cycle %0d, expected the first free cycle %0d", what, own_at,
                     base + start + length + 1));
    check_quiet(what);
  endtask

  // =========================================================================
  // Background accesses during traffic
  // =========================================================================

  bit background_busy = 1'b0;

  task automatic wait_background();
    while (background_busy)
      @(ctick);
  endtask

  task automatic start_background();
    if (background_busy)
      fail("background access still running when the next one starts");
    wait_background();
    background_busy = 1'b1;
  endtask

  // =========================================================================
  // Case file
  // =========================================================================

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
    $display("ERROR case line %0d cannot be read: %s", line_number, line);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic run_line(input string line);
    logic [63:0] f[13];
    logic [31:0] period_a [4];
    logic [31:0] period_b [4];
    int n;
    byte command;
    command = line.getc(0);
    case (command)
      "D": begin
        n = $sscanf(line, "D %d", f[0]);
        if (n != 1) bad_line(line);
        deadline = core_cycle + f[0];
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
        check_quiet("before access");
        if (command == "W")
          expect_access(1'b1, f[0][9:0], f[1][31:0], 32'd0, f[2][0], "register");
        else
          expect_access(1'b0, f[0][9:0], 32'd0, f[1][31:0], f[2][0], "register");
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

      "X": begin
        n = $sscanf(line, "X %d %d %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5]);
        if (n != 6) bad_line(line);
        wait_background();
        reset_during_access(int'(f[0]), f[1][0], f[2][9:0], f[3][31:0], f[4][31:0], f[5][31:0]);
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
        start_background();
        fork
          begin
            automatic int          delay = int'(f[0]);
            automatic int          edge_number = int'(f[1]);
            automatic logic [9:0]  addr = f[2][9:0];
            automatic logic [31:0] old_value = f[3][31:0];
            automatic logic [31:0] new_value = f[4][31:0];
            port_reset(delay, edge_number, addr, old_value, new_value);
            background_busy = 1'b0;
          end
        join_none
        resets++;
      end

      "V": begin
        n = $sscanf(line, "V %d %h %h %h %h", f[0], f[1], f[2], f[3], f[4]);
        if (n != 5) bad_line(line);
        start_background();
        fork
          begin
            automatic logic        write = f[0][0];
            automatic logic [9:0]  addr = f[1][9:0];
            automatic logic [31:0] wdata = f[2][31:0];
            automatic logic [31:0] rdata = f[3][31:0];
            automatic logic        err = f[4][0];
            expect_access(write, addr, wdata, rdata, err, "access during traffic");
            background_busy = 1'b0;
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

      "M": begin
        n = $sscanf(line, "M %d", f[0]);
        if (n != 1) bad_line(line);
        garbage_fields = f[0][0];
      end

      "F": print_throughput = 1'b1;

      "#": ;

      default: bad_line(line);
    endcase
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin
    string cases;
    string path;
    string line;
    int status;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    // Another release's cases, such as those of an RTL copy, from +cases=FOLDER
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    path = {cases, "/", test_name, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    wait (clocks_started);
    $display("case %s, clk period %0.3f ns, reg_clk period %0.3f ns", path, clk_period_ns, REG_PERIOD_NS);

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
    wait_port_ready("power-on");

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
    check_quiet("end of case");

    // The two reset runs end with a reset swept across a handshake
    if (test_name == "core_reset")
      core_reset_sweep();
    if (test_name == "reg_reset")
      port_reset_sweep();

    $display("summary: %0d case lines, %0d compared cycles, %0d register transactions, %0d resets, %0d clk cycles",
             line_number, sample_cycles, register_accesses, resets, core_cycle);
    $display("NOTE out_valid rose %0d to %0d clk cycles after rst_n rose", rise_min, rise_max);
    // a sweep that never fell on both sides of the answer did not cross the handshake
    if (sweep_refused + sweep_served != 0) begin
      $display("NOTE core reset sweep: %0d requests refused, %0d served before the reset", sweep_refused, sweep_served);
      if (sweep_refused == 0 || sweep_served == 0)
        fail("core reset sweep did not span the handshake");
    end
    if (port_sweep_answered + port_sweep_cut != 0) begin
      $display("NOTE port reset sweep: %0d writes cut by the reset, %0d answered before it", port_sweep_cut,
               port_sweep_answered);
      if (port_sweep_cut == 0 || port_sweep_answered == 0)
        fail("port reset sweep did not span the handshake");
    end
    if (read_sweep_served + read_sweep_refused != 0) begin
      $display("NOTE core reset swept across a read: %0d answered with the value before the reset, %0d with rs_err",
               read_sweep_served, read_sweep_refused);
      if (read_sweep_served == 0 || read_sweep_refused == 0)
        fail("core reset sweep across a read did not span the handshake");
    end
    if (write_sweep_answered + write_sweep_performed + write_sweep_dropped != 0) begin
      $display("NOTE port reset swept across a write: %0d answered, %0d performed without an answer, %0d dropped",
               write_sweep_answered, write_sweep_performed, write_sweep_dropped);
      if (write_sweep_answered == 0 || write_sweep_performed == 0 || write_sweep_dropped == 0)
        fail("port reset sweep across a write did not span the handshake");
    end
    if (lost_after_release != 0)
      $display("NOTE %0d requests sampled within %0d reg_clk edges of reg_rst_n release were not taken", lost_after_release,
               PORT_SYNC_EDGES);
    $display("FIGURE cycles %0d", core_cycle);
    if (print_throughput) begin
      $display("FIGURE samples_per_cycle %0.3f", last_valid > first_valid ?
               8.0 * real'(valid_cycles) / real'(last_valid - first_valid + 1) : 0.0);
      $display("FIGURE workload_start_ns %0d", longint'(traffic_first));
      $display("FIGURE workload_end_ns %0d", longint'(traffic_last));
    end
    if (sample_cycles == 0)
      fail("the case compared no output cycle");
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
