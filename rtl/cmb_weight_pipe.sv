// Token weight records, copied to every lane when a token's first word is released.
module cmb_weight_pipe #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 clk_lanes,
  input  logic                 rst,
  input  logic                 token_start,
  input  logic [127:0]         token_weight,
  input  logic                 weight_load,
  output logic [LANES*128-1:0] lane_weight
);

  // TOKEN RECORDS
  logic [127:0] record [2];
  logic         write_sel;
  logic         read_sel;

  always_ff @(posedge clk) begin
    if (token_start) begin
      record[write_sel] <= token_weight;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_sel <= 1'b0;
      read_sel <= 1'b0;
    end else begin
      if (token_start) begin
        write_sel <= !write_sel;
      end
      if (weight_load) begin
        read_sel <= !read_sel;
      end
    end
  end

  // LANE COPIES
  always_ff @(posedge clk_lanes) begin
    if (weight_load) begin
      for (int k = 0; k < LANES; k++) begin
        lane_weight[128*k +: 128] <= record[read_sel];
      end
    end
  end

endmodule
