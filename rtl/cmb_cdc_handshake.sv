// One-way toggle handshake that carries a held word between two clock domains.
module cmb_cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // SOURCE
  // The sender starts a new word only after the answer to the last one, so the held word is stable while the toggle crosses.
  logic             src_toggle;
  logic [WIDTH-1:0] src_held;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      src_toggle <= 1'b0;
    end else if (src_valid) begin
      src_toggle <= ~src_toggle;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_valid) begin
      src_held <= src_data;
    end
  end

  // DESTINATION
  logic dst_toggle;
  logic dst_seen;
  logic dst_change;

  cmb_sync #(
    .WIDTH(1)
  ) u_toggle_sync (
    .clk     (dst_clk),
    .rst     (dst_rst),
    .in_async(src_toggle),
    .out_sync(dst_toggle)
  );

  assign dst_change = dst_toggle ^ dst_seen;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_seen <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      dst_seen <= dst_toggle;
      dst_valid <= dst_change;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_change) begin
      dst_data <= src_held;
    end
  end

endmodule
