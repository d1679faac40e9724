// ---------------------------------------------------------------------------
// laredo_nlc.sv : nonlinear and baseline compensation macro
// ---------------------------------------------------------------------------

module laredo_nlc #(
  parameter int SAMPLE_W = 13
) (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic [31:0] adc_a_data,
  input  logic [31:0] adc_b_data,
  output logic [39:0] out_a_data,
  output logic [3:0]  out_a_erase,
  output logic [39:0] out_b_data,
  output logic [3:0]  out_b_erase,
  output logic        out_valid,
  input  logic [3:0]  dec_a_bits,
  input  logic [3:0]  dec_b_bits,
  input  logic        dec_valid,
  input  logic        rn_req,
  input  logic        rn_write,
  input  logic [1:0]  rn_hop,
  input  logic [9:0]  rn_addr,
  input  logic [31:0] rn_wdata,
  input  logic        rn_ack,
  input  logic        rn_err,
  input  logic [31:0] rn_rdata,
  output logic        rs_req,
  output logic        rs_write,
  output logic [1:0]  rs_hop,
  output logic [9:0]  rs_addr,
  output logic [31:0] rs_wdata,
  output logic        rs_ack,
  output logic        rs_err,
  output logic [31:0] rs_rdata,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  localparam int W = SAMPLE_W;

  assign scan_out = '0;

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  logic rst;
  logic rst_now;
  logic reg_rst;
  logic reg_rst_now;

  nlc_rst_sync u_rst_sync_core (
    .clk     (clk),
    .reset_n (rst_n),
    .rst     (rst),
    .rst_now (rst_now)
  );

  nlc_rst_sync u_rst_sync_reg (
    .clk     (reg_clk),
    .reset_n (reg_rst_n),
    .rst     (reg_rst),
    .rst_now (reg_rst_now)
  );

  // -------------------------------------------------------------------------
  // Register chain and crossing
  // -------------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        core_ready;

  nlc_regport u_regport (
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .reg_rst_now     (reg_rst_now),
    .rn_req          (rn_req),
    .rn_write        (rn_write),
    .rn_hop          (rn_hop),
    .rn_addr         (rn_addr),
    .rn_wdata        (rn_wdata),
    .rn_ack          (rn_ack),
    .rn_err          (rn_err),
    .rn_rdata        (rn_rdata),
    .rs_req          (rs_req),
    .rs_write        (rs_write),
    .rs_hop          (rs_hop),
    .rs_addr         (rs_addr),
    .rs_wdata        (rs_wdata),
    .rs_ack          (rs_ack),
    .rs_err          (rs_err),
    .rs_rdata        (rs_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .core_ready      (core_ready)
  );

  // -------------------------------------------------------------------------
  // Register bank
  // -------------------------------------------------------------------------

  logic [5:0]   cfg_latency;
  logic         fill_restart;
  logic [11:0]  coef_wdata;

  logic [4:0]   cfg_control_a;
  logic [19:0]  cfg_gains_a;
  logic [39:0]  cfg_target_a;
  logic [7:0]   cfg_level_a;
  logic [11:0]  cfg_ta_on_a;
  logic [11:0]  cfg_ta_off_a;
  logic         coef_write_a;
  logic [11:0]  coef_a;
  logic [W-1:0] baseline_a;
  logic         ta_state_a;
  logic         win_read_a;
  logic         win_write_a;
  logic [7:0]   win_index_a;
  logic [63:0]  win_wdata_a;
  logic [63:0]  win_rdata_a;
  logic         win_done_a;
  logic         win_open_a;
  logic         clear_done_a;

  logic [4:0]   cfg_control_b;
  logic [19:0]  cfg_gains_b;
  logic [39:0]  cfg_target_b;
  logic [7:0]   cfg_level_b;
  logic [11:0]  cfg_ta_on_b;
  logic [11:0]  cfg_ta_off_b;
  logic         coef_write_b;
  logic [11:0]  coef_b;
  logic [W-1:0] baseline_b;
  logic         ta_state_b;
  logic         win_read_b;
  logic         win_write_b;
  logic [7:0]   win_index_b;
  logic [63:0]  win_wdata_b;
  logic [63:0]  win_rdata_b;
  logic         win_done_b;
  logic         win_open_b;
  logic         clear_done_b;

  nlc_regs #(
    .W (W)
  ) u_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .core_ready      (core_ready),
    .cfg_latency     (cfg_latency),
    .fill_restart    (fill_restart),
    .coef_wdata      (coef_wdata),
    .cfg_control_a   (cfg_control_a),
    .cfg_gains_a     (cfg_gains_a),
    .cfg_target_a    (cfg_target_a),
    .cfg_level_a     (cfg_level_a),
    .cfg_ta_on_a     (cfg_ta_on_a),
    .cfg_ta_off_a    (cfg_ta_off_a),
    .coef_write_a    (coef_write_a),
    .coef_a          (coef_a),
    .baseline_a      (baseline_a),
    .ta_state_a      (ta_state_a),
    .win_read_a      (win_read_a),
    .win_write_a     (win_write_a),
    .win_index_a     (win_index_a),
    .win_wdata_a     (win_wdata_a),
    .win_rdata_a     (win_rdata_a),
    .win_done_a      (win_done_a),
    .win_open_a      (win_open_a),
    .clear_done_a    (clear_done_a),
    .cfg_control_b   (cfg_control_b),
    .cfg_gains_b     (cfg_gains_b),
    .cfg_target_b    (cfg_target_b),
    .cfg_level_b     (cfg_level_b),
    .cfg_ta_on_b     (cfg_ta_on_b),
    .cfg_ta_off_b    (cfg_ta_off_b),
    .coef_write_b    (coef_write_b),
    .coef_b          (coef_b),
    .baseline_b      (baseline_b),
    .ta_state_b      (ta_state_b),
    .win_read_b      (win_read_b),
    .win_write_b     (win_write_b),
    .win_index_b     (win_index_b),
    .win_wdata_b     (win_wdata_b),
    .win_rdata_b     (win_rdata_b),
    .win_done_b      (win_done_b),
    .win_open_b      (win_open_b),
    .clear_done_b    (clear_done_b)
  );

  // -------------------------------------------------------------------------
  // Readers
  // -------------------------------------------------------------------------

  logic valid_a;
  logic valid_b;

  nlc_reader #(
    .W (W)
  ) u_reader_a (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .adc_data     (adc_a_data),
    .out_data     (out_a_data),
    .out_erase    (out_a_erase),
    .out_valid    (valid_a),
    .dec_bits     (dec_a_bits),
    .dec_valid    (dec_valid),
    .cfg_control  (cfg_control_a),
    .cfg_gains    (cfg_gains_a),
    .cfg_target   (cfg_target_a),
    .cfg_level    (cfg_level_a),
    .cfg_ta_on    (cfg_ta_on_a),
    .cfg_ta_off   (cfg_ta_off_a),
    .cfg_latency  (cfg_latency),
    .fill_restart (fill_restart),
    .coef_write   (coef_write_a),
    .coef_wdata   (coef_wdata),
    .coef         (coef_a),
    .baseline     (baseline_a),
    .ta_state     (ta_state_a),
    .win_read     (win_read_a),
    .win_write    (win_write_a),
    .win_index    (win_index_a),
    .win_wdata    (win_wdata_a),
    .win_rdata    (win_rdata_a),
    .win_done     (win_done_a),
    .win_open     (win_open_a),
    .clear_done   (clear_done_a)
  );

  nlc_reader #(
    .W (W)
  ) u_reader_b (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .adc_data     (adc_b_data),
    .out_data     (out_b_data),
    .out_erase    (out_b_erase),
    .out_valid    (valid_b),
    .dec_bits     (dec_b_bits),
    .dec_valid    (dec_valid),
    .cfg_control  (cfg_control_b),
    .cfg_gains    (cfg_gains_b),
    .cfg_target   (cfg_target_b),
    .cfg_level    (cfg_level_b),
    .cfg_ta_on    (cfg_ta_on_b),
    .cfg_ta_off   (cfg_ta_off_b),
    .cfg_latency  (cfg_latency),
    .fill_restart (fill_restart),
    .coef_write   (coef_write_b),
    .coef_wdata   (coef_wdata),
    .coef         (coef_b),
    .baseline     (baseline_b),
    .ta_state     (ta_state_b),
    .win_read     (win_read_b),
    .win_write    (win_write_b),
    .win_index    (win_index_b),
    .win_wdata    (win_wdata_b),
    .win_rdata    (win_rdata_b),
    .win_done     (win_done_b),
    .win_open     (win_open_b),
    .clear_done   (clear_done_b)
  );

  // The unretimed reset pulls out_valid low as soon as rst_n is asserted
  assign out_valid = valid_a && valid_b && !rst_now;

endmodule
