// ---------------------------------------------------------------------------
// nlc_baseline.sv : baseline restoration and decision-directed error
// ---------------------------------------------------------------------------

module nlc_baseline #(
  parameter int W = 12
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [31:0]         x0,
  output logic [4*W-1:0]      r1,
  input  logic [4*W-1:0]      z,
  output logic [4*W-1:0]      y_late,
  output logic [39:0]         out_late,
  output logic [W-1:0]        baseline,
  input  logic [3:0]          dec_bits,
  input  logic                dec_valid,
  input  logic [4*W-1:0]      entry_samples,
  input  logic [7:0]          entry_index,
  input  logic [3:0]          entry_flags,
  input  logic                fill_ok,
  input  logic                base_en,
  input  logic                asym_en,
  input  logic                table_en,
  input  logic                leak_en,
  input  logic [19:0]         cfg_gains,
  input  logic [39:0]         cfg_target,
  input  logic [7:0]          cfg_level,
  output logic signed [W+3:0] coef_step,
  output logic                coef_step_enable,
  output logic                upd_valid,
  output logic [7:0]          upd_index,
  output logic [71:0]         upd_delta,
  output logic                upd_leak
);

  localparam int ACC_W  = W + 8;
  localparam int STEP_W = W + 10;
  localparam int OUT_K  = W - 10;

  // ---------------------------------------------------------------------------
  // Estimate
  // ---------------------------------------------------------------------------

  logic signed [W-1:0]      b;
  logic signed [ACC_W-1:0]  acc;
  logic signed [ACC_W+1:0]  acc_sum;
  logic                     acc_carry;
  logic signed [ACC_W-1:0]  acc_next;
  logic signed [W:0]        acc_rounded;
  logic signed [W-1:0]      b_next;
  logic signed [STEP_W-1:0] base_step;

  assign baseline = b;

  // ---------------------------------------------------------------------------
  // Stage 1: estimate removed at the input, and carried to stage 11
  // ---------------------------------------------------------------------------

  logic signed [7:0]   x_0 [4];
  logic signed [W:0]   restored [4];
  logic signed [W-1:0] r_next [4];
  logic signed [W-1:0] r_1 [4];
  logic signed [W-1:0] b_carry [1:10];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x_0[i] = x0[8*i+:8];
      restored[i] = (W+1)'(signed'({x_0[i], (W-8)'(0)})) - (W+1)'(b);
      if (restored[i][W] == restored[i][W-1]) begin
        r_next[i] = restored[i][W-1:0];
      end else begin
        r_next[i] = {restored[i][W], {(W-1){~restored[i][W]}}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        r_1[i] <= '0;
      end
      for (int s = 1; s <= 10; s++) begin
        b_carry[s] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        r_1[i] <= r_next[i];
      end
      b_carry[1] <= b;
      for (int s = 2; s <= 10; s++) begin
        b_carry[s] <= b_carry[s-1];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      r1[W*i+:W] = r_1[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 11: change of the estimate since stage 1, then the 10-bit output
  // ---------------------------------------------------------------------------

  logic signed [W-1:0] z_10 [4];
  logic signed [W+1:0] late [4];
  logic signed [W-1:0] y_11 [4];
  logic signed [W:0]   y_scaled [4];
  logic signed [W:0]   out_rounded [4];
  logic signed [9:0]   out_11 [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      z_10[i] = z[W*i+:W];
      late[i] = (W+2)'(z_10[i]) - (W+2)'(b) + (W+2)'(b_carry[10]);
      if (late[i][W+1:W-1] == 3'b000 || late[i][W+1:W-1] == 3'b111) begin
        y_11[i] = late[i][W-1:0];
      end else begin
        y_11[i] = {late[i][W+1], {(W-1){~late[i][W+1]}}};
      end
      y_late[W*i+:W] = y_11[i];

      y_scaled[i] = (signed'({y_11[i], 1'b0}) >>> OUT_K) + (W+1)'(1);
      out_rounded[i] = y_scaled[i] >>> 1;
      if (out_rounded[i][W:9] == '0 || out_rounded[i][W:9] == '1) begin
        out_11[i] = out_rounded[i][9:0];
      end else begin
        out_11[i] = {out_rounded[i][W], {9{~out_rounded[i][W]}}};
      end
      out_late[10*i+:10] = out_11[i];
    end
  end

  // ---------------------------------------------------------------------------
  // D0: decisions captured, with the configuration in force at this edge
  // ---------------------------------------------------------------------------

  logic [3:0]  dec_now;
  logic [3:0]  dec_prev;
  logic        valid_now;
  logic        valid_prev;
  logic        base_en_0;
  logic        asym_en_0;
  logic        table_en_0;
  logic        leak_en_0;
  logic [19:0] gains_0;
  logic [39:0] target_0;
  logic [7:0]  level_0;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_now <= '0;
      dec_prev <= '0;
      valid_now <= 1'b0;
      valid_prev <= 1'b0;
      base_en_0 <= 1'b0;
      asym_en_0 <= 1'b0;
      table_en_0 <= 1'b0;
      leak_en_0 <= 1'b0;
      gains_0 <= '0;
      target_0 <= '0;
      level_0 <= '0;
    end else begin
      dec_now <= dec_bits;
      dec_prev <= dec_now;
      valid_now <= dec_valid;
      valid_prev <= valid_now;
      base_en_0 <= base_en;
      asym_en_0 <= asym_en;
      table_en_0 <= table_en;
      leak_en_0 <= leak_en;
      gains_0 <= cfg_gains;
      target_0 <= cfg_target;
      level_0 <= cfg_level;
    end
  end

  // ---------------------------------------------------------------------------
  // D1: ideal samples, update condition, entry captured
  // ---------------------------------------------------------------------------

  logic [7:0]          history;
  logic signed [7:0]   tap [5];
  logic signed [10:0]  tap_sum [4];
  logic [2:0]          minus_count [4];
  logic signed [W+2:0] ideal_scaled [4];
  logic signed [W-1:0] ideal_next [4];
  logic                update;
  logic                flagged;

  logic signed [W-1:0] ideal_1 [4];
  logic signed [W-1:0] sample_1 [4];
  logic                base_1;
  logic                asym_1;
  logic [7:0]          level_1;
  logic [3:0]          kb_1;
  logic [3:0]          kc_1;
  logic [3:0]          kt_1;

  // history[k] is stream sample 4n+k-4 for k = 0..7
  assign history = {dec_now, dec_prev};

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      tap[j] = target_0[8*j+:8];
    end
  end

  // A negated tap is taken as its complement, and the missing ones are added
  // once per sample as a count.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tap_sum[i] = '0;
      minus_count[i] = '0;
      for (int j = 0; j < 5; j++) begin
        if (history[i+4-j]) begin
          tap_sum[i] = tap_sum[i] + 11'(tap[j]);
        end else begin
          tap_sum[i] = tap_sum[i] + ~11'(tap[j]);
          minus_count[i] = minus_count[i] + 3'd1;
        end
      end
      tap_sum[i] = tap_sum[i] + 11'(minus_count[i]);
      ideal_scaled[i] = (W+3)'(tap_sum[i]) <<< (W - 8);
      if (ideal_scaled[i][W+2:W-1] == '0 || ideal_scaled[i][W+2:W-1] == '1) begin
        ideal_next[i] = ideal_scaled[i][W-1:0];
      end else begin
        ideal_next[i] = {ideal_scaled[i][W+2], {(W-1){~ideal_scaled[i][W+2]}}};
      end
    end
  end

  assign update = valid_now & valid_prev & fill_ok;
  assign flagged = |entry_flags;

  // Table updates are counted, and one in 2^KL also leaks the entry one step
  // toward zero.
  logic        table_update;
  logic [14:0] table_count;
  logic [14:0] leak_mask;

  assign table_update = update & table_en_0 & ~flagged;
  assign leak_mask    = ~(15'h7FFF << gains_0[19:16]);

  always_ff @(posedge clk) begin
    if (rst) begin
      table_count <= '0;
      upd_leak <= 1'b0;
    end else begin
      if (table_update) begin
        table_count <= table_count + 15'd1;
      end
      upd_leak <= table_update & leak_en_0 & ((table_count & leak_mask) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        ideal_1[i] <= '0;
        sample_1[i] <= '0;
      end
      base_1 <= 1'b0;
      asym_1 <= 1'b0;
      upd_valid <= 1'b0;
      upd_index <= '0;
      level_1 <= '0;
      kb_1 <= '0;
      kc_1 <= '0;
      kt_1 <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        ideal_1[i] <= ideal_next[i];
        sample_1[i] <= entry_samples[W*i+:W];
      end
      base_1 <= update & base_en_0;
      asym_1 <= update & asym_en_0 & ~flagged;
      upd_valid <= table_update;
      upd_index <= entry_index;
      level_1 <= level_0;
      kb_1 <= flagged ? gains_0[7:4] : gains_0[3:0];
      kc_1 <= gains_0[11:8];
      kt_1 <= gains_0[15:12];
    end
  end

  // ---------------------------------------------------------------------------
  // D2: error and regressor
  // ---------------------------------------------------------------------------

  logic [W-1:0]        ideal_magnitude [4];
  logic [W-1:0]        level_scaled;
  logic signed [W:0]   error_2 [4];
  logic [3:0]          above_2;
  logic [3:0]          below_2;
  logic                base_2;
  logic                asym_2;
  logic                table_2;
  logic [3:0]          kb_2;
  logic [3:0]          kc_2;
  logic [3:0]          kt_2;

  assign level_scaled = {level_1, (W-8)'(0)};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ideal_magnitude[i] = ideal_1[i][W-1] ? W'(-ideal_1[i]) : W'(ideal_1[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        error_2[i] <= '0;
      end
      above_2 <= '0;
      below_2 <= '0;
      base_2 <= 1'b0;
      asym_2 <= 1'b0;
      table_2 <= 1'b0;
      kb_2 <= '0;
      kc_2 <= '0;
      kt_2 <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        error_2[i] <= (W+1)'(sample_1[i]) - (W+1)'(ideal_1[i]);
        above_2[i] <= ideal_magnitude[i] > level_scaled;
        below_2[i] <= ideal_magnitude[i] < level_scaled;
      end
      base_2 <= base_1;
      asym_2 <= asym_1;
      table_2 <= upd_valid;
      kb_2 <= kb_1;
      kc_2 <= kc_1;
      kt_2 <= kt_1;
    end
  end

  // ---------------------------------------------------------------------------
  // D3: scaled steps of the three loops
  // ---------------------------------------------------------------------------

  // rnd(v, k) is formed as ((2v >>> k) + 1) >>> 1, which holds for k = 0 too.
  // The two loop steps are registered as 2v >>> k, and the accumulators
  // add its upper bits with bit 0 as carry in, so no incrementer sits in
  // this stage.
  logic signed [W+2:0]    error_sum;
  logic signed [W+9:0]    base_shifted;
  logic signed [W+2:0]    signed_sum;
  logic signed [W+3:0]    coef_shifted;
  logic signed [W+5:0]    delta_shifted [4];
  logic signed [W+5:0]    delta_half [4];
  logic signed [17:0]     delta_next [4];
  logic                   coef_clk;
  logic                   delta_clk;

  always_comb begin
    error_sum = '0;
    signed_sum = '0;
    for (int i = 0; i < 4; i++) begin
      error_sum = error_sum + (W+3)'(error_2[i]);
      if (above_2[i]) begin
        signed_sum = signed_sum + (W+3)'(error_2[i]);
      end else if (below_2[i]) begin
        signed_sum = signed_sum - (W+3)'(error_2[i]);
      end
    end
    base_shifted = signed'({error_sum, 7'b0}) >>> kb_2;
    coef_shifted = signed'({signed_sum, 1'b0}) >>> kc_2;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      delta_shifted[i] = signed'({error_2[i], 5'b0}) >>> kt_2;
      delta_half[i] = delta_shifted[i] + (W+6)'(1);
      delta_next[i] = 18'(delta_half[i] >>> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      base_step <= '0;
      coef_step_enable <= 1'b0;
    end else begin
      base_step <= base_2 ? base_shifted : '0;
      coef_step_enable <= asym_2;
    end
  end

  nlc_icg u_icg_coef (
    .clk         (clk),
    .enable      (rst | asym_2),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (rst) begin
      coef_step <= '0;
    end else begin
      coef_step <= coef_shifted;
    end
  end

  nlc_icg u_icg_delta (
    .clk         (clk),
    .enable      (rst | table_2),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    if (rst) begin
      upd_delta <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        upd_delta[18*i+:18] <= delta_next[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // D4: accumulate, D5: estimate
  // ---------------------------------------------------------------------------

  // The step is zero unless the loop updates, so the loop holds one adder and
  // the saturation and no enable.
  assign acc_carry = base_step[0];

  always_comb begin
    acc_sum = (ACC_W+2)'(acc) + (ACC_W+2)'(signed'(base_step[STEP_W-1:1])) + (ACC_W+2)'(acc_carry);
    if (acc_sum[ACC_W+1:ACC_W-1] == 3'b000 || acc_sum[ACC_W+1:ACC_W-1] == 3'b111) begin
      acc_next = acc_sum[ACC_W-1:0];
    end else begin
      acc_next = {acc_sum[ACC_W+1], {(ACC_W-1){~acc_sum[ACC_W+1]}}};
    end
  end

  always_comb begin
    acc_rounded = (W+1)'(signed'(acc[ACC_W-1:8])) + (W+1)'(acc[7]);
    if (acc_rounded[W] == acc_rounded[W-1]) begin
      b_next = acc_rounded[W-1:0];
    end else begin
      b_next = {acc_rounded[W], {(W-1){~acc_rounded[W]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc <= '0;
      b <= '0;
    end else begin
      acc <= acc_next;
      b <= b_next;
    end
  end

endmodule
