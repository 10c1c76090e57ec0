// Scan shift check of the tracker partition's stitched netlist.
module rtb_tracker_scan_tb;

  logic clock = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  // SHIFT CLOCK, 200 MHz
  // Both clocks shift at the same rate; chain 1 is the rx_clk chain.
  always #2500 clock = ~clock;

  // Functional inputs are left open; in shift mode every scan flop takes its scan input.
  rtb_tracker dut (
    .tx_clk(clock),
    .rst_n(1'b1),
    .rx_clk(clock),
    .rx_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_flush_check #(.CHAINS(2), .LEVEL("rtb_tracker")) check (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
