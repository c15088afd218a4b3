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

  // WORD COUNTS
  // Every slot carries the same count offset, so room and the finished test cut the pointers at one level, as the lead test does.
  for (genvar s = 0; s < 4; s++) begin : g_slot
    always_comb begin
      if (u_harness.started) begin
        a_issued: assert (u_harness.issued[s] == u_harness.u_scheduler.occ[s] - {3'd0, u_harness.slot_issue[s]});
        a_occ: assert (u_harness.u_scheduler.occ[s] <= 4'd8 && u_harness.u_scheduler.occ[s] >= {3'd0, u_harness.slot_issue[s]});
        a_offset: assert (u_harness.u_scheduler.occ[s] - u_harness.u_scheduler.ptr[s][3:0]
          == u_harness.u_scheduler.occ[0] - u_harness.u_scheduler.ptr[0][3:0]);
        a_idle: assert (u_harness.u_scheduler.cur_valid || u_harness.u_scheduler.ptr[s] == 5'd0);
        a_ptr: assert (!u_harness.u_scheduler.ptr[s][4] || u_harness.u_scheduler.ptr[s][3:0] == 4'd0);
      end
    end
  end

  // POINTER SPREAD
  // The table lists every reachable spread of the active pointers above the slowest one, with the bank offsets taken
  // relative to slot 1, for the tokens where slots 1 and 3 are both active. lead_spread.py enumerates it from the
  // request and grant rules. The proof checks it, so a missing entry fails the run and an extra one can only weaken
  // the bound.
  logic [4:0] ptr_min;
  logic [4:0] spread [4];
  logic [2:0] offset [4];
  logic [7:0] spread_mask;
  logic       spread_ok;

  always_comb begin
    ptr_min = 5'd31;
    for (int s = 0; s < 4; s++) begin
      if (u_harness.u_scheduler.cur_active[s] && u_harness.u_scheduler.ptr[s] < ptr_min) begin
        ptr_min = u_harness.u_scheduler.ptr[s];
      end
    end
    for (int s = 0; s < 4; s++) begin
      spread[s] = u_harness.u_scheduler.cur_active[s] ? u_harness.u_scheduler.ptr[s] - ptr_min : 5'd0;
      offset[s] = u_harness.u_scheduler.cur_active[s] ? u_harness.u_scheduler.cur_row[7*s +: 3] - u_harness.u_scheduler.cur_row[7 +: 3] : 3'd0;
    end

    case ({u_harness.u_scheduler.cur_active, spread[0][2:0], spread[1][2:0], spread[2][2:0], spread[3][2:0], offset[0], offset[2]})
`include "lead_spread.svh"
      default: spread_mask = 8'h00;
    endcase
    spread_ok = spread[0] < 5'd5 && spread[1] < 5'd5 && spread[2] < 5'd5 && spread[3] < 5'd5 && spread_mask[offset[3]];

    if (u_harness.started) begin
      a_spread: assert (!u_harness.u_scheduler.cur_valid || !u_harness.u_scheduler.cur_active[1] || !u_harness.u_scheduler.cur_active[3]
        || spread_ok);
    end
  end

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
