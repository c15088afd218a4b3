// Bank pair holding bank b of both tiles, with its read data register.
module cmb_bank (
  input  logic        clk,
  input  logic        clk_read,
  input  logic        rst,
  input  logic        rd_ce,
  input  logic        rd_tile,
  input  logic [7:0]  rd_addr,
  input  logic        wr_en,
  input  logic        wr_tile,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  // SRAM PORTS
  logic [1:0]  ce;
  logic [1:0]  we;
  logic [7:0]  addr [2];
  logic [63:0] rdata [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      we[t] = wr_en && wr_tile == t[0];
      ce[t] = we[t] || (rd_ce && rd_tile == t[0]);
      addr[t] = we[t] ? wr_addr : rd_addr;
    end
  end

  cmb_sram u_tile0 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (wr_data),
    .rdata (rdata[0])
  );

  cmb_sram u_tile1 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (wr_data),
    .rdata (rdata[1])
  );

  // READ DATA REGISTER
  logic read_pending;
  logic read_tile;

  always_ff @(posedge clk_read) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_ce;
    end
  end

  always_ff @(posedge clk_read) begin
    read_tile <= rd_tile;
  end

  always_ff @(posedge clk_read) begin
    if (read_pending) begin
      rd_data <= read_tile ? rdata[1] : rdata[0];
    end
  end

endmodule
