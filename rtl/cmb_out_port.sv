// Output register for the lane results on the free-running clock.
module cmb_out_port #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic                  in_last,
  input  logic [LANES*16-1:0]   in_data,
  output logic                  out_valid,
  output logic                  out_last,
  output logic [LANES*16-1:0]   out_data
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_last <= in_last;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
