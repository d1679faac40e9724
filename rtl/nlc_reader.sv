// ---------------------------------------------------------------------------
// nlc_reader.sv : sample path and adaptation of one reader
// ---------------------------------------------------------------------------

module nlc_reader #(
  parameter int W = 12
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic [31:0]    adc_data,
  output logic [39:0]    out_data,
  output logic [3:0]     out_erase,
  output logic           out_valid,
  input  logic [3:0]     dec_bits,
  input  logic           dec_valid,
  input  logic [4:0]     cfg_control,
  input  logic [19:0]    cfg_gains,
  input  logic [39:0]    cfg_target,
  input  logic [7:0]     cfg_level,
  input  logic [11:0]    cfg_ta_on,
  input  logic [11:0]    cfg_ta_off,
  input  logic [5:0]     cfg_latency,
  input  logic           fill_restart,
  input  logic           coef_write,
  input  logic [11:0]    coef_wdata,
  output logic [11:0]    coef,
  output logic [W-1:0]   baseline,
  output logic           ta_state,
  input  logic           win_read,
  input  logic           win_write,
  input  logic [7:0]     win_index,
  input  logic [63:0]    win_wdata,
  output logic [63:0]    win_rdata,
  output logic           win_done,
  output logic           win_open,
  output logic           clear_done
);

  logic                base_en;
  logic                asym_en;
  logic                table_en;
  logic                ta_en;
  logic                leak_en;

  assign base_en  = cfg_control[0];
  assign asym_en  = cfg_control[1];
  assign table_en = cfg_control[2];
  assign ta_en    = cfg_control[3];
  assign leak_en  = cfg_control[4];

  logic [31:0]         x0;
  logic [4*W-1:0]      r1;
  logic [4*W-1:0]      y5;
  logic [4*W-1:0]      z10;
  logic [4*W-1:0]      y_late;
  logic [39:0]         out_late;
  logic [3:0]          flags3;
  logic [7:0]          look_index;
  logic [63:0]         look_data;
  logic signed [W+3:0] coef_step;
  logic                coef_step_enable;
  logic                upd_valid;
  logic [7:0]          upd_index;
  logic [71:0]         upd_delta;
  logic                upd_leak;
  logic [4*W+11:0]     write_entry;
  logic [4*W+11:0]     read_entry;
  logic                fill_ok;

  // ---------------------------------------------------------------------------
  // Stage 0
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      x0 <= '0;
    end else begin
      x0 <= adc_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  nlc_ta u_ta (
    .clk     (clk),
    .rst     (rst),
    .x0      (x0),
    .enable  (ta_en),
    .ta_on   (cfg_ta_on),
    .ta_off  (cfg_ta_off),
    .flags   (flags3),
    .state   (ta_state)
  );

  nlc_baseline #(.W(W)) u_baseline (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .x0               (x0),
    .r1               (r1),
    .z                (z10),
    .y_late           (y_late),
    .out_late         (out_late),
    .baseline         (baseline),
    .dec_bits         (dec_bits),
    .dec_valid        (dec_valid),
    .entry_samples    (read_entry[4*W-1:0]),
    .entry_index      (read_entry[4*W+7:4*W]),
    .entry_flags      (read_entry[4*W+11:4*W+8]),
    .fill_ok          (fill_ok),
    .base_en          (base_en),
    .asym_en          (asym_en),
    .table_en         (table_en),
    .leak_en          (leak_en),
    .cfg_gains        (cfg_gains),
    .cfg_target       (cfg_target),
    .cfg_level        (cfg_level),
    .coef_step        (coef_step),
    .coef_step_enable (coef_step_enable),
    .upd_valid        (upd_valid),
    .upd_index        (upd_index),
    .upd_delta        (upd_delta),
    .upd_leak         (upd_leak)
  );

  nlc_asym #(.W(W)) u_asym (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .r1          (r1),
    .y5          (y5),
    .step        (coef_step),
    .step_enable (coef_step_enable),
    .coef_write  (coef_write),
    .coef_wdata  (coef_wdata),
    .coef        (coef)
  );

  nlc_pattern #(.W(W)) u_pattern (
    .clk         (clk),
    .rst         (rst),
    .y5          (y5),
    .look_index  (look_index),
    .look_data   (look_data),
    .z           (z10)
  );

  nlc_table u_table (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .table_en    (table_en),
    .look_index  (look_index),
    .look_data   (look_data),
    .upd_valid   (upd_valid),
    .upd_index   (upd_index),
    .upd_delta   (upd_delta),
    .upd_leak    (upd_leak),
    .win_read    (win_read),
    .win_write   (win_write),
    .win_index   (win_index),
    .win_wdata   (win_wdata),
    .win_rdata   (win_rdata),
    .win_done    (win_done),
    .win_open    (win_open),
    .clear_done  (clear_done)
  );

  // ---------------------------------------------------------------------------
  // Flags, index and valid carried to stage 11
  // ---------------------------------------------------------------------------

  logic [3:0] flags_carry [4:10];
  logic [7:0] index_carry [8:10];
  logic       valid_carry [7:10];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 4; s <= 10; s++) begin
        flags_carry[s] <= '0;
      end
      for (int s = 8; s <= 10; s++) begin
        index_carry[s] <= '0;
      end
      for (int s = 7; s <= 10; s++) begin
        valid_carry[s] <= 1'b0;
      end
    end else begin
      flags_carry[4] <= flags3;
      for (int s = 5; s <= 10; s++) begin
        flags_carry[s] <= flags_carry[s-1];
      end
      index_carry[8] <= look_index;
      for (int s = 9; s <= 10; s++) begin
        index_carry[s] <= index_carry[s-1];
      end
      valid_carry[7] <= clear_done;
      for (int s = 8; s <= 10; s++) begin
        valid_carry[s] <= valid_carry[s-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 11: output registers and the delay-buffer entry
  // ---------------------------------------------------------------------------

  logic [4*W-1:0] y11;
  logic [7:0]     index11;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= '0;
      out_erase <= '0;
      out_valid <= 1'b0;
      y11 <= '0;
      index11 <= '0;
    end else begin
      out_data <= out_late;
      out_erase <= flags_carry[10];
      out_valid <= valid_carry[10];
      y11 <= y_late;
      index11 <= index_carry[10];
    end
  end

  assign write_entry = {out_erase, index11, y11};

  nlc_delay #(.W(W)) u_delay (
    .clk          (clk),
    .rst          (rst),
    .write_entry  (write_entry),
    .write_valid  (out_valid),
    .latency      (cfg_latency),
    .fill_restart (fill_restart),
    .clear_done   (clear_done),
    .read_entry   (read_entry),
    .fill_ok      (fill_ok)
  );

endmodule
