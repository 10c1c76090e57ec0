// Packet metadata: the metadata SRAM with its write queue, and per-slot timer and retry registers.
module rtb_meta #(
  parameter int SLOTS = rtb_pkg::SLOTS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  md_valid,     // registered
  input  logic [rtb_pkg::SLOT_W-1:0]            md_slot,
  input  logic [rtb_pkg::LEN_W-1:0]             md_len,
  input  logic [rtb_pkg::SEQ_W-1:0]             md_seq,
  input  logic [rtb_pkg::DEST_W-1:0]            md_dest,
  input  logic                                  sn_valid,     // registered
  input  logic [rtb_pkg::SLOT_W-1:0]            sn_slot,
  input  logic [rtb_pkg::GEN_W-1:0]             sn_gen,
  input  logic [SLOTS-1:0]                      live,
  input  logic [SLOTS-1:0][rtb_pkg::GEN_W-1:0]  gen,
  input  logic [SLOTS-1:0]                      rel_pend,
  input  logic [SLOTS-1:0]                      ack_hit,
  input  logic [SLOTS-1:0]                      tmo_set,
  input  logic [SLOTS-1:0]                      grant,
  input  logic [5:0]                            arm_bucket,
  input  logic                                  read_valid,
  input  logic [rtb_pkg::SLOT_W-1:0]            read_slot,
  output logic [SLOTS-1:0]                      armed,
  output logic [SLOTS-1:0][5:0]                 bucket,
  output logic [SLOTS-1:0][rtb_pkg::RETRY_W-1:0] retry,
  output logic [SLOTS-1:0]                      arm_set,
  output logic                                  read_done,
  output logic [rtb_pkg::LEN_W-1:0]             read_len,
  output logic [rtb_pkg::SEQ_W-1:0]             read_seq,
  output logic [rtb_pkg::DEST_W-1:0]            read_dest,
  output logic                                  queue_low
);

  localparam int DATA_W = rtb_pkg::LEN_W + rtb_pkg::SEQ_W + rtb_pkg::DEST_W;
  localparam int DEPTH = 20;
  localparam int LOW_MARK = 17;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = PTR_W + 1;

  // ARMING
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      arm_set[s] = sn_valid & (sn_slot == 8'(s)) & live[s] & ~rel_pend[s] & (gen[s] == sn_gen);
    end
  end

  // PER-SLOT REGISTERS
  // An acknowledgment of the slot in the same cycle wins over arming, so a released
  // slot never keeps armed and a stale wheel bit cannot time out its next packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= '0;
    end else begin
      armed <= ~ack_hit & (arm_set | (armed & ~tmo_set));
    end
  end

  // Each slot's six bucket registers take a clock edge only when the slot is armed. A gate per
  // slot takes less area than an enable on each register, since the library has no enable
  // flip-flop.
  for (genvar s = 0; s < SLOTS; s++) begin : g_bucket
    logic bucket_clk;
    logic [5:0] slot_bucket;

    rtb_icg u_gate (
      .clk       (clk),
      .enable    (arm_set[s]),
      .scan_en   (scan_en),
      .gated_clk (bucket_clk)
    );

    always_ff @(posedge bucket_clk) begin
      slot_bucket <= arm_bucket;
    end

    assign bucket[s] = slot_bucket;
  end

  // The retry count steps with the metadata read of a replay, one cycle after the pin is
  // set. The slot stays live meanwhile, since an acknowledgment now finds it pinned.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (grant[s]) begin
        retry[s] <= '0;
      end else if (read_valid && read_slot == 8'(s)) begin
        retry[s] <= retry[s] + 1'b1;
      end
    end
  end

  // WRITE QUEUE
  // Replay reads win the SRAM port, so writes wait here. The replay issue picks a replay only
  // while at most LOW_MARK writes wait, and the read takes the port two cycles after the pick.
  // Overflow: with at most one write arriving a cycle, the queue grows by at most three from the
  // pick's check to the cycle of its read, and once reads stop it drains at least as fast as it
  // fills, so DEPTH = LOW_MARK + 3 never overflows (write_queue_overflow below).
  // Link rate: a pick held by this queue never leaves the link idle. Take a pick held in cycle p,
  // with more than LOW_MARK writes waiting, and the last cycle before p in which the port was
  // idle, p - k - 1, when the queue was empty (the reset counts as such a cycle). In each of the
  // k cycles since, the port served a read or a write, so those reads and the writes that arrived
  // from p - k - 1 on (served or still waiting) are more than k + LOW_MARK packets, each with a
  // first flit of its own. A fresh packet's write arrives here one cycle after its first flit
  // left the link, and a replay's first flit leaves at least 13 cycles after its read, so none of
  // these flits left before p - k - 2. The held pick's replay would have left at p + 15, the
  // least time from a pick to the link, and every one of these flits is ready by then: the reads
  // were picked by p - 3, so their replays can leave by p + 12, or by p + 15 after a wait of up to
  // three cycles for a bank's fresh writes. Were the link idle at p + 15, all of them would have
  // left, one a cycle, in the k + 17 cycles from p - k - 2 to p + 14, which needs
  // k + LOW_MARK + 1 <= k + 17. So LOW_MARK = 17 (DEPTH = 20) keeps a flit on the link for every
  // pick that the queue holds, whatever the share of replays.
  logic [rtb_pkg::SLOT_W-1:0] queue_slot [DEPTH];
  logic [DATA_W-1:0] queue_data [DEPTH];
  logic [PTR_W-1:0] head;
  logic [PTR_W-1:0] tail;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic pop;

  assign pop = (count != '0) & ~read_valid;
  assign count_next = count + COUNT_W'(md_valid) - COUNT_W'(pop);

  // ASSERTION QUALIFIER
  // The assertion judges nothing before the reset has been low once: from a random start of the
  // registers, as in the gate-level runs, the first cycles hold no state of the design.
  // Synthesis drops this register, which only the assertion reads.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  write_queue_overflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown(count)) count_next <= COUNT_W'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      queue_low <= 1'b1;
    end else begin
      count <= count_next;
      queue_low <= count_next <= COUNT_W'(LOW_MARK);
      if (md_valid) begin
        tail <= (tail == PTR_W'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == PTR_W'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
    end
  end

  // Each entry takes a clock edge only when it is written.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [rtb_pkg::SLOT_W-1:0] entry_slot;
    logic [DATA_W-1:0] entry_data;

    rtb_icg u_gate (
      .clk       (clk),
      .enable    (md_valid && tail == PTR_W'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot <= md_slot;
      entry_data <= {md_len, md_seq, md_dest};
    end

    assign queue_slot[e] = entry_slot;
    assign queue_data[e] = entry_data;
  end

  // FORWARDING
  // A replay read of a slot whose write still waits here takes the queued data. A new
  // write of a slot retires older queued writes of it from forwarding, so at most one
  // entry matches; those older writes still reach the SRAM ahead of the new one.
  logic [DEPTH-1:0] queue_latest;
  logic [DEPTH-1:0] forward_match;
  logic [PTR_W-1:0] forward_entry;
  logic forward_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_latest <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (md_valid && tail == PTR_W'(e)) begin
          queue_latest[e] <= 1'b1;
        end else if ((pop && head == PTR_W'(e)) || (md_valid && queue_slot[e] == md_slot)) begin
          queue_latest[e] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    forward_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      forward_match[e] = queue_latest[e] & (queue_slot[e] == read_slot);
      forward_entry = forward_entry | (forward_match[e] ? PTR_W'(e) : '0);
    end
  end

  assign forward_hit = |forward_match;

  // ENTRY SELECT
  // One multiplexer reads the queue for both users: the head for a write to the SRAM, and in
  // a cycle of a replay read, when no write is popped, the entry that the read forwards from.
  logic [PTR_W-1:0] select;
  logic [rtb_pkg::SLOT_W-1:0] select_slot;
  logic [DATA_W-1:0] select_data;

  assign select = read_valid ? forward_entry : head;
  assign select_slot = queue_slot[select];
  assign select_data = queue_data[select];

  // SRAM PORT
  // The port's inputs come from registers through the entry select, so an access takes the
  // SRAM in the cycle of read_valid or of the pop. A write popped before a read of the same
  // slot reaches the SRAM first.
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [DATA_W-1:0] ram_wdata;
  logic [63:0] ram_rdata;

  assign ram_ce = read_valid | pop;
  assign ram_we = ~read_valid;
  assign ram_addr = read_valid ? read_slot : select_slot;
  assign ram_wdata = select_data;

  rtb_sram_256x64 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({{(64 - DATA_W){1'b0}}, ram_wdata}),
    .rdata (ram_rdata)
  );

  // READ PIPELINE
  // The SRAM's output comes in the cycle after the read; read_done marks that cycle, and the
  // replay issue registers the data with its request.
  logic read_stage;
  logic hit_stage;
  logic [DATA_W-1:0] forward_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
    end else begin
      read_stage <= read_valid;
    end
  end

  // The stage shifts in every cycle, without an enable: read_done comes exactly one cycle
  // after read_valid, so the stage then holds that read's forwarded data.
  always_ff @(posedge clk) begin
    hit_stage <= forward_hit;
    forward_stage <= select_data;
  end

  assign read_done = read_stage;
  assign {read_len, read_seq, read_dest} = hit_stage ? forward_stage : ram_rdata[DATA_W-1:0];

endmodule
