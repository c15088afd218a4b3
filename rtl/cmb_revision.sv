// Metal revision field, a tie-high and a tie-low cell for each bit.
module cmb_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  // A metal change moves a bit's net to the other cell of its pair, so both cells stay in the netlist.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L(low)
    );

    if (REVISION[bit_index]) begin : g_one
      assign revision[bit_index] = high;
    end else begin : g_zero
      assign revision[bit_index] = low;
    end
  end

endmodule
