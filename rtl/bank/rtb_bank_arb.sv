// Grant of the bank's single SRAM port and the write-ready register.
module rtb_bank_arb (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write_pending, // encoded write in the write register
  input  logic       read_arriving, // read in the input register
  input  logic [2:0] read_count,    // older reads in the request queue
  output logic       grant_write,
  output logic       grant_read,
  output logic       wr_ready
);

  logic read_pending;
  logic ready_q;

  // GRANT
  assign read_pending = read_arriving | (read_count != 3'd0);
  assign grant_write = write_pending;
  assign grant_read = read_pending & ~write_pending;

  // WRITE READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  // The register clears one edge into reset, so the reset itself holds the output low in the first cycle.
  assign wr_ready = ready_q & rst_n;

endmodule
