// Lead bound of the scheduler that the mutant miter relies on, proven on the proof harness.
module cmb_scheduler_lead (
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

  cmb_scheduler_formal u_harness (
    .clk         (clk),
    .rst         (rst),
    .head_valid  (head_valid),
    .head_tile   (head_tile),
    .head_last   (head_last),
    .head_row    (head_row),
    .head_active (head_active),
    .tile_full   (tile_full),
    .word_release(word_release)
  );

  // SLOT 3 AGAINST SLOT 1
  // Whenever slot 3 could request, flipping bit 0 of the slot 1 pointer leaves its lead comparison unchanged.
  logic [5:0] lead_ptr;
  logic       lead_true;
  logic       lead_flipped;
  logic       slot3_open;

  always_comb begin
    lead_ptr = {1'b0, u_harness.u_scheduler.ptr[3]};
    lead_true = lead_ptr > {1'b0, u_harness.u_scheduler.ptr[1]} + 6'd3;
    lead_flipped = lead_ptr > {1'b0, u_harness.u_scheduler.ptr[1] ^ 5'd1} + 6'd3;
    slot3_open = u_harness.u_scheduler.go && u_harness.u_scheduler.cur_active[1] && u_harness.u_scheduler.cur_active[3]
      && !u_harness.u_scheduler.finished[3] && u_harness.u_scheduler.room[3];
    if (u_harness.started) begin
      a_lead_31: assert (!slot3_open || lead_true == lead_flipped);
    end
  end

endmodule
