// ---------------------------------------------------------------------------
// rs_reset_tb.sv : rs_ pins and the chain seam across register resets
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rs_reset_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam string  VERDICT         = "BENCH";
  localparam longint REG_PERIOD_PS   = 4000;
  localparam longint REG_RISE_PS     = 1370;
  localparam longint PORT_RESET_PS   = 6 * REG_PERIOD_PS;
  localparam int     ACCESS_TIMEOUT  = 64;
  localparam int     READY_POLLS     = 100;
  localparam int     MAX_REPORTS     = 12;
  localparam real    WATCHDOG_NS     = 400000.0;

  // The assertion moves across one reg_clk period in steps of 37 ps, which
  // shares no factor with the period, and then a few ps either side of both
  // edges.
  localparam longint PHASE_STEP_PS   = 37;

  // The seam's control nets (req, write, hop, addr, ack, err) arrive this
  // much later at the south copy than its data nets (wdata, rdata).
  localparam real    SEAM_LAG_NS     = 0.060;

  // Offsets of the assertion from the rising edge on which the south copy
  // takes the transfer. None falls within 3 ps of 0 or of -60, so no edge of
  // the seam's late nets shares a time step with that reg_clk edge.
  localparam longint ISSUE_OFFSET_PS = -30;
  localparam longint SKEW_FROM_PS    = -195;
  localparam longint SKEW_TO_PS      = 195;
  localparam longint SKEW_STEP_PS    = 10;

  localparam logic [9:0]  ADDR_ID       = 10'h000;
  localparam logic [9:0]  ADDR_STATUS   = 10'h001;
  localparam logic [9:0]  ADDR_GAINS    = 10'h101;
  localparam logic [31:0] GAINS_RESET   = 32'h0004_8656;
  localparam logic [31:0] GAINS_WRITTEN = 32'h0001_2345;

  `include "nlc_bench_common.svh"

  // =========================================================================
  // Two copies chained through a skewed seam
  // =========================================================================

  // The north copy takes the common pins, except for its own register reset.
  logic n_reg_rst_n = 1'b1;
  logic s_reg_rst_n = 1'b1;

  longint guard_north_rst_ps   = -1;
  longint guard_south_rst_ps   = -1;
  string  guard_north_rst_edge = "";
  string  guard_south_rst_edge = "";

  always @(n_reg_rst_n)
    guard_reset_edge("n_reg_rst_n", n_reg_rst_n, guard_north_rst_ps, guard_north_rst_edge);

  always @(s_reg_rst_n)
    guard_reset_edge("s_reg_rst_n", s_reg_rst_n, guard_south_rst_ps, guard_south_rst_edge);

  always @(clk, reg_clk) begin
    if (bench_time_ps() == guard_north_rst_ps && guard_north_rst_ps > 0)
      reset_edge_race(guard_north_rst_ps, guard_north_rst_edge, "a clock edge");
    if (bench_time_ps() == guard_south_rst_ps && guard_south_rst_ps > 0)
      reset_edge_race(guard_south_rst_ps, guard_south_rst_edge, "a clock edge");
  end

  logic        seam_req;
  logic        seam_write;
  logic [1:0]  seam_hop;
  logic [9:0]  seam_addr;
  logic [31:0] seam_wdata;
  logic        seam_ack;
  logic        seam_err;
  logic [31:0] seam_rdata;

  // Transport delays, so that every edge of a late net arrives. A pin that
  // never changes from its start value would leave its late net at the
  // simulator's random start, so seam_start copies every pin once more in
  // power-on, while both copies are in reset.
  event seam_start;

  always @(rs_req, seam_start)   seam_req   <= #(SEAM_LAG_NS) rs_req;
  always @(rs_write, seam_start) seam_write <= #(SEAM_LAG_NS) rs_write;
  always @(rs_hop, seam_start)   seam_hop   <= #(SEAM_LAG_NS) rs_hop;
  always @(rs_addr, seam_start)  seam_addr  <= #(SEAM_LAG_NS) rs_addr;
  always @(rs_ack, seam_start)   seam_ack   <= #(SEAM_LAG_NS) rs_ack;
  always @(rs_err, seam_start)   seam_err   <= #(SEAM_LAG_NS) rs_err;

  assign seam_wdata = rs_wdata;
  assign seam_rdata = rs_rdata;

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

  laredo_nlc north (.*, .reg_rst_n (n_reg_rst_n));

  laredo_nlc south (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (s_reg_rst_n),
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
    .rn_req      (seam_req),
    .rn_write    (seam_write),
    .rn_hop      (seam_hop),
    .rn_addr     (seam_addr),
    .rn_wdata    (seam_wdata),
    .rn_ack      (seam_ack),
    .rn_err      (seam_err),
    .rn_rdata    (seam_rdata),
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
  // Reporting
  // =========================================================================

  typedef enum int {
    BETWEEN_EDGES,
    NOT_CLEARED,
    STAGE,
    PARTIAL_WRITE,
    PARTIAL_ANSWER,
    TRAFFIC,
    KINDS
  } kind_t;

  int    errors = 0;
  int    kind_errors[KINDS];
  string phase = "power-on";

  task automatic finish();
    string names[KINDS];
    names[BETWEEN_EDGES]  = "rs_ pin changes between edges";
    names[NOT_CLEARED]    = "rs_ pins not cleared";
    names[STAGE]          = "stage contents";
    names[PARTIAL_WRITE]  = "partial writes";
    names[PARTIAL_ANSWER] = "partial answers";
    names[TRAFFIC]        = "register traffic";
    for (int k = 0; k < KINDS; k++)
      if (kind_errors[k] != 0)
        $display("NOTE %0d errors of %s", kind_errors[k], names[k]);
    $display("NOTE reset edges checked clear of clock edges: %0d reset edges, %0d clock edges", guard_reset_edges,
             guard_clock_edges);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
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

  longint clk_period_ps = 941;

  initial begin
    longint clk_rise_ps;
    clk_period_ps = clk_period_from_plusargs();
    clk_rise_ps   = clk_period_ps - clk_period_ps / 2;
    run_clk(real'(clk_rise_ps) / 1000.0, real'(clk_period_ps / 2) / 1000.0);
  end

  initial
    run_reg_clk(real'(REG_RISE_PS) / 1000.0, real'(REG_PERIOD_PS) / 1000.0);

  function automatic longint now_ps();
    return bench_time_ps();
  endfunction

  function automatic longint edge_phase(input longint t);
    return ((t - REG_RISE_PS) % REG_PERIOD_PS + REG_PERIOD_PS) % REG_PERIOD_PS;
  endfunction

  // The first rising reg_clk edge after t
  function automatic longint next_edge(input longint t);
    return t + REG_PERIOD_PS - edge_phase(t);
  endfunction

  task automatic wait_until(input longint t);
    if (t > now_ps())
      #(real'(t - now_ps()) / 1000.0);
  endtask

  // =========================================================================
  // rs_ pins of the north copy
  // =========================================================================

  function automatic logic [79:0] north_pins();
    return {rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata};
  endfunction

  function automatic string pin_names(input logic [79:0] pins);
    string text;
    text = "";
    if (pins[79] !== 1'b0)
      text = {text, " rs_req"};
    if (pins[78] !== 1'b0)
      text = {text, " rs_write"};
    if (pins[77:76] !== '0)
      text = {text, " rs_hop"};
    if (pins[75:66] !== '0)
      text = {text, " rs_addr"};
    if (pins[65:34] !== '0)
      text = {text, " rs_wdata"};
    if (pins[33] !== 1'b0)
      text = {text, " rs_ack"};
    if (pins[32] !== 1'b0)
      text = {text, " rs_err"};
    if (pins[31:0] !== '0)
      text = {text, " rs_rdata"};
    return text;
  endfunction

  function automatic string pin_text(input logic [79:0] pins);
    return $sformatf("req %b write %b hop %0d addr %h wdata %h ack %b err %b rdata %h", pins[79], pins[78], pins[77:76],
                     pins[75:66], pins[65:34], pins[33], pins[32], pins[31:0]);
  endfunction

  // Every change of the 80 pins is judged by its time step alone, so the
  // order in which the simulator wakes processes within a step does not
  // matter.
  bit          watch_pins = 1'b0;
  logic [79:0] pins_before;
  int          pin_changes = 0;

  always @(rs_req, rs_write, rs_hop, rs_addr, rs_wdata, rs_ack, rs_err, rs_rdata) begin
    logic [79:0] pins;
    longint      offset;
    pins = north_pins();
    if (watch_pins && pins !== pins_before) begin
      offset = edge_phase(now_ps());
      pin_changes++;
      if (offset != 0)
        fail(BETWEEN_EDGES, $sformatf("rs_ pins changed between rising reg_clk edges, %0d ps after one, with n_reg_rst_n %b:%s",
                                      offset, n_reg_rst_n, pin_names(pins ^ pins_before)));
    end
    pins_before = pins;
  end

  // =========================================================================
  // Register master
  // =========================================================================

  typedef struct {
    int unsigned cycle;
    longint      at;
    logic        err;
    logic [31:0] rdata;
  } answer_t;

  // Answers are taken at the north copy's rs_ pins, or at the south copy's
  // where far_end is set. While hold_on is set the rn_ pins carry the held
  // request and response in every cycle.
  answer_t   answers[$];
  answer_t   north_answers[$];
  bit        far_end = 1'b0;
  bit        hold_on = 1'b0;
  request_t  hold_request;
  response_t hold_response;
  bit        reset_busy = 1'b0;

  always @(negedge reg_clk) begin
    reg_cycle++;
    if (!hold_on) begin
      if (rs_ack === 1'b1) begin
        north_answers.push_back('{reg_cycle, now_ps(), rs_err, rs_rdata});
        if (!far_end)
          answers.push_back('{reg_cycle, now_ps(), rs_err, rs_rdata});
      end
      if (far_end && south_rs_ack === 1'b1)
        answers.push_back('{reg_cycle, now_ps(), south_rs_err, south_rs_rdata});
      if (far_end && south_rs_req === 1'b1)
        fail(TRAFFIC, $sformatf("request left the south copy with hop %0d addr %h", south_rs_hop, south_rs_addr));
    end

    if (hold_on) begin
      rn_req   = 1'b1;
      rn_write = hold_request.write;
      rn_hop   = hold_request.hop;
      rn_addr  = hold_request.addr;
      rn_wdata = hold_request.wdata;
      rn_ack   = 1'b1;
      rn_err   = hold_response.err;
      rn_rdata = hold_response.rdata;
    end else
      drive_rn_pins(1'b0, 32'd0);
    -> rtick;
  end

  task automatic check_quiet(input string where);
    while (answers.size() != 0) begin
      answer_t a;
      a = answers.pop_front();
      fail(TRAFFIC, $sformatf("%s: unexpected answer on reg cycle %0d, err %b rdata %h", where, a.cycle, a.err, a.rdata));
    end
  endtask

  task automatic access(input logic write, input logic [1:0] hop, input logic [9:0] addr, input logic [31:0] wdata,
                        output bit got, output answer_t a);
    int unsigned cycle;
    @(rtick);
    cycle = reg_cycle + 1;
    plan_request(cycle, write, hop, addr, wdata);
    wait_reg_cycle(cycle);
    while (answers.size() == 0 && reg_cycle <= cycle + ACCESS_TIMEOUT)
      @(rtick);
    got = answers.size() != 0;
    a = got ? answers.pop_front() : '{0, 0, 1'b0, 32'd0};
  endtask

  task automatic expect_access(input logic write, input logic [1:0] hop, input logic [9:0] addr,
                               input logic [31:0] wdata, input logic [31:0] rdata, input string what);
    bit      got;
    answer_t a;
    access(write, hop, addr, wdata, got, a);
    if (!got || a.err !== 1'b0 || a.rdata !== rdata)
      fail(TRAFFIC, $sformatf("%s at hop %0d, address %h: got %b err %b rdata %h, expected err 0 rdata %h", what, hop,
                              addr, got, a.err, a.rdata, rdata));
    check_quiet(what);
  endtask

  task automatic wait_ready(input logic [1:0] hop);
    bit      got;
    answer_t a;
    for (int poll = 0; poll < READY_POLLS; poll++) begin
      access(1'b0, hop, ADDR_STATUS, 32'd0, got, a);
      if (!got) begin
        fail(TRAFFIC, $sformatf("STATUS poll at hop %0d not answered", hop));
        return;
      end
      if (a.err === 1'b0) begin
        if (a.rdata[0] !== 1'b1)
          fail(TRAFFIC, $sformatf("STATUS at hop %0d served with core ready 0 (%h)", hop, a.rdata));
        check_quiet("ready poll");
        return;
      end
    end
    fail(TRAFFIC, $sformatf("hop %0d still refusing after %0d STATUS polls", hop, READY_POLLS));
  endtask

  task automatic pulse_north_reset(input longint assert_at, input longint release_at);
    reset_busy = 1'b1;
    fork
      begin
        wait_until(assert_at);
        n_reg_rst_n = 1'b0;
        wait_until(release_at);
        n_reg_rst_n = 1'b1;
        reset_busy = 1'b0;
      end
    join_none
  endtask

  // After the release the first three rising reg_clk edges still meet the
  // synchroniser and its retiming stage, so the first request goes out a
  // few cycles later.
  task automatic recover();
    while (reset_busy)
      @(rtick);
    repeat (4)
      @(rtick);
    wait_ready(2'd0);
    if (far_end)
      wait_ready(2'd1);
  endtask

  // The south copy's register reset is left low unless south_port is set.
  task automatic power_on(input bit south_port);
    step_clear_of_clock_edges();
    rst_n = 1'b0;
    n_reg_rst_n = 1'b0;
    s_reg_rst_n = 1'b0;
    wait_until(now_ps() + PORT_RESET_PS);
    -> seam_start;
    wait_until(now_ps() + REG_PERIOD_PS);
    step_clear_of_clock_edges();
    rst_n = 1'b1;
    n_reg_rst_n = 1'b1;
    if (south_port)
      s_reg_rst_n = 1'b1;
    repeat (4)
      @(rtick);
  endtask

  // =========================================================================
  // pin_phase: assertion at every phase of reg_clk, one copy
  // =========================================================================

  // The held request (hop 2 or 3, so it passes on) and the held passing
  // response reload the port's stages on every edge, so the rs_ pins stay
  // put unless the reset moves them. Trials come in pairs with complementary
  // data, so every pin is high in some trial.
  int          pin_trials = 0;
  logic [31:0] pattern = 32'h5A3C_96E1;
  longint      first_offset = -1;
  longint      last_offset = -1;

  function automatic logic [79:0] held_pins();
    return {1'b1, hold_request.write, hold_request.hop - 2'd1, hold_request.addr, hold_request.wdata, 1'b1,
            hold_response.err, hold_response.rdata};
  endfunction

  task automatic pin_trial(input int k, input longint offset);
    logic [31:0] data;
    logic [31:0] other;
    longint      edge_at;
    longint      assert_at;
    longint      cleared_at;
    longint      release_at;

    if (k % 2 == 0)
      pattern = next_lfsr(pattern);
    data  = k % 2 == 0 ? pattern : ~pattern;
    other = next_lfsr(pattern ^ 32'h0F0F_0F0F);
    if (k % 2 == 1)
      other = ~other;
    hold_request  = '{(k / 2) % 2 == 1, (k / 4) % 2 == 1 ? 2'd3 : 2'd2, data[9:0] ^ 10'h155, data};
    hold_response = '{(k / 8) % 2 == 1, other};
    hold_on = 1'b1;

    phase = $sformatf("trial %0d, stage contents loading", k);
    repeat (2)
      @(rtick);
    if (north_pins() !== held_pins())
      fail(STAGE, $sformatf("rs_ pins hold %s, expected %s", pin_text(north_pins()), pin_text(held_pins())));

    edge_at    = next_edge(now_ps());
    assert_at  = clear_of_clock_edges(edge_at + offset);
    cleared_at = next_edge(assert_at);
    release_at = clear_of_clock_edges(assert_at + PORT_RESET_PS);
    if (first_offset < 0 || assert_at - edge_at < first_offset)
      first_offset = assert_at - edge_at;
    if (assert_at - edge_at > last_offset)
      last_offset = assert_at - edge_at;
    pin_trials++;
    phase = $sformatf("trial %0d, n_reg_rst_n asserted %0d ps after a rising reg_clk edge", k, assert_at - edge_at);
    pulse_north_reset(assert_at, release_at);

    // Cleared one time step after the first rising edge, and held at 0
    wait_until(cleared_at + 1);
    if (north_pins() !== '0)
      fail(NOT_CLEARED, $sformatf("rs_ pins not 0 one step after the first rising reg_clk edge after the assertion:%s",
                                  pin_names(north_pins())));
    @(rtick);
    while (n_reg_rst_n === 1'b0) begin
      if (north_pins() !== '0)
        fail(NOT_CLEARED, $sformatf("rs_ pins not 0 while n_reg_rst_n is low:%s", pin_names(north_pins())));
      @(rtick);
    end

    // Released, the stages fill again from the held pins
    phase = $sformatf("trial %0d, after the release", k);
    repeat (5)
      @(rtick);
    if (north_pins() !== held_pins())
      fail(STAGE, $sformatf("rs_ pins hold %s after the release, expected %s", pin_text(north_pins()),
                            pin_text(held_pins())));
  endtask

  task automatic pin_phase();
    int k;
    far_end = 1'b0;
    power_on(1'b0);
    phase = "ready";
    wait_ready(2'd0);

    pins_before = north_pins();
    watch_pins = 1'b1;
    k = 0;
    for (longint offset = 1; offset < REG_PERIOD_PS; offset += PHASE_STEP_PS)
      pin_trial(k++, offset);
    pin_trial(k++, 2);
    pin_trial(k++, 3);
    pin_trial(k++, REG_PERIOD_PS / 2 - 1);
    pin_trial(k++, REG_PERIOD_PS / 2 + 1);
    pin_trial(k++, REG_PERIOD_PS - 2);
    pin_trial(k++, REG_PERIOD_PS - 1);
    @(rtick);
    watch_pins = 1'b0;
    hold_on = 1'b0;

    // The last held response leaves as one answer
    repeat (2)
      @(rtick);
    answers.delete();
    north_answers.delete();

    $display("NOTE pin_phase: %0d trials with n_reg_rst_n asserted %0d to %0d ps after a rising reg_clk edge, %0d changes of the rs_ pins checked",
             pin_trials, first_offset, last_offset, pin_changes);
  endtask

  // =========================================================================
  // seam_skew: a transfer across the seam as the north copy is reset
  // =========================================================================

  logic [31:0] id;
  int          write_whole = 0;
  int          write_lost = 0;
  int          write_partial = 0;
  int          read_whole = 0;
  int          read_lost = 0;
  int          read_partial = 0;

  // The ID's version field differs per layout: +version=HH checks it, and
  // without it any version is taken. Both copies must give the same ID.
  task automatic read_ids();
    bit          got;
    answer_t     a;
    logic [7:0]  version;
    logic [31:0] south_id;
    phase = "ID";
    access(1'b0, 2'd0, ADDR_ID, 32'd0, got, a);
    id = a.rdata;
    if (!got || a.err !== 1'b0 || id[31:16] !== 16'h4E4C || id[7:0] < 8'd10 || id[7:0] > 8'd13)
      fail(TRAFFIC, $sformatf("north copy's ID: got %b err %b rdata %h", got, a.err, a.rdata));
    if ($value$plusargs("version=%h", version) && id[15:8] !== version)
      fail(TRAFFIC, $sformatf("north copy's ID %h has version %h, expected %h", id, id[15:8], version));
    access(1'b0, 2'd1, ADDR_ID, 32'd0, got, a);
    south_id = a.rdata;
    if (!got || a.err !== 1'b0 || south_id !== id)
      fail(TRAFFIC, $sformatf("south copy's ID: got %b err %b rdata %h, north copy's %h", got, a.err, south_id, id));
    check_quiet("ID");
    expect_access(1'b0, 2'd1, ADDR_GAINS, 32'd0, GAINS_RESET, "south copy's GAINS after power-on");
  endtask

  task automatic write_trial(input longint offset, input string label);
    int unsigned drive_cycle;
    longint      take_at;
    longint      assert_at;
    bit          got;
    bit          read_got;
    answer_t     a;
    answer_t     gains;

    // The north copy takes the write on the next rising edge, the south copy
    // one period later.
    phase = {label, ", write for the south copy"};
    @(rtick);
    drive_cycle = reg_cycle + 1;
    plan_request(drive_cycle, 1'b1, 2'd1, ADDR_GAINS, GAINS_WRITTEN);
    wait_reg_cycle(drive_cycle);
    take_at = next_edge(now_ps()) + REG_PERIOD_PS;
    assert_at = clear_of_clock_edges(take_at + offset);
    pulse_north_reset(assert_at, clear_of_clock_edges(assert_at + PORT_RESET_PS));
    phase = $sformatf("%s, write for the south copy, n_reg_rst_n asserted %0d ps from the edge that takes it", label,
                      assert_at - take_at);

    @(rtick);
    if (rs_req !== 1'b1 || rs_write !== 1'b1 || rs_hop !== 2'd0 || rs_addr !== ADDR_GAINS || rs_wdata !== GAINS_WRITTEN)
      fail(TRAFFIC, $sformatf("write not whole in the north copy's request stage: req %b write %b hop %0d addr %h wdata %h",
                              rs_req, rs_write, rs_hop, rs_addr, rs_wdata));

    while (answers.size() == 0 && reg_cycle <= drive_cycle + ACCESS_TIMEOUT)
      @(rtick);
    got = answers.size() != 0;
    a = got ? answers.pop_front() : '{0, 0, 1'b0, 32'd0};
    recover();
    check_quiet("after the write");

    access(1'b0, 2'd1, ADDR_GAINS, 32'd0, read_got, gains);
    if (!read_got || gains.err !== 1'b0) begin
      fail(TRAFFIC, $sformatf("read back of GAINS: got %b err %b", read_got, gains.err));
      return;
    end
    if (got && a.err === 1'b0 && a.rdata === 32'd0 && gains.rdata === GAINS_WRITTEN)
      write_whole++;
    else if (!got && gains.rdata === GAINS_RESET)
      write_lost++;
    else begin
      write_partial++;
      fail(PARTIAL_WRITE, $sformatf("partial write: GAINS reads %h after the release (%h written, reset value %h), %s",
                                    gains.rdata, GAINS_WRITTEN, GAINS_RESET,
                                    got ? $sformatf("answered with err %b rdata %h", a.err, a.rdata) : "not answered"));
    end
    if (gains.rdata !== GAINS_RESET)
      expect_access(1'b1, 2'd1, ADDR_GAINS, GAINS_RESET, 32'd0, "GAINS restored");
    check_quiet("after the read back");
  endtask

  task automatic read_trial(input longint offset, input string label);
    int unsigned drive_cycle;
    longint      take_at;
    longint      assert_at;
    answer_t     own;
    answer_t     a;

    // The answer is seen in the north copy's response stage at a falling
    // edge, and the south copy takes it on the next rising one.
    phase = {label, ", read of the north copy's ID"};
    @(rtick);
    north_answers.delete();
    drive_cycle = reg_cycle + 1;
    plan_request(drive_cycle, 1'b0, 2'd0, ADDR_ID, 32'd0);
    wait_reg_cycle(drive_cycle);
    while (north_answers.size() == 0 && reg_cycle <= drive_cycle + ACCESS_TIMEOUT)
      @(rtick);
    if (north_answers.size() == 0) begin
      fail(TRAFFIC, "read of the north copy's ID not answered in its own response stage");
      recover();
      check_quiet("after a read without answer");
      return;
    end
    own = north_answers.pop_front();
    take_at = next_edge(now_ps());
    assert_at = clear_of_clock_edges(take_at + offset);
    pulse_north_reset(assert_at, clear_of_clock_edges(assert_at + PORT_RESET_PS));
    phase = $sformatf("%s, read of the north copy's ID, n_reg_rst_n asserted %0d ps from the edge that takes the answer",
                      label, assert_at - take_at);
    if (own.err !== 1'b0 || own.rdata !== id)
      fail(TRAFFIC, $sformatf("answer not whole in the north copy's response stage: err %b rdata %h", own.err, own.rdata));

    while (answers.size() == 0 && reg_cycle <= drive_cycle + ACCESS_TIMEOUT)
      @(rtick);
    if (answers.size() == 0)
      read_lost++;
    else begin
      a = answers.pop_front();
      if (a.err === 1'b0 && a.rdata === id)
        read_whole++;
      else begin
        read_partial++;
        fail(PARTIAL_ANSWER, $sformatf("partial answer: err %b rdata %h on reg cycle %0d, expected the ID %h or no answer",
                                       a.err, a.rdata, a.cycle, id));
      end
    end
    recover();
    check_quiet("after the read");
  endtask

  task automatic seam_skew();
    far_end = 1'b1;
    power_on(1'b1);
    phase = "ready";
    wait_ready(2'd0);
    wait_ready(2'd1);
    read_ids();

    write_trial(ISSUE_OFFSET_PS, "issue case");
    read_trial(ISSUE_OFFSET_PS, "issue case");
    for (longint offset = SKEW_FROM_PS; offset <= SKEW_TO_PS; offset += SKEW_STEP_PS)
      write_trial(offset, "sweep");
    for (longint offset = SKEW_FROM_PS; offset <= SKEW_TO_PS; offset += SKEW_STEP_PS)
      read_trial(offset, "sweep");

    $display("NOTE seam_skew: ID %h, control nets %0d ps behind the data nets", id, longint'(SEAM_LAG_NS * 1000.0));
    $display("NOTE write for the south copy: %0d trials, %0d whole, %0d lost, %0d partial",
             write_whole + write_lost + write_partial, write_whole, write_lost, write_partial);
    $display("NOTE read of the north copy's ID: %0d trials, %0d whole, %0d lost, %0d partial",
             read_whole + read_lost + read_partial, read_whole, read_lost, read_partial);
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin
    string test;

    // The checks place events to the ps.
    #0.1;
    if (now_ps() != 100) begin
      fail(TRAFFIC, $sformatf("$realtime reads %0d ps at 100 ps, so edge times cannot be checked", now_ps()));
      finish();
    end

    if (!$value$plusargs("test=%s", test))
      test = "";
    $display("test %s, clk period %0d ps, reg_clk period %0d ps", test, clk_period_ps, REG_PERIOD_PS);
    if (test == "pin_phase")
      pin_phase();
    else if (test == "seam_skew")
      seam_skew();
    else
      fail(TRAFFIC, $sformatf("no test named '%s'; +test= takes pin_phase or seam_skew", test));

    phase = "end";
    repeat (8)
      @(rtick);
    check_quiet("end");
    finish();
  end

  initial begin
    #(WATCHDOG_NS);
    fail(TRAFFIC, "watchdog");
    finish();
  end

endmodule
