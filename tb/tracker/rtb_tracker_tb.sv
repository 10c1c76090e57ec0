// Testbench of the tracker partition at its default size.
module rtb_tracker_tb;

  logic        tx_clk;
  logic        rst_n;
  logic        rx_clk;
  logic        rx_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic [3:0]  ack_valid;
  logic [31:0] ack_slot;
  logic [7:0]  ack_gen;
  logic        ack_ready;
  logic        sweep_done;
  logic        al_valid;
  logic [7:0]  al_slot;
  logic [1:0]  al_gen;
  logic        al_take;
  logic        md_valid;
  logic [7:0]  md_slot;
  logic [7:0]  md_len;
  logic [23:0] md_seq;
  logic [15:0] md_dest;
  logic        sn_valid;
  logic [7:0]  sn_slot;
  logic [1:0]  sn_gen;
  logic        sn_replay;
  logic        rp_valid;
  logic [7:0]  rp_slot;
  logic [1:0]  rp_gen;
  logic [7:0]  rp_len;
  logic [23:0] rp_seq;
  logic [15:0] rp_dest;
  logic        rp_take;
  logic        rpd_valid;
  logic [7:0]  rpd_slot;
  logic [5:0]  cf_timeout;
  logic [7:0]  cf_tick;
  logic [3:0]  cf_retry_limit;
  logic        cf_replay_en;
  logic        ev_drop_valid;
  logic [7:0]  ev_drop_slot;
  logic [2:0]  ev_stale_count;
  logic [7:0]  ev_stale_slot;

  rtb_tracker dut (
    .tx_clk         (tx_clk),
    .rst_n          (rst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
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

  rtb_tracker_env #(
    .SLOTS (rtb_pkg::SLOTS)
  ) env (
    .tx_clk         (tx_clk),
    .rst_n          (rst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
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

endmodule
