// Control and status registers with event counters, served from the core clock.
module cmb_csr #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_link,
  output logic        core_ready,

  // REQUEST AND ANSWER
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [9:0]  request_word,
  input  logic [3:0]  request_wdata,
  input  logic        request_strobe,
  output logic        answer_valid,
  output logic [31:0] answer_rdata,

  // EVENTS
  input  logic [1:0]  replay_count,
  input  logic        token_done,
  input  logic        fill_drop,
  input  logic        desc_drop,

  // STATUS
  input  logic [1:0]  fill_ready,
  input  logic [3:0]  queue_count,
  input  logic        credit_holdoff,
  input  logic        busy,

  // IDENTIFICATION
  input  logic [7:0]  revision
);


  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_CLEAR = 10'd3;
  localparam logic [9:0] WORD_REPLAYS = 10'd4;
  localparam logic [9:0] WORD_TOKENS = 10'd5;
  localparam logic [9:0] WORD_FILL_DROPS = 10'd6;
  localparam logic [9:0] WORD_DESC_DROPS = 10'd7;

  // CORE READY
  always_ff @(posedge clk) begin
    if (rst || rst_link) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // EVENT REGISTERS
  logic [1:0] replay_count_q;
  logic       token_done_q;
  logic       fill_drop_q;
  logic       desc_drop_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_count_q <= 2'd0;
      token_done_q <= 1'b0;
      fill_drop_q <= 1'b0;
      desc_drop_q <= 1'b0;
    end else begin
      replay_count_q <= replay_count;
      token_done_q <= token_done;
      fill_drop_q <= fill_drop;
      desc_drop_q <= desc_drop;
    end
  end

  // WRITE DECODE
  logic       write_byte0;
  logic       ctrl_write;
  logic [3:0] clear;

  assign write_byte0 = request_valid && request_write && request_strobe;
  assign ctrl_write = write_byte0 && (request_word == WORD_CTRL);
  assign clear = (write_byte0 && (request_word == WORD_CLEAR)) ? request_wdata[3:0] : 4'd0;

  // CONTROL
  logic count_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_enable <= 1'b1;
    end else if (ctrl_write) begin
      count_enable <= request_wdata[0];
    end
  end

  // COUNTERS
  logic [31:0] replays;
  logic [31:0] tokens;
  logic [31:0] fill_drops;
  logic [31:0] desc_drops;

  always_ff @(posedge clk) begin
    if (rst || clear[0]) begin
      replays <= 32'd0;
    end else if (count_enable) begin
      replays <= replays + 32'(replay_count_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear[1]) begin
      tokens <= 32'd0;
    end else if (count_enable && token_done_q) begin
      tokens <= tokens + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear[2]) begin
      fill_drops <= 32'd0;
    end else if (count_enable && fill_drop_q) begin
      fill_drops <= fill_drops + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear[3]) begin
      desc_drops <= 32'd0;
    end else if (count_enable && desc_drop_q) begin
      desc_drops <= desc_drops + 32'd1;
    end
  end

  // DROP FLAGS
  logic fill_dropped;
  logic desc_dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_dropped <= 1'b0;
    end else if (fill_drop_q) begin
      fill_dropped <= 1'b1;
    end else if (clear[2]) begin
      fill_dropped <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_dropped <= 1'b0;
    end else if (desc_drop_q) begin
      desc_dropped <= 1'b1;
    end else if (clear[3]) begin
      desc_dropped <= 1'b0;
    end
  end

  // STATUS
  logic [1:0]  fill_ready_q;
  logic [3:0]  queue_count_q;
  logic        credit_holdoff_q;
  logic        busy_q;
  logic [31:0] status;

  always_ff @(posedge clk) begin
    fill_ready_q <= fill_ready;
    queue_count_q <= queue_count;
    credit_holdoff_q <= credit_holdoff;
    busy_q <= busy;
  end

  assign status = {20'd0, desc_dropped, fill_dropped, busy_q, credit_holdoff_q, queue_count_q, 2'd0, fill_ready_q};

  // READ

  always_comb begin
    case (request_word)
      WORD_ID: answer_rdata = {16'h434D, revision, 8'(LANES)};
      WORD_CTRL: answer_rdata = {31'd0, count_enable};
      WORD_STATUS: answer_rdata = status;
      WORD_REPLAYS: answer_rdata = replays;
      WORD_TOKENS: answer_rdata = tokens;
      WORD_FILL_DROPS: answer_rdata = fill_drops;
      WORD_DESC_DROPS: answer_rdata = desc_drops;
      default: answer_rdata = 32'd0;
    endcase
  end

  assign answer_valid = request_valid;

endmodule
