// ---------------------------------------------------------------------------
// latency_tb.sv : pin-to-pin latencies of the sample and baseline paths
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module latency_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam real CLK_PERIOD_NS     = 0.941;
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

  // =========================================================================
  // Design under test
  // =========================================================================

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

  laredo_nlc dut (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .scan_en     (scan_en),
    .adc_a_data  (adc_a_data),
    .adc_b_data  (adc_b_data),
    .out_a_data  (out_a_data),
    .out_a_erase (out_a_erase),
    .out_b_data  (out_b_data),
    .out_b_erase (out_b_erase),
    .out_valid   (out_valid),
    .dec_a_bits  (dec_a_bits),
    .dec_b_bits  (dec_b_bits),
    .dec_valid   (dec_valid),
    .rn_req      (rn_req),
    .rn_write    (rn_write),
    .rn_hop      (rn_hop),
    .rn_addr     (rn_addr),
    .rn_wdata    (rn_wdata),
    .rn_ack      (rn_ack),
    .rn_err      (rn_err),
    .rn_rdata    (rn_rdata),
    .rs_req      (rs_req),
    .rs_write    (rs_write),
    .rs_hop      (rs_hop),
    .rs_addr     (rs_addr),
    .rs_wdata    (rs_wdata),
    .rs_ack      (rs_ack),
    .rs_err      (rs_err),
    .rs_rdata    (rs_rdata),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Clocks and cycle count
  // =========================================================================

  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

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
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (PORT_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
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
