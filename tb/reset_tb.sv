// ---------------------------------------------------------------------------
// reset_tb.sv : resets swept across both clocks and the handshake
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam string  VERDICT        = "RESETS";
  localparam longint REG_PERIOD_PS  = 4000;
  localparam longint REG_RISE_PS    = 1370;
  localparam int     CORE_RESET_CYCLES = 8;
  localparam longint PORT_RESET_PS  = 6 * REG_PERIOD_PS;
  localparam int     ACCESS_TIMEOUT = 64;
  localparam int     READY_POLLS    = 100;
  localparam int     MAX_REPORTS    = 12;

  // The assertion is placed relative to the reg_clk edge that takes the
  // request, from one reg_clk period before it to a little after the end of
  // the handshake. The step shares no factor with either period, so
  // successive trials meet new phases of both clocks.
  localparam longint SWEEP_STEP_PS  = 37;
  localparam longint SWEEP_FROM_PS  = -4500;
  localparam longint SWEEP_TO_PS    = 28000;

  // Extra trials a few ps either side of an edge, at this many points
  localparam int     EDGE_POINTS    = 8;
  localparam longint EDGE_MARGIN_PS = 3;

  localparam logic [9:0] ADDR_STATUS = 10'h001;

  `include "nlc_bench_common.svh"

  // =========================================================================
  // Design under test
  // =========================================================================

  laredo_nlc u_dut (.*);

  // =========================================================================
  // Reporting
  // =========================================================================

  typedef enum int {
    ALIGNMENT,
    PAYLOAD,
    RESPONSE,
    TRAFFIC,
    KINDS
  } kind_t;

  int    errors = 0;
  int    kind_errors[KINDS];
  string phase = "power-on";

  task automatic finish();
    string names[KINDS];
    names[ALIGNMENT] = "reset alignment";
    names[PAYLOAD]   = "request payload";
    names[RESPONSE]  = "response payload";
    names[TRAFFIC]   = "register traffic";
    for (int k = 0; k < KINDS; k++)
      if (kind_errors[k] != 0)
        $display("NOTE %0d errors of %s", kind_errors[k], names[k]);
    if (errors == 0)
      $display("RESETS PASS");
    else begin
      $display("RESETS FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // A few reports of each kind are printed, so that one kind cannot hide
  // another.
  task automatic fail(input kind_t kind, input string message);
    errors++;
    kind_errors[kind]++;
    if (kind_errors[kind] <= MAX_REPORTS)
      $display("ERROR %0d ps, %s: %s", now_ps(), phase, message);
  endtask

  // =========================================================================
  // Clocks
  // =========================================================================

  // clk from +period_ns (941 ps where none is given), low for the longer half
  // of an odd period, so that it first rises at clk_rise_ps
  longint clk_period_ps = 941;
  longint clk_rise_ps   = 471;
  longint core_reset_ps = CORE_RESET_CYCLES * 941;

  initial begin
    clk_period_ps = clk_period_from_plusargs();
    clk_rise_ps   = clk_period_ps - clk_period_ps / 2;
    core_reset_ps = CORE_RESET_CYCLES * clk_period_ps;
    $display("clk period %0d ps, reg_clk period %0d ps", clk_period_ps, REG_PERIOD_PS);
    run_clk(real'(clk_rise_ps) / 1000.0, real'(clk_period_ps / 2) / 1000.0);
  end

  initial
    run_reg_clk(real'(REG_RISE_PS) / 1000.0, real'(REG_PERIOD_PS) / 1000.0);

  function automatic longint now_ps();
    return bench_time_ps();
  endfunction

  // Rising edges fall at first + k * period, so edge times are computed
  // rather than watched, which leaves no race with the edge itself.
  function automatic longint edge_phase(input longint t, input longint first, input longint period);
    return ((t - first) % period + period) % period;
  endfunction

  function automatic longint nearest_edge(input longint t, input longint first, input longint period);
    longint p;
    p = edge_phase(t, first, period);
    return 2 * p < period ? t - p : t + period - p;
  endfunction

  function automatic longint next_edge(input longint t, input longint first, input longint period);
    longint p;
    p = edge_phase(t, first, period);
    return p == 0 ? t + period : t + period - p;
  endfunction

`ifndef RESET_TB_NETLIST
  // =========================================================================
  // Reset alignment
  // =========================================================================

  // The alignment and payload checks below watch nets inside the RTL, which a
  // flat netlist does not keep, so a netlist run (RESET_TB_NETLIST defined)
  // leaves them out and judges the pins alone.

  int core_reset_changes = 0;
  int port_reset_changes = 0;

  always @(u_dut.rst) begin
    longint offset;
    offset = edge_phase(now_ps(), clk_rise_ps, clk_period_ps);
    core_reset_changes++;
    if (offset != 0)
      fail(ALIGNMENT, $sformatf("u_dut.rst changed to %b %0d ps after a rising clk edge, not on one", u_dut.rst,
                                offset));
  end

  always @(u_dut.reg_rst) begin
    longint offset;
    offset = edge_phase(now_ps(), REG_RISE_PS, REG_PERIOD_PS);
    port_reset_changes++;
    if (offset != 0)
      fail(ALIGNMENT, $sformatf("u_dut.reg_rst changed to %b %0d ps after a rising reg_clk edge, not on one",
                                u_dut.reg_rst, offset));
  end

  // =========================================================================
  // Handshake payload stability
  // =========================================================================

  // Each payload is judged against its level just before the time step in
  // which it changes, because a load and the rise of its own level share an
  // edge. One process follows both, so the order in which the simulator
  // wakes processes within a time step does not matter.
  bit          request_level = 1'b0;
  bit          request_level_before = 1'b0;
  longint      request_level_at = -1;
  logic [42:0] request_payload;
  int          request_changes = 0;

  always @(u_dut.u_regport.request, u_dut.u_regs.u_sync_request.meta, u_dut.u_regs.u_sync_request.sync,
           u_dut.u_regport.request_write, u_dut.u_regport.request_address, u_dut.u_regport.request_wdata) begin
    longint      t;
    bit          level;
    bit          level_then;
    logic [42:0] payload;
    t = now_ps();
    level = u_dut.u_regport.request === 1'b1 || u_dut.u_regs.u_sync_request.meta === 1'b1
            || u_dut.u_regs.u_sync_request.sync === 1'b1;
    payload = {u_dut.u_regport.request_write, u_dut.u_regport.request_address, u_dut.u_regport.request_wdata};
    if (payload !== request_payload) begin
      level_then = request_level_at == t ? request_level_before : request_level;
      request_changes++;
      if (level_then)
        fail(PAYLOAD, $sformatf("request payload changed from write %b address %h data %h to write %b address %h data %h while the request level was high (now port %b, core stages %b %b)",
                                request_payload[42], request_payload[41:32], request_payload[31:0], payload[42],
                                payload[41:32], payload[31:0], u_dut.u_regport.request,
                                u_dut.u_regs.u_sync_request.meta, u_dut.u_regs.u_sync_request.sync));
      request_payload = payload;
    end
    if (level != request_level) begin
      if (request_level_at != t) begin
        request_level_before = request_level;
        request_level_at = t;
      end
      request_level = level;
    end
  end

  bit          acknowledge_level = 1'b0;
  bit          acknowledge_level_before = 1'b0;
  longint      acknowledge_level_at = -1;
  logic [32:0] response_payload;
  int          response_changes = 0;

  always @(u_dut.u_regs.acknowledge, u_dut.u_regport.u_sync_acknowledge.meta, u_dut.u_regport.u_sync_acknowledge.sync,
           u_dut.u_regs.response_error, u_dut.u_regs.response_rdata) begin
    longint      t;
    bit          level;
    bit          level_then;
    logic [32:0] payload;
    t = now_ps();
    level = u_dut.u_regs.acknowledge === 1'b1 || u_dut.u_regport.u_sync_acknowledge.meta === 1'b1
            || u_dut.u_regport.u_sync_acknowledge.sync === 1'b1;
    payload = {u_dut.u_regs.response_error, u_dut.u_regs.response_rdata};
    if (payload !== response_payload) begin
      level_then = acknowledge_level_at == t ? acknowledge_level_before : acknowledge_level;
      response_changes++;
      if (level_then)
        fail(RESPONSE, $sformatf("response changed from error %b data %h to error %b data %h while the acknowledge level was high (now core %b, port stages %b %b)",
                                 response_payload[32], response_payload[31:0], payload[32], payload[31:0],
                                 u_dut.u_regs.acknowledge, u_dut.u_regport.u_sync_acknowledge.meta,
                                 u_dut.u_regport.u_sync_acknowledge.sync));
      response_payload = payload;
    end
    if (level != acknowledge_level) begin
      if (acknowledge_level_at != t) begin
        acknowledge_level_before = acknowledge_level;
        acknowledge_level_at = t;
      end
      acknowledge_level = level;
    end
  end

