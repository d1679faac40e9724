// ---------------------------------------------------------------------------
// nlc_bench_common.svh : pins, clocks and register master of the testbenches
// ---------------------------------------------------------------------------

  // =========================================================================
  // Pins of the macro
  // =========================================================================

  // Each port has a variable of its own name, so a bench connects the macro
  // with .*
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [31:0] adc_a_data = '0;
  logic [31:0] adc_b_data = '0;
  logic [39:0] out_a_data;
  logic [3:0]  out_a_erase;
  logic [39:0] out_b_data;
  logic [3:0]  out_b_erase;
  logic        out_valid;
  logic [3:0]  dec_a_bits = '0;
  logic [3:0]  dec_b_bits = '0;
  logic        dec_valid = 1'b0;
  logic        rn_req = 1'b0;
  logic        rn_write = 1'b0;
  logic [1:0]  rn_hop = '0;
  logic [9:0]  rn_addr = '0;
  logic [31:0] rn_wdata = '0;
  logic        rn_ack = 1'b0;
  logic        rn_err = 1'b0;
  logic [31:0] rn_rdata = '0;
  logic        rs_req;
  logic        rs_write;
  logic [1:0]  rs_hop;
  logic [9:0]  rs_addr;
  logic [31:0] rs_wdata;
  logic        rs_ack;
  logic        rs_err;
  logic [31:0] rs_rdata;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  // =========================================================================
  // Clock waveforms
  // =========================================================================

  // Each bench declares VERDICT, the word of its PASS and FAIL lines, ahead
  // of this include.

  // Times in ps. $realtime goes through a variable first: one simulator
  // reads it as the integer time inside a longer expression.
  function automatic longint bench_time_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // The clk period in ps from +period_ns, 941 ps where none is given
  function automatic longint clk_period_from_plusargs();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    return longint'(period_ns * 1000.0);
  endfunction

  // Schedule of both clocks, written as they start: clk rises at
  // clk_start_ps + clk_low_ps + k * clk_cycle_ps and falls at
  // clk_start_ps + (k + 1) * clk_cycle_ps; reg_clk rises at
  // reg_start_ps + k * reg_cycle_ps and falls reg_high_ps later.
  longint clk_start_ps = -1;
  longint clk_low_ps   = 0;
  longint clk_cycle_ps = 0;
  longint reg_start_ps = -1;
  longint reg_high_ps  = 0;
  longint reg_cycle_ps = 0;

  task automatic run_clk(input real low_ns, input real high_ns);
    clk_low_ps   = longint'(low_ns * 1000.0);
    clk_cycle_ps = clk_low_ps + longint'(high_ns * 1000.0);
    clk_start_ps = bench_time_ps();
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  endtask

  task automatic run_reg_clk(input real phase_ns, input real period_ns);
    reg_high_ps  = longint'(period_ns / 2.0 * 1000.0);
    reg_cycle_ps = 2 * reg_high_ps;
    reg_start_ps = bench_time_ps() + longint'(phase_ns * 1000.0);
    #(phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(period_ns / 2.0);
      reg_clk = 1'b0;
      #(period_ns / 2.0);
    end
  endtask

  // =========================================================================
  // Reset edges clear of clock edges
  // =========================================================================

  // A reset edge in the time step of a clock edge may be seen by that edge or
  // not, and a check made at that edge may read an output before the reset
  // has reached it. So no assertion or release of rst_n or reg_rst_n shares
  // a time step with an edge of clk or reg_clk, rising or falling.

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

  // The first time at or after t that holds no clock edge
  function automatic longint clear_of_clock_edges(input longint t);
    longint moved;
    moved = t;
    while (clock_edge_at(moved))
      moved++;
    return moved;
  endfunction

  // Waits 1 ps, or as many as it takes, when the present time step holds a
  // clock edge; a reset driven on a clock tick calls it first.
  task automatic step_clear_of_clock_edges();
    longint now;
    longint clear;
    now = bench_time_ps();
    clear = clear_of_clock_edges(now);
    if (clear != now)
      #(real'(clear - now) / 1000.0);
  endtask

  // The guard: every edge of the four pins notes its time step, and a reset
  // edge that shares one with a clock edge stops the run, in whichever order
  // the simulator wakes the two. At the first rising clk edge it also checks
  // that it reads time to the ps, since else it could not see a race.
  longint guard_clk_ps       = -1;
  longint guard_reg_clk_ps   = -1;
  longint guard_rst_ps       = -1;
  longint guard_reg_rst_ps   = -1;
  string  guard_clk_edge     = "";
  string  guard_reg_clk_edge = "";
  string  guard_rst_edge     = "";
  string  guard_reg_rst_edge = "";
  bit     guard_time_checked = 1'b0;
  int     guard_clock_edges  = 0;
  int     guard_reset_edges  = 0;

  function automatic string edge_name(input logic value);
    return value === 1'b1 ? "rising" : value === 1'b0 ? "falling" : "unknown";
  endfunction

  task automatic reset_edge_race(input longint t, input string reset_edge, input string clock_edge);
    $display("ERROR %0d ps, reset edge race: %s in the time step of %s; a reset edge must not share a time step with a clock edge",
             t, reset_edge, clock_edge);
    $display("%s FAIL", VERDICT);
    $fatal(1, "reset edge in the time step of a clock edge");
  endtask

  task automatic guard_reset_edge(input string name, input logic value, output longint at, output string edge_text);
    longint t;
    t = bench_time_ps();
    at = t;
    edge_text = $sformatf("%s %s edge", name, edge_name(value));
    if (t <= 0)
      return;
    guard_reset_edges++;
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
    guard_clock_edges++;
    if (t == guard_rst_ps)
      reset_edge_race(t, guard_rst_edge, edge_text);
    if (t == guard_reg_rst_ps)
      reset_edge_race(t, guard_reg_rst_edge, edge_text);
  endtask

  always @(clk) begin
    guard_clock_edge("clk", clk, guard_clk_ps, guard_clk_edge);
    if (!guard_time_checked && clk === 1'b1 && guard_clk_ps > 0) begin
      guard_time_checked = 1'b1;
      if (guard_clk_ps != clk_start_ps + clk_low_ps) begin
        $display("ERROR %0d ps, reset edge guard: the first rising clk edge reads %0d ps, not the %0d ps of its schedule, so time steps cannot be told apart",
                 guard_clk_ps, guard_clk_ps, clk_start_ps + clk_low_ps);
        $display("%s FAIL", VERDICT);
        $fatal(1, "reset edge guard cannot read time");
      end
    end
  end

  always @(reg_clk)
    guard_clock_edge("reg_clk", reg_clk, guard_reg_clk_ps, guard_reg_clk_edge);

  always @(rst_n)
    guard_reset_edge("rst_n", rst_n, guard_rst_ps, guard_rst_edge);

  always @(reg_rst_n)
    guard_reset_edge("reg_rst_n", reg_rst_n, guard_reg_rst_ps, guard_reg_rst_edge);

  // Pseudo-random words for stimulus
  function automatic logic [31:0] next_lfsr(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  // =========================================================================
  // Scheduled register master
  // =========================================================================

  typedef struct {
    int unsigned cycle;
    logic        err;
    logic [31:0] rdata;
  } ack_t;

  typedef struct {
    int unsigned cycle;
    logic        write;
    logic [1:0]  hop;
    logic [9:0]  addr;
    logic [31:0] wdata;
  } forward_t;

  typedef struct {
    logic        write;
    logic [1:0]  hop;
    logic [9:0]  addr;
    logic [31:0] wdata;
  } request_t;

  typedef struct {
    logic        err;
    logic [31:0] rdata;
  } response_t;

  // A bench that uses the master counts reg_cycle at every falling reg_clk
  // edge, calls drive_rn_pins and then fires rtick.
  event        rtick;
  int unsigned reg_cycle = 0;
  request_t    request_plan[int unsigned];
  response_t   response_plan[int unsigned];

  function automatic string ack_text(input ack_t a);
    return $sformatf("reg cycle %0d err %b rdata %h", a.cycle, a.err, a.rdata);
  endfunction

  function automatic string forward_text(input forward_t f);
    return $sformatf("reg cycle %0d write %b hop %0d addr %h wdata %h", f.cycle, f.write, f.hop, f.addr, f.wdata);
  endfunction

  task automatic plan_request(input int unsigned cycle, input logic write, input logic [1:0] hop,
                              input logic [9:0] addr, input logic [31:0] wdata);
    request_plan[cycle] = '{write, hop, addr, wdata};
  endtask

  task automatic plan_response(input int unsigned cycle, input logic err, input logic [31:0] rdata);
    response_plan[cycle] = '{err, rdata};
  endtask

  task automatic wait_reg_cycle(input int unsigned cycle);
    while (reg_cycle < cycle)
      @(rtick);
  endtask

  // Fields of an idle request or response are 0, or taken from noise while
  // noisy_idle is set.
  task automatic drive_rn_pins(input bit noisy_idle, input logic [31:0] noise);
    if (request_plan.exists(reg_cycle)) begin
      rn_req   = 1'b1;
      rn_write = request_plan[reg_cycle].write;
      rn_hop   = request_plan[reg_cycle].hop;
      rn_addr  = request_plan[reg_cycle].addr;
      rn_wdata = request_plan[reg_cycle].wdata;
      request_plan.delete(reg_cycle);
    end else begin
      rn_req   = 1'b0;
      rn_write = noisy_idle ? noise[0] : 1'b0;
      rn_hop   = noisy_idle ? noise[2:1] : 2'd0;
      rn_addr  = noisy_idle ? noise[12:3] : 10'd0;
      rn_wdata = noisy_idle ? ~noise : 32'd0;
    end
    if (response_plan.exists(reg_cycle)) begin
      rn_ack   = 1'b1;
      rn_err   = response_plan[reg_cycle].err;
      rn_rdata = response_plan[reg_cycle].rdata;
      response_plan.delete(reg_cycle);
    end else begin
      rn_ack   = 1'b0;
      rn_err   = noisy_idle ? noise[31] : 1'b0;
      rn_rdata = noisy_idle ? {noise[15:0], noise[31:16]} : 32'd0;
    end
  endtask
