// Stand-in for rtb_tracker in the annealing search: its outputs to the top are the inputs of
// rtb_stay_anneal_top, set cycle by cycle by checks/probe/anneal/rtb_stay_anneal.cpp within the tracker's credits.
module rtb_tracker #(
  parameter int SLOTS = rtb_pkg::SLOTS
) (
  input  logic                                          tx_clk,
  input  logic                                          rst_n,
  input  logic                                          rx_clk,
  input  logic                                          rx_rst_n,
  input  logic                                          scan_en,
  input  logic                                          scan_mode,
  input  logic [rtb_pkg::TRACKER_CHAINS-1:0]            scan_in,
  output logic [rtb_pkg::TRACKER_CHAINS-1:0]            scan_out,
  input  logic [rtb_pkg::ACK_LANES-1:0]                 ack_valid,
  input  logic [rtb_pkg::ACK_LANES*rtb_pkg::SLOT_W-1:0] ack_slot,
  input  logic [rtb_pkg::ACK_LANES*rtb_pkg::GEN_W-1:0]  ack_gen,
  output logic                                          ack_ready,
  output logic                                          sweep_done,
  output logic                                          al_valid,
  output logic [rtb_pkg::SLOT_W-1:0]                    al_slot,
  output logic [rtb_pkg::GEN_W-1:0]                     al_gen,
  input  logic                                          al_take,
  input  logic                                          md_valid,
  input  logic [rtb_pkg::SLOT_W-1:0]                    md_slot,
  input  logic [rtb_pkg::LEN_W-1:0]                     md_len,
  input  logic [rtb_pkg::SEQ_W-1:0]                     md_seq,
  input  logic [rtb_pkg::DEST_W-1:0]                    md_dest,
  input  logic                                          sn_valid,
  input  logic [rtb_pkg::SLOT_W-1:0]                    sn_slot,
  input  logic [rtb_pkg::GEN_W-1:0]                     sn_gen,
  input  logic                                          sn_replay,
  output logic                                          rp_valid,
  output logic [rtb_pkg::SLOT_W-1:0]                    rp_slot,
  output logic [rtb_pkg::GEN_W-1:0]                     rp_gen,
  output logic [rtb_pkg::LEN_W-1:0]                     rp_len,
  output logic [rtb_pkg::SEQ_W-1:0]                     rp_seq,
  output logic [rtb_pkg::DEST_W-1:0]                    rp_dest,
  input  logic                                          rp_take,
  input  logic                                          rpd_valid,
  input  logic [rtb_pkg::SLOT_W-1:0]                    rpd_slot,
  input  logic [rtb_pkg::TIMEOUT_W-1:0]                 cf_timeout,
  input  logic [rtb_pkg::TICK_W-1:0]                    cf_tick,
  input  logic [rtb_pkg::RETRY_W-1:0]                   cf_retry_limit,
  input  logic                                          cf_replay_en,
  output logic                                          ev_drop_valid,
  output logic [rtb_pkg::SLOT_W-1:0]                    ev_drop_slot,
  output logic [2:0]                                    ev_stale_count,
  output logic [rtb_pkg::SLOT_W-1:0]                    ev_stale_slot
);
  assign scan_out = '0;
  assign ack_ready = 1'b1;
  assign sweep_done = rtb_stay_anneal_top.tr_sweep_done;
  assign al_valid = rtb_stay_anneal_top.tr_al_valid;
  assign al_slot = rtb_stay_anneal_top.tr_al_slot;
  assign al_gen = 2'd0;
  assign rp_valid = rtb_stay_anneal_top.tr_rp_valid;
  assign rp_slot = rtb_stay_anneal_top.tr_rp_slot;
  assign rp_gen = 2'd0;
  assign rp_len = rtb_stay_anneal_top.tr_rp_len;
  assign rp_seq = '0;
  assign rp_dest = '0;
  assign ev_drop_valid = 1'b0;
  assign ev_drop_slot = '0;
  assign ev_stale_count = '0;
  assign ev_stale_slot = '0;
endmodule
