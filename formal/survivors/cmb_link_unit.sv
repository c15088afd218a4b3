// Register link of the top level: resets, AXI4-Lite slave, both handshakes and the register block's ready and answer logic.
module cmb_link_unit (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,

  // AXI4-LITE
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // CORE SIDE
  output logic        core_request_valid,
  output logic        core_request_write,
  output logic [9:0]  core_request_word,
  output logic [3:0]  core_request_wdata,
  output logic        core_request_strobe,
  output logic        core_ready,
  input  logic [31:0] core_rdata
);

  // RESETS
  logic link_rst_n;
  logic rst_core;
  logic rst_axi;
  logic rst_link_core;
  logic rst_link_axi;

  assign link_rst_n = rst_n && s_axi_aresetn;

  cmb_reset_sync u_core_reset (
    .clk   (clk),
    .arst_n(rst_n),
    .rst   (rst_core)
  );

  cmb_reset_sync u_axi_reset (
    .clk   (s_axi_aclk),
    .arst_n(s_axi_aresetn),
    .rst   (rst_axi)
  );

  cmb_reset_sync u_link_core_reset (
    .clk   (clk),
    .arst_n(link_rst_n),
    .rst   (rst_link_core)
  );

  cmb_reset_sync u_link_axi_reset (
    .clk   (s_axi_aclk),
    .arst_n(link_rst_n),
    .rst   (rst_link_axi)
  );

  // REGISTER LINK
  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_word;
  logic [3:0]  request_wdata;
  logic        request_strobe;
  logic        answer_valid;
  logic [31:0] answer_rdata;
  logic        core_answer_valid;
  logic [31:0] core_answer_rdata;

  cmb_axil_slave u_axil_slave (
    .clk           (s_axi_aclk),
    .rst           (rst_axi),
    .rst_link      (rst_link_axi),
    .core_ready    (core_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .request_valid (request_valid),
    .request_write (request_write),
    .request_word  (request_word),
    .request_wdata (request_wdata),
    .request_strobe(request_strobe),
    .answer_valid  (answer_valid),
    .answer_rdata  (answer_rdata)
  );

  cmb_cdc_handshake #(
    .WIDTH(16)
  ) u_request_cdc (
    .src_clk  (s_axi_aclk),
    .src_rst  (rst_link_axi),
    .src_valid(request_valid),
    .src_data ({request_write, request_word, request_wdata, request_strobe}),
    .dst_clk  (clk),
    .dst_rst  (rst_link_core),
    .dst_valid(core_request_valid),
    .dst_data ({core_request_write, core_request_word, core_request_wdata, core_request_strobe})
  );

  cmb_cdc_handshake #(.WIDTH(32)) u_answer_cdc (
    .src_clk  (clk),
    .src_rst  (rst_link_core),
    .src_valid(core_answer_valid),
    .src_data (core_answer_rdata),
    .dst_clk  (s_axi_aclk),
    .dst_rst  (rst_link_axi),
    .dst_valid(answer_valid),
    .dst_data (answer_rdata)
  );

  // REGISTERS
  // The read data is taken from core_rdata instead of the register block, so the counters and status flops drop out.
  // The block reads its words from the request alone and from core events, and requests are compared by the miter.
  cmb_csr u_csr (
    .clk           (clk),
    .rst           (rst_core),
    .rst_link      (rst_link_core),
    .core_ready    (core_ready),
    .request_valid (core_request_valid),
    .request_write (core_request_write),
    .request_word  (core_request_word),
    .request_wdata (core_request_wdata),
    .request_strobe(core_request_strobe),
    .answer_valid  (core_answer_valid),
    .answer_rdata  (),
    .replay_count  (2'd0),
    .token_done    (1'b0),
    .fill_drop     (1'b0),
    .desc_drop     (1'b0),
    .fill_ready    (2'd0),
    .queue_count   (4'd0),
    .credit_holdoff(1'b0),
    .busy          (1'b0)
  );

  assign core_answer_rdata = core_rdata;

endmodule
