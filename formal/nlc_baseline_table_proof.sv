// ---------------------------------------------------------------------------
// nlc_baseline_table_proof.sv : baseline loop against a copy with table_2 reset high
// ---------------------------------------------------------------------------

module nlc_baseline_table_proof #(
  parameter int W         = 13,
  parameter int RESET_MIN = 4,
  parameter int SETTLE    = 1
) (
  input  logic           clk,
  input  logic [31:0]    x0,
  input  logic [4*W-1:0] z,
  input  logic [3:0]     dec_bits,
  input  logic           dec_valid,
  input  logic [4*W-1:0] entry_samples,
  input  logic [7:0]     entry_index,
  input  logic [3:0]     entry_flags,
  input  logic           fill_ok,
  input  logic           base_en,
  input  logic           asym_en,
  input  logic           table_en,
  input  logic           leak_en,
  input  logic [19:0]    cfg_gains,
  input  logic [39:0]    cfg_target,
  input  logic [7:0]     cfg_level
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  // Both copies start from any state, each its own, and the reset is held
  // for exactly RESET_MIN cycles. A longer reset is this one from the state
  // that its first cycles leave.
  logic [3:0] cycle = '0;
  logic       rst;

  assign rst = cycle < 4'(RESET_MIN);

  always_ff @(posedge clk) begin
    if (cycle != '1) begin
      cycle <= cycle + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Both copies
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [4*W-1:0]      r1;
    logic [4*W-1:0]      y_late;
    logic [39:0]         out_late;
    logic [W-1:0]        baseline;
    logic signed [W+3:0] coef_step;
    logic                coef_step_enable;
    logic                upd_valid;
    logic [7:0]          upd_index;
    logic [71:0]         upd_delta;
    logic                upd_leak;
  } ports_t;

  ports_t reference;
  ports_t mutant;

  // Scan is held off, as in functional mode
  nlc_baseline #(.W(W)) u_reference (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .x0               (x0),
    .r1               (reference.r1),
    .z                (z),
    .y_late           (reference.y_late),
    .out_late         (reference.out_late),
    .baseline         (reference.baseline),
    .dec_bits         (dec_bits),
    .dec_valid        (dec_valid),
    .entry_samples    (entry_samples),
    .entry_index      (entry_index),
    .entry_flags      (entry_flags),
    .fill_ok          (fill_ok),
    .base_en          (base_en),
    .asym_en          (asym_en),
    .table_en         (table_en),
    .leak_en          (leak_en),
    .cfg_gains        (cfg_gains),
    .cfg_target       (cfg_target),
    .cfg_level        (cfg_level),
    .coef_step        (reference.coef_step),
    .coef_step_enable (reference.coef_step_enable),
    .upd_valid        (reference.upd_valid),
    .upd_index        (reference.upd_index),
    .upd_delta        (reference.upd_delta),
    .upd_leak         (reference.upd_leak)
  );

  nlc_baseline_mutant #(.W(W)) u_mutant (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .x0               (x0),
    .r1               (mutant.r1),
    .z                (z),
    .y_late           (mutant.y_late),
    .out_late         (mutant.out_late),
    .baseline         (mutant.baseline),
    .dec_bits         (dec_bits),
    .dec_valid        (dec_valid),
    .entry_samples    (entry_samples),
    .entry_index      (entry_index),
    .entry_flags      (entry_flags),
    .fill_ok          (fill_ok),
    .base_en          (base_en),
    .asym_en          (asym_en),
    .table_en         (table_en),
    .leak_en          (leak_en),
    .cfg_gains        (cfg_gains),
    .cfg_target       (cfg_target),
    .cfg_level        (cfg_level),
    .coef_step        (mutant.coef_step),
    .coef_step_enable (mutant.coef_step_enable),
    .upd_valid        (mutant.upd_valid),
    .upd_index        (mutant.upd_index),
    .upd_delta        (mutant.upd_delta),
    .upd_leak         (mutant.upd_leak)
  );

  // ---------------------------------------------------------------------------
  // State of the unit
  // ---------------------------------------------------------------------------

  logic state_equal;

  always_comb begin
    state_equal = u_reference.carry_slot == u_mutant.carry_slot
                  && u_reference.carry_entry == u_mutant.carry_entry
                  && u_reference.dec_now == u_mutant.dec_now
                  && u_reference.dec_prev == u_mutant.dec_prev
                  && u_reference.valid_now == u_mutant.valid_now
                  && u_reference.valid_prev == u_mutant.valid_prev
                  && u_reference.base_en_0 == u_mutant.base_en_0
                  && u_reference.asym_en_0 == u_mutant.asym_en_0
                  && u_reference.table_en_0 == u_mutant.table_en_0
                  && u_reference.leak_en_0 == u_mutant.leak_en_0
                  && u_reference.gains_0 == u_mutant.gains_0
                  && u_reference.target_0 == u_mutant.target_0
                  && u_reference.level_0 == u_mutant.level_0
                  && u_reference.table_count == u_mutant.table_count
                  && u_reference.upd_leak == u_mutant.upd_leak
                  && u_reference.upd_index == u_mutant.upd_index
                  && u_reference.kb_1 == u_mutant.kb_1
                  && u_reference.base_1 == u_mutant.base_1
                  && u_reference.asym_1 == u_mutant.asym_1
                  && u_reference.upd_valid == u_mutant.upd_valid
                  && u_reference.level_1 == u_mutant.level_1
                  && u_reference.kc_1 == u_mutant.kc_1
                  && u_reference.kt_1 == u_mutant.kt_1
                  && u_reference.above_2 == u_mutant.above_2
                  && u_reference.below_2 == u_mutant.below_2
                  && u_reference.kb_2 == u_mutant.kb_2
                  && u_reference.base_2 == u_mutant.base_2
                  && u_reference.asym_2 == u_mutant.asym_2
                  && u_reference.table_2 == u_mutant.table_2
                  && u_reference.kc_2 == u_mutant.kc_2
                  && u_reference.kt_2 == u_mutant.kt_2
                  && u_reference.base_step == u_mutant.base_step
                  && u_reference.coef_step_enable == u_mutant.coef_step_enable
                  && u_reference.coef_step == u_mutant.coef_step
                  && u_reference.upd_delta == u_mutant.upd_delta
                  && u_reference.acc == u_mutant.acc
                  && u_reference.b == u_mutant.b;
    for (int i = 0; i < 4; i++) begin
      state_equal = state_equal
                    && u_reference.r_1[i] == u_mutant.r_1[i]
                    && u_reference.ideal_1[i] == u_mutant.ideal_1[i]
                    && u_reference.sample_1[i] == u_mutant.sample_1[i]
                    && u_reference.error_2[i] == u_mutant.error_2[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The outputs agree in every cycle after the first reset edge. Every
  // register agrees from SETTLE cycles after the reset on, and with the
  // reset low the two copies are one machine, so they agree from then on
  // until the next reset.
  always_comb begin
    if (cycle != '0) begin
      ports_equal : assert (reference == mutant);
    end
    if (cycle >= 4'(RESET_MIN + SETTLE)) begin
      state_settled : assert (state_equal);
    end
  end

endmodule
