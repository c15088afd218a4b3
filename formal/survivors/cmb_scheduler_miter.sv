// Miter that runs the scheduler against its mutant under the proof harness assumptions.
module cmb_scheduler_miter (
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

  // ORIGINAL UNDER THE HARNESS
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

  // MUTANT
  logic        mutant_head_pop;
  logic        mutant_entry_freed;
  logic [1:0]  mutant_tile_release;
  logic [7:0]  mutant_rd_ce;
  logic [63:0] mutant_rd_addr;
  logic        mutant_rd_tile;
  logic [3:0]  mutant_slot_issue;
  logic [3:0]  mutant_slot_phantom;
  logic [11:0] mutant_slot_bank;
  logic [1:0]  mutant_refused_count;
  logic        mutant_busy;

  cmb_scheduler_mutant u_mutant (
    .clk           (clk),
    .rst           (rst),
    .head_valid    (head_valid),
    .head_tile     (head_tile),
    .head_last     (head_last),
    .head_row      (head_row),
    .head_active   (head_active),
    .head_pop      (mutant_head_pop),
    .entry_freed   (mutant_entry_freed),
    .tile_full     (tile_full),
    .tile_release  (mutant_tile_release),
    .word_release  (word_release),
    .rd_ce         (mutant_rd_ce),
    .rd_addr       (mutant_rd_addr),
    .rd_tile       (mutant_rd_tile),
    .slot_issue    (mutant_slot_issue),
    .slot_phantom  (mutant_slot_phantom),
    .slot_bank     (mutant_slot_bank),
    .refused_count (mutant_refused_count),
    .busy          (mutant_busy)
  );

  // SAME POWER-UP STATE
  // Both copies hold the same registers, so they start from one arbitrary state, which includes the flops that have no reset.
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    settled <= u_harness.started;
  end

  always_comb begin
    if (!u_harness.started) begin
      assume (u_mutant.cur_valid == u_harness.u_scheduler.cur_valid);
      assume (u_mutant.cur_tile == u_harness.u_scheduler.cur_tile);
      assume (u_mutant.cur_last == u_harness.u_scheduler.cur_last);
      assume (u_mutant.cur_row == u_harness.u_scheduler.cur_row);
      assume (u_mutant.cur_active == u_harness.u_scheduler.cur_active);
      assume (u_mutant.rd_ce == u_harness.u_scheduler.rd_ce);
      assume (u_mutant.rd_addr == u_harness.u_scheduler.rd_addr);
      assume (u_mutant.rd_tile == u_harness.u_scheduler.rd_tile);
      assume (u_mutant.slot_issue == u_harness.u_scheduler.slot_issue);
      assume (u_mutant.slot_phantom == u_harness.u_scheduler.slot_phantom);
      assume (u_mutant.slot_bank == u_harness.u_scheduler.slot_bank);
      assume (u_mutant.refused_count == u_harness.u_scheduler.refused_count);
      assume (u_mutant.tile_release == u_harness.u_scheduler.tile_release);
      assume (u_mutant.entry_freed == u_harness.u_scheduler.entry_freed);
      assume (u_mutant.head_pop == u_harness.u_scheduler.head_pop);
      for (int s = 0; s < 4; s++) begin
        assume (u_mutant.ptr[s] == u_harness.u_scheduler.ptr[s]);
        assume (u_mutant.occ[s] == u_harness.u_scheduler.occ[s]);
      end
    end
  end

  // LEAD BOUND
  // Proven on the same harness by cmb_scheduler_lead, so it is assumed here.
  logic [5:0] lead_ptr;
  logic       slot3_open;

  always_comb begin
    lead_ptr = {1'b0, u_harness.u_scheduler.ptr[3]};
    slot3_open = u_harness.u_scheduler.go && u_harness.u_scheduler.cur_active[1] && u_harness.u_scheduler.cur_active[3]
      && !u_harness.u_scheduler.finished[3] && u_harness.u_scheduler.room[3];
    if (u_harness.started) begin
      m_lead_31: assume (!slot3_open || (lead_ptr > {1'b0, u_harness.u_scheduler.ptr[1]} + 6'd3)
        == (lead_ptr > {1'b0, u_harness.u_scheduler.ptr[1] ^ 5'd1} + 6'd3));
    end
  end

  // STATE MATCHES
  // Register equality is asserted too, so the proof closes by induction.
  always_comb begin
    if (u_harness.started) begin
      a_cur_valid: assert (u_mutant.cur_valid == u_harness.u_scheduler.cur_valid);
      a_cur_tile: assert (u_mutant.cur_tile == u_harness.u_scheduler.cur_tile);
      a_cur_last: assert (u_mutant.cur_last == u_harness.u_scheduler.cur_last);
      a_cur_row: assert (u_mutant.cur_row == u_harness.u_scheduler.cur_row);
      a_cur_active: assert (u_mutant.cur_active == u_harness.u_scheduler.cur_active);
      for (int s = 0; s < 4; s++) begin
        assert (u_mutant.ptr[s] == u_harness.u_scheduler.ptr[s]);
        assert (u_mutant.occ[s] == u_harness.u_scheduler.occ[s]);
      end
    end
  end

  // OUTPUTS MATCH
  // The read address has no reset and samples the grant decoded from the power-up state during the first reset cycle, so it is
  // excused in the cycle after it, when the read enables are low.
  always_comb begin
    if (u_harness.started && !settled) begin
      a_rd_idle: assert (u_harness.rd_ce == 8'd0 && mutant_rd_ce == 8'd0);
    end
  end

  always_comb begin
    a_head_pop: assert (mutant_head_pop == u_harness.head_pop);
    a_entry_freed: assert (mutant_entry_freed == u_harness.entry_freed);
    a_tile_release: assert (mutant_tile_release == u_harness.tile_release);
    a_rd_ce: assert (mutant_rd_ce == u_harness.rd_ce);
    if (settled || !u_harness.started) begin
      a_rd_addr: assert (mutant_rd_addr == u_harness.rd_addr);
    end
    a_rd_tile: assert (mutant_rd_tile == u_harness.rd_tile);
    a_slot_issue: assert (mutant_slot_issue == u_harness.slot_issue);
    a_slot_phantom: assert (mutant_slot_phantom == u_harness.slot_phantom);
    a_slot_bank: assert (mutant_slot_bank == u_harness.slot_bank);
    a_refused_count: assert (mutant_refused_count == u_harness.refused_count);
    a_busy: assert (mutant_busy == u_harness.busy);
  end

endmodule
