// Stand-in for rtb_tracker in the write queue stay search (checks/probe/probe.mk). It offers slots and sends
// replay requests by the random policy of rtb_stay_search_policy, within the tracker's credits (eight offers and
// four requests, returned by al_take and rp_take), and sends no events. It keeps no slot state, so its requests
// name any slot of the policy's bank, as the free tracker of checks/formal/rtb_write_queue_stay.sv may.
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
  import rtb_stay_search_policy::*;

  int         offer_credit;
  int         replay_credit;
  int         cycle;
  logic [1:0] run_bank;
  int         run_left;

  assign scan_out = '0;
  assign ack_ready = 1'b1;
  assign ev_drop_valid = 1'b0;
  assign ev_drop_slot = '0;
  assign ev_stale_count = '0;
  assign ev_stale_slot = '0;

  // A slot of the given bank, among the 55 of each bank.
  function automatic logic [7:0] slot_of(logic [1:0] bank);
    return 8'({6'($urandom_range(0, 54)), bank});
  endfunction

  always_ff @(posedge tx_clk) begin
    if (!rst_n) begin
      offer_credit <= rtb_pkg::OFFER_DEPTH;
      replay_credit <= rtb_pkg::REPLAY_REQ_DEPTH;
      cycle <= 0;
      al_valid <= 1'b0;
      rp_valid <= 1'b0;
      sweep_done <= 1'b0;
      run_bank <= 2'd0;
      run_left <= 0;
    end else begin
      automatic int offers = offer_credit + int'(al_take);
      automatic int replays = replay_credit + int'(rp_take);
      automatic logic [1:0] bank;
      automatic int flits;
      cycle <= cycle + 1;
      sweep_done <= cycle > 4;
      al_valid <= 1'b0;
      rp_valid <= 1'b0;
      if (offers > 0) begin
        if (fresh_mode == 0) begin
          bank = 2'(fixed_bank);
        end else if (fresh_mode == 1) begin
          bank = run_bank;
          if (run_left <= 1) begin
            run_bank <= run_bank + 2'($urandom_range(1, 3));
            run_left <= run_length;
          end else begin
            run_left <= run_left - 1;
          end
        end else begin
          bank = 2'($urandom_range(0, 3));
        end
        al_valid <= 1'b1;
        al_slot <= slot_of(bank);
        al_gen <= 2'($urandom);
        offers--;
      end
      if (replays > 0 && $urandom_range(0, 99) < replay_pct) begin
        bank = (replay_mode == 0) ? 2'(fixed_bank) : 2'($urandom_range(0, 3));
        flits = (replay_flits == 0) ? $urandom_range(1, 4) : replay_flits;
        rp_valid <= 1'b1;
        rp_slot <= slot_of(bank);
        rp_gen <= 2'($urandom);
        rp_len <= 8'(flits * 64 - 1);
        rp_seq <= 24'($urandom);
        rp_dest <= 16'($urandom);
        replays--;
      end
      offer_credit <= offers;
      replay_credit <= replays;
    end
  end
endmodule
