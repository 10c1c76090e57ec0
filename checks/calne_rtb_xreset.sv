// Four-state reset check of the top: no control output is unknown after both resets.
module calne_rtb_xreset;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int X_CYCLES = 4;
  localparam int RESET_CYCLES = 4;      // minimum pulse of the specification (tx_rst_n)
  localparam int HANDSHAKE_CYCLES = 40; // ack_ready confirms both sides of the crossing, about 25 cycles
  localparam int CHECK_CYCLES = 200;

  logic         tx_clk = 1'b0;
  logic         tx_rst_n = 1'b1;
  logic         rx_clk = 1'b0;
  logic         rx_rst_n = 1'b1;
  logic         scan_en;
  logic         scan_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic         in_valid;
  logic         in_ready;
  logic [511:0] in_data;
  logic         in_last;
  logic         in_cfg;
  logic [7:0]   in_len;
  logic [23:0]  in_seq;
  logic [15:0]  in_dest;
  logic         out_valid;
  logic         out_ready;
  logic [511:0] out_data;
  logic         out_last;
  logic [7:0]   out_slot;
  logic [1:0]   out_gen;
  logic         out_replay;
  logic         out_err;
  logic [7:0]   out_len;
  logic [23:0]  out_seq;
  logic [15:0]  out_dest;
  logic [3:0]   ack_valid;
  logic [31:0]  ack_slot;
  logic [7:0]   ack_gen;
  logic         ack_ready;
  logic         evt_drop_valid;
  logic [7:0]   evt_drop_slot;
  logic         evt_corr_valid;
  logic [7:0]   evt_corr_slot;
  logic         evt_uncorr_valid;
  logic [7:0]   evt_uncorr_slot;
  logic [2:0]   evt_stale_count;
  logic [7:0]   evt_stale_slot;

  int errors = 0;
  int checked = 0;
  int in_ready_cycle = 0;
  int ack_ready_cycle = 0;

  calne_rtb dut (.*);

  always begin
    #455 tx_clk = 1'b1;
    #454 tx_clk = 1'b0;
  end

  always begin
    #500 rx_clk = 1'b1;
    #500 rx_clk = 1'b0;
  end

  task automatic expect_known(input string name, input logic unknown, input int cycle);
    checked++;
    if (unknown) begin
      errors++;
      if (errors <= 20) begin
        $error("XRESET FAIL calne_rtb: %s unknown in cycle %0d after reset", name, cycle);
      end
    end
  endtask

  // RX RESET
  // Both resets start together; each lasts the minimum pulse of its own clock.
  initial begin
    repeat (X_CYCLES) @(negedge tx_clk);
    @(negedge rx_clk);
    ack_valid = '0;
    rx_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge rx_clk);
    rx_rst_n = 1'b1;
  end

  initial begin
    // UNKNOWN START
    repeat (X_CYCLES) @(negedge tx_clk);

    // RESET WITH QUIET INPUTS
    scan_en = 1'b0;
    scan_mode = 1'b0;
    in_valid = 1'b0;
    out_ready = 1'b1;
    tx_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge tx_clk);
    tx_rst_n = 1'b1;
    wait (rx_rst_n);

    // AFTER BOTH RESETS
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge tx_clk);
      expect_known("in_ready", $isunknown(in_ready), cycle);
      expect_known("out_valid", $isunknown(out_valid), cycle);
      expect_known("evt_drop_valid", $isunknown(evt_drop_valid), cycle);
      expect_known("evt_corr_valid", $isunknown(evt_corr_valid), cycle);
      expect_known("evt_uncorr_valid", $isunknown(evt_uncorr_valid), cycle);
      expect_known("evt_stale_count", $isunknown(evt_stale_count), cycle);
      expect_known("scan_out", $isunknown(scan_out), cycle);
      if (cycle >= HANDSHAKE_CYCLES) begin
        expect_known("ack_ready", $isunknown(ack_ready), cycle);
      end

      // DATA WITH ITS VALID
      if (out_valid === 1'b1) begin
        expect_known("out_data", $isunknown({out_data, out_last, out_slot, out_gen, out_replay, out_err,
                                             out_len, out_seq, out_dest}), cycle);
      end
      if (evt_drop_valid === 1'b1) begin
        expect_known("evt_drop_slot", $isunknown(evt_drop_slot), cycle);
      end
      if (evt_corr_valid === 1'b1) begin
        expect_known("evt_corr_slot", $isunknown(evt_corr_slot), cycle);
      end
      if (evt_uncorr_valid === 1'b1) begin
        expect_known("evt_uncorr_slot", $isunknown(evt_uncorr_slot), cycle);
      end
      if (evt_stale_count !== 3'd0) begin
        expect_known("evt_stale_slot", $isunknown(evt_stale_slot), cycle);
      end

      if (in_ready === 1'b1 && in_ready_cycle == 0) begin
        in_ready_cycle = cycle;
      end
      if (ack_ready === 1'b1 && ack_ready_cycle == 0) begin
        ack_ready_cycle = cycle;
      end
    end

    $display("XRESET calne_rtb: %0d cycles, %0d values checked, %0d unknown; in_ready in cycle %0d, ack_ready in cycle %0d",
             CHECK_CYCLES, checked, errors, in_ready_cycle, ack_ready_cycle);
    if (errors == 0) begin
      $display("XRESET PASS calne_rtb");
    end else begin
      $error("XRESET FAIL calne_rtb: %0d unknown values", errors);
    end
    $finish;
  end

endmodule
