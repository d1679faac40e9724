// ---------------------------------------------------------------------------
// nlc_regport.sv : register chain stage and request handshake
// ---------------------------------------------------------------------------

module nlc_regport (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_rst_now,

  // Chain from the north
  input  logic        rn_req,
  input  logic        rn_write,
  input  logic [1:0]  rn_hop,
  input  logic [9:0]  rn_addr,
  input  logic [31:0] rn_wdata,
  input  logic        rn_ack,
  input  logic        rn_err,
  input  logic [31:0] rn_rdata,

  // Chain to the south
  output logic        rs_req,
  output logic        rs_write,
  output logic [1:0]  rs_hop,
  output logic [9:0]  rs_addr,
  output logic [31:0] rs_wdata,
  output logic        rs_ack,
  output logic        rs_err,
  output logic [31:0] rs_rdata,

  // Handshake with the register bank
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        core_ready
);

  // -------------------------------------------------------------------------
  // Synchronised levels from the core
  // -------------------------------------------------------------------------

  logic acknowledge_sync;
  logic ready_sync;

  nlc_sync u_sync_acknowledge (
    .clk      (reg_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  nlc_sync u_sync_ready (
    .clk      (reg_clk),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  // -------------------------------------------------------------------------
  // Request decode
  // -------------------------------------------------------------------------

  logic busy;
  logic own_pending;
  logic local_request;
  logic forward;
  logic take;
  logic refuse;

  assign local_request = rn_req && (rn_hop == 2'd0);
  assign forward       = rn_req && (rn_hop != 2'd0);
  assign take          = local_request && !busy && !own_pending && ready_sync;
  assign refuse        = local_request && !take;

  // -------------------------------------------------------------------------
  // Handshake
  // -------------------------------------------------------------------------

  // A request is taken as soon as the previous one has been answered, and
  // its level rises once the previous acknowledge has been seen low. A
  // handshake is dropped with an error when the core stops being ready.
  logic answered;
  logic abandon;
  logic finish_error;
  logic [31:0] finish_rdata;

  assign answered     = request && acknowledge_sync;
  assign abandon      = busy && !ready_sync && !answered;
  assign finish_error = answered ? response_error : 1'b1;
  assign finish_rdata = answered ? response_rdata : 32'd0;

  // Response slot: a passing response leaves first, an own response waits in
  // the slot. A refusal that finds the slot full is dropped, a finished
  // handshake waits in place because the core holds its acknowledge.
  logic refuse_placed;
  logic finish_placed;

  assign refuse_placed = refuse && !own_pending;
  assign finish_placed = (answered || abandon) && !own_pending && !(rn_ack && refuse_placed);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      busy    <= 1'b0;
      request <= 1'b0;
    end else begin
      busy    <= take || (busy && !finish_placed);
      request <= (take || (busy && !finish_placed)) && (request || !acknowledge_sync);
    end
  end

  // Held request, loaded only while idle. It has no reset, because the core
  // may still load it on a request level that it saw before the reset.
  always_ff @(posedge reg_clk) begin
    if (take) begin
      request_write   <= rn_write;
      request_address <= rn_addr;
      request_wdata   <= rn_wdata;
    end
  end

  // -------------------------------------------------------------------------
  // Response stage
  // -------------------------------------------------------------------------

  logic        own_error;
  logic [31:0] own_rdata;
  logic        ack_stage;
  logic        err_stage;
  logic [31:0] rdata_stage;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      own_pending <= 1'b0;
      own_error   <= 1'b0;
      own_rdata   <= '0;
    end else begin
      own_pending <= (rn_ack && (own_pending || refuse_placed || finish_placed))
                     || (!rn_ack && !own_pending && refuse_placed && finish_placed);
      if (rn_ack && refuse_placed) begin
        own_error <= 1'b1;
        own_rdata <= '0;
      end else if (finish_placed && (rn_ack || refuse_placed)) begin
        own_error <= finish_error;
        own_rdata <= finish_rdata;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      ack_stage   <= 1'b0;
      err_stage   <= 1'b0;
      rdata_stage <= '0;
    end else if (rn_ack) begin
      ack_stage   <= 1'b1;
      err_stage   <= rn_err;
      rdata_stage <= rn_rdata;
    end else if (own_pending) begin
      ack_stage   <= 1'b1;
      err_stage   <= own_error;
      rdata_stage <= own_rdata;
    end else if (refuse_placed) begin
      ack_stage   <= 1'b1;
      err_stage   <= 1'b1;
      rdata_stage <= '0;
    end else if (finish_placed) begin
      ack_stage   <= 1'b1;
      err_stage   <= finish_error;
      rdata_stage <= finish_rdata;
    end else begin
      ack_stage   <= 1'b0;
      err_stage   <= 1'b0;
      rdata_stage <= '0;
    end
  end

  // -------------------------------------------------------------------------
  // Request stage
  // -------------------------------------------------------------------------

  logic        req_stage;
  logic        write_stage;
  logic [1:0]  hop_stage;
  logic [9:0]  addr_stage;
  logic [31:0] wdata_stage;

  always_ff @(posedge reg_clk) begin
    if (reg_rst || !forward) begin
      req_stage   <= 1'b0;
      write_stage <= 1'b0;
      hop_stage   <= '0;
      addr_stage  <= '0;
      wdata_stage <= '0;
    end else begin
      req_stage   <= 1'b1;
      write_stage <= rn_write;
      hop_stage   <= rn_hop - 2'd1;
      addr_stage  <= rn_addr;
      wdata_stage <= rn_wdata;
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  // The unretimed reset clears the outputs as soon as reg_rst_n is asserted,
  // since the registers behind them reset only on the second edge after it.
  assign rs_req   = req_stage && !reg_rst_now;
  assign rs_write = write_stage && !reg_rst_now;
  assign rs_hop   = hop_stage & {2{!reg_rst_now}};
  assign rs_addr  = addr_stage & {10{!reg_rst_now}};
  assign rs_wdata = wdata_stage & {32{!reg_rst_now}};
  assign rs_ack   = ack_stage && !reg_rst_now;
  assign rs_err   = err_stage && !reg_rst_now;
  assign rs_rdata = rdata_stage & {32{!reg_rst_now}};

endmodule
