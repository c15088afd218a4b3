// Reset synchronizer with asynchronous assertion and synchronous release.
module cmb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic meta;

  // These two flops are the only ones with an asynchronous reset, and they stay off the scan chains.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b1;
      rst <= 1'b1;
    end else begin
      meta <= 1'b0;
      rst <= meta;
    end
  end

endmodule
