// Packet-atomic arbiter onto the link bus, with the output registers and their skid buffer.
module rtb_egress
  import rtb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // FRESH FLITS
  input  logic              fresh_valid,
  output logic              fresh_grant,
  input  logic [FLIT_W-1:0] fresh_data,
  input  logic              fresh_last,
  input  logic [SLOT_W-1:0] fresh_slot,
  input  logic [GEN_W-1:0]  fresh_gen,
  input  logic [LEN_W-1:0]  fresh_len,
  input  logic [SEQ_W-1:0]  fresh_seq,
  input  logic [DEST_W-1:0] fresh_dest,

  // REPLAY FLITS
  input  logic              replay_ready,
  output logic              replay_take,
  input  logic [FLIT_W-1:0] replay_data,
  input  logic              replay_last,
  input  logic              replay_err,
  input  logic [SLOT_W-1:0] replay_slot,
  input  logic [GEN_W-1:0]  replay_gen,
  input  logic [LEN_W-1:0]  replay_len,
  input  logic [SEQ_W-1:0]  replay_seq,
  input  logic [DEST_W-1:0] replay_dest,

  // LINK PINS
  output logic              out_valid,
  input  logic              out_ready,
  output logic [FLIT_W-1:0] out_data,
  output logic              out_last,
  output logic [SLOT_W-1:0] out_slot,
  output logic [GEN_W-1:0]  out_gen,
  output logic              out_replay,
  output logic              out_err,
  output logic [LEN_W-1:0]  out_len,
  output logic [SEQ_W-1:0]  out_seq,
  output logic [DEST_W-1:0] out_dest,

  // SENT PACKETS, TRACKER
  output logic              sn_valid,
  output logic [SLOT_W-1:0] sn_slot,
  output logic [GEN_W-1:0]  sn_gen,
  output logic              sn_replay
);

  localparam int WORD_W = FLIT_W + 1 + SLOT_W + GEN_W + 2 + LEN_W + SEQ_W + DEST_W;

  logic              fresh_open_q;
  logic              replay_open_q;
  logic              out_valid_q;
  logic              skid_valid_q;
  logic [WORD_W-1:0] out_q;
  logic [WORD_W-1:0] skid_q;
  logic [WORD_W-1:0] fresh_word;
  logic [WORD_W-1:0] replay_word;
  logic [WORD_W-1:0] next_word;
  logic [WORD_W-1:0] out_next;
  logic              ready;
  logic              pick_replay;
  logic              fresh_push;
  logic              push;
  logic              out_free;
  logic              out_load;
  logic              skid_load;
  logic              out_clk;
  logic              skid_clk;
  logic              sent_last;

  // ARBITER
  // Between packets a complete replay packet goes first, so replays always get link cycles.
  // A fresh packet, once started, owns the link until its last flit.
  assign ready = !skid_valid_q;

  assign pick_replay = replay_open_q | (!fresh_open_q & replay_ready);

  assign fresh_grant = ready & !pick_replay;

  assign replay_take = ready & pick_replay;

  assign fresh_push = fresh_grant & fresh_valid;

  assign push = fresh_push | replay_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_open_q <= 1'b0;
      replay_open_q <= 1'b0;
    end else begin
      if (fresh_push) begin
        fresh_open_q <= !fresh_last;
      end
      if (replay_take) begin
        replay_open_q <= !replay_last;
      end
    end
  end

  assign fresh_word = {fresh_data, fresh_last, fresh_slot, fresh_gen, 1'b0, 1'b0, fresh_len, fresh_seq, fresh_dest};

  assign replay_word = {replay_data, replay_last, replay_slot, replay_gen, 1'b1, replay_err, replay_len, replay_seq, replay_dest};

  assign next_word = pick_replay ? replay_word : fresh_word;

  // OUTPUT STAGE
  // out_ready acts on the output register at once. The arbiter sees only the registered skid state,
  // so a flit pushed while the link stalls waits in the skid register.
  assign out_free = !out_valid_q | out_ready;

  assign out_load = out_free & (skid_valid_q | push);

  assign skid_load = push & !out_free;

  assign out_next = skid_valid_q ? skid_q : next_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= skid_valid_q | push;
      end
      if (skid_load) begin
        skid_valid_q <= 1'b1;
      end else if (out_free) begin
        skid_valid_q <= 1'b0;
      end
    end
  end

  rtb_icg u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  rtb_icg u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= out_next;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= next_word;
  end

  assign out_valid = out_valid_q;

  assign {out_data, out_last, out_slot, out_gen, out_replay, out_err, out_len, out_seq, out_dest} = out_q;

  // SENT PACKETS
  assign sent_last = out_valid_q & out_ready & out_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sn_valid <= 1'b0;
    end else begin
      sn_valid <= sent_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sent_last) begin
      sn_slot <= out_slot;
      sn_gen <= out_gen;
      sn_replay <= out_replay;
    end
  end

endmodule
