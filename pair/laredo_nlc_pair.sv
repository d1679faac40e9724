// ---------------------------------------------------------------------------
// laredo_nlc_pair.sv : two abutted copies of revision C
// ---------------------------------------------------------------------------

module laredo_nlc_pair (
  // North copy
  input  logic        n_clk,
  input  logic        n_reg_clk,
  input  logic        n_rst_n,
  input  logic        n_reg_rst_n,
  input  logic        n_scan_en,
  input  logic [31:0] n_adc_a_data,
  input  logic [31:0] n_adc_b_data,
  output logic [39:0] n_out_a_data,
  output logic [3:0]  n_out_a_erase,
  output logic [39:0] n_out_b_data,
  output logic [3:0]  n_out_b_erase,
  output logic        n_out_valid,
  input  logic [3:0]  n_dec_a_bits,
  input  logic [3:0]  n_dec_b_bits,
  input  logic        n_dec_valid,

  // South copy
  input  logic        s_clk,
  input  logic        s_reg_clk,
  input  logic        s_rst_n,
  input  logic        s_reg_rst_n,
  input  logic        s_scan_en,
  input  logic [31:0] s_adc_a_data,
  input  logic [31:0] s_adc_b_data,
  output logic [39:0] s_out_a_data,
  output logic [3:0]  s_out_a_erase,
  output logic [39:0] s_out_b_data,
  output logic [3:0]  s_out_b_erase,
  output logic        s_out_valid,
  input  logic [3:0]  s_dec_a_bits,
  input  logic [3:0]  s_dec_b_bits,
  input  logic        s_dec_valid,

  // Register chain in at the north edge
  input  logic        rn_req,
  input  logic        rn_write,
  input  logic [1:0]  rn_hop,
  input  logic [9:0]  rn_addr,
  input  logic [31:0] rn_wdata,
  input  logic        rn_ack,
  input  logic        rn_err,
  input  logic [31:0] rn_rdata,

  // Register chain out at the south edge
  output logic        rs_req,
  output logic        rs_write,
  output logic [1:0]  rs_hop,
  output logic [9:0]  rs_addr,
  output logic [31:0] rs_wdata,
  output logic        rs_ack,
  output logic        rs_err,
  output logic [31:0] rs_rdata,

  // Scan chains, through both copies
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Seam
  logic        seam_req;
  logic        seam_write;
  logic [1:0]  seam_hop;
  logic [9:0]  seam_addr;
  logic [31:0] seam_wdata;
  logic        seam_ack;
  logic        seam_err;
  logic [31:0] seam_rdata;
  logic [8:0]  seam_scan;

  laredo_nlc u_north (
    .clk         (n_clk),
    .reg_clk     (n_reg_clk),
    .rst_n       (n_rst_n),
    .reg_rst_n   (n_reg_rst_n),
    .scan_en     (n_scan_en),
    .adc_a_data  (n_adc_a_data),
    .adc_b_data  (n_adc_b_data),
    .out_a_data  (n_out_a_data),
    .out_a_erase (n_out_a_erase),
    .out_b_data  (n_out_b_data),
    .out_b_erase (n_out_b_erase),
    .out_valid   (n_out_valid),
    .dec_a_bits  (n_dec_a_bits),
    .dec_b_bits  (n_dec_b_bits),
    .dec_valid   (n_dec_valid),
    .rn_req      (rn_req),
    .rn_write    (rn_write),
    .rn_hop      (rn_hop),
    .rn_addr     (rn_addr),
    .rn_wdata    (rn_wdata),
    .rn_ack      (rn_ack),
    .rn_err      (rn_err),
    .rn_rdata    (rn_rdata),
    .rs_req      (seam_req),
    .rs_write    (seam_write),
    .rs_hop      (seam_hop),
    .rs_addr     (seam_addr),
    .rs_wdata    (seam_wdata),
    .rs_ack      (seam_ack),
    .rs_err      (seam_err),
    .rs_rdata    (seam_rdata),
    .scan_in     (scan_in),
    .scan_out    (seam_scan)
  );

  laredo_nlc u_south (
    .clk         (s_clk),
    .reg_clk     (s_reg_clk),
    .rst_n       (s_rst_n),
    .reg_rst_n   (s_reg_rst_n),
    .scan_en     (s_scan_en),
    .adc_a_data  (s_adc_a_data),
    .adc_b_data  (s_adc_b_data),
    .out_a_data  (s_out_a_data),
    .out_a_erase (s_out_a_erase),
    .out_b_data  (s_out_b_data),
    .out_b_erase (s_out_b_erase),
    .out_valid   (s_out_valid),
    .dec_a_bits  (s_dec_a_bits),
    .dec_b_bits  (s_dec_b_bits),
    .dec_valid   (s_dec_valid),
    .rn_req      (seam_req),
    .rn_write    (seam_write),
    .rn_hop      (seam_hop),
    .rn_addr     (seam_addr),
    .rn_wdata    (seam_wdata),
    .rn_ack      (seam_ack),
    .rn_err      (seam_err),
    .rn_rdata    (seam_rdata),
    .rs_req      (rs_req),
    .rs_write    (rs_write),
    .rs_hop      (rs_hop),
    .rs_addr     (rs_addr),
    .rs_wdata    (rs_wdata),
    .rs_ack      (rs_ack),
    .rs_err      (rs_err),
    .rs_rdata    (rs_rdata),
    .scan_in     (seam_scan),
    .scan_out    (scan_out)
  );

endmodule
