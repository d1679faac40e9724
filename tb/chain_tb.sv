// ---------------------------------------------------------------------------
// chain_tb.sv : register chain through two abutted laredo_nlc macros
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module chain_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam string VERDICT         = "BENCH";
  localparam real REG_PERIOD_NS     = 4.0;
  localparam real REG_PHASE_NS      = 2.11;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  PORT_RESET_CYCLES = 6;
  localparam int  ACCESS_TIMEOUT    = 64;
  // first reg_clk edge after reg_rst_n rises on which a request must be taken
  // (the three before it meet the reset synchroniser and its retiming stage)
  localparam int  FIRST_TAKEN_EDGE  = 4;
  localparam int  MAX_REPORTS       = 25;
  localparam int  DEADLINE_CYCLES   = 30000;

  localparam logic [9:0] ADDR_ID     = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_TARGET = 10'h102;
  localparam logic [9:0] ADDR_GAINS  = 10'h201;

  localparam logic [7:0]  PART_VERSION = 8'h02;

  localparam logic [31:0] NORTH_TARGET = 32'h0C1C_2C3C;
  localparam logic [31:0] SOUTH_TARGET = 32'h0D1D_2D3D;

  `include "nlc_bench_common.svh"

  // =========================================================================
  // Two macros, north feeding south
  // =========================================================================

  // North takes the common pins, and its rs_ pins feed south's rn_ pins
  logic        south_reg_rst_n = 1'b1;

  // south's reg_rst_n is held to the same rule as the common resets
  longint guard_south_rst_ps   = -1;
  string  guard_south_rst_edge = "";

  always @(south_reg_rst_n)
    guard_reset_edge("south reg_rst_n", south_reg_rst_n, guard_south_rst_ps, guard_south_rst_edge);

  always @(clk)
    if (bench_time_ps() == guard_south_rst_ps && guard_south_rst_ps > 0)
      reset_edge_race(guard_south_rst_ps, guard_south_rst_edge, $sformatf("a %s clk edge", edge_name(clk)));

  always @(reg_clk)
    if (bench_time_ps() == guard_south_rst_ps && guard_south_rst_ps > 0)
      reset_edge_race(guard_south_rst_ps, guard_south_rst_edge, $sformatf("a %s reg_clk edge", edge_name(reg_clk)));

  logic        south_rs_req;
  logic        south_rs_write;
  logic [1:0]  south_rs_hop;
  logic [9:0]  south_rs_addr;
  logic [31:0] south_rs_wdata;
  logic        south_rs_ack;
  logic        south_rs_err;
  logic [31:0] south_rs_rdata;

  logic [39:0] south_out_a;
  logic [39:0] south_out_b;
  logic [3:0]  south_erase_a;
  logic [3:0]  south_erase_b;
  logic        south_valid;
  logic [8:0]  south_scan_out;

  laredo_nlc north (.*);

  laredo_nlc south (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (south_reg_rst_n),
    .scan_en     (1'b0),
    .adc_a_data  (32'd0),
    .adc_b_data  (32'd0),
    .out_a_data  (south_out_a),
    .out_a_erase (south_erase_a),
    .out_b_data  (south_out_b),
    .out_b_erase (south_erase_b),
    .out_valid   (south_valid),
    .dec_a_bits  (4'd0),
    .dec_b_bits  (4'd0),
    .dec_valid   (1'b0),
    .rn_req      (rs_req),
    .rn_write    (rs_write),
    .rn_hop      (rs_hop),
    .rn_addr     (rs_addr),
    .rn_wdata    (rs_wdata),
    .rn_ack      (rs_ack),
    .rn_err      (rs_err),
    .rn_rdata    (rs_rdata),
    .rs_req      (south_rs_req),
    .rs_write    (south_rs_write),
    .rs_hop      (south_rs_hop),
    .rs_addr     (south_rs_addr),
    .rs_wdata    (south_rs_wdata),
    .rs_ack      (south_rs_ack),
    .rs_err      (south_rs_err),
    .rs_rdata    (south_rs_rdata),
    .scan_in     (9'd0),
    .scan_out    (south_scan_out)
  );

  // =========================================================================
  // Reporting, clocks and watches
  // =========================================================================

  int          errors = 0;
  int unsigned core_cycle = 0;
  string       phase = "power-on";

  // Version field of ID, from +version=HH where the RTL copy has its own
  logic [7:0] version = PART_VERSION;

  initial
    void'($value$plusargs("version=%h", version));

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0t ps, reg cycle %0d, %s: %s", $time, reg_cycle, phase, message);
  endtask

  real clk_period_ns = 0.941;
  bit  clocks_started = 1'b0;

  initial begin
    int period_ps;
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

  event ctick;
  bit   valid_armed = 1'b0;

  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle > DEADLINE_CYCLES) begin
      $display("ERROR watchdog: %0d clk cycles in phase %s", core_cycle, phase);
      $display("BENCH FAIL");
      $finish;
    end
    if (valid_armed && (out_valid !== 1'b1 || south_valid !== 1'b1))
      fail($sformatf("out_valid fell (north %b, south %b) with rst_n high", out_valid, south_valid));
    -> ctick;
  end

  // =========================================================================
  // Register side: both rs_ ports watched, scheduled master at the north end
  // =========================================================================

  bit       monitor_on = 1'b0;
  ack_t     acks[$];
  ack_t     mid_acks[$];
  forward_t forwards[$];
  forward_t mid_forwards[$];

  function automatic bit port_idle_ok(input logic req, input logic write, input logic [1:0] hop, input logic [9:0] addr,
                                      input logic [31:0] wdata, input logic ack, input logic err, input logic [31:0] rdata,
                                      input logic in_reset);
    if (in_reset)
      return {req, write, hop, addr, wdata, ack, err, rdata} === '0;
    if (ack !== 1'b1 && {err, rdata} !== '0)
      return 1'b0;
    if (req !== 1'b1 && {write, hop, addr, wdata} !== '0)
      return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge reg_clk)
    if (!reg_rst_n && !south_reg_rst_n)
      monitor_on <= 1'b1;

  always @(negedge reg_clk) begin
    reg_cycle++;
    if (monitor_on) begin
      if (!port_idle_ok(rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata, !reg_rst_n))
        fail($sformatf("north rs_ pins not 0 where required: req %b ack %b hop %0d addr %h wdata %h err %b rdata %h",
                       rs_req, rs_ack, rs_hop, rs_addr, rs_wdata, rs_err, rs_rdata));
      if (!port_idle_ok(south_rs_req, south_rs_write, south_rs_hop, south_rs_addr, south_rs_wdata, south_rs_ack,
                        south_rs_err, south_rs_rdata, !south_reg_rst_n))
        fail($sformatf("south rs_ pins not 0 where required: req %b ack %b hop %0d addr %h wdata %h err %b rdata %h",
                       south_rs_req, south_rs_ack, south_rs_hop, south_rs_addr, south_rs_wdata, south_rs_err,
                       south_rs_rdata));
      if (south_rs_ack === 1'b1)
        acks.push_back('{reg_cycle, south_rs_err, south_rs_rdata});
      if (rs_ack === 1'b1)
        mid_acks.push_back('{reg_cycle, rs_err, rs_rdata});
      if (south_rs_req === 1'b1)
        forwards.push_back('{reg_cycle, south_rs_write, south_rs_hop, south_rs_addr, south_rs_wdata});
      if (rs_req === 1'b1)
        mid_forwards.push_back('{reg_cycle, rs_write, rs_hop, rs_addr, rs_wdata});
    end

    drive_rn_pins(1'b0, 32'd0);
    -> rtick;
  end

  // Clears the watch lists; the south end must hold nothing unexpected.
  task automatic check_quiet(input string where);
    while (acks.size() != 0)
      fail({where, ": unexpected response ", ack_text(acks.pop_front())});
    while (forwards.size() != 0) begin
      forward_t f;
      f = forwards.pop_front();
      fail($sformatf("%s: unexpected request on the south rs_ pins at reg cycle %0d", where, f.cycle));
    end
    mid_acks.delete();
    mid_forwards.delete();
  endtask

  task automatic access(input logic write, input logic [1:0] hop, input logic [9:0] addr, input logic [31:0] wdata,
                        output bit got, output ack_t a);
    int unsigned start;
    @(rtick);
    start = reg_cycle + 1;
    plan_request(start, write, hop, addr, wdata);
    wait_reg_cycle(start);
    while (acks.size() == 0 && reg_cycle <= start + ACCESS_TIMEOUT)
      @(rtick);
    got = acks.size() != 0;
    a = got ? acks.pop_front() : '{0, 1'b0, 32'd0};
  endtask

  task automatic expect_access(input logic write, input logic [1:0] hop, input logic [9:0] addr, input logic [31:0] wdata,
                               input logic [31:0] rdata, input logic err, input string what);
    bit got;
    ack_t a;
    access(write, hop, addr, wdata, got, a);
    if (!got)
      fail($sformatf("%s: hop %0d access of %h not answered", what, hop, addr));
    else if (a.err !== err || a.rdata !== rdata)
      fail($sformatf("%s: hop %0d access of %h: expected err %b rdata %h, got err %b rdata %h", what, hop, addr, err,
                     rdata, a.err, a.rdata));
    check_quiet(what);
  endtask

  task automatic expect_lost(input logic write, input logic [1:0] hop, input logic [9:0] addr, input logic [31:0] wdata,
                             input string what);
    bit got;
    ack_t a;
    access(write, hop, addr, wdata, got, a);
    if (got)
      fail({what, ": answered although its path is in reset, ", ack_text(a)});
    check_quiet(what);
  endtask

  task automatic wait_ready(input logic [1:0] hop);
    bit got;
    ack_t a;
    for (int attempt = 0; attempt < 200; attempt++) begin
      access(1'b0, hop, ADDR_STATUS, 32'd0, got, a);
      if (!got) begin
        fail($sformatf("STATUS poll at hop %0d not answered", hop));
        return;
      end
      if (a.err === 1'b0) begin
        if (a.rdata[0] !== 1'b1)
          fail($sformatf("STATUS at hop %0d served with core ready 0", hop));
        check_quiet("ready poll");
        return;
      end
    end
    fail($sformatf("hop %0d still refusing after 200 polls", hop));
  endtask

  // =========================================================================
  // Scenarios
  // =========================================================================

  task automatic power_on();
    int unsigned released;
    #0.1;
    step_clear_of_clock_edges();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    south_reg_rst_n = 1'b0;
    repeat (PORT_RESET_CYCLES) @(rtick);
    step_clear_of_clock_edges();
    reg_rst_n = 1'b1;
    south_reg_rst_n = 1'b1;
    repeat (4) @(ctick);
    step_clear_of_clock_edges();
    rst_n = 1'b1;
    released = core_cycle;
    while ((out_valid !== 1'b1 || south_valid !== 1'b1) && core_cycle < released + 200)
      @(ctick);
    if (out_valid !== 1'b1 || south_valid !== 1'b1)
      fail("out_valid not high 200 cycles after rst_n rose");
    valid_armed = 1'b1;
    wait_ready(2'd0);
    wait_ready(2'd1);
  endtask

  task automatic hop_routing();
    logic [31:0] id;
    bit got;
    ack_t a;
    phase = "hop routing";
    expect_access(1'b1, 2'd0, ADDR_TARGET, NORTH_TARGET, 32'd0, 1'b0, "write north");
    expect_access(1'b1, 2'd1, ADDR_TARGET, SOUTH_TARGET, 32'd0, 1'b0, "write south");
    expect_access(1'b0, 2'd0, ADDR_TARGET, 32'd0, NORTH_TARGET, 1'b0, "read north");
    expect_access(1'b0, 2'd1, ADDR_TARGET, 32'd0, SOUTH_TARGET, 1'b0, "read south");
    access(1'b0, 2'd0, ADDR_ID, 32'd0, got, a);
    id = a.rdata;
    if (!got || a.err !== 1'b0 || id[31:8] !== {16'h4E4C, version} || id[7:0] < 8'd10 || id[7:0] > 8'd13)
      fail($sformatf("north ID: got %b err %b rdata %h", got, a.err, a.rdata));
    expect_access(1'b0, 2'd1, ADDR_ID, 32'd0, id, 1'b0, "south ID");
    expect_access(1'b1, 2'd1, ADDR_STATUS, 32'd1, 32'd0, 1'b1, "write of a read-only register in south");
    check_quiet("hop routing");
  endtask

  task automatic beyond_chain(input int hop);
    int unsigned at;
    forward_t f;
    phase = $sformatf("hop %0d", hop);
    @(rtick);
    at = reg_cycle + 1;
    plan_request(at, 1'b1, hop[1:0], ADDR_TARGET, 32'hBAD0_0000 | hop);
    wait_reg_cycle(at + ACCESS_TIMEOUT);
    if (mid_forwards.size() != 1 || mid_forwards[0].cycle != at + 1 || mid_forwards[0].hop !== hop[1:0] - 2'd1)
      fail("request not on the north rs_ pins one cycle later with its hop count reduced");
    if (forwards.size() != 1)
      fail($sformatf("%0d requests left the south end, expected 1", forwards.size()));
    else begin
      f = forwards.pop_front();
      if (f.cycle != at + 2 || f.hop !== hop[1:0] - 2'd2 || f.write !== 1'b1 || f.addr !== ADDR_TARGET ||
          f.wdata !== (32'hBAD0_0000 | hop))
        fail($sformatf("left the south end at reg cycle %0d (expected %0d) with hop %0d write %b addr %h wdata %h",
                       f.cycle, at + 2, f.hop, f.write, f.addr, f.wdata));
    end
    check_quiet("beyond the chain, no response expected");
    expect_access(1'b0, 2'd0, ADDR_TARGET, 32'd0, NORTH_TARGET, 1'b0, "north unchanged");
    expect_access(1'b0, 2'd1, ADDR_TARGET, 32'd0, SOUTH_TARGET, 1'b0, "south unchanged");
  endtask

  // A stream of responses from further north holds both own responses back;
  // north's own one then passes south's stage ahead of south's own one.
  task automatic meet_in_south(input bit with_north);
    int unsigned base;
    int unsigned stream_end;
    ack_t a;
    int stream_seen;
    phase = with_north ? "north and south responses meet" : "south response meets passing responses";
    @(rtick);
    base = reg_cycle + 1;
    plan_request(base, 1'b0, 2'd1, ADDR_TARGET, 32'd0);
    if (with_north)
      plan_request(base + 1, 1'b0, 2'd0, ADDR_TARGET, 32'd0);
    for (int i = 0; i < 14; i++)
      response_plan[base + 2 + i] = '{1'b0, 32'hFEED_0000 | i};
    stream_end = base + 2 + 13 + 2;
    wait_reg_cycle(stream_end + ACCESS_TIMEOUT);
    stream_seen = 0;
    for (int i = 0; i < 14; i++) begin
      if (acks.size() == 0)
        break;
      a = acks.pop_front();
      if (a.cycle != base + 2 + i + 2 || a.rdata !== (32'hFEED_0000 | i) || a.err !== 1'b0)
        fail({"passing response out of place: ", ack_text(a)});
      else
        stream_seen++;
    end
    if (stream_seen != 14)
      fail($sformatf("%0d of 14 passing responses left the south end in place", stream_seen));
    if (with_north) begin
      if (acks.size() == 0)
        fail("north's response lost");
      else begin
        a = acks.pop_front();
        if (a.cycle != stream_end + 1 || a.rdata !== NORTH_TARGET || a.err !== 1'b0)
          fail({"expected north's response first, in the first free cycle: ", ack_text(a)});
      end
    end
    if (acks.size() == 0)
      fail("south's response lost");
    else begin
      a = acks.pop_front();
      if (a.cycle != stream_end + 1 + with_north || a.rdata !== SOUTH_TARGET || a.err !== 1'b0)
        fail($sformatf("expected south's response on reg cycle %0d: %s", stream_end + 1 + with_north, ack_text(a)));
    end
    check_quiet(phase);
  endtask

  // Requests to both macros close together, without help from the master;
  // each response must arrive once, whatever the clock phases.
  task automatic natural_meeting(input int skew, input int gap);
    int unsigned base;
    ack_t a;
    int north_seen;
    int south_seen;
    phase = $sformatf("natural meeting, skew %0d, gap %0d", skew, gap);
    repeat (skew) @(ctick);
    @(rtick);
    base = reg_cycle + 1;
    plan_request(base, 1'b0, 2'd1, ADDR_TARGET, 32'd0);
    plan_request(base + gap, 1'b0, 2'd0, ADDR_TARGET, 32'd0);
    wait_reg_cycle(base + ACCESS_TIMEOUT);
    north_seen = 0;
    south_seen = 0;
    while (acks.size() != 0) begin
      a = acks.pop_front();
      if (a.err === 1'b0 && a.rdata === NORTH_TARGET)
        north_seen++;
      else if (a.err === 1'b0 && a.rdata === SOUTH_TARGET)
        south_seen++;
      else
        fail({"unexpected response ", ack_text(a)});
    end
    if (north_seen != 1 || south_seen != 1)
      fail($sformatf("north response seen %0d times, south %0d times", north_seen, south_seen));
    check_quiet(phase);
  endtask

  // Register-port reset of one macro; the other keeps working.
  task automatic port_reset(input bit north_side);
    int unsigned at;
    bit got;
    ack_t a;
    string who;
    who = north_side ? "north" : "south";
    phase = {who, " reg_rst_n"};

    if (north_side) begin
      // a request already past north is answered by south while north is in reset
      @(rtick);
      at = reg_cycle + 1;
      plan_request(at, 1'b0, 2'd1, ADDR_TARGET, 32'd0);
      wait_reg_cycle(at + 2);
      step_clear_of_clock_edges();
      reg_rst_n = 1'b0;
      while (acks.size() == 0 && reg_cycle <= at + ACCESS_TIMEOUT)
        @(rtick);
      if (acks.size() == 0)
        fail("south's response to a request that passed north before its reset was lost");
      else begin
        a = acks.pop_front();
        if (a.err !== 1'b0 || a.rdata !== SOUTH_TARGET)
          fail({"south's response changed: ", ack_text(a)});
      end
      check_quiet(phase);

      // traffic through north is lost, so the master times out
      expect_lost(1'b1, 2'd1, ADDR_TARGET, 32'hDEAD_0001, "write for south through a north in reset");
      expect_lost(1'b0, 2'd0, ADDR_TARGET, 32'd0, "read of north in reset");
    end else begin
      step_clear_of_clock_edges();
      south_reg_rst_n = 1'b0;
      // north performs the write, but its response is lost in south
      expect_lost(1'b1, 2'd0, ADDR_TARGET, NORTH_TARGET ^ 32'h0000_00FF, "write of north through a south in reset");
      expect_lost(1'b1, 2'd1, ADDR_TARGET, 32'hDEAD_0002, "write of south in reset");
    end

    // release, then a request on the first edge that the synchroniser lets through
    @(rtick);
    at = reg_cycle + FIRST_TAKEN_EDGE - 1;
    plan_request(at, 1'b0, north_side ? 2'd1 : 2'd0, ADDR_TARGET, 32'd0);
    step_clear_of_clock_edges();
    if (north_side)
      reg_rst_n = 1'b1;
    else
      south_reg_rst_n = 1'b1;
    wait_reg_cycle(at);
    while (acks.size() == 0 && reg_cycle <= at + ACCESS_TIMEOUT)
      @(rtick);
    if (acks.size() == 0)
      fail($sformatf("request on reg_clk edge %0d after release not answered", FIRST_TAKEN_EDGE));
    else begin
      a = acks.pop_front();
      if (a.err !== 1'b0 || a.rdata !== (north_side ? SOUTH_TARGET : NORTH_TARGET ^ 32'h0000_00FF))
        fail({"first request after release: ", ack_text(a)});
    end
    check_quiet(phase);

    // the other macro's registers and the lost writes
    expect_access(1'b0, 2'd0, ADDR_TARGET, 32'd0, north_side ? NORTH_TARGET : NORTH_TARGET ^ 32'h0000_00FF, 1'b0,
                  "north after the reset");
    expect_access(1'b0, 2'd1, ADDR_TARGET, 32'd0, SOUTH_TARGET, 1'b0, "south after the reset");
    if (!north_side)
      expect_access(1'b1, 2'd0, ADDR_TARGET, NORTH_TARGET, 32'd0, 1'b0, "north restore");
    expect_access(1'b0, 2'd1, ADDR_GAINS, 32'd0, 32'h0004_8656, 1'b0, "south untouched");
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin
    wait (clocks_started);
    $display("chain of two macros, clk period %0.3f ns, reg_clk period %0.3f ns, ID version %h", clk_period_ns,
             REG_PERIOD_NS, version);
    power_on();
    hop_routing();
    beyond_chain(2);
    beyond_chain(3);
    meet_in_south(1'b0);
    meet_in_south(1'b1);
    for (int skew = 0; skew < 8; skew++) begin
      natural_meeting(skew, 1);
      natural_meeting(skew, 2);
    end
    port_reset(1'b1);
    port_reset(1'b0);
    hop_routing();
    repeat (20) @(rtick);
    phase = "end";
    check_quiet("end");
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
