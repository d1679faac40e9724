// ---------------------------------------------------------------------------
// nlc_reader_index_proof.sv : reader against a copy with an index entry unreset
// ---------------------------------------------------------------------------

module nlc_reader_index_proof #(
  parameter int W         = 13,
  parameter int RESET_MIN = 4,
  parameter int SETTLE    = 68
) (
  input  logic        clk,
  input  logic [31:0] adc_data,
  input  logic [3:0]  dec_bits,
  input  logic        dec_valid,
  input  logic [4:0]  cfg_control,
  input  logic [19:0] cfg_gains,
  input  logic [39:0] cfg_target,
  input  logic [7:0]  cfg_level,
  input  logic [11:0] cfg_ta_on,
  input  logic [11:0] cfg_ta_off,
  input  logic [5:0]  cfg_latency,
  input  logic        fill_restart,
  input  logic        coef_write,
  input  logic [11:0] coef_wdata,
  input  logic        win_read,
  input  logic        win_write,
  input  logic [7:0]  win_index,
  input  logic [63:0] win_wdata
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  // Both copies start from any state, each its own, and the reset is held
  // for exactly RESET_MIN cycles. A longer reset is this one from the state
  // that its first cycles leave.
  logic [6:0] cycle = '0;
  logic       rst;

  assign rst = cycle < 7'(RESET_MIN);

  always_ff @(posedge clk) begin
    if (cycle != '1) begin
      cycle <= cycle + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Both copies
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [39:0]  out_data;
    logic [3:0]   out_erase;
    logic         out_valid;
    logic [11:0]  coef;
    logic [W-1:0] baseline;
    logic         ta_state;
    logic [3:0]   ta_flags;
    logic [63:0]  win_rdata;
    logic         win_done;
    logic         win_open;
    logic         clear_done;
  } ports_t;

  ports_t reference;
  ports_t mutant;

  // Scan is held off, as in functional mode
  nlc_reader #(.W(W)) u_reference (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .adc_data     (adc_data),
    .out_data     (reference.out_data),
    .out_erase    (reference.out_erase),
    .out_valid    (reference.out_valid),
    .dec_bits     (dec_bits),
    .dec_valid    (dec_valid),
    .cfg_control  (cfg_control),
    .cfg_gains    (cfg_gains),
    .cfg_target   (cfg_target),
    .cfg_level    (cfg_level),
    .cfg_ta_on    (cfg_ta_on),
    .cfg_ta_off   (cfg_ta_off),
    .cfg_latency  (cfg_latency),
    .fill_restart (fill_restart),
    .coef_write   (coef_write),
    .coef_wdata   (coef_wdata),
    .coef         (reference.coef),
    .baseline     (reference.baseline),
    .ta_state     (reference.ta_state),
    .ta_flags     (reference.ta_flags),
    .win_read     (win_read),
    .win_write    (win_write),
    .win_index    (win_index),
    .win_wdata    (win_wdata),
    .win_rdata    (reference.win_rdata),
    .win_done     (reference.win_done),
    .win_open     (reference.win_open),
    .clear_done   (reference.clear_done)
  );

  nlc_reader_mutant #(.W(W)) u_mutant (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .adc_data     (adc_data),
    .out_data     (mutant.out_data),
    .out_erase    (mutant.out_erase),
    .out_valid    (mutant.out_valid),
    .dec_bits     (dec_bits),
    .dec_valid    (dec_valid),
    .cfg_control  (cfg_control),
    .cfg_gains    (cfg_gains),
    .cfg_target   (cfg_target),
    .cfg_level    (cfg_level),
    .cfg_ta_on    (cfg_ta_on),
    .cfg_ta_off   (cfg_ta_off),
    .cfg_latency  (cfg_latency),
    .fill_restart (fill_restart),
    .coef_write   (coef_write),
    .coef_wdata   (coef_wdata),
    .coef         (mutant.coef),
    .baseline     (mutant.baseline),
    .ta_state     (mutant.ta_state),
    .ta_flags     (mutant.ta_flags),
    .win_read     (win_read),
    .win_write    (win_write),
    .win_index    (win_index),
    .win_wdata    (win_wdata),
    .win_rdata    (mutant.win_rdata),
    .win_done     (mutant.win_done),
    .win_open     (mutant.win_open),
    .clear_done   (mutant.clear_done)
  );

  // The register bank sends a window access only while the table reports
  // the window open, and never a read and a write together.
  always_comb begin
    window_when_open : assume (!(win_read || win_write) || reference.win_open);
    window_alone     : assume (!(win_read && win_write));
  end

  // ---------------------------------------------------------------------------
  // Table register-file pins
  // ---------------------------------------------------------------------------

  // The four macros lie outside the unit: their read data is one free value
  // for both copies, and their pins count as outputs. An address or data
  // pin counts only while its enable is high.
  typedef struct packed {
    logic        ren;
    logic [6:0]  raddr;
    logic        wen;
    logic [6:0]  waddr;
    logic [63:0] wdata;
    logic [63:0] wmask;
  } pins_t;

  pins_t pins_reference [4];
  pins_t pins_mutant [4];

  assign pins_reference[0] = {u_reference.u_table.u_look_lo.ren, u_reference.u_table.u_look_lo.raddr,
                              u_reference.u_table.u_look_lo.wen, u_reference.u_table.u_look_lo.waddr,
                              u_reference.u_table.u_look_lo.wdata, u_reference.u_table.u_look_lo.wmask};
  assign pins_reference[1] = {u_reference.u_table.u_look_hi.ren, u_reference.u_table.u_look_hi.raddr,
                              u_reference.u_table.u_look_hi.wen, u_reference.u_table.u_look_hi.waddr,
                              u_reference.u_table.u_look_hi.wdata, u_reference.u_table.u_look_hi.wmask};
  assign pins_reference[2] = {u_reference.u_table.u_adapt_lo.ren, u_reference.u_table.u_adapt_lo.raddr,
                              u_reference.u_table.u_adapt_lo.wen, u_reference.u_table.u_adapt_lo.waddr,
                              u_reference.u_table.u_adapt_lo.wdata, u_reference.u_table.u_adapt_lo.wmask};
  assign pins_reference[3] = {u_reference.u_table.u_adapt_hi.ren, u_reference.u_table.u_adapt_hi.raddr,
                              u_reference.u_table.u_adapt_hi.wen, u_reference.u_table.u_adapt_hi.waddr,
                              u_reference.u_table.u_adapt_hi.wdata, u_reference.u_table.u_adapt_hi.wmask};

  assign pins_mutant[0] = {u_mutant.u_table.u_look_lo.ren, u_mutant.u_table.u_look_lo.raddr,
                           u_mutant.u_table.u_look_lo.wen, u_mutant.u_table.u_look_lo.waddr,
                           u_mutant.u_table.u_look_lo.wdata, u_mutant.u_table.u_look_lo.wmask};
  assign pins_mutant[1] = {u_mutant.u_table.u_look_hi.ren, u_mutant.u_table.u_look_hi.raddr,
                           u_mutant.u_table.u_look_hi.wen, u_mutant.u_table.u_look_hi.waddr,
                           u_mutant.u_table.u_look_hi.wdata, u_mutant.u_table.u_look_hi.wmask};
  assign pins_mutant[2] = {u_mutant.u_table.u_adapt_lo.ren, u_mutant.u_table.u_adapt_lo.raddr,
                           u_mutant.u_table.u_adapt_lo.wen, u_mutant.u_table.u_adapt_lo.waddr,
                           u_mutant.u_table.u_adapt_lo.wdata, u_mutant.u_table.u_adapt_lo.wmask};
  assign pins_mutant[3] = {u_mutant.u_table.u_adapt_hi.ren, u_mutant.u_table.u_adapt_hi.raddr,
                           u_mutant.u_table.u_adapt_hi.wen, u_mutant.u_table.u_adapt_hi.waddr,
                           u_mutant.u_table.u_adapt_hi.wdata, u_mutant.u_table.u_adapt_hi.wmask};

  logic pins_equal;

  always_comb begin
    pins_equal = 1'b1;
    for (int i = 0; i < 4; i++) begin
      pins_equal = pins_equal
                   && pins_reference[i].ren == pins_mutant[i].ren
                   && pins_reference[i].wen == pins_mutant[i].wen
                   && (!pins_reference[i].ren || pins_reference[i].raddr == pins_mutant[i].raddr)
                   && (!pins_reference[i].wen || {pins_reference[i].waddr, pins_reference[i].wdata,
                                                  pins_reference[i].wmask}
                                                 == {pins_mutant[i].waddr, pins_mutant[i].wdata,
                                                     pins_mutant[i].wmask});
    end
  end

  // ---------------------------------------------------------------------------
  // Inputs of the cut units
  // ---------------------------------------------------------------------------

  // The detector, the asymmetry corrector and the pattern unit are cut out,
  // and each output of theirs is one free value for both copies. That holds
  // for the real units as long as their inputs agree, which is checked here,
  // because every register in them is reset.
  logic cut_inputs_equal;

  assign cut_inputs_equal = u_reference.x0 == u_mutant.x0
                            && u_reference.r1 == u_mutant.r1
                            && u_reference.coef_step == u_mutant.coef_step
                            && u_reference.coef_step_enable == u_mutant.coef_step_enable
                            && u_reference.look_data == u_mutant.look_data;

  // ---------------------------------------------------------------------------
  // State of the unit
  // ---------------------------------------------------------------------------

  logic state_equal;

  always_comb begin
    state_equal = u_reference.x0 == u_mutant.x0
                  && u_reference.index11 == u_mutant.index11
                  && u_reference.y11 == u_mutant.y11
                  && u_reference.out_data == u_mutant.out_data
                  && u_reference.out_erase == u_mutant.out_erase
                  && u_reference.out_valid == u_mutant.out_valid
                  && u_reference.u_baseline.carry_slot == u_mutant.u_baseline.carry_slot
                  && u_reference.u_baseline.carry_entry == u_mutant.u_baseline.carry_entry
                  && u_reference.u_baseline.dec_now == u_mutant.u_baseline.dec_now
                  && u_reference.u_baseline.dec_prev == u_mutant.u_baseline.dec_prev
                  && u_reference.u_baseline.valid_now == u_mutant.u_baseline.valid_now
                  && u_reference.u_baseline.valid_prev == u_mutant.u_baseline.valid_prev
                  && u_reference.u_baseline.base_en_0 == u_mutant.u_baseline.base_en_0
                  && u_reference.u_baseline.asym_en_0 == u_mutant.u_baseline.asym_en_0
                  && u_reference.u_baseline.table_en_0 == u_mutant.u_baseline.table_en_0
                  && u_reference.u_baseline.leak_en_0 == u_mutant.u_baseline.leak_en_0
                  && u_reference.u_baseline.gains_0 == u_mutant.u_baseline.gains_0
                  && u_reference.u_baseline.target_0 == u_mutant.u_baseline.target_0
                  && u_reference.u_baseline.level_0 == u_mutant.u_baseline.level_0
                  && u_reference.u_baseline.table_count == u_mutant.u_baseline.table_count
                  && u_reference.u_baseline.upd_leak == u_mutant.u_baseline.upd_leak
                  && u_reference.u_baseline.upd_index == u_mutant.u_baseline.upd_index
                  && u_reference.u_baseline.kb_1 == u_mutant.u_baseline.kb_1
                  && u_reference.u_baseline.base_1 == u_mutant.u_baseline.base_1
                  && u_reference.u_baseline.asym_1 == u_mutant.u_baseline.asym_1
                  && u_reference.u_baseline.upd_valid == u_mutant.u_baseline.upd_valid
                  && u_reference.u_baseline.level_1 == u_mutant.u_baseline.level_1
                  && u_reference.u_baseline.kc_1 == u_mutant.u_baseline.kc_1
                  && u_reference.u_baseline.kt_1 == u_mutant.u_baseline.kt_1
                  && u_reference.u_baseline.above_2 == u_mutant.u_baseline.above_2
                  && u_reference.u_baseline.below_2 == u_mutant.u_baseline.below_2
                  && u_reference.u_baseline.kb_2 == u_mutant.u_baseline.kb_2
                  && u_reference.u_baseline.base_2 == u_mutant.u_baseline.base_2
                  && u_reference.u_baseline.asym_2 == u_mutant.u_baseline.asym_2
                  && u_reference.u_baseline.table_2 == u_mutant.u_baseline.table_2
                  && u_reference.u_baseline.kc_2 == u_mutant.u_baseline.kc_2
                  && u_reference.u_baseline.kt_2 == u_mutant.u_baseline.kt_2
                  && u_reference.u_baseline.base_step == u_mutant.u_baseline.base_step
                  && u_reference.u_baseline.coef_step_enable == u_mutant.u_baseline.coef_step_enable
                  && u_reference.u_baseline.coef_step == u_mutant.u_baseline.coef_step
                  && u_reference.u_baseline.upd_delta == u_mutant.u_baseline.upd_delta
                  && u_reference.u_baseline.acc == u_mutant.u_baseline.acc
                  && u_reference.u_baseline.b == u_mutant.u_baseline.b
                  && u_reference.u_table.clear_count == u_mutant.u_table.clear_count
                  && u_reference.u_table.clear_done == u_mutant.u_table.clear_done
                  && u_reference.u_table.valid_d2 == u_mutant.u_table.valid_d2
                  && u_reference.u_table.valid_d3 == u_mutant.u_table.valid_d3
                  && u_reference.u_table.valid_d4 == u_mutant.u_table.valid_d4
                  && u_reference.u_table.valid_d5 == u_mutant.u_table.valid_d5
                  && u_reference.u_table.window_read_d1 == u_mutant.u_table.window_read_d1
                  && u_reference.u_table.window_done_d1 == u_mutant.u_table.window_done_d1
                  && u_reference.u_table.win_done == u_mutant.u_table.win_done
                  && u_reference.u_table.index_d2 == u_mutant.u_table.index_d2
                  && u_reference.u_table.leak_d2 == u_mutant.u_table.leak_d2
                  && u_reference.u_table.leak_d3 == u_mutant.u_table.leak_d3
                  && u_reference.u_table.adapt_half == u_mutant.u_table.adapt_half
                  && u_reference.u_table.index_d3 == u_mutant.u_table.index_d3
                  && u_reference.u_table.replace_d3 == u_mutant.u_table.replace_d3
                  && u_reference.u_table.read_d3 == u_mutant.u_table.read_d3
                  && u_reference.u_table.hit1_d3 == u_mutant.u_table.hit1_d3
                  && u_reference.u_table.hit2_d3 == u_mutant.u_table.hit2_d3
                  && u_reference.u_table.hit3_d3 == u_mutant.u_table.hit3_d3
                  && u_reference.u_table.index_d4 == u_mutant.u_table.index_d4
                  && u_reference.u_table.index_d5 == u_mutant.u_table.index_d5
                  && u_reference.u_table.entry_d4 == u_mutant.u_table.entry_d4
                  && u_reference.u_table.entry_d5 == u_mutant.u_table.entry_d5
                  && u_reference.u_table.entry_d6 == u_mutant.u_table.entry_d6
                  && u_reference.u_table.look_half == u_mutant.u_table.look_half
                  && u_reference.u_table.bypass_update == u_mutant.u_table.bypass_update
                  && u_reference.u_table.bypass_clear == u_mutant.u_table.bypass_clear
                  && u_reference.u_table.look_data == u_mutant.u_table.look_data
                  && u_reference.u_table.checks_armed == u_mutant.u_table.checks_armed
                  && u_reference.u_delay.write_address == u_mutant.u_delay.write_address
                  && u_reference.u_delay.read_address == u_mutant.u_delay.read_address
                  && u_reference.u_delay.fill_count == u_mutant.u_delay.fill_count
                  && u_reference.u_delay.fill_ok == u_mutant.u_delay.fill_ok
                  && u_reference.u_delay.u_mem.u_mem.rdata_out == u_mutant.u_delay.u_mem.u_mem.rdata_out;
    for (int i = 0; i < 4; i++) begin
      state_equal = state_equal
                    && u_reference.u_baseline.r_1[i] == u_mutant.u_baseline.r_1[i]
                    && u_reference.u_baseline.ideal_1[i] == u_mutant.u_baseline.ideal_1[i]
                    && u_reference.u_baseline.sample_1[i] == u_mutant.u_baseline.sample_1[i]
                    && u_reference.u_baseline.error_2[i] == u_mutant.u_baseline.error_2[i];
    end
    for (int s = 8; s <= 10; s++) begin
      state_equal = state_equal && u_reference.index_carry[s] == u_mutant.index_carry[s];
    end
    for (int s = 4; s <= 10; s++) begin
      state_equal = state_equal && u_reference.flags_carry[s] == u_mutant.flags_carry[s];
    end
    for (int s = 7; s <= 10; s++) begin
      state_equal = state_equal && u_reference.valid_carry[s] == u_mutant.valid_carry[s];
    end
    for (int address = 0; address < 64; address++) begin
      state_equal = state_equal
                    && u_reference.u_delay.u_mem.u_mem.memory[address]
                       == u_mutant.u_delay.u_mem.u_mem.memory[address];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The outputs, the pins and the cut inputs agree in every cycle after the
  // first reset edge. Every register and delay-line word agrees from
  // SETTLE cycles after the reset on, and with the reset low the two copies
  // are one machine, so they agree from then on until the next reset.
  always_comb begin
    if (cycle != '0) begin
      ports_equal      : assert (reference == mutant);
      macro_pins_equal : assert (pins_equal);
      cut_inputs_agree : assert (cut_inputs_equal);
    end
    if (cycle >= 7'(RESET_MIN + SETTLE)) begin
      state_settled : assert (state_equal);
    end
  end

endmodule
