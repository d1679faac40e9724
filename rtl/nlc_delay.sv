// ---------------------------------------------------------------------------
// nlc_delay.sv : delay buffer aligning entries to their decisions
// ---------------------------------------------------------------------------

module nlc_delay #(
  parameter int W = 12
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [4*W+11:0] write_entry,
  input  logic            write_valid,
  input  logic [5:0]      latency,
  input  logic            fill_restart,
  input  logic            clear_done,
  output logic [4*W+11:0] read_entry,
  output logic            fill_ok
);

  localparam int ENTRY_BITS = 4 * W + 12;

  logic [5:0]  write_address;
  logic [5:0]  read_address;
  logic [6:0]  fill_count;
  logic [63:0] write_word;
  logic        restart;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  // The entry written at edge t is read back at edge t + L, so the read
  // address trails the write address by L and is registered a cycle ahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
      read_address <= '0;
    end else begin
      write_address <= write_address + 6'd1;
      read_address <= write_address + 6'd1 - latency;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill count
  // ---------------------------------------------------------------------------

  // Counts valid groups written since the last restart, saturating at 64,
  // which covers every legal latency. The count restarts at the end of the
  // table clear and on every latency write. The latency register was written
  // on the edge before the restart pulse, so the write on the pulse's own
  // edge already counts.
  assign restart = fill_restart | ~clear_done;

  always_ff @(posedge clk) begin
    if (rst || !clear_done) begin
      fill_count <= '0;
    end else if (fill_restart) begin
      fill_count <= 7'(write_valid);
    end else if (write_valid && !fill_count[6]) begin
      fill_count <= fill_count + 7'd1;
    end
  end

  // A decision captured on the restart edge already uses the new latency,
  // so it must not see the count from before the restart.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      fill_ok <= 1'b0;
    end else begin
      fill_ok <= fill_count > 7'(latency);
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------

  assign write_word = 64'(write_entry);

  nlc_rf64x64 u_mem (
    .clk   (clk),
    .ren   (1'b1),
    .raddr (read_address),
    .rdata (read_word),
    .wen   (1'b1),
    .waddr (write_address),
    .wdata (write_word),
    .wmask ({64{1'b1}})
  );

  assign read_entry = read_word[ENTRY_BITS-1:0];

endmodule
