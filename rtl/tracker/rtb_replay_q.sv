// Replay issue: timed-out bitmap, rotating pick, retry limit, drop and replay requests.
module rtb_replay_q #(
  parameter int SLOTS = rtb_pkg::SLOTS
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [rtb_pkg::RETRY_W-1:0]             cf_retry_limit,   // registered
  input  logic                                    cf_replay_en,     // registered
  input  logic                                    take,             // rp_take, registered
  input  logic                                    replay_sent,      // sn_valid with sn_replay, registered
  input  logic [SLOTS-1:0]                        tmo_set,
  input  logic [SLOTS-1:0]                        ack_hit,
  input  logic [SLOTS-1:0]                        live,
  input  logic [SLOTS-1:0]                        pin,
  input  logic [SLOTS-1:0][rtb_pkg::GEN_W-1:0]    gen,
  input  logic [SLOTS-1:0][rtb_pkg::RETRY_W-1:0]  retry,
  input  logic                                    queue_low,
  input  logic                                    read_done,
  input  logic [rtb_pkg::LEN_W-1:0]               read_len,
  input  logic [rtb_pkg::SEQ_W-1:0]               read_seq,
  input  logic [rtb_pkg::DEST_W-1:0]              read_dest,
  output logic [SLOTS-1:0]                        pin_set,
  output logic [SLOTS-1:0]                        drop_clear,
  output logic                                    read_valid,
  output logic [rtb_pkg::SLOT_W-1:0]              read_slot,
  output logic                                    rp_valid,
  output logic [rtb_pkg::SLOT_W-1:0]              rp_slot,
  output logic [rtb_pkg::GEN_W-1:0]               rp_gen,
  output logic [rtb_pkg::LEN_W-1:0]               rp_len,
  output logic [rtb_pkg::SEQ_W-1:0]               rp_seq,
  output logic [rtb_pkg::DEST_W-1:0]              rp_dest,
  output logic                                    ev_drop_valid,
  output logic [rtb_pkg::SLOT_W-1:0]              ev_drop_slot
);

  localparam int CREDITS = rtb_pkg::REPLAY_REQ_DEPTH;
  localparam int READS_MAX = 24;          // replays read and not yet sent: the loop through the top
  localparam int READS_W = $clog2(READS_MAX + 1) + 1;   // top bit marks an underflow

  // PICK
  logic [SLOTS-1:0] tmo;
  logic [SLOTS-1:0] pick;
  logic found;
  logic [7:0] index;
  logic [rtb_pkg::GEN_W-1:0] picked_gen;
  logic credit_ok;
  logic reads_ok;
  logic issue_valid;
  logic [7:0] issue_slot;
  logic [SLOTS-1:0] issue_onehot;
  logic [rtb_pkg::GEN_W-1:0] issue_gen;

  // The rotation starts after the slot picked last. The pick runs whether or not replay
  // is enabled: with replay off, the commit drops each slot it picks.
  rtb_rotate_pick #(
    .WIDTH  (SLOTS),
    .DATA_W (rtb_pkg::GEN_W)
  ) u_pick (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (tmo & live & ~pin),
    .data          (gen),
    .enable        ((credit_ok | take) & reads_ok & queue_low),
    .grant         (pick),
    .found         (found),
    .index         (index),
    .picked_data   (picked_gen)
  );

  // A release in the same cycle wins over a new timeout and clears a waiting one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tmo <= '0;
    end else begin
      tmo <= ~ack_hit & ((tmo & ~pick) | tmo_set);
    end
  end

  // ISSUE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    issue_slot <= index;
    issue_gen <= picked_gen;
  end

  // The commit's slot bits are decoded from the registered index, which takes less area than a
  // register of the pick's 220 grant bits.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      issue_onehot[s] = issue_valid & (issue_slot == 8'(s));
    end
  end

  // COMMIT
  // The picked slot is checked one cycle after the pick, slot by slot. An acknowledgment
  // that released it in the pick cycle left it not live, and one in this cycle shows in
  // ack_hit, so a release always wins over the replay and over the drop. A slot is
  // dropped at its retry limit, and also when replay is off, so that timed-out packets
  // whose acknowledgments are lost free their slots and the ingress never waits for ever.
  logic [SLOTS-1:0] drop_due;
  logic [SLOTS-1:0] drop_set;
  logic replay_ok;
  logic drop_ok;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      drop_due[s] = (retry[s] >= cf_retry_limit) | ~cf_replay_en;
    end
  end

  assign pin_set = issue_onehot & live & ~ack_hit & ~drop_due;
  assign drop_set = issue_onehot & live & ~ack_hit & drop_due;
  assign drop_clear = issue_onehot & live & drop_due;
  assign replay_ok = |pin_set;
  assign drop_ok = |drop_set;

  // CREDITS AND READS IN FLIGHT
  // A pick reserves a replay credit and a read; a drop or a cancelled pick gives both
  // back one cycle later. The pick arrives late, so it only selects between two
  // counts prepared from registers. credit_ok leaves out the credit that take returns
  // in the same cycle, so the pick uses that credit at once. A credit goes round a loop
  // of six cycles (pick, rp_* four cycles later, rp_take in the top, rp_take registered
  // here), so the eight credits let a replay start in every cycle. READS_MAX covers the
  // loop from the metadata read to the sent notice, 15 to 19 cycles in the top bench's
  // one-flit mix.
  logic issue_valid_q;
  logic refund;
  logic [3:0] credit;
  logic [3:0] credit_base;
  logic [3:0] credit_next;
  logic [READS_W-1:0] reads;
  logic [READS_W-1:0] reads_sum;
  logic [READS_W-1:0] reads_base;
  logic [READS_W-1:0] reads_next;

  assign refund = issue_valid_q & ~read_valid;
  assign credit_base = credit + {3'b0, refund} + {3'b0, take};
  assign reads_sum = reads - READS_W'(refund) - READS_W'(replay_sent);
  assign reads_base = reads_sum[READS_W-1] ? '0 : reads_sum;
  assign credit_next = found ? credit_base - 4'd1 : credit_base;
  assign reads_next = found ? reads_base + READS_W'(1) : reads_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'(CREDITS);
      credit_ok <= 1'b1;
      reads <= '0;
      reads_ok <= 1'b1;
      issue_valid_q <= 1'b0;
    end else begin
      credit <= credit_next;
      credit_ok <= found ? credit_base > 4'd1 : credit_base != 4'd0;
      reads <= reads_next;
      reads_ok <= found ? reads_base < READS_W'(READS_MAX - 1) : reads_base < READS_W'(READS_MAX);
      issue_valid_q <= issue_valid;
    end
  end

  // METADATA READ
  logic [rtb_pkg::GEN_W-1:0] read_gen;
  logic [rtb_pkg::SLOT_W-1:0] slot_stage;
  logic [rtb_pkg::GEN_W-1:0] gen_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      ev_drop_valid <= 1'b0;
      ev_drop_slot <= '0;
    end else begin
      read_valid <= replay_ok;
      ev_drop_valid <= drop_ok;
      ev_drop_slot <= issue_slot;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= issue_slot;
    read_gen <= issue_gen;
    slot_stage <= read_slot;
    gen_stage <= read_gen;
  end

  // REPLAY REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rp_valid <= 1'b0;
      rp_slot <= '0;
      rp_gen <= '0;
      rp_len <= '0;
      rp_seq <= '0;
      rp_dest <= '0;
    end else begin
      rp_valid <= read_done;
      if (read_done) begin
        rp_slot <= slot_stage;
        rp_gen <= gen_stage;
        rp_len <= read_len;
        rp_seq <= read_seq;
        rp_dest <= read_dest;
      end
    end
  end

endmodule
