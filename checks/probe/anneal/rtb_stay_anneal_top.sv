// Annealing search for long write queue stays (checks/probe/probe.mk): calne_rtb of the ECO revision, with the
// tracker's outputs driven from this module's inputs by checks/probe/anneal/rtb_tracker_pins.sv, and the write
// queue's state brought out for checks/probe/anneal/rtb_stay_anneal.cpp. A measurement beside the proof of
// checks/formal/, not a check.
module rtb_stay_anneal_top
  import rtb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              in_last,
  input  logic              out_ready,
  input  logic              tr_sweep_done,
  input  logic              tr_al_valid,
  input  logic [7:0]        tr_al_slot,
  input  logic              tr_rp_valid,
  input  logic [7:0]        tr_rp_slot,
  input  logic [7:0]        tr_rp_len,
  output logic              in_ready,
  output logic              al_take,
  output logic              rp_take,
  output logic              tracker_rst_n,
  output logic [25:0]       wq_valid,
  output logic              wq_push,
  output logic              wq_pop,
  output logic [3:0]        wq_ready,
  output logic [3:0]        rd_valid,
  output logic              replay_take,
  output logic              fresh_take
);
  calne_rtb u_dut (
    .tx_clk(clk), .tx_rst_n(rst_n), .rx_clk(clk), .rx_rst_n(rst_n), .scan_en(1'b0), .scan_mode(1'b0),
    .scan_in('0), .scan_out(), .in_valid(in_valid), .in_ready(in_ready), .in_data('0), .in_last(in_last),
    .in_cfg(1'b0), .in_len(8'd0), .in_seq('0), .in_dest('0), .out_valid(), .out_ready(out_ready), .out_data(),
    .out_last(), .out_slot(), .out_gen(), .out_replay(), .out_err(), .out_len(), .out_seq(), .out_dest(),
    .ack_valid('0), .ack_slot('0), .ack_gen('0), .ack_ready(), .evt_drop_valid(), .evt_drop_slot(),
    .evt_corr_valid(), .evt_corr_slot(), .evt_uncorr_valid(), .evt_uncorr_slot(), .evt_stale_count(),
    .evt_stale_slot());
  assign al_take = u_dut.al_take;
  assign rp_take = u_dut.rp_take;
  assign tracker_rst_n = u_dut.tracker_rst_n;
  assign wq_valid = u_dut.u_steer.u_write_queue.valid_q;
  assign wq_push = u_dut.u_steer.u_write_queue.push;
  assign wq_pop = u_dut.u_steer.u_write_queue.pop;
  assign wq_ready = u_dut.u_steer.u_write_queue.ready_q;
  assign rd_valid = u_dut.rd_valid;
  assign replay_take = u_dut.replay_take;
  assign fresh_take = u_dut.u_steer.fresh_take;
endmodule
