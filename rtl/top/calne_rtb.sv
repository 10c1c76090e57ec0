// Top level of the retransmit store of one NIC port.
module calne_rtb
  import rtb_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic                          tx_clk,
  input  logic                          tx_rst_n,
  input  logic                          rx_clk,
  input  logic                          rx_rst_n,
  input  logic                          scan_en,
  input  logic                          scan_mode,
  // The top's own chains (10 and 11) are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0]             scan_out,

  // INGRESS
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [FLIT_W-1:0]             in_data,
  input  logic                          in_last,
  input  logic                          in_cfg,
  input  logic [LEN_W-1:0]              in_len,
  input  logic [SEQ_W-1:0]              in_seq,
  input  logic [DEST_W-1:0]             in_dest,

  // EGRESS LINK BUS
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [FLIT_W-1:0]             out_data,
  output logic                          out_last,
  output logic [SLOT_W-1:0]             out_slot,
  output logic [GEN_W-1:0]              out_gen,
  output logic                          out_replay,
  output logic                          out_err,
  output logic [LEN_W-1:0]              out_len,
  output logic [SEQ_W-1:0]              out_seq,
  output logic [DEST_W-1:0]             out_dest,

  // ACKNOWLEDGMENTS
  input  logic [ACK_LANES-1:0]          ack_valid,
  input  logic [ACK_LANES*SLOT_W-1:0]   ack_slot,
  input  logic [ACK_LANES*GEN_W-1:0]    ack_gen,
  output logic                          ack_ready,

  // EVENTS
  output logic                          evt_drop_valid,
  output logic [SLOT_W-1:0]             evt_drop_slot,
  output logic                          evt_corr_valid,
  output logic [SLOT_W-1:0]             evt_corr_slot,
  output logic                          evt_uncorr_valid,
  output logic [SLOT_W-1:0]             evt_uncorr_slot,
  output logic [2:0]                    evt_stale_count,
  output logic [SLOT_W-1:0]             evt_stale_slot
);

  // The write queue ahead of the bank write register holds the write pushed in the last cycle, one write for each
  // read that the ECO revision's wr_ready refuses until its replayed flit is taken (at most the 24 positions of the
  // replay reservation ring), and one entry more, because a full queue stops a push even in a cycle with a pop.
  localparam int WRITE_DEPTH = 26;

  // RESET DISTRIBUTION
  // Two register stages follow the synchronizer on every branch, to each partition and to the top's
  // own logic, so all tx_clk logic leaves reset on the same edge. The stages carry shift data in
  // scan mode, so each branch is forced inactive there.
  logic             tx_rst_sync_n;
  logic             egress_valid;
  logic             rst_stage_q;
  logic [BANKS-1:0] bank_rst_q;
  logic             tracker_rst_q;
  logic             top_rst_q;
  logic             top_rst_edge_q;
  logic [BANKS-1:0] bank_rst_n;
  logic             tracker_rst_n;
  logic             rst_n;

  rtb_rst_sync u_rst_sync (
    .clk       (tx_clk),
    .rst_n_pin (tx_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (tx_rst_sync_n)
  );

  always_ff @(posedge tx_clk) begin
    rst_stage_q <= tx_rst_sync_n;
    bank_rst_q <= {BANKS{rst_stage_q}};
    tracker_rst_q <= rst_stage_q;
    top_rst_q <= rst_stage_q;
    top_rst_edge_q <= top_rst_q;
  end

  // Each partition registers its reset once more at its edge, so the top's own logic takes the
  // same third stage and all tx_clk logic leaves reset on the same edge.
  assign bank_rst_n = bank_rst_q | {BANKS{scan_mode}};

  assign tracker_rst_n = tracker_rst_q | scan_mode;

  assign rst_n = top_rst_edge_q | scan_mode;

  // TRACKER SIGNALS
  logic                 sweep_done;
  logic                 sweep_done_q;
  logic                 al_valid;
  logic [SLOT_W-1:0]    al_slot;
  logic [GEN_W-1:0]     al_gen;
  logic                 al_take;
  logic                 md_valid;
  logic [SLOT_W-1:0]    md_slot;
  logic [LEN_W-1:0]     md_len;
  logic [SEQ_W-1:0]     md_seq;
  logic [DEST_W-1:0]    md_dest;
  logic                 sn_valid;
  logic [SLOT_W-1:0]    sn_slot;
  logic [GEN_W-1:0]     sn_gen;
  logic                 sn_replay;
  logic                 rp_valid;
  logic [SLOT_W-1:0]    rp_slot;
  logic [GEN_W-1:0]     rp_gen;
  logic [LEN_W-1:0]     rp_len;
  logic [SEQ_W-1:0]     rp_seq;
  logic [DEST_W-1:0]    rp_dest;
  logic                 rp_take;
  logic                 rpd_valid;
  logic [SLOT_W-1:0]    rpd_slot;
  logic [TIMEOUT_W-1:0] cf_timeout;
  logic [TICK_W-1:0]    cf_tick;
  logic [RETRY_W-1:0]   cf_retry_limit;
  logic                 cf_replay_en;
  logic                 ev_drop_valid;
  logic [SLOT_W-1:0]    ev_drop_slot;
  logic [2:0]           ev_stale_count;
  logic [SLOT_W-1:0]    ev_stale_slot;

  // BANK SIGNALS
  logic [BANKS-1:0]     wr_valid;
  logic [ROW_W-1:0]     wr_row;
  logic [FLIT_W-1:0]    wr_data;
  logic [INJ_W-1:0]     wr_inj;
  logic [BANKS-1:0]     wr_ready;
  logic [BANKS-1:0]     rd_valid;
  logic [ROW_W-1:0]     rd_row;
  logic [BANKS-1:0]     rs_avail;
  logic [BANKS-1:0]     rs_pull;
  logic [BANKS-1:0]     rs_valid;
  logic [FLIT_W-1:0]    rs_data [BANKS];
  logic [BANKS-1:0]     rs_corr;
  logic [BANKS-1:0]     rs_err;

  // UNIT SIGNALS
  logic                 head_valid;
  logic                 head_take;
  logic [FLIT_W-1:0]    head_data;
  logic                 head_last;
  logic                 head_cfg;
  logic [LEN_W-1:0]     head_len;
  logic [SEQ_W-1:0]     head_seq;
  logic [DEST_W-1:0]    head_dest;
  logic                 cfg_write;
  logic                 store_en;
  logic [INJ_W-1:0]     ecc_inject;
  logic                 fresh_valid;
  logic                 fresh_grant;
  logic                 fresh_last;
  logic [SLOT_W-1:0]    fresh_slot;
  logic [GEN_W-1:0]     fresh_gen;
  logic [LEN_W-1:0]     fresh_len;
  logic [SEQ_W-1:0]     fresh_seq;
  logic [DEST_W-1:0]    fresh_dest;
  logic [WRITE_DEPTH-1:0]        queued_valid;
  logic [WRITE_DEPTH*SLOT_W-1:0] queued_slot;
  logic                 replay_ready;
  logic                 replay_take;
  logic [FLIT_W-1:0]    replay_data;
  logic                 replay_last;
  logic                 replay_err;
  logic [SLOT_W-1:0]    replay_slot;
  logic [GEN_W-1:0]     replay_gen;
  logic [LEN_W-1:0]     replay_len;
  logic [SEQ_W-1:0]     replay_seq;
  logic [DEST_W-1:0]    replay_dest;

  // INGRESS
  always_ff @(posedge tx_clk) begin
    if (!rst_n) begin
      sweep_done_q <= 1'b0;
    end else begin
      sweep_done_q <= sweep_done;
    end
  end

  rtb_in_stage u_in_stage (
    .clk        (tx_clk),
    .rst_n      (rst_n),
    .rst_pin_n  (tx_rst_sync_n),
    .scan_en    (scan_en),
    .sweep_done (sweep_done_q),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_cfg     (in_cfg),
    .in_len     (in_len),
    .in_seq     (in_seq),
    .in_dest    (in_dest),
    .head_valid (head_valid),
    .head_take  (head_take),
    .head_data  (head_data),
    .head_last  (head_last),
    .head_cfg   (head_cfg),
    .head_len   (head_len),
    .head_seq   (head_seq),
    .head_dest  (head_dest)
  );

  // CONFIGURATION
  rtb_cfg_decode u_cfg_decode (
    .clk            (tx_clk),
    .rst_n          (rst_n),
    .write          (cfg_write),
    .fields         (head_data[33:0]),
    .cf_timeout     (cf_timeout),
    .cf_tick        (cf_tick),
    .cf_retry_limit (cf_retry_limit),
    .cf_replay_en   (cf_replay_en),
    .store_en       (store_en),
    .ecc_inject     (ecc_inject)
  );

  // STEERING AND BANK WRITES
  rtb_steer #(
    .WRITE_DEPTH (WRITE_DEPTH)
  ) u_steer (
    .clk          (tx_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_take    (head_take),
    .head_data    (head_data),
    .head_last    (head_last),
    .head_cfg     (head_cfg),
    .head_len     (head_len),
    .head_seq     (head_seq),
    .head_dest    (head_dest),
    .cfg_write    (cfg_write),
    .store_en     (store_en),
    .ecc_inject   (ecc_inject),
    .al_valid     (al_valid),
    .al_slot      (al_slot),
    .al_gen       (al_gen),
    .al_take      (al_take),
    .md_valid     (md_valid),
    .md_slot      (md_slot),
    .md_len       (md_len),
    .md_seq       (md_seq),
    .md_dest      (md_dest),
    .fresh_valid  (fresh_valid),
    .fresh_grant  (fresh_grant),
    .fresh_last   (fresh_last),
    .fresh_slot   (fresh_slot),
    .fresh_gen    (fresh_gen),
    .fresh_len    (fresh_len),
    .fresh_seq    (fresh_seq),
    .fresh_dest   (fresh_dest),
    .queued_valid (queued_valid),
    .queued_slot  (queued_slot),
    .wr_ready     (wr_ready),
    .wr_valid     (wr_valid),
    .wr_row       (wr_row),
    .wr_data      (wr_data),
    .wr_inj       (wr_inj)
  );

  // RESPONSE MERGE
  // Idle banks drive zeros, and the top pulls one bank a cycle, so an OR merges the responses. The
  // north pair is merged before the tracker's band, so one response bus crosses it.
  logic              rs_north_valid;
  logic [FLIT_W-1:0] rs_north_data;
  logic              rs_north_corr;
  logic              rs_north_err;
  logic              rs_south_valid;
  logic [FLIT_W-1:0] rs_south_data;
  logic              rs_south_corr;
  logic              rs_south_err;

  rtb_response_merge u_merge_north (
    .a_valid  (rs_valid[0]),
    .a_data   (rs_data[0]),
    .a_corr   (rs_corr[0]),
    .a_err    (rs_err[0]),
    .b_valid  (rs_valid[2]),
    .b_data   (rs_data[2]),
    .b_corr   (rs_corr[2]),
    .b_err    (rs_err[2]),
    .rs_valid (rs_north_valid),
    .rs_data  (rs_north_data),
    .rs_corr  (rs_north_corr),
    .rs_err   (rs_north_err)
  );

  rtb_response_merge u_merge_south (
    .a_valid  (rs_valid[1]),
    .a_data   (rs_data[1]),
    .a_corr   (rs_corr[1]),
    .a_err    (rs_err[1]),
    .b_valid  (rs_valid[3]),
    .b_data   (rs_data[3]),
    .b_corr   (rs_corr[3]),
    .b_err    (rs_err[3]),
    .rs_valid (rs_south_valid),
    .rs_data  (rs_south_data),
    .rs_corr  (rs_south_corr),
    .rs_err   (rs_south_err)
  );

  // REPLAY
  rtb_replay #(
    .WRITE_DEPTH (WRITE_DEPTH)
  ) u_replay (
    .clk              (tx_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rp_valid         (rp_valid),
    .rp_slot          (rp_slot),
    .rp_gen           (rp_gen),
    .rp_len           (rp_len),
    .rp_seq           (rp_seq),
    .rp_dest          (rp_dest),
    .rp_take          (rp_take),
    .rpd_valid        (rpd_valid),
    .rpd_slot         (rpd_slot),
    .queued_valid     (queued_valid),
    .queued_slot      (queued_slot),
    .wr_valid         (wr_valid),
    .rd_valid         (rd_valid),
    .rd_row           (rd_row),
    .rs_avail         (rs_avail),
    .rs_pull          (rs_pull),
    .rs_valid         (rs_north_valid | rs_south_valid),
    .rs_data          (rs_north_data | rs_south_data),
    .rs_corr          (rs_north_corr | rs_south_corr),
    .rs_err           (rs_north_err | rs_south_err),
    .evt_corr_valid   (evt_corr_valid),
    .evt_corr_slot    (evt_corr_slot),
    .evt_uncorr_valid (evt_uncorr_valid),
    .evt_uncorr_slot  (evt_uncorr_slot),
    .replay_ready     (replay_ready),
    .replay_take      (replay_take),
    .replay_data      (replay_data),
    .replay_last      (replay_last),
    .replay_err       (replay_err),
    .replay_slot      (replay_slot),
    .replay_gen       (replay_gen),
    .replay_len       (replay_len),
    .replay_seq       (replay_seq),
    .replay_dest      (replay_dest)
  );

  // EGRESS
  rtb_egress u_egress (
    .clk          (tx_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fresh_valid  (fresh_valid),
    .fresh_grant  (fresh_grant),
    .fresh_data   (head_data),
    .fresh_last   (fresh_last),
    .fresh_slot   (fresh_slot),
    .fresh_gen    (fresh_gen),
    .fresh_len    (fresh_len),
    .fresh_seq    (fresh_seq),
    .fresh_dest   (fresh_dest),
    .replay_ready (replay_ready),
    .replay_take  (replay_take),
    .replay_data  (replay_data),
    .replay_last  (replay_last),
    .replay_err   (replay_err),
    .replay_slot  (replay_slot),
    .replay_gen   (replay_gen),
    .replay_len   (replay_len),
    .replay_seq   (replay_seq),
    .replay_dest  (replay_dest),
    .out_valid    (egress_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_slot     (out_slot),
    .out_gen      (out_gen),
    .out_replay   (out_replay),
    .out_err      (out_err),
    .out_len      (out_len),
    .out_seq      (out_seq),
    .out_dest     (out_dest),
    .sn_valid     (sn_valid),
    .sn_slot      (sn_slot),
    .sn_gen       (sn_gen),
    .sn_replay    (sn_replay)
  );

  // The link sees no flit from the first cycle of tx_rst_n, ahead of the reset pipeline.
  assign out_valid = egress_valid & tx_rst_sync_n;

  // ASSERTION QUALIFIER
  // The assertion judges nothing before the reset has been low once: from a random start of the
  // registers, as in the gate-level runs, the first cycles hold no state of the design.
  // Synthesis drops this register, which only the assertion reads.
  bit reset_seen = 1'b0;

  always @(posedge tx_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The pull scheduler pulls one bank a cycle, so responses never meet in the merge.
  response_collision: assert property (@(posedge tx_clk) disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown(rs_valid)) $onehot0(rs_valid));

  // TRACKER EVENTS
  always_ff @(posedge tx_clk) begin
    if (!rst_n) begin
      evt_drop_valid <= 1'b0;
      evt_stale_count <= '0;
    end else begin
      evt_drop_valid <= ev_drop_valid;
      evt_stale_count <= ev_stale_count;
    end
  end

  always_ff @(posedge tx_clk) begin
    evt_drop_slot <= ev_drop_slot;
    evt_stale_slot <= ev_stale_slot;
  end

  // PARTITIONS
  rtb_tracker u_tracker (
    .tx_clk         (tx_clk),
    .rst_n          (tracker_rst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .ack_valid      (ack_valid),
    .ack_slot       (ack_slot),
    .ack_gen        (ack_gen),
    .ack_ready      (ack_ready),
    .sweep_done     (sweep_done),
    .al_valid       (al_valid),
    .al_slot        (al_slot),
    .al_gen         (al_gen),
    .al_take        (al_take),
    .md_valid       (md_valid),
    .md_slot        (md_slot),
    .md_len         (md_len),
    .md_seq         (md_seq),
    .md_dest        (md_dest),
    .sn_valid       (sn_valid),
    .sn_slot        (sn_slot),
    .sn_gen         (sn_gen),
    .sn_replay      (sn_replay),
    .rp_valid       (rp_valid),
    .rp_slot        (rp_slot),
    .rp_gen         (rp_gen),
    .rp_len         (rp_len),
    .rp_seq         (rp_seq),
    .rp_dest        (rp_dest),
    .rp_take        (rp_take),
    .rpd_valid      (rpd_valid),
    .rpd_slot       (rpd_slot),
    .cf_timeout     (cf_timeout),
    .cf_tick        (cf_tick),
    .cf_retry_limit (cf_retry_limit),
    .cf_replay_en   (cf_replay_en),
    .ev_drop_valid  (ev_drop_valid),
    .ev_drop_slot   (ev_drop_slot),
    .ev_stale_count (ev_stale_count),
    .ev_stale_slot  (ev_stale_slot)
  );

  rtb_bank u_bank0 (
    .tx_clk    (tx_clk),
    .rst_n     (bank_rst_n[0]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0]),
    .wr_valid  (wr_valid[0]),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_inj    (wr_inj),
    .wr_ready  (wr_ready[0]),
    .rd_valid  (rd_valid[0]),
    .rd_row    (rd_row),
    .rs_avail  (rs_avail[0]),
    .rs_pull   (rs_pull[0]),
    .rs_valid  (rs_valid[0]),
    .rs_data   (rs_data[0]),
    .rs_corr   (rs_corr[0]),
    .rs_err    (rs_err[0])
  );

  rtb_bank u_bank1 (
    .tx_clk    (tx_clk),
    .rst_n     (bank_rst_n[1]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2]),
    .wr_valid  (wr_valid[1]),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_inj    (wr_inj),
    .wr_ready  (wr_ready[1]),
    .rd_valid  (rd_valid[1]),
    .rd_row    (rd_row),
    .rs_avail  (rs_avail[1]),
    .rs_pull   (rs_pull[1]),
    .rs_valid  (rs_valid[1]),
    .rs_data   (rs_data[1]),
    .rs_corr   (rs_corr[1]),
    .rs_err    (rs_err[1])
  );

  rtb_bank u_bank2 (
    .tx_clk    (tx_clk),
    .rst_n     (bank_rst_n[2]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4]),
    .wr_valid  (wr_valid[2]),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_inj    (wr_inj),
    .wr_ready  (wr_ready[2]),
    .rd_valid  (rd_valid[2]),
    .rd_row    (rd_row),
    .rs_avail  (rs_avail[2]),
    .rs_pull   (rs_pull[2]),
    .rs_valid  (rs_valid[2]),
    .rs_data   (rs_data[2]),
    .rs_corr   (rs_corr[2]),
    .rs_err    (rs_err[2])
  );

  rtb_bank u_bank3 (
    .tx_clk    (tx_clk),
    .rst_n     (bank_rst_n[3]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6]),
    .wr_valid  (wr_valid[3]),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_inj    (wr_inj),
    .wr_ready  (wr_ready[3]),
    .rd_valid  (rd_valid[3]),
    .rd_row    (rd_row),
    .rs_avail  (rs_avail[3]),
    .rs_pull   (rs_pull[3]),
    .rs_valid  (rs_valid[3]),
    .rs_data   (rs_data[3]),
    .rs_corr   (rs_corr[3]),
    .rs_err    (rs_err[3])
  );

  // SCAN
  assign scan_out[11:10] = '0;

endmodule
