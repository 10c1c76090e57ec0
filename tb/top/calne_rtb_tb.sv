module calne_rtb_tb;

  // RUN CONTROL
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         rx_period_ns;
  realtime     tx_half_high;
  realtime     tx_half_low;
  realtime     rx_half;
  realtime     rx_phase;
  int unsigned cycle_limit;
  bit          trace;

  // PORTS
  logic         tx_clk;
  logic         tx_rst_n;
  logic         rx_clk;
  logic         rx_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic         in_valid;
  logic         in_ready;
  logic [511:0] in_data;
  logic         in_last;
  logic         in_cfg;
  logic [7:0]   in_len;
  logic [23:0]  in_seq;
  logic [15:0]  in_dest;
  logic         out_valid;
  logic         out_ready;
  logic [511:0] out_data;
  logic         out_last;
  logic [7:0]   out_slot;
  logic [1:0]   out_gen;
  logic         out_replay;
  logic         out_err;
  logic [7:0]   out_len;
  logic [23:0]  out_seq;
  logic [15:0]  out_dest;
  logic [3:0]   ack_valid;
  logic [31:0]  ack_slot;
  logic [7:0]   ack_gen;
  logic         ack_ready;
  logic         evt_drop_valid;
  logic [7:0]   evt_drop_slot;
  logic         evt_corr_valid;
  logic [7:0]   evt_corr_slot;
  logic         evt_uncorr_valid;
  logic [7:0]   evt_uncorr_slot;
  logic [2:0]   evt_stale_count;
  logic [7:0]   evt_stale_slot;

  calne_rtb dut (
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_last          (in_last),
    .in_cfg           (in_cfg),
    .in_len           (in_len),
    .in_seq           (in_seq),
    .in_dest          (in_dest),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_slot         (out_slot),
    .out_gen          (out_gen),
    .out_replay       (out_replay),
    .out_err          (out_err),
    .out_len          (out_len),
    .out_seq          (out_seq),
    .out_dest         (out_dest),
    .ack_valid        (ack_valid),
    .ack_slot         (ack_slot),
    .ack_gen          (ack_gen),
    .ack_ready        (ack_ready),
    .evt_drop_valid   (evt_drop_valid),
    .evt_drop_slot    (evt_drop_slot),
    .evt_corr_valid   (evt_corr_valid),
    .evt_corr_slot    (evt_corr_slot),
    .evt_uncorr_valid (evt_uncorr_valid),
    .evt_uncorr_slot  (evt_uncorr_slot),
    .evt_stale_count  (evt_stale_count),
    .evt_stale_slot   (evt_stale_slot)
  );

  // INTERFACE CONSTANTS
  localparam int SLOTS = rtb_pkg::SLOTS;
  localparam int RESET_TIMEOUT = 32;
  localparam int RESET_TICK = 16;
  localparam int RESET_RETRY = 3;
  localparam int SWEEP_CYCLES = 64;

  // BENCH BOUNDS
  // These are the bench's own margins for what the specification leaves to the design: the delay of the clock
  // crossing and release, and the time an issued replay may still take to reach the link.
  localparam int ACK_SETTLE = 32;        // tx cycles from an ack transfer until its release has surely happened
  localparam int REPLAY_SETTLE = 24;     // tx cycles from a replay's first flit until its slot surely left pin
  localparam int STALE_AGE = 80;         // tx cycles within which a stale ack must be reported
  // With the link idle and no other replay waiting, a copy that left in cycle c is replayed by cycle
  // c + timeout * tick + REPLAY_LATENCY: the tick that fires it, then the tracker, the bank reads and the egress.
  localparam int REPLAY_LATENCY = 32;
  localparam int CONFIG_SETTLE = 600;    // tx cycles in which old and new settings may both apply
  // With replay_en 0 a timed-out packet is dropped at its replay issue (doc/interface.rst, table of configuration
  // fields), so a copy that left in cycle c is dropped by c + timeout * tick + DROP_SETTLE. The issue picks in
  // rotating order, and with no replay in flight it gets a pick about every cycle; two cycles are allowed for each
  // other slot picked first, and 32 cycles for the fall of the timeout (TIMEOUT_FALL_LATENCY) and the event's
  // registers.
  localparam int DROP_SETTLE = 2 * SLOTS + 32;
  // A configuration packet that follows data must reach the decoder. 30,000 tx cycles exceed the longest timeout of
  // any setting (63 ticks of 255 cycles, 16,065 cycles) plus DROP_SETTLE, so by then every slot has been freed by
  // an acknowledgment, a replay that is acknowledged or a drop, whatever the setting.
  localparam int CONFIG_TAKE_BOUND = 30000;
  localparam int CFGLOCK_PROBES = 4;     // packets sent after replay_en returns to 1, each losing its first ack
  localparam int EVENT_RESET_CYCLES = 6; // cycles into a tx reset after which events must be idle
  localparam int MIN_TX_RESET = 4;       // shortest tx_rst_n pulse
  localparam int POWER_ON_RESET = 16;    // tx cycles of tx_rst_n low at power-on, and before a configuration phase
  localparam int RUN_CYCLES = 40000;     // watchdog of a run, and of a configuration phase from its reset
  localparam int TX_RESET_TAIL = 5;      // cycles after tx_rst_n rises in which the tx logic is still in reset
  // The tracker enters reset three tx cycles after tx_rst_n falls and asserts the rx side at once; four rx cycles
  // cover that and one rx register.
  localparam int ACK_RESET_RX_CYCLES = 4;
  localparam int DISCARD_MIN = 30;       // data packets the ingress must take in 300 cycles while store_en is 0
  localparam int PRINT_LIMIT = 3;
  localparam int ERROR_LIMIT = 300;

  // WRITE QUEUE BOUNDS (doc/spec.rst, "Write queue hazard")
  // The top's write queue holds 26 flits and gives up at most one a cycle. A fresh flit enters it in the cycle in
  // which it is loaded into the link's output register, so with out_ready always high it is pushed one cycle before
  // it shows on the link. A slot's timeout falls at the latest TIMEOUT_FALL_LATENCY cycles after the cycle
  // c + timeout * tick, where c is the cycle in which the copy's last flit left: two registers to the wheel's
  // arming, four cycles from the start of the firing tick to the timeout, and one cycle of margin.
  localparam int WRITE_QUEUE_DEPTH = 26;
  localparam int TIMEOUT_FALL_LATENCY = 7;
  // In the starvation run the tick is 64 cycles long, and the delays of replays are compared at equal phases of it.
  localparam int STARVE_TICK = 64;

  // ACK CLASSES
  localparam int ACK_RELEASE = 0;
  localparam int ACK_STALE = 1;
  localparam int ACK_EITHER = 2;

  // PACKETS
  class packet_c;
    int           id;
    bit           cfg;
    int           flits;
    logic [511:0] data [4];
    logic [7:0]   len;
    logic [23:0]  seq;
    logic [15:0]  dest;
    logic [1:0]   inj;
    bit           lose_all;
    int           taken_flits;
    int           taken_cycle [4];
    int           epoch;
    bit           on_link;
    int           slot;
    int           gen;
    int           use_index;
    int           copies;
    int           replays;
    int           last_send;
    int           timeout_low;
    int           tick_low;
    bit           timed;              // replays are also held to the upper bound of the timeout
    int           timeout_high;
    int           tick_high;
    bit           acked;
    bit           ack_uncertain;
    int           ack_cycle;
    int           ack_ready_count;
    int           release_sure;
    bit           dropped;
    bit           released;
    int           replay_after_ack;
    bit           lose_first;         // the ack of the first copy is lost
    bit           calm_sample;        // its first replay gives the calm delay at its tick phase
    bit           delay_sample;       // its first replay is measured in the starved link delay phase
    int           pop_low;            // earliest cycle in which its last flit can leave the write queue
    bit           drop_late;          // reported once as not dropped while replay_en is 0
  endclass

  typedef struct {
    packet_c     packet;
    int          slot;
    int          gen;
    int          due;
  } pending_ack_t;

  typedef struct {
    int          cycle;
    int          lanes;
    int          slot [4];
    int          kind [4];
  } transfer_t;

  // MODEL STATE
  packet_c      slot_owner [SLOTS];
  int           slot_gen [SLOTS];
  int           slot_uses [SLOTS];
  packet_c      fresh_expected [$];
  packet_c      link_packet;
  bit           skip_packet;
  logic [10:0]  skip_tags;
  int           link_index;
  bit           link_replay;
  pending_ack_t pending_acks [$];
  transfer_t    transfers [$];
  int           transfer_base;        // index of transfers[0] among all transfers
  int           match_states [$];     // transfers that the stale events seen so far may have reached
  int           corr_expected [SLOTS];
  int           corr_seen [SLOTS];
  int           uncorr_expected [SLOTS];
  int           uncorr_seen [SLOTS];
  int           epoch;
  int           next_packet_id;

  // CONFIGURATION AS TAKEN AT THE INGRESS
  int          cfg_timeout;
  int          cfg_tick;
  int          cfg_retry;
  bit          cfg_store_en;
  bit          cfg_replay_en;
  int          cfg_inject;
  int          old_timeout;
  int          old_tick;
  int          old_retry;
  bit          old_replay_en;
  int          cfg_change_cycle;

  // CLOCK DOMAIN STATE
  int          tx_cycle;
  int          rx_cycle;
  int          ready_count;           // tx cycles with out_ready high
  int          tx_reset_hold;
  int          tx_reset_start;
  int          tx_reset_end;
  bit          tx_in_reset;
  int          tx_reset_start_rx;
  bit          tx_reset_flag_rx;
  bit          tx_reset_active;       // tx_rst_n low from the drive of its first cycle on
  bit          no_packet_since_reset;
  int          rx_reset_hold;
  bit          checking;
  bit          no_flit_since_reset;
  bit          no_ack_since_reset;
  bit          out_valid_prev;
  bit          out_ready_prev;
  logic [511:0] out_data_prev;
  logic [63:0] out_fields_prev;

  // INGRESS DRIVER
  packet_c     in_packet;
  int          in_index;
  bit          in_presented;
  packet_c     config_queue [$];
  packet_c     tail_config [$];       // offered once the data budget is spent, right after the last data packet
  int          tail_offer_cycle;      // tx cycle in which the first flit of the last tail configuration was offered
  bit          collect_packets;       // new data packets are also kept in collected
  packet_c     collected [$];
  int unsigned data_packets_taken;
  int unsigned discarded_packets;
  int unsigned config_packets_taken;

  // TRAFFIC POLICY (set by the test thread at falling edges of tx_clk)
  bit          send_data;
  int unsigned flits_min;
  int unsigned flits_max;
  int unsigned in_gap_percent;
  int unsigned out_ready_percent;
  int unsigned ack_loss_percent;
  int unsigned ack_dup_percent;
  int unsigned ack_delay_min;
  int unsigned ack_delay_max;
  int unsigned ack_bogus_percent;
  int unsigned lose_all_percent;
  bit          ack_hold;
  int unsigned replay_window;         // out_ready cycles after an ack in which an issued replay may still appear
  bit          first_access_after_reset;
  bit          timed_packets;         // new data packets get the upper bound check of their timeout
  bit          lose_first_new;        // new data packets lose the ack of their first copy
  int          data_budget;           // data packets still to send, or -1 for no limit
  packet_c     last_data_packet;

  // ACK DRIVER
  bit          ack_presented;
  bit          rx_first_access;
  bit          tx_reset_ended;        // a tx reset ended since the last rx cycle
  packet_c     lane_packet [4];

  // RESULTS
  int unsigned error_count;
  string       first_error;
  int unsigned class_count [string];
  int unsigned fresh_packets;
  int unsigned replay_packets;
  int unsigned link_flits;
  int unsigned acks_sent;
  int unsigned stale_expected_low;
  int unsigned stale_expected_high;
  int unsigned stale_seen;
  int unsigned drops_seen;
  int unsigned drops_replay_off;      // drops before the retry limit, which only replay_en 0 allows
  int          max_drop_age;          // largest cycles from a copy leaving to its drop while replay_en is 0
  int unsigned corr_total;
  int unsigned uncorr_total;
  int unsigned max_replay_delay;
  int          delay_min_id;          // only packets from this id on count for max_replay_delay

  // STARVED LINK DELAY (starve run)
  // A first replay's delay is its first flit's cycle less (the cycle in which the copy left + timeout * tick). Its
  // part that the tick's phase sets is removed by comparing each measured replay with the calm replay of a copy that
  // left at the same phase of the tick.
  int          calm_delay_at [STARVE_TICK];   // calm delay of a copy that left at this phase, or -1
  int          calm_phases [$];               // phases with a calm delay, in the order found
  bit          delay_phase;                   // the measured phase picks copies to lose
  int          delay_target;                  // index into calm_phases of the next copy to lose
  int          delay_next_cycle;              // earliest cycle for the next lost copy
  int          delay_samples;                 // measured replays
  int          delay_lost;                    // copies picked
  int          max_link_delay;                // largest measured delay beyond the calm delay at its phase

  // WRITE QUEUE HAZARD (starve run)
  bit          hazard_check;                  // the bound on the write queue is kept (out_ready always high)
  int          hazard_pop_next;               // earliest cycle in which the next pushed flit can leave the queue
  int          hazard_full_cycles;            // cycles in which the write queue was seen full
  int          hazard_lost;                   // copies picked whose timeout falls while their last flit is queued
  int          hazard_cases;                  // first replays whose timeout fell while their last flit was queued

  // RANDOM NUMBERS
  // A private xorshift generator, so both simulators draw the same sequence for a seed.
  longint unsigned rng;

  function automatic longint unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic int pick(int n);
    longint unsigned r;
    r = next_random();
    return int'(r % longint'(n));
  endfunction

  function automatic int pick_range(int low, int high);
    return low + pick(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return pick(100) < int'(percent);
  endfunction

  function automatic logic [511:0] random_flit();
    logic [511:0] flit;
    for (int i = 0; i < 8; i++) begin
      flit[64*i +: 64] = next_random();
    end
    return flit;
  endfunction

  // FAILURE REPORTING
  // Failures are counted by class, so that one repeated fault does not hide the others.
  task automatic fail(string message, string kind = "");
    string key;
    key = (kind == "") ? message : kind;
    error_count++;
    if (error_count == 1) begin
      first_error = $sformatf("tx cycle %0d: %s", tx_cycle, message);
    end
    if (!class_count.exists(key)) begin
      class_count[key] = 0;
    end
    class_count[key]++;
    if (class_count[key] <= PRINT_LIMIT) begin
      $display("ERROR tx cycle %0d: %s", tx_cycle, message);
    end
    if (error_count >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("packets: fresh %0d replayed %0d, flits %0d, data packets taken %0d, discarded %0d, %s %0d",
             fresh_packets, replay_packets, link_flits, data_packets_taken, discarded_packets, "configuration packets",
             config_packets_taken);
    $display("events: drop %0d corrected %0d uncorrectable %0d stale %0d (expected %0d to %0d), acks sent %0d",
             drops_seen, corr_total, uncorr_total, stale_seen, stale_expected_low, stale_expected_high, acks_sent);
    $display("drops before the retry limit with replay_en 0: %0d", drops_replay_off);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (class_count[key]) begin
        $display("failures %6d  %s", class_count[key], key);
      end
      $display("BENCH FAIL %0d errors, first at %s", error_count, first_error);
      $error("%0d errors, first at %s", error_count, first_error);
    end
    $finish;
  endtask

  // CONFIGURATION BOUNDS
  // A new setting reaches the tracker some cycles after its packet is taken and acts at the next tick boundary, so
  // for a while either value may apply.
  function automatic bit config_recent();
    return tx_cycle - cfg_change_cycle < CONFIG_SETTLE;
  endfunction

  function automatic int timeout_low();
    int value;
    value = cfg_timeout;
    if (config_recent() && old_timeout < value) begin
      value = old_timeout;
    end
    return value;
  endfunction

  function automatic int tick_low();
    int value;
    value = cfg_tick;
    if (config_recent() && old_tick < value) begin
      value = old_tick;
    end
    return value;
  endfunction

  function automatic int timeout_high();
    int value;
    value = cfg_timeout;
    if (config_recent() && old_timeout > value) begin
      value = old_timeout;
    end
    return value;
  endfunction

  function automatic int tick_high();
    int value;
    value = cfg_tick;
    if (config_recent() && old_tick > value) begin
      value = old_tick;
    end
    return value;
  endfunction

  function automatic int retry_low();
    int value;
    value = cfg_retry;
    if (config_recent() && old_retry < value) begin
      value = old_retry;
    end
    return value;
  endfunction

  function automatic int retry_high();
    int value;
    value = cfg_retry;
    if (config_recent() && old_retry > value) begin
      value = old_retry;
    end
    return value;
  endfunction

  function automatic bit replay_enabled_surely_off();
    return !cfg_replay_en && !(config_recent() && old_replay_en);
  endfunction

  function automatic bit replay_enabled_surely_on();
    return cfg_replay_en && !(config_recent() && !old_replay_en);
  endfunction

  function automatic int clamp_timeout(int value);
    return (value < 2) ? 2 : value;
  endfunction

  function automatic int clamp_tick(int value);
    return (value < 4) ? 4 : value;
  endfunction

  // Earliest cycle at which a copy sent at last_send can time out.
  function automatic int earliest_timeout(packet_c p);
    return p.last_send + (p.timeout_low - 1) * p.tick_low;
  endfunction

  // Handles are tested for null apart, because the simulator may evaluate both sides of &&.
  function automatic bit holds_live(packet_c p, int gen);
    if (p == null) begin
      return 1'b0;
    end
    if (p.released) begin
      return 1'b0;
    end
    return gen < 0 || p.gen == gen;
  endfunction

  function automatic bit copy_sent(packet_c p);
    if (p == null) begin
      return 1'b0;
    end
    return p.copies > 0;
  endfunction

  function automatic bit config_at_ingress();
    if (in_packet == null) begin
      return 1'b0;
    end
    return in_packet.cfg;
  endfunction

  // MODEL RESET
  task automatic clear_model();
    for (int s = 0; s < SLOTS; s++) begin
      slot_owner[s] = null;
      slot_gen[s] = 0;
      slot_uses[s] = 0;
      corr_expected[s] = 0;
      corr_seen[s] = 0;
      uncorr_expected[s] = 0;
      uncorr_seen[s] = 0;
    end
    fresh_expected.delete();
    link_packet = null;
    link_index = 0;
    link_replay = 1'b0;
    pending_acks.delete();
    clear_transfers();
    in_packet = null;
    in_index = 0;
    in_presented = 1'b0;
    cfg_timeout = RESET_TIMEOUT;
    cfg_tick = RESET_TICK;
    cfg_retry = RESET_RETRY;
    cfg_store_en = 1'b1;
    cfg_replay_en = 1'b1;
    cfg_inject = 0;
    old_timeout = RESET_TIMEOUT;
    old_tick = RESET_TICK;
    old_retry = RESET_RETRY;
    old_replay_en = 1'b1;
    cfg_change_cycle = -CONFIG_SETTLE;
    hazard_pop_next = 0;
    epoch++;
  endtask

  // INGRESS: A FLIT TAKEN
  task automatic ingress_taken();
    packet_c p;
    p = in_packet;
    p.taken_cycle[in_index] = tx_cycle;
    p.taken_flits = in_index + 1;
    if (in_index == 0) begin
      if (p.cfg) begin
        apply_config(p);
        config_packets_taken++;
      end else if (!cfg_store_en) begin
        // Taken and discarded: the packet is neither stored nor sent.
        discarded_packets++;
      end else begin
        p.inj = 2'(cfg_inject);
        p.epoch = epoch;
        fresh_expected.push_back(p);
        data_packets_taken++;
      end
    end
    in_index++;
    in_presented = 1'b0;
    if (in_index == p.flits) begin
      in_packet = null;
      in_index = 0;
    end
  endtask

  task automatic apply_config(packet_c p);
    int timeout;
    int tick;
    timeout = clamp_timeout(int'(p.data[0][5:0]));
    tick = clamp_tick(int'(p.data[0][15:8]));
    old_timeout = cfg_timeout;
    old_tick = cfg_tick;
    old_retry = cfg_retry;
    old_replay_en = cfg_replay_en;
    cfg_timeout = timeout;
    cfg_tick = tick;
    cfg_retry = int'(p.data[0][19:16]);
    cfg_store_en = p.data[0][24];
    cfg_replay_en = p.data[0][25];
    cfg_inject = int'(p.data[0][33:32]);
    cfg_change_cycle = tx_cycle;
    // A shorter tick speeds up the wheel for packets already armed, and a longer one slows it down.
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_owner[s] != null) begin
        if (slot_owner[s].tick_low > tick) begin
          slot_owner[s].tick_low = tick;
        end
        if (slot_owner[s].tick_high < tick) begin
          slot_owner[s].tick_high = tick;
        end
      end
    end
  endtask

  // LINK: A FLIT TAKEN
  task automatic link_taken();
    packet_c      p;
    int           s;
    logic [511:0] mask;
    int           pop_low;
    s = int'(out_slot);
    link_flits++;

    // FIRST FLIT: identify the packet
    if (link_packet == null) begin
      if (out_replay === 1'b0) begin
        if (fresh_expected.size() == 0) begin
          fail("fresh packet on the link with no data packet taken at the ingress", "fresh packet without ingress");
          skip_packet = !out_last;
          skip_tags = {out_slot, out_gen, out_replay};
          return;
        end
        p = fresh_expected[0];
        fresh_slot_check(p, s);
        link_replay = 1'b0;
      end else begin
        p = slot_owner[s];
        if (!holds_live(p, int'(out_gen))) begin
          fail($sformatf("replay of slot %0d generation %0d, which holds no live packet (%0d cycles after a tx reset)",
                         s, out_gen, tx_cycle - tx_reset_end), "replay of a slot without a live packet");
          link_packet = null;
          skip_packet = !out_last;
          skip_tags = {out_slot, out_gen, out_replay};
          return;
        end
        replay_check(p);
        link_replay = 1'b1;
      end
      link_packet = p;
      link_index = 0;
    end
    p = link_packet;

    // EVERY FLIT
    if (out_slot !== 8'(p.slot) || out_gen !== 2'(p.gen) || out_replay !== link_replay) begin
      fail($sformatf("packet %0d flit %0d: slot %0d gen %0d replay %b, expected slot %0d gen %0d replay %b", p.id,
                     link_index, out_slot, out_gen, out_replay, p.slot, p.gen, link_replay),
           "slot tags change inside a packet");
    end
    if (out_len !== p.len || out_seq !== p.seq || out_dest !== p.dest) begin
      fail($sformatf("packet %0d flit %0d: header len %0d seq %0d dest %0d, expected %0d %0d %0d", p.id, link_index,
                     out_len, out_seq, out_dest, p.len, p.seq, p.dest), "header differs");
    end
    if (out_last !== (link_index == p.flits - 1)) begin
      fail($sformatf("packet %0d flit %0d of %0d: out_last %b", p.id, link_index, p.flits, out_last),
           "out_last misplaced");
    end
    if (!link_replay) begin
      if (p.taken_flits <= link_index || p.taken_cycle[link_index] >= tx_cycle) begin
        fail($sformatf("packet %0d flit %0d on the link before the ingress took it", p.id, link_index),
             "fresh flit ahead of the ingress");
      end
      if (out_data !== p.data[link_index]) begin
        fail($sformatf("packet %0d flit %0d: fresh data differs", p.id, link_index), "fresh data differs");
      end
      if (out_err !== 1'b0) begin
        fail($sformatf("packet %0d flit %0d: out_err on a fresh flit", p.id, link_index), "out_err on a fresh flit");
      end
    end else begin
      mask = '1;
      if (p.inj == 2'd2) begin
        mask[63:0] = '0;
      end
      if (((out_data ^ p.data[link_index]) & mask) !== '0) begin
        fail($sformatf("packet %0d flit %0d: replay data differs (injection %0d)", p.id, link_index, p.inj),
             "replay data differs");
      end
      if (out_err !== (p.inj == 2'd2)) begin
        fail($sformatf("packet %0d flit %0d: out_err %b with injection %0d", p.id, link_index, out_err, p.inj),
             "out_err differs");
      end
      if (p.inj == 2'd1 || p.inj == 2'd3) begin
        corr_expected[p.slot]++;
      end
      if (p.inj == 2'd2) begin
        uncorr_expected[p.slot]++;
      end
    end

    // WRITE QUEUE: a fresh flit was pushed in the last cycle, so it leaves the queue in this cycle at the earliest,
    // and after every flit pushed before it. A copy whose timeout falls before its last flit can leave loses its
    // first ack.
    if (!link_replay && hazard_check) begin
      pop_low = (hazard_pop_next > tx_cycle) ? hazard_pop_next : tx_cycle;
      hazard_pop_next = pop_low + 1;
      if (link_index == p.flits - 1) begin
        p.pop_low = pop_low;
        if (p.copies == 0 && tx_cycle + timeout_high() * tick_high() + TIMEOUT_FALL_LATENCY < pop_low) begin
          p.lose_first = 1'b1;
          hazard_lost++;
        end
      end
    end

    // STARVED LINK DELAY: one copy at a time loses its first ack, at a phase of the tick with a calm delay
    if (!link_replay && delay_phase && link_index == p.flits - 1 && p.copies == 0 && p.slot % 4 == 0 &&
        tx_cycle >= delay_next_cycle && tx_cycle % STARVE_TICK == calm_phases[delay_target]) begin
      p.lose_first = 1'b1;
      p.delay_sample = 1'b1;
      delay_lost++;
      delay_target = (delay_target + 1) % calm_phases.size();
      delay_next_cycle = tx_cycle + 2 * STARVE_TICK;
    end

    // LAST FLIT: the copy has left, and the receiver may acknowledge it
    if (link_index == p.flits - 1) begin
      if (!link_replay) begin
        void'(fresh_expected.pop_front());
        fresh_packets++;
      end else begin
        replay_packets++;
      end
      p.copies++;
      no_packet_since_reset = 1'b0;
      p.last_send = tx_cycle;
      p.timeout_low = timeout_low();
      p.tick_low = tick_low();
      p.timeout_high = timeout_high();
      p.tick_high = tick_high();
      schedule_ack(p);
      link_packet = null;
    end else begin
      link_index++;
    end
  endtask

  // A fresh packet takes a free slot with the next generation.
  task automatic fresh_slot_check(packet_c p, int s);
    packet_c previous;
    if ($isunknown(out_slot) || s >= SLOTS) begin
      fail($sformatf("packet %0d: slot %0d out of range", p.id, s));
      return;
    end
    previous = slot_owner[s];
    if (previous != null) begin
      if (!previous.released && !previous.dropped && !previous.acked) begin
        fail($sformatf("packet %0d takes slot %0d, still held by packet %0d that was never acknowledged", p.id, s,
                       previous.id), "slot reused before its release");
      end
      previous.released = 1'b1;
    end
    if (int'(out_gen) != (slot_gen[s] + 1) % 4) begin
      fail($sformatf("packet %0d in slot %0d: generation %0d, expected %0d", p.id, s, out_gen, (slot_gen[s] + 1) % 4),
           "generation not advanced by one");
    end
    slot_gen[s] = int'(out_gen);
    slot_uses[s]++;
    slot_owner[s] = p;
    p.on_link = 1'b1;
    p.slot = s;
    p.gen = int'(out_gen);
    p.use_index = slot_uses[s];
  endtask

  // A replay comes only after a timeout, within the retry limit, and not long after an acknowledgment.
  task automatic replay_check(packet_c p);
    int delay;
    int phase;
    if (p.dropped) begin
      fail($sformatf("packet %0d in slot %0d replayed after its drop event", p.id, p.slot), "replay after drop");
    end
    if (tx_cycle <= earliest_timeout(p)) begin
      fail($sformatf("packet %0d in slot %0d replayed %0d cycles after it was sent, timeout at least %0d", p.id,
                     p.slot, tx_cycle - p.last_send, (p.timeout_low - 1) * p.tick_low), "replay before its timeout");
    end
    if (p.timed && tx_cycle > p.last_send + p.timeout_high * p.tick_high + REPLAY_LATENCY) begin
      fail($sformatf("packet %0d in slot %0d replayed %0d cycles after it was sent, timeout at most %0d and %0d more",
                     p.id, p.slot, tx_cycle - p.last_send, p.timeout_high * p.tick_high, REPLAY_LATENCY),
           "replay later than its timeout");
    end
    if (p.replays >= retry_high()) begin
      fail($sformatf("packet %0d in slot %0d replayed a %0d. time with retry limit %0d", p.id, p.slot,
                     p.replays + 1, cfg_retry), "replay beyond the retry limit");
    end
    if (replay_enabled_surely_off()) begin
      fail($sformatf("packet %0d in slot %0d replayed while replay_en is 0", p.id, p.slot), "replay while disabled");
    end
    if (p.acked && !p.ack_uncertain && ready_count - p.ack_ready_count > int'(replay_window)) begin
      fail($sformatf("packet %0d in slot %0d replayed %0d link cycles after its acknowledgment", p.id, p.slot,
                     ready_count - p.ack_ready_count), "replay long after the acknowledgment");
    end
    if (p.acked) begin
      p.release_sure = tx_cycle + REPLAY_SETTLE;
      p.replay_after_ack++;
    end
    delay = tx_cycle - (p.last_send + p.timeout_low * p.tick_low);
    if (p.id >= delay_min_id && delay > int'(max_replay_delay)) begin
      max_replay_delay = delay;
    end
    phase = p.last_send % STARVE_TICK;
    if (p.replays == 0 && p.calm_sample) begin
      if (calm_delay_at[phase] < 0) begin
        calm_delay_at[phase] = delay;
        calm_phases.push_back(phase);
      end else if (calm_delay_at[phase] != delay) begin
        fail($sformatf("starve: calm delays %0d and %0d at tick phase %0d", calm_delay_at[phase], delay, phase),
             "calm replay delay not set by the tick phase");
      end
    end
    if (p.replays == 0 && p.delay_sample) begin
      delay_samples++;
      $display("starve: replay of slot %0d at tick phase %0d, %0d cycles beyond the calm delay", p.slot, phase,
               delay - calm_delay_at[phase]);
      if (delay - calm_delay_at[phase] > max_link_delay) begin
        max_link_delay = delay - calm_delay_at[phase];
      end
    end
    if (p.replays == 0 && p.pop_low > 0 &&
        p.last_send + p.timeout_high * p.tick_high + TIMEOUT_FALL_LATENCY < p.pop_low) begin
      hazard_cases++;
    end
    p.replays++;
  endtask

  // ACK AGENT: SCHEDULE
  task automatic schedule_ack(packet_c p);
    pending_ack_t a;
    if (p.lose_all || (p.lose_first && p.copies == 1) || chance(ack_loss_percent)) begin
      return;
    end
    a.packet = p;
    a.slot = p.slot;
    a.gen = p.gen;
    a.due = rx_cycle + pick_range(ack_delay_min, ack_delay_max);
    pending_acks.push_back(a);
    if (chance(ack_dup_percent)) begin
      a.due = rx_cycle + pick_range(ack_delay_min, ack_delay_max + 20);
      pending_acks.push_back(a);
    end
  endtask

  // ACK AGENT: CLASSIFY A LANE AT ITS TRANSFER
  function automatic int classify(packet_c p);
    if (p == null) begin
      return ACK_STALE;
    end
    if (p.epoch != epoch || p.dropped || p.released) begin
      return ACK_STALE;
    end
    if (p.acked) begin
      if (!p.ack_uncertain && tx_cycle > p.release_sure) begin
        return ACK_STALE;
      end
      return ACK_EITHER;
    end

    // First acknowledgment of the packet
    p.acked = 1'b1;
    p.ack_cycle = tx_cycle;
    p.ack_ready_count = ready_count;
    p.release_sure = tx_cycle + ACK_SETTLE;
    // A timeout may have pinned the slot for a replay, which delays the release until the replay's reads return.
    if (tx_cycle + ACK_SETTLE >= earliest_timeout(p)) begin
      p.release_sure = 32'h7fff_ffff;
    end
    // The retry limit, or replay_en 0, may drop the packet in the same cycle; then the ack is stale.
    if ((p.replays >= retry_low() || !replay_enabled_surely_on()) && tx_cycle + ACK_SETTLE >= earliest_timeout(p)) begin
      p.ack_uncertain = 1'b1;
      return ACK_EITHER;
    end
    return ACK_RELEASE;
  endfunction

  task automatic record_transfer();
    transfer_t t;
    int        kind;
    t.cycle = tx_cycle;
    t.lanes = 0;
    for (int lane = 0; lane < 4; lane++) begin
      t.slot[lane] = int'(ack_slot[8*lane +: 8]);
      t.kind[lane] = -1;
      if (ack_valid[lane]) begin
        t.lanes++;
        acks_sent++;
        kind = ACK_STALE;
        // Two lanes with one slot and generation in one cycle release once, and neither is stale.
        for (int other = 0; other < lane; other++) begin
          if (ack_valid[other] && lane_packet[other] != null && lane_packet[other] == lane_packet[lane]) begin
            kind = t.kind[other];
          end
        end
        if (kind == ACK_STALE) begin
          kind = classify(lane_packet[lane]);
        end
        t.kind[lane] = kind;
        if (kind == ACK_STALE) begin
          stale_expected_low++;
        end
        if (kind != ACK_RELEASE) begin
          stale_expected_high++;
        end
      end
    end
    transfers.push_back(t);
  endtask

  // STALE EVENTS
  // Transfers leave the clock crossing in order, one per tracker cycle, and each raises at most one stale event. An
  // ack that is stale or not depending on a race may or may not raise one, so the bench keeps every position in the
  // transfer list that the events seen so far can have reached; a transfer with a surely stale lane is never passed
  // over. The events are wrong only when no position is left.
  function automatic bit transfer_explains(transfer_t t, int count, int slot);
    int  sure;
    int  either;
    bit  slot_ok;
    sure = 0;
    either = 0;
    slot_ok = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid(t, lane) && t.kind[lane] != ACK_RELEASE) begin
        // The event names the lowest stale lane, so no surely stale lane may come before it.
        if (sure == 0 && t.slot[lane] == slot) begin
          slot_ok = 1'b1;
        end
        if (t.kind[lane] == ACK_STALE) begin
          sure++;
        end else begin
          either++;
        end
      end
    end
    return slot_ok && count >= sure && count <= sure + either;
  endfunction

  function automatic bit lane_valid(transfer_t t, int lane);
    return t.kind[lane] >= 0;
  endfunction

  function automatic int either_stale(transfer_t t);
    int either;
    either = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid(t, lane) && t.kind[lane] == ACK_EITHER) begin
        either++;
      end
    end
    return either;
  endfunction

  function automatic int sure_stale(transfer_t t);
    int sure;
    sure = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid(t, lane) && t.kind[lane] == ACK_STALE) begin
        sure++;
      end
    end
    return sure;
  endfunction

  task automatic stale_event(int count, int slot);
    int next_states [$];
    int last;
    bit known;
    last = transfer_base + transfers.size() - 1;
    foreach (match_states[i]) begin
      for (int j = match_states[i] + 1; j <= last; j++) begin
        if (transfer_explains(transfers[j - transfer_base], count, slot)) begin
          known = 1'b0;
          foreach (next_states[k]) begin
            if (next_states[k] == j) begin
              known = 1'b1;
            end
          end
          if (!known && next_states.size() < 64) begin
            next_states.push_back(j);
          end
        end
        if (sure_stale(transfers[j - transfer_base]) > 0) begin
          break;
        end
      end
    end
    if (next_states.size() == 0) begin
      fail($sformatf("stale event count %0d slot %0d matches no ack transfer still open", count, slot),
           "stale event does not match the acks");
      return;
    end
    match_states = next_states;
    prune_transfers();
  endtask

  // A position moves past transfers that can raise no event any more, and dies when the next transfer after it with
  // a surely stale lane is too old to raise its event yet.
  task automatic age_transfers();
    int  alive [$];
    int  dead_at;
    bit  dead;
    bit  known;
    int  j;
    dead_at = -1;
    foreach (match_states[i]) begin
      j = match_states[i] + 1;
      while (j < transfer_base + transfers.size()) begin
        if (sure_stale(transfers[j - transfer_base]) > 0) begin
          break;
        end
        if (either_stale(transfers[j - transfer_base]) > 0 &&
            tx_cycle - transfers[j - transfer_base].cycle <= STALE_AGE) begin
          break;
        end
        j++;
      end
      match_states[i] = j - 1;
    end
    foreach (match_states[i]) begin
      dead = 1'b0;
      for (int j = match_states[i] + 1; j < transfer_base + transfers.size(); j++) begin
        if (sure_stale(transfers[j - transfer_base]) > 0) begin
          if (tx_cycle - transfers[j - transfer_base].cycle > STALE_AGE) begin
            dead = 1'b1;
            dead_at = j;
          end
          break;
        end
      end
      known = 1'b0;
      foreach (alive[k]) begin
        if (alive[k] == match_states[i]) begin
          known = 1'b1;
        end
      end
      if (!dead && !known) begin
        alive.push_back(match_states[i]);
      end
    end
    if (alive.size() == 0 && match_states.size() > 0) begin
      fail($sformatf("stale ack of slot %0d (transfer of tx cycle %0d) raised no stale event",
                     transfers[dead_at - transfer_base].slot[0], transfers[dead_at - transfer_base].cycle),
           "stale ack without a stale event");
      alive.push_back(dead_at);
    end
    match_states = alive;
    prune_transfers();
  endtask

  // Transfers at or before every position are settled.
  task automatic prune_transfers();
    int lowest;
    lowest = match_states[0];
    foreach (match_states[i]) begin
      if (match_states[i] < lowest) begin
        lowest = match_states[i];
      end
    end
    while (transfers.size() > 0 && transfer_base <= lowest) begin
      void'(transfers.pop_front());
      transfer_base++;
    end
  endtask

  task automatic clear_transfers();
    transfer_base = transfer_base + transfers.size();
    transfers.delete();
    match_states.delete();
    match_states.push_back(transfer_base - 1);
  endtask

  // EVENT OUTPUTS
  task automatic check_events();
    packet_c p;
    int      s;
    if (evt_drop_valid === 1'b1) begin
      drops_seen++;
      s = int'(evt_drop_slot);
      p = slot_owner[s];
      if (!holds_live(p, -1) || p.dropped) begin
        fail($sformatf("drop event for slot %0d, which holds no live packet", s), "drop of a free slot");
      end else begin
        // With replay_en 0 a timed-out packet is dropped whatever its retry count.
        if (p.replays < retry_low()) begin
          if (replay_enabled_surely_on()) begin
            fail($sformatf("drop of packet %0d in slot %0d after %0d replays, retry limit %0d, replay_en 1", p.id, s,
                           p.replays, cfg_retry), "drop before the retry limit");
          end else begin
            drops_replay_off++;
          end
        end
        if (!cfg_replay_en && tx_cycle - p.last_send > max_drop_age) begin
          max_drop_age = tx_cycle - p.last_send;
        end
        if (p.acked && !p.ack_uncertain && tx_cycle > p.ack_cycle + ACK_SETTLE) begin
          fail($sformatf("drop of packet %0d in slot %0d, acknowledged in tx cycle %0d", p.id, s, p.ack_cycle),
               "drop after an acknowledgment");
        end
        if (tx_cycle <= earliest_timeout(p)) begin
          fail($sformatf("drop of packet %0d in slot %0d before its timeout", p.id, s), "drop before the timeout");
        end
        p.dropped = 1'b1;
      end
    end else if (evt_drop_valid !== 1'b0) begin
      fail("evt_drop_valid unknown");
    end
    if (evt_corr_valid === 1'b1) begin
      corr_seen[evt_corr_slot]++;
      corr_total++;
    end
    if (evt_uncorr_valid === 1'b1) begin
      uncorr_seen[evt_uncorr_slot]++;
      uncorr_total++;
    end
    if (evt_stale_count !== 3'd0) begin
      if (evt_stale_count > 3'd4 || $isunknown(evt_stale_count)) begin
        fail($sformatf("evt_stale_count %0d", evt_stale_count));
      end else begin
        stale_seen += int'(evt_stale_count);
        stale_event(int'(evt_stale_count), int'(evt_stale_slot));
      end
    end
  endtask

  // REPLAY OFF: while replay_en is surely 0, a copy that has timed out is dropped (an evt_drop for its slot) within
  // DROP_SETTLE cycles of its latest timeout, unless it was acknowledged. Each packet is reported once.
  task automatic check_drops_due();
    packet_c p;
    if (!replay_enabled_surely_off()) begin
      return;
    end
    for (int s = 0; s < SLOTS; s++) begin
      p = slot_owner[s];
      if (p != null) begin
        if (!p.released && !p.dropped && !p.acked && !p.drop_late && p.copies > 0 && link_packet != p &&
            tx_cycle > p.last_send + p.timeout_high * p.tick_high + DROP_SETTLE) begin
          p.drop_late = 1'b1;
          fail($sformatf("packet %0d in slot %0d not dropped %0d cycles after it was sent with replay_en 0, %s %0d",
                         p.id, s, tx_cycle - p.last_send, "timeout at most", p.timeout_high * p.tick_high),
               "timed-out packet not dropped while replay_en is 0");
        end
      end
    end
  endtask

  // ECC events match the replayed flits once everything is quiet.
  task automatic check_ecc_events();
    for (int s = 0; s < SLOTS; s++) begin
      if (corr_seen[s] != corr_expected[s] || uncorr_seen[s] != uncorr_expected[s]) begin
        fail($sformatf("slot %0d: %0d corrected and %0d uncorrectable events, expected %0d and %0d", s, corr_seen[s],
                       uncorr_seen[s], corr_expected[s], uncorr_expected[s]),
             "ECC events differ from the replayed flits");
      end
    end
  endtask

  // TX CYCLE: OBSERVE
  // Runs at the rising edge that ends a cycle, before the bench's own inputs change.
  task automatic tx_observe();
    logic [63:0] fields;
    tx_in_reset = (tx_rst_n !== 1'b1);
    fields = {3'd0, out_last, out_slot, out_gen, out_replay, out_err, out_len, out_seq, out_dest};

    if (trace) begin
      $write("tx %0d rst %b in %b/%b cfg %b last %b | out %b/%b slot %0d gen %0d rp %b last %b err %b len %0d | ",
             tx_cycle, tx_rst_n, in_valid, in_ready, in_cfg, in_last, out_valid, out_ready, out_slot, out_gen,
             out_replay, out_last, out_err, out_len);
      $display("drop %b corr %b unc %b stale %0d slot %0d", evt_drop_valid, evt_corr_valid, evt_uncorr_valid,
               evt_stale_count, evt_stale_slot);
    end
    if (!checking) begin
      return;
    end

    // RESET
    // in_ready and out_valid fall in the first cycle of tx_rst_n low; the rest of the logic follows three cycles
    // later, so events may still come out in the first cycles.
    if (tx_in_reset) begin
      if (in_ready !== 1'b0) begin
        fail($sformatf("in_ready high in cycle %0d of tx reset", tx_cycle - tx_reset_start),
             "in_ready high during tx reset");
      end
      if (out_valid !== 1'b0) begin
        fail($sformatf("out_valid high in cycle %0d of tx reset", tx_cycle - tx_reset_start),
             "out_valid high during tx reset");
      end
      if (tx_cycle - tx_reset_start >= EVENT_RESET_CYCLES) begin
        if (evt_drop_valid !== 1'b0 || evt_corr_valid !== 1'b0 || evt_uncorr_valid !== 1'b0 ||
            evt_stale_count !== 3'd0) begin
          fail("event active during tx reset", "event active during tx reset");
        end
      end
      out_valid_prev = 1'b0;
      return;
    end
    // Every packet was lost in the reset, so nothing may leave before a new flit is taken.
    if (no_flit_since_reset && out_valid !== 1'b0) begin
      fail($sformatf("out_valid high %0d cycles after tx reset, before any flit was taken", tx_cycle - tx_reset_end),
           "egress offers a flit from before the tx reset");
    end
    if (no_flit_since_reset && (evt_drop_valid !== 1'b0 || evt_corr_valid !== 1'b0 || evt_uncorr_valid !== 1'b0)) begin
      fail($sformatf("drop or ECC event %0d cycles after tx reset, before any flit was taken", tx_cycle - tx_reset_end),
           "event from before the tx reset");
    end
    if (no_ack_since_reset && evt_stale_count !== 3'd0) begin
      fail($sformatf("stale event %0d cycles after tx reset, before any ack was taken", tx_cycle - tx_reset_end),
           "event from before the tx reset");
    end
    if (tx_cycle - tx_reset_end < SWEEP_CYCLES - 2 && in_ready !== 1'b0) begin
      fail($sformatf("in_ready high %0d cycles after tx reset, before the wheel sweep can end",
                     tx_cycle - tx_reset_end), "in_ready high during the sweep");
    end

    // INGRESS
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      no_flit_since_reset = 1'b0;
      ingress_taken();
    end else if (in_ready !== 1'b0 && in_ready !== 1'b1) begin
      fail("in_ready unknown");
    end

    // WRITE QUEUE: a full queue seen from the link
    if (hazard_check) begin
      hazard_observe();
    end

    // LINK: a flit offered stays until taken
    if (out_valid_prev && !out_ready_prev) begin
      if (out_valid !== 1'b1 || out_data !== out_data_prev || fields !== out_fields_prev) begin
        fail("out_* changed while a flit waited for out_ready", "egress not held under back-pressure");
      end
    end
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      ready_count++;
      // The rest of a packet that could not be identified, as long as its tags stay the same
      if (skip_packet && {out_slot, out_gen, out_replay} === skip_tags) begin
        skip_packet = !out_last;
      end else begin
        skip_packet = 1'b0;
        link_taken();
      end
    end else if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail("out_valid unknown");
    end else if (out_ready === 1'b1) begin
      ready_count++;
    end
    out_valid_prev = (out_valid === 1'b1);
    out_ready_prev = (out_ready === 1'b1);
    out_data_prev = out_data;
    out_fields_prev = fields;

    // EVENTS
    check_events();
    check_drops_due();
    age_transfers();
  endtask

  // TX CYCLE: DRIVE
  task automatic tx_drive();
    bit next_rst;
    next_rst = 1'b1;
    if (tx_reset_hold > 0) begin
      next_rst = 1'b0;
      tx_reset_hold--;
      if (tx_rst_n === 1'b1) begin
        tx_reset_start = tx_cycle;
        tx_reset_start_rx = rx_cycle;
        tx_reset_active = 1'b1;
        tx_reset_flag_rx = 1'b1;
        no_flit_since_reset = 1'b1;
        no_ack_since_reset = 1'b1;
        no_packet_since_reset = 1'b1;
        clear_model();
      end
    end else if (tx_rst_n !== 1'b1) begin
      tx_reset_end = tx_cycle;
      tx_reset_active = 1'b0;
      tx_reset_ended = 1'b1;
    end
    tx_rst_n <= next_rst;

    // INGRESS: hold an offered flit until taken
    if (!next_rst) begin
      in_valid <= 1'b0;
    end else if (!in_presented) begin
      if (in_packet == null) begin
        in_packet = next_packet();
        in_index = 0;
      end
      if (in_packet != null && (first_access_after_reset && tx_cycle == tx_reset_end || !chance(in_gap_percent))) begin
        present_flit();
      end else begin
        in_valid <= 1'b0;
      end
    end

    out_ready <= next_rst && (out_ready_percent >= 100 || chance(out_ready_percent));
  endtask

  task automatic present_flit();
    packet_c p;
    p = in_packet;
    in_valid <= 1'b1;
    in_data <= p.data[in_index];
    in_last <= (in_index == p.flits - 1);
    in_cfg <= (in_index == 0) ? p.cfg : 1'b0;
    // Header fields count on the first flit only, so later flits carry other values.
    in_len <= (in_index == 0) ? p.len : 8'(next_random());
    in_seq <= (in_index == 0) ? p.seq : 24'(next_random());
    in_dest <= (in_index == 0) ? p.dest : 16'(next_random());
    in_presented = 1'b1;
  endtask

  // The next packet: a queued configuration packet first, else a new data packet when data is enabled.
  function automatic packet_c next_packet();
    packet_c p;
    if (config_queue.size() > 0) begin
      return config_queue.pop_front();
    end
    if (!send_data || data_budget == 0) begin
      if (tail_config.size() > 0) begin
        tail_offer_cycle = tx_cycle;
        return tail_config.pop_front();
      end
      return null;
    end
    if (data_budget > 0) begin
      data_budget--;
    end
    p = new();
    p.id = next_packet_id;
    next_packet_id++;
    p.cfg = 1'b0;
    p.flits = pick_range(flits_min, flits_max);
    p.len = 8'(((p.flits - 1) << 6) | pick(64));
    p.seq = 24'(next_random());
    p.dest = 16'(next_random());
    for (int i = 0; i < 4; i++) begin
      p.data[i] = random_flit();
    end
    p.lose_all = chance(lose_all_percent);
    p.epoch = epoch;
    p.release_sure = 32'h7fff_ffff;
    p.timed = timed_packets;
    p.lose_first = lose_first_new;
    last_data_packet = p;
    if (collect_packets) begin
      collected.push_back(p);
    end
    return p;
  endfunction

  // RX CYCLE: OBSERVE AND DRIVE
  task automatic rx_observe();
    bit in_reset;
    in_reset = (rx_rst_n !== 1'b1);
    if (trace) begin
      $display("rx %0d (tx %0d) rst %b ack %b/%b slots %h gens %h", rx_cycle, tx_cycle, rx_rst_n, ack_valid, ack_ready,
               ack_slot, ack_gen);
    end
    if (checking) begin
      if (in_reset && ack_ready !== 1'b0) begin
        fail("ack_ready high during rx reset", "ack_ready high during rx reset");
      end
      // The tx logic stays in reset until five cycles after tx_rst_n rises.
      if ((tx_reset_active || tx_cycle - tx_reset_end < TX_RESET_TAIL) &&
          rx_cycle - tx_reset_start_rx >= ACK_RESET_RX_CYCLES && ack_ready !== 1'b0) begin
        fail("ack_ready high during tx reset", "ack_ready high during tx reset");
      end
    end
    // Acks taken after tx_rst_n fell are lost with the rest of the tx state.
    if (!in_reset && !tx_reset_active && ack_presented && ack_ready === 1'b1) begin
      no_ack_since_reset = 1'b0;
      record_transfer();
      ack_presented = 1'b0;
    end
  endtask

  task automatic rx_drive();
    bit           next_rst;
    logic [3:0]   valid;
    logic [31:0]  slots;
    logic [7:0]   gens;
    int           lane;
    int           s;
    next_rst = 1'b1;
    if (rx_reset_hold > 0) begin
      next_rst = 1'b0;
      rx_reset_hold--;
      if (rx_rst_n === 1'b1) begin
        mark_acks_uncertain();
      end
    end else if (rx_rst_n !== 1'b1 && checking) begin
      rx_first_access = 1'b1;
    end
    rx_rst_n <= next_rst;

    // The link partner is reset with the port, so acks of packets sent before a tx reset are dropped.
    if (tx_reset_flag_rx) begin
      tx_reset_flag_rx = 1'b0;
      tx_reset_start_rx = rx_cycle;
      ack_presented = 1'b0;
      pending_acks.delete();
    end
    if (tx_reset_active) begin
      ack_presented = 1'b0;
    end

    if (ack_presented) begin
      return;
    end
    valid = 4'd0;
    slots = 32'd0;
    gens = 8'd0;
    for (int i = 0; i < 4; i++) begin
      lane_packet[i] = null;
    end
    // After a tx reset the link partner has nothing to acknowledge until a new packet has left the store. A stale
    // ack is offered in the first rx cycle after each tx reset ends, the power-on reset included, and is held until
    // ack_ready rises: every slot is free then, so it must raise a stale event. Its lane, slot and generation come
    // from the rx cycle count, so the run's random sequence stays as it was.
    if (tx_reset_ended && !tx_reset_active && checking) begin
      lane = rx_cycle % 4;
      s = (rx_cycle * 37) % 256;
      valid[lane] = 1'b1;
      slots[8*lane +: 8] = 8'(s);
      gens[2*lane +: 2] = 2'(rx_cycle / 4);
      lane_packet[lane] = null;
    end else if (!ack_hold && !tx_reset_active && !no_packet_since_reset) begin
      // Due acks go to random lanes; an ack whose slot was taken twice since is not sent (ordering bound).
      for (int i = 0; i < pending_acks.size() && valid != 4'hf; i++) begin
        if (pending_acks[i].due <= rx_cycle) begin
          if (pending_acks[i].packet.epoch != epoch ||
              slot_uses[pending_acks[i].slot] - pending_acks[i].packet.use_index > 1) begin
            pending_acks.delete(i);
            i--;
            continue;
          end
          lane = pick(4);
          while (valid[lane]) begin
            lane = (lane + 1) % 4;
          end
          valid[lane] = 1'b1;
          slots[8*lane +: 8] = 8'(pending_acks[i].slot);
          gens[2*lane +: 2] = 2'(pending_acks[i].gen);
          lane_packet[lane] = pending_acks[i].packet;
          pending_acks.delete(i);
          i--;
          // The same ack on a second lane in one cycle
          if (valid != 4'hf && chance(ack_dup_percent)) begin
            int second;
            second = lane;
            while (valid[second]) begin
              second = (second + 1) % 4;
            end
            valid[second] = 1'b1;
            slots[8*second +: 8] = slots[8*lane +: 8];
            gens[2*second +: 2] = gens[2*lane +: 2];
            lane_packet[second] = lane_packet[lane];
          end
        end
      end
      // Acks for no live packet: a generation two ahead of the slot's last one can match nothing. One is offered
      // in the first cycle after an rx reset if nothing else is due.
      if (valid != 4'hf && (chance(ack_bogus_percent) || rx_first_access && valid == 4'd0)) begin
        lane = pick(4);
        while (valid[lane]) begin
          lane = (lane + 1) % 4;
        end
        // Slots from SLOTS to 255 are out of range and always stale.
        s = pick(256);
        valid[lane] = 1'b1;
        slots[8*lane +: 8] = 8'(s);
        gens[2*lane +: 2] = (s < SLOTS) ? 2'((slot_gen[s] + 2) % 4) : 2'(pick(4));
        lane_packet[lane] = null;
      end
    end
    ack_valid <= valid;
    ack_slot <= slots;
    ack_gen <= gens;
    ack_presented = (valid != 4'd0);
    rx_first_access = 1'b0;
    if (!tx_reset_active) begin
      tx_reset_ended = 1'b0;
    end
  endtask

  // Acks near an rx reset may be lost inside the store.
  task automatic mark_acks_uncertain();
    for (int i = 0; i < transfers.size(); i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (transfers[i].kind[lane] == ACK_STALE) begin
          transfers[i].kind[lane] = ACK_EITHER;
        end
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_owner[s] != null) begin
        if (slot_owner[s].acked && tx_cycle - slot_owner[s].ack_cycle < 4 * STALE_AGE) begin
          slot_owner[s].ack_uncertain = 1'b1;
        end
      end
    end
  endtask

  // CLOCKS
  always @(posedge tx_clk) begin
    tx_observe();
    tx_cycle = tx_cycle + 1;
    tx_drive();
    if (tx_cycle >= int'(cycle_limit)) begin
      fail($sformatf("watchdog: run not finished after %0d tx cycles", cycle_limit));
      finish_run();
    end
  end

  always @(posedge rx_clk) begin
    rx_observe();
    rx_cycle = rx_cycle + 1;
    rx_drive();
  end

  // TEST STEPS (run at falling edges of tx_clk)
  task automatic wait_cycles(int n);
    repeat (n) begin
      @(negedge tx_clk);
    end
  endtask

  task automatic send_config(int timeout, int tick, int retry, bit store_en, bit replay_en, int inject,
                             int flits = 1);
    config_queue.push_back(make_config(timeout, tick, retry, store_en, replay_en, inject, flits));
    while (config_queue.size() > 0 || config_at_ingress()) begin
      wait_cycles(1);
    end
  endtask

  function automatic packet_c make_config(int timeout, int tick, int retry, bit store_en, bit replay_en, int inject,
                                          int flits = 1);
    packet_c p;
    p = new();
    p.id = -1;
    p.cfg = 1'b1;
    p.flits = flits;
    p.len = 8'((flits - 1) << 6);
    p.seq = 24'd0;
    p.dest = 16'd0;
    for (int i = 0; i < 4; i++) begin
      p.data[i] = random_flit();
    end
    p.data[0][5:0] = 6'(timeout);
    p.data[0][7:6] = 2'd0;
    p.data[0][15:8] = 8'(tick);
    p.data[0][19:16] = 4'(retry);
    p.data[0][24] = store_en;
    p.data[0][25] = replay_en;
    p.data[0][33:32] = 2'(inject);
    return p;
  endfunction

  task automatic set_acks(int loss, int dup, int delay_min, int delay_max, int bogus);
    ack_loss_percent = loss;
    ack_dup_percent = dup;
    ack_delay_min = delay_min;
    ack_delay_max = delay_max;
    ack_bogus_percent = bogus;
  endtask

  function automatic int live_packets();
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (holds_live(slot_owner[s], -1)) begin
        if (!slot_owner[s].dropped && !slot_owner[s].acked) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // Stops new data, acknowledges every copy, and waits until every packet is acknowledged or dropped.
  task automatic drain(int limit = 20000);
    int waited;
    send_data = 1'b0;
    ack_hold = 1'b0;
    lose_all_percent = 0;
    set_acks(0, 0, 2, 20, 0);
    out_ready_percent = 100;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_owner[s] != null) begin
        slot_owner[s].lose_all = 1'b0;
      end
    end
    waited = 0;
    while ((in_packet != null || fresh_expected.size() > 0 || live_packets() > 0 || pending_acks.size() > 0 ||
            link_packet != null) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("drain: %0d packets neither acknowledged nor dropped after %0d cycles, %0d not on the link",
                     live_packets(), limit, fresh_expected.size()), "packets left after drain");
    end
    wait_cycles(STALE_AGE + 40);
    if (transfers.size() > 0) begin
      wait_cycles(STALE_AGE);
    end
    check_ecc_events();
  endtask

  task automatic traffic(int low, int high);
    send_data = 1'b1;
    flits_min = low;
    flits_max = high;
  endtask

  task automatic tx_reset_pulse(int length);
    if (length < MIN_TX_RESET) begin
      fail($sformatf("bench: tx reset pulse of %0d cycles, shorter than the minimum", length));
    end
    tx_reset_hold = length;
    wait_cycles(length + 1);
  endtask

  task automatic rx_reset_pulse(int length);
    rx_reset_hold = length;
    // rx cycles are a little longer than tx cycles
    wait_cycles(length + 3);
  endtask

  task automatic wait_in_ready(int limit);
    int waited;
    waited = 0;
    while (in_ready !== 1'b1 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("in_ready still low %0d cycles after reset", limit), "in_ready not back after reset");
    end
  endtask

  // TESTS
  // Sustained mix of fresh and replayed packets with the link always ready; measures flits per 1000 cycles.
  task automatic test_workload();
    int start_flits;
    int start_cycle;
    send_config(10, 8, 3, 1'b1, 1'b1, 0);
    set_acks(10, 5, 10, 50, 3);
    out_ready_percent = 100;
    traffic(1, 4);
    wait_cycles(1500);
    start_flits = link_flits;
    start_cycle = tx_cycle;
    wait_cycles(3000);
    $display("FIGURE link_flits_per_kcycle %0d", (link_flits - start_flits) * 1000 / (tx_cycle - start_cycle));
    $display("replayed packets %0d of %0d", replay_packets, replay_packets + fresh_packets);
    drain();
  endtask

  // Back-to-back one-flit packets, link always ready. The run ends with the configuration phase of one-flit packets
  // (cfglock_after_reset).
  task automatic test_oneflit();
    int start_flits;
    int start_cycle;
    int rate;
    set_acks(0, 0, 5, 40, 0);
    out_ready_percent = 100;
    traffic(1, 1);
    wait_cycles(500);
    start_flits = link_flits;
    start_cycle = tx_cycle;
    wait_cycles(2000);
    rate = (link_flits - start_flits) * 1000 / (tx_cycle - start_cycle);
    $display("one-flit packets: link flits per 1000 cycles %0d", rate);
    if (rate < 1000) begin
      fail($sformatf("one-flit packets: the link carried %0d flits per 1000 cycles, not one every cycle", rate));
    end
    drain();
  endtask

  // SUSTAINED ONE-FLIT MIX
  // From a tx reset: the given timeout in ticks of 64 cycles, retry limit 15; one-flit packets offered in every cycle,
  // the link always ready, each copy (fresh or replayed) acknowledged 2 to 30 rx cycles after it leaves, the given
  // share of the acknowledgments lost copy by copy. Lost copies time out together at each tick boundary, so the
  // replay issue must start replays as fast as the link takes them whenever the ingress waits for a slot, whatever
  // the share of replays. After 3,000 cycles the link must carry a flit in every cycle of each of 20 windows of
  // 1,000 cycles. The run oneflit makes three such phases: timeout 4 with 40% and with 60% lost, and timeout 2 with
  // 70% lost. Each phase has the watchdog of a run of its own.
  localparam int MIX_SETTLE = 3000;
  localparam int MIX_WINDOWS = 20;
  localparam int MIX_WINDOW = 1000;
  localparam int MIX_TICK = 64;

  task automatic mix_after_reset(int timeout, int loss);
    string name;
    int start_flits;
    int start_replays;
    int start_packets;
    int window_flits;
    int worst;
    int worst_window;
    cycle_limit = tx_cycle + RUN_CYCLES;
    send_data = 1'b0;
    data_budget = -1;
    lose_all_percent = 0;
    lose_first_new = 1'b0;
    timed_packets = 1'b0;
    ack_hold = 1'b0;
    in_gap_percent = 0;
    out_ready_percent = 100;
    tx_reset_pulse(POWER_ON_RESET);
    name = $sformatf("mix_timeout%0d_loss%0d", timeout, loss);
    $display("%s: one-flit phase after a tx reset of %0d cycles from tx cycle %0d", name, POWER_ON_RESET,
             tx_reset_start);
    wait_in_ready(400);
    send_config(timeout, MIX_TICK, 15, 1'b1, 1'b1, 0);
    set_acks(loss, 0, 2, 30, 0);
    traffic(1, 1);
    wait_cycles(MIX_SETTLE);
    worst = MIX_WINDOW;
    worst_window = -1;
    start_replays = replay_packets;
    start_packets = replay_packets + fresh_packets;
    for (int w = 0; w < MIX_WINDOWS; w++) begin
      start_flits = link_flits;
      wait_cycles(MIX_WINDOW);
      window_flits = link_flits - start_flits;
      if (window_flits < worst) begin
        worst = window_flits;
        worst_window = w;
      end
    end
    $display("%s: worst window %0d of %0d carried %0d flits in %0d cycles; %0d of %0d packets on the link replayed",
             name, worst_window, MIX_WINDOWS, worst, MIX_WINDOW, replay_packets - start_replays,
             replay_packets + fresh_packets - start_packets);
    $display("FIGURE %s_worst_window_flits %0d", name, worst);
    if (worst < MIX_WINDOW) begin
      fail($sformatf("%s: window %0d carried %0d flits in %0d cycles, not one every cycle", name, worst_window, worst,
                     MIX_WINDOW), $sformatf("link idle under the one-flit mix, timeout %0d, %0d%% lost", timeout, loss));
    end
    drain();
  endtask

  // ONE-FLIT REPLAY BACKLOG
  // Timeout 2 ticks of 255 cycles, retry limit 15. 200 one-flit packets are offered back to back from three cycles
  // after a tick boundary, so that all are armed in one bucket; the acknowledgment of each first copy is lost and
  // each replay is acknowledged 2 rx cycles after it leaves. After the first replay, the next 150 replayed flits
  // must take 150 cycles. The tick boundary is found from a probe packet: with the link idle, a replay leaves
  // BACKLOG_REPLAY_DELAY cycles after the tick boundary at which it times out (measured on the RTL: the wheel's
  // tick, the replay issue, the metadata read, the bank read and the egress).
  localparam int BACKLOG_PACKETS = 200;
  localparam int BACKLOG_MEASURED = 150;
  localparam int BACKLOG_TICK = 255;
  localparam int BACKLOG_REPLAY_DELAY = 22;

  task automatic backlog_oneflit();
    int start;
    int start_replays;
    int first_cycle;
    int replay_cycle;
    int boundary;
    int measured_flits;
    int measured_cycles;
    send_config(2, BACKLOG_TICK, 15, 1'b1, 1'b1, 0);
    wait_cycles(CONFIG_SETTLE);
    set_acks(0, 0, 2, 2, 0);
    lose_first_new = 1'b1;
    start_replays = replay_packets;
    data_budget = 1;
    traffic(1, 1);
    while (replay_packets == start_replays) begin
      wait_cycles(1);
    end
    replay_cycle = tx_cycle;
    send_data = 1'b0;
    data_budget = -1;
    boundary = replay_cycle - BACKLOG_REPLAY_DELAY;
    while (boundary + 3 < tx_cycle) begin
      boundary += BACKLOG_TICK;
    end
    wait_cycles(boundary + 3 - tx_cycle);
    $display("backlog: probe replayed at tx cycle %0d, packets offered from tx cycle %0d", replay_cycle, tx_cycle);
    start = fresh_packets;
    start_replays = replay_packets;
    data_budget = BACKLOG_PACKETS;
    traffic(1, 1);
    while (fresh_packets - start < BACKLOG_PACKETS) begin
      wait_cycles(1);
    end
    send_data = 1'b0;
    data_budget = -1;
    lose_first_new = 1'b0;
    while (replay_packets == start_replays) begin
      wait_cycles(1);
    end
    first_cycle = tx_cycle;
    start = link_flits;
    while (link_flits - start < BACKLOG_MEASURED && tx_cycle - first_cycle < 4 * BACKLOG_TICK) begin
      wait_cycles(1);
    end
    measured_flits = link_flits - start;
    measured_cycles = tx_cycle - first_cycle;
    $display("backlog: after the first replay, %0d replayed flits took %0d cycles (%0d replays in all so far)",
             measured_flits, measured_cycles, replay_packets - start_replays);
    $display("FIGURE backlog_cycles_per_150_flits %0d", measured_cycles);
    if (measured_flits < BACKLOG_MEASURED || measured_cycles > BACKLOG_MEASURED) begin
      fail($sformatf("backlog: after the first replay, %0d replayed flits took %0d cycles, not one every cycle",
                     measured_flits, measured_cycles), "link idle under a one-flit replay backlog");
    end
    drain();
  endtask

  // A replay-heavy phase, then a replay-off phase, then a replay-only phase. With replay_en 0, packets whose acks
  // are lost time out and are dropped, none replayed (doc/interface.rst, table of configuration fields). Then packets
  // whose acks are lost are sent with replay_en 0 and a timeout far longer than the phase; a configuration packet
  // enables replays and shortens the tick, so that they all time out within a few ticks, and the backlog alone must
  // fill the link.
  localparam int REPLAY_OFF_PACKETS = 160;

  task automatic test_replay();
    int start;
    int start_flits;
    int start_cycle;
    int start_drops;
    int start_replays;
    int rate;
    int waited;
    send_config(4, 8, 3, 1'b1, 1'b1, 0);
    set_acks(60, 5, 10, 40, 0);
    traffic(1, 4);
    wait_cycles(2000);
    $display("replay-heavy: replayed %0d of %0d packets", replay_packets, replay_packets + fresh_packets);
    drain();

    // REPLAY OFF: the setting is surely in force before the first packet, so every packet must be dropped and none
    // replayed.
    send_config(4, 8, 3, 1'b1, 1'b0, 0);
    wait_cycles(CONFIG_SETTLE);
    lose_all_percent = 100;
    set_acks(0, 0, 10, 40, 0);
    start = fresh_packets;
    start_drops = drops_seen;
    start_replays = replay_packets;
    data_budget = REPLAY_OFF_PACKETS;
    traffic(1, 4);
    while (fresh_packets - start < REPLAY_OFF_PACKETS) begin
      wait_cycles(1);
    end
    waited = 0;
    while (drops_seen - start_drops < REPLAY_OFF_PACKETS && waited < 4 * 8 + DROP_SETTLE) begin
      wait_cycles(1);
      waited++;
    end
    $display("replay-off: %0d packets whose acks were lost, %0d drops, %0d replays", REPLAY_OFF_PACKETS,
             drops_seen - start_drops, replay_packets - start_replays);
    if (drops_seen - start_drops != REPLAY_OFF_PACKETS || replay_packets != start_replays) begin
      fail($sformatf("replay-off: %0d drops and %0d replays of %0d packets whose acks were lost, replay_en 0",
                     drops_seen - start_drops, replay_packets - start_replays, REPLAY_OFF_PACKETS));
    end
    send_data = 1'b0;
    data_budget = -1;

    // BACKLOG: 63 ticks of 255 cycles, so none of these packets times out while replays are disabled. The setting
    // is surely in force before the first packet is armed. The tick of 8 cycles then brings the armed packets of the
    // two or three buckets used to their timeouts a few cycles apart.
    send_config(63, 255, 3, 1'b1, 1'b0, 0);
    wait_cycles(CONFIG_SETTLE);
    start = fresh_packets;
    data_budget = REPLAY_OFF_PACKETS;
    traffic(1, 4);
    while (fresh_packets - start < REPLAY_OFF_PACKETS) begin
      wait_cycles(1);
    end
    send_data = 1'b0;
    wait_cycles(200);
    lose_all_percent = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_owner[s] != null) begin
        slot_owner[s].lose_all = 1'b0;
      end
    end
    start = replay_packets;
    start_flits = link_flits;
    send_config(4, 8, 3, 1'b1, 1'b1, 0);
    while (link_flits == start_flits) begin
      wait_cycles(1);
    end
    start_flits = link_flits;
    start_cycle = tx_cycle;
    wait_cycles(300);
    rate = (link_flits - start_flits) * 1000 / (tx_cycle - start_cycle);
    $display("replay-only: link flits per 1000 cycles %0d (%0d replays)", rate, replay_packets - start);
    if (rate < 1000) begin
      fail($sformatf("replay-only: the link carried %0d flits per 1000 cycles, not one every cycle", rate));
    end
    send_data = 1'b0;
    data_budget = -1;
    drain();
  endtask

  // The timeout and tick lowered in mid-traffic while acks are lost; every packet must still be replayed or dropped.
  task automatic test_timeout();
    send_config(40, 16, 3, 1'b1, 1'b1, 0);
    set_acks(30, 0, 10, 50, 0);
    traffic(1, 4);
    wait_cycles(600);
    send_config(10, 16, 3, 1'b1, 1'b1, 0);
    wait_cycles(600);
    send_config(3, 6, 3, 1'b1, 1'b1, 0);
    wait_cycles(600);
    send_config(1, 2, 3, 1'b1, 1'b1, 0);
    wait_cycles(600);
    send_config(30, 8, 3, 1'b1, 1'b1, 0);
    wait_cycles(300);
    drain();
  endtask

  // Packets whose acks are always lost are dropped at the retry limit; the limit is then lowered below the count.
  task automatic test_retry();
    send_config(3, 8, 2, 1'b1, 1'b1, 0);
    set_acks(0, 0, 10, 30, 0);
    lose_all_percent = 20;
    traffic(1, 4);
    wait_cycles(1500);
    send_config(3, 8, 0, 1'b1, 1'b1, 0);
    wait_cycles(500);
    send_config(3, 8, 3, 1'b1, 1'b1, 0);
    wait_cycles(800);
    send_config(3, 8, 1, 1'b1, 1'b1, 0);
    wait_cycles(800);
    lose_all_percent = 0;
    drain();
    if (drops_seen == 0) begin
      fail("retry: no drop event seen");
    end
  endtask

  // ECC injection codes 1, 2 and 3 on stored flits, seen on replays as corrections, errors and out_err.
  task automatic test_ecc();
    send_config(3, 8, 3, 1'b1, 1'b1, 0);
    set_acks(40, 0, 10, 30, 0);
    traffic(1, 4);
    for (int code = 1; code <= 4; code++) begin
      send_config(3, 8, 3, 1'b1, 1'b1, code % 4);
      wait_cycles(700);
    end
    drain();
    if (corr_total == 0 || uncorr_total == 0) begin
      fail($sformatf("ecc: %0d corrected and %0d uncorrectable events", corr_total, uncorr_total));
    end
  endtask

  // Every slot full: acks are held, exactly SLOTS packets leave, and the ingress stops until acks return.
  // Configuration packets of one and of several flits pass meanwhile; replays are disabled and then enabled. Then
  // store_en is cleared and set again. The run ends with the configuration phase of four-flit packets
  // (cfglock_after_reset).
  task automatic test_full();
    int start;
    int discard_start;
    send_config(63, 255, 3, 1'b1, 1'b0, 0, 3);
    ack_hold = 1'b1;
    set_acks(0, 0, 5, 30, 0);
    start = fresh_packets;
    traffic(1, 2);
    wait_cycles(1200);
    if (fresh_packets - start != SLOTS) begin
      fail($sformatf("full: %0d packets on the link with every ack held, expected %0d", fresh_packets - start, SLOTS),
           "store capacity differs from SLOTS");
    end
    if (in_ready === 1'b1) begin
      fail("full: in_ready high with every slot held");
    end
    send_data = 1'b0;
    ack_hold = 1'b0;
    wait_cycles(400);
    send_config(2, 4, 3, 1'b1, 1'b1, 0, 2);
    traffic(1, 4);
    set_acks(20, 5, 5, 30, 5);
    wait_cycles(1000);
    drain();

    // With store_en at 0 data packets are taken and discarded, and none reaches the link. A configuration packet
    // behind them in the same stream turns the store on again.
    send_config(2, 4, 3, 1'b0, 1'b1, 0);
    start = fresh_packets;
    discard_start = discarded_packets;
    traffic(1, 4);
    wait_cycles(300);
    if (fresh_packets != start) begin
      fail("full: data packets reached the link while store_en is 0");
    end
    if (discarded_packets - discard_start < DISCARD_MIN) begin
      fail($sformatf("full: the ingress took %0d data packets in 300 cycles while store_en is 0",
                     discarded_packets - discard_start), "data not taken while store_en is 0");
    end
    send_config(2, 4, 3, 1'b1, 1'b1, 0);
    wait_cycles(400);
    if (fresh_packets == start) begin
      fail("full: no data packet reached the link after store_en returned to 1");
    end
    drain();
    reuse_before_replay_sent();
  endtask

  // A slot whose replay copy still waits for the link is acknowledged, released and allocated again at once,
  // because it is the only free slot. The late copy then leaves with the old generation, which must not arm the
  // slot's new generation: nothing was sent in it, so nothing may be replayed from it. The generation compare is
  // made for each slot on its own, so the phase fills the store and frees one chosen slot (REUSE_SLOT), on which the
  // reuse then falls; the mutants check left a stuck compare on slot 22 uncaught when the reuse fell elsewhere.
  localparam int REUSE_SLOT = 22;

  task automatic reuse_before_replay_sent();
    int      start;
    int      tick;
    packet_c first;
    tick = 32;
    send_config(63, tick, 3, 1'b1, 1'b1, 0);
    ack_hold = 1'b1;
    set_acks(0, 0, 5, 15, 0);
    start = fresh_packets;
    data_budget = SLOTS;
    traffic(1, 1);
    while (fresh_packets - start < SLOTS) begin
      wait_cycles(1);
    end

    // Only the packet in REUSE_SLOT is acknowledged, which leaves that slot the only free one.
    for (int i = 0; i < pending_acks.size(); i++) begin
      pending_acks[i].due = (pending_acks[i].packet.slot == REUSE_SLOT) ? rx_cycle : 32'h7fff_ffff;
    end
    ack_hold = 1'b0;
    wait_cycles(60);
    ack_hold = 1'b1;

    // One slot is left. Its packet times out after two ticks, and the link is stopped before the replay leaves.
    send_config(2, tick, 3, 1'b1, 1'b1, 0);
    wait_cycles(3 * tick);
    last_data_packet = null;
    data_budget = 1;
    while (!copy_sent(last_data_packet)) begin
      wait_cycles(1);
    end
    first = last_data_packet;
    if (first.slot != REUSE_SLOT) begin
      fail($sformatf("full: the packet after the release of slot %0d took slot %0d", REUSE_SLOT, first.slot));
    end
    out_ready_percent = 0;
    wait_cycles(3 * tick + 60);
    if (first.replays != 0) begin
      fail("full: a replay left the link while out_ready was low");
    end

    // Its acknowledgment alone releases the slot, which is allocated again with the next generation.
    for (int i = 0; i < pending_acks.size(); i++) begin
      pending_acks[i].due = (pending_acks[i].packet == first) ? rx_cycle : 32'h7fff_ffff;
    end
    ack_hold = 1'b0;
    wait_cycles(60);
    out_ready_percent = 100;
    wait_cycles(4 * tick + 80);
    if (first.replays != 1) begin
      fail($sformatf("full: slot %0d sent %0d replays after its acknowledgment, expected the one that waited",
                     first.slot, first.replays));
    end

    data_budget = -1;
    for (int i = 0; i < pending_acks.size(); i++) begin
      if (pending_acks[i].due == 32'h7fff_ffff) begin
        pending_acks[i].due = rx_cycle + pick(40);
      end
    end
    drain();
  endtask

  // tx_rst_n alone in mid-traffic, with short pulses, and a flit offered in the first cycle after each reset.
  task automatic test_tx_reset();
    send_config(4, 8, 3, 1'b1, 1'b1, 0);
    set_acks(10, 5, 5, 40, 2);
    first_access_after_reset = 1'b1;
    traffic(1, 4);
    for (int i = 0; i < 5; i++) begin
      wait_cycles(300 + pick(300));
      tx_reset_pulse((i % 2 == 0) ? MIN_TX_RESET : MIN_TX_RESET + pick(20));
      wait_in_ready(400);
      if (i == 2) begin
        send_config(4, 8, 3, 1'b1, 1'b1, 0);
      end
    end
    wait_cycles(400);
    first_access_after_reset = 1'b0;
    drain();
  endtask

  // rx_rst_n alone in mid-traffic, with short pulses; acks in flight are lost and their packets replayed.
  task automatic test_rx_reset();
    send_config(4, 8, 3, 1'b1, 1'b1, 0);
    set_acks(5, 5, 3, 20, 2);
    traffic(1, 4);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(200 + pick(300));
      rx_reset_pulse((i % 2 == 0) ? 2 : 2 + pick(20));
    end
    wait_cycles(600);
    drain();
  endtask

  // STARVED LINK CHECK
  // In the starvation run's starved phase, one-flit data packets wait at the ingress in every cycle and the link is
  // always ready, so the data flits inside the top's ingress in cycle c are those accepted up to cycle c-1 less the
  // fresh flits taken from the link up to cycle c. While one of them waits, the egress takes a complete replay
  // packet or that flit in cycle c, unless the fresh path lacks a slot or the write queue is full; the link then
  // idles in cycle c+1. Such an idle cycle fails. The run frees the 55 slots of bank 0 and loses few
  // acknowledgments, so a failure names a full write queue, unless the slot FIFO ran empty.
  bit starve_check;          // set in the starved phase
  int starve_cycles;
  int starve_flits;
  int starve_idle;           // cycles with out_valid low
  int starve_backlog;        // cycles with in_valid high and in_ready low
  int starve_accepted;       // data flits accepted up to the last cycle
  int starve_fresh;          // fresh flits taken from the link up to this cycle
  int starve_waiting_q;      // data flits in the ingress in the last cycle
  bit starve_ready_q;        // out_ready high in the last cycle

  always @(posedge tx_clk) begin
    if (!starve_check) begin
      starve_accepted = 0;
      starve_fresh = 0;
      starve_waiting_q = 0;
      starve_ready_q = 1'b0;
    end else if (checking && tx_rst_n === 1'b1) begin
      starve_cycles++;
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        starve_flits++;
        if (out_replay === 1'b0) begin
          starve_fresh++;
        end
      end
      if (out_valid !== 1'b1) begin
        starve_idle++;
        if (starve_waiting_q > 0 && starve_ready_q && out_ready === 1'b1) begin
          fail($sformatf("starve: link idle while %0d data flits waited in the ingress in the cycle before",
                         starve_waiting_q), "link idle while fresh traffic is held back");
        end
      end
      if (in_valid === 1'b1 && in_ready === 1'b0) begin
        starve_backlog++;
      end
      starve_waiting_q = starve_accepted - starve_fresh;
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        starve_accepted++;
      end
      starve_ready_q = (out_ready === 1'b1);
    end
  end

  // WRITE QUEUE SEEN FROM THE LINK
  // A fresh packet that has begun on the link owns it up to its last flit. While its next flit waits in the ingress
  // and out_ready was high, only a full write queue keeps that flit from being pushed, so a cycle with no flit on
  // the link shows that the queue held all its flits in the cycle before. Those leave at most one a cycle, and every
  // flit pushed later leaves after them.
  task automatic hazard_observe();
    packet_c p;
    p = link_packet;
    if (out_valid === 1'b1 || !out_ready_prev || p == null || link_replay) begin
      return;
    end
    if (p.taken_flits > link_index && p.taken_cycle[link_index] <= tx_cycle - 2) begin
      hazard_full_cycles++;
      if (hazard_pop_next < tx_cycle - 1 + WRITE_QUEUE_DEPTH) begin
        hazard_pop_next = tx_cycle - 1 + WRITE_QUEUE_DEPTH;
      end
    end
  endtask

  // Bank starvation: every slot is held, then only the slots of bank 0 are freed, so every fresh packet writes bank
  // 0 while replays of bank-0 packets wait for its port. The top's ports do not show a read's grant, so the run
  // measures the link: a first replay's delay beyond (the cycle in which its copy left + timeout * tick). The tick
  // stays at 64 cycles, so the held packets of the other banks (armed with 63 ticks) do not time out during the
  // run, and the phase of the tick in which a copy leaves sets part of that delay. Four phases follow:
  // - calm: single bank-0 packets whose first ack is lost, with no other traffic, give the delay at their phases;
  // - starved: one-flit packets every cycle, all to bank 0, 5% of acks lost; the link must not idle while fresh flits
  //   wait (in the ECO revision the refused writes wait in the top's write queue, which must not fill);
  // - starved link delay: the same traffic without random losses; one copy at a time, leaving at a phase that has a
  //   calm delay, loses its first ack, and its replay's delay less the calm delay at that phase is the figure
  //   max_replay_link_delay (doc/spec.rst, "Replay delay under starvation");
  // - write queue hazard: four-flit packets to every bank with the shortest timeout and tick, after the held packets
  //   are released; copies whose timeout falls while their last flit is surely still in the write queue lose their
  //   first ack (doc/spec.rst, "Write queue hazard").
  task automatic test_starve();
    int calm_delay;
    int first_send;
    int waited;
    send_config(63, STARVE_TICK, 3, 1'b1, 1'b1, 0);
    ack_hold = 1'b1;
    set_acks(0, 0, 5, 15, 0);
    first_send = tx_cycle;
    traffic(1, 1);
    while (fresh_packets < SLOTS) begin
      wait_cycles(1);
    end
    send_data = 1'b0;
    for (int i = 0; i < pending_acks.size(); i++) begin
      if (pending_acks[i].slot % 4 != 0) begin
        pending_acks[i].due = 32'h7fff_ffff;
      end
    end
    ack_hold = 1'b0;
    wait_cycles(200);
    replay_window = 100000;

    // CALM: single bank-0 packets whose first ack is lost, with no other traffic. Their replays are held to both
    // bounds of the timeout.
    send_config(2, STARVE_TICK, 3, 1'b1, 1'b1, 0);
    max_replay_delay = 0;
    delay_min_id = next_packet_id;
    timed_packets = 1'b1;
    for (int i = 0; i < 6; i++) begin
      lose_all_percent = 100;
      traffic(1, 1);
      while (in_packet == null) begin
        wait_cycles(1);
      end
      in_packet.calm_sample = 1'b1;
      send_data = 1'b0;
      lose_all_percent = 0;
      wait_cycles(40);
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_owner[s] != null) begin
          slot_owner[s].lose_all = 1'b0;
        end
      end
      wait_cycles(120);
    end
    timed_packets = 1'b0;
    calm_delay = max_replay_delay;
    $display("starve: replay delay beyond the timeout without write traffic up to %0d cycles, at %0d tick phases",
             calm_delay, calm_phases.size());
    if (calm_phases.size() == 0) begin
      fail("starve: no calm replay was seen", "no calm replay");
    end

    // STARVED: one-flit packets every cycle, all to bank 0, some losing their first ack
    max_replay_delay = 0;
    delay_min_id = next_packet_id;
    set_acks(5, 0, 5, 15, 0);
    traffic(1, 1);
    starve_check = 1'b1;
    wait_cycles(500);
    starve_check = 1'b0;
    $display("starve: %0d cycles, %0d link flits, %0d idle link cycles, %0d cycles of in_valid with in_ready low",
             starve_cycles, starve_flits, starve_idle, starve_backlog);
    $display("FIGURE starve_link_flits_per_kcycle %0d", (starve_cycles > 0) ? starve_flits * 1000 / starve_cycles : 0);
    $display("FIGURE starve_idle_cycles %0d", starve_idle);
    $display("FIGURE starve_in_ready_low_cycles %0d", starve_backlog);

    // STARVED LINK DELAY: the same traffic with no random losses, after the replays of the starved phase. In the
    // base revision those wait for a gap in the writes, which comes only when the traffic stops.
    set_acks(0, 0, 5, 15, 0);
    wait_cycles(250);
    delay_target = 0;
    delay_next_cycle = tx_cycle;
    delay_phase = (calm_phases.size() > 0);
    waited = 0;
    while (delay_lost < 6 && waited < 1500) begin
      wait_cycles(1);
      waited++;
    end
    delay_phase = 1'b0;
    wait_cycles(3 * STARVE_TICK);
    send_data = 1'b0;
    $display("starve: replay delay beyond the timeout with writes in every cycle up to %0d cycles, by the cycle the %s",
             max_replay_delay, "writes stopped");
    if (tx_cycle >= first_send + 62 * STARVE_TICK) begin
      fail($sformatf("starve: the measured phases ended %0d cycles after the first held packet, which may time out",
                     tx_cycle - first_send), "starve run too long for its held packets");
    end
    if (delay_samples < 6) begin
      fail($sformatf("starve: %0d of 6 measured replays seen", delay_samples), "measured replays missing");
    end
    $display("starve: %0d measured replays, largest delay beyond the calm delay at the same tick phase %0d cycles",
             delay_samples, max_link_delay);
    $display("FIGURE max_replay_link_delay %0d", max_link_delay);
    for (int i = 0; i < pending_acks.size(); i++) begin
      if (pending_acks[i].due == 32'h7fff_ffff) begin
        pending_acks[i].due = rx_cycle + pick(40);
      end
    end
    drain();
    replay_window = 400;

    // WRITE QUEUE HAZARD: packets of one to four flits with the shortest timeout and tick. Copies whose timeout
    // falls while their last flit is surely queued lose their first ack, and 20% of other acks are lost, so that
    // replay reads refuse writes in the ECO revision and fill the write queue as far as they can.
    send_config(2, 4, 3, 1'b1, 1'b1, 0);
    wait_cycles(CONFIG_SETTLE);
    out_ready_percent = 100;
    set_acks(20, 0, 5, 15, 0);
    traffic(1, 4);
    hazard_check = 1'b1;
    wait_cycles(3000);
    send_data = 1'b0;
    wait_cycles(100);
    hazard_check = 1'b0;
    $display("starve: write queue seen full in %0d cycles, %0d copies lost with their last flit queued at the timeout",
             hazard_full_cycles, hazard_lost);
    $display("FIGURE write_queue_hazards %0d", hazard_cases);
    if (hazard_cases == 0) begin
      $display("note: no replay's timeout fell while its last flit was surely in the write queue; the case is not ",
               "reached in either revision (doc/spec.rst, \"Write queue hazard\")");
    end
    drain();
  endtask

  // Back-pressure from the link and a high rate of duplicate and stale acks.
  task automatic test_backpressure();
    send_config(5, 8, 3, 1'b1, 1'b1, 0);
    set_acks(15, 30, 5, 60, 30);
    traffic(1, 4);
    for (int phase = 0; phase < 5; phase++) begin
      out_ready_percent = 20 + 20 * phase;
      in_gap_percent = (phase % 2 != 0) ? 20 : 0;
      wait_cycles(700);
    end
    in_gap_percent = 0;
    drain();
    stopped_link_replays();
  endtask

  // Four-flit packets whose acks are lost time out while the link is stopped, so their replays reserve more flits
  // than the replay buffer holds. The replays must still leave with their own data once the link runs again.
  // Twelve packets outnumber the four replay requests that the top's credits admit and the three that the
  // replay buffer's twelve flits take, even where a few replays leave before the link stops, so the tracker's
  // picks wait for credits.
  task automatic stopped_link_replays();
    int start;
    int count;
    count = 12;
    send_config(2, 8, 3, 1'b1, 1'b1, 0);
    set_acks(0, 0, 5, 15, 0);
    wait_cycles(50);
    start = fresh_packets;
    lose_all_percent = 100;
    data_budget = count;
    traffic(4, 4);
    while (fresh_packets - start < count) begin
      wait_cycles(1);
    end
    out_ready_percent = 0;
    wait_cycles(300);
    lose_all_percent = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_owner[s] != null) begin
        slot_owner[s].lose_all = 1'b0;
      end
    end
    start = replay_packets;
    out_ready_percent = 100;
    wait_cycles(200);
    $display("stopped link: %0d replays after the link ran again", replay_packets - start);
    if (replay_packets - start < count) begin
      fail($sformatf("stopped link: %0d replays of %0d packets whose acks were lost", replay_packets - start,
                     count));
    end
    data_budget = -1;
    drain();
  endtask

  // CONFIGURATION AFTER LOST PACKETS
  // From a tx reset, a configuration packet turns replay off (timeout 2, tick 16, retry limit 3); then data packets
  // of `flits` flits follow back to back with the link always ready, and no acknowledgment ever arrives. Every slot
  // fills with a packet that times out, which replay_en 0 must drop, so the ingress keeps taking packets. Once SLOTS
  // (220) packets have left on the link, the next data packet whose first flit the ingress takes is the last one,
  // and the configuration packet with replay_en 1 is offered as soon as that packet is complete. It must be taken
  // within CONFIG_TAKE_BOUND cycles and must act: packets that time out afterwards are replayed.
  // The first configuration packet and the traffic are set up by cfglock_start while tx_rst_n is low or before its
  // first low cycle, so that the packet is offered from the first cycle after the reset: tx_drive fetches no packet
  // while it drives tx_rst_n low. The runs cfglock and cfglock1 use the power-on reset; the runs full and oneflit
  // end with the phase after a tx reset of their own (cfglock_after_reset). The phase counts packets, drops and
  // replays from its set-up and cycles from the first cycle of its reset, so it checks the same in both.
  packet_c cfglock_off;
  packet_c cfglock_on;
  int      cfglock_fresh_base;        // fresh_packets when the phase was set up
  int      cfglock_replay_base;       // replay_packets when the phase was set up
  int      cfglock_drop_base;         // drops_seen when the phase was set up
  int      cfglock_taken_base;        // data_packets_taken when the phase was set up

  task automatic cfglock_start(int flits);
    cfglock_fresh_base = fresh_packets;
    cfglock_replay_base = replay_packets;
    cfglock_drop_base = drops_seen;
    cfglock_taken_base = data_packets_taken;
    max_drop_age = 0;
    cfglock_off = make_config(2, 16, 3, 1'b1, 1'b0, 0);
    config_queue.push_back(cfglock_off);
    tail_config.delete();
    lose_all_percent = 100;
    set_acks(0, 0, 5, 30, 0);
    ack_hold = 1'b0;
    out_ready_percent = 100;
    in_gap_percent = 0;
    timed_packets = 1'b0;
    lose_first_new = 1'b0;
    data_budget = -1;
    collected.delete();
    collect_packets = 1'b1;
    traffic(flits, flits);
  endtask

  // The configuration phase as the last phase of a run, after the run's own drain. The phase is set up and the tx
  // reset is requested at the same falling edge, so tx_rst_n falls at the next rising edge before any packet is
  // fetched. The model clears its slots, pending acks and configuration history at the reset (clear_model), as in
  // the run txreset, and the phase gets the watchdog of a run of its own, counted from its set-up.
  task automatic cfglock_after_reset(int flits);
    cycle_limit = tx_cycle + RUN_CYCLES;
    cfglock_start(flits);
    tx_reset_pulse(POWER_ON_RESET);
    $display("cfglock: phase of %0d-flit packets after a tx reset of %0d cycles from tx cycle %0d", flits,
             POWER_ON_RESET, tx_reset_start);
    wait_in_ready(400);
    test_cfglock(flits);
  endtask

  task automatic test_cfglock(int flits);
    int      decision;
    int      taken;
    int      left;
    int      dropped;
    int      late;
    int      deadline;
    int      waited;
    int      replayed;
    int      sent;
    packet_c phase [$];
    packet_c probes [$];
    packet_c p;

    // REPLAY OFF, EVERY PACKET LOST
    while (fresh_packets - cfglock_fresh_base < SLOTS && tx_cycle - tx_reset_start < CONFIG_TAKE_BOUND) begin
      wait_cycles(1);
    end
    if (fresh_packets - cfglock_fresh_base < SLOTS) begin
      fail($sformatf("cfglock: %0d of %0d data packets on the link %0d cycles after the reset",
                     fresh_packets - cfglock_fresh_base, SLOTS, tx_cycle - tx_reset_start),
           "data packets held at the ingress");
      finish_run();
    end
    decision = tx_cycle;
    cfglock_on = make_config(2, 16, 3, 1'b1, 1'b1, 0);
    tail_config.push_back(cfglock_on);
    if (in_packet != null && in_index == 0) begin
      data_budget = 0;
    end else begin
      data_budget = 1;
    end
    $display("cfglock: %0d packets of %0d flits left on the link by tx cycle %0d (%0d after the reset); %0d drops %s",
             fresh_packets - cfglock_fresh_base, flits, decision, decision - tx_reset_start,
             drops_seen - cfglock_drop_base, "so far");

    // THE CONFIGURATION PACKET WITH REPLAY_EN 1
    while (cfglock_on.taken_flits == 0 && tx_cycle - decision < CONFIG_TAKE_BOUND) begin
      wait_cycles(1);
    end
    if (cfglock_on.taken_flits == 0) begin
      fail($sformatf("cfglock: configuration packet with replay_en 1 not taken within %0d cycles; %s %0d of %0d %s, %s",
                     CONFIG_TAKE_BOUND, "the last data packet has", last_data_packet.taken_flits,
                     last_data_packet.flits, "flits taken", (tail_config.size() == 0) ?
                     "the configuration packet was offered" : "the configuration packet was never offered"),
           "configuration packet after data not taken");
      $display("cfglock: in_ready %b, %0d packets on the link, %0d data packets taken, %0d drops", in_ready,
               fresh_packets - cfglock_fresh_base, data_packets_taken - cfglock_taken_base,
               drops_seen - cfglock_drop_base);
      $display("FIGURE cfglock_config_taken_cycles none");
      finish_run();
    end
    taken = cfglock_on.taken_cycle[0];
    collect_packets = 1'b0;
    phase = collected;
    collected.delete();
    $display("cfglock: configuration packet offered %0d cycles and taken %0d cycles after packet %0d left",
             tail_offer_cycle - decision, taken - decision, SLOTS);
    $display("FIGURE cfglock_config_taken_cycles %0d", taken - decision);

    // The replay_en 0 setting was taken before the first data flit and reaches the tracker two cycles after it leaves
    // the ingress buffer (doc/interface.rst, configuration), before any data packet can time out, one tick after it
    // left at the earliest. So none of these packets may be replayed, and each one whose timeout has passed, by the
    // model's upper bound, is dropped.
    left = 0;
    dropped = 0;
    late = 0;
    foreach (phase[i]) begin
      p = phase[i];
      if (p.copies > 0) begin
        left++;
        if (p.dropped) begin
          dropped++;
        end else if (taken > p.last_send + p.timeout_high * p.tick_high + DROP_SETTLE) begin
          late++;
        end
      end
    end
    $display("cfglock: replay_en 0: %0d data packets left on the link, %0d dropped, %0d replays, %0d %s", left,
             dropped, replay_packets - cfglock_replay_base, late, "timed out long before and not dropped");
    $display("FIGURE cfglock_drops_replay_off %0d", dropped);
    $display("FIGURE cfglock_max_drop_age %0d", max_drop_age);
    if (replay_packets != cfglock_replay_base) begin
      fail($sformatf("cfglock: %0d replays while replay_en was 0", replay_packets - cfglock_replay_base));
    end
    if (late != 0 || dropped == 0) begin
      fail($sformatf("cfglock: %0d of %0d packets timed out with replay_en 0 and not dropped, %0d dropped", late,
                     left, dropped));
    end

    // REPLAY ON: once the setting is surely in force, packets that lose their first ack are replayed within their
    // timeout (each is held to its upper bound). The lost packets still held are replayed and then dropped at the
    // retry limit.
    wait_cycles(CONFIG_SETTLE);
    lose_all_percent = 0;
    timed_packets = 1'b1;
    lose_first_new = 1'b1;
    collect_packets = 1'b1;
    data_budget = CFGLOCK_PROBES;
    send_data = 1'b1;
    waited = 0;
    sent = 0;
    while (sent < CFGLOCK_PROBES && waited < 1000) begin
      wait_cycles(1);
      waited++;
      sent = 0;
      foreach (collected[i]) begin
        if (collected[i].copies > 0) begin
          sent++;
        end
      end
    end
    probes = collected;
    collected.delete();
    collect_packets = 1'b0;
    lose_first_new = 1'b0;
    if (sent < CFGLOCK_PROBES) begin
      fail($sformatf("cfglock: %0d of %0d packets on the link 1000 cycles after replay_en 1 was in force", sent,
                     CFGLOCK_PROBES));
    end
    deadline = tx_cycle;
    foreach (probes[i]) begin
      if (probes[i].copies > 0 && probes[i].last_send + 2 * 16 + REPLAY_LATENCY > deadline) begin
        deadline = probes[i].last_send + 2 * 16 + REPLAY_LATENCY;
      end
    end
    while (tx_cycle <= deadline) begin
      wait_cycles(1);
    end
    replayed = 0;
    foreach (probes[i]) begin
      if (probes[i].replays > 0) begin
        replayed++;
      end else begin
        fail($sformatf("cfglock: packet %0d, sent %0d cycles after replay_en 1 was taken, lost its ack and was %s",
                       probes[i].id, probes[i].last_send - taken, "not replayed within its timeout"),
             "no replay after replay_en returned to 1");
      end
    end
    $display("cfglock: replay_en 1: %0d of %0d packets that lost their first ack were replayed; %0d replays in all",
             replayed, CFGLOCK_PROBES, replay_packets - cfglock_replay_base);
    $display("FIGURE cfglock_probes_replayed %0d", replayed);
    timed_packets = 1'b0;
    data_budget = -1;
    drain();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    if (!$value$plusargs("rx_period_ns=%f", rx_period_ns)) begin
      rx_period_ns = 1.0;
    end
    trace = $test$plusargs("trace");
    rng = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    if (rng == 0) begin
      rng = 1;
    end

    tx_clk = 1'b0;
    rx_clk = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 12'd0;
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    in_cfg = 1'b0;
    in_len = 8'd0;
    in_seq = 24'd0;
    in_dest = 16'd0;
    out_ready = 1'b0;
    ack_valid = 4'd0;
    ack_slot = 32'd0;
    ack_gen = 8'd0;

    epoch = 0;
    next_packet_id = 0;
    transfer_base = 0;
    match_states.delete();
    match_states.push_back(-1);
    tx_cycle = 0;
    rx_cycle = 0;
    ready_count = 0;
    tx_reset_hold = POWER_ON_RESET;
    tx_reset_start = 0;
    tx_reset_end = 0;
    tx_in_reset = 1'b1;
    tx_reset_start_rx = 0;
    tx_reset_flag_rx = 1'b0;
    tx_reset_active = 1'b1;
    rx_reset_hold = 16;
    checking = 1'b0;
    no_flit_since_reset = 1'b0;
    no_ack_since_reset = 1'b0;
    no_packet_since_reset = 1'b0;
    skip_tags = '0;
    out_valid_prev = 1'b0;
    out_ready_prev = 1'b0;
    out_data_prev = '0;
    out_fields_prev = '0;
    skip_packet = 1'b0;
    config_queue.delete();
    tail_config.delete();
    tail_offer_cycle = 0;
    collect_packets = 1'b0;
    collected.delete();
    data_packets_taken = 0;
    discarded_packets = 0;
    config_packets_taken = 0;
    send_data = 1'b0;
    flits_min = 1;
    flits_max = 4;
    in_gap_percent = 0;
    out_ready_percent = 100;
    ack_loss_percent = 0;
    ack_dup_percent = 0;
    ack_delay_min = 5;
    ack_delay_max = 30;
    ack_bogus_percent = 0;
    lose_all_percent = 0;
    ack_hold = 1'b0;
    replay_window = 400;
    first_access_after_reset = 1'b0;
    timed_packets = 1'b0;
    lose_first_new = 1'b0;
    data_budget = -1;
    last_data_packet = null;
    ack_presented = 1'b0;
    rx_first_access = 1'b0;
    tx_reset_ended = 1'b0;
    for (int i = 0; i < 4; i++) begin
      lane_packet[i] = null;
    end
    error_count = 0;
    first_error = "";
    fresh_packets = 0;
    replay_packets = 0;
    link_flits = 0;
    acks_sent = 0;
    stale_expected_low = 0;
    stale_expected_high = 0;
    stale_seen = 0;
    drops_seen = 0;
    drops_replay_off = 0;
    max_drop_age = 0;
    corr_total = 0;
    uncorr_total = 0;
    max_replay_delay = 0;
    delay_min_id = 0;
    for (int i = 0; i < STARVE_TICK; i++) begin
      calm_delay_at[i] = -1;
    end
    calm_phases.delete();
    delay_phase = 1'b0;
    delay_target = 0;
    delay_next_cycle = 0;
    delay_samples = 0;
    delay_lost = 0;
    max_link_delay = 0;
    hazard_check = 1'b0;
    hazard_pop_next = 0;
    hazard_full_cycles = 0;
    hazard_lost = 0;
    hazard_cases = 0;
    cycle_limit = RUN_CYCLES;
    clear_model();

    tx_half_high = period_ns * 0.5ns;
    tx_half_low = period_ns * 1ns - tx_half_high;
    rx_half = rx_period_ns * 0.5ns;
    // rx_clk starts at an offset that is no simple fraction of either period.
    rx_phase = 0.313ns;
    $display("test %s seed %0d tx period %0.3f ns rx period %0.3f ns", test_name, seed, period_ns, rx_period_ns);

    fork
      forever begin
        /* verilator lint_off ZERODLY */
        #(tx_half_low) tx_clk = 1'b1;
        #(tx_half_high) tx_clk = 1'b0;
        /* verilator lint_on ZERODLY */
      end
      begin
        /* verilator lint_off ZERODLY */
        #(rx_phase);
        forever begin
          #(rx_half) rx_clk = 1'b1;
          #(rx_half) rx_clk = 1'b0;
        end
        /* verilator lint_on ZERODLY */
      end
    join_none

    // The configuration runs offer their first packet from the first cycle after the power-on reset; the runs full
    // and oneflit end with the same phase after a tx reset.
    if (test_name == "cfglock") begin
      cfglock_start(4);
    end else if (test_name == "cfglock1") begin
      cfglock_start(1);
    end

    // Outputs are judged once the reset, which reaches the partitions through register stages, has acted.
    wait_cycles(10);
    checking = 1'b1;
    no_flit_since_reset = 1'b1;
    no_ack_since_reset = 1'b1;
    no_packet_since_reset = 1'b1;
    wait_in_ready(400);

    case (test_name)
      "workload":     test_workload();
      "oneflit": begin
        test_oneflit();
        mix_after_reset(4, 40);
        mix_after_reset(4, 60);
        mix_after_reset(2, 70);
        cfglock_after_reset(1);
      end
      "replay": begin
        test_replay();
        backlog_oneflit();
      end
      "timeout":      test_timeout();
      "retry":        test_retry();
      "ecc":          test_ecc();
      "full": begin
        test_full();
        cfglock_after_reset(4);
      end
      "txreset":      test_tx_reset();
      "rxreset":      test_rx_reset();
      "starve":       test_starve();
      "backpressure": test_backpressure();
      "cfglock":      test_cfglock(4);
      "cfglock1":     test_cfglock(1);
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
