// Crossbar from the eight bank read registers to the four row slots.
module cmb_read_xbar (
  input  logic         clk_read,
  input  logic         rst,
  input  logic [3:0]   slot_issue,
  input  logic [3:0]   slot_phantom,
  input  logic [11:0]  slot_bank,
  input  logic [511:0] bank_data,
  output logic [3:0]   out_valid,
  output logic [255:0] out_data
);

  // ROUTE PIPELINE
  logic [3:0]  sram_valid;
  logic [3:0]  sram_phantom;
  logic [11:0] sram_bank;
  logic [3:0]  data_valid;
  logic [3:0]  data_phantom;
  logic [11:0] data_bank;

  always_ff @(posedge clk_read) begin
    if (rst) begin
      sram_valid <= 4'd0;
      data_valid <= 4'd0;
      out_valid <= 4'd0;
    end else begin
      sram_valid <= slot_issue;
      data_valid <= sram_valid;
      out_valid <= data_valid;
    end
  end

  always_ff @(posedge clk_read) begin
    sram_phantom <= slot_phantom;
    sram_bank <= slot_bank;
    data_phantom <= sram_phantom;
    data_bank <= sram_bank;
  end

  // SLOT REGISTERS
  always_ff @(posedge clk_read) begin
    for (int s = 0; s < 4; s++) begin
      if (data_valid[s]) begin
        if (data_phantom[s]) begin
          out_data[64*s +: 64] <= 64'd0;
        end else begin
          out_data[64*s +: 64] <= bank_data[64*data_bank[3*s +: 3] +: 64];
        end
      end
    end
  end

endmodule
