// Two-flop synchronizer for level signals from another clock domain.
module cmb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in_async,
  output logic [WIDTH-1:0] out_sync
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= '0;
      out_sync <= '0;
    end else begin
      meta <= in_async;
      out_sync <= meta;
    end
  end

endmodule
