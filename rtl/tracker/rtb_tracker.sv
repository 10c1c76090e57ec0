// Slot tracker partition: allocation, release, metadata, timeout wheel and replay issue.
module rtb_tracker #(
  parameter int SLOTS = rtb_pkg::SLOTS
) (
  input  logic                                           tx_clk,
  input  logic                                           rst_n,
  input  logic                                           rx_clk,
  input  logic                                           rx_rst_n,
  input  logic                                           scan_en,
  input  logic                                           scan_mode,
  input  logic [rtb_pkg::TRACKER_CHAINS-1:0]             scan_in,
  output logic [rtb_pkg::TRACKER_CHAINS-1:0]             scan_out,
  input  logic [rtb_pkg::ACK_LANES-1:0]                  ack_valid,
  input  logic [rtb_pkg::ACK_LANES*rtb_pkg::SLOT_W-1:0]  ack_slot,
  input  logic [rtb_pkg::ACK_LANES*rtb_pkg::GEN_W-1:0]   ack_gen,
  output logic                                           ack_ready,
  output logic                                           sweep_done,
  output logic                                           al_valid,
  output logic [rtb_pkg::SLOT_W-1:0]                     al_slot,
  output logic [rtb_pkg::GEN_W-1:0]                      al_gen,
  input  logic                                           al_take,
  input  logic                                           md_valid,
  input  logic [rtb_pkg::SLOT_W-1:0]                     md_slot,
  input  logic [rtb_pkg::LEN_W-1:0]                      md_len,
  input  logic [rtb_pkg::SEQ_W-1:0]                      md_seq,
  input  logic [rtb_pkg::DEST_W-1:0]                     md_dest,
  input  logic                                           sn_valid,
  input  logic [rtb_pkg::SLOT_W-1:0]                     sn_slot,
  input  logic [rtb_pkg::GEN_W-1:0]                      sn_gen,
  input  logic                                           sn_replay,
  output logic                                           rp_valid,
  output logic [rtb_pkg::SLOT_W-1:0]                     rp_slot,
  output logic [rtb_pkg::GEN_W-1:0]                      rp_gen,
  output logic [rtb_pkg::LEN_W-1:0]                      rp_len,
  output logic [rtb_pkg::SEQ_W-1:0]                      rp_seq,
  output logic [rtb_pkg::DEST_W-1:0]                     rp_dest,
  input  logic                                           rp_take,
  input  logic                                           rpd_valid,
  input  logic [rtb_pkg::SLOT_W-1:0]                     rpd_slot,
  input  logic [rtb_pkg::TIMEOUT_W-1:0]                  cf_timeout,
  input  logic [rtb_pkg::TICK_W-1:0]                     cf_tick,
  input  logic [rtb_pkg::RETRY_W-1:0]                    cf_retry_limit,
  input  logic                                           cf_replay_en,
  output logic                                           ev_drop_valid,
  output logic [rtb_pkg::SLOT_W-1:0]                     ev_drop_slot,
  output logic [2:0]                                     ev_stale_count,
  output logic [rtb_pkg::SLOT_W-1:0]                     ev_stale_slot
);

  localparam int LANES = rtb_pkg::ACK_LANES;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RX RESET
  logic rx_reset_n;

  rtb_rst_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_pin (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rx_reset_n)
  );

  // RESET
  // The reset is registered at the partition's edge, so that its tree inside has a whole cycle.
  logic rst_q;
  logic reset_n;

  always_ff @(posedge tx_clk) begin
    rst_q <= rst_n;
  end

  assign reset_n = rst_q | scan_mode;

  // INPUT REGISTERS
  logic al_take_q;
  logic md_valid_q;
  logic [rtb_pkg::SLOT_W-1:0] md_slot_q;
  logic [rtb_pkg::LEN_W-1:0] md_len_q;
  logic [rtb_pkg::SEQ_W-1:0] md_seq_q;
  logic [rtb_pkg::DEST_W-1:0] md_dest_q;
  logic sn_valid_q;
  logic [rtb_pkg::SLOT_W-1:0] sn_slot_q;
  logic [rtb_pkg::GEN_W-1:0] sn_gen_q;
  logic sn_replay_q;
  logic rp_take_q;
  logic rpd_valid_q;
  logic [rtb_pkg::SLOT_W-1:0] rpd_slot_q;
  logic [rtb_pkg::TIMEOUT_W-1:0] cf_timeout_q;
  logic [rtb_pkg::TICK_W-1:0] cf_tick_q;
  logic [rtb_pkg::RETRY_W-1:0] cf_retry_limit_q;
  logic cf_replay_en_q;

  always_ff @(posedge tx_clk) begin
    if (!reset_n) begin
      al_take_q <= 1'b0;
      md_valid_q <= 1'b0;
      sn_valid_q <= 1'b0;
      rp_take_q <= 1'b0;
      rpd_valid_q <= 1'b0;
    end else begin
      al_take_q <= al_take;
      md_valid_q <= md_valid;
      sn_valid_q <= sn_valid;
      rp_take_q <= rp_take;
      rpd_valid_q <= rpd_valid;
    end
  end

  always_ff @(posedge tx_clk) begin
    md_slot_q <= md_slot;
    md_len_q <= md_len;
    md_seq_q <= md_seq;
    md_dest_q <= md_dest;
    sn_slot_q <= sn_slot;
    sn_gen_q <= sn_gen;
    sn_replay_q <= sn_replay;
    rpd_slot_q <= rpd_slot;
    cf_timeout_q <= cf_timeout;
    cf_tick_q <= cf_tick;
    cf_retry_limit_q <= cf_retry_limit;
    cf_replay_en_q <= cf_replay_en;
  end

  // ACKNOWLEDGMENT CROSSING
  logic [LANES-1:0] cross_valid;
  logic [LANES-1:0][7:0] cross_slot;
  logic [LANES-1:0][1:0] cross_gen;

  // TX RESET SEEN BY THE RX SIDE
  logic tx_up;

  rtb_rst_sync u_tx_reset_rx (
    .clk       (rx_clk),
    .rst_n_pin (reset_n),
    .scan_mode (scan_mode),
    .rst_n     (tx_up)
  );

  rtb_ack_cdc u_ack_cdc (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_reset_n),
    .tx_up       (tx_up),
    .ack_valid   (ack_valid),
    .ack_slot    (ack_slot),
    .ack_gen     (ack_gen),
    .ack_ready   (ack_ready),
    .tx_clk      (tx_clk),
    .rst_n       (reset_n),
    .cross_valid (cross_valid),
    .cross_slot  (cross_slot),
    .cross_gen   (cross_gen)
  );

  // SLOT STATE
  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0][rtb_pkg::GEN_W-1:0] gen;
  logic [SLOTS-1:0] grant;
  logic [SLOTS-1:0] pin;
  logic [SLOTS-1:0] pin_set;
  logic [SLOTS-1:0] rel_pend;
  logic [SLOTS-1:0] ack_hit;
  logic [SLOTS-1:0] ack_clear;
  logic [SLOTS-1:0] drop_clear;
  logic [SLOTS-1:0] armed;
  logic [SLOTS-1:0][5:0] bucket;
  logic [SLOTS-1:0][rtb_pkg::RETRY_W-1:0] retry;
  logic [SLOTS-1:0] arm_set;
  logic [SLOTS-1:0] tmo_set;
  logic [5:0] arm_bucket;
  logic queue_low;
  logic read_valid;
  logic [rtb_pkg::SLOT_W-1:0] read_slot;
  logic read_done;
  logic [rtb_pkg::LEN_W-1:0] read_len;
  logic [rtb_pkg::SEQ_W-1:0] read_seq;
  logic [rtb_pkg::DEST_W-1:0] read_dest;

  // RELEASE
  rtb_release #(
    .SLOTS (SLOTS)
  ) u_release (
    .clk            (tx_clk),
    .rst_n          (reset_n),
    .cross_valid    (cross_valid),
    .cross_slot     (cross_slot),
    .cross_gen      (cross_gen),
    .live           (live),
    .gen            (gen),
    .pin_set        (pin_set),
    .rpd_valid      (rpd_valid_q),
    .rpd_slot       (rpd_slot_q),
    .pin            (pin),
    .rel_pend       (rel_pend),
    .ack_hit        (ack_hit),
    .ack_clear      (ack_clear),
    .ev_stale_count (ev_stale_count),
    .ev_stale_slot  (ev_stale_slot)
  );

  // ALLOCATION
  rtb_alloc #(
    .SLOTS (SLOTS)
  ) u_alloc (
    .clk           (tx_clk),
    .rst_n         (reset_n),
    .sweep_done    (sweep_done),
    .take          (al_take_q),
    .release_slots (ack_clear | drop_clear),
    .live          (live),
    .gen           (gen),
    .grant         (grant),
    .al_valid      (al_valid),
    .al_slot       (al_slot),
    .al_gen        (al_gen)
  );

  // METADATA
  rtb_meta #(
    .SLOTS (SLOTS)
  ) u_meta (
    .clk        (tx_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .md_valid   (md_valid_q),
    .md_slot    (md_slot_q),
    .md_len     (md_len_q),
    .md_seq     (md_seq_q),
    .md_dest    (md_dest_q),
    .sn_valid   (sn_valid_q),
    .sn_slot    (sn_slot_q),
    .sn_gen     (sn_gen_q),
    .live       (live),
    .gen        (gen),
    .rel_pend   (rel_pend),
    .ack_hit    (ack_hit),
    .tmo_set    (tmo_set),
    .grant      (grant),
    .arm_bucket (arm_bucket),
    .read_valid (read_valid),
    .read_slot  (read_slot),
    .armed      (armed),
    .bucket     (bucket),
    .retry      (retry),
    .arm_set    (arm_set),
    .read_done  (read_done),
    .read_len   (read_len),
    .read_seq   (read_seq),
    .read_dest  (read_dest),
    .queue_low  (queue_low)
  );

  // TIMEOUT WHEEL
  rtb_wheel #(
    .SLOTS (SLOTS)
  ) u_wheel (
    .clk        (tx_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .cf_timeout (cf_timeout_q),
    .cf_tick    (cf_tick_q),
    .arm_set    (arm_set),
    .armed      (armed),
    .bucket     (bucket),
    .tmo_set    (tmo_set),
    .arm_bucket (arm_bucket),
    .sweep_done (sweep_done)
  );

  // REPLAY ISSUE
  rtb_replay_q #(
    .SLOTS (SLOTS)
  ) u_replay_q (
    .clk            (tx_clk),
    .rst_n          (reset_n),
    .cf_retry_limit (cf_retry_limit_q),
    .cf_replay_en   (cf_replay_en_q),
    .take           (rp_take_q),
    .replay_sent    (sn_valid_q & sn_replay_q),
    .tmo_set        (tmo_set),
    .ack_hit        (ack_hit),
    .live           (live),
    .pin            (pin),
    .gen            (gen),
    .retry          (retry),
    .queue_low      (queue_low),
    .read_done      (read_done),
    .read_len       (read_len),
    .read_seq       (read_seq),
    .read_dest      (read_dest),
    .pin_set        (pin_set),
    .drop_clear     (drop_clear),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .rp_valid       (rp_valid),
    .rp_slot        (rp_slot),
    .rp_gen         (rp_gen),
    .rp_len         (rp_len),
    .rp_seq         (rp_seq),
    .rp_dest        (rp_dest),
    .ev_drop_valid  (ev_drop_valid),
    .ev_drop_slot   (ev_drop_slot)
  );

endmodule
