// ---------------------------------------------------------------------------
// nlc_asym.sv : asymmetry correction and coefficient loop
// ---------------------------------------------------------------------------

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

  localparam int SQ_SHIFT = 2 * W - 10;
  localparam int P_SHIFT  = 20 - W;

  localparam logic signed [2*W-1:0] SQ_HALF = (2*W)'(1) << (SQ_SHIFT - 1);
  localparam logic signed [19:0]    P_HALF  = 20'(1) << (P_SHIFT - 1);

  logic signed [W-1:0]    r_1 [4];
  logic signed [W-1:0]    r_2 [4];
  logic signed [W-1:0]    r_3 [4];
  logic signed [W-1:0]    r_4 [4];
  logic signed [2*W-1:0]  square [4];
  logic signed [4:0]      q_lo [4];
  logic signed [4:0]      q_hi [4];
  logic [7:0]             q_next [4];
  logic [7:0]             q [4];
  logic signed [15:0]     partial_lo_next [4];
  logic signed [15:0]     partial_hi_next [4];
  logic signed [15:0]     partial_lo [4];
  logic signed [15:0]     partial_hi [4];
  logic signed [19:0]     product_next [4];
  logic signed [W-1:0]    product_next_rounded [4];
  logic signed [W-1:0]    product [4];
  logic signed [W:0]      corrected [4];
  logic signed [W-1:0]    y_5 [4];

  logic signed [19:0]     cacc;
  logic signed [20:0]     cacc_sum;
  logic                   cacc_carry;
  logic signed [19:0]     cacc_next;
  logic signed [12:0]     cacc_rounded;
  logic signed [11:0]     coef_next;
  logic                   cacc_loaded;
  logic                   cacc_clk;
  logic                   lane_clk;

  // The multipliers of the four lanes sit apart, so every lane keeps its own
  // copy of the coefficient and synthesis must not merge them.
  (* keep = "true" *) logic signed [11:0] coef_lane_0;
  (* keep = "true" *) logic signed [11:0] coef_lane_1;
  (* keep = "true" *) logic signed [11:0] coef_lane_2;
  (* keep = "true" *) logic signed [11:0] coef_lane_3;
  logic signed [11:0]     coef_lane [4];

  assign coef_lane[0] = coef_lane_0;
  assign coef_lane[1] = coef_lane_1;
  assign coef_lane[2] = coef_lane_2;
  assign coef_lane[3] = coef_lane_3;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      r_1[i] = r1[W*i+:W];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: square rounded to 8 bits
  // ---------------------------------------------------------------------------

  // The rounding constant is added inside the squarer so that it merges into
  // the partial-product tree. Only magnitudes within a few codes of full scale
  // saturate.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      square[i] = r_1[i] * r_1[i] + SQ_HALF;
      q_next[i] = square[i][2*W-2] ? 8'hFF : square[i][SQ_SHIFT+:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Stages 3 and 4: product with the lane copy of the coefficient
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      q_lo[i] = {1'b0, q[i][3:0]};
      q_hi[i] = {1'b0, q[i][7:4]};
      partial_lo_next[i] = coef_lane[i] * q_lo[i];
      partial_hi_next[i] = coef_lane[i] * q_hi[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      product_next[i] = (20'(partial_hi[i]) <<< 4) + 20'(partial_lo[i]) + P_HALF;
      product_next_rounded[i] = product_next[i][19-:W];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: rounded asymmetry term subtracted
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      corrected[i] = (W+1)'(r_4[i]) - (W+1)'(product[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        r_2[i] <= '0;
        r_3[i] <= '0;
        r_4[i] <= '0;
        q[i] <= '0;
        partial_lo[i] <= '0;
        partial_hi[i] <= '0;
        product[i] <= '0;
        y_5[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        r_2[i] <= r_1[i];
        r_3[i] <= r_2[i];
        r_4[i] <= r_3[i];
        q[i] <= q_next[i];
        partial_lo[i] <= partial_lo_next[i];
        partial_hi[i] <= partial_hi_next[i];
        product[i] <= product_next_rounded[i];
        if (corrected[i][W] == corrected[i][W-1]) begin
          y_5[i] <= corrected[i][W-1:0];
        end else begin
          y_5[i] <= {corrected[i][W], {(W-1){~corrected[i][W]}}};
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      y5[W*i+:W] = y_5[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient accumulator
  // ---------------------------------------------------------------------------

  // A register write loads the accumulator and wins over an update on the
  // same edge.
  nlc_icg u_icg_cacc (
    .clk         (clk),
    .enable      (rst | coef_write | step_enable),
    .test_enable (scan_en),
    .gated_clk   (cacc_clk)
  );

  // The step arrives as 2v >>> KC, so its bit 0 is the rounding carry.
  assign cacc_carry = step[0];

  always_comb begin
    cacc_sum = 21'(cacc) + 21'(signed'(step[W+3:1])) + 21'(cacc_carry);
    if (cacc_sum[20] != cacc_sum[19]) begin
      cacc_next = {cacc_sum[20], {19{~cacc_sum[20]}}};
    end else begin
      cacc_next = cacc_sum[19:0];
    end
  end

  always_ff @(posedge cacc_clk) begin
    if (rst) begin
      cacc <= '0;
    end else if (coef_write) begin
      cacc <= {coef_wdata, 8'h00};
    end else begin
      cacc <= cacc_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane copies, one edge behind the accumulator
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cacc_loaded <= 1'b0;
    end else begin
      cacc_loaded <= coef_write | step_enable;
    end
  end

  nlc_icg u_icg_lane (
    .clk         (clk),
    .enable      (rst | cacc_loaded),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_comb begin
    cacc_rounded = 13'(signed'(cacc[19:8])) + 13'(cacc[7]);
    if (cacc_rounded[12] != cacc_rounded[11]) begin
      coef_next = {cacc_rounded[12], {11{~cacc_rounded[12]}}};
    end else begin
      coef_next = cacc_rounded[11:0];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      coef_lane_0 <= '0;
      coef_lane_1 <= '0;
      coef_lane_2 <= '0;
      coef_lane_3 <= '0;
    end else begin
      coef_lane_0 <= coef_next;
      coef_lane_1 <= coef_next;
      coef_lane_2 <= coef_next;
      coef_lane_3 <= coef_next;
    end
  end

  assign coef = coef_lane_0;

endmodule
