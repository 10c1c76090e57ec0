// Replay requests, bank reads with credits, response pulls and the replay buffer.
module rtb_replay
  import rtb_pkg::*;
#(
  parameter int WRITE_DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // REPLAY REQUESTS, TRACKER
  input  logic              rp_valid,
  input  logic [SLOT_W-1:0] rp_slot,
  input  logic [GEN_W-1:0]  rp_gen,
  input  logic [LEN_W-1:0]  rp_len,
  input  logic [SEQ_W-1:0]  rp_seq,
  input  logic [DEST_W-1:0] rp_dest,
  output logic              rp_take,
  output logic              rpd_valid,
  output logic [SLOT_W-1:0] rpd_slot,

  // WRITE QUEUE STATE
  input  logic [WRITE_DEPTH-1:0]        queued_valid,
  input  logic [WRITE_DEPTH*SLOT_W-1:0] queued_slot,
  input  logic [BANKS-1:0]              wr_valid,     // from the bank write register

  // BANK READS
  output logic [BANKS-1:0]  rd_valid,
  output logic [ROW_W-1:0]  rd_row,
  input  logic [BANKS-1:0]  rs_avail,
  output logic [BANKS-1:0]  rs_pull,
  input  logic              rs_valid,     // merged over the four banks
  input  logic [FLIT_W-1:0] rs_data,
  input  logic              rs_corr,
  input  logic              rs_err,

  // EVENTS
  output logic              evt_corr_valid,
  output logic [SLOT_W-1:0] evt_corr_slot,
  output logic              evt_uncorr_valid,
  output logic [SLOT_W-1:0] evt_uncorr_slot,

  // REPLAY PACKETS TO THE EGRESS
  output logic              replay_ready,
  input  logic              replay_take,
  output logic [FLIT_W-1:0] replay_data,
  output logic              replay_last,
  output logic              replay_err,
  output logic [SLOT_W-1:0] replay_slot,
  output logic [GEN_W-1:0]  replay_gen,
  output logic [LEN_W-1:0]  replay_len,
  output logic [SEQ_W-1:0]  replay_seq,
  output logic [DEST_W-1:0] replay_dest
);

  // Buffer entries are taken at the pull, not at the read issue, so the buffer covers the loop from
  // pull to send. Reservations count positions on a ring of twice the buffer, so reads can be issued
  // and their responses held in the banks while the buffer drains.
  localparam int BUF_DEPTH = 12;
  localparam int BUF_W = $clog2(BUF_DEPTH);
  localparam int SPAN = 2 * BUF_DEPTH;
  localparam int DESC_DEPTH = 16;  // a descriptor lives about ten cycles, from reservation to send
  localparam int DESC_W = $clog2(DESC_DEPTH);
  localparam int REQ_W = $clog2(REPLAY_REQ_DEPTH);
  localparam int CREDIT_W = $clog2(BANK_READS + 1);
  localparam int PEND_W = $clog2(BANK_READS);

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [GEN_W-1:0]  gen;
    logic [LEN_W-1:0]  len;
    logic [SEQ_W-1:0]  seq;
    logic [DEST_W-1:0] dest;
  } header_t;

  // REQUEST INPUT REGISTERS
  logic                   request_valid_q;
  logic                   request_early_q;    // its credit went back on arrival
  logic                   early_take;
  header_t                request_q;
  logic [WRITE_DEPTH-1:0] request_match_q;    // write queue entries of its slot in the last cycle
  logic                   request_hazard_q;   // any of them

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_early_q <= 1'b0;
    end else begin
      request_valid_q <= rp_valid;
      request_early_q <= early_take;
    end
  end

  always_ff @(posedge clk) begin
    request_q <= '{slot: rp_slot, gen: rp_gen, len: rp_len, seq: rp_seq, dest: rp_dest};
  end

  // REQUEST QUEUE
  // The tracker holds one credit for each free entry, so a request always finds room, and the entry
  // at the tail is free whenever a request arrives. A request that arrives at an empty queue can be
  // reserved at once, which returns its credit a cycle earlier.
  header_t                queue_q [REPLAY_REQ_DEPTH];
  logic [REQ_W-1:0]       queue_head_q;
  logic [REQ_W-1:0]       queue_tail_q;
  logic [REQ_W:0]         queue_count_q;
  logic                   queue_empty;
  logic                   queue_any;
  logic                   queue_push;
  logic                   queue_pop;
  header_t                queue_first;
  logic [2:0]             queue_flits;
  logic                   reserve;

  for (genvar e = 0; e < REPLAY_REQ_DEPTH; e++) begin : g_queue
    logic    entry_clk;
    header_t entry;

    rtb_icg u_gate (
      .clk       (clk),
      .enable    (request_valid_q && queue_tail_q == REQ_W'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= request_q;
    end

    assign queue_q[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_tail_q <= queue_tail_q + REQ_W'(1);
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + REQ_W'(1);
      end
      queue_count_q <= queue_count_q + (REQ_W + 1)'(queue_push) - (REQ_W + 1)'(queue_pop);
    end
  end

  assign queue_empty = queue_count_q == '0;

  assign queue_any = !queue_empty || request_valid_q;

  assign queue_push = request_valid_q && !(queue_empty && reserve);

  assign queue_pop = reserve && !queue_empty;

  assign queue_first = queue_empty ? request_q : queue_q[queue_head_q];

  assign queue_flits = {1'b0, queue_first.len[LEN_W-1:LEN_W-2]} + 3'd1;

  // WRITE QUEUE COPY
  // The write queue state is registered here, a cycle late, to keep the reservation and the read
  // issue away from the far side of the die. That is safe: a slot that is waiting for replay gets no
  // new writes, so its entries can only leave the queue, and the copy errs on the side of waiting.
  logic [WRITE_DEPTH-1:0]        queued_valid_q;
  logic [WRITE_DEPTH*SLOT_W-1:0] queued_slot_q;
  logic [BANKS-1:0]              write_busy_q;
  logic [WRITE_DEPTH-1:0]        arrival_match;
  logic                          arrival_hazard;
  logic                          hazard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid_q <= '0;
      write_busy_q <= '0;
    end else begin
      queued_valid_q <= queued_valid;
      write_busy_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    queued_slot_q <= queued_slot;
  end

  // WRITE HAZARD
  // A request's slot is compared with the copy once, on arrival, which gives the entries that hold
  // writes of its slot. Those entries can only leave the queue, and a write that enters later is of
  // another slot. An entry never leaves and takes a new write in the same cycle, since a write
  // enters only an invalid entry, so each cycle the request keeps the entries of the set that are
  // still valid in the copy, and the set stays exact. Each request carries its set and a flag, the
  // OR of its set in the last cycle, registered beside it. The reservation reads the flag alone: it
  // is one cycle later than the copy in clearing, and never clears early.
  logic [WRITE_DEPTH-1:0]      queue_match_q [REPLAY_REQ_DEPTH];
  logic [REPLAY_REQ_DEPTH-1:0] queue_hazard_q;

  always_comb begin
    for (int e = 0; e < WRITE_DEPTH; e++) begin
      arrival_match[e] = queued_valid_q[e] && queued_slot_q[e*SLOT_W +: SLOT_W] == rp_slot;
    end
  end

  assign arrival_hazard = |arrival_match;

  always_ff @(posedge clk) begin
    request_match_q <= arrival_match;
    request_hazard_q <= arrival_hazard;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < REPLAY_REQ_DEPTH; e++) begin
      if (request_valid_q && queue_tail_q == REQ_W'(e)) begin
        queue_match_q[e] <= request_match_q & queued_valid_q;
        queue_hazard_q[e] <= |(request_match_q & queued_valid_q);
      end else begin
        queue_match_q[e] <= queue_match_q[e] & queued_valid_q;
        queue_hazard_q[e] <= |(queue_match_q[e] & queued_valid_q);
      end
    end
  end

  assign hazard = queue_empty ? request_hazard_q : queue_hazard_q[queue_head_q];

  // RESERVATION
  // A request becomes a descriptor once the buffer has room for all its flits. A slot with a
  // write still queued waits, so its reads never pass its own data.
  header_t                desc_header_q [DESC_DEPTH];
  logic [DESC_DEPTH-1:0]  desc_valid_q;
  logic [DESC_DEPTH-1:0]  desc_pending_q;         // reads left to issue
  logic [1:0]             desc_issued_q [DESC_DEPTH];
  logic [BUF_W:0]         desc_entry_q [DESC_DEPTH];  // ring position of the next read: lap, entry
  logic [2:0]             desc_left_q [DESC_DEPTH];
  logic [DESC_W-1:0]      desc_head_q;
  logic [DESC_W-1:0]      desc_tail_q;
  logic [BUF_W:0]         buf_tail_q;
  logic [BUF_W:0]         buf_free_q;                 // ring positions not reserved
  logic [BUF_W:0]         buf_tail_sum;

  assign reserve = queue_any && !desc_valid_q[desc_tail_q] && buf_free_q >= (BUF_W + 1)'(queue_flits) && !hazard;

  assign buf_tail_sum = (BUF_W + 1)'(buf_tail_q[BUF_W-1:0]) + (BUF_W + 1)'(queue_flits);

  for (genvar d = 0; d < DESC_DEPTH; d++) begin : g_desc
    logic             entry_clk;
    header_t          header;

    rtb_icg u_gate (
      .clk       (clk),
      .enable    (reserve && desc_tail_q == DESC_W'(d)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      header <= queue_first;
    end

    assign desc_header_q[d] = header;
  end

  // EARLY CREDIT RETURN
  // The eight replay credits cover the loop of eight cycles through the tracker's metadata read, so a
  // replay can start in every cycle. A request that arrives while the queue is empty, a descriptor is free for it and the
  // ring has room for four flits more than the request ahead of it is sure to be reserved in the next
  // cycle, so its credit goes back at once, a cycle before its reservation. Its slot is checked
  // against the write queue here, and a write of a slot waiting for replay can only leave that
  // queue. Any other request returns its credit when it is reserved; that never meets an early
  // return, which needs an empty queue and an input register that is empty or early itself.
  logic [DESC_W:0] desc_count_q;
  logic            arrival_room;
  logic [BUF_W:0]  arrival_need;

  assign arrival_need = (BUF_W + 1)'(FLITS_MAX) + (request_valid_q ? (BUF_W + 1)'(queue_flits) : '0);

  assign arrival_room = queue_empty && (!request_valid_q || request_early_q) && desc_count_q + (DESC_W + 1)'(request_valid_q) < (DESC_W + 1)'(DESC_DEPTH) && buf_free_q >= arrival_need;

  assign early_take = rp_valid && arrival_room && !arrival_hazard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rp_take <= 1'b0;
      desc_tail_q <= '0;
      buf_tail_q <= '0;
    end else begin
      rp_take <= early_take || (reserve && !(queue_empty && request_early_q));
      if (reserve) begin
        desc_tail_q <= desc_tail_q + DESC_W'(1);
        if (buf_tail_sum >= (BUF_W + 1)'(BUF_DEPTH)) begin
          buf_tail_q <= {!buf_tail_q[BUF_W], BUF_W'(buf_tail_sum - (BUF_W + 1)'(BUF_DEPTH))};
        end else begin
          buf_tail_q <= {buf_tail_q[BUF_W], BUF_W'(buf_tail_sum)};
        end
      end
    end
  end

  // READ ISSUE
  // One read a cycle over all banks. Descriptors become pending in order, so the two oldest with
  // reads left are the one at the issue pointer and the next. Of those, a bank without a write in
  // the last cycle is preferred (writes of a packet come in runs), then the older one.
  logic [CREDIT_W-1:0]   credit_q [BANKS];
  logic [DESC_W-1:0]     issue_ptr_q;
  logic [DESC_W-1:0]     candidate [2];
  logic [1:0]            eligible;
  logic [1:0]            preferred;
  logic [1:0]            candidate_bank [2];
  logic [1:0]            candidate_flit [2];
  logic [BUF_W:0]        candidate_entry [2];
  logic [SLOT_W-3:0]     candidate_row [2];
  logic [1:0]            candidate_last;
  logic                  issue;
  logic                  issue_second;
  logic [DESC_W-1:0]     issue_desc;
  logic [1:0]            issue_bank;
  logic [1:0]            issue_flit;
  logic [BUF_W:0]        issue_entry;
  logic                  issue_last;
  logic                  second_done;

  assign candidate[0] = issue_ptr_q;

  assign candidate[1] = issue_ptr_q + DESC_W'(1);

  // Both candidates' fields are read beside the choice, which then selects one set of them, so
  // no descriptor lookup waits for the choice.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      candidate_bank[c] = desc_header_q[candidate[c]].slot[1:0];
      candidate_flit[c] = desc_issued_q[candidate[c]];
      candidate_entry[c] = desc_entry_q[candidate[c]];
      candidate_row[c] = desc_header_q[candidate[c]].slot[SLOT_W-1:2];
      candidate_last[c] = candidate_flit[c] == desc_header_q[candidate[c]].len[LEN_W-1:LEN_W-2];
      eligible[c] = desc_pending_q[candidate[c]] && credit_q[candidate_bank[c]] != '0;
      preferred[c] = eligible[c] && !write_busy_q[candidate_bank[c]];
    end
  end

  assign issue = eligible[0] | eligible[1];

  assign issue_second = preferred[1] ? !preferred[0] : !eligible[0];

  assign issue_desc = issue_second ? candidate[1] : candidate[0];

  // The pointer skips the second descriptor when that one has already issued all its reads. With
  // every descriptor in use, the one after the youngest is the oldest, which is never skipped, or the
  // pointer would pass the next descriptor reserved in its place.
  assign second_done = desc_valid_q[candidate[1]] && !desc_pending_q[candidate[1]] && candidate[1] != desc_head_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr_q <= '0;
    end else if (issue && !issue_second && issue_last) begin
      issue_ptr_q <= issue_ptr_q + (second_done ? DESC_W'(2) : DESC_W'(1));
    end
  end

  assign issue_bank = issue_second ? candidate_bank[1] : candidate_bank[0];

  assign issue_flit = issue_second ? candidate_flit[1] : candidate_flit[0];

  assign issue_entry = issue_second ? candidate_entry[1] : candidate_entry[0];

  assign issue_last = issue_second ? candidate_last[1] : candidate_last[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        rd_valid[b] <= issue && issue_bank == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_row <= {issue_second ? candidate_row[1] : candidate_row[0], issue_flit};
    end
  end

  // OUTSTANDING READS PER BANK
  // Each bank answers in request order, so a small queue per bank names the ring position of its
  // next response.
  logic [BUF_W:0]      pend_entry_q [BANKS][BANK_READS];
  logic [DESC_W-1:0]   pend_desc_q [BANKS][BANK_READS];
  logic                pend_last_q [BANKS][BANK_READS];   // last flit of its packet
  logic [PEND_W-1:0]   pend_head_q [BANKS];
  logic [PEND_W-1:0]   pend_tail_q [BANKS];
  logic [CREDIT_W-1:0] avail_q [BANKS];
  logic [BANKS-1:0]    avail_seen_q;
  logic [BANKS-1:0]    pull;

  always_ff @(posedge clk) begin
    if (issue) begin
      pend_entry_q[issue_bank][pend_tail_q[issue_bank]] <= issue_entry;
      pend_desc_q[issue_bank][pend_tail_q[issue_bank]] <= issue_desc;
      pend_last_q[issue_bank][pend_tail_q[issue_bank]] <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail_seen_q <= '0;
      for (int b = 0; b < BANKS; b++) begin
        credit_q[b] <= CREDIT_W'(BANK_READS);
        avail_q[b] <= '0;
        pend_head_q[b] <= '0;
        pend_tail_q[b] <= '0;
      end
    end else begin
      avail_seen_q <= rs_avail;
      for (int b = 0; b < BANKS; b++) begin
        logic spend;
        spend = issue && issue_bank == 2'(b);
        credit_q[b] <= credit_q[b] - CREDIT_W'(spend) + CREDIT_W'(pull[b]);
        avail_q[b] <= avail_q[b] + CREDIT_W'(avail_seen_q[b]) - CREDIT_W'(pull[b]);
        if (spend) begin
          pend_tail_q[b] <= pend_tail_q[b] + PEND_W'(1);
        end
        if (pull[b]) begin
          pend_head_q[b] <= pend_head_q[b] + PEND_W'(1);
        end
      end
    end
  end

  // PULL SCHEDULER
  // One bank a cycle, so responses never meet on the merged bus. A response is pulled only when its
  // ring position is less than a buffer ahead of the egress read point, so that its entry has been
  // sent. Of those, the nearest goes first. Each bank answers in ring order, so the response at the
  // read point always heads its bank's queue and no bank can block it.
  logic [BUF_W:0]    buf_head_q;
  logic [BUF_DEPTH-1:0] buf_select_q;
  logic [BUF_W:0]    head_position [BANKS];   // ring position of each bank's next response
  logic [DESC_W-1:0] head_desc [BANKS];
  logic              head_last [BANKS];
  logic [BUF_W-1:0]  distance [BANKS];
  logic [BANKS-1:0]  waiting;
  logic              pull_any;
  logic [1:0]        pull_bank;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [BUF_W-1:0] entry;
      logic             ahead;
      head_position[b] = pend_entry_q[b][pend_head_q[b]];
      head_desc[b] = pend_desc_q[b][pend_head_q[b]];
      head_last[b] = pend_last_q[b][pend_head_q[b]];
      entry = head_position[b][BUF_W-1:0];
      ahead = entry >= buf_head_q[BUF_W-1:0];
      waiting[b] = (avail_q[b] != '0 || avail_seen_q[b]) && ((head_position[b][BUF_W] == buf_head_q[BUF_W]) == ahead);
      distance[b] = ahead ? entry - buf_head_q[BUF_W-1:0] : entry + BUF_W'(BUF_DEPTH) - buf_head_q[BUF_W-1:0];
    end
  end

  // The nearest waiting bank wins, the lower bank on a tie. All pairs are compared at once, so the
  // choice is as deep as one compare.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pull[b] = waiting[b];
      for (int c = 0; c < BANKS; c++) begin
        if (c < b && waiting[c] && distance[c] <= distance[b]) begin
          pull[b] = 1'b0;
        end
        if (c > b && waiting[c] && distance[c] < distance[b]) begin
          pull[b] = 1'b0;
        end
      end
    end
  end

  assign pull_any = |waiting;

  always_comb begin
    pull_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (pull[b]) begin
        pull_bank = 2'(b);
      end
    end
  end

  // CAPTURE PIPELINE
  // A pull presented in cycle p puts the response on rs_* in cycle p+2; it is captured at the
  // edge that ends that cycle.
  logic              pipe_valid_q [3];
  logic [BUF_W-1:0]  pipe_entry_q [3];
  logic [DESC_W-1:0] pipe_desc_q [3];
  logic              pipe_last_q [3];
  logic [SLOT_W-1:0] capture_slot;
  logic              capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_pull <= '0;
      for (int s = 0; s < 3; s++) begin
        pipe_valid_q[s] <= 1'b0;
      end
    end else begin
      rs_pull <= pull;
      pipe_valid_q[0] <= pull_any;
      pipe_valid_q[1] <= pipe_valid_q[0];
      pipe_valid_q[2] <= pipe_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    pipe_entry_q[0] <= head_position[pull_bank][BUF_W-1:0];
    pipe_desc_q[0] <= head_desc[pull_bank];
    pipe_last_q[0] <= head_last[pull_bank];
    pipe_last_q[1] <= pipe_last_q[0];
    pipe_last_q[2] <= pipe_last_q[1];
    pipe_entry_q[1] <= pipe_entry_q[0];
    pipe_desc_q[1] <= pipe_desc_q[0];
    pipe_entry_q[2] <= pipe_entry_q[1];
    pipe_desc_q[2] <= pipe_desc_q[1];
  end

  assign capture = pipe_valid_q[2];

  assign capture_slot = desc_header_q[pipe_desc_q[2]].slot;

  rtb_replay_buffer #(
    .DEPTH (BUF_DEPTH)
  ) u_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_en    (capture),
    .write_index (pipe_entry_q[2]),
    .write_data  (rs_data),
    .write_err   (rs_err),
    .read_select (buf_select_q),
    .read_data   (replay_data),
    .read_err    (replay_err)
  );

  // DONE AND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpd_valid <= 1'b0;
      evt_corr_valid <= 1'b0;
      evt_uncorr_valid <= 1'b0;
    end else begin
      rpd_valid <= capture && desc_left_q[pipe_desc_q[2]] == 3'd1;
      evt_corr_valid <= capture & rs_valid & rs_corr;
      evt_uncorr_valid <= capture & rs_valid & rs_err;
    end
  end

  // Both ECC event classes name the slot of the flit just captured, so they share one register.
  logic [SLOT_W-1:0] event_slot_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      event_slot_q <= capture_slot;
    end
  end

  assign evt_corr_slot = event_slot_q;

  assign evt_uncorr_slot = event_slot_q;

  always_ff @(posedge clk) begin
    if (capture && desc_left_q[pipe_desc_q[2]] == 3'd1) begin
      rpd_slot <= capture_slot;
    end
  end

  // DESCRIPTOR STATE
  // The head packet's readiness is registered from the next-state values, so the egress arbiter
  // sees it straight from a register and in the same cycle as before.
  logic [1:0]            send_flit_q;
  header_t               head_header;
  logic                  send_last;
  logic [DESC_DEPTH-1:0] desc_valid_next;
  logic [2:0]            desc_left_next [DESC_DEPTH];
  logic [DESC_W-1:0]     desc_head_next;
  logic                  replay_ready_q;
  logic [1:0]            next_len;
  logic [BANKS-1:0]      bank_last;
  logic [1:0]            stage_last;
  logic                  last_in_time;

  assign head_header = desc_header_q[desc_head_q];

  assign send_last = send_flit_q == head_header.len[LEN_W-1:LEN_W-2];

  always_comb begin
    desc_valid_next = desc_valid_q;
    desc_head_next = desc_head_q;
    for (int d = 0; d < DESC_DEPTH; d++) begin
      desc_left_next[d] = desc_left_q[d];
    end
    if (reserve) begin
      desc_valid_next[desc_tail_q] = 1'b1;
      desc_left_next[desc_tail_q] = queue_flits;
    end
    if (capture) begin
      desc_left_next[pipe_desc_q[2]] = desc_left_q[pipe_desc_q[2]] - 3'd1;
    end
    if (replay_take && send_last) begin
      desc_valid_next[desc_head_q] = 1'b0;
      desc_head_next = desc_head_q + DESC_W'(1);
    end
  end

  // EARLY START
  // A packet's flits come from one bank in order, at most one a cycle, so once its last flit is
  // pulled each earlier flit reaches the buffer at least a cycle per flit ahead of it. The egress
  // takes at most one flit a cycle, so the packet may start as soon as its last flit will be in the
  // buffer when it is needed, len - 1 cycles after the start, which keeps a replay that follows a
  // shorter one from leaving a gap. A flit in capture stage j can be read 3 - j cycles later, and
  // one pulled in this cycle 4 cycles later. The flags below look at the next cycle's stages.
  assign next_len = desc_header_q[desc_head_next].len[LEN_W-1:LEN_W-2];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_last[b] = pull[b] && head_last[b] && head_desc[b] == desc_head_next;
    end
    for (int j = 0; j < 2; j++) begin
      stage_last[j] = pipe_valid_q[j] && pipe_last_q[j] && pipe_desc_q[j] == desc_head_next;
    end
  end

  always_comb begin
    case (next_len)
      2'd3:    last_in_time = |bank_last || stage_last[0] || stage_last[1];
      2'd2:    last_in_time = stage_last[0] || stage_last[1];
      2'd1:    last_in_time = stage_last[1];
      default: last_in_time = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= '0;
      desc_head_q <= '0;
      desc_count_q <= '0;
      replay_ready_q <= 1'b0;
      send_flit_q <= '0;
      desc_pending_q <= '0;
      for (int d = 0; d < DESC_DEPTH; d++) begin
        desc_issued_q[d] <= '0;
        desc_entry_q[d] <= '0;
        desc_left_q[d] <= '0;
      end
    end else begin
      desc_valid_q <= desc_valid_next;
      desc_head_q <= desc_head_next;
      desc_count_q <= desc_count_q + (DESC_W + 1)'(reserve) - (DESC_W + 1)'(replay_take && send_last);
      replay_ready_q <= desc_valid_next[desc_head_next] && (desc_left_next[desc_head_next] == '0 || last_in_time);
      for (int d = 0; d < DESC_DEPTH; d++) begin
        desc_left_q[d] <= desc_left_next[d];
      end
      if (reserve) begin
        desc_pending_q[desc_tail_q] <= 1'b1;
        desc_issued_q[desc_tail_q] <= '0;
        desc_entry_q[desc_tail_q] <= buf_tail_q;
      end
      if (issue) begin
        desc_pending_q[issue_desc] <= !issue_last;
        desc_issued_q[issue_desc] <= issue_flit + 2'd1;
        if (issue_entry[BUF_W-1:0] == BUF_W'(BUF_DEPTH - 1)) begin
          desc_entry_q[issue_desc] <= {!issue_entry[BUF_W], BUF_W'(0)};
        end else begin
          desc_entry_q[issue_desc] <= issue_entry + (BUF_W + 1)'(1);
        end
      end
      if (replay_take) begin
        send_flit_q <= send_last ? 2'd0 : send_flit_q + 2'd1;
      end
    end
  end

  // BUFFER SPACE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_free_q <= (BUF_W + 1)'(SPAN);
      buf_head_q <= '0;
      buf_select_q <= BUF_DEPTH'(1);
    end else begin
      buf_free_q <= buf_free_q + (BUF_W + 1)'(replay_take) - (reserve ? (BUF_W + 1)'(queue_flits) : '0);
      if (replay_take) begin
        if (buf_head_q[BUF_W-1:0] == BUF_W'(BUF_DEPTH - 1)) begin
          buf_head_q <= {!buf_head_q[BUF_W], BUF_W'(0)};
        end else begin
          buf_head_q <= buf_head_q + (BUF_W + 1)'(1);
        end
        buf_select_q <= {buf_select_q[BUF_DEPTH-2:0], buf_select_q[BUF_DEPTH-1]};
      end
    end
  end

  // HEAD PACKET
  assign replay_ready = replay_ready_q;

  assign replay_last = send_last;

  assign replay_slot = head_header.slot;

  assign replay_gen = head_header.gen;

  assign replay_len = head_header.len;

  assign replay_seq = head_header.seq;

  assign replay_dest = head_header.dest;

endmodule
