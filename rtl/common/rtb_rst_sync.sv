// Reset synchronizer: asserts at once, releases two edges after the pin.
module rtb_rst_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift and capture must not reset the design.
  assign rst_n = scan_mode ? 1'b1 : stage2;

endmodule
