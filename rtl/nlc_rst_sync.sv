// ---------------------------------------------------------------------------
// nlc_rst_sync.sv : reset synchroniser, asynchronous assert
// ---------------------------------------------------------------------------

module nlc_rst_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  assign rst = !sync;

endmodule
