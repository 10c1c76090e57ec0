// Single-bit correction and double-error detection of one (72,64) lane from its syndrome.
module rtb_ecc_dec #(
  parameter logic [7:0][63:0] CHECK_MASK
) (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        corr,
  output logic        err
);

  logic [63:0] data_hit;
  logic [7:0]  check_hit;

  // COLUMN MATCH
  for (genvar j = 0; j < 64; j++) begin : g_data
    logic [7:0] column;

    for (genvar k = 0; k < 8; k++) begin : g_row
      assign column[k] = CHECK_MASK[k][j];
    end

    assign data_hit[j] = (syndrome == column);
  end

  for (genvar k = 0; k < 8; k++) begin : g_check
    assign check_hit[k] = (syndrome == 8'(1 << k));
  end

  // CORRECTION
  assign corrected = data ^ data_hit;

  // FLAGS
  // Every column has odd weight, so a nonzero syndrome that matches no column is two or more errors.
  assign corr = (|data_hit) | (|check_hit);
  assign err = (|syndrome) & ~corr;

endmodule
