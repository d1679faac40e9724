// ---------------------------------------------------------------------------
// nlc_table.sv : pattern table with update forwarding
// ---------------------------------------------------------------------------

module nlc_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        table_en,
  input  logic [7:0]  look_index,
  output logic [63:0] look_data,
  input  logic        upd_valid,
  input  logic [7:0]  upd_index,
  input  logic [71:0] upd_delta,
  input  logic        upd_leak,
  input  logic        win_read,
  input  logic        win_write,
  input  logic [7:0]  win_index,
  input  logic [63:0] win_wdata,
  output logic [63:0] win_rdata,
  output logic        win_done,
  output logic        win_open,
  output logic        clear_done
);

  // Register names carry the edge that loads them, counted from the decision
  // edge d of their update: index_d3 is loaded at edge d+3.

  // -------------------------------------------------------------------------
  // Clear after reset
  // -------------------------------------------------------------------------

  logic [6:0] clear_count;
  logic       clear_write;

  // Zero is also written while the reset is held, which keeps the reset
  // tree off the macro pins.
  assign clear_write = !clear_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= '0;
      clear_done  <= 1'b0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 7'd1;
      clear_done  <= &clear_count;
    end
  end

  // -------------------------------------------------------------------------
  // Update pipeline control
  // -------------------------------------------------------------------------

  logic valid_d2;
  logic valid_d3;
  logic valid_d4;
  logic valid_d5;
  logic window_read_d1;
  logic window_done_d1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d2       <= 1'b0;
      valid_d3       <= 1'b0;
      valid_d4       <= 1'b0;
      valid_d5       <= 1'b0;
      window_read_d1 <= 1'b0;
      window_done_d1 <= 1'b0;
      win_done       <= 1'b0;
    end else begin
      valid_d2       <= upd_valid;
      valid_d3       <= valid_d2 || win_write;
      valid_d4       <= valid_d3;
      valid_d5       <= valid_d4;
      window_read_d1 <= win_read;
      window_done_d1 <= win_read || win_write;
      win_done       <= window_done_d1;
    end
  end

  // The window waits for the forwarding registers to empty too, so that a
  // window write never meets a stale hit.
  assign win_open = clear_done && !table_en
                    && !(upd_valid || valid_d2 || valid_d3 || valid_d4 || valid_d5);

  // Update pipeline clock gate
  logic update_enable;
  logic update_clk;

  assign update_enable = rst || upd_valid || valid_d2 || valid_d3 || valid_d4 || valid_d5
                         || win_read || window_read_d1 || win_write;

  nlc_icg u_icg_update (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // -------------------------------------------------------------------------
  // Adaptation copy read, edge d+2
  // -------------------------------------------------------------------------

  logic [7:0]  adapt_address;
  logic        adapt_read;
  logic [63:0] adapt_data_lo;
  logic [63:0] adapt_data_hi;

  assign adapt_address = win_read ? win_index : upd_index;
  assign adapt_read    = upd_valid || win_read;

  logic [7:0]  index_d2;
  logic        leak_d2;
  logic        leak_d3;
  logic        adapt_half;
  logic [7:0]  index_d3;
  logic [7:0]  index_d4;
  logic [7:0]  index_d5;
  logic        replace_d3;
  logic [63:0] read_d3;
  logic [3:0]  hit1_d3;
  logic [3:0]  hit2_d3;
  logic [3:0]  hit3_d3;
  logic [63:0] entry_d4;
  logic [63:0] entry_d5;
  logic [63:0] entry_d6;

  // A window write enters at d+3 as a replacement: its data takes the place
  // of the read data and is passed to d+4 unchanged.
  always_ff @(posedge update_clk) begin
    if (rst) begin
      index_d2   <= '0;
      leak_d2    <= 1'b0;
      leak_d3    <= 1'b0;
      adapt_half <= 1'b0;
      index_d3   <= '0;
      replace_d3 <= 1'b0;
      read_d3    <= '0;
      hit1_d3    <= '0;
      hit2_d3    <= '0;
      hit3_d3    <= '0;
      index_d4   <= '0;
      index_d5   <= '0;
    end else begin
      index_d2   <= upd_index;
      leak_d2    <= upd_leak;
      leak_d3    <= leak_d2;
      adapt_half <= adapt_address[7];
      index_d3   <= win_write ? win_index : index_d2;
      replace_d3 <= win_write;
      read_d3    <= win_write ? win_wdata : (adapt_half ? adapt_data_hi : adapt_data_lo);
      hit1_d3    <= {4{valid_d3 && (index_d2 == index_d3)}};
      hit2_d3    <= {4{valid_d4 && (index_d2 == index_d4)}};
      hit3_d3    <= {4{valid_d5 && (index_d2 == index_d5)}};
      index_d4   <= index_d3;
      index_d5   <= index_d4;
    end
  end

  assign win_rdata = read_d3;

  // -------------------------------------------------------------------------
  // New entry, edge d+4
  // -------------------------------------------------------------------------

  // Forwarding: the nearest earlier update of the same entry wins. The hit
  // flags are kept once per lane to split the select fan-out in this loop.
  logic [63:0] next_entry;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [15:0] offset;
    logic signed [17:0] delta;
    logic signed [1:0]  leak;
    logic signed [18:0] difference;

    always_comb begin
      if (hit1_d3[lane]) begin
        offset = entry_d4[16*lane +: 16];
      end else if (hit2_d3[lane]) begin
        offset = entry_d5[16*lane +: 16];
      end else if (hit3_d3[lane]) begin
        offset = entry_d6[16*lane +: 16];
      end else begin
        offset = read_d3[16*lane +: 16];
      end
    end

    // Leak step, the sign of the forwarded offset
    always_comb begin
      if (!leak_d3 || offset == '0) begin
        leak = 2'sd0;
      end else if (offset[15]) begin
        leak = -2'sd1;
      end else begin
        leak = 2'sd1;
      end
    end

    assign delta      = upd_delta[18*lane +: 18];
    assign difference = 19'(offset) - 19'(delta) - 19'(leak);

    // The replacement is chosen last, so that the wide fan-out of replace_d3
    // settles beside the subtraction instead of ahead of it.
    always_comb begin
      if (replace_d3) begin
        next_entry[16*lane +: 16] = read_d3[16*lane +: 16];
      end else if (difference > 19'sd32767) begin
        next_entry[16*lane +: 16] = 16'h7FFF;
      end else if (difference < -19'sd32768) begin
        next_entry[16*lane +: 16] = 16'h8000;
      end else begin
        next_entry[16*lane +: 16] = difference[15:0];
      end
    end
  end

  always_ff @(posedge update_clk) begin
    if (rst) begin
      entry_d4 <= '0;
      entry_d5 <= '0;
      entry_d6 <= '0;
    end else begin
      entry_d4 <= next_entry;
      entry_d5 <= entry_d4;
      entry_d6 <= entry_d5;
    end
  end

  // -------------------------------------------------------------------------
  // Write port of both copies, edge d+5
  // -------------------------------------------------------------------------

  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        write_lo;
  logic        write_hi;

  assign write_address = clear_write ? clear_count : index_d4[6:0];
  assign write_data    = clear_write ? 64'd0 : entry_d4;
  assign write_lo      = clear_write || (valid_d4 && !index_d4[7]);
  assign write_hi      = clear_write || (valid_d4 && index_d4[7]);

  // -------------------------------------------------------------------------
  // Macros
  // -------------------------------------------------------------------------

  logic [63:0] look_data_lo;
  logic [63:0] look_data_hi;

  nlc_rf128x64 u_look_lo (
    .clk   (clk),
    .ren   (1'b1),
    .raddr (look_index[6:0]),
    .rdata (look_data_lo),
    .wen   (write_lo),
    .waddr (write_address),
    .wdata (write_data),
    .wmask ({64{1'b1}})
  );

  nlc_rf128x64 u_look_hi (
    .clk   (clk),
    .ren   (1'b1),
    .raddr (look_index[6:0]),
    .rdata (look_data_hi),
    .wen   (write_hi),
    .waddr (write_address),
    .wdata (write_data),
    .wmask ({64{1'b1}})
  );

  nlc_rf128x64 u_adapt_lo (
    .clk   (clk),
    .ren   (adapt_read),
    .raddr (adapt_address[6:0]),
    .rdata (adapt_data_lo),
    .wen   (write_lo),
    .waddr (write_address),
    .wdata (write_data),
    .wmask ({64{1'b1}})
  );

  nlc_rf128x64 u_adapt_hi (
    .clk   (clk),
    .ren   (adapt_read),
    .raddr (adapt_address[6:0]),
    .rdata (adapt_data_hi),
    .wen   (write_hi),
    .waddr (write_address),
    .wdata (write_data),
    .wmask ({64{1'b1}})
  );

  // -------------------------------------------------------------------------
  // Lookup, read at stage 8, registered at stage 9
  // -------------------------------------------------------------------------

  // The macro returns the old word when the looked-up entry is written on the
  // read edge, so that write is compared here and its data taken from
  // entry_d5, which holds it one edge later.
  logic look_half;
  logic bypass_update;
  logic bypass_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      look_half     <= 1'b0;
      bypass_update <= 1'b0;
      bypass_clear  <= 1'b0;
      look_data     <= '0;
    end else begin
      look_half     <= look_index[7];
      bypass_update <= valid_d4 && (index_d4 == look_index);
      bypass_clear  <= clear_write && (clear_count == look_index[6:0]);
      if (bypass_update) begin
        look_data <= entry_d5;
      end else if (bypass_clear) begin
        look_data <= '0;
      end else begin
        look_data <= look_half ? look_data_hi : look_data_lo;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  // The checks are armed by the first reset, because their inputs hold
  // random start values until then. Only the checks read the flag, so
  // synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      window_only_when_open : assert (!(win_read || win_write) || win_open);
      window_one_at_a_time  : assert (!(win_read && win_write));
    end
  end

endmodule
