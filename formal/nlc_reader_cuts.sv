// ---------------------------------------------------------------------------
// nlc_reader_cuts.sv : port-only units cut out of the reader proof
// ---------------------------------------------------------------------------

// Detector
(* blackbox *)
module nlc_ta (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [31:0] x0,
  input  logic        enable,
  input  logic [11:0] ta_on,
  input  logic [11:0] ta_off,
  output logic [3:0]  flags,
  output logic        state
);
endmodule

// Asymmetry corrector
(* blackbox *)
module nlc_asym #(
  parameter int W = 12
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [4*W-1:0]      r1,
  output logic [4*W-1:0]      y5,
  input  logic signed [W+3:0] step,
  input  logic                step_enable,
  input  logic                coef_write,
  input  logic [11:0]         coef_wdata,
  output logic [11:0]         coef
);
endmodule

// Pattern unit
(* blackbox *)
module nlc_pattern #(
  parameter int W = 12
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic [4*W-1:0] y5,
  output logic [7:0]     look_index,
  input  logic [63:0]    look_data,
  output logic [4*W-1:0] z
);
endmodule

// Table register file
(* blackbox *)
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
endmodule
