// Reset synchronizer with a fault: the pin never clears the stages, so the logic behind it is never reset.
module rtb_rst_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic unused_pin;

  assign unused_pin = rst_n_pin;

  always_ff @(posedge clk) begin
    stage1 <= 1'b1;
    stage2 <= stage1;
  end

  assign rst_n = scan_mode ? 1'b1 : stage2;

endmodule
