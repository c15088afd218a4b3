// Replay scheduler that issues the head token's four row reads, oldest first.
module cmb_scheduler (
  input  logic        clk,
  input  logic        rst,
  input  logic        head_valid,
  input  logic        head_tile,
  input  logic        head_last,
  input  logic [27:0] head_row,
  input  logic [3:0]  head_active,
  output logic        head_pop,
  output logic        entry_freed,
  input  logic [1:0]  tile_full,
  output logic [1:0]  tile_release,
  input  logic        word_release,
  output logic [7:0]  rd_ce,
  output logic [63:0] rd_addr,
  output logic        rd_tile,
  output logic [3:0]  slot_issue,
  output logic [3:0]  slot_phantom,
  output logic [11:0] slot_bank,
  output logic [1:0]  refused_count,
  output logic        busy
);

  // CURRENT TOKEN
  logic        cur_valid;
  logic        cur_tile;
  logic        cur_last;
  logic [27:0] cur_row;
  logic [3:0]  cur_active;
  logic [4:0]  ptr [4];
  logic [3:0]  occ [4];

  // REQUESTS
  logic       go;
  logic [3:0] finished;
  logic [3:0] room;
  logic [3:0] lead;
  logic [3:0] req;
  logic [3:0] phantom;
  logic [2:0] bank [4];

  always_comb begin
    go = cur_valid && tile_full[cur_tile] && !tile_release[cur_tile];
    for (int s = 0; s < 4; s++) begin
      finished[s] = ptr[s][4];
      room[s] = !occ[s][3];
      bank[s] = ptr[s][2:0] + cur_row[7*s +: 3];
      lead[s] = 1'b1;
      for (int t = 0; t < 4; t++) begin
        if (t != s && cur_active[t] && ({1'b0, ptr[s]} > {1'b0, ptr[t]} + 6'd3)) begin
          lead[s] = 1'b0;
        end
      end
      req[s] = go && cur_active[s] && !finished[s] && room[s] && lead[s];
      phantom[s] = go && !cur_active[s] && !finished[s] && room[s];
    end
  end

  // OLDEST-FIRST GRANT
  logic [3:0] grant;
  logic [3:0] issue;
  logic [3:0] refused;
  logic [3:0] last_word;
  logic       done;
  logic       load;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      grant[s] = req[s];
      for (int t = 0; t < 4; t++) begin
        if (t != s && req[t] && bank[t] == bank[s] && (ptr[t] < ptr[s] || (ptr[t] == ptr[s] && t < s))) begin
          grant[s] = 1'b0;
        end
      end
      issue[s] = grant[s] || phantom[s];
      refused[s] = req[s] && !grant[s];
      last_word[s] = finished[s] || (ptr[s][3:0] == 4'd15 && issue[s]);
    end
    done = cur_valid && (&last_word);
    load = head_valid && !head_pop && (!cur_valid || done);
  end

  // BANK DECODE
  logic [3:0] bank_grant [8];
  logic [7:0] ce_next;
  logic [63:0] addr_next;
  logic [7:0] bank_multi;

  always_comb begin
    addr_next = 64'd0;
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 4; s++) begin
        bank_grant[b][s] = grant[s] && bank[s] == b[2:0];
        if (bank_grant[b][s]) begin
          addr_next[8*b +: 8] = addr_next[8*b +: 8] | {cur_row[7*s +: 7], ptr[s][3]};
        end
      end
      ce_next[b] = |bank_grant[b];
      bank_multi[b] = (bank_grant[b] & (bank_grant[b] - 4'd1)) != 4'd0;
    end
  end

  // TOKEN STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        ptr[s] <= 5'd0;
      end
    end else begin
      if (load) begin
        cur_valid <= 1'b1;
      end else if (done) begin
        cur_valid <= 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        if (done || !cur_valid) begin
          ptr[s] <= 5'd0;
        end else begin
          ptr[s] <= ptr[s] + {4'd0, issue[s]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cur_tile <= head_tile;
      cur_last <= head_last;
      cur_row <= head_row;
      cur_active <= head_active;
    end
  end

  // WORDS IN FLIGHT
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        occ[s] <= 4'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        occ[s] <= occ[s] + {3'd0, issue[s]} - {3'd0, word_release};
      end
    end
  end

  // DECISION REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ce <= 8'd0;
      slot_issue <= 4'd0;
      slot_phantom <= 4'd0;
      refused_count <= 2'd0;
      tile_release <= 2'd0;
      entry_freed <= 1'b0;
      head_pop <= 1'b0;
    end else begin
      rd_ce <= ce_next;
      slot_issue <= issue;
      slot_phantom <= phantom;
      refused_count <= {1'b0, refused[0]} + {1'b0, refused[1]} + {1'b0, refused[2]} + {1'b0, refused[3]};
      tile_release[0] <= done && cur_last && !cur_tile;
      tile_release[1] <= done && cur_last && cur_tile;
      entry_freed <= done;
      head_pop <= load;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= addr_next;
    rd_tile <= cur_tile;
    for (int s = 0; s < 4; s++) begin
      slot_bank[3*s +: 3] <= bank[s];
    end
  end

  // STATUS
  always_comb begin
    busy = cur_valid && tile_full[cur_tile];
    for (int s = 0; s < 4; s++) begin
      if (occ[s] != 4'd0) begin
        busy = 1'b1;
      end
    end
  end

  // ARBITER PROPERTIES
  a_one_read: assert property (@(posedge clk) disable iff (rst) bank_multi == 8'd0);
  a_grant_req: assert property (@(posedge clk) disable iff (rst) (grant & ~req) == 4'd0);
  a_bound: assert property (@(posedge clk) disable iff (rst) (refused & $past(refused) & $past(refused, 2) & $past(refused, 3)) == 4'd0);

endmodule
