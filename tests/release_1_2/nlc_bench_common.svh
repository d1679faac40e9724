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

  task automatic run_clk(input real low_ns, input real high_ns);
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  endtask

  task automatic run_reg_clk(input real phase_ns, input real period_ns);
    #(phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(period_ns / 2.0);
      reg_clk = 1'b0;
      #(period_ns / 2.0);
    end
  endtask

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
