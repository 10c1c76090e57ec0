// Check bits of one (72,64) SEC-DED lane.
module rtb_ecc_enc #(
  parameter logic [7:0][63:0] CHECK_MASK
) (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  for (genvar k = 0; k < 8; k++) begin : g_check
    assign check[k] = ^(data & CHECK_MASK[k]);
  end

endmodule
