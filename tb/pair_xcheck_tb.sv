// ---------------------------------------------------------------------------
// pair_xcheck_tb.sv : unknown control outputs of the pair after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module pair_xcheck_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam longint CLK_PERIOD_PS    = 941;
  localparam longint SOUTH_PHASE_PS   = 317;
  localparam longint REG_PERIOD_PS    = 4000;
  localparam longint REG_PHASE_PS     = 1370;
  localparam int     CORE_RESET_CYCLES = 8;
  localparam int     PORT_RESET_CYCLES = 6;
  localparam int     VALID_TIMEOUT     = 400;
  localparam int     ACCESS_TIMEOUT    = 64;
  localparam int     TRAFFIC_CYCLES    = 400;
  localparam int     MAX_REPORTS       = 40;

  localparam logic [7:0] PART_VERSION = 8'h02;
  localparam logic [7:0] SAMPLE_W     = 8'd13;

  // =========================================================================
  // Pins of the pair
  // =========================================================================

  logic        n_clk = 1'b0;
  logic        s_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        n_rst_n = 1'b1;
  logic        s_rst_n = 1'b1;
  logic        n_reg_rst_n = 1'b1;
  logic        s_reg_rst_n = 1'b1;
  logic        n_scan_en = 1'b0;
  logic        s_scan_en = 1'b0;
  logic [31:0] n_adc_a_data = '0;
  logic [31:0] n_adc_b_data = '0;
  logic [31:0] s_adc_a_data = '0;
  logic [31:0] s_adc_b_data = '0;
  logic [3:0]  n_dec_a_bits = '0;
  logic [3:0]  n_dec_b_bits = '0;
  logic [3:0]  s_dec_a_bits = '0;
  logic [3:0]  s_dec_b_bits = '0;
  logic        n_dec_valid = 1'b0;
  logic        s_dec_valid = 1'b0;
  wire  [39:0] n_out_a_data;
  wire  [3:0]  n_out_a_erase;
  wire  [39:0] n_out_b_data;
  wire  [3:0]  n_out_b_erase;
  wire         n_out_valid;
  wire  [39:0] s_out_a_data;
  wire  [3:0]  s_out_a_erase;
  wire  [39:0] s_out_b_data;
  wire  [3:0]  s_out_b_erase;
  wire         s_out_valid;
  logic        rn_req = 1'b0;
  logic        rn_write = 1'b0;
  logic [1:0]  rn_hop = '0;
  logic [9:0]  rn_addr = '0;
  logic [31:0] rn_wdata = '0;
  logic        rn_ack = 1'b0;
  logic        rn_err = 1'b0;
  logic [31:0] rn_rdata = '0;
  wire         rs_req;
  wire         rs_write;
  wire  [1:0]  rs_hop;
  wire  [9:0]  rs_addr;
  wire  [31:0] rs_wdata;
  wire         rs_ack;
  wire         rs_err;
  wire  [31:0] rs_rdata;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  // =========================================================================
  // Design under test
  // =========================================================================

  // One register clock feeds both copies, as the chip's tree does.
  laredo_nlc_pair dut (
    .n_reg_clk (reg_clk),
    .s_reg_clk (reg_clk),
    .*
  );

  // =========================================================================
  // Clocks
  // =========================================================================

  // Edges fall on whole picoseconds: clk is low 471 ps and high 470 ps.
  localparam longint CLK_LOW_PS  = CLK_PERIOD_PS - CLK_PERIOD_PS / 2;
  localparam longint CLK_HIGH_PS = CLK_PERIOD_PS / 2;

  initial begin
    forever begin
      #(CLK_LOW_PS * 1ps);
      n_clk = 1'b1;
      #(CLK_HIGH_PS * 1ps);
      n_clk = 1'b0;
    end
  end

  initial begin
    #(SOUTH_PHASE_PS * 1ps);
    forever begin
      #(CLK_LOW_PS * 1ps);
      s_clk = 1'b1;
      #(CLK_HIGH_PS * 1ps);
      s_clk = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE_PS * 1ps);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_PS / 2 * 1ps);
      reg_clk = 1'b0;
      #(REG_PERIOD_PS / 2 * 1ps);
    end
  end

  // =========================================================================
  // Reset edges clear of clock edges
  // =========================================================================

  // A reset edge in the time step of a clock edge may be seen by that edge or
  // not, so every reset edge is moved to a picosecond that holds no edge of
  // the three clocks.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit edge_of(input longint t, input longint start, input longint low, input longint cycle);
    longint p;
    if (t < start)
      return 1'b0;
    p = (t - start) % cycle;
    return p == 0 || p == low;
  endfunction

  function automatic bit clock_edge_at(input longint t);
    return edge_of(t, 0, CLK_LOW_PS, CLK_PERIOD_PS) || edge_of(t, SOUTH_PHASE_PS, CLK_LOW_PS, CLK_PERIOD_PS)
        || edge_of(t, REG_PHASE_PS, REG_PERIOD_PS / 2, REG_PERIOD_PS);
  endfunction

  task automatic step_clear_of_clock_edges();
    longint t;
    t = now_ps();
    while (clock_edge_at(t))
      t++;
    if (t != now_ps())
      #((t - now_ps()) * 1ps);
  endtask

  // =========================================================================
  // Checks
  // =========================================================================

  // Version field of ID, from +version=HH where the RTL copy has its own
  logic [7:0] version = PART_VERSION;

  initial
    void'($value$plusargs("version=%h", version));

  int errors = 0;
  int copy_errors [2] = '{0, 0};
  int core_checks [2] = '{0, 0};
  int port_checks [2] = '{0, 0};
  int valid_cycles [2] = '{0, 0};

  // Faults are counted by copy, where one copy is concerned (copy 0 north,
  // 1 south, -1 neither).
  task automatic fail(input int copy, input string message);
    errors++;
    if (copy >= 0)
      copy_errors[copy]++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0t ps: %s", $time, message);
  endtask

  // Each copy's side is judged from the second edge of its clock with its
  // own reset low, and from then on in every cycle.
  logic [1:0] core_armed [2] = '{2'b00, 2'b00};
  logic [1:0] port_armed [2] = '{2'b00, 2'b00};

  always @(posedge n_clk)
    if (!n_rst_n)
      core_armed[0] <= {core_armed[0][0], 1'b1};

  always @(posedge s_clk)
    if (!s_rst_n)
      core_armed[1] <= {core_armed[1][0], 1'b1};

  always @(posedge reg_clk) begin
    if (!n_reg_rst_n)
      port_armed[0] <= {port_armed[0][0], 1'b1};
    if (!s_reg_rst_n)
      port_armed[1] <= {port_armed[1][0], 1'b1};
  end

  task automatic check_core(input int copy, input string prefix, input logic valid, input logic [3:0] a_erase,
                            input logic [3:0] b_erase, input logic [39:0] a_data, input logic [39:0] b_data);
    core_checks[copy]++;
    if ($isunknown(valid))
      fail(copy, $sformatf("%sout_valid unknown (%b)", prefix, valid));
    if ($isunknown(a_erase))
      fail(copy, $sformatf("%sout_a_erase unknown (%b)", prefix, a_erase));
    if ($isunknown(b_erase))
      fail(copy, $sformatf("%sout_b_erase unknown (%b)", prefix, b_erase));
    if (valid === 1'b1) begin
      valid_cycles[copy]++;
      if ($isunknown({a_data, b_data}))
        fail(copy, $sformatf("%sout_a_data or %sout_b_data unknown with %sout_valid high: %h %h", prefix, prefix, prefix,
                             a_data, b_data));
    end
  endtask

  // The north copy's rs_ pins are the seam, which has no pair port.
  task automatic check_port(input int copy, input string prefix, input logic req, input logic write,
                            input logic [1:0] hop, input logic [9:0] addr, input logic ack, input logic err,
                            input logic [31:0] rdata);
    port_checks[copy]++;
    if ($isunknown(req))
      fail(copy, $sformatf("%srs_req unknown (%b)", prefix, req));
    if ($isunknown(ack))
      fail(copy, $sformatf("%srs_ack unknown (%b)", prefix, ack));
    if ($isunknown(err))
      fail(copy, $sformatf("%srs_err unknown (%b)", prefix, err));
    if (req === 1'b1 && $isunknown({write, hop, addr}))
      fail(copy, $sformatf("%srs_write, rs_hop or rs_addr unknown with %srs_req high (%b %b %h)", prefix, prefix,
                           write, hop, addr));
    if (ack === 1'b1 && $isunknown(rdata))
      fail(copy, $sformatf("%srs_rdata unknown with %srs_ack high (%h)", prefix, prefix, rdata));
  endtask

  always @(negedge n_clk)
    if (core_armed[0][1])
      check_core(0, "n_", n_out_valid, n_out_a_erase, n_out_b_erase, n_out_a_data, n_out_b_data);

  always @(negedge s_clk)
    if (core_armed[1][1])
      check_core(1, "s_", s_out_valid, s_out_a_erase, s_out_b_erase, s_out_a_data, s_out_b_data);

  always @(negedge reg_clk) begin
    if (port_armed[0][1])
      check_port(0, "u_north.", dut.u_north.rs_req, dut.u_north.rs_write, dut.u_north.rs_hop,
                 dut.u_north.rs_addr, dut.u_north.rs_ack, dut.u_north.rs_err, dut.u_north.rs_rdata);
    if (port_armed[1][1])
      check_port(1, "", rs_req, rs_write, rs_hop, rs_addr, rs_ack, rs_err, rs_rdata);
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  function automatic logic [31:0] next_lfsr(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  logic [31:0] north_lfsr = 32'h2545_F491;
  logic [31:0] south_lfsr = 32'h9E37_79B9;
  bit          traffic = 1'b0;

  always @(negedge n_clk) begin
    if (traffic) begin
      north_lfsr = next_lfsr(north_lfsr);
      n_adc_a_data = north_lfsr;
      north_lfsr = next_lfsr(north_lfsr);
      n_adc_b_data = north_lfsr;
      n_dec_a_bits = north_lfsr[3:0];
      n_dec_b_bits = north_lfsr[7:4];
      n_dec_valid = north_lfsr[8] | north_lfsr[9] | north_lfsr[10];
    end else begin
      n_adc_a_data = '0;
      n_adc_b_data = '0;
      n_dec_a_bits = '0;
      n_dec_b_bits = '0;
      n_dec_valid = 1'b0;
    end
  end

  always @(negedge s_clk) begin
    if (traffic) begin
      south_lfsr = next_lfsr(south_lfsr);
      s_adc_a_data = south_lfsr;
      south_lfsr = next_lfsr(south_lfsr);
      s_adc_b_data = south_lfsr;
      s_dec_a_bits = south_lfsr[3:0];
      s_dec_b_bits = south_lfsr[7:4];
      s_dec_valid = south_lfsr[8] | south_lfsr[9] | south_lfsr[10];
    end else begin
      s_adc_a_data = '0;
      s_adc_b_data = '0;
      s_dec_a_bits = '0;
      s_dec_b_bits = '0;
      s_dec_valid = 1'b0;
    end
  end

  // One request at the given hop and its response at the south rs_ pins
  task automatic access(input logic [1:0] hop, input logic write, input logic [9:0] addr,
                        input logic [31:0] wdata, output logic err, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    rn_req = 1'b1;
    rn_write = write;
    rn_hop = hop;
    rn_addr = addr;
    rn_wdata = wdata;
    @(negedge reg_clk);
    rn_req = 1'b0;
    rn_write = 1'b0;
    rn_hop = '0;
    rn_addr = '0;
    rn_wdata = '0;
    waited = 0;
    while (rs_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (rs_ack !== 1'b1) begin
      fail(int'(hop), $sformatf("no response to the %s of %h at hop %0d", write ? "write" : "read", addr, hop));
      err = 1'bx;
      rdata = 'x;
    end else begin
      err = rs_err;
      rdata = rs_rdata;
    end
  endtask

  task automatic expect_access(input logic [1:0] hop, input logic write, input logic [9:0] addr,
                               input logic [31:0] wdata, input logic err_expected,
                               input logic [31:0] rdata_expected);
    logic err;
    logic [31:0] rdata;
    access(hop, write, addr, wdata, err, rdata);
    if (err !== err_expected || rdata !== rdata_expected)
      fail(int'(hop), $sformatf("%s of %h at hop %0d: expected err %b rdata %h, got err %b rdata %h",
                     write ? "write" : "read", addr, hop, err_expected, rdata_expected, err, rdata));
  endtask

  task automatic wait_valid(input int copy, input string what);
    int waited;
    waited = 0;
    while ((copy == 0 ? n_out_valid : s_out_valid) !== 1'b1 && waited < VALID_TIMEOUT) begin
      if (copy == 0)
        @(negedge n_clk);
      else
        @(negedge s_clk);
      waited++;
    end
    if ((copy == 0 ? n_out_valid : s_out_valid) !== 1'b1)
      fail(copy, $sformatf("%sout_valid not high after %s", copy == 0 ? "n_" : "s_", what));
  endtask

  // Polls STATUS at a hop until that copy serves it
  task automatic wait_ready(input logic [1:0] hop, input string what);
    logic err;
    logic [31:0] rdata;
    for (int attempt = 0; attempt < 50; attempt++) begin
      access(hop, 1'b0, 10'h001, 32'd0, err, rdata);
      if (err === 1'b0)
        return;
    end
    fail(int'(hop), $sformatf("register port at hop %0d still refusing after %s", hop, what));
  endtask

  task automatic core_reset(input int copy, input string what);
    if (copy == 0)
      @(negedge n_clk);
    else
      @(negedge s_clk);
    step_clear_of_clock_edges();
    if (copy == 0)
      n_rst_n = 1'b0;
    else
      s_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) begin
      if (copy == 0)
        @(negedge n_clk);
      else
        @(negedge s_clk);
    end
    step_clear_of_clock_edges();
    if (copy == 0)
      n_rst_n = 1'b1;
    else
      s_rst_n = 1'b1;
    wait_valid(copy, what);
  endtask

  task automatic port_reset(input bit north, input bit south);
    @(negedge reg_clk);
    step_clear_of_clock_edges();
    if (north)
      n_reg_rst_n = 1'b0;
    if (south)
      s_reg_rst_n = 1'b0;
    repeat (PORT_RESET_CYCLES) @(negedge reg_clk);
    step_clear_of_clock_edges();
    n_reg_rst_n = 1'b1;
    s_reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);
  endtask

  // Configuration of one copy, as the copy's own check writes it
  task automatic configure(input logic [1:0] hop);
    expect_access(hop, 1'b0, 10'h000, 32'd0, 1'b0, {16'h4E4C, version, SAMPLE_W});
    expect_access(hop, 1'b1, 10'h002, 32'd6, 1'b0, 32'd0);
    expect_access(hop, 1'b1, 10'h101, 32'h0000_4333, 1'b0, 32'd0);
    expect_access(hop, 1'b1, 10'h204, 32'h0010_0020, 1'b0, 32'd0);
    expect_access(hop, 1'b1, 10'h3FF, 32'd0, 1'b1, 32'd0);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    logic err;
    logic [31:0] rdata;

    // power-on from an unknown state: the four resets fall before the first
    // clock edge, so their asynchronous assertion reaches the synchronisers
    #0.1;
    step_clear_of_clock_edges();
    n_rst_n = 1'b0;
    s_rst_n = 1'b0;
    n_reg_rst_n = 1'b0;
    s_reg_rst_n = 1'b0;

    // a run that does not start unknown proves nothing
    #0.1;
    if (!$isunknown(n_out_a_erase) || !$isunknown(s_out_a_erase))
      fail(-1, $sformatf("erase outputs known before any clock edge (%b %b), the run did not start unknown",
                         n_out_a_erase, s_out_a_erase));
    repeat (PORT_RESET_CYCLES) @(negedge reg_clk);
    step_clear_of_clock_edges();
    n_reg_rst_n = 1'b1;
    s_reg_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge n_clk);
    step_clear_of_clock_edges();
    n_rst_n = 1'b1;
    @(negedge s_clk);
    step_clear_of_clock_edges();
    s_rst_n = 1'b1;
    wait_valid(0, "power-on reset");
    wait_valid(1, "power-on reset");
    wait_ready(2'd0, "power-on reset");
    wait_ready(2'd1, "power-on reset");

    // configuration of both copies, then traffic
    configure(2'd0);
    configure(2'd1);
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge n_clk);
    access(2'd0, 1'b0, 10'h105, 32'd0, err, rdata);
    access(2'd1, 1'b0, 10'h206, 32'd0, err, rdata);

    // each core reset alone in traffic, with a request for that copy refused;
    // the reset copy's DEC_LATENCY returns to 24 and the other keeps its 6
    for (int copy = 0; copy < 2; copy++) begin
      fork
        core_reset(copy, $sformatf("core reset of copy %0d in traffic", copy));
        begin
          repeat (3) @(negedge reg_clk);
          expect_access(2'(copy), 1'b0, 10'h000, 32'd0, 1'b1, 32'd0);
        end
      join
      wait_ready(2'(copy), "core reset in traffic");
      expect_access(2'(copy), 1'b0, 10'h002, 32'd0, 1'b0, 32'd24);
      expect_access(2'(1 - copy), 1'b0, 10'h002, 32'd0, 1'b0, copy == 0 ? 32'd6 : 32'd24);
      repeat (TRAFFIC_CYCLES) @(negedge n_clk);
    end

    // each register-port reset alone in traffic, then both together; the
    // register banks are on the core's reset and keep their values
    expect_access(2'd0, 1'b1, 10'h002, 32'd6, 1'b0, 32'd0);
    expect_access(2'd1, 1'b1, 10'h002, 32'd6, 1'b0, 32'd0);
    for (int ports = 1; ports <= 3; ports++) begin
      port_reset(ports[0], ports[1]);
      expect_access(2'd0, 1'b0, 10'h002, 32'd0, 1'b0, 32'd6);
      expect_access(2'd1, 1'b0, 10'h002, 32'd0, 1'b0, 32'd6);
      repeat (TRAFFIC_CYCLES) @(negedge n_clk);
    end
    traffic = 1'b0;
    repeat (40) @(negedge n_clk);

    for (int copy = 0; copy < 2; copy++)
      if (valid_cycles[copy] == 0)
        fail(copy, $sformatf("%sout_valid never high, nothing of the datapath checked", copy == 0 ? "n_" : "s_"));
    for (int copy = 0; copy < 2; copy++)
      $display("%s: checked %0d clk cycles and %0d reg_clk cycles, %0d with out_valid high, %0d errors",
               copy == 0 ? "north" : "south", core_checks[copy], port_checks[copy], valid_cycles[copy],
               copy_errors[copy]);
    if (errors == 0)
      $display("XCHECK PASS");
    else begin
      $display("%0d errors", errors);
      $error("XCHECK FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(120000.0);
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
