// ---------------------------------------------------------------------------
// nlc_rst_sync.sv : reset synchroniser with clock-aligned output
// ---------------------------------------------------------------------------

module nlc_rst_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst,
  output logic rst_now
);

  logic meta;
  logic sync;
  logic aligned;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // The clear of sync arrives at any time, so it is retimed here before it
  // reaches synchronous resets and clock-gate enables. Taken raw, it would
  // reach their D pins at different times around an edge and reset only part
  // of a register set on that edge.
  always_ff @(posedge clk) begin
    aligned <= !sync;
  end

  assign rst     = aligned;
  assign rst_now = !sync;

endmodule
