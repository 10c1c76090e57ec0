// Packet framing, slot assignment and the flit bus to the banks and the egress.
module rtb_steer
  import rtb_pkg::*;
#(
  parameter int WRITE_DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // HEAD FLIT OF THE INGRESS
  input  logic              head_valid,
  output logic              head_take,
  input  logic [FLIT_W-1:0] head_data,
  input  logic              head_last,
  input  logic              head_cfg,
  input  logic [LEN_W-1:0]  head_len,
  input  logic [SEQ_W-1:0]  head_seq,
  input  logic [DEST_W-1:0] head_dest,

  // CONFIGURATION
  output logic              cfg_write,
  input  logic              store_en,
  input  logic [INJ_W-1:0]  ecc_inject,

  // SLOT OFFERS AND METADATA, TRACKER
  input  logic              al_valid,
  input  logic [SLOT_W-1:0] al_slot,
  input  logic [GEN_W-1:0]  al_gen,
  output logic              al_take,
  output logic              md_valid,
  output logic [SLOT_W-1:0] md_slot,
  output logic [LEN_W-1:0]  md_len,
  output logic [SEQ_W-1:0]  md_seq,
  output logic [DEST_W-1:0] md_dest,

  // FRESH PATH TO THE EGRESS
  output logic              fresh_valid,
  input  logic              fresh_grant,
  output logic              fresh_last,
  output logic [SLOT_W-1:0] fresh_slot,
  output logic [GEN_W-1:0]  fresh_gen,
  output logic [LEN_W-1:0]  fresh_len,
  output logic [SEQ_W-1:0]  fresh_seq,
  output logic [DEST_W-1:0] fresh_dest,

  // QUEUED WRITES
  output logic [WRITE_DEPTH-1:0]        queued_valid,
  output logic [WRITE_DEPTH*SLOT_W-1:0] queued_slot,

  // BANK WRITE PORT
  input  logic [BANKS-1:0]  wr_ready,
  output logic [BANKS-1:0]  wr_valid,
  output logic [ROW_W-1:0]  wr_row,
  output logic [FLIT_W-1:0] wr_data,
  output logic [INJ_W-1:0]  wr_inj
);

  localparam int OFFER_W = $clog2(OFFER_DEPTH);

  // OFFER INPUT REGISTERS
  logic              al_valid_q;
  logic [SLOT_W-1:0] al_slot_q;
  logic [GEN_W-1:0]  al_gen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_valid_q <= 1'b0;
    end else begin
      al_valid_q <= al_valid;
    end
  end

  always_ff @(posedge clk) begin
    al_slot_q <= al_slot;
    al_gen_q <= al_gen;
  end

  // SLOT FIFO
  // The tracker holds one credit for each free entry, so an offer always finds room.
  logic [SLOT_W-1:0]  offer_slot_q [OFFER_DEPTH];
  logic [GEN_W-1:0]   offer_gen_q [OFFER_DEPTH];
  logic [OFFER_W-1:0] offer_head_q;
  logic [OFFER_W-1:0] offer_tail_q;
  logic [OFFER_W:0]   offer_count_q;
  logic               offer_pop;
  logic               offer_ready;

  assign offer_ready = offer_count_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_head_q <= '0;
      offer_tail_q <= '0;
      offer_count_q <= '0;
    end else begin
      if (al_valid_q) begin
        offer_tail_q <= offer_tail_q + OFFER_W'(1);
      end
      if (offer_pop) begin
        offer_head_q <= offer_head_q + OFFER_W'(1);
      end
      offer_count_q <= offer_count_q + (OFFER_W + 1)'(al_valid_q) - (OFFER_W + 1)'(offer_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (al_valid_q) begin
      offer_slot_q[offer_tail_q] <= al_slot_q;
      offer_gen_q[offer_tail_q] <= al_gen_q;
    end
  end

  // FRAMING
  logic              in_packet_q;
  logic [1:0]        flit_q;
  logic              packet_cfg_q;
  logic              packet_drop_q;
  logic [GEN_W-1:0]  packet_gen_q;
  logic              first;
  logic              is_cfg;
  logic              is_drop;
  logic              last;
  logic              slot_ready;
  logic              write_room;
  logic              fresh_take;
  logic              cfg_take;
  logic              drop_take;

  assign first = !in_packet_q;

  assign is_cfg = first ? head_cfg : packet_cfg_q;

  // With the store disabled, data packets are taken and discarded, so a later configuration packet can still pass.
  assign is_drop = first ? (!head_cfg & !store_en) : packet_drop_q;

  // A packet ends at in_last or at its fourth flit, whichever comes first.
  assign last = head_last | (flit_q == 2'(FLITS_MAX - 1));

  assign slot_ready = !first | offer_ready;

  assign fresh_valid = head_valid & !is_cfg & !is_drop & slot_ready & write_room;

  assign fresh_take = fresh_valid & fresh_grant;

  assign cfg_take = head_valid & is_cfg;

  assign drop_take = head_valid & is_drop;

  assign head_take = fresh_take | cfg_take | drop_take;

  assign cfg_write = cfg_take & first;

  assign offer_pop = fresh_take & first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      flit_q <= '0;
      packet_cfg_q <= 1'b0;
      packet_drop_q <= 1'b0;
    end else if (head_take) begin
      in_packet_q <= !last;
      flit_q <= last ? 2'd0 : flit_q + 2'd1;
      if (first) begin
        packet_cfg_q <= head_cfg;
        packet_drop_q <= !head_cfg & !store_en;
      end
    end
  end

  // TRACKER OUTPUT REGISTERS
  // The metadata registers also hold the slot and header for the later flits of the packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_take <= 1'b0;
      md_valid <= 1'b0;
    end else begin
      al_take <= offer_pop;
      md_valid <= offer_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_pop) begin
      md_slot <= offer_slot_q[offer_head_q];
      md_len <= head_len;
      md_seq <= head_seq;
      md_dest <= head_dest;
      packet_gen_q <= offer_gen_q[offer_head_q];
    end
  end

  // PACKET TAGS
  assign fresh_last = last;

  assign fresh_slot = first ? offer_slot_q[offer_head_q] : md_slot;

  assign fresh_gen = first ? offer_gen_q[offer_head_q] : packet_gen_q;

  assign fresh_len = first ? head_len : md_len;

  assign fresh_seq = first ? head_seq : md_seq;

  assign fresh_dest = first ? head_dest : md_dest;

  // WRITE QUEUE
  rtb_write_queue #(
    .DEPTH (WRITE_DEPTH)
  ) u_write_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (fresh_take),
    .push_data    (head_data),
    .push_slot    (fresh_slot),
    .push_flit    (flit_q),
    .push_inj     (ecc_inject),
    .not_full     (write_room),
    .queued_valid (queued_valid),
    .queued_slot  (queued_slot),
    .wr_ready     (wr_ready),
    .wr_valid     (wr_valid),
    .wr_row       (wr_row),
    .wr_data      (wr_data),
    .wr_inj       (wr_inj)
  );

endmodule
