// Fill port with tile ownership and routing of fill words to the bank pairs.
module cmb_fill_port (
  input  logic         clk,
  input  logic         fill_clk,
  input  logic         rst,

  // SOUTH PINS
  input  logic         fill_valid,
  input  logic         fill_tile,
  input  logic         fill_odd,
  input  logic         fill_last,
  input  logic [31:0]  fill_addr,
  input  logic [255:0] fill_data,
  output logic [1:0]   fill_ready,

  // TILE OWNERSHIP
  input  logic [1:0]   tile_release,
  output logic [1:0]   tile_full,
  output logic         fill_drop,
  output logic         fill_gate_enable,

  // BANK PAIR WRITES
  output logic [7:0]   bank_write,
  output logic [7:0]   bank_write_tile,
  output logic [63:0]  bank_write_addr,
  output logic [511:0] bank_write_data
);

  // INPUT REGISTERS
  logic         in_valid;
  logic         in_tile;
  logic         in_odd;
  logic         in_last;
  logic [31:0]  in_addr;
  logic [255:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fill_valid;
    end
  end

  // The beat registers load in every cycle and only in_valid marks a beat. fill_valid then
  // drives two registers, not a load enable on each of the 292 bits, and the hold delay that
  // the inputs need stays off the path from fill_valid.
  always_ff @(posedge clk) begin
    in_tile <= fill_tile;
    in_odd <= fill_odd;
    in_last <= fill_last;
    in_addr <= fill_addr;
    in_data <= fill_data;
  end

  // The gate stays open one cycle after a beat so that the write enables fall again.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_gate_enable <= 1'b1;
    end else begin
      fill_gate_enable <= fill_valid || in_valid;
    end
  end

  // OWNERSHIP
  logic       accept;
  logic [1:0] tile_fill;
  logic [1:0] full_next;

  assign accept = in_valid && !tile_full[in_tile];
  assign tile_fill[0] = accept && in_last && !in_tile;
  assign tile_fill[1] = accept && in_last && in_tile;
  assign full_next = (tile_full & ~tile_release) | tile_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_full <= 2'b00;
      fill_ready <= 2'b00;
      fill_drop <= 1'b0;
    end else begin
      tile_full <= full_next;
      fill_ready <= ~full_next;
      fill_drop <= in_valid && tile_full[in_tile];
    end
  end

  // BANK PAIR REGISTERS
  // Word j goes to bank pairs 2j and 2j+1, and fill_odd picks which of the two writes it.
  logic [3:0]   word_tile;
  logic [31:0]  word_addr;
  logic [255:0] word_data;

  always_ff @(posedge fill_clk) begin
    if (rst) begin
      bank_write <= 8'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_write[b] <= accept && (in_odd == b[0]);
      end
    end
  end

  always_ff @(posedge fill_clk) begin
    for (int j = 0; j < 4; j++) begin
      word_tile[j] <= in_tile;
    end
    word_addr <= in_addr;
    word_data <= in_data;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write_tile[b] = word_tile[b / 2];
      bank_write_addr[8*b +: 8] = word_addr[8*(b/2) +: 8];
      bank_write_data[64*b +: 64] = word_data[64*(b/2) +: 64];
    end
  end

endmodule