`endif

  // =========================================================================
  // Register master on the chain pins
  // =========================================================================

  typedef struct {
    int unsigned cycle;
    longint      at;
    logic        err;
    logic [31:0] rdata;
  } answer_t;

  // Every register-side action happens on rtick, at the falling reg_clk edge,
  // so a request driven there is taken by the rising edge 2 ns later.
  answer_t     answers[$];
  logic [31:0] lfsr = 32'h7F4A_7C15;

  always @(negedge reg_clk) begin
    reg_cycle++;
    if (rs_ack === 1'b1)
      answers.push_back('{reg_cycle, now_ps(), rs_err, rs_rdata});
    if (rs_req === 1'b1)
      fail(TRAFFIC, $sformatf("request on rs_ with hop %0d, although every request is for this macro", rs_hop));
    drive_rn_pins(1'b0, 32'd0);
    -> rtick;
  end

  // Sample traffic on the west pins; decisions stay invalid, so no loop and
  // no register moves by itself.
  always @(negedge clk) begin
    adc_a_data = next_lfsr(adc_a_data ^ 32'h1);
    adc_b_data = next_lfsr(adc_b_data ^ 32'h2);
  end

  task automatic check_quiet(input string where);
    while (answers.size() != 0) begin
      answer_t a;
      a = answers.pop_front();
      fail(TRAFFIC, $sformatf("%s: unexpected answer on reg cycle %0d, err %b rdata %h", where, a.cycle, a.err,
                              a.rdata));
    end
  endtask

  // One request, driven on the given rtick, and its answer
  task automatic access_at(input int unsigned cycle, input logic write, input logic [9:0] addr,
                           input logic [31:0] wdata, output bit got, output answer_t a);
    plan_request(cycle, write, 2'd0, addr, wdata);
    wait_reg_cycle(cycle);
    while (answers.size() == 0 && reg_cycle <= cycle + ACCESS_TIMEOUT)
      @(rtick);
    got = answers.size() != 0;
    a = got ? answers.pop_front() : '{0, 0, 1'b0, 32'd0};
  endtask

  task automatic access(input logic write, input logic [9:0] addr, input logic [31:0] wdata, output bit got,
                        output answer_t a);
    @(rtick);
    access_at(reg_cycle + 1, write, addr, wdata, got, a);
  endtask

  // Polls STATUS until the port serves it
  task automatic wait_ready();
    bit got;
    answer_t a;
    for (int poll = 0; poll < READY_POLLS; poll++) begin
      access(1'b0, ADDR_STATUS, 32'd0, got, a);
      if (!got) begin
        fail(TRAFFIC, "STATUS poll not answered");
        return;
      end
      if (a.err === 1'b0) begin
        if (a.rdata[0] !== 1'b1)
          fail(TRAFFIC, $sformatf("STATUS served with core ready 0 (%h)", a.rdata));
        check_quiet("ready poll");
        return;
      end
      if (a.rdata !== '0)
        fail(TRAFFIC, $sformatf("refused STATUS poll with rdata %h", a.rdata));
    end
    fail(TRAFFIC, $sformatf("port still refusing after %0d STATUS polls", READY_POLLS));
  endtask

  // =========================================================================
  // Writable registers and their expected contents
  // =========================================================================

  // Register 0 is DEC_LATENCY, 1 to 7 are reader A's and 8 to 14 reader B's,
  // in the order CONTROL, GAINS, TARGET, TARGET_TAIL, TA_THRESH, COEF,
  // TABLE_INDEX. The table window is left out, since it is open only with
  // adaptation off.
  localparam int REGISTERS = 15;

  function automatic logic [9:0] address_of(input int r);
    logic [7:0] offset;
    if (r == 0)
      return 10'h002;
    case ((r - 1) % 7)
      0:       offset = 8'h00;
      1:       offset = 8'h01;
      2:       offset = 8'h02;
      3:       offset = 8'h03;
      4:       offset = 8'h04;
      5:       offset = 8'h05;
      default: offset = 8'h08;
    endcase
    return {r > 7 ? 2'd2 : 2'd1, offset};
  endfunction

  function automatic logic [31:0] mask_of(input int r);
    if (r == 0)
      return 32'h0000_003F;
    case ((r - 1) % 7)
      0:       return 32'h0000_001F;
      1:       return 32'h000F_FFFF;
      2:       return 32'hFFFF_FFFF;
      3:       return 32'h0000_FFFF;
      4:       return 32'h0FFF_0FFF;
      5:       return 32'h0000_0FFF;
      default: return 32'h0000_00FF;
    endcase
  endfunction

  function automatic logic [31:0] reset_of(input int r);
    if (r == 0)
      return 32'd24;
    case ((r - 1) % 7)
      0:       return 32'h0000_001F;
      1:       return 32'h0004_8656;
      2:       return 32'h1020_2010;
      3:       return 32'h0000_3000;
      4:       return 32'h0300_0400;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // What a read returns after a write of wdata; COEF reads sign-extended
  function automatic logic [31:0] read_form(input int r, input logic [31:0] wdata);
    logic [31:0] value;
    value = wdata & mask_of(r);
    if (r != 0 && (r - 1) % 7 == 5)
      value = {{20{value[11]}}, value[11:0]};
    return value;
  endfunction

  function automatic string name_of(input int r);
    return $sformatf("register %03h", address_of(r));
  endfunction

  // Contents as the master knows them: one value, or two after a write that
  // was cut without an answer. Every value ever written is kept, so that a
  // write at a wrong address or with wrong data is told apart.
  logic [31:0] expected [REGISTERS];
  logic [31:0] alternative [REGISTERS];
  bit          undecided [REGISTERS];
  bit          written [longint];

  function automatic longint written_key(input int r, input logic [31:0] value);
    return (longint'(r) << 32) | longint'(value);
  endfunction

  task automatic reset_contents();
    for (int r = 0; r < REGISTERS; r++) begin
      expected[r] = reset_of(r);
      undecided[r] = 1'b0;
      written[written_key(r, reset_of(r))] = 1'b1;
    end
  endtask

  // A new write value, unlike any written to the register before where the
  // field is wide enough, and never the present value or the reset value
  task automatic fresh_value(input int r, output logic [31:0] wdata);
    logic [31:0] value;
    for (int attempt = 0; attempt < 64; attempt++) begin
      lfsr = next_lfsr(lfsr);
      wdata = r == 0 ? 32'd1 + lfsr % 32'd63 : lfsr;
      value = read_form(r, wdata);
      if (value !== expected[r] && value !== reset_of(r) && (attempt >= 48 || !written.exists(written_key(r, value))))
        break;
    end
  endtask

  task automatic note_write(input int r, input logic [31:0] wdata);
    written[written_key(r, read_form(r, wdata))] = 1'b1;
  endtask

  // Reads every register back and judges it against what was written
  task automatic read_back(input int first);
    bit got;
    answer_t a;
    for (int i = 0; i < REGISTERS; i++) begin
      int r;
      r = (first + i) % REGISTERS;
      access(1'b0, address_of(r), 32'd0, got, a);
      if (!got || a.err !== 1'b0) begin
        fail(TRAFFIC, $sformatf("read back of %s: got %b err %b", name_of(r), got, a.err));
        continue;
      end
      judge_value(r, a.rdata, "read back");
    end
    check_quiet("read back");
  endtask

  task automatic judge_value(input int r, input logic [31:0] value, input string what);
    if (value === expected[r] || (undecided[r] && value === alternative[r])) begin
      expected[r] = value;
      undecided[r] = 1'b0;
      return;
    end
    if (!written.exists(written_key(r, value)))
      fail(TRAFFIC, $sformatf("%s: %s holds %h, a value never written to it (expected %h%s)", what, name_of(r), value,
                              expected[r], undecided[r] ? $sformatf(" or %h", alternative[r]) : ""));
    else
      fail(TRAFFIC, $sformatf("%s: %s holds %h, an earlier value (expected %h%s)", what, name_of(r), value,
                              expected[r], undecided[r] ? $sformatf(" or %h", alternative[r]) : ""));
    expected[r] = value;
    undecided[r] = 1'b0;
  endtask

  task automatic write_checked(input int r, input logic [31:0] wdata);
    bit got;
    answer_t a;
    note_write(r, wdata);
    access(1'b1, address_of(r), wdata, got, a);
    if (!got || a.err !== 1'b0 || a.rdata !== '0)
      fail(TRAFFIC, $sformatf("write of %s with %h: got %b err %b rdata %h", name_of(r), wdata, got, a.err, a.rdata));
    else
      expected[r] = read_form(r, wdata);
    check_quiet("write");
  endtask

  // =========================================================================
  // Trials
  // =========================================================================

  typedef enum int {
    SNAP_NONE,
    SNAP_CLK,
    SNAP_REG
  } snap_t;

  // Sweeps: core reset across a read, core reset across a write, port reset
  // across a write, port reset across a read
  localparam int SWEEPS = 4;

  int trials [SWEEPS];
  int served [SWEEPS];
  int refused [SWEEPS];
  int cut_performed [SWEEPS];
  int cut_dropped [SWEEPS];
  int near_clk_edge [SWEEPS];
  int near_reg_edge [SWEEPS];
  int next_register = 0;
  bit reset_busy = 1'b0;

  task automatic pulse_reset(input bit core, input longint at, input longint release_at);
    reset_busy = 1'b1;
    fork
      begin
        #(real'(at - now_ps()) / 1000.0);
        if (core) begin
          rst_n = 1'b0;
          #(real'(release_at - at) / 1000.0);
          rst_n = 1'b1;
        end else begin
          reg_rst_n = 1'b0;
          #(real'(release_at - at) / 1000.0);
          reg_rst_n = 1'b1;
        end
        reset_busy = 1'b0;
      end
    join_none
  endtask

  // The port's registers reset on the second rising reg_clk edge after the
  // assertion, so a request taken on that edge or later is lost. An
  // assertion in the time step of an edge may count that edge or not.
  function automatic bit taken_late(input longint assert_at, input longint take_at);
    return edge_phase(assert_at, REG_RISE_PS, REG_PERIOD_PS) != 0
           && take_at > next_edge(assert_at, REG_RISE_PS, REG_PERIOD_PS);
  endfunction

  // The first read after a port reset goes to the fourth rising reg_clk edge
  // after the release, the first that the reset leaves to the port. It reads
  // the trial's own register, which tells whether a cut write was performed,
  // so a lost read is followed by a second one.
  task automatic first_read_after_release(input longint release_at, input int r, output bit got,
                                          output logic [31:0] value);
    longint      edge_at;
    int unsigned cycle;
    answer_t     a;
    edge_at = next_edge(release_at, REG_RISE_PS, REG_PERIOD_PS) + 3 * REG_PERIOD_PS;
    if (edge_phase(release_at, REG_RISE_PS, REG_PERIOD_PS) == 0)
      edge_at += REG_PERIOD_PS;
    cycle = reg_cycle + int'((edge_at - REG_PERIOD_PS / 2 - now_ps()) / REG_PERIOD_PS);
    access_at(cycle, 1'b0, address_of(r), 32'd0, got, a);
    if (!got || a.err !== 1'b0) begin
      fail(TRAFFIC, $sformatf("read on the fourth reg_clk edge after the release: got %b err %b", got, a.err));
      check_quiet("first read after the release");
      access(1'b0, address_of(r), 32'd0, got, a);
      if (!got || a.err !== 1'b0) begin
        fail(TRAFFIC, $sformatf("second read after the release: got %b err %b", got, a.err));
        got = 1'b0;
      end
    end
    value = a.rdata;
    check_quiet("first read after the release");
  endtask

  // One access to one register with a reset asserted at an offset from the
  // rising reg_clk edge that takes the request, or a few ps from the rising
  // edge of one clock nearest to that point. An assertion or a release that
  // would fall in the time step of an edge of either clock, rising or
  // falling, is moved 1 ps later, out of it.
  task automatic trial(input bit core, input bit write, input longint offset, input snap_t snap,
                       input longint margin);
    int unsigned drive_cycle;
    longint      take_at;
    longint      assert_at;
    longint      release_at;
    logic [31:0] wdata;
    logic [31:0] old_value;
    logic [31:0] value;
    int          sweep;
    int          r;
    bit          got;
    bit          answered;
    answer_t     a;

    sweep = core ? (write ? 1 : 0) : (write ? 2 : 3);
    r = next_register;
    next_register = (next_register + 1) % REGISTERS;
    phase = "trial set-up";

    // a read needs a value that differs from the reset value
    if (!write && expected[r] === reset_of(r)) begin
      fresh_value(r, wdata);
      write_checked(r, wdata);
    end
    old_value = expected[r];
    wdata = '0;
    if (write) begin
      fresh_value(r, wdata);
      note_write(r, wdata);
    end

    // request and reset
    @(rtick);
    drive_cycle = reg_cycle + 1;
    take_at = now_ps() + REG_PERIOD_PS + REG_PERIOD_PS / 2;
    assert_at = take_at + offset;
    if (snap == SNAP_CLK)
      assert_at = nearest_edge(assert_at, clk_rise_ps, clk_period_ps) + margin;
    else if (snap == SNAP_REG)
      assert_at = nearest_edge(assert_at, REG_RISE_PS, REG_PERIOD_PS) + margin;
    if (assert_at <= now_ps())
      assert_at = now_ps() + 1;
    assert_at = clear_of_clock_edges(assert_at);
    release_at = clear_of_clock_edges(assert_at + (core ? core_reset_ps : PORT_RESET_PS));
    phase = $sformatf("%s of %s, %s asserted %0d ps from the take edge", write ? "write" : "read", name_of(r),
                      core ? "rst_n" : "reg_rst_n", assert_at - take_at);
    trials[sweep]++;
    if (edge_phase(assert_at + EDGE_MARGIN_PS, clk_rise_ps, clk_period_ps) <= 2 * EDGE_MARGIN_PS)
      near_clk_edge[sweep]++;
    if (edge_phase(assert_at + EDGE_MARGIN_PS, REG_RISE_PS, REG_PERIOD_PS) <= 2 * EDGE_MARGIN_PS)
      near_reg_edge[sweep]++;
    pulse_reset(core, assert_at, release_at);
    plan_request(drive_cycle, write, 2'd0, address_of(r), wdata);
    wait_reg_cycle(drive_cycle);

    if (core) begin
      // Answered once, with the true result or with rs_err. The reset then
      // returns every register to its reset value.
      while (answers.size() == 0 && reg_cycle <= drive_cycle + ACCESS_TIMEOUT)
        @(rtick);
      if (answers.size() == 0)
        fail(TRAFFIC, "request not answered");
      else begin
        a = answers.pop_front();
        if (a.err === 1'b1 && a.rdata === '0)
          refused[sweep]++;
        else if (a.err === 1'b0 && a.rdata === (write ? 32'd0 : old_value))
          served[sweep]++;
        else
          fail(TRAFFIC, $sformatf("answered with err %b rdata %h, expected rs_err or the %s", a.err, a.rdata,
                                  write ? "write's rdata 0" : $sformatf("value %h read before the reset", old_value)));
      end
      while (reset_busy)
        @(rtick);
      check_quiet("after the answer");
      reset_contents();
      wait_ready();
    end else begin
      // Answered before the reset, or else performed once or not at all
      while (reset_busy)
        @(rtick);
      answered = answers.size() != 0;
      if (answered) begin
        a = answers.pop_front();
        if (a.at > assert_at)
          fail(TRAFFIC, $sformatf("answered on reg cycle %0d, after reg_rst_n fell", a.cycle));
        else if (a.err !== 1'b0 || a.rdata !== (write ? 32'd0 : old_value))
          fail(TRAFFIC, $sformatf("answered before the reset with err %b rdata %h, expected err 0 rdata %h", a.err,
                                  a.rdata, write ? 32'd0 : old_value));
        if (write)
          expected[r] = read_form(r, wdata);
        served[sweep]++;
      end else if (write) begin
        alternative[r] = read_form(r, wdata);
        undecided[r] = 1'b1;
      end else
        cut_dropped[sweep]++;
      check_quiet("after the port reset");

      first_read_after_release(release_at, r, got, value);
      if (got && write && !answered) begin
        if (value !== read_form(r, wdata))
          cut_dropped[sweep]++;
        else if (taken_late(assert_at, take_at))
          fail(TRAFFIC, "write taken on the second reg_clk edge after the assertion or later was performed");
        else
          cut_performed[sweep]++;
      end
      if (got)
        judge_value(r, value, "first read after the release");
    end

    read_back(r);
    phase = "between trials";
  endtask

  task automatic sweep_trials(input bit core, input bit write);
    for (longint offset = SWEEP_FROM_PS; offset <= SWEEP_TO_PS; offset += SWEEP_STEP_PS)
      trial(core, write, offset, SNAP_NONE, 0);
    for (int point = 0; point < EDGE_POINTS; point++) begin
      longint offset;
      offset = SWEEP_FROM_PS + point * (SWEEP_TO_PS - SWEEP_FROM_PS) / (EDGE_POINTS - 1);
      trial(core, write, offset, SNAP_CLK, -EDGE_MARGIN_PS);
      trial(core, write, offset, SNAP_CLK, EDGE_MARGIN_PS);
      trial(core, write, offset, SNAP_REG, -EDGE_MARGIN_PS);
      trial(core, write, offset, SNAP_REG, EDGE_MARGIN_PS);
    end
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin
    string names[SWEEPS];
    names[0] = "core reset across a read";
    names[1] = "core reset across a write";
    names[2] = "port reset across a write";
    names[3] = "port reset across a read";

    // The checks place events to the ps, which a simulator that resolves
    // $realtime to 1 ns only cannot do.
    #0.1;
    if (now_ps() != 100) begin
      fail(TRAFFIC, $sformatf("$realtime reads %0d ps at 100 ps, so edge times cannot be checked", now_ps()));
      finish();
    end

    // power-on: both resets fall before the first clock edge
    step_clear_of_clock_edges();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(real'(PORT_RESET_PS) / 1000.0);
    step_clear_of_clock_edges();
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    reset_contents();
    repeat (4) @(rtick);
    wait_ready();
    phase = "start";
    read_back(0);

    sweep_trials(1'b1, 1'b0);
    sweep_trials(1'b1, 1'b1);
    sweep_trials(1'b0, 1'b1);
    sweep_trials(1'b0, 1'b0);

    phase = "end";
    repeat (8) @(rtick);
    check_quiet("end");
`ifndef RESET_TB_NETLIST
    $display("NOTE reset net changes checked: %0d of u_dut.rst, %0d of u_dut.reg_rst", core_reset_changes,
             port_reset_changes);
    $display("NOTE payload changes checked: %0d of the request, %0d of the response", request_changes, response_changes);
`else
    $display("NOTE netlist run: the reset alignment and payload checks, which watch nets inside the RTL, were not made");
`endif
    $display("NOTE reset edges checked clear of clock edges: %0d reset edges, %0d clock edges", guard_reset_edges,
             guard_clock_edges);
    for (int s = 0; s < SWEEPS; s++) begin
      $display("NOTE %s: %0d trials (%0d within %0d ps of a clk edge, %0d of a reg_clk edge), %0d answered normally, %0d with rs_err, %0d cut and performed, %0d cut and dropped",
               names[s], trials[s], near_clk_edge[s], EDGE_MARGIN_PS, near_reg_edge[s], served[s], refused[s],
               cut_performed[s], cut_dropped[s]);
    end
    finish();
  end

  // watchdog
  initial begin
    #(20000000.0);
    fail(TRAFFIC, "watchdog");
    finish();
  end

endmodule
