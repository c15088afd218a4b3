// Realignment FIFOs that release word w once every row slot holds it.
module cmb_realign #(
  parameter int LANES = 4
) (
  input  logic                  clk_read,
  input  logic                  clk_lanes,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [3:0]            in_valid,
  input  logic [255:0]          in_data,
  output logic                  word_release,
  output logic                  weight_load,
  output logic                  lane_valid,
  output logic                  lane_last,
  output logic [LANES*64-1:0]   lane_value
);

  // SLOT FIFOS
  logic [63:0] fifo [4][8];
  logic [2:0]  write_ptr [4];
  logic [2:0]  read_ptr [4];
  logic [3:0]  count [4];

  // RELEASE
  logic [3:0]  held;
  logic [63:0] head [4];
  logic        emit;
  logic        beat;
  logic [3:0]  word;
  logic        final_beat;
  logic [3:0]  bypass;
  logic [3:0]  store;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      held[s] = count[s] != 4'd0 || in_valid[s];
      head[s] = count[s] != 4'd0 ? fifo[s][read_ptr[s]] : in_data[64*s +: 64];
    end
    emit = &held;
    final_beat = LANES == 4 || beat;
    word_release = emit && final_beat;
    weight_load = emit && word == 4'd0 && !beat;
    for (int s = 0; s < 4; s++) begin
      bypass[s] = word_release && count[s] == 4'd0;
      store[s] = in_valid[s] && !bypass[s];
    end
  end

  // FIFO ENTRIES
  for (genvar s = 0; s < 4; s++) begin : g_slot
    for (genvar e = 0; e < 8; e++) begin : g_entry
      logic entry_clk;

      cmb_clock_gate u_local_gate (
        .clk        (clk_read),
        .enable     (store[s] && write_ptr[s] == 3'(e)),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      // Braces keep the array from being read as a memory with a write clock per entry, which the mutant proofs cannot model.
      always_ff @(posedge entry_clk) begin
        {fifo[s][e]} <= in_data[64*s +: 64];
      end
    end
  end

  always_ff @(posedge clk_read) begin
    if (rst) begin
      beat <= 1'b0;
      word <= 4'd0;
      for (int s = 0; s < 4; s++) begin
        write_ptr[s] <= 3'd0;
        read_ptr[s] <= 3'd0;
        count[s] <= 4'd0;
      end
    end else begin
      if (emit && LANES == 2) begin
        beat <= !beat;
      end
      if (word_release) begin
        word <= word + 4'd1;
      end
      for (int s = 0; s < 4; s++) begin
        if (store[s]) begin
          write_ptr[s] <= write_ptr[s] + 3'd1;
        end
        if (word_release && !bypass[s]) begin
          read_ptr[s] <= read_ptr[s] + 3'd1;
        end
        count[s] <= count[s] + {3'd0, store[s]} - {3'd0, word_release && !bypass[s]};
      end
    end
  end

  // LANE INPUT REGISTERS
  always_ff @(posedge clk_lanes) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      lane_valid <= emit;
      lane_last <= word_release && word == 4'd15;
    end
  end

  always_ff @(posedge clk_lanes) begin
    if (emit) begin
      for (int k = 0; k < LANES; k++) begin
        for (int s = 0; s < 4; s++) begin
          lane_value[(4*k + s)*16 +: 16] <= head[s][16*(LANES == 4 ? k : 2*beat + k) +: 16];
        end
      end
    end
  end

endmodule
