// Proof harness that drives the scheduler the way the queue and realignment can.
module cmb_scheduler_formal (
  input logic        clk,
  input logic        rst,
  input logic        head_valid,
  input logic        head_tile,
  input logic        head_last,
  input logic [27:0] head_row,
  input logic [3:0]  head_active,
  input logic [1:0]  tile_full,
  input logic        word_release
);

  logic        head_pop;
  logic        entry_freed;
  logic [1:0]  tile_release;
  logic [7:0]  rd_ce;
  logic [63:0] rd_addr;
  logic        rd_tile;
  logic [3:0]  slot_issue;
  logic [3:0]  slot_phantom;
  logic [11:0] slot_bank;
  logic [1:0]  refused_count;
  logic        busy;

  cmb_scheduler u_scheduler (
    .clk           (clk),
    .rst           (rst),
    .head_valid    (head_valid),
    .head_tile     (head_tile),
    .head_last     (head_last),
    .head_row      (head_row),
    .head_active   (head_active),
    .head_pop      (head_pop),
    .entry_freed   (entry_freed),
    .tile_full     (tile_full),
    .tile_release  (tile_release),
    .word_release  (word_release),
    .rd_ce         (rd_ce),
    .rd_addr       (rd_addr),
    .rd_tile       (rd_tile),
    .slot_issue    (slot_issue),
    .slot_phantom  (slot_phantom),
    .slot_bank     (slot_bank),
    .refused_count (refused_count),
    .busy          (busy)
  );

  // RESET FIRST
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  m_reset: assume property (@(posedge clk) started || rst);

  // QUEUE HEAD
  // A head entry stays put until the scheduler pops it, because a source that
  // honours its credits never overruns the queue.
  m_head_hold: assume property (@(posedge clk) disable iff (rst)
    !($past(head_valid) && !$past(head_pop) && !(head_valid && head_tile == $past(head_tile) && head_last == $past(head_last)
      && head_row == $past(head_row) && head_active == $past(head_active))));

  // REALIGNMENT
  // A word is released only when every slot has one issued and not yet released.
  logic [3:0] issued [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        issued[s] <= 4'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        issued[s] <= issued[s] + {3'd0, slot_issue[s]} - {3'd0, word_release};
      end
    end
  end

  logic [3:0] has_word;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      has_word[s] = issued[s] != 4'd0;
    end
  end

  m_release: assume property (@(posedge clk) !word_release || (!rst && has_word == 4'hf));

endmodule
