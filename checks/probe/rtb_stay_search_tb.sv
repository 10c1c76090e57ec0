// Random search for long stays in the top's write queue (checks/probe/probe.mk). calne_rtb runs with
// checks/probe/rtb_tracker_stand_in.sv in place of the tracker and with checks/probe/rtb_write_queue_probe.sv
// bound into the write queue, which prints the longest stay of the run. Each seed draws a policy: the banks of
// the offered slots (one bank, runs of banks, or random), the rate, banks and lengths of replay requests, the
// lengths of fresh packets, and the share of cycles with a flit at the ingress and with out_ready high. It is a
// measurement beside the proof of checks/formal/, not a check.
package rtb_stay_search_policy;
  int fresh_mode;     // 0 one bank, 1 runs of banks, 2 random banks
  int fixed_bank;
  int run_length;
  int replay_pct;     // share of cycles with a credit in which a request is sent
  int replay_mode;    // 0 the fixed bank, 1 random banks
  int replay_flits;   // 1 to 4, or 0 for random lengths
  int fresh_flits;    // 1 to 4, or 0 for random lengths
  int in_pct;
  int out_pct;
endpackage

module rtb_stay_search_tb;
  import rtb_pkg::*;
  import rtb_stay_search_policy::*;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              in_valid = 1'b0;
  logic              in_ready;
  logic              in_last = 1'b0;
  logic [FLIT_W-1:0] in_data = '0;
  logic [LEN_W-1:0]  in_len = '0;
  logic              out_ready = 1'b1;
  int                flit = 0;
  int                flits = 1;
  int                seed;
  int                cycles;

  always #1 clk = ~clk;

  calne_rtb u_dut (
    .tx_clk           (clk),
    .tx_rst_n         (rst_n),
    .rx_clk           (clk),
    .rx_rst_n         (rst_n),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_last          (in_last),
    .in_cfg           (1'b0),
    .in_len           (in_len),
    .in_seq           ('0),
    .in_dest          ('0),
    .out_valid        (),
    .out_ready        (out_ready),
    .out_data         (),
    .out_last         (),
    .out_slot         (),
    .out_gen          (),
    .out_replay       (),
    .out_err          (),
    .out_len          (),
    .out_seq          (),
    .out_dest         (),
    .ack_valid        ('0),
    .ack_slot         ('0),
    .ack_gen          ('0),
    .ack_ready        (),
    .evt_drop_valid   (),
    .evt_drop_slot    (),
    .evt_corr_valid   (),
    .evt_corr_slot    (),
    .evt_uncorr_valid (),
    .evt_uncorr_slot  (),
    .evt_stale_count  (),
    .evt_stale_slot   ()
  );

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 50000;
    end
    void'($urandom(seed));
    fresh_mode = $urandom_range(0, 2);
    fixed_bank = $urandom_range(0, 3);
    run_length = $urandom_range(1, 8);
    replay_pct = $urandom_range(2, 40);
    replay_mode = $urandom_range(0, 1);
    replay_flits = $urandom_range(0, 4);
    fresh_flits = $urandom_range(0, 4);
    in_pct = ($urandom_range(0, 1) == 0) ? 100 : $urandom_range(60, 100);
    out_pct = ($urandom_range(0, 1) == 0) ? 100 : $urandom_range(60, 100);
    void'($value$plusargs("fresh_mode=%d", fresh_mode));
    void'($value$plusargs("replay_mode=%d", replay_mode));
    $display("POLICY seed %0d fresh_mode %0d bank %0d run %0d replay_pct %0d replay_mode %0d replay_flits %0d fresh_flits %0d in_pct %0d out_pct %0d",
             seed, fresh_mode, fixed_bank, run_length, replay_pct, replay_mode, replay_flits, fresh_flits, in_pct,
             out_pct);
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (cycles) @(posedge clk);
    $finish;
  end

  // INGRESS
  // Packets of one to four flits; a flit is held until it is taken.
  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_ready) begin
        flit = (flit + 1 == flits) ? 0 : flit + 1;
      end
      if (!in_valid || in_ready) begin
        if (flit == 0) begin
          flits = (fresh_flits == 0) ? $urandom_range(1, 4) : fresh_flits;
          in_len <= 8'(flits * 64 - 1);
        end
        in_valid <= $urandom_range(0, 99) < in_pct;
        in_last <= flit == flits - 1;
      end
      out_ready <= $urandom_range(0, 99) < out_pct;
    end
  end
endmodule
