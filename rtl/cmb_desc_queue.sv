// Eight-entry descriptor queue in front of the scheduler.
module cmb_desc_queue (
  input  logic         clk,
  input  logic         clk_store,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_tile,
  input  logic         in_last,
  input  logic [27:0]  in_row,
  input  logic [127:0] in_weight,
  output logic         head_valid,
  output logic         head_tile,
  output logic         head_last,
  output logic [27:0]  head_row,
  output logic [3:0]   head_active,
  output logic [127:0] head_weight,
  input  logic         head_pop,
  input  logic         entry_freed,
  output logic         drop,
  output logic [3:0]   occupancy
);

  // ENTRY STORAGE
  logic         entry_tile [8];
  logic         entry_last [8];
  logic [27:0]  entry_row [8];
  logic [3:0]   entry_active [8];
  logic [127:0] entry_weight [8];

  // POINTERS
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;
  logic [3:0] free_ptr;
  logic       full;
  logic       waiting;
  logic       push;

  // INCOMING ENTRY
  logic [3:0]   in_active;
  logic [127:0] in_clean;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      in_active[s] = in_weight[32*s + 23 +: 8] != 8'd0;
      in_clean[32*s +: 32] = in_active[s] ? in_weight[32*s +: 32] : 32'd0;
    end
    occupancy = write_ptr - free_ptr;
    full = occupancy[3];
    waiting = write_ptr != read_ptr;
    push = in_valid && !full;
  end

  always_ff @(posedge clk_store) begin
    if (push) begin
      entry_tile[write_ptr[2:0]] <= in_tile;
      entry_last[write_ptr[2:0]] <= in_last;
      entry_row[write_ptr[2:0]] <= in_row;
      entry_active[write_ptr[2:0]] <= in_active;
      entry_weight[write_ptr[2:0]] <= in_clean;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      free_ptr <= 4'd0;
      drop <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (head_pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      if (entry_freed) begin
        free_ptr <= free_ptr + 4'd1;
      end
      drop <= in_valid && full;
    end
  end

  // HEAD WITH BYPASS
  always_comb begin
    if (waiting) begin
      head_valid = 1'b1;
      head_tile = entry_tile[read_ptr[2:0]];
      head_last = entry_last[read_ptr[2:0]];
      head_row = entry_row[read_ptr[2:0]];
      head_active = entry_active[read_ptr[2:0]];
      head_weight = entry_weight[read_ptr[2:0]];
    end else begin
      head_valid = push;
      head_tile = in_tile;
      head_last = in_last;
      head_row = in_row;
      head_active = in_active;
      head_weight = in_clean;
    end
  end

endmodule
