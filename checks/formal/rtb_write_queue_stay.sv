// Formal harness of the write queue hazard (doc/spec.rst, "Write queue hazard"): a bound on the stay of a flit in
// the top's write queue, for any traffic at the ports and any behaviour of the tracker within its credits.
//
// The harness holds calne_rtb in functional mode (scan off) on one clock, with tx_rst_n low for its first seven
// cycles and high after. The tracker is left out by checks/formal/formal.mk, so its outputs to the top are free
// in every cycle, and the banks' SRAM read data likewise. The ingress, out_ready and the acknowledgment lanes are
// the harness's free inputs.
//
// The tracker's outputs are bound only by its credits: it sends a replay request only on one of four credits and
// offers a slot only on one of eight, which the top returns by rp_take and al_take (rtb_replay_q and rtb_alloc take
// a credit for each pick and get it back only by a take, or by a refund for a pick that sends nothing). Over every
// prefix of the run from the tracker's reset, requests are therefore at most four more than the takes so far, this
// cycle's included, and offers at most eight more. credit_ok states that, and checks/formal/formal.mk makes it an
// assumption; it is the only one besides the reset and the functional mode.
//
// One pushed flit, chosen by the free input pick, is watched from its push to its pop. Its stay is the number of
// cycles from the cycle of its push to the cycle of its pop, which is the number of cycles in which its entry is
// valid. The assertion fails in a cycle in which the watched entry is valid for the (LIMIT + 1)th time, so the proof
// shows that every flit leaves the queue within LIMIT cycles of its push.
module rtb_write_queue_stay
  import rtb_pkg::*;
#(
  parameter int LIMIT = 17
) (
  input  logic                        clk,
  input  logic                        pick,
  input  logic                        in_valid,
  input  logic [FLIT_W-1:0]           in_data,
  input  logic                        in_last,
  input  logic                        in_cfg,
  input  logic [LEN_W-1:0]            in_len,
  input  logic [SEQ_W-1:0]            in_seq,
  input  logic [DEST_W-1:0]           in_dest,
  input  logic                        out_ready,
  input  logic [ACK_LANES-1:0]        ack_valid,
  input  logic [ACK_LANES*SLOT_W-1:0] ack_slot,
  input  logic [ACK_LANES*GEN_W-1:0]  ack_gen,
  output logic                        credit_ok,
  output logic                        stay_ok
);

  localparam int DEPTH = 26;
  localparam int ENTRY_W = $clog2(DEPTH);

  // RESET
  logic [2:0] reset_count_q = 3'd0;
  logic       tx_rst_n;

  always_ff @(posedge clk) begin
    if (reset_count_q != 3'd7) begin
      reset_count_q <= reset_count_q + 3'd1;
    end
  end

  assign tx_rst_n = reset_count_q == 3'd7;

  // DESIGN
  calne_rtb u_dut (
    .tx_clk           (clk),
    .tx_rst_n         (tx_rst_n),
    .rx_clk           (clk),
    .rx_rst_n         (tx_rst_n),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .in_valid         (in_valid),
    .in_ready         (),
    .in_data          (in_data),
    .in_last          (in_last),
    .in_cfg           (in_cfg),
    .in_len           (in_len),
    .in_seq           (in_seq),
    .in_dest          (in_dest),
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
    .ack_valid        (ack_valid),
    .ack_slot         (ack_slot),
    .ack_gen          (ack_gen),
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

  // WRITE QUEUE STATE
  logic [DEPTH-1:0]   valid;
  logic               queue_rst_n;
  logic               push;
  logic [ENTRY_W-1:0] tail;

  assign valid = u_dut.u_steer.u_write_queue.valid_q;
  assign queue_rst_n = u_dut.u_steer.u_write_queue.rst_n;
  assign push = u_dut.u_steer.u_write_queue.push;
  assign tail = u_dut.u_steer.u_write_queue.tail_q;

  // The registers start in any state, so the assertion waits until the queue's reset has been seen.
  logic queue_reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!queue_rst_n) begin
      queue_reset_seen_q <= 1'b1;
    end
  end

  // TRACKER CREDITS
  logic       tracker_rst_n;
  logic       rp_valid;
  logic       rp_take;
  logic       al_valid;
  logic       al_take;
  logic [3:0] rp_credit_q;
  logic [3:0] al_credit_q;

  assign tracker_rst_n = u_dut.tracker_rst_n;
  assign rp_valid = u_dut.rp_valid;
  assign rp_take = u_dut.rp_take;
  assign al_valid = u_dut.al_valid;
  assign al_take = u_dut.al_take;

  always_ff @(posedge clk) begin
    if (!tracker_rst_n) begin
      rp_credit_q <= 4'(REPLAY_REQ_DEPTH);
      al_credit_q <= 4'(OFFER_DEPTH);
    end else begin
      rp_credit_q <= rp_credit_q + 4'(rp_take) - 4'(rp_valid);
      al_credit_q <= al_credit_q + 4'(al_take) - 4'(al_valid);
    end
  end

  assign credit_ok = !tracker_rst_n || ((!rp_valid || rp_credit_q + 4'(rp_take) != 4'd0) && (!al_valid || al_credit_q + 4'(al_take) != 4'd0));

  // WATCHED FLIT
  logic               watch_q;
  logic [ENTRY_W-1:0] watch_entry_q;
  logic [4:0]         watch_age_q;   // cycles in which the watched entry has been valid before this one
  logic               watched_valid;

  assign watched_valid = valid[watch_entry_q];

  always_ff @(posedge clk) begin
    if (!queue_rst_n) begin
      watch_q <= 1'b0;
      watch_entry_q <= '0;
      watch_age_q <= '0;
    end else if (!watch_q) begin
      if (push && pick) begin
        watch_q <= 1'b1;
        watch_entry_q <= tail;
        watch_age_q <= '0;
      end
    end else if (!watched_valid) begin
      watch_q <= 1'b0;
    end else if (watch_age_q != 5'd31) begin
      watch_age_q <= watch_age_q + 5'd1;
    end
  end

  // BOUND
  // checks/formal/formal.mk turns stay_ok into the assertion.
  assign stay_ok = !(queue_reset_seen_q && watch_q && watched_valid) || watch_age_q < 5'(LIMIT);

endmodule
