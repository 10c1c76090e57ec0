// Four-state reset check of the tracker: no control output is unknown after both resets.
module rtb_tracker_xreset;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int X_CYCLES = 4;
  localparam int RESET_CYCLES = 2;      // minimum pulse of the specification
  localparam int HANDSHAKE_CYCLES = 40; // ack_ready confirms both sides of the crossing, about 25 cycles
  localparam int CHECK_CYCLES = 160;

  logic         tx_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         rx_clk = 1'b0;
  logic         rx_rst_n = 1'b1;
  logic         scan_en;
  logic         scan_mode;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic [3:0]   ack_valid;
  logic [31:0]  ack_slot;
  logic [7:0]   ack_gen;
  logic         ack_ready;
  logic         sweep_done;
  logic         al_valid;
  logic [7:0]   al_slot;
  logic [1:0]   al_gen;
  logic         al_take;
  logic         md_valid;
  logic [7:0]   md_slot;
  logic [7:0]   md_len;
  logic [23:0]  md_seq;
  logic [15:0]  md_dest;
  logic         sn_valid;
  logic [7:0]   sn_slot;
  logic [1:0]   sn_gen;
  logic         sn_replay;
  logic         rp_valid;
  logic [7:0]   rp_slot;
  logic [1:0]   rp_gen;
  logic [7:0]   rp_len;
  logic [23:0]  rp_seq;
  logic [15:0]  rp_dest;
  logic         rp_take;
  logic         rpd_valid;
  logic [7:0]   rpd_slot;
  logic [5:0]   cf_timeout;
  logic [7:0]   cf_tick;
  logic [3:0]   cf_retry_limit;
  logic         cf_replay_en;
  logic         ev_drop_valid;
  logic [7:0]   ev_drop_slot;
  logic [2:0]   ev_stale_count;
  logic [7:0]   ev_stale_slot;

  int errors = 0;
  int checked = 0;
  int offers = 0;
  int sweep_cycle = 0;
  int ack_ready_cycle = 0;

  rtb_tracker dut (.*);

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
        $error("XRESET FAIL rtb_tracker: %s unknown in cycle %0d after reset", name, cycle);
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
    // The configuration comes from the top's registers, which reset to the values below.
    scan_en = 1'b0;
    scan_mode = 1'b0;
    al_take = 1'b0;
    md_valid = 1'b0;
    sn_valid = 1'b0;
    rp_take = 1'b0;
    rpd_valid = 1'b0;
    cf_timeout = 6'd32;
    cf_tick = 8'd16;
    cf_retry_limit = 4'd3;
    cf_replay_en = 1'b1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge tx_clk);
    rst_n = 1'b1;
    wait (rx_rst_n);

    // AFTER BOTH RESETS
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge tx_clk);
      expect_known("sweep_done", $isunknown(sweep_done), cycle);
      expect_known("al_valid", $isunknown(al_valid), cycle);
      expect_known("rp_valid", $isunknown(rp_valid), cycle);
      expect_known("ev_drop_valid", $isunknown(ev_drop_valid), cycle);
      expect_known("ev_stale_count", $isunknown(ev_stale_count), cycle);
      expect_known("ev_stale_slot", $isunknown(ev_stale_slot), cycle);
      expect_known("scan_out", $isunknown(scan_out), cycle);
      if (cycle >= HANDSHAKE_CYCLES) begin
        expect_known("ack_ready", $isunknown(ack_ready), cycle);
      end

      // DATA WITH ITS VALID
      if (al_valid === 1'b1) begin
        expect_known("al_slot", $isunknown({al_slot, al_gen}), cycle);
        offers++;
      end
      if (rp_valid === 1'b1) begin
        expect_known("rp_slot", $isunknown({rp_slot, rp_gen, rp_len, rp_seq, rp_dest}), cycle);
      end
      if (ev_drop_valid === 1'b1) begin
        expect_known("ev_drop_slot", $isunknown(ev_drop_slot), cycle);
      end

      if (sweep_done === 1'b1 && sweep_cycle == 0) begin
        sweep_cycle = cycle;
      end
      if (ack_ready === 1'b1 && ack_ready_cycle == 0) begin
        ack_ready_cycle = cycle;
      end
    end

    $display("XRESET rtb_tracker: %0d cycles, %0d values checked, %0d unknown; sweep_done in cycle %0d, ack_ready in cycle %0d, %0d slots offered",
             CHECK_CYCLES, checked, errors, sweep_cycle, ack_ready_cycle, offers);
    if (errors == 0) begin
      $display("XRESET PASS rtb_tracker");
    end else begin
      $error("XRESET FAIL rtb_tracker: %0d unknown values", errors);
    end
    $finish;
  end

endmodule
