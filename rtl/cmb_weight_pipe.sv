// Token weight records, copied to every lane when a token's first word is released.
module cmb_weight_pipe #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 clk_lanes,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 token_start,
  input  logic [127:0]         token_weight,
  input  logic                 weight_load,
  output logic [LANES*128-1:0] lane_weight
);

  // TOKEN RECORDS
  logic [127:0] record [2];
  logic         write_sel;
  logic         read_sel;

  for (genvar i = 0; i < 2; i++) begin : g_record
    logic record_clk;

    cmb_clock_gate u_local_gate (
      .clk        (clk),
      .enable     (token_start && write_sel == 1'(i)),
      .test_enable(scan_en),
      .gated_clk  (record_clk)
    );

    // Braces keep the array from being read as a memory with a write clock per record, which the mutant proofs cannot model.
    always_ff @(posedge record_clk) begin
      {record[i]} <= token_weight;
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
  for (genvar k = 0; k < LANES; k++) begin : g_copy
    logic copy_clk;

    cmb_clock_gate u_local_gate (
      .clk        (clk_lanes),
      .enable     (weight_load),
      .test_enable(scan_en),
      .gated_clk  (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      lane_weight[128*k +: 128] <= record[read_sel];
    end
  end

endmodule
