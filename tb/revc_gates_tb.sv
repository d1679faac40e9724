// ---------------------------------------------------------------------------
// revc_gates_tb.sv : fill restart on a latency write in traffic
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module revc_gates_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam string VERDICT         = "BENCH";
  localparam real REG_PERIOD_NS     = 4.0;
  localparam real REG_PHASE_NS      = 1.37;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  PORT_RESET_CYCLES = 6;
  localparam int  ACCESS_TIMEOUT    = 64;
  localparam int  SETTLE_CYCLES     = 200;
  localparam int  DECISION_CYCLES   = 7;
  localparam int  WATCH_CYCLES      = 24;

  // Baseline loop alone, target h0 alone and baseline shift 0, as in the
  // latency bench: balanced decisions hold the estimate still, and a single
  // group of equal decisions moves it by one large step.
  localparam logic [31:0] CONTROL_BASE_ONLY = 32'h0000_0001;
  localparam logic [31:0] TARGET_H0_ONLY    = 32'h0000_0010;
  localparam logic [31:0] GAINS_KB_NORM_0   = 32'h0000_8640;
  localparam logic [31:0] LATENCY_LONGEST   = 32'h0000_003F;
  localparam logic [3:0]  BITS_BALANCED     = 4'b0101;
  localparam logic [3:0]  BITS_ALL_PLUS     = 4'b1111;

  `include "nlc_bench_common.svh"

  // =========================================================================
  // Design under test
  // =========================================================================

  laredo_nlc dut (.*);

  // =========================================================================
  // Clocks and cycle count
  // =========================================================================

  longint period_ps;

  initial begin
    period_ps = clk_period_from_plusargs();
    run_clk(real'(period_ps - period_ps / 2) / 1000.0, real'(period_ps / 2) / 1000.0);
  end

  initial
    run_reg_clk(REG_PHASE_NS, REG_PERIOD_NS);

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
    repeat (8) @(negedge reg_clk);
  endtask

  // =========================================================================
  // Probe of the baseline update
  // =========================================================================

  function automatic bit outputs_zero();
    return out_a_data === '0 && out_b_data === '0 && out_a_erase === '0 && out_b_erase === '0;
  endfunction

  // One group of equal decisions on both readers, then the cycle of the
  // first output that differs from 0, counted from the probe, or -1 where
  // the outputs stay 0 for the whole watch.
  task automatic probe(output int moved);
    moved = -1;
    @(negedge clk);
    dec_a_bits = BITS_ALL_PLUS;
    dec_b_bits = BITS_ALL_PLUS;
    @(negedge clk);
    dec_a_bits = BITS_BALANCED;
    dec_b_bits = BITS_BALANCED;
    for (int k = 1; k <= WATCH_CYCLES; k++) begin
      if (moved < 0 && !outputs_zero())
        moved = k;
      @(negedge clk);
    end
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  // The written latency takes effect with a restart of the delay buffer's
  // fill, and no decision updates the loops until the buffer holds as many
  // valid groups as the latency. The write comes in traffic with the fill
  // long complete, so its acknowledge returns inside the 64 cycles of the
  // refill, and a probe sent then must leave the estimate where it is.
  initial begin
    int moved;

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

    for (int reader = 1; reader <= 2; reader++) begin
      write_register(10'(reader * 256 + 0), CONTROL_BASE_ONLY);
      write_register(10'(reader * 256 + 1), GAINS_KB_NORM_0);
      write_register(10'(reader * 256 + 2), TARGET_H0_ONLY);
    end
    dec_a_bits = BITS_BALANCED;
    dec_b_bits = BITS_BALANCED;
    dec_valid = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    if (!outputs_zero())
      fail($sformatf("outputs not 0 before the latency write: a %h b %h", out_a_data, out_b_data));

    // probe inside the refill
    write_register(10'h002, LATENCY_LONGEST);
    probe(moved);
    if (moved >= 0)
      fail($sformatf("a decision at the latency write's acknowledge moved the baseline %0d cycles later, so the fill did not restart", moved));
    else
      $display("NOTE no baseline step from a decision inside the refill");

    // The same probe after the refill must move the estimate.
    repeat (SETTLE_CYCLES) @(negedge clk);
    if (!outputs_zero())
      fail($sformatf("outputs not 0 after the refill: a %h b %h", out_a_data, out_b_data));
    probe(moved);
    if (moved < 0)
      fail("a decision after the refill left the baseline still");
    else if (moved > DECISION_CYCLES)
      fail($sformatf("a decision after the refill moved the baseline after %0d cycles, above %0d", moved, DECISION_CYCLES));
    else
      $display("NOTE baseline step %0d cycles after a decision once the buffer is refilled", moved);

    dec_valid = 1'b0;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(20000.0);
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
