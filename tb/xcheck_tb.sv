// ---------------------------------------------------------------------------
// xcheck_tb.sv : unknown control outputs after reset, four-state
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam string VERDICT         = "XCHECK";
  localparam real REG_PERIOD_NS     = 4.0;
  localparam real REG_PHASE_NS      = 1.37;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  PORT_RESET_CYCLES = 6;
  localparam int  VALID_TIMEOUT     = 400;
  localparam int  ACCESS_TIMEOUT    = 64;
  localparam int  TRAFFIC_CYCLES    = 400;
  localparam int  MAX_REPORTS       = 20;

  localparam logic [7:0]  PART_VERSION = 8'h02;
  localparam logic [7:0]  SAMPLE_W     = 8'd13;

  `include "nlc_bench_common.svh"

  // =========================================================================
  // Design under test
  // =========================================================================

  laredo_nlc dut (.*);

  // =========================================================================
  // Clocks
  // =========================================================================

  // clk period from +period_ns, 941 ps where none is given
  longint period_ps;

  initial begin
    period_ps = clk_period_from_plusargs();
    $display("clk period %0d ps, reg_clk period %0.3f ns", period_ps, REG_PERIOD_NS);
    run_clk(real'(period_ps - period_ps / 2) / 1000.0, real'(period_ps / 2) / 1000.0);
  end

  initial
    run_reg_clk(REG_PHASE_NS, REG_PERIOD_NS);

  // =========================================================================
  // Checks
  // =========================================================================

  // Version field of ID, from +version=HH where the RTL copy has its own
  logic [7:0] version = PART_VERSION;

  initial
    void'($value$plusargs("version=%h", version));

  int errors = 0;
  int core_checks = 0;
  int port_checks = 0;
  int valid_cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0t ps: %s", $time, message);
  endtask

  // Each side is judged from the first edge of its clock that the reset has
  // acted on, the second with the reset low, and from then on in every cycle.
  logic [1:0] core_armed = '0;
  logic [1:0] port_armed = '0;

  always @(posedge clk)
    if (!rst_n)
      core_armed <= {core_armed[0], 1'b1};

  always @(posedge reg_clk)
    if (!reg_rst_n)
      port_armed <= {port_armed[0], 1'b1};

  always @(negedge clk) begin
    if (core_armed[1]) begin
      core_checks++;
      if ($isunknown(out_valid))
        fail($sformatf("out_valid unknown (%b)", out_valid));
      if ($isunknown(out_a_erase))
        fail($sformatf("out_a_erase unknown (%b)", out_a_erase));
      if ($isunknown(out_b_erase))
        fail($sformatf("out_b_erase unknown (%b)", out_b_erase));
      if (out_valid === 1'b1) begin
        valid_cycles++;
        if ($isunknown({out_a_data, out_b_data}))
          fail($sformatf("valid output data unknown: a %h b %h", out_a_data, out_b_data));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (port_armed[1]) begin
      port_checks++;
      if ($isunknown(rs_req))
        fail($sformatf("rs_req unknown (%b)", rs_req));
      if ($isunknown(rs_ack))
        fail($sformatf("rs_ack unknown (%b)", rs_ack));
      if ($isunknown(rs_err))
        fail($sformatf("rs_err unknown (%b)", rs_err));
      if (rs_ack === 1'b1 && $isunknown(rs_rdata))
        fail($sformatf("rs_rdata unknown with rs_ack high (%h)", rs_rdata));
    end
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  logic [31:0] lfsr = 32'h2545_F491;
  bit          traffic = 1'b0;

  always @(negedge clk) begin
    if (traffic) begin
      lfsr = next_lfsr(lfsr);
      adc_a_data = lfsr;
      lfsr = next_lfsr(lfsr);
      adc_b_data = lfsr;
      dec_a_bits = lfsr[3:0];
      dec_b_bits = lfsr[7:4];
      dec_valid = lfsr[8] | lfsr[9] | lfsr[10];
    end else begin
      adc_a_data = '0;
      adc_b_data = '0;
      dec_a_bits = '0;
      dec_b_bits = '0;
      dec_valid = 1'b0;
    end
  end

  // One request at hop 0 and its response
  task automatic access(input logic write, input logic [9:0] addr, input logic [31:0] wdata,
                        output logic err, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    rn_req = 1'b1;
    rn_write = write;
    rn_addr = addr;
    rn_wdata = wdata;
    @(negedge reg_clk);
    rn_req = 1'b0;
    rn_write = 1'b0;
    rn_addr = '0;
    rn_wdata = '0;
    waited = 0;
    while (rs_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (rs_ack !== 1'b1) begin
      fail($sformatf("no response to the %s of %h", write ? "write" : "read", addr));
      err = 1'bx;
      rdata = 'x;
    end else begin
      err = rs_err;
      rdata = rs_rdata;
    end
  endtask

  task automatic expect_access(input logic write, input logic [9:0] addr, input logic [31:0] wdata,
                               input logic err_expected, input logic [31:0] rdata_expected);
    logic err;
    logic [31:0] rdata;
    access(write, addr, wdata, err, rdata);
    if (err !== err_expected || rdata !== rdata_expected)
      fail($sformatf("%s of %h: expected err %b rdata %h, got err %b rdata %h", write ? "write" : "read", addr,
                     err_expected, rdata_expected, err, rdata));
  endtask

  task automatic wait_valid(input string what);
    int waited;
    waited = 0;
    while (out_valid !== 1'b1 && waited < VALID_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (out_valid !== 1'b1)
      fail({"out_valid not high after ", what});
  endtask

  // Polls STATUS until the port serves it
  task automatic wait_ready(input string what);
    logic err;
    logic [31:0] rdata;
    for (int attempt = 0; attempt < 50; attempt++) begin
      access(1'b0, 10'h001, 32'd0, err, rdata);
      if (err === 1'b0)
        return;
    end
    fail({"register port still refusing after ", what});
  endtask

  task automatic core_reset(input string what);
    @(negedge clk);
    step_clear_of_clock_edges();
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    step_clear_of_clock_edges();
    rst_n = 1'b1;
    wait_valid(what);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    logic err;
    logic [31:0] rdata;

    // power-on from an unknown state: both resets fall before the first clock
    // edge, so their asynchronous assertion reaches the synchronisers
    #0.1;
    step_clear_of_clock_edges();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // a run that does not start unknown proves nothing
    #0.1;
    if (!$isunknown(out_a_erase) || !$isunknown(out_b_erase))
      fail($sformatf("erase outputs known before any clock edge (%b %b), the run did not start unknown",
                     out_a_erase, out_b_erase));
    repeat (PORT_RESET_CYCLES) @(negedge reg_clk);
    step_clear_of_clock_edges();
    reg_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    step_clear_of_clock_edges();
    rst_n = 1'b1;
    wait_valid("power-on reset");
    wait_ready("power-on reset");

    // configuration and traffic
    expect_access(1'b0, 10'h000, 32'd0, 1'b0, {16'h4E4C, version, SAMPLE_W});
    expect_access(1'b1, 10'h002, 32'd6, 1'b0, 32'd0);
    expect_access(1'b1, 10'h101, 32'h0000_4333, 1'b0, 32'd0);
    expect_access(1'b1, 10'h204, 32'h0010_0020, 1'b0, 32'd0);
    expect_access(1'b1, 10'h3FF, 32'd0, 1'b1, 32'd0);
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    access(1'b0, 10'h105, 32'd0, err, rdata);
    access(1'b0, 10'h206, 32'd0, err, rdata);

    // core reset in traffic, with a request refused while it is held
    fork
      core_reset("core reset in traffic");
      begin
        repeat (3) @(negedge reg_clk);
        expect_access(1'b0, 10'h000, 32'd0, 1'b1, 32'd0);
      end
    join
    wait_ready("core reset in traffic");
    repeat (TRAFFIC_CYCLES) @(negedge clk);

    // register-port reset in traffic
    @(negedge reg_clk);
    step_clear_of_clock_edges();
    reg_rst_n = 1'b0;
    repeat (PORT_RESET_CYCLES) @(negedge reg_clk);
    step_clear_of_clock_edges();
    reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);
    expect_access(1'b0, 10'h002, 32'd0, 1'b0, 32'd24);
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    traffic = 1'b0;
    repeat (40) @(negedge clk);

    $display("checked %0d clk cycles and %0d reg_clk cycles, %0d with out_valid high", core_checks, port_checks,
             valid_cycles);
    if (valid_cycles == 0)
      fail("out_valid never high, nothing of the datapath checked");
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
    #(60000.0);
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
