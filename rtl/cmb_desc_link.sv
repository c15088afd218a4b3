// Descriptor link from west to east with credit return toward the west.
module cmb_desc_link (
  input  logic         clk,
  input  logic         rst,
  input  logic         desc_in_valid,
  input  logic         desc_in_tile,
  input  logic         desc_in_last,
  input  logic [27:0]  desc_in_row,
  input  logic [127:0] desc_in_weight,
  output logic         desc_credit_out,
  output logic         desc_out_valid,
  output logic         desc_out_tile,
  output logic         desc_out_last,
  output logic [27:0]  desc_out_row,
  output logic [127:0] desc_out_weight,
  input  logic         desc_credit_in,
  output logic         west_valid,
  output logic         west_tile,
  output logic         west_last,
  output logic [27:0]  west_row,
  output logic [127:0] west_weight,
  input  logic         entry_freed,
  output logic         holdoff
);

  localparam int HOLDOFF = 128;

  // WEST INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= desc_in_valid;
    end
  end

  // The west registers load in every cycle and only west_valid marks a descriptor, so
  // desc_in_valid drives one register rather than a load enable on each of the 158 bits.
  always_ff @(posedge clk) begin
    west_tile <= desc_in_tile;
    west_last <= desc_in_last;
    west_row <= desc_in_row;
    west_weight <= desc_in_weight;
  end

  // EAST OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_out_valid <= 1'b0;
    end else begin
      desc_out_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (west_valid) begin
      desc_out_tile <= west_tile;
      desc_out_last <= west_last;
      desc_out_row <= west_row;
      desc_out_weight <= west_weight;
    end
  end

  // HOLD-OFF AFTER RESET
  logic [7:0] holdoff_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff_count <= 8'd0;
    end else if (holdoff) begin
      holdoff_count <= holdoff_count + 8'd1;
    end
  end

  assign holdoff = holdoff_count != 8'(HOLDOFF);

  // CREDITS
  logic       credit_in_reg;
  logic [3:0] own_count;
  logic [3:0] nbr_count;
  logic       send;
  logic [3:0] own_sum;
  logic [3:0] nbr_sum;

  always_comb begin
    send = own_count != 4'd0 && nbr_count != 4'd0 && !holdoff;
    own_sum = own_count + {3'd0, entry_freed};
    nbr_sum = nbr_count + {3'd0, credit_in_reg};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in_reg <= 1'b0;
      own_count <= 4'd8;
      nbr_count <= 4'd0;
      desc_credit_out <= 1'b0;
    end else begin
      credit_in_reg <= desc_credit_in;
      if (own_sum > 4'd8) begin
        own_count <= 4'd8 - {3'd0, send};
      end else begin
        own_count <= own_sum - {3'd0, send};
      end
      if (nbr_sum > 4'd8) begin
        nbr_count <= 4'd8 - {3'd0, send};
      end else begin
        nbr_count <= nbr_sum - {3'd0, send};
      end
      desc_credit_out <= send;
    end
  end

endmodule
