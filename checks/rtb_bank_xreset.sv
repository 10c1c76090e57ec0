// Four-state reset check of the bank: no control output is unknown after reset.
module rtb_bank_xreset;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int X_CYCLES = 4;
  localparam int RESET_CYCLES = 2;      // minimum pulse of the specification
  localparam int CHECK_CYCLES = 120;

  logic         tx_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en;
  logic         scan_mode;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         wr_valid;
  logic [7:0]   wr_row;
  logic [511:0] wr_data;
  logic [1:0]   wr_inj;
  logic         wr_ready;
  logic         rd_valid;
  logic [7:0]   rd_row;
  logic         rs_avail;
  logic         rs_pull;
  logic         rs_valid;
  logic [511:0] rs_data;
  logic         rs_corr;
  logic         rs_err;

  int errors = 0;
  int checked = 0;

  rtb_bank dut (.*);

  always begin
    #455 tx_clk = 1'b1;
    #454 tx_clk = 1'b0;
  end

  // CONTROL OUTPUTS
  // The bank's responses are merged by OR in the top, so rs_data must be known as well.
  task automatic expect_known(input string name, input logic unknown, input int cycle);
    checked++;
    if (unknown) begin
      errors++;
      if (errors <= 20) begin
        $error("XRESET FAIL rtb_bank: %s unknown in cycle %0d after reset", name, cycle);
      end
    end
  endtask

  initial begin
    // UNKNOWN START
    repeat (X_CYCLES) @(negedge tx_clk);

    // RESET WITH QUIET INPUTS
    scan_en = 1'b0;
    scan_mode = 1'b0;
    wr_valid = 1'b0;
    rd_valid = 1'b0;
    rs_pull = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge tx_clk);
    rst_n = 1'b1;

    // AFTER RESET
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge tx_clk);
      expect_known("wr_ready", $isunknown(wr_ready), cycle);
      expect_known("rs_avail", $isunknown(rs_avail), cycle);
      expect_known("rs_valid", $isunknown(rs_valid), cycle);
      expect_known("rs_corr", $isunknown(rs_corr), cycle);
      expect_known("rs_err", $isunknown(rs_err), cycle);
      expect_known("rs_data", $isunknown(rs_data), cycle);
      expect_known("scan_out", $isunknown(scan_out), cycle);
    end

    $display("XRESET rtb_bank: %0d cycles, %0d values checked, %0d unknown; wr_ready %b rs_avail %b rs_valid %b",
             CHECK_CYCLES, checked, errors, wr_ready, rs_avail, rs_valid);
    if (errors == 0) begin
      $display("XRESET PASS rtb_bank");
    end else begin
      $error("XRESET FAIL rtb_bank: %0d unknown values", errors);
    end
    $finish;
  end

endmodule
