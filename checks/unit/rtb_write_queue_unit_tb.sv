// Unit bench of the top's write queue and replay path, with replays requested while their slot's writes are queued.
module rtb_write_queue_unit_tb;
  import rtb_pkg::*;

  parameter int WRITE_DEPTH = 26;    // as in calne_rtb; unit.mk passes the top's value

  typedef enum int {FREE, OFFERED, SENT, REPLAYING} slot_state_t;

  typedef struct {
    int           slot;
    int           flit;
    logic [511:0] data;
  } write_t;

  // RUN CONTROL
  int unsigned seed;
  int          traffic_cycles;
  longint      cycle = 0;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        drain = 1'b0;
  logic        done = 1'b0;

  always #1 clk = ~clk;

  // INGRESS HEAD
  logic              head_valid;
  logic              head_take;
  logic [FLIT_W-1:0] head_data;
  logic              head_last;
  logic [LEN_W-1:0]  head_len;
  logic [SEQ_W-1:0]  head_seq;
  logic [DEST_W-1:0] head_dest;
  logic              cfg_write;

  // TRACKER PORTS
  logic              al_valid;
  logic [SLOT_W-1:0] al_slot;
  logic [GEN_W-1:0]  al_gen;
  logic              al_take;
  logic              md_valid;
  logic [SLOT_W-1:0] md_slot;
  logic [LEN_W-1:0]  md_len;
  logic [SEQ_W-1:0]  md_seq;
  logic [DEST_W-1:0] md_dest;
  logic              sn_valid;
  logic [SLOT_W-1:0] sn_slot;
  logic [GEN_W-1:0]  sn_gen;
  logic              sn_replay;
  logic              rp_valid;
  logic [SLOT_W-1:0] rp_slot;
  logic [GEN_W-1:0]  rp_gen;
  logic [LEN_W-1:0]  rp_len;
  logic [SEQ_W-1:0]  rp_seq;
  logic [DEST_W-1:0] rp_dest;
  logic              rp_take;
  logic              rpd_valid;
  logic [SLOT_W-1:0] rpd_slot;

  // UNIT SIGNALS
  logic                          fresh_valid;
  logic                          fresh_grant;
  logic                          fresh_last;
  logic [SLOT_W-1:0]             fresh_slot;
  logic [GEN_W-1:0]              fresh_gen;
  logic [LEN_W-1:0]              fresh_len;
  logic [SEQ_W-1:0]              fresh_seq;
  logic [DEST_W-1:0]             fresh_dest;
  logic [WRITE_DEPTH-1:0]        queued_valid;
  logic [WRITE_DEPTH*SLOT_W-1:0] queued_slot;
  logic                          replay_ready;
  logic                          replay_take;
  logic [FLIT_W-1:0]             replay_data;
  logic                          replay_last;
  logic                          replay_err;
  logic [SLOT_W-1:0]             replay_slot;
  logic [GEN_W-1:0]              replay_gen;
  logic [LEN_W-1:0]              replay_len;
  logic [SEQ_W-1:0]              replay_seq;
  logic [DEST_W-1:0]             replay_dest;
  logic                          evt_corr_valid;
  logic [SLOT_W-1:0]             evt_corr_slot;
  logic                          evt_uncorr_valid;
  logic [SLOT_W-1:0]             evt_uncorr_slot;

  // BANK PORTS
  logic [BANKS-1:0]  wr_valid;
  logic [ROW_W-1:0]  wr_row;
  logic [FLIT_W-1:0] wr_data;
  logic [INJ_W-1:0]  wr_inj;
  logic [BANKS-1:0]  wr_ready;
  logic [BANKS-1:0]  rd_valid;
  logic [ROW_W-1:0]  rd_row;
  logic [BANKS-1:0]  rs_avail;
  logic [BANKS-1:0]  rs_pull;
  logic [BANKS-1:0]  rs_valid;
  logic [FLIT_W-1:0] rs_data [BANKS];
  logic [BANKS-1:0]  rs_corr;
  logic [BANKS-1:0]  rs_err;
  int                bank_errors [BANKS];
  logic              rs_north_valid;
  logic [FLIT_W-1:0] rs_north_data;
  logic              rs_north_corr;
  logic              rs_north_err;
  logic              rs_south_valid;
  logic [FLIT_W-1:0] rs_south_data;
  logic              rs_south_corr;
  logic              rs_south_err;

  // LINK
  logic              out_valid;
  logic              out_ready;
  logic [FLIT_W-1:0] out_data;
  logic              out_last;
  logic [SLOT_W-1:0] out_slot;
  logic [GEN_W-1:0]  out_gen;
  logic              out_replay;
  logic              out_err;
  logic [LEN_W-1:0]  out_len;
  logic [SEQ_W-1:0]  out_seq;
  logic [DEST_W-1:0] out_dest;

  // UNITS UNDER TEST
  // Wired as calne_rtb wires them; the ingress stage, the tracker and the banks are the bench's.
  rtb_steer #(
    .WRITE_DEPTH (WRITE_DEPTH)
  ) u_steer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .head_valid   (head_valid),
    .head_take    (head_take),
    .head_data    (head_data),
    .head_last    (head_last),
    .head_cfg     (1'b0),
    .head_len     (head_len),
    .head_seq     (head_seq),
    .head_dest    (head_dest),
    .cfg_write    (cfg_write),
    .store_en     (1'b1),
    .ecc_inject   (2'd0),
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

  rtb_replay #(
    .WRITE_DEPTH (WRITE_DEPTH)
  ) u_replay (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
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

  rtb_egress u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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
    .out_valid    (out_valid),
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

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rtb_unit_bank #(
      .BANK (b)
    ) u_bank (
      .clk      (clk),
      .rst_n    (rst_n),
      .drain    (drain),
      .wr_valid (wr_valid[b]),
      .wr_row   (wr_row),
      .wr_data  (wr_data),
      .wr_inj   (wr_inj),
      .wr_ready (wr_ready[b]),
      .rd_valid (rd_valid[b]),
      .rd_row   (rd_row),
      .rs_avail (rs_avail[b]),
      .rs_pull  (rs_pull[b]),
      .rs_valid (rs_valid[b]),
      .rs_data  (rs_data[b]),
      .rs_corr  (rs_corr[b]),
      .rs_err   (rs_err[b]),
      .errors   (bank_errors[b])
    );
  end

  // BENCH STATE
  slot_state_t  slot_state [SLOTS];
  logic [1:0]   slot_gen [SLOTS];
  logic [7:0]   slot_len [SLOTS];
  logic [23:0]  slot_seq [SLOTS];
  logic [15:0]  slot_dest [SLOTS];
  bit           slot_done [SLOTS];        // rpd seen for the replay in progress
  bit           slot_hazard [SLOTS];      // the replay in progress was requested with a write of the slot queued
  longint       hazard_cycle [SLOTS];     // its request, until the slot's last queued write is presented
  logic [511:0] written [SLOTS][FLITS_MAX];
  int           pending [SLOTS];          // writes pushed and not yet presented to the bank
  write_t       write_queue [$];
  int           sent_slots [$];           // slots that may be replayed, oldest first
  int           offer_credit;
  int           replay_credit;
  int           in_flit;
  int           in_flits;
  int           packet_id;
  int           link_flit;
  longint       last_progress;

  // FIGURES
  int           errors = 0;
  int           mismatches = 0;
  longint       packets = 0;
  longint       writes_checked = 0;
  longint       requests = 0;
  longint       hazards = 0;
  longint       replayed_flits = 0;
  longint       hazard_flits = 0;
  longint       hazard_replays = 0;
  longint       hazard_wait_sum = 0;
  longint       hazard_wait_max = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= 10) begin
      $display("UNIT ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Flit data: bits 63:0 name the packet and the flit, the rest is random.
  function automatic logic [511:0] flit_data(int id, int flit);
    logic [511:0] data;
    for (int w = 2; w < 16; w++) begin
      data[32*w +: 32] = $urandom;
    end
    data[63:0] = {32'(id), 16'(flit), 16'h5a5a};
    return data;
  endfunction

  function automatic int free_slot();
    int start;
    start = $urandom_range(0, SLOTS - 1);
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_state[(start + i) % SLOTS] == FREE) begin
        return (start + i) % SLOTS;
      end
    end
    return -1;
  endfunction

  // NEXT INGRESS FLIT
  task automatic present_flit();
    if (in_flit == 0) begin
      in_flits = $urandom_range(1, FLITS_MAX);
      packet_id++;
      head_len <= 8'(in_flits * 64 - 1);
      head_seq <= 24'($urandom);
      head_dest <= 16'($urandom);
    end
    head_valid <= 1'b1;
    head_last <= in_flit == in_flits - 1;
    head_data <= flit_data(packet_id, in_flit);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_last <= 1'b0;
      head_data <= '0;
      head_len <= '0;
      head_seq <= '0;
      head_dest <= '0;
      al_valid <= 1'b0;
      al_slot <= '0;
      al_gen <= '0;
      rp_valid <= 1'b0;
      rp_slot <= '0;
      rp_gen <= '0;
      rp_len <= '0;
      rp_seq <= '0;
      rp_dest <= '0;
      out_ready <= 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] = FREE;
        slot_gen[s] = '0;
        pending[s] = 0;
        slot_hazard[s] = 1'b0;
        hazard_cycle[s] = -1;
      end
      write_queue.delete();
      sent_slots.delete();
      offer_credit = OFFER_DEPTH;
      replay_credit = REPLAY_REQ_DEPTH;
      in_flit = 0;
      in_flits = 1;
      packet_id = 0;
      link_flit = 0;
      last_progress = cycle;
    end else begin
      // BANK WRITES
      // The write register presents the queue's flits in push order, each to its slot's bank and row.
      if (wr_valid != '0) begin
        write_t expected;
        last_progress = cycle;
        if (!$onehot(wr_valid) || write_queue.size() == 0) begin
          report($sformatf("write to banks %b without a queued flit", wr_valid));
        end else begin
          expected = write_queue.pop_front();
          pending[expected.slot]--;
          writes_checked++;
          if (pending[expected.slot] == 0 && hazard_cycle[expected.slot] >= 0) begin
            hazard_wait_sum += cycle - hazard_cycle[expected.slot];
            hazard_wait_max = (cycle - hazard_cycle[expected.slot] > hazard_wait_max)
                              ? cycle - hazard_cycle[expected.slot] : hazard_wait_max;
            hazard_cycle[expected.slot] = -1;
          end
          if (wr_valid != 4'(1 << (expected.slot % 4)) || wr_row != 8'({6'(expected.slot / 4), 2'(expected.flit)})
              || wr_data != expected.data) begin
            report($sformatf("write to banks %b row %0d, expected slot %0d flit %0d", wr_valid, wr_row,
                             expected.slot, expected.flit));
          end
        end
      end
      if ($countones(queued_valid) != write_queue.size()) begin
        report($sformatf("%0d entries in the write queue, %0d flits pushed and not written", $countones(queued_valid),
                         write_queue.size()));
      end

      // LINK
      if (out_valid && out_ready) begin
        int slot;
        slot = int'(out_slot);
        last_progress = cycle;
        if (slot >= SLOTS || link_flit >= FLITS_MAX) begin
          report($sformatf("link flit %0d of slot %0d", link_flit, slot));
        end else begin
          if (out_gen != slot_gen[slot] || out_len != slot_len[slot] || out_err) begin
            report($sformatf("link header of slot %0d: gen %0d len %0d err %0d", slot, out_gen, out_len, out_err));
          end
          if (out_replay) begin
            replayed_flits++;
            if (slot_hazard[slot]) begin
              hazard_flits++;
            end
            if (slot_state[slot] != REPLAYING) begin
              report($sformatf("replayed flit of slot %0d, which has no replay request", slot));
            end
            if (out_data != written[slot][link_flit]) begin
              mismatches++;
              report($sformatf("replayed flit %0d of slot %0d is %s, written was packet %0d%s", link_flit, slot,
                               (out_data[31:0] == 32'hbad0_bad0) ? "a row never written"
                                 : $sformatf("packet %0d flit %0d", out_data[63:32], out_data[31:16]),
                               written[slot][link_flit][63:32],
                               slot_hazard[slot] ? " (requested with a write of the slot queued)" : ""));
            end
          end else if (out_data != written[slot][link_flit]) begin
            report($sformatf("fresh flit %0d of slot %0d differs from the ingress flit", link_flit, slot));
          end
        end
        link_flit = out_last ? 0 : link_flit + 1;
      end

      // TRACKER INPUTS
      if (al_take) begin
        offer_credit++;
      end
      if (rp_take) begin
        replay_credit++;
      end
      if (md_valid) begin
        if (slot_state[md_slot] != OFFERED || md_len != slot_len[md_slot] || md_seq != slot_seq[md_slot]
            || md_dest != slot_dest[md_slot]) begin
          report($sformatf("metadata of slot %0d differs from the ingress header", md_slot));
        end
      end
      if (rpd_valid) begin
        if (slot_state[rpd_slot] != REPLAYING || slot_done[rpd_slot]) begin
          report($sformatf("replay reads done for slot %0d, which has no replay in progress", rpd_slot));
        end
        slot_done[rpd_slot] = 1'b1;
      end
      if (sn_valid) begin
        if (sn_gen != slot_gen[sn_slot]) begin
          report($sformatf("sent slot %0d with generation %0d", sn_slot, sn_gen));
        end
        if (!sn_replay) begin
          if (slot_state[sn_slot] != OFFERED) begin
            report($sformatf("fresh packet of slot %0d sent, which was not offered", sn_slot));
          end
          // Half the packets are acknowledged at once; the others may be replayed.
          if ($urandom_range(0, 1) == 0) begin
            slot_state[sn_slot] = FREE;
          end else begin
            slot_state[sn_slot] = SENT;
            sent_slots.push_back(int'(sn_slot));
          end
        end else begin
          if (slot_state[sn_slot] != REPLAYING || !slot_done[sn_slot]) begin
            report($sformatf("replay of slot %0d sent before its reads were done", sn_slot));
          end
          if (slot_hazard[sn_slot]) begin
            hazard_replays++;
          end
          slot_hazard[sn_slot] = 1'b0;
          if ($urandom_range(0, 3) == 0) begin
            slot_state[sn_slot] = SENT;
            sent_slots.push_back(int'(sn_slot));
          end else begin
            slot_state[sn_slot] = FREE;
          end
        end
      end

      // HAZARD COUNT
      // A request in this cycle meets a queued write when a flit of its slot was pushed in an earlier cycle and
      // has not been presented to the bank up to this cycle, so it is still in the write queue.
      if (rp_valid) begin
        requests++;
        if (pending[rp_slot] > 0) begin
          hazards++;
          slot_hazard[rp_slot] = 1'b1;
          hazard_cycle[rp_slot] = cycle;
        end
      end

      // PUSHES
      if (fresh_valid && fresh_grant) begin
        int slot;
        slot = int'(fresh_slot);
        if (slot >= SLOTS || slot_state[slot] != OFFERED || fresh_gen != slot_gen[slot]) begin
          report($sformatf("flit pushed for slot %0d, which was not offered", slot));
        end else begin
          if (in_flit == 0) begin
            slot_len[slot] = head_len;
            slot_seq[slot] = head_seq;
            slot_dest[slot] = head_dest;
          end
          written[slot][in_flit] = head_data;
          pending[slot]++;
          write_queue.push_back('{slot: slot, flit: in_flit, data: head_data});
        end
        if (head_last) begin
          packets++;
        end
      end

      // INGRESS
      // A flit is held until it is taken; between flits the ingress idles one cycle in ten. In the drain the
      // open packet is finished and no other starts.
      if (head_valid && head_take) begin
        in_flit = head_last ? 0 : in_flit + 1;
      end
      if (!head_valid || head_take) begin
        if ((drain && in_flit == 0) || $urandom_range(0, 9) == 0) begin
          head_valid <= 1'b0;
        end else begin
          present_flit();
        end
      end

      // SLOT OFFERS
      al_valid <= 1'b0;
      if (offer_credit > 0 && !drain && $urandom_range(0, 4) != 0) begin
        int slot;
        slot = free_slot();
        if (slot >= 0) begin
          slot_state[slot] = OFFERED;
          slot_gen[slot] = slot_gen[slot] + 2'd1;
          al_valid <= 1'b1;
          al_slot <= 8'(slot);
          al_gen <= slot_gen[slot];
          offer_credit--;
        end
      end

      // REPLAY REQUESTS
      // Mostly the slot sent last, whose writes are the likeliest still to be queued. Slots beyond the sixteen
      // latest are acknowledged.
      while (sent_slots.size() > 16) begin
        slot_state[sent_slots.pop_front()] = FREE;
      end
      rp_valid <= 1'b0;
      if (replay_credit > 0 && sent_slots.size() > 0 && !drain && $urandom_range(0, 1) == 0) begin
        int slot;
        if ($urandom_range(0, 4) != 0) begin
          slot = sent_slots.pop_back();
        end else begin
          slot = sent_slots.pop_front();
        end
        slot_state[slot] = REPLAYING;
        slot_done[slot] = 1'b0;
        rp_valid <= 1'b1;
        rp_slot <= 8'(slot);
        rp_gen <= slot_gen[slot];
        rp_len <= slot_len[slot];
        rp_seq <= slot_seq[slot];
        rp_dest <= slot_dest[slot];
        replay_credit--;
      end

      // LINK READY
      out_ready <= $urandom_range(0, 9) != 0;

      // WATCHDOG
      if (cycle - last_progress > 2000) begin
        report("no flit on the link and no bank write for 2000 cycles");
        done <= 1'b1;
      end
      if (drain && !head_valid && in_flit == 0 && write_queue.size() == 0 && !out_valid) begin
        bit busy;
        busy = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          busy = busy | (slot_state[s] == REPLAYING);
        end
        if (!busy) begin
          done <= 1'b1;
        end
      end
    end
  end

  // RUN
  initial begin
    longint drain_start;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", traffic_cycles)) begin
      traffic_cycles = 100000;
    end
    void'($urandom(seed));
    // Inputs of the bench's own change on the falling edge, away from the sampling edge.
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (!done && cycle < longint'(traffic_cycles)) begin
      @(posedge clk);
    end
    @(negedge clk);
    drain = 1'b1;
    drain_start = cycle;
    while (!done && cycle - drain_start < 5000) begin
      @(posedge clk);
    end
    if (!done) begin
      report("replays or writes left after 5000 cycles of drain");
    end
    for (int b = 0; b < BANKS; b++) begin
      errors += bank_errors[b];
    end
    $display("UNIT seed %0d, %0d cycles, %0d packets, %0d bank writes checked, %0d replay requests, %0d %s", seed,
             cycle, packets, writes_checked, requests, replayed_flits, "replayed flits checked");
    $display("UNIT hazard cases %0d: replay requests that met a queued write of their slot; %0d of their %s", hazards,
             hazard_replays, $sformatf("replays sent, %0d flits checked", hazard_flits));
    $display("UNIT the slot's last queued write was presented to its bank at most %0d cycles after the request, %s",
             hazard_wait_max, $sformatf("%0.1f on average",
                                        (hazards > 0) ? real'(hazard_wait_sum) / real'(hazards) : 0.0));
    if (errors == 0 && hazards > 0 && hazard_flits > 0) begin
      $display("UNIT PASS");
    end else if (errors == 0) begin
      $display("UNIT FAIL: no hazard case reached");
    end else begin
      $display("UNIT FAIL: %0d errors, %0d replayed flits differ from the data written", errors, mismatches);
    end
    $finish;
  end

endmodule
