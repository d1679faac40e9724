// ---------------------------------------------------------------------------
// nlc_ta_reset_proof.sv : detector against a copy with a lane unreset
// ---------------------------------------------------------------------------

module nlc_ta_reset_proof #(
  parameter int HOLD = 128
) (
  input  logic        clk,
  input  logic [31:0] adc_data,
  input  logic        enable,
  input  logic [11:0] ta_on_written,
  input  logic [11:0] ta_off
);

  // ---------------------------------------------------------------------------
  // Reset and inputs
  // ---------------------------------------------------------------------------

  // Cycle 0 ends with the reset edge and cycle 1 is the first after release.
  // The count stops at its top so that it never passes through 0 again.
  logic [7:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != '1) begin
      cycle <= cycle + 8'd1;
    end
  end

  // The stage-0 register of the reader resets with the detector, so the
  // first group after release is zero. TA_ON keeps its reset value for the
  // first HOLD cycles, because the register bank takes no write before the
  // table clear has ended. TA_OFF and TA_EN are free from the start.
  logic        rst;
  logic [31:0] x0;
  logic [11:0] ta_on;

  assign rst   = cycle == '0;
  assign x0    = cycle == 8'd1 ? '0 : adc_data;
  assign ta_on = cycle <= HOLD ? 12'h400 : ta_on_written;

  // ---------------------------------------------------------------------------
  // Both copies
  // ---------------------------------------------------------------------------

  // Every register starts at any value, so the lane that the mutant's reset
  // misses holds any value after cycle 0.
  logic [3:0] flags_reference;
  logic [3:0] flags_mutant;
  logic       state_reference;
  logic       state_mutant;

  nlc_ta u_reference (
    .clk    (clk),
    .rst    (rst),
    .x0     (x0),
    .enable (enable),
    .ta_on  (ta_on),
    .ta_off (ta_off),
    .flags  (flags_reference),
    .state  (state_reference)
  );

  nlc_ta_mutant u_mutant (
    .clk    (clk),
    .rst    (rst),
    .x0     (x0),
    .enable (enable),
    .ta_on  (ta_on),
    .ta_off (ta_off),
    .flags  (flags_mutant),
    .state  (state_mutant)
  );

  // ---------------------------------------------------------------------------
  // Outputs equal after the reset edge
  // ---------------------------------------------------------------------------

  always_comb begin
    if (cycle != '0) begin
      flags_equal : assert (flags_reference == flags_mutant);
      state_equal : assert (state_reference == state_mutant);
    end
  end

endmodule
