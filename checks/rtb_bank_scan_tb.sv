// Scan shift check of the bank partition's stitched netlist.
module rtb_bank_scan_tb;

  logic clock = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  // SHIFT CLOCK, 200 MHz
  always #2500 clock = ~clock;

  // Functional inputs are left open; in shift mode every scan flop takes its scan input.
  rtb_bank dut (
    .tx_clk(clock),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_flush_check #(.CHAINS(2), .LEVEL("rtb_bank")) check (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
