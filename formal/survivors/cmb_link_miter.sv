// Miter that runs the register link against its mutant under the interface rules for resets and AXI4-Lite.
module cmb_link_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        s_axi_aclk,
  input logic        s_axi_aresetn,
  input logic [11:0] s_axi_awaddr,
  input logic        s_axi_awvalid,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_wvalid,
  input logic        s_axi_bready,
  input logic [11:0] s_axi_araddr,
  input logic        s_axi_arvalid,
  input logic        s_axi_rready,
  input logic [31:0] core_rdata
);

  // ORIGINAL
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        core_request_valid;
  logic        core_request_write;
  logic [9:0]  core_request_word;
  logic [3:0]  core_request_wdata;
  logic        core_request_strobe;
  logic        core_ready;

  cmb_link_unit u_original (
    .clk                 (clk),
    .rst_n               (rst_n),
    .s_axi_aclk          (s_axi_aclk),
    .s_axi_aresetn       (s_axi_aresetn),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_rready        (s_axi_rready),
    .core_rdata          (core_rdata),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .core_request_valid  (core_request_valid),
    .core_request_write  (core_request_write),
    .core_request_word   (core_request_word),
    .core_request_wdata  (core_request_wdata),
    .core_request_strobe (core_request_strobe),
    .core_ready          (core_ready)
  );

  // MUTANT
  logic        mutant_s_axi_awready;
  logic        mutant_s_axi_wready;
  logic [1:0]  mutant_s_axi_bresp;
  logic        mutant_s_axi_bvalid;
  logic        mutant_s_axi_arready;
  logic [31:0] mutant_s_axi_rdata;
  logic [1:0]  mutant_s_axi_rresp;
  logic        mutant_s_axi_rvalid;
  logic        mutant_core_request_valid;
  logic        mutant_core_request_write;
  logic [9:0]  mutant_core_request_word;
  logic [3:0]  mutant_core_request_wdata;
  logic        mutant_core_request_strobe;
  logic        mutant_core_ready;

  cmb_link_unit_mutant u_mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .s_axi_aclk          (s_axi_aclk),
    .s_axi_aresetn       (s_axi_aresetn),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_rready        (s_axi_rready),
    .core_rdata          (core_rdata),
    .s_axi_awready       (mutant_s_axi_awready),
    .s_axi_wready        (mutant_s_axi_wready),
    .s_axi_bresp         (mutant_s_axi_bresp),
    .s_axi_bvalid        (mutant_s_axi_bvalid),
    .s_axi_arready       (mutant_s_axi_arready),
    .s_axi_rdata         (mutant_s_axi_rdata),
    .s_axi_rresp         (mutant_s_axi_rresp),
    .s_axi_rvalid        (mutant_s_axi_rvalid),
    .core_request_valid  (mutant_core_request_valid),
    .core_request_write  (mutant_core_request_write),
    .core_request_word   (mutant_core_request_word),
    .core_request_wdata  (mutant_core_request_wdata),
    .core_request_strobe (mutant_core_request_strobe),
    .core_ready          (mutant_core_ready)
  );

  // SAME POWER-UP STATE
  // Both copies hold the same registers, so they start from one arbitrary state, which includes the flops that have no reset.
  // The mutant keeps the answer toggle flop as out_flop and inverts only its output.
  logic first;

  formal_first u_first (
    .first(first)
  );

  always_comb begin
    if (first) begin
      assume (u_mutant.u_core_reset.meta == u_original.u_core_reset.meta);
      assume (u_mutant.u_core_reset.rst == u_original.u_core_reset.rst);
      assume (u_mutant.u_axi_reset.meta == u_original.u_axi_reset.meta);
      assume (u_mutant.u_axi_reset.rst == u_original.u_axi_reset.rst);
      assume (u_mutant.u_link_core_reset.meta == u_original.u_link_core_reset.meta);
      assume (u_mutant.u_link_core_reset.rst == u_original.u_link_core_reset.rst);
      assume (u_mutant.u_link_axi_reset.meta == u_original.u_link_axi_reset.meta);
      assume (u_mutant.u_link_axi_reset.rst == u_original.u_link_axi_reset.rst);
      assume (u_mutant.u_axil_slave.u_core_ready_sync.meta == u_original.u_axil_slave.u_core_ready_sync.meta);
      assume (u_mutant.u_axil_slave.u_core_ready_sync.out_sync == u_original.u_axil_slave.u_core_ready_sync.out_sync);
      assume (u_mutant.u_axil_slave.write_ready == u_original.u_axil_slave.write_ready);
      assume (u_mutant.u_axil_slave.read_ready == u_original.u_axil_slave.read_ready);
      assume (u_mutant.u_axil_slave.waiting == u_original.u_axil_slave.waiting);
      assume (u_mutant.u_axil_slave.waiting_write == u_original.u_axil_slave.waiting_write);
      assume (u_mutant.u_axil_slave.s_axi_bvalid == u_original.u_axil_slave.s_axi_bvalid);
      assume (u_mutant.u_axil_slave.s_axi_bresp == u_original.u_axil_slave.s_axi_bresp);
      assume (u_mutant.u_axil_slave.s_axi_rvalid == u_original.u_axil_slave.s_axi_rvalid);
      assume (u_mutant.u_axil_slave.s_axi_rresp == u_original.u_axil_slave.s_axi_rresp);
      assume (u_mutant.u_axil_slave.s_axi_rdata == u_original.u_axil_slave.s_axi_rdata);
      assume (u_mutant.u_request_cdc.src_toggle == u_original.u_request_cdc.src_toggle);
      assume (u_mutant.u_request_cdc.src_held == u_original.u_request_cdc.src_held);
      assume (u_mutant.u_request_cdc.u_toggle_sync.meta == u_original.u_request_cdc.u_toggle_sync.meta);
      assume (u_mutant.u_request_cdc.u_toggle_sync.out_sync == u_original.u_request_cdc.u_toggle_sync.out_sync);
      assume (u_mutant.u_request_cdc.dst_seen == u_original.u_request_cdc.dst_seen);
      assume (u_mutant.u_request_cdc.dst_valid == u_original.u_request_cdc.dst_valid);
      assume (u_mutant.u_request_cdc.dst_data == u_original.u_request_cdc.dst_data);
      assume (u_mutant.u_answer_cdc.src_toggle == u_original.u_answer_cdc.src_toggle);
      assume (u_mutant.u_answer_cdc.src_held == u_original.u_answer_cdc.src_held);
      assume (u_mutant.u_answer_cdc.u_toggle_sync.meta == u_original.u_answer_cdc.u_toggle_sync.meta);
      assume (u_mutant.u_answer_cdc.dst_seen == u_original.u_answer_cdc.dst_seen);
      assume (u_mutant.u_answer_cdc.dst_valid == u_original.u_answer_cdc.dst_valid);
      assume (u_mutant.u_answer_cdc.dst_data == u_original.u_answer_cdc.dst_data);
      assume (u_mutant.u_csr.core_ready == u_original.u_csr.core_ready);
      assume (u_mutant.u_answer_cdc.u_toggle_sync.out_flop == u_original.u_answer_cdc.u_toggle_sync.out_sync);
    end
  end

  // RESETS
  // Both pins are low at power-up. A pin rises only after the low times of the interface, counted in edges of each clock.
  logic [5:0] core_low_clk;
  logic [5:0] core_low_aclk;
  logic       core_rising;
  logic [5:0] axi_low_clk;
  logic [5:0] axi_low_aclk;
  logic       axi_rising;

  formal_reset_hold u_core_hold (
    .clk       (clk),
    .aclk      (s_axi_aclk),
    .pin_n     (rst_n),
    .clk_edges (core_low_clk),
    .aclk_edges(core_low_aclk),
    .rising    (core_rising)
  );

  formal_reset_hold u_axi_hold (
    .clk       (clk),
    .aclk      (s_axi_aclk),
    .pin_n     (s_axi_aresetn),
    .clk_edges (axi_low_clk),
    .aclk_edges(axi_low_aclk),
    .rising    (axi_rising)
  );

  always_comb begin
    m_power_up: assume (!first || (!rst_n && !s_axi_aresetn));
    m_core_hold: assume (!core_rising || (core_low_clk >= 6'd32 && core_low_aclk >= 6'd4));
    m_axi_hold: assume (!axi_rising || (axi_low_aclk >= 6'd4 && axi_low_clk >= 6'd8));
  end

  // AXI4-LITE MASTER
  // A valid stays up with its payload until its ready, except across an AXI4-Lite reset.
  logic        aw_wait;
  logic        w_wait;
  logic        ar_wait;
  logic [11:0] awaddr_held;
  logic [31:0] wdata_held;
  logic [3:0]  wstrb_held;
  logic [11:0] araddr_held;

  always_ff @(posedge s_axi_aclk) begin
    aw_wait <= s_axi_aresetn && s_axi_awvalid && !s_axi_awready;
    w_wait <= s_axi_aresetn && s_axi_wvalid && !s_axi_wready;
    ar_wait <= s_axi_aresetn && s_axi_arvalid && !s_axi_arready;
    awaddr_held <= s_axi_awaddr;
    wdata_held <= s_axi_wdata;
    wstrb_held <= s_axi_wstrb;
    araddr_held <= s_axi_araddr;
  end

  always_comb begin
    if (first) begin
      m_no_wait: assume (!aw_wait && !w_wait && !ar_wait);
    end else if (s_axi_aresetn) begin
      m_aw_hold: assume (!aw_wait || (s_axi_awvalid && s_axi_awaddr == awaddr_held));
      m_w_hold: assume (!w_wait || (s_axi_wvalid && s_axi_wdata == wdata_held && s_axi_wstrb == wstrb_held));
      m_ar_hold: assume (!ar_wait || (s_axi_arvalid && s_axi_araddr == araddr_held));
    end
  end

  // OUTPUTS MATCH
  always_comb begin
    a_awready: assert (mutant_s_axi_awready == s_axi_awready);
    a_wready: assert (mutant_s_axi_wready == s_axi_wready);
    a_bresp: assert (mutant_s_axi_bresp == s_axi_bresp);
    a_bvalid: assert (mutant_s_axi_bvalid == s_axi_bvalid);
    a_arready: assert (mutant_s_axi_arready == s_axi_arready);
    a_rdata: assert (mutant_s_axi_rdata == s_axi_rdata);
    a_rresp: assert (mutant_s_axi_rresp == s_axi_rresp);
    a_rvalid: assert (mutant_s_axi_rvalid == s_axi_rvalid);
    a_core_request_valid: assert (mutant_core_request_valid == core_request_valid);
    a_core_request_write: assert (mutant_core_request_write == core_request_write);
    a_core_request_word: assert (mutant_core_request_word == core_request_word);
    a_core_request_wdata: assert (mutant_core_request_wdata == core_request_wdata);
    a_core_request_strobe: assert (mutant_core_request_strobe == core_request_strobe);
    a_core_ready: assert (mutant_core_ready == core_ready);
  end

endmodule
