// ---------------------------------------------------------------------------
// latency_tb.sv : pin-to-pin latencies of the sample and baseline paths
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module latency_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam string VERDICT         = "LATENCY";
  localparam real REG_PERIOD_NS     = 4.0;
  localparam real REG_PHASE_NS      = 1.37;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  PORT_RESET_CYCLES = 6;
  localparam int  ACCESS_TIMEOUT    = 64;
  localparam int  SEARCH_CYCLES     = 40;
  localparam int  SETTLE_CYCLES     = 200;

  // The control, target and gain values below keep every loop but the
  // baseline still, and give a single decision cycle a large baseline step.
  localparam logic [31:0] CONTROL_BASE_ONLY = 32'h0000_0001;
  localparam logic [31:0] TARGET_H0_ONLY    = 32'h0000_0010;
  localparam logic [31:0] GAINS_KB_NORM_0   = 32'h0000_8640;
  localparam logic [7:0]  IMPULSE           = 8'h10;
  localparam logic [3:0]  BITS_BALANCED     = 4'b0101;
  localparam logic [3:0]  BITS_ALL_PLUS     = 4'b1111;
  localparam logic [9:0]  STEP_OUT          = 10'd64;

  // Limits of the specification, lowered only to test the check itself
  int sample_limit = 13;
  int decision_limit = 8;

  `include "nlc_bench_common.svh"

  // =========================================================================
  // Design under test
  // =========================================================================

  laredo_nlc dut (.*);

  // =========================================================================
  // Clocks and cycle count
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

  // Cycle k runs from falling edge k to falling edge k+1. Inputs driven at
  // falling edge k are taken by the rising edge inside cycle k, and outputs
  // read there were loaded by the rising edge before it, so an input of
  // cycle n that comes out in the outputs of cycle m has latency m - n.
  int unsigned cycle = 0;

  always @(negedge clk)
    cycle++;

  // =========================================================================
  // Reporting
  // =========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // =========================================================================
  // Register port
  // =========================================================================

  task automatic write_register(input logic [9:0] addr, input logic [31:0] wdata);
    int waited;
    @(negedge reg_clk);
    rn_req = 1'b1;
    rn_write = 1'b1;
    rn_addr = addr;
    rn_wdata = wdata;
    @(negedge reg_clk);
    rn_req = 1'b0;
    rn_write = 1'b0;
    waited = 0;
    while (rs_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (rs_ack !== 1'b1 || rs_err !== 1'b0)
      fail($sformatf("write of %h with %h not served (ack %b err %b)", addr, wdata, rs_ack, rs_err));
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (out_valid !== 1'b1 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (out_valid !== 1'b1)
      fail("out_valid not high after reset");
    // the port sees core ready a few reg_clk cycles after the clear
    repeat (8) @(negedge reg_clk);
  endtask

  // =========================================================================
  // Measurement
  // =========================================================================

  function automatic bit outputs_zero();
    return out_a_data === '0 && out_b_data === '0 && out_a_erase === '0 && out_b_erase === '0;
  endfunction

  task automatic expect_quiet(input int cycles, input string what);
    repeat (cycles) begin
      @(negedge clk);
      if (!outputs_zero()) begin
        fail($sformatf("outputs not 0 %s: a %h b %h", what, out_a_data, out_b_data));
        return;
      end
    end
  endtask

  // Called on the falling edge that ends the event's cycle; returns the
  // number of cycles from the event to the first cycle whose outputs differ
  // from 0, on each reader. The count is kept here rather than read from the
  // free-running counter, which changes on the same edge.
  task automatic first_change(output int latency_a, output int latency_b, output logic [39:0] word_a,
                              output logic [39:0] word_b);
    latency_a = -1;
    latency_b = -1;
    word_a = '0;
    word_b = '0;
    for (int offset = 1; offset <= SEARCH_CYCLES; offset++) begin
      if (latency_a < 0 && out_a_data !== '0) begin
        latency_a = offset;
        word_a = out_a_data;
      end
      if (latency_b < 0 && out_b_data !== '0) begin
        latency_b = offset;
        word_b = out_b_data;
      end
      @(negedge clk);
    end
  endtask

  // Both events move every output sample by the same step, so a change of
  // another size is not the event.
  task automatic judge(input string path, input int latency_a, input int latency_b, input logic [39:0] word_a,
                       input logic [39:0] word_b, input int limit, output int latency);
    if (latency_a < 0 || latency_b < 0) begin
      fail($sformatf("%s: no change on the outputs within %0d cycles (reader A %0d, B %0d)", path, SEARCH_CYCLES,
                     latency_a, latency_b));
      latency = -1;
      return;
    end
    if (word_a !== {4{STEP_OUT}} || word_b !== {4{STEP_OUT}})
      fail($sformatf("%s: first change is a %h b %h, expected %0d in every sample", path, word_a, word_b, STEP_OUT));
    if (latency_a != latency_b)
      fail($sformatf("%s: readers differ, A %0d cycles and B %0d cycles", path, latency_a, latency_b));
    latency = latency_a > latency_b ? latency_a : latency_b;
    if (latency > limit)
      fail($sformatf("%s: %0d cycles, over the limit of %0d", path, latency, limit));
  endtask

  initial begin
    int latency_a;
    int latency_b;
    int sample_latency;
    int decision_latency;
    logic [39:0] word_a;
    logic [39:0] word_b;

    void'($value$plusargs("sample_limit=%d", sample_limit));
    void'($value$plusargs("decision_limit=%d", decision_limit));

    // reset
    #0.1;
    step_clear_of_clock_edges();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (PORT_RESET_CYCLES) @(negedge reg_clk);
    step_clear_of_clock_edges();
    reg_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    step_clear_of_clock_edges();
    rst_n = 1'b1;
    wait_ready();

    // baseline loop only, target h0 alone, baseline shift 0
    for (int reader = 1; reader <= 2; reader++) begin
      write_register(10'(reader * 256 + 0), CONTROL_BASE_ONLY);
      write_register(10'(reader * 256 + 1), GAINS_KB_NORM_0);
      write_register(10'(reader * 256 + 2), TARGET_H0_ONLY);
    end
    repeat (SETTLE_CYCLES) @(negedge clk);
    expect_quiet(20, "before the sample impulse");

    // sample in to sample out: one group of equal samples
    @(negedge clk);
    adc_a_data = {4{IMPULSE}};
    adc_b_data = {4{IMPULSE}};
    @(negedge clk);
    adc_a_data = '0;
    adc_b_data = '0;
    first_change(latency_a, latency_b, word_a, word_b);
    judge("sample in to sample out", latency_a, latency_b, word_a, word_b, sample_limit, sample_latency);

    // The impulse must leave the delay buffer before decisions are valid, or
    // its own decisions would move the baseline too.
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Alternating decisions give an error sum of 0 against the target, so the
    // estimate only moves with the one cycle of equal decisions.
    dec_a_bits = BITS_BALANCED;
    dec_b_bits = BITS_BALANCED;
    dec_valid = 1'b1;
    expect_quiet(SETTLE_CYCLES, "with balanced decisions");
    @(negedge clk);
    dec_a_bits = BITS_ALL_PLUS;
    dec_b_bits = BITS_ALL_PLUS;
    @(negedge clk);
    dec_a_bits = BITS_BALANCED;
    dec_b_bits = BITS_BALANCED;
    first_change(latency_a, latency_b, word_a, word_b);
    judge("decision in to updated baseline", latency_a, latency_b, word_a, word_b, decision_limit, decision_latency);
    dec_valid = 1'b0;

    $display("FIGURE sample_latency_cycles %0d", sample_latency);
    $display("FIGURE decision_latency_cycles %0d", decision_latency);
    $display("limits %0d and %0d cycles", sample_limit, decision_limit);
    if (errors == 0)
      $display("LATENCY PASS");
    else begin
      $display("LATENCY FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(20000.0);
    $display("LATENCY FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
