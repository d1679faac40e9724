// ---------------------------------------------------------------------------
// nlc_ta.sv : thermal-asperity detector with hysteresis
// ---------------------------------------------------------------------------

module nlc_ta (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] x0,
  input  logic        enable,
  input  logic [11:0] ta_on,
  input  logic [11:0] ta_off,
  output logic [3:0]  flags,
  output logic        state
);

  logic signed [7:0]  sample [4];
  logic signed [7:0]  sample_prev [4];
  logic signed [9:0]  window [4];
  logic signed [9:0]  window_1 [4];
  logic signed [9:0]  window_2 [4];
  logic signed [9:0]  window_3 [4];
  logic signed [9:0]  window_4 [4];
  logic [11:0]        ta_on_1;
  logic [11:0]        ta_off_1;
  logic               enable_1;
  logic signed [11:0] sum [4];
  logic [11:0]        magnitude [4];
  logic [3:0]         above_on;
  logic [3:0]         below_off;
  logic               enable_2;
  logic [3:0]         chain;
  logic               held;

  // ---------------------------------------------------------------------------
  // Stage 1: sums of the four latest samples at each lane position
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sample[i] = x0[8*i+:8];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window[i] = '0;
      for (int j = 0; j < 4; j++) begin
        if (j <= i) begin
          window[i] = window[i] + 10'(sample[j]);
        end else begin
          window[i] = window[i] + 10'(sample_prev[j]);
        end
      end
    end
  end

  // A group is judged by the thresholds and enable in force at its stage-1
  // edge, so they travel with it.
  always_ff @(posedge clk) begin
    if (rst) begin
      ta_on_1 <= '0;
      ta_off_1 <= '0;
      enable_1 <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        sample_prev[i] <= '0;
        window_1[i] <= '0;
        window_2[i] <= '0;
        window_3[i] <= '0;
        window_4[i] <= '0;
      end
    end else begin
      ta_on_1 <= ta_on;
      ta_off_1 <= ta_off;
      enable_1 <= enable;
      for (int i = 0; i < 4; i++) begin
        sample_prev[i] <= sample[i];
        window_1[i] <= window[i];
        window_2[i] <= window_1[i];
        window_3[i] <= window_2[i];
        window_4[i] <= window_3[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: moving sum of 16 samples, magnitude against the thresholds
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sum[i] = 12'(window_1[i]) + 12'(window_2[i]) + 12'(window_3[i]) + 12'(window_4[i]);
      magnitude[i] = sum[i][11] ? 12'(-sum[i]) : 12'(sum[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      above_on <= '0;
      below_off <= '0;
      enable_2 <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        above_on[i] <= magnitude[i] > ta_on_1;
        below_off[i] <= magnitude[i] < ta_off_1;
      end
      enable_2 <= enable_1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: hysteresis chained in stream order
  // ---------------------------------------------------------------------------

  always_comb begin
    held = state;
    for (int i = 0; i < 4; i++) begin
      held = above_on[i] | (~below_off[i] & held);
      chain[i] = held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= '0;
    end else begin
      flags <= enable_2 ? chain : 4'b0000;
    end
  end

  assign state = flags[3];

endmodule
