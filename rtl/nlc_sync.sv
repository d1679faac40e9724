// ---------------------------------------------------------------------------
// nlc_sync.sv : two-stage level synchroniser
// ---------------------------------------------------------------------------

module nlc_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic meta;
  logic sync;

  // The stages carry no state and are not reset. Each domain's reset lasts
  // longer than two of its clocks, so both stages hold the true level when it
  // ends, and a reset value would fake a request or a ready level.
  always_ff @(posedge clk) begin
    meta <= async_in;
    sync <= meta;
  end

  assign sync_out = sync;

endmodule
