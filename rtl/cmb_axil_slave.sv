// AXI4-Lite slave that forwards one access at a time to the core clock domain.
module cmb_axil_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_link,
  input  logic        core_ready,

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

  // REQUEST AND ANSWER
  output logic        request_valid,
  output logic        request_write,
  output logic [9:0]  request_word,
  output logic [3:0]  request_wdata,
  output logic        request_strobe,
  input  logic        answer_valid,
  input  logic [31:0] answer_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // LINK RESET
  // The link reset is asserted asynchronously, so a synchronizer retimes it. Every other register reads
  // the retimed copy link_down, so all of them see the reset at one edge.
  logic link_down;

  cmb_sync #(
    .WIDTH(1)
  ) u_link_sync (
    .clk     (clk),
    .rst     (1'b0),
    .in_async(rst_link),
    .out_sync(link_down)
  );

  // CORE READY
  logic core_ready_sync;
  logic core_open;

  cmb_sync #(
    .WIDTH(1)
  ) u_core_ready_sync (
    .clk     (clk),
    .rst     (link_down),
    .in_async(core_ready),
    .out_sync(core_ready_sync)
  );

  assign core_open = core_ready_sync && !link_down;

  // STATE
  logic write_ready;
  logic read_ready;
  logic waiting;
  logic waiting_write;
  logic idle;
  logic write_pending;
  logic write_fire;
  logic read_fire;
  logic write_answer;
  logic read_answer;
  logic write_refused;
  logic read_refused;
  logic answer_good;

  assign idle = !write_ready && !read_ready && !waiting && !s_axi_bvalid && !s_axi_rvalid;
  assign write_pending = s_axi_awvalid && s_axi_wvalid;
  assign write_fire = write_ready && write_pending;
  assign read_fire = read_ready && s_axi_arvalid;

  // A link reset during the wait answers the access, because the core will never answer it.
  assign write_answer = waiting && waiting_write && (answer_valid || link_down);
  assign read_answer = waiting && !waiting_write && (answer_valid || link_down);
  assign write_refused = write_fire && !core_open;
  assign read_refused = read_fire && !core_open;
  assign answer_good = waiting && answer_valid && !link_down;

  // ACCEPT
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= idle && write_pending;
      read_ready <= idle && s_axi_arvalid && !write_pending;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  // FORWARD
  // Every writable bit sits in bits 3:0, so only those and their byte strobe cross to the core.
  assign request_valid = (write_fire || read_fire) && core_open;
  assign request_write = write_ready;
  assign request_word = write_ready ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
  assign request_wdata = s_axi_wdata[3:0];
  assign request_strobe = s_axi_wstrb[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (request_valid) begin
      waiting <= 1'b1;
    end else if (answer_valid || link_down) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      waiting_write <= request_write;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_answer || write_refused) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_bresp <= RESP_OKAY;
    end else if (write_answer || write_refused) begin
      s_axi_bresp <= answer_good ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // READ RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_answer || read_refused) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_rresp <= RESP_OKAY;
    end else if (read_answer || read_refused) begin
      s_axi_rresp <= answer_good ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge clk) begin
    if (read_answer || read_refused) begin
      s_axi_rdata <= answer_good ? answer_rdata : 32'd0;
    end
  end

endmodule
