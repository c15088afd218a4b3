// Prairie-CMB expert-output combine engine.
module prairie_cmb #(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic               clk,
  input  logic               rst_n,
  input  logic               s_axi_aclk,
  input  logic               s_axi_aresetn,

  // WEST DESCRIPTOR LINK
  input  logic               desc_in_valid,
  input  logic               desc_in_tile,
  input  logic               desc_in_last,
  input  logic [27:0]        desc_in_row,
  input  logic [127:0]       desc_in_weight,
  output logic               desc_credit_out,

  // EAST DESCRIPTOR LINK
  output logic               desc_out_valid,
  output logic               desc_out_tile,
  output logic               desc_out_last,
  output logic [27:0]        desc_out_row,
  output logic [127:0]       desc_out_weight,
  input  logic               desc_credit_in,

  // FILL PORT
  input  logic               fill_valid,
  input  logic               fill_tile,
  input  logic               fill_odd,
  input  logic               fill_last,
  input  logic [31:0]        fill_addr,
  input  logic [255:0]       fill_data,
  output logic [1:0]         fill_ready,

  // AXI4-LITE
  input  logic [11:0]        s_axi_awaddr,
  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  output logic [1:0]         s_axi_bresp,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  input  logic [11:0]        s_axi_araddr,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,

  // RESULTS
  output logic               out_valid,
  output logic               out_last,
  output logic [LANES*16-1:0] out_data,

  // SCAN
  input  logic               scan_en,
  input  logic [16:0]        scan_in,
  output logic [16:0]        scan_out
);

  // RESETS
  logic link_rst_n;
  logic rst_core;
  logic rst_axi;
  logic rst_link_core;
  logic rst_link_axi;

  // Either reset pin clears both halves of the register link, so no request or answer survives a reset of one side.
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

  // SCAN OUTPUTS
  // Chains are stitched in the layout flow.
  assign scan_out = 17'd0;

  // INTERNAL SIGNALS
  logic                 clk_lanes;
  logic                 clk_read;
  logic                 clk_fill;
  logic                 clk_queue;

  logic                 west_valid;
  logic                 west_tile;
  logic                 west_last;
  logic [27:0]          west_row;
  logic [127:0]         west_weight;
  logic                 holdoff;

  logic                 head_valid;
  logic                 head_tile;
  logic                 head_last;
  logic [27:0]          head_row;
  logic [3:0]           head_active;
  logic [127:0]         head_weight;
  logic                 head_pop;
  logic                 entry_freed;
  logic                 desc_drop;
  logic [3:0]           queue_count;

  logic [1:0]           tile_full;
  logic [1:0]           tile_release;
  logic                 fill_drop;
  logic                 fill_gate_enable;
  logic [7:0]           bank_write;
  logic [7:0]           bank_write_tile;
  logic [63:0]          bank_write_addr;
  logic [511:0]         bank_write_data;

  logic                 word_release;
  logic [7:0]           rd_ce;
  logic [63:0]          rd_addr;
  logic                 rd_tile;
  logic [3:0]           slot_issue;
  logic [3:0]           slot_phantom;
  logic [11:0]          slot_bank;
  logic [1:0]           refused_count;
  logic                 read_busy;

  logic [511:0]         bank_data;
  logic [3:0]           slot_valid;
  logic [255:0]         slot_data;

  logic                 weight_load;
  logic                 lane_valid;
  logic                 lane_last;
  logic [LANES*64-1:0]  lane_value;
  logic [LANES*128-1:0] lane_weight;

  logic [LANES-1:0]     result_valid;
  logic [LANES-1:0]     result_last;
  logic [LANES*16-1:0]  result_data;

  // CLOCK GATE ENABLES
  // Each enable is registered on the free clock one cycle ahead of its stage, and is held high in reset so that gated flops see the reset.
  // The lanes stay clocked for twelve cycles after the last lane input, which covers the ten lane stages and the edge that clears their last valid bit.
  localparam logic [3:0] LANE_DRAIN = 4'd12;

  logic       queue_gate_enable;
  logic       read_gate_enable;
  logic       lanes_gate_enable;
  logic [3:0] lane_drain;
  logic       datapath_busy;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      lane_drain <= 4'd0;
    end else if (lane_valid) begin
      lane_drain <= LANE_DRAIN;
    end else if (lane_drain != 4'd0) begin
      lane_drain <= lane_drain - 4'd1;
    end
  end

  assign datapath_busy = read_busy || lane_valid || (lane_drain != 4'd0);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      queue_gate_enable <= 1'b1;
      read_gate_enable <= 1'b1;
      lanes_gate_enable <= 1'b1;
    end else begin
      queue_gate_enable <= desc_in_valid;
      read_gate_enable <= read_busy;
      lanes_gate_enable <= datapath_busy;
    end
  end

  // ROOT CLOCK GATES
  cmb_clock_gate u_gate_lanes (
    .clk        (clk),
    .enable     (lanes_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_lanes)
  );

  cmb_clock_gate u_gate_read (
    .clk        (clk),
    .enable     (read_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_read)
  );

  cmb_clock_gate u_gate_fill (
    .clk        (clk),
    .enable     (fill_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_fill)
  );

  cmb_clock_gate u_gate_queue (
    .clk        (clk),
    .enable     (queue_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_queue)
  );

  // DESCRIPTOR LINK AND QUEUE
  cmb_desc_link u_desc_link (
    .clk            (clk),
    .rst            (rst_core),
    .desc_in_valid  (desc_in_valid),
    .desc_in_tile   (desc_in_tile),
    .desc_in_last   (desc_in_last),
    .desc_in_row    (desc_in_row),
    .desc_in_weight (desc_in_weight),
    .desc_credit_out(desc_credit_out),
    .desc_out_valid (desc_out_valid),
    .desc_out_tile  (desc_out_tile),
    .desc_out_last  (desc_out_last),
    .desc_out_row   (desc_out_row),
    .desc_out_weight(desc_out_weight),
    .desc_credit_in (desc_credit_in),
    .west_valid     (west_valid),
    .west_tile      (west_tile),
    .west_last      (west_last),
    .west_row       (west_row),
    .west_weight    (west_weight),
    .entry_freed    (entry_freed),
    .holdoff        (holdoff)
  );

  cmb_desc_queue u_desc_queue (
    .clk        (clk),
    .clk_store  (clk_queue),
    .rst        (rst_core),
    .in_valid   (west_valid),
    .in_tile    (west_tile),
    .in_last    (west_last),
    .in_row     (west_row),
    .in_weight  (west_weight),
    .head_valid (head_valid),
    .head_tile  (head_tile),
    .head_last  (head_last),
    .head_row   (head_row),
    .head_active(head_active),
    .head_weight(head_weight),
    .head_pop   (head_pop),
    .entry_freed(entry_freed),
    .drop       (desc_drop),
    .occupancy  (queue_count)
  );

  // FILL PORT
  cmb_fill_port u_fill_port (
    .clk             (clk),
    .fill_clk        (clk_fill),
    .rst             (rst_core),
    .fill_valid      (fill_valid),
    .fill_tile       (fill_tile),
    .fill_odd        (fill_odd),
    .fill_last       (fill_last),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready),
    .tile_release    (tile_release),
    .tile_full       (tile_full),
    .fill_drop       (fill_drop),
    .fill_gate_enable(fill_gate_enable),
    .bank_write      (bank_write),
    .bank_write_tile (bank_write_tile),
    .bank_write_addr (bank_write_addr),
    .bank_write_data (bank_write_data)
  );

  // SCHEDULER
  cmb_scheduler u_scheduler (
    .clk          (clk),
    .rst          (rst_core),
    .head_valid   (head_valid),
    .head_tile    (head_tile),
    .head_last    (head_last),
    .head_row     (head_row),
    .head_active  (head_active),
    .head_pop     (head_pop),
    .entry_freed  (entry_freed),
    .tile_full    (tile_full),
    .tile_release (tile_release),
    .word_release (word_release),
    .rd_ce        (rd_ce),
    .rd_addr      (rd_addr),
    .rd_tile      (rd_tile),
    .slot_issue   (slot_issue),
    .slot_phantom (slot_phantom),
    .slot_bank    (slot_bank),
    .refused_count(refused_count),
    .busy         (read_busy)
  );

  // BANK PAIRS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    cmb_bank u_bank (
      .clk     (clk),
      .clk_read(clk_read),
      .rst     (rst_core),
      .rd_ce   (rd_ce[b]),
      .rd_tile (rd_tile),
      .rd_addr (rd_addr[8*b +: 8]),
      .wr_en   (bank_write[b]),
      .wr_tile (bank_write_tile[b]),
      .wr_addr (bank_write_addr[8*b +: 8]),
      .wr_data (bank_write_data[64*b +: 64]),
      .rd_data (bank_data[64*b +: 64])
    );
  end

  // CROSSBAR AND REALIGNMENT
  cmb_read_xbar u_read_xbar (
    .clk_read    (clk_read),
    .rst         (rst_core),
    .slot_issue  (slot_issue),
    .slot_phantom(slot_phantom),
    .slot_bank   (slot_bank),
    .bank_data   (bank_data),
    .out_valid   (slot_valid),
    .out_data    (slot_data)
  );

  cmb_realign #(
    .LANES(LANES)
  ) u_realign (
    .clk_read    (clk_read),
    .clk_lanes   (clk_lanes),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .in_valid    (slot_valid),
    .in_data     (slot_data),
    .word_release(word_release),
    .weight_load (weight_load),
    .lane_valid  (lane_valid),
    .lane_last   (lane_last),
    .lane_value  (lane_value)
  );

  cmb_weight_pipe #(
    .LANES(LANES)
  ) u_weight_pipe (
    .clk         (clk),
    .clk_lanes   (clk_lanes),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .token_start (head_pop),
    .token_weight(head_weight),
    .weight_load (weight_load),
    .lane_weight (lane_weight)
  );

  // LANES
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    cmb_lane u_lane (
      .clk       (clk_lanes),
      .rst       (rst_core),
      .in_valid  (lane_valid),
      .in_last   (lane_last),
      .in_value  (lane_value[64*k +: 64]),
      .in_weight (lane_weight[128*k +: 128]),
      .out_valid (result_valid[k]),
      .out_last  (result_last[k]),
      .out_result(result_data[16*k +: 16])
    );
  end

  // OUTPUT PORT
  cmb_out_port #(
    .LANES(LANES)
  ) u_out_port (
    .clk      (clk),
    .rst      (rst_core),
    .in_valid (result_valid[0]),
    .in_last  (result_last[0]),
    .in_data  (result_data),
    .out_valid(out_valid),
    .out_last (out_last),
    .out_data (out_data)
  );

  // REGISTER LINK
  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_word;
  logic [3:0]  request_wdata;
  logic        request_strobe;
  logic        answer_valid;
  logic [31:0] answer_rdata;
  logic        core_request_valid;
  logic        core_request_write;
  logic [9:0]  core_request_word;
  logic [3:0]  core_request_wdata;
  logic        core_request_strobe;
  logic        core_answer_valid;
  logic [31:0] core_answer_rdata;
  logic        core_ready;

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

  cmb_cdc_handshake #(
    .WIDTH(32)
  ) u_answer_cdc (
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
  logic [7:0] revision;

  cmb_revision #(
    .REVISION(8'h02)
  ) u_revision (
    .revision(revision)
  );

  cmb_csr #(
    .LANES(LANES)
  ) u_csr (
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
    .answer_rdata  (core_answer_rdata),
    .replay_count  (refused_count),
    .token_done    (out_valid && out_last),
    .fill_drop     (fill_drop),
    .desc_drop     (desc_drop),
    .fill_ready    (fill_ready),
    .queue_count   (queue_count),
    .credit_holdoff(holdoff),
    .busy          (datapath_busy),
    .revision      (revision)
  );

endmodule
