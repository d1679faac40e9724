// ---------------------------------------------------------------------------
// nlc_pattern.sv : tentative slicer, pattern index and offset add
// ---------------------------------------------------------------------------

module nlc_pattern #(
  parameter int W = 12
) (
  input  logic           clk,
  input  logic           rst,
  input  logic [4*W-1:0] y5,
  output logic [7:0]     look_index,
  // Bits 2:0 of each offset fall below the rounding point
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]    look_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*W-1:0] z
);

  // -------------------------------------------------------------------------
  // Stages 6 and 7: slicer bits and index
  // -------------------------------------------------------------------------

  logic [3:0]     slice_6;
  logic [1:0]     slice_previous;
  logic [4*W-1:0] y6;
  logic [4*W-1:0] y7;
  logic [4*W-1:0] y8;
  logic [4*W-1:0] y9;

  // The index of group g needs the first two bits of group g+1, which are
  // still in y5 when group g loads stage 7.
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_6        <= '0;
      slice_previous <= '0;
      look_index     <= '0;
    end else begin
      slice_6        <= {!y5[4*W-1], !y5[3*W-1], !y5[2*W-1], !y5[W-1]};
      slice_previous <= slice_6[3:2];
      look_index     <= {slice_previous[0], slice_previous[1],
                         slice_6[0], slice_6[1], slice_6[2], slice_6[3],
                         !y5[W-1], !y5[2*W-1]};
    end
  end

  // Samples carried to stage 9
  always_ff @(posedge clk) begin
    if (rst) begin
      y6 <= '0;
      y7 <= '0;
      y8 <= '0;
      y9 <= '0;
    end else begin
      y6 <= y5;
      y7 <= y6;
      y8 <= y7;
      y9 <= y8;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 10: z = sat_W(y + rnd(o, 4))
  // -------------------------------------------------------------------------

  // rnd(o, 4) is (o >>> 4) plus bit 3 of o, taken as the carry in
  localparam int SW = ((W > 12) ? W : 12) + 2;

  localparam logic signed [SW-1:0] Z_MAX = SW'((1 << (W - 1)) - 1);
  localparam logic signed [SW-1:0] Z_MIN = SW'(-(1 << (W - 1)));

  logic [4*W-1:0] z_next;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [W-1:0]  sample;
    logic signed [11:0]   offset;
    logic                 round_up;
    logic signed [SW-1:0] sum;

    assign sample   = y9[W*lane +: W];
    assign offset   = look_data[16*lane+4 +: 12];
    assign round_up = look_data[16*lane+3];
    assign sum      = SW'(sample) + SW'(offset) + SW'({1'b0, round_up});

    always_comb begin
      if (sum > Z_MAX) begin
        z_next[W*lane +: W] = Z_MAX[W-1:0];
      end else if (sum < Z_MIN) begin
        z_next[W*lane +: W] = Z_MIN[W-1:0];
      end else begin
        z_next[W*lane +: W] = sum[W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      z <= '0;
    end else begin
      z <= z_next;
    end
  end

endmodule
