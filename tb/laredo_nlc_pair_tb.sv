// ---------------------------------------------------------------------------
// laredo_nlc_pair_tb.sv : self-checking testbench of the abutted pair
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module laredo_nlc_pair_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam real REG_PERIOD_NS     = 4.0;
  localparam real REG_PHASE_NS      = 1.37;
  localparam int  SOUTH_PHASE_PS    = 353;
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
  localparam int  MAX_REPORTS       = 30;
  localparam int  MAX_ERRORS        = 300;
  // Requests sampled on the first three reg_clk edges after reg_rst_n rises meet
  // the chain stage still held by the reset synchroniser and its retiming stage.
  localparam int  PORT_SYNC_EDGES   = 3;
  localparam int  READY_SERVE_LIMIT = 24;
  // A request to either copy and its answer pass both chain stages, one more
  // than on a single macro, and so does a response put on rn_ack.
  localparam int  CHAIN_LAG         = 1;

  localparam logic [9:0] ADDR_ID     = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;

  // =========================================================================
  // Pins of the pair
  // =========================================================================

  logic        n_clk, n_reg_clk, n_rst_n, n_reg_rst_n, n_scan_en;
  logic [31:0] n_adc_a_data, n_adc_b_data;
  logic [39:0] n_out_a_data, n_out_b_data;
  logic [3:0]  n_out_a_erase, n_out_b_erase;
  logic        n_out_valid;
  logic [3:0]  n_dec_a_bits, n_dec_b_bits;
  logic        n_dec_valid;

  logic        s_clk, s_reg_clk, s_rst_n, s_reg_rst_n, s_scan_en;
  logic [31:0] s_adc_a_data, s_adc_b_data;
  logic [39:0] s_out_a_data, s_out_b_data;
  logic [3:0]  s_out_a_erase, s_out_b_erase;
  logic        s_out_valid;
  logic [3:0]  s_dec_a_bits, s_dec_b_bits;
  logic        s_dec_valid;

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

  laredo_nlc_pair dut (.*);

  // =========================================================================
  // Reporting
  // =========================================================================

  int errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0t ps, %s", $time, message);
    if (errors == MAX_REPORTS + 1)
      $display("further errors are counted but not printed");
    if (errors >= MAX_ERRORS) begin
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic stop(input string message);
    $display("ERROR %0t ps, %s", $time, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string kind(input logic write);
    string text;
    text = write ? "write" : "read";
    return text;
  endfunction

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
  // Register clock, common to both copies
  // =========================================================================

  // Times in ps. $realtime goes through a variable first: one simulator
  // reads it as the integer time inside a longer expression.
  function automatic longint bench_time_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  logic   reg_clk = 1'b0;
  longint reg_start_ps = -1;
  longint reg_high_ps  = 0;
  longint reg_cycle_ps = 0;

  assign n_reg_clk = reg_clk;
  assign s_reg_clk = reg_clk;

  initial begin
    reg_high_ps  = longint'(REG_PERIOD_NS / 2.0 * 1000.0);
    reg_cycle_ps = 2 * reg_high_ps;
    reg_start_ps = longint'(REG_PHASE_NS * 1000.0);
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  function automatic longint reg_rise_ps();
    return longint'(REG_PHASE_NS * 1000.0);
  endfunction

  function automatic longint reg_period_ps();
    return longint'(REG_PERIOD_NS * 1000.0);
  endfunction

  function automatic longint edge_phase(input longint t, input longint first, input longint period);
    return ((t - first) % period + period) % period;
  endfunction

  // =========================================================================
  // Register master at the north end, monitor at the south end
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

  // Every register-side action happens on rtick, at the falling reg_clk edge.
  // The rs_ pins sampled there were loaded by the rising edge before, and the
  // rn_ pins driven there are taken by the rising edge after.
  event        rtick;
  int unsigned reg_cycle = 0;
  request_t    request_plan[int unsigned];
  response_t   response_plan[int unsigned];
  bit          port_monitor = 1'b0;
  bit          garbage_fields = 1'b0;
  logic [31:0] lfsr_port = 32'h1D87_2B41;
  ack_t        acks[$];
  forward_t    forwards[$];

  function automatic string ack_text(input ack_t a);
    return $sformatf("reg cycle %0d err %b rdata %h", a.cycle, a.err, a.rdata);
  endfunction

  function automatic string forward_text(input forward_t f);
    return $sformatf("reg cycle %0d write %b hop %0d addr %h wdata %h", f.cycle, f.write, f.hop, f.addr, f.wdata);
  endfunction

  task automatic plan_request(input int unsigned cycle, input logic write, input logic [1:0] hop,
                              input logic [9:0] addr, input logic [31:0] wdata);
    if (cycle <= reg_cycle)
      report($sformatf("bench: request planned for reg cycle %0d on reg cycle %0d", cycle, reg_cycle));
    request_plan[cycle] = '{write, hop, addr, wdata};
  endtask

  task automatic plan_response(input int unsigned cycle, input logic err, input logic [31:0] rdata);
    if (cycle <= reg_cycle)
      report($sformatf("bench: response planned for reg cycle %0d on reg cycle %0d", cycle, reg_cycle));
    response_plan[cycle] = '{err, rdata};
  endtask

  task automatic wait_reg_cycle(input int unsigned cycle);
    while (reg_cycle < cycle)
      @(rtick);
  endtask

  // Falling reg_clk edge on which reg_cycle becomes c
  function automatic longint rtick_at_ps(input longint c);
    return reg_rise_ps() + reg_period_ps() / 2 + (c - 1) * reg_period_ps();
  endfunction

  // Time of the present rtick, counted from the reg_clk cycles
  function automatic longint rtick_ps();
    return rtick_at_ps(reg_cycle);
  endfunction

  // Fields of an idle request or response are 0, or taken from noise while
  // garbage_fields is set.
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

  // The south rs_ pins keep what the south copy's stages hold until the
  // first rising reg_clk edge with s_reg_rst_n low, and are 0 from that edge
  // until the third rising edge after s_reg_rst_n rises. A transfer sampled
  // here before that first edge is the one that the master takes at it.
  bit south_rs_cleared = 1'b0;
  int south_release_edges = 0;

  always @(posedge reg_clk) begin
    if (!n_reg_rst_n && !s_reg_rst_n)
      port_monitor <= 1'b1;
    if (!s_reg_rst_n) begin
      south_rs_cleared <= 1'b1;
      south_release_edges <= 0;
    end else if (south_rs_cleared) begin
      south_release_edges <= south_release_edges + 1;
      if (south_release_edges == PORT_SYNC_EDGES - 1)
        south_rs_cleared <= 1'b0;
    end
  end

  always @(negedge reg_clk) begin
    reg_cycle++;

    // sample
    if (port_monitor) begin
      if (south_rs_cleared) begin
        if ({rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata} !== '0)
          report($sformatf("rs_ pins not 0 %s: req %b ack %b hop %0d addr %h wdata %h err %b rdata %h",
                           s_reg_rst_n ? "before the third rising reg_clk edge after s_reg_rst_n rose"
                                       : "after the first rising reg_clk edge with s_reg_rst_n low",
                           rs_req, rs_ack, rs_hop, rs_addr, rs_wdata, rs_err, rs_rdata));
      end else begin
        if (rs_ack !== 1'b1 && {rs_err, rs_rdata} !== '0)
          report($sformatf("rs_err/rs_rdata not 0 with rs_ack low: err %b rdata %h", rs_err, rs_rdata));
        if (rs_req !== 1'b1 && {rs_write, rs_hop, rs_addr, rs_wdata} !== '0)
          report($sformatf("rs_ request fields not 0 with rs_req low: write %b hop %0d addr %h wdata %h",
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

  // The south rs_ pins change only at rising reg_clk edges, the assertion
  // of s_reg_rst_n included, so what rtick samples is what the master takes
  // at the next one.
  always @(rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata) begin
    longint t;
    t = bench_time_ps() - reg_start_ps;
    if (reg_cycle_ps > 0 && bench_time_ps() > 0 && !(t >= 0 && t % reg_cycle_ps == 0))
      report($sformatf("south rs_ pins changed at %0d ps, off a rising reg_clk edge, with s_reg_rst_n %b",
                       bench_time_ps(), s_reg_rst_n));
  end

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

  // -------------------------------------------------------------------------
  // Use of the chain
  // -------------------------------------------------------------------------

  // The master keeps one request outstanding, so each copy's procedures hold
  // the chain while they use it. A copy that gives it up hands it to the other
  // copy if that one waits, so neither starves. Holding is counted, so a
  // procedure may call another.
  int chain_owner = -1;
  int chain_depth = 0;
  bit chain_wants [2] = '{1'b0, 1'b0};

  task automatic chain_take(input int who);
    if (chain_owner == who) begin
      chain_depth++;
      return;
    end
    chain_wants[who] = 1'b1;
    while (chain_owner != who) begin
      if (chain_owner == -1)
        chain_owner = who;
      else
        @(rtick);
    end
    chain_wants[who] = 1'b0;
    chain_depth = 1;
  endtask

  task automatic chain_give(input int who);
    if (chain_owner != who || chain_depth <= 0)
      stop($sformatf("bench: copy %0d gives up the chain that copy %0d holds", who, chain_owner));
    chain_depth--;
    if (chain_depth == 0)
      chain_owner = chain_wants[1 - who] ? 1 - who : -1;
  endtask

  // Barriers line the two case files up: a copy waits at its k-th barrier
  // until the other copy has reached its own k-th.
  int barriers [2] = '{0, 0};
  bit case_done [2] = '{1'b0, 1'b0};
  int budget [2] = '{0, 0};

  // =========================================================================
  // Results of both copies
  // =========================================================================

  bit          power_on_done [2] = '{1'b0, 1'b0};
  bit          copy_throughput [2] = '{1'b0, 1'b0};
  real         copy_samples_per_cycle [2] = '{0.0, 0.0};
  longint      copy_traffic_first [2] = '{-1, -1};
  longint      copy_traffic_last [2] = '{-1, -1};
  int unsigned copy_cycles [2] = '{0, 0};
  longint      clock_start_ps [2] = '{-1, -1};
  longint      clock_low_ps [2] = '{0, 0};
  longint      clock_cycle_ps [2] = '{1, 1};

  `include "pair_copy.svh"

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin
    string test_name;
    longint start_ns;
    longint end_ns;
    if (!$value$plusargs("test=%s", test_name))
      stop("no +test=NAME given");
    $display("pair run %s, reg_clk period %0.3f ns", test_name, REG_PERIOD_NS);
    wait (case_done[0] && case_done[1]);

    repeat (20) @(rtick);
    if (acks.size() != 0 || forwards.size() != 0)
      report($sformatf("end of run: %0d responses and %0d requests on rs_ that no procedure expected", acks.size(),
                       forwards.size()));
    $display("FIGURE cycles %0d", copy_cycles[0]);
    // The pair's figures come from a run in which both copies measure; a
    // single copy's workload case beside another case gives none.
    if (copy_throughput[0] != copy_throughput[1])
      $display("NOTE only the %s copy ran a measuring case, so the run gives no pair figures",
               copy_throughput[0] ? "north" : "south");
    if (copy_throughput[0] && copy_throughput[1]) begin
      $display("NOTE samples per cycle: north %0.3f on n_clk, south %0.3f on s_clk", copy_samples_per_cycle[0],
               copy_samples_per_cycle[1]);
      $display("FIGURE samples_per_cycle %0.3f", copy_samples_per_cycle[0] + copy_samples_per_cycle[1]);
      // the power window holds traffic on both copies
      start_ns = copy_traffic_first[0] > copy_traffic_first[1] ? copy_traffic_first[0] : copy_traffic_first[1];
      end_ns = copy_traffic_last[0] < copy_traffic_last[1] ? copy_traffic_last[0] : copy_traffic_last[1];
      if (end_ns <= start_ns)
        report("the two copies' sustained traffic does not overlap");
      $display("FIGURE workload_start_ns %0d", start_ns);
      $display("FIGURE workload_end_ns %0d", end_ns);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
