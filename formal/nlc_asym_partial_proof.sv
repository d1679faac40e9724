// ---------------------------------------------------------------------------
// nlc_asym_partial_proof.sv : corrector against a copy loading partial sums in reset
// ---------------------------------------------------------------------------

module nlc_asym_partial_proof #(
  parameter int W          = 13,
  parameter int RESET_MIN  = 4,
  parameter bit STRENGTHEN = 1'b1
) (
  input  logic                clk,
  input  logic                reset_request,
  input  logic [4*W-1:0]      r1,
  input  logic signed [W+3:0] step,
  input  logic                step_enable,
  input  logic                coef_write,
  input  logic [11:0]         coef_wdata
);

  // ---------------------------------------------------------------------------
  // Core resets
  // ---------------------------------------------------------------------------

  // The first cycle starts a reset, and reset_request starts one at any time
  // later. Every reset is held for at least RESET_MIN cycles. reset_run
  // counts the reset edges of the present reset, and is 0 after an edge
  // without reset.
  logic [1:0] edges = '0;
  logic [2:0] reset_run = '0;
  logic       rst;

  assign rst = edges == '0 || reset_request || (reset_run != '0 && reset_run < 3'(RESET_MIN));

  always_ff @(posedge clk) begin
    if (edges != '1) begin
      edges <= edges + 2'd1;
    end
    if (!rst) begin
      reset_run <= '0;
    end else if (reset_run != '1) begin
      reset_run <= reset_run + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Both copies
  // ---------------------------------------------------------------------------

  // Each copy starts from any state of its own. Scan is held off, as in
  // functional mode.
  logic [4*W-1:0] y5_reference;
  logic [4*W-1:0] y5_mutant;
  logic [11:0]    coef_reference;
  logic [11:0]    coef_mutant;

  nlc_asym #(.W(W)) u_reference (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .r1          (r1),
    .y5          (y5_reference),
    .step        (step),
    .step_enable (step_enable),
    .coef_write  (coef_write),
    .coef_wdata  (coef_wdata),
    .coef        (coef_reference)
  );

  nlc_asym_mutant #(.W(W)) u_mutant (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .r1          (r1),
    .y5          (y5_mutant),
    .step        (step),
    .step_enable (step_enable),
    .coef_write  (coef_write),
    .coef_wdata  (coef_wdata),
    .coef        (coef_mutant)
  );

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    if (edges != '0) begin
      y5_equal   : assert (y5_reference == y5_mutant);
      coef_equal : assert (coef_reference == coef_mutant);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  // Every register agrees after the first reset edge, except the partial
  // sums just after the first edge of a reset. There the mutant's hold the
  // products of the state before the reset, while that edge has cleared
  // the squares and the lane coefficients that the next edge multiplies.
  if (STRENGTHEN) begin : g_invariants
    always_comb begin
      if (edges != '0) begin
        for (int i = 0; i < 4; i++) begin
          assert (u_reference.q[i] == u_mutant.q[i]);
          assert (u_reference.product[i] == u_mutant.product[i]);
          assert (u_reference.y_5[i] == u_mutant.y_5[i]);
          if (reset_run != 3'd1) begin
            assert (u_reference.partial_lo[i] == u_mutant.partial_lo[i]);
            assert (u_reference.partial_hi[i] == u_mutant.partial_hi[i]);
          end else begin
            assert (u_reference.q[i] == '0);
            assert (u_reference.product[i] == '0);
          end
        end
        if (reset_run == 3'd1) begin
          lanes_cleared : assert ({u_reference.coef_lane_0, u_reference.coef_lane_1,
                                   u_reference.coef_lane_2, u_reference.coef_lane_3} == '0);
        end
        r_entry_equal     : assert (u_reference.r_entry == u_mutant.r_entry);
        r_slot_equal      : assert (u_reference.r_slot == u_mutant.r_slot);
        cacc_equal        : assert (u_reference.cacc == u_mutant.cacc);
        cacc_loaded_equal : assert (u_reference.cacc_loaded == u_mutant.cacc_loaded);
        lanes_equal       : assert ({u_reference.coef_lane_0, u_reference.coef_lane_1,
                                     u_reference.coef_lane_2, u_reference.coef_lane_3}
                                    == {u_mutant.coef_lane_0, u_mutant.coef_lane_1,
                                        u_mutant.coef_lane_2, u_mutant.coef_lane_3});
      end
      if (edges == 2'd1) begin
        first_reset_counted : assert (reset_run == 3'd1);
      end
    end
  end

endmodule
