// Stimulus, reference model and checks of the tracker partition, shared by its testbenches.
module rtb_tracker_env #(
  parameter int SLOTS = 256
) (
  output logic        tx_clk,
  output logic        rst_n = 1'b0,
  output logic        rx_clk,
  output logic        rx_rst_n = 1'b0,
  output logic        scan_en = 1'b0,
  output logic        scan_mode = 1'b0,
  output logic [1:0]  scan_in = '0,
  input  logic [1:0]  scan_out,
  output logic [3:0]  ack_valid = '0,
  output logic [31:0] ack_slot = '0,
  output logic [7:0]  ack_gen = '0,
  input  logic        ack_ready,
  input  logic        sweep_done,
  input  logic        al_valid,
  input  logic [7:0]  al_slot,
  input  logic [1:0]  al_gen,
  output logic        al_take = 1'b0,
  output logic        md_valid = 1'b0,
  output logic [7:0]  md_slot = '0,
  output logic [7:0]  md_len = '0,
  output logic [23:0] md_seq = '0,
  output logic [15:0] md_dest = '0,
  output logic        sn_valid = 1'b0,
  output logic [7:0]  sn_slot = '0,
  output logic [1:0]  sn_gen = '0,
  output logic        sn_replay = 1'b0,
  input  logic        rp_valid,
  input  logic [7:0]  rp_slot,
  input  logic [1:0]  rp_gen,
  input  logic [7:0]  rp_len,
  input  logic [23:0] rp_seq,
  input  logic [15:0] rp_dest,
  output logic        rp_take = 1'b0,
  output logic        rpd_valid = 1'b0,
  output logic [7:0]  rpd_slot = '0,
  output logic [5:0]  cf_timeout = 6'd32,
  output logic [7:0]  cf_tick = 8'd16,
  output logic [3:0]  cf_retry_limit = 4'd3,
  output logic        cf_replay_en = 1'b1,
  input  logic        ev_drop_valid,
  input  logic [7:0]  ev_drop_slot,
  input  logic [2:0]  ev_stale_count,
  input  logic [7:0]  ev_stale_slot
);

  // Every delay and time in this bench is in picoseconds, whatever the build's default unit.
  timeunit 1ps;
  timeprecision 1ps;

  // STATUS OF AN ACKNOWLEDGMENT LANE
  localparam int ST_S = 1;   // stale
  localparam int ST_R = 2;   // releases its slot
  localparam int ST_UD = 3;  // releases, or is stale if a retry-limit drop comes first
  localparam int ST_UP = 4;  // stale or not, depending on an earlier lane of the same packet
  localparam int ST_M = 5;   // same slot and generation as an earlier lane of the entry

  // BOUNDS OF THE ACKNOWLEDGMENT PATH
  // An entry is processed no earlier than LAT_MIN_TX tx cycles after its rx edge and no later than
  // LAT_MAX_RX rx cycles plus LAT_MAX_TX tx cycles after it, one entry a cycle.
  localparam int LAT_MIN_TX = 2;
  localparam int LAT_MAX_RX = 2;
  localparam int LAT_MAX_TX = 12;
  localparam int EV_SLACK_TX = 3;
  localparam int DEFER_TX = 5;
  // Clock crossing (two rx cycles, four tx cycles), four cycles to allocatable, one output register.
  localparam int REUSE_MAX_RX = 2;
  localparam int REUSE_MAX_TX = 10;
  localparam int RELEASE_AFTER_RPD_TX = 7;
  // Replay issue with a credit and a timed-out slot waiting, and allocation with a credit and a free slot.
  localparam int RP_STALL_MAX = 12;
  // Replay credits at reset, one for each entry of the top's replay request queue
  localparam int RP_CREDITS = rtb_pkg::REPLAY_REQ_DEPTH;
  // Replays read and not yet sent, and the bench's own room for replay requests taken from the tracker
  localparam int READS_MAX = 24;
  localparam int RQ_N = READS_MAX + 4;
  localparam int AL_STALL_MAX = 1;
  localparam longint GS = 64'd1048576;

  typedef struct packed {
    longint     due;
    logic [7:0] slot;
    logic [1:0] gen;
    int         allocs;
  } ack_t;

  typedef struct packed {
    longint     cyc;
    logic [7:0] slot;
    logic [1:0] gen;
    logic       replay;
    int         rq_index;
  } sn_t;

  typedef struct packed {
    logic [3:0]  v;
    logic [31:0] slot;
    logic [7:0]  gen;
  } lanes_t;

  typedef struct packed {
    longint     t;
    logic [2:0] count;
    logic [7:0] slot;
  } stale_t;

  typedef struct packed {
    longint     cyc;
    logic [7:0] slot;
    logic [1:0] gen;
  } offer_t;

  // RUN SELECTION
  string   test_name;
  int      seed;
  bit      running = 1'b0;
  bit      verbose = 1'b0;
  bit      checks_on = 1'b0;
  event    tx_done;

  // TIMING, IN TIME UNITS TAKEN AS PS
  longint  t_tx;
  longint  t_rx = 1000;
  longint  pos_t = 0;
  longint  cycle = 0;
  longint  watchdog_ns;

  // RANDOM NUMBERS, ONE GENERATOR FOR EACH PROCESS
  // Each process keeps its own state: the simulator may not see a shared variable change under a waiting process.
  longint unsigned rng_tx = 64'h0;
  longint unsigned rng_rx = 64'h0;
  longint unsigned rng_sq = 64'h0;

  function automatic longint unsigned rng_next(longint unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic longint unsigned rng_seed(int value, int stream);
    return rng_next(64'h9e3779b97f4a7c15 ^ (64'(value) * 64'h2545f4914f6cdd1d) ^ (64'(stream) << 40));
  endfunction

  function automatic int unsigned rnd();
    rng_tx = rng_next(rng_tx);
    return 32'(rng_tx >> 11);
  endfunction

  function automatic int unsigned rx_rnd();
    rng_rx = rng_next(rng_rx);
    return 32'(rng_rx >> 11);
  endfunction

  function automatic int unsigned sq_rnd();
    rng_sq = rng_next(rng_sq);
    return 32'(rng_sq >> 11);
  endfunction

  function automatic int pick_range(int unsigned r, int lo, int hi);
    if (hi <= lo) begin
      return lo;
    end
    return lo + int'(r % 32'(hi - lo + 1));
  endfunction

  function automatic int urange(int lo, int hi);
    return pick_range(rnd(), lo, hi);
  endfunction

  function automatic bit chance(int pct);
    return int'(rnd() % 100) < pct;
  endfunction

  function automatic int rx_urange(int lo, int hi);
    return pick_range(rx_rnd(), lo, hi);
  endfunction

  function automatic bit rx_chance(int pct);
    return int'(rx_rnd() % 100) < pct;
  endfunction

  function automatic int sq_urange(int lo, int hi);
    return pick_range(sq_rnd(), lo, hi);
  endfunction

  function automatic bit sq_chance(int pct);
    return int'(sq_rnd() % 100) < pct;
  endfunction

  function automatic longint tnow();
    return longint'($time);
  endfunction

  // FAILURE
  function automatic void fail(string msg);
    $display("[%0.3f ns] cycle %0d: %s", real'($time) / 1000.0, cycle, msg);
    $display("BENCH FAIL %s: %s", test_name, msg);
    $error("%s", msg);
    $finish;
  endfunction

  // CONFIGURATION DRIVEN ON cf_*, WITH THE PREVIOUS VALUE AND THE TIME OF CHANGE
  int      tick_cur = 16;
  int      tick_prev = 16;
  longint  tick_chg_t = 0;
  int      to_cur = 32;
  int      to_prev = 32;
  longint  to_chg_t = 0;
  int      lim_cur = 3;
  int      lim_prev = 3;
  longint  lim_chg_t = 0;
  bit      ren_cur = 1'b1;
  longint  ren_chg_t = 0;

  function automatic int eff_tick(int v);
    return (v < 4) ? 4 : v;
  endfunction

  function automatic int eff_to(int v);
    return (v < 2) ? 2 : v;
  endfunction

  function automatic int imin(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int imax(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint lmax(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // A new tick or timeout takes effect at the next tick boundary, so both values hold for one old tick.
  function automatic bit tick_mixed();
    return pos_t < tick_chg_t + (longint'(eff_tick(tick_prev)) + 6) * t_tx;
  endfunction

  function automatic int tick_min();
    return tick_mixed() ? imin(eff_tick(tick_prev), eff_tick(tick_cur)) : eff_tick(tick_cur);
  endfunction

  function automatic int tick_max();
    return tick_mixed() ? imax(eff_tick(tick_prev), eff_tick(tick_cur)) : eff_tick(tick_cur);
  endfunction

  function automatic bit to_mixed();
    return pos_t < to_chg_t + (longint'(tick_max()) + 6) * t_tx;
  endfunction

  function automatic bit lim_mixed();
    return pos_t < lim_chg_t + 6 * t_tx;
  endfunction

  function automatic int lim_min();
    return lim_mixed() ? imin(lim_prev, lim_cur) : lim_cur;
  endfunction

  function automatic int lim_max();
    return lim_mixed() ? imax(lim_prev, lim_cur) : lim_cur;
  endfunction

  function automatic bit ren_on_stable();
    return ren_cur && (pos_t >= ren_chg_t + 6 * t_tx);
  endfunction

  function automatic bit ren_off_stable();
    return !ren_cur && (pos_t >= ren_chg_t + 6 * t_tx);
  endfunction

  // Called at a tx_clk falling edge; the value is captured at the next rising edge.
  task automatic set_cfg(int timeout, int tick, int limit, bit replay_en);
    longint t_cap;
    t_cap = pos_t + t_tx;
    if (tick != tick_cur) begin
      tick_prev = tick_cur;
      tick_cur = tick;
      tick_chg_t = t_cap;
    end
    if (timeout != to_cur) begin
      to_prev = to_cur;
      to_cur = timeout;
      to_chg_t = t_cap;
    end
    if (limit != lim_cur) begin
      lim_prev = lim_cur;
      lim_cur = limit;
      lim_chg_t = t_cap;
    end
    if (replay_en != ren_cur) begin
      ren_cur = replay_en;
      ren_chg_t = t_cap;
    end
    cf_timeout = 6'(timeout);
    cf_tick = 8'(tick);
    cf_retry_limit = 4'(limit);
    cf_replay_en = replay_en;
  endtask

  // WHEEL WINDOW: BOUNDS ON TICK BOUNDARIES PASSED, SCALED BY GS
  longint  g_lo = 0;
  longint  g_hi = 0;
  longint  g_hi_hist [4] = '{default: 0};

  // MODEL OF THE SLOT STATE
  bit        m_live [256] = '{default: 0};
  bit [1:0]  m_gen [256] = '{default: 0};
  int        m_allocs [256] = '{default: 0};
  bit        m_taken [256] = '{default: 0};
  bit        m_md [256] = '{default: 0};
  bit        m_sent [256] = '{default: 0};
  bit [7:0]  m_len [256] = '{default: 0};
  bit [23:0] m_seq [256] = '{default: 0};
  bit [15:0] m_dest [256] = '{default: 0};
  bit        m_armed [256] = '{default: 0};
  longint    m_arm_lo [256] = '{default: 0};
  longint    m_arm_hi [256] = '{default: 0};
  int        m_to_lo [256] = '{default: 0};
  int        m_to_hi [256] = '{default: 0};
  bit        m_sure [256] = '{default: 0};
  longint    m_sure_t [256] = '{default: 0};
  int        m_retries [256] = '{default: 0};
  bit        m_pin [256] = '{default: 0};
  longint    m_rpd_t [256] = '{default: 0};
  int        m_rel [256] = '{default: 0};
  longint    m_rel_lo [256] = '{default: 0};
  longint    m_rel_hi [256] = '{default: 0};
  bit        m_ackm [256] = '{default: 0};
  longint    m_free_t [256] = '{default: 0};
  int        m_owed_n [256] = '{default: 0};

  // OBSERVED EVENTS
  int        ev_offer_n [256] = '{default: 0};
  longint    ev_offer_t [256] = '{default: 0};
  int        ev_rp_n [256] = '{default: 0};
  int        ev_drop_n [256] = '{default: 0};
  longint    ack_edge_t [256] = '{default: 0};
  longint    last_edge [256] = '{default: 0};
  longint    last_hi [256] = '{default: 0};
  int        n_alloc = 0;
  int        n_rp = 0;
  int        n_drop = 0;
  int        n_stale_ev = 0;
  int        n_stale_lanes = 0;
  int        n_lanes = 0;
  int        n_entries = 0;
  int        n_entries4 = 0;
  int        n_release_lanes = 0;
  int        n_md = 0;
  int        n_fresh = 0;
  int        n_replay_sent = 0;
  int        n_link_busy = 0;
  int        n_bound_skip = 0;
  int        max_rq = 0;
  int        md_run = 0;
  int        md_run_max = 0;

  // CREDITS AS THE BENCH COUNTS THEM
  int        cr_al = 8;
  int        cr_rp = RP_CREDITS;
  bit [3:0]  al_take_hist = '0;
  bit [3:0]  rp_take_hist = '0;
  int        rp_stall = 0;
  int        rp_stall_max = 0;
  int        al_stall_max = 0;
  int        sweep_at = 0;
  int        al_stall = 0;

  // RESET TRACKING
  bit        rst_q = 1'b0;
  int        rst_low_n = 0;
  int        since_rel = -1;
  bit        sweep_seen = 1'b0;
  longint    txr_assert_t = 0;
  longint    txr_release_t = 0;
  longint    rxr_assert_t = 0;
  longint    rxr_release_t = 0;
  int        rdy_low_n = 0;
  bit        first_tx_access = 1'b0;
  bit        first_rx_access = 1'b0;
  longint    inj_block_until = 0;

  // ACKNOWLEDGMENT ENTRIES NOT YET MATCHED WITH STALE EVENTS
  localparam int ER = 512;
  longint    e_edge [ER] = '{default: 0};
  longint    e_lo [ER] = '{default: 0};
  longint    e_hi [ER] = '{default: 0};
  bit        e_lost [ER] = '{default: 0};
  bit [3:0]  e_v [ER] = '{default: 0};
  int        e_slot [ER][4] = '{default: '{default: 0}};
  int        e_gen [ER][4] = '{default: '{default: 0}};
  int        e_st [ER][4] = '{default: '{default: 0}};
  int        e_mir [ER][4] = '{default: '{default: 0}};
  int        e_head = 0;
  int        e_tail = 0;
  longint    e_last_hi = 0;
  stale_t    dq [$];

  // TOP SIDE: SLOT FIFO, HELD SLOTS, LINK, REPLAY REQUESTS
  offer_t    ofq [$];
  int        hold_q [$];
  int        send_q [$];
  sn_t       sn_q [$];
  longint    link_free = 0;
  int        pend_rp_take = 0;
  int        rpd_q [$];
  bit        rq_v [RQ_N] = '{default: 0};
  int        rq_slot [RQ_N] = '{default: 0};
  int        rq_gen [RQ_N] = '{default: 0};
  int        rq_len [RQ_N] = '{default: 0};
  int        rq_state [RQ_N] = '{default: 0};
  longint    rq_t [RQ_N] = '{default: 0};
  longint    rq_order [RQ_N] = '{default: 0};
  bit        rq_taken [RQ_N] = '{default: 0};
  longint    rq_count = 0;
  int        rp_unsent = 0;
  int        rp_unsent_max = 0;

  // RECEIVER
  ack_t      aq [$];
  lanes_t    force_q [$];
  lanes_t    rx_lanes = '0;
  bit        rx_held = 1'b0;
  int        recent_slot [16] = '{default: 0};
  int        recent_gen [16] = '{default: 0};
  int        recent_n = 0;

  // KNOBS
  bit        gen_on;
  int        gen_pct;
  int        len_min;
  int        len_max;
  bit        hold_mode;
  bit        take_stop;
  int        take_pct;
  int        stall_pct;
  int        lost_pct;
  int        ack_dmin;
  int        ack_dmax;
  int        stale_pct;
  int        dup_pct;
  int        oor_pct;
  int        batch_pct;
  bit        rq_hold;
  bit        rpd_manual;
  bit        early_take;
  int        rpd_dmin;
  int        rpd_dmax;
  int        rsend_dmin;
  int        rsend_dmax;
  int        take_delay_max;
  bit        rx_silent;
  bit        noack [256] = '{default: 0};
  // directed takes: the top takes this many of the oldest offers, one a cycle, and returns this many replay
  // credits in consecutive cycles
  int        take_burst = 0;
  int        rp_take_burst = 0;

  // drop counts of the slots of a directed set before their packets were sent
  int        drop_base [256] = '{default: 0};

  // MEASUREMENTS
  longint    reuse_max = 0;
  longint    reuse_min = 64'h7fffffffffffffff;
  int        reuse_n = 0;
  longint    rpd_rel_max = 0;
  int        race_replayed = 0;
  int        race_released = 0;
  int        race_dropped = 0;

  // ROTATING ORDER OF THE TWO PICKS
  // Allocator: every pick is seen, as al_valid one cycle later. al_free_prev holds the slots that were surely free
  // in the cycle of the pick shown now: not live in the model for at least six cycles.
  // Replay issue: a pick is seen as rp_valid four cycles later or as ev_drop_valid two cycles later. A pick whose slot
  // an acknowledgment releases in the pick cycle or the next one is not seen. For each of the last PH cycles,
  // rp_run_hist holds for each slot the cycle from which it had been surely waiting for the issue without a break
  // (tmo, live and not pin in the model), or -1, and rp_hidden_hist the last cycle up to then in which such an unseen
  // pick was possible: a live slot that may have timed out with an acknowledgment in flight.
  localparam int PH = 16;
  localparam longint PICK_RP_TX = 4;
  localparam longint PICK_DROP_TX = 2;

  typedef struct packed {
    longint     c;
    logic [7:0] slot;
    logic       drop;
  } pick_t;

  int        al_last = SLOTS - 1;
  bit        al_free_prev [256] = '{default: 0};
  int        rp_last = SLOTS - 1;
  longint    rp_last_c = 0;
  longint    rp_picked_c [256] = '{default: -1000000};
  longint    rp_run_now [256] = '{default: -1};
  longint    rp_run_hist [PH][256] = '{default: '{default: -1}};
  longint    rp_hidden_c = -1;
  longint    rp_hidden_hist [PH] = '{default: -1};
  pick_t     pk_q [$];
  offer_t    al_recent [$];
  offer_t    rp_recent [$];
  bit        rp_log_on = 1'b0;
  offer_t    rp_log [$];
  int        n_order_al = 0;
  int        n_order_rp = 0;
  int        n_order_drop = 0;
  int        n_order_strict = 0;

  // The last picks, for the messages.
  function automatic string recent_text(offer_t q [$]);
    string txt;
    txt = "";
    foreach (q[i]) begin
      txt = {txt, $sformatf(" %0d (cycle %0d)", q[i].slot, q[i].cyc)};
    end
    return txt;
  endfunction

  function automatic int ph(longint c);
    return int'(c % longint'(PH));
  endfunction

  // Slot x lies strictly after p and strictly before s in rotating order; with s equal to p, every other slot does.
  function automatic bit rot_between(int p, int s, int x);
    int dx;
    int ds;
    dx = (x - p - 1 + 2 * SLOTS) % SLOTS;
    ds = (s - p - 1 + 2 * SLOTS) % SLOTS;
    return dx < ds;
  endfunction

  function automatic bit seq_is(int got [4], int a, int b, int c, int d);
    return got[0] == a && got[1] == b && got[2] == c && got[3] == d;
  endfunction

  function automatic bit picks_are(int got [$], int want [$]);
    if (got.size() != want.size()) begin
      return 1'b0;
    end
    foreach (want[i]) begin
      if (got[i] != want[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string slots_text(int q [$]);
    string txt;
    txt = "";
    foreach (q[i]) begin
      txt = {txt, $sformatf(" %0d", q[i])};
    end
    return txt;
  endfunction

  task automatic order_reset();
    al_last = SLOTS - 1;
    rp_last = SLOTS - 1;
    rp_last_c = cycle;
    rp_hidden_c = -1;
    for (int s = 0; s < 256; s++) begin
      al_free_prev[s] = 1'b0;
      rp_picked_c[s] = -1000000;
      rp_run_now[s] = -1;
      for (int k = 0; k < PH; k++) begin
        rp_run_hist[k][s] = -1;
      end
    end
    for (int k = 0; k < PH; k++) begin
      rp_hidden_hist[k] = -1;
    end
    pk_q.delete();
    al_recent.delete();
    rp_recent.delete();
  endtask

  // Offer of slot s, picked in the previous cycle: no slot surely free in that cycle lies between the last pick and s.
  task automatic check_alloc_order(int s);
    for (int x = 0; x < SLOTS; x++) begin
      if (x != s && al_free_prev[x] && rot_between(al_last, s, x)) begin
        fail($sformatf("slot %0d offered after slot %0d, passing over slot %0d, free since %0d ps; last offers:%0s",
                       s, al_last, x, m_free_t[x], recent_text(al_recent)));
      end
    end
    al_last = s;
    al_recent.push_back('{cyc: cycle, slot: 8'(s), gen: 2'd0});
    if (al_recent.size() > 4) begin
      void'(al_recent.pop_front());
    end
    n_order_al++;
  endtask

  // A replay issue or drop seen now: its pick cycle, kept in pick order until every pick of that cycle is seen.
  task automatic note_pick(int s, bit drop);
    pick_t p;
    int i;
    p.c = cycle - (drop ? PICK_DROP_TX : PICK_RP_TX);
    p.slot = 8'(s);
    p.drop = drop;
    i = pk_q.size();
    while (i > 0 && pk_q[i - 1].c > p.c) begin
      i--;
    end
    if (i > 0 && pk_q[i - 1].c == p.c) begin
      fail($sformatf("replay issue of slot %0d and of slot %0d seen for the same pick cycle %0d", s, pk_q[i - 1].slot, p.c));
    end
    pk_q.insert(i, p);
  endtask

  // The pick of slot s in cycle c, after the last seen pick p in cycle cp. If no unseen pick was possible since cp,
  // no slot between p and s may be surely waiting in cycle c. Otherwise no slot between them may have been surely
  // waiting in every cycle from cp + 1 to c: unseen picks lie on the same rotation, so one of them or this pick would
  // have taken it. The model learns of a pick only when it is seen, so a wait counts only if it began after the
  // slot's own last pick was seen.
  task automatic check_replay_order(pick_t p);
    int s;
    longint r;
    bit strict;
    s = int'(p.slot);
    strict = rp_hidden_hist[ph(p.c)] <= rp_last_c;
    for (int x = 0; x < SLOTS; x++) begin
      r = rp_run_hist[ph(p.c)][x];
      if (x != s && r >= 0 && r > rp_picked_c[x] + PICK_RP_TX && (strict || r <= rp_last_c + 1) && rot_between(rp_last, s, x)) begin
        fail($sformatf("replay issue picked slot %0d in cycle %0d after slot %0d in cycle %0d, passing over slot %0d, waiting since cycle %0d; last picks:%0s",
                       s, p.c, rp_last, rp_last_c, x, r, recent_text(rp_recent)));
      end
    end
    rp_last = s;
    rp_recent.push_back('{cyc: p.c, slot: p.slot, gen: 2'd0});
    if (rp_recent.size() > 4) begin
      void'(rp_recent.pop_front());
    end
    rp_last_c = p.c;
    rp_picked_c[s] = p.c;
    if (strict) begin
      n_order_strict++;
    end
    if (p.drop) begin
      n_order_drop++;
    end else begin
      n_order_rp++;
    end
  endtask

  task automatic run_pick_checks();
    while (pk_q.size() > 0 && pk_q[0].c <= cycle - PICK_RP_TX) begin
      check_replay_order(pk_q.pop_front());
    end
  endtask

  // State of this cycle for the order checks, after the model has taken this cycle's events.
  task automatic order_scan();
    bit waiting;
    for (int s = 0; s < SLOTS; s++) begin
      waiting = m_live[s] && m_armed[s] && m_sure[s] && pos_t >= m_sure_t[s] && m_rel[s] == 0 && !m_pin[s]
                && pos_t > m_rpd_t[s] + 3 * t_tx;
      if (!waiting) begin
        rp_run_now[s] = -1;
      end else if (rp_run_now[s] < 0) begin
        rp_run_now[s] = cycle;
      end
      rp_run_hist[ph(cycle)][s] = rp_run_now[s];
      al_free_prev[s] = !m_live[s] && pos_t >= m_free_t[s] + 6 * t_tx;
      if (m_live[s] && m_rel[s] != 0 && replay_possible(s)) begin
        rp_hidden_c = cycle;
      end
    end
    rp_hidden_hist[ph(cycle)] = rp_hidden_c;
  endtask

  // DRIVE DEFAULTS
  task automatic drive_idle_tx();
    al_take = 1'b0;
    md_valid = 1'b0;
    md_slot = '0;
    md_len = '0;
    md_seq = '0;
    md_dest = '0;
    sn_valid = 1'b0;
    sn_slot = '0;
    sn_gen = '0;
    sn_replay = 1'b0;
    rp_take = 1'b0;
    rpd_valid = 1'b0;
    rpd_slot = '0;
  endtask

  // MODEL RESET, AT A TX RESET OR AT THE START
  task automatic model_reset();
    for (int s = 0; s < 256; s++) begin
      m_live[s] = 1'b0;
      m_gen[s] = 2'd0;
      m_allocs[s] = 0;
      m_taken[s] = 1'b0;
      m_md[s] = 1'b0;
      m_sent[s] = 1'b0;
      m_armed[s] = 1'b0;
      m_sure[s] = 1'b0;
      m_retries[s] = 0;
      m_pin[s] = 1'b0;
      m_rpd_t[s] = 0;
      m_rel[s] = 0;
      m_ackm[s] = 1'b0;
      m_free_t[s] = 0;
      m_owed_n[s] = 0;
    end
    e_head = e_tail;
    dq.delete();
    ofq.delete();
    hold_q.delete();
    send_q.delete();
    sn_q.delete();
    rpd_q.delete();
    aq.delete();
    force_q.delete();
    for (int i = 0; i < RQ_N; i++) begin
      rq_v[i] = 1'b0;
    end
    pend_rp_take = 0;
    rp_unsent = 0;
    link_free = 0;
    cr_al = 8;
    cr_rp = RP_CREDITS;
    al_take_hist = '0;
    rp_take_hist = '0;
    rp_stall = 0;
    al_stall = 0;
    recent_n = 0;
    take_burst = 0;
    rp_take_burst = 0;
    order_reset();
  endtask

  // WHEEL WINDOW OF ONE SLOT
  function automatic int ub_ticks(int s);
    return int'((g_hi - m_arm_hi[s] + GS - 1) / GS);
  endfunction

  function automatic int lb_ticks(int s);
    return int'((g_lo - m_arm_lo[s]) / GS);
  endfunction

  function automatic void finalize_release(int s);
    if (verbose) begin
      $display("%0d ps: model frees slot %0d gen %0d", pos_t, s, m_gen[s]);
    end
    m_live[s] = 1'b0;
    m_free_t[s] = pos_t;
    m_rel[s] = 0;
    m_armed[s] = 1'b0;
    m_sure[s] = 1'b0;
    m_pin[s] = 1'b0;
  endfunction

  // A slot may have been released by an acknowledgment at time t.
  function automatic bit release_possible(int s, longint t);
    return (m_rel[s] != 0) && (t >= m_rel_lo[s] + t_tx) && !m_pin[s] && (t >= m_rpd_t[s] + t_tx);
  endfunction

  // A lane may race a drop of its slot, at the retry limit or with replay_en 0.
  function automatic bit drop_possible(int s);
    return m_armed[s] && (m_retries[s] >= lim_min() || !ren_on_stable()) && (ub_ticks(s) + 3 >= m_to_lo[s]);
  endfunction

  // A replay may be issued, and the slot pinned, before a lane in flight is processed.
  function automatic bit replay_possible(int s);
    return m_armed[s] && (ub_ticks(s) + 3 >= m_to_lo[s]);
  endfunction

  // SLOT EVENTS FROM THE TRACKER
  task automatic on_alloc(int s, int g);
    if (!sweep_done) begin
      fail($sformatf("slot %0d offered before sweep_done", s));
    end
    if (cr_al <= 0) begin
      fail($sformatf("slot %0d offered without a slot credit", s));
    end
    cr_al--;
    if (s >= SLOTS) begin
      fail($sformatf("slot %0d offered, beyond SLOTS = %0d", s, SLOTS));
    end
    check_alloc_order(s);
    if (m_live[s]) begin
      if (release_possible(s, pos_t)) begin
        finalize_release(s);
      end else begin
        fail($sformatf("slot %0d offered while live (gen %0d, rel %0d, pin %0d)", s, m_gen[s], m_rel[s], m_pin[s]));
      end
    end
    if (2'(g) != 2'(m_gen[s] + 2'd1)) begin
      fail($sformatf("slot %0d offered with generation %0d, expected %0d", s, g, 2'(m_gen[s] + 2'd1)));
    end
    m_live[s] = 1'b1;
    m_gen[s] = 2'(g);
    m_allocs[s]++;
    m_taken[s] = 1'b0;
    m_md[s] = 1'b0;
    m_sent[s] = 1'b0;
    m_armed[s] = 1'b0;
    m_sure[s] = 1'b0;
    m_retries[s] = 0;
    m_pin[s] = 1'b0;
    m_rpd_t[s] = 0;
    m_rel[s] = 0;
    m_ackm[s] = 1'b0;
    m_owed_n[s] = 0;
    ofq.push_back('{cyc: cycle, slot: 8'(s), gen: 2'(g)});
    if (verbose) begin
      $display("%0d ps: offer slot %0d gen %0d", pos_t, s, g);
    end
    ev_offer_n[s]++;
    ev_offer_t[s] = pos_t;
    n_alloc++;
    if (ack_edge_t[s] != 0) begin
      if (pos_t - ack_edge_t[s] > reuse_max) begin
        reuse_max = pos_t - ack_edge_t[s];
      end
      if (pos_t - ack_edge_t[s] < reuse_min) begin
        reuse_min = pos_t - ack_edge_t[s];
      end
      reuse_n++;
      ack_edge_t[s] = 0;
    end
  endtask

  // The top's replay engine has taken the request from its queue, so the credit may come back before the send.
  task automatic take_early(int i);
    if (early_take) begin
      rq_taken[i] = 1'b1;
      pend_rp_take++;
    end
  endtask

  task automatic rq_push(int s, int g, int len);
    int slot_free;
    slot_free = -1;
    for (int i = 0; i < RQ_N; i++) begin
      if (!rq_v[i] && slot_free < 0) begin
        slot_free = i;
      end
    end
    if (slot_free < 0) begin
      fail("replay request queue of the bench overflowed");
    end
    rq_v[slot_free] = 1'b1;
    rq_slot[slot_free] = s;
    rq_gen[slot_free] = g;
    rq_len[slot_free] = len;
    rq_state[slot_free] = 0;
    rq_taken[slot_free] = 1'b0;
    rq_t[slot_free] = cycle + longint'(urange(rpd_dmin, rpd_dmax));
    rq_order[slot_free] = rq_count;
    rq_count++;
  endtask

  function automatic int rq_size();
    int n;
    n = 0;
    for (int i = 0; i < RQ_N; i++) begin
      if (rq_v[i]) begin
        n++;
      end
    end
    return n;
  endfunction

  task automatic on_replay(int s, int g, int len, int seq, int dest);
    if (cr_rp <= 0) begin
      fail($sformatf("replay of slot %0d without a replay credit", s));
    end
    cr_rp--;
    if (ren_off_stable()) begin
      fail($sformatf("replay of slot %0d while replay_en is 0", s));
    end
    if (s >= SLOTS) begin
      fail($sformatf("replay of slot %0d, beyond SLOTS", s));
    end
    if (!m_live[s] || (m_gen[s] != 2'(g))) begin
      fail($sformatf("replay of slot %0d gen %0d, which is not live (live %0d, gen %0d)", s, g, m_live[s], m_gen[s]));
    end
    if (m_pin[s]) begin
      fail($sformatf("replay of slot %0d while its replay reads are in flight", s));
    end
    if ((m_rel[s] == 1) && (pos_t > m_rel_hi[s] + EV_SLACK_TX * t_tx)) begin
      fail($sformatf("replay of slot %0d after its acknowledgment was processed", s));
    end
    if (!m_armed[s]) begin
      fail($sformatf("replay of slot %0d, which was not sent since its allocation or last replay", s));
    end
    if (ub_ticks(s) < m_to_lo[s]) begin
      fail($sformatf("replay of slot %0d after at most %0d tick boundaries, timeout %0d", s, ub_ticks(s), m_to_lo[s]));
    end
    if (m_retries[s] >= lim_max()) begin
      fail($sformatf("replay of slot %0d with %0d replays done, limit %0d: a drop was due", s, m_retries[s], lim_max()));
    end
    if (!m_md[s]) begin
      fail($sformatf("replay of slot %0d before its metadata", s));
    end
    if ((8'(len) != m_len[s]) || (24'(seq) != m_seq[s]) || (16'(dest) != m_dest[s])) begin
      fail($sformatf("replay of slot %0d with header len %0h seq %0h dest %0h, expected %0h %0h %0h",
                     s, len, seq, dest, m_len[s], m_seq[s], m_dest[s]));
    end
    rp_unsent++;
    if (rp_unsent > rp_unsent_max) begin
      rp_unsent_max = rp_unsent;
    end
    if (rp_unsent > READS_MAX) begin
      fail($sformatf("replay of slot %0d with %0d replays read and not yet sent", s, rp_unsent - 1));
    end
    m_retries[s]++;
    m_pin[s] = 1'b1;
    m_armed[s] = 1'b0;
    m_sure[s] = 1'b0;
    if ((m_rel[s] == 2) && (pos_t > m_rel_hi[s] + EV_SLACK_TX * t_tx)) begin
      m_rel[s] = 0;
    end
    ev_rp_n[s]++;
    n_rp++;
    note_pick(s, 1'b0);
    if (rp_log_on) begin
      rp_log.push_back('{cyc: cycle - PICK_RP_TX, slot: 8'(s), gen: 2'(g)});
    end
    if (verbose) begin
      $display("%0d ps: replay slot %0d gen %0d retries %0d", pos_t, s, g, m_retries[s]);
    end
    rq_push(s, g, len);
    if (rq_size() > max_rq) begin
      max_rq = rq_size();
    end
  endtask

  // With replay_en 0 the issue drops every slot it takes, whatever its retry count.
  task automatic on_drop(int s);
    int g;
    if (s >= SLOTS || !m_live[s]) begin
      fail($sformatf("drop event of slot %0d, which is not live", s));
    end
    if (m_pin[s]) begin
      fail($sformatf("drop of slot %0d while its replay reads are in flight", s));
    end
    if (!m_armed[s]) begin
      fail($sformatf("drop of slot %0d, which was not sent since its allocation or last replay", s));
    end
    if (ub_ticks(s) < m_to_lo[s]) begin
      fail($sformatf("drop of slot %0d after at most %0d tick boundaries, timeout %0d", s, ub_ticks(s), m_to_lo[s]));
    end
    if (m_retries[s] < lim_min() && ren_on_stable()) begin
      fail($sformatf("drop of slot %0d with %0d replays done, limit %0d, replay_en 1", s, m_retries[s], lim_min()));
    end
    if ((m_rel[s] == 1) && (pos_t > m_rel_hi[s] + EV_SLACK_TX * t_tx)) begin
      fail($sformatf("drop of slot %0d after its acknowledgment was processed", s));
    end
    if (m_ackm[s]) begin
      fail($sformatf("drop of slot %0d after its acknowledgment was counted as a release", s));
    end
    // Lanes in flight for this packet now find the slot free.
    g = int'(m_gen[s]);
    for (int e = e_head; e < e_tail; e++) begin
      for (int l = 0; l < 4; l++) begin
        if (e_v[e % ER][l] && (e_slot[e % ER][l] == s) && (e_gen[e % ER][l] == g) && (e_st[e % ER][l] != ST_S)) begin
          e_st[e % ER][l] = ST_S;
          e_mir[e % ER][l] = -1;
        end
      end
    end
    ev_drop_n[s]++;
    n_drop++;
    note_pick(s, 1'b1);
    if (verbose) begin
      $display("%0d ps: drop slot %0d", pos_t, s);
    end
    finalize_release(s);
  endtask

  // sn as the bench drives it
  task automatic model_sn(int s, int g, bit replay);
    if (m_live[s] && (m_gen[s] == 2'(g))) begin
      m_armed[s] = 1'b1;
      m_arm_lo[s] = g_lo;
      m_arm_hi[s] = g_hi_hist[2];
      if (to_mixed()) begin
        m_to_lo[s] = imin(eff_to(to_prev), eff_to(to_cur));
        m_to_hi[s] = imax(eff_to(to_prev), eff_to(to_cur));
      end else begin
        m_to_lo[s] = eff_to(to_cur);
        m_to_hi[s] = eff_to(to_cur);
      end
      m_sure[s] = 1'b0;
      m_owed_n[s] = 0;
      if (!replay) begin
        m_sent[s] = 1'b1;
      end
    end
  endtask

  // STATUS OF A LANE AT ITS TRANSFER
  function automatic int lane_status(int e, int l, int s, int g, longint lo, longint hi);
    if (s >= SLOTS) begin
      return ST_S;
    end
    for (int k = 0; k < l; k++) begin
      if (e_v[e % ER][k] && (e_slot[e % ER][k] == s) && (e_gen[e % ER][k] == g) && (e_st[e % ER][k] != ST_S)) begin
        e_mir[e % ER][l] = (e_st[e % ER][k] == ST_M) ? e_mir[e % ER][k] : k;
        return ST_M;
      end
    end
    if (!m_live[s] || (m_gen[s] != 2'(g))) begin
      return ST_S;
    end
    // A slot acknowledged while pinned stays live until its reads return, so a later lane may release it again.
    if (m_rel[s] == 1) begin
      if (m_pin[s] || (m_rpd_t[s] + 4 * t_tx > m_rel_lo[s]) || replay_possible(s)) begin
        return ST_UP;
      end
      return ST_S;
    end
    if (m_rel[s] == 2) begin
      m_rel[s] = 1;
      m_rel_hi[s] = hi;
      return ST_UP;
    end
    m_rel[s] = 1;
    m_rel_lo[s] = lo;
    m_rel_hi[s] = hi;
    return drop_possible(s) ? ST_UD : ST_R;
  endfunction

  function automatic int lane_final(int e, int l);
    if (e_st[e % ER][l] == ST_M) begin
      return e_st[e % ER][e_mir[e % ER][l]];
    end
    return e_st[e % ER][l];
  endfunction

  // Records one transfer on the ack port at rx edge t_edge.
  task automatic add_entry(lanes_t lanes, longint t_edge);
    int e;
    longint lo;
    longint hi;
    e = e_tail;
    if (e_tail - e_head >= ER) begin
      fail("acknowledgment entries of the bench overflowed");
    end
    lo = t_edge + LAT_MIN_TX * t_tx;
    hi = lmax(t_edge + LAT_MAX_RX * t_rx + LAT_MAX_TX * t_tx, e_last_hi + t_tx);
    e_last_hi = hi;
    e_edge[e % ER] = t_edge;
    e_lo[e % ER] = lo;
    e_hi[e % ER] = hi;
    e_lost[e % ER] = 1'b0;
    e_v[e % ER] = lanes.v;
    for (int l = 0; l < 4; l++) begin
      e_slot[e % ER][l] = int'(lanes.slot[8*l +: 8]);
      e_gen[e % ER][l] = int'(lanes.gen[2*l +: 2]);
      e_st[e % ER][l] = 0;
      e_mir[e % ER][l] = -1;
    end
    for (int l = 0; l < 4; l++) begin
      if (lanes.v[l]) begin
        e_st[e % ER][l] = lane_status(e, l, e_slot[e % ER][l], e_gen[e % ER][l], lo, hi);
        if (e_st[e % ER][l] != ST_S && e_slot[e % ER][l] < SLOTS) begin
          ack_edge_t[e_slot[e % ER][l]] = t_edge;
          last_edge[e_slot[e % ER][l]] = t_edge;
          last_hi[e_slot[e % ER][l]] = hi;
          n_release_lanes++;
        end
        n_lanes++;
      end
    end
    if (verbose) begin
      $display("%0d ps: ack entry %0d edge %0d: %0s", tnow(), e, t_edge, entry_text(e));
    end
    e_tail++;
    n_entries++;
    if (lanes.v == 4'hf) begin
      n_entries4++;
    end
  endtask

  function automatic void entry_range(int e, output int mn, output int mx);
    int st;
    mn = 0;
    mx = 0;
    for (int l = 0; l < 4; l++) begin
      if (e_v[e % ER][l]) begin
        st = lane_final(e, l);
        if (st == ST_S) begin
          mn++;
          mx++;
        end else if (st == ST_UD || st == ST_UP) begin
          mx++;
        end
      end
    end
    if (e_lost[e % ER]) begin
      mn = 0;
    end
  endfunction

  // The event slot is the slot of the lowest stale lane.
  function automatic bit slot_fits(int e, int slot);
    int st;
    for (int l = 0; l < 4; l++) begin
      if (e_v[e % ER][l]) begin
        st = lane_final(e, l);
        if (st == ST_S) begin
          return e_slot[e % ER][l] == slot;
        end
        if ((st == ST_UD || st == ST_UP) && e_slot[e % ER][l] == slot) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Lanes that were not stale released their slots.
  task automatic resolve_entry(int e, int count);
    int mn;
    int mx;
    int st;
    int s;
    entry_range(e, mn, mx);
    if (e_lost[e % ER] && count == 0) begin
      return;
    end
    for (int l = 0; l < 4; l++) begin
      if (e_v[e % ER][l]) begin
        st = lane_final(e, l);
        s = e_slot[e % ER][l];
        if ((st == ST_R || ((st == ST_UD || st == ST_UP) && count == mn)) && s < SLOTS) begin
          if (m_live[s] && m_gen[s] == 2'(e_gen[e % ER][l])) begin
            m_ackm[s] = 1'b1;
          end
        end
      end
    end
  endtask

  // Stale events come in entry order, one entry a cycle. Entries whose outcome is uncertain may or may not
  // give an event, so events are matched by a search over order-preserving assignments, and an entry is
  // settled only when its window has closed.
  localparam int MW = 48;

  function automatic bit event_fits(int e, int d, longint t_open);
    int mn;
    int mx;
    entry_range(e, mn, mx);
    if (dq[d].t < e_lo[e % ER] || dq[d].t > e_hi[e % ER] + EV_SLACK_TX * t_tx) begin
      return 1'b0;
    end
    if (int'(dq[d].count) < mn || int'(dq[d].count) > mx) begin
      return 1'b0;
    end
    return slot_fits(e, int'(dq[d].slot));
  endfunction

  function automatic bit skip_ok(int e, bit no_more_events, longint limit_t);
    int mn;
    int mx;
    entry_range(e, mn, mx);
    if (mn == 0) begin
      return 1'b1;
    end
    // an open entry may still get an event after the ones seen
    return no_more_events && (e_hi[e % ER] + EV_SLACK_TX * t_tx >= limit_t);
  endfunction

  task automatic run_matcher();
    int n;
    int k;
    bit can [MW+1][MW+1];
    longint limit_t;
    limit_t = pos_t - DEFER_TX * t_tx;
    forever begin
      n = e_tail - e_head;
      k = 0;
      while (k < dq.size() && dq[k].t <= limit_t) begin
        k++;
      end
      if (n == 0) begin
        if (k > 0) begin
          fail($sformatf("stale event (count %0d, slot %0d) with no acknowledgment to explain it", dq[0].count, dq[0].slot));
        end
        return;
      end
      if (e_hi[e_head % ER] + EV_SLACK_TX * t_tx >= limit_t) begin
        return;
      end
      if (n > MW) begin
        n = MW;
      end
      if (k > MW) begin
        fail("too many stale events waiting for a match");
      end
      // can[i][j]: entries from i and events from j can still be matched
      for (int i = n; i >= 0; i--) begin
        for (int j = k; j >= 0; j--) begin
          if (i == n) begin
            can[i][j] = (j == k) || (n < e_tail - e_head);
          end else begin
            can[i][j] = 1'b0;
            if (j < k && event_fits(e_head + i, j, limit_t) && can[i+1][j+1]) begin
              can[i][j] = 1'b1;
            end
            if (skip_ok(e_head + i, j == k, limit_t) && can[i+1][j]) begin
              can[i][j] = 1'b1;
            end
          end
        end
      end
      if (!can[0][0]) begin
        string txt;
        txt = "";
        for (int j = 0; j < k && j < 6; j++) begin
          txt = {txt, $sformatf("(t %0d count %0d slot %0d) ", dq[j].t, dq[j].count, dq[j].slot)};
        end
        if (e_edge[e_head % ER] > txr_release_t && e_edge[e_head % ER] < txr_release_t + 10 * t_rx) begin
          txt = {txt, "; the entry was the first transfer after a tx reset, accepted and then lost"};
        end
        fail($sformatf("stale events do not match the acknowledgments: first entry edge %0d %0s; events %0s",
                       e_edge[e_head % ER], entry_text(e_head), txt));
      end
      // settle the oldest entry, which is closed
      if (skip_ok(e_head, k == 0, limit_t) && can[1][0]) begin
        resolve_entry(e_head, 0);
      end else begin
        resolve_entry(e_head, int'(dq[0].count));
        n_stale_lanes += int'(dq[0].count);
        void'(dq.pop_front());
      end
      e_head++;
    end
  endtask

  function automatic string entry_text(int e);
    string txt;
    txt = "";
    for (int l = 0; l < 4; l++) begin
      if (e_v[e % ER][l]) begin
        txt = {txt, $sformatf("[%0d] slot %0d gen %0d status %0d ", l, e_slot[e % ER][l], e_gen[e % ER][l], lane_final(e, l))};
      end
    end
    return txt;
  endfunction

  // PER-CYCLE CHECKS OF THE SLOT STATE
  task automatic slot_scan(bit issued);
    int owed_n;
    int free_n;
    int eff;
    owed_n = 0;
    free_n = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (m_live[s]) begin
        if (m_rel[s] == 1 && pos_t > m_rel_hi[s] + EV_SLACK_TX * t_tx && !m_pin[s] && pos_t > m_rpd_t[s] + 3 * t_tx) begin
          finalize_release(s);
          continue;
        end
        if (m_armed[s]) begin
          if (!m_sure[s] && lb_ticks(s) >= m_to_hi[s] + 1) begin
            m_sure[s] = 1'b1;
            m_sure_t[s] = pos_t + (longint'(tick_max()) + 8) * t_tx;
          end
          // The issue takes timed-out slots whether replay_en is 1 or 0.
          if (m_sure[s] && pos_t >= m_sure_t[s] && m_rel[s] == 0 && !m_pin[s] && pos_t > m_rpd_t[s] + 3 * t_tx) begin
            owed_n++;
            if (issued) begin
              m_owed_n[s]++;
            end
            if (m_owed_n[s] > SLOTS + 16) begin
              fail($sformatf("slot %0d timed out but was passed over by %0d replay issues", s, m_owed_n[s]));
            end
          end
        end
      end else if (pos_t >= m_free_t[s] + 6 * t_tx) begin
        free_n++;
      end
    end

    // replay progress
    eff = cr_rp - int'(rp_take_hist[0]) - int'(rp_take_hist[1]) - int'(rp_take_hist[2]);
    // With READS_MAX replays read and not yet sent the tracker waits for a send, one registered cycle late.
    if (owed_n > 0 && eff > 0 && !issued && rp_unsent < READS_MAX - 1) begin
      rp_stall++;
    end else begin
      rp_stall = 0;
    end
    if (rp_stall > RP_STALL_MAX) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (m_live[s] && m_armed[s] && m_sure[s] && pos_t >= m_sure_t[s] && m_rel[s] == 0 && !m_pin[s]) begin
          $display("  slot %0d gen %0d timed out: lb %0d ub %0d timeout %0d to %0d, owed since %0d ps", s, m_gen[s], lb_ticks(s), ub_ticks(s),
                   m_to_lo[s], m_to_hi[s], m_sure_t[s]);
          break;
        end
      end
      fail($sformatf("%0d timed-out slots wait while the tracker holds replay credits", owed_n));
    end

    // allocation progress
    eff = cr_al - int'(al_take_hist[0]) - int'(al_take_hist[1]);
    if (sweep_done && since_rel > 0 && free_n > 0 && eff > 0 && !al_valid) begin
      al_stall++;
    end else begin
      al_stall = 0;
    end
    if (al_stall > al_stall_max) begin
      al_stall_max = al_stall;
    end
    if (rp_stall > rp_stall_max) begin
      rp_stall_max = rp_stall;
    end
    if (al_stall > AL_STALL_MAX) begin
      fail($sformatf("no slot offered for %0d cycles with %0d free slots and %0d credits", al_stall, free_n, eff));
    end
  endtask

  // TOP SIDE OF THE TX DOMAIN
  task automatic take_slot(output int s);
    offer_t o;
    int flits;
    o = ofq.pop_front();
    s = int'(o.slot);
    al_take = 1'b1;
    cr_al++;
    flits = urange(len_min, len_max);
    md_valid = 1'b1;
    md_slot = o.slot;
    md_len = 8'((flits - 1) * 64 + urange(0, 63));
    md_seq = 24'(rnd());
    md_dest = 16'(rnd());
    m_taken[s] = 1'b1;
    m_md[s] = 1'b1;
    m_len[s] = md_len;
    m_seq[s] = md_seq;
    m_dest[s] = md_dest;
    n_md++;
  endtask

  function automatic bit ofq_ready();
    if (ofq.size() == 0) begin
      return 1'b0;
    end
    return ofq[0].cyc + longint'(urange(1, imax(take_delay_max, 1))) <= cycle;
  endfunction

  task automatic start_packet(int s, int gen, int len, bit replay, int rq_index);
    int flits;
    longint last;
    flits = int'(len[7:6]) + 1;
    last = cycle + longint'(flits) - 1;
    link_free = cycle + longint'(flits);
    if (stall_pct > 0 && chance(stall_pct)) begin
      link_free = link_free + longint'(urange(1, 3));
    end
    sn_q.push_back('{cyc: link_free - 1 + 2, slot: 8'(s), gen: 2'(gen), replay: replay, rq_index: rq_index});
    n_link_busy += flits;
    if (replay) begin
      n_replay_sent++;
    end else begin
      n_fresh++;
    end
  endtask

  task automatic receiver_on_sn(int s, int g);
    if (rx_silent || noack[s] || chance(lost_pct)) begin
      return;
    end
    aq.push_back('{due: tnow() + longint'(urange(ack_dmin, ack_dmax)) * 1000, slot: 8'(s), gen: 2'(g), allocs: m_allocs[s]});
  endtask

  task automatic tx_top();
    int s;
    int pick;
    longint best;
    bit taken;
    taken = 1'b0;
    drive_idle_tx();

    if (first_tx_access) begin
      // Access in the first cycle after a tx reset: an sn of a slot not yet offered and an rpd.
      first_tx_access = 1'b0;
      sn_valid = 1'b1;
      sn_slot = 8'(urange(0, SLOTS - 1));
      sn_gen = 2'd1;
      sn_replay = 1'b0;
      rpd_valid = 1'b1;
      rpd_slot = 8'(urange(0, SLOTS - 1));
      return;
    end

    // replay reads: rpd once a request's reads are done
    if (rpd_manual) begin
      if (rpd_q.size() > 0) begin
        s = rpd_q.pop_front();
        for (int i = 0; i < RQ_N; i++) begin
          if (rq_v[i] && rq_slot[i] == s && rq_state[i] == 0 && !rpd_valid) begin
            rpd_valid = 1'b1;
            rpd_slot = 8'(s);
            rq_state[i] = 1;
            rq_t[i] = cycle + longint'(urange(rsend_dmin, rsend_dmax));
            take_early(i);
          end
        end
      end
    end else if (!rq_hold) begin
      pick = -1;
      best = 0;
      for (int i = 0; i < RQ_N; i++) begin
        if (rq_v[i] && rq_state[i] == 0 && rq_t[i] <= cycle && (pick < 0 || rq_order[i] < best)) begin
          pick = i;
          best = rq_order[i];
        end
      end
      if (pick >= 0) begin
        rpd_valid = 1'b1;
        rpd_slot = 8'(rq_slot[pick]);
        rq_state[pick] = 1;
        rq_t[pick] = cycle + longint'(urange(rsend_dmin, rsend_dmax));
        take_early(pick);
      end
    end
    if (rpd_valid) begin
      s = int'(rpd_slot);
      if (verbose) begin
        $display("%0d ps: rpd slot %0d", pos_t, s);
      end
      m_pin[s] = 1'b0;
      m_rpd_t[s] = pos_t + t_tx;
    end

    // link: a ready replay first, then a held slot, then a fresh packet
    if (cycle >= link_free) begin
      pick = -1;
      best = 0;
      if (!rq_hold) begin
        for (int i = 0; i < RQ_N; i++) begin
          if (rq_v[i] && rq_state[i] == 1 && rq_t[i] <= cycle && (pick < 0 || rq_order[i] < best)) begin
            pick = i;
            best = rq_order[i];
          end
        end
      end
      if (pick >= 0) begin
        rq_state[pick] = 2;
        start_packet(rq_slot[pick], rq_gen[pick], rq_len[pick], 1'b1, pick);
      end else if (send_q.size() > 0) begin
        s = send_q.pop_front();
        start_packet(s, int'(m_gen[s]), int'(m_len[s]), 1'b0, -1);
      end else if (gen_on && !take_stop && !hold_mode && ofq_ready() && chance(gen_pct)) begin
        take_slot(s);
        taken = 1'b1;
        start_packet(s, int'(m_gen[s]), int'(m_len[s]), 1'b0, -1);
      end
    end

    // Slots taken and held without sending. The first flit of their packet takes a link cycle, so that
    // metadata writes never come faster than the link leaves room for them beside replays.
    if (hold_mode && !take_stop && !taken && cycle >= link_free && ofq_ready() && chance(take_pct)) begin
      take_slot(s);
      taken = 1'b1;
      hold_q.push_back(s);
      link_free = cycle + 1;
    end

    // directed takes of the oldest offers, held unsent
    if (take_burst > 0 && !taken && ofq.size() > 0) begin
      take_slot(s);
      taken = 1'b1;
      hold_q.push_back(s);
      link_free = lmax(link_free, cycle + 1);
      take_burst--;
    end

    // sn when the last flit has left
    if (sn_q.size() > 0 && sn_q[0].cyc <= cycle) begin
      sn_t p;
      p = sn_q.pop_front();
      sn_valid = 1'b1;
      sn_slot = p.slot;
      sn_gen = p.gen;
      sn_replay = p.replay;
      model_sn(int'(p.slot), int'(p.gen), p.replay);
      if (verbose) begin
        $display("%0d ps: sn slot %0d gen %0d replay %0d", pos_t, p.slot, p.gen, p.replay);
      end
      receiver_on_sn(int'(p.slot), int'(p.gen));
      if (p.replay) begin
        rq_v[p.rq_index] = 1'b0;
        if (!rq_taken[p.rq_index]) begin
          pend_rp_take++;
        end
        if (rp_unsent > 0) begin
          rp_unsent--;
        end
      end
    end

    // replay credits return once the replay has been sent, or in a directed run of consecutive cycles
    if (rp_take_burst > 0) begin
      rp_take = 1'b1;
      rp_take_burst--;
      cr_rp++;
    end else if (pend_rp_take > 0 && chance(70)) begin
      rp_take = 1'b1;
      pend_rp_take--;
      cr_rp++;
      if (verbose) begin
        $display("%0d ps: rp_take, credits %0d", pos_t, cr_rp);
      end
    end

    if (md_valid) begin
      md_run++;
      if (md_run > md_run_max) begin
        md_run_max = md_run;
      end
    end else begin
      md_run = 0;
    end
  endtask

  // TX DOMAIN STEP, AT EACH FALLING EDGE OF tx_clk
  task automatic tx_step();
    bit issued;
    if (rng_tx == 64'h0) begin
      rng_tx = rng_seed(seed, 1);
    end
    g_hi_hist[3] = g_hi_hist[2];
    g_hi_hist[2] = g_hi_hist[1];
    g_hi_hist[1] = g_hi_hist[0];
    g_lo = g_lo + GS / longint'(tick_max());
    g_hi = g_hi + (GS + longint'(tick_min()) - 1) / longint'(tick_min());
    g_hi_hist[0] = g_hi;
    al_take_hist = {al_take_hist[2:0], al_take};
    rp_take_hist = {rp_take_hist[2:0], rp_take};

    // reset of the tx domain
    if (!rst_q) begin
      if (rst_low_n == 0) begin
        model_reset();
      end
      rst_low_n++;
      since_rel = -1;
      sweep_seen = 1'b0;
      if (checks_on && rst_low_n >= 2) begin
        if (al_valid || rp_valid || ev_drop_valid || ev_stale_count != 3'd0) begin
          fail("an event or offer is valid during the tx reset");
        end
        if (sweep_done) begin
          fail("sweep_done is high during the tx reset");
        end
      end
      drive_idle_tx();
      return;
    end
    if (rst_low_n > 0) begin
      since_rel = 0;
      rst_low_n = 0;
    end else begin
      since_rel++;
    end
    if (!checks_on) begin
      return;
    end
    if (since_rel == 0) begin
      if (al_valid || rp_valid || ev_drop_valid || ev_stale_count != 3'd0 || sweep_done) begin
        fail("an output is active in the first cycle after the tx reset");
      end
    end
    if (!sweep_seen) begin
      if (sweep_done) begin
        sweep_seen = 1'b1;
        sweep_at = since_rel;
        if (since_rel < 62) begin
          fail($sformatf("sweep_done rose %0d cycles after the tx reset, before the 64-cycle sweep", since_rel));
        end
      end else if (since_rel > 80) begin
        fail($sformatf("sweep_done still low %0d cycles after the tx reset", since_rel));
      end
    end else if (!sweep_done) begin
      fail("sweep_done fell outside a tx reset");
    end

    // no unknown control output once the reset has acted
    if ($isunknown({al_valid, rp_valid, ev_drop_valid, ev_stale_count, sweep_done})) begin
      fail("an output of the tracker is unknown after the reset");
    end
    if ((al_valid && $isunknown({al_slot, al_gen})) || (rp_valid && $isunknown({rp_slot, rp_gen, rp_len, rp_seq, rp_dest}))
        || (ev_drop_valid && $isunknown(ev_drop_slot)) || (ev_stale_count != 3'd0 && $isunknown(ev_stale_slot))) begin
      fail("a field of a valid output of the tracker is unknown");
    end

    // events of this cycle
    issued = 1'b0;
    if (al_valid) begin
      on_alloc(int'(al_slot), int'(al_gen));
    end
    if (rp_valid) begin
      on_replay(int'(rp_slot), int'(rp_gen), int'(rp_len), int'(rp_seq), int'(rp_dest));
      issued = 1'b1;
    end
    if (ev_drop_valid) begin
      on_drop(int'(ev_drop_slot));
      issued = 1'b1;
    end
    if (ev_stale_count > 3'd4) begin
      fail($sformatf("ev_stale_count is %0d", ev_stale_count));
    end
    if (ev_stale_count != 3'd0) begin
      dq.push_back('{t: pos_t, count: ev_stale_count, slot: ev_stale_slot});
      if (verbose) begin
        $display("%0d ps: stale count %0d slot %0d", pos_t, ev_stale_count, ev_stale_slot);
      end
      n_stale_ev++;
    end
    run_matcher();
    slot_scan(issued);
    order_scan();
    run_pick_checks();
    tx_top();
  endtask

  // RX DOMAIN STEP, AT EACH FALLING EDGE OF rx_clk
  task automatic build_lanes();
    int idx [4];
    int n;
    int want;
    int s;
    int g;
    ack_t a;
    rx_lanes = '0;
    if (force_q.size() > 0) begin
      rx_lanes = force_q.pop_front();
      return;
    end
    for (int l = 0; l < 4; l++) begin
      idx[l] = l;
    end
    for (int l = 3; l > 0; l--) begin
      int j;
      int t;
      j = rx_urange(0, l);
      t = idx[l];
      idx[l] = idx[j];
      idx[j] = t;
    end
    want = rx_urange(1, 4);
    n = 0;
    if (batch_pct > 0 && rx_chance(batch_pct)) begin
      int due;
      due = 0;
      foreach (aq[i]) begin
        if (aq[i].due <= tnow()) begin
          due++;
        end
      end
      if (due < 4 && aq.size() > 0 && aq[0].due + 40000 > tnow()) begin
        want = 0;
      end else begin
        want = 4;
      end
    end
    for (int i = 0; i < aq.size() && n < want; i++) begin
      if (aq[i].due <= tnow()) begin
        a = aq[i];
        aq.delete(i);
        i--;
        // ordering bound: an ack arrives before its slot has been allocated three more times
        if (m_allocs[a.slot] - a.allocs >= 3) begin
          n_bound_skip++;
          continue;
        end
        rx_lanes.v[idx[n]] = 1'b1;
        rx_lanes.slot[8*idx[n] +: 8] = a.slot;
        rx_lanes.gen[2*idx[n] +: 2] = a.gen;
        recent_slot[recent_n % 16] = int'(a.slot);
        recent_gen[recent_n % 16] = int'(a.gen);
        recent_n++;
        n++;
      end
    end
    if (tnow() < inj_block_until) begin
      return;
    end
    // stale, duplicate and out-of-range lanes in the lanes left
    for (int k = n; k < 4; k++) begin
      int l;
      l = idx[k];
      if (dup_pct > 0 && recent_n > 0 && rx_chance(dup_pct)) begin
        int r;
        r = rx_urange(0, imin(recent_n, 16) - 1);
        s = recent_slot[(recent_n - 1 - r) % 16];
        g = recent_gen[(recent_n - 1 - r) % 16];
        if (m_live[s] && m_gen[s] != 2'(g) && 2'(g) == 2'(m_gen[s] - 2'd2)) begin
          continue;
        end
        rx_lanes.v[l] = 1'b1;
        rx_lanes.slot[8*l +: 8] = 8'(s);
        rx_lanes.gen[2*l +: 2] = 2'(g);
      end else if (oor_pct > 0 && SLOTS < 256 && rx_chance(oor_pct)) begin
        rx_lanes.v[l] = 1'b1;
        rx_lanes.slot[8*l +: 8] = 8'(rx_urange(SLOTS, 255));
        rx_lanes.gen[2*l +: 2] = 2'(rx_rnd());
      end else if (stale_pct > 0 && rx_chance(stale_pct)) begin
        s = rx_urange(0, SLOTS - 1);
        // the previous generation, or the current one of a free slot, never the next one
        if (m_live[s] || rx_chance(50)) begin
          g = int'(2'(m_gen[s] - 2'd1));
        end else begin
          g = int'(m_gen[s]);
        end
        rx_lanes.v[l] = 1'b1;
        rx_lanes.slot[8*l +: 8] = 8'(s);
        rx_lanes.gen[2*l +: 2] = 2'(g);
      end
    end
  endtask

  // Entries in flight at an rx reset may be lost, and the releases they carry with them.
  bit rx_lost_marked = 1'b0;

  task automatic mark_lost(longint t_assert);
    for (int e = e_head; e < e_tail; e++) begin
      if (e_hi[e % ER] + EV_SLACK_TX * t_tx >= t_assert) begin
        e_lost[e % ER] = 1'b1;
        for (int l = 0; l < 4; l++) begin
          int s;
          s = e_slot[e % ER][l];
          if (e_v[e % ER][l] && s < SLOTS && e_st[e % ER][l] != ST_S && e_st[e % ER][l] != ST_M) begin
            if (m_live[s] && m_gen[s] == 2'(e_gen[e % ER][l]) && m_rel[s] == 1) begin
              m_rel[s] = 2;
            end
          end
        end
      end
    end
  endtask

  bit ready_prev = 1'b0;
  longint rdy_wait_max = 0;
  bit await_rise = 1'b0;

  task automatic rx_step();
    bit ready;
    ready = ack_ready;
    if (verbose && ready != ready_prev) begin
      $display("%0d ps: ack_ready %0d", tnow(), ready);
    end
    if (!rx_rst_n || !rst_q) begin
      await_rise = 1'b1;
    end
    if (ready && !ready_prev && rx_rst_n && rst_q && await_rise) begin
      longint wait_t;
      await_rise = 1'b0;
      wait_t = tnow() - lmax(rxr_release_t, txr_release_t);
      if (wait_t > rdy_wait_max) begin
        rdy_wait_max = wait_t;
      end
    end
    ready_prev = ready;
    if (rng_rx == 64'h0) begin
      rng_rx = rng_seed(seed, 2);
    end
    if (!rx_rst_n && !rx_lost_marked) begin
      mark_lost(rxr_assert_t);
      rx_lost_marked = 1'b1;
    end
    if (rx_rst_n) begin
      rx_lost_marked = 1'b0;
    end

    if (checks_on) begin
      if ($isunknown(ack_ready)) begin
        fail("ack_ready is unknown after the reset");
      end
      if (!rx_rst_n && ready) begin
        fail("ack_ready is high while rx_rst_n is low");
      end
      if (!rst_q && tnow() > txr_assert_t + 3 * t_rx + t_tx && ready) begin
        fail("ack_ready is high during the tx reset");
      end
      if (rx_rst_n && rst_q && !ready && tnow() > txr_release_t + 90 * t_tx) begin
        rdy_low_n++;
        if (rdy_low_n > 64) begin
          fail($sformatf("ack_ready low for 64 rx cycles outside a reset (rx reset released at %0d ps, tx reset at %0d ps)",
                         rxr_release_t, txr_release_t));
        end
      end else begin
        rdy_low_n = 0;
      end
    end

    // The link partner is reset with the port, so nothing is offered during a tx reset.
    if (!rst_n || !rst_q) begin
      rx_lanes = '0;
      rx_held = 1'b0;
      ack_valid = '0;
      return;
    end
    if (first_rx_access) begin
      first_rx_access = 1'b0;
      if (!rx_held) begin
        // first cycle after a reset: one lane, held until ack_ready rises
        if (aq.size() > 0) begin
          rx_lanes = '0;
          rx_lanes.v[1] = 1'b1;
          rx_lanes.slot[15:8] = aq[0].slot;
          rx_lanes.gen[3:2] = aq[0].gen;
          aq.delete(0);
        end else begin
          rx_lanes = '0;
          rx_lanes.v[2] = 1'b1;
          rx_lanes.slot[23:16] = 8'(rx_urange(0, SLOTS - 1));
          rx_lanes.gen[5:4] = 2'd0;
        end
        rx_held = 1'b1;
      end
    end else if (!rx_held) begin
      build_lanes();
    end
    ack_valid = rx_lanes.v;
    ack_slot = rx_lanes.slot;
    ack_gen = rx_lanes.gen;
    if (ready && rx_lanes.v != 4'd0) begin
      add_entry(rx_lanes, tnow() + t_rx / 2);
      rx_held = 1'b0;
      rx_lanes = '0;
    end else begin
      rx_held = (rx_lanes.v != 4'd0);
    end
  endtask

  // CLOCKS
  initial begin
    real period;
    longint half_lo;
    longint half_hi;
    period = 0.909;
    void'($value$plusargs("period_ns=%f", period));
    t_tx = longint'(period * 1000.0);
    half_lo = t_tx / 2;
    half_hi = t_tx - half_lo;
    tx_clk = 1'b0;
    forever begin
      /* verilator lint_off ZERODLY */
      #(half_lo);
      tx_clk = 1'b1;
      #(half_hi);
      /* verilator lint_on ZERODLY */
      tx_clk = 1'b0;
    end
  end

  initial begin
    rx_clk = 1'b0;
    #313;
    forever begin
      #500;
      rx_clk = ~rx_clk;
    end
  end

  always @(posedge tx_clk) begin
    cycle++;
    pos_t = tnow();
    if (rst_q && !rst_n) begin
      txr_assert_t = pos_t;
    end
    if (!rst_q && rst_n) begin
      txr_release_t = pos_t;
    end
    rst_q = rst_n;
  end

  always @(negedge tx_clk) begin
    if (running) begin
      tx_step();
    end
    -> tx_done;
  end

  always @(negedge rx_clk) begin
    if (running) begin
      rx_step();
    end
  end

  // SEQUENCER HELPERS
  task automatic wait_tx(int n);
    repeat (n) @(tx_done);
  endtask

  function automatic int live_count();
    int n;
    n = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (m_live[s]) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic int busy_count();
    int n;
    n = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (m_live[s] && m_taken[s]) begin
        n++;
      end
    end
    return n;
  endfunction

  // Takes every offered slot and holds it unsent, until every slot is live.
  task automatic fill_all();
    int quiet;
    hold_mode = 1'b1;
    take_stop = 1'b0;
    take_pct = 100;
    gen_on = 1'b0;
    quiet = 0;
    for (int c = 0; c < 4 * SLOTS + 400; c++) begin
      wait_tx(1);
      if (live_count() == SLOTS && ofq.size() == 0) begin
        quiet++;
        if (quiet > 20) begin
          return;
        end
      end else begin
        quiet = 0;
      end
    end
    fail($sformatf("could not fill the slots: %0d live, %0d held", live_count(), hold_q.size()));
  endtask

  function automatic int hold_pick();
    int s;
    if (hold_q.size() == 0) begin
      fail("no held slot left");
    end
    s = hold_q.pop_front();
    return s;
  endfunction

  task automatic send_slot(int s);
    send_q.push_back(s);
  endtask

  task automatic wait_sent(int s);
    for (int c = 0; c < 400; c++) begin
      wait_tx(1);
      if (m_sent[s] && send_q.size() == 0) begin
        return;
      end
    end
    fail($sformatf("slot %0d not sent", s));
  endtask

  task automatic ack_now(int s, int g, int lane, bit extra);
    lanes_t x;
    x = '0;
    x.v[lane] = 1'b1;
    x.slot[8*lane +: 8] = 8'(s);
    x.gen[2*lane +: 2] = 2'(g);
    if (extra) begin
      for (int l = 0; l < 4; l++) begin
        if (l != lane && sq_chance(50)) begin
          int t;
          t = sq_urange(0, SLOTS - 1);
          x.v[l] = 1'b1;
          x.slot[8*l +: 8] = 8'(t);
          x.gen[2*l +: 2] = 2'(m_gen[t] - 2'd1);
        end
      end
    end
    force_q.push_back(x);
  endtask

  task automatic wait_offer(int s, int n_before, int max_cycles);
    for (int c = 0; c < max_cycles; c++) begin
      wait_tx(1);
      if (ev_offer_n[s] > n_before) begin
        return;
      end
    end
    fail($sformatf("slot %0d not offered again within %0d cycles", s, max_cycles));
  endtask

  task automatic wait_replay(int s, int n_before, int max_cycles);
    for (int c = 0; c < max_cycles; c++) begin
      wait_tx(1);
      if (ev_rp_n[s] > n_before) begin
        return;
      end
    end
    fail($sformatf("slot %0d not replayed within %0d cycles", s, max_cycles));
  endtask

  task automatic wait_forced_sent();
    for (int c = 0; c < 200; c++) begin
      wait_tx(1);
      if (force_q.size() == 0 && !rx_held) begin
        return;
      end
    end
    fail("forced acknowledgment not transferred");
  endtask

  // RESETS
  task automatic start_reset();
    rst_n = 1'b0;
    rx_rst_n = 1'b0;
    wait_tx(8);
    checks_on = 1'b1;
    rx_rst_n = 1'b1;
    rxr_release_t = tnow();
    wait_tx(2);
    rst_n = 1'b1;
    first_rx_access = 1'b1;
    wait_sweep();
  endtask

  task automatic wait_sweep();
    for (int c = 0; c < 200; c++) begin
      wait_tx(1);
      if (sweep_done && rst_q) begin
        return;
      end
    end
    fail("sweep_done did not rise");
  endtask

  // Drives rst_n low for the given number of cycles, as the top's reset pipeline does.
  task automatic tx_reset_pulse(int cycles);
    rst_n = 1'b0;
    if (verbose) begin
      $display("%0d ps: rst_n driven low for %0d cycles", tnow(), cycles);
    end
    wait_tx(cycles);
    rst_n = 1'b1;
    if (verbose) begin
      $display("%0d ps: rst_n driven high", tnow());
    end
    first_tx_access = 1'b1;
    first_rx_access = 1'b1;
    inj_block_until = tnow() + 200000;
    // a new configuration in the first cycle after the reset
    wait_tx(1);
    set_cfg(sq_urange(3, 8), tick_cur, lim_cur, 1'b1);
  endtask

  // Asserts rx_rst_n between a rising and a falling edge of rx_clk, at a random phase.
  task automatic rx_reset_pulse(int rx_cycles);
    inj_block_until = tnow() + 2000000;
    @(posedge rx_clk);
    /* verilator lint_off ZERODLY */
    #(50 + sq_urange(0, 400));
    /* verilator lint_on ZERODLY */
    rx_rst_n = 1'b0;
    rxr_assert_t = tnow();
    if (verbose) begin
      $display("%0d ps: rx_rst_n asserted for %0d rx cycles", rxr_assert_t, rx_cycles);
    end
    repeat (rx_cycles) @(posedge rx_clk);
    /* verilator lint_off ZERODLY */
    #(50 + sq_urange(0, 900));
    /* verilator lint_on ZERODLY */
    rx_rst_n = 1'b1;
    rxr_release_t = tnow();
    if (verbose) begin
      $display("%0d ps: rx_rst_n released", rxr_release_t);
    end
    first_rx_access = 1'b1;
    inj_block_until = tnow() + 100000;
  endtask

  // END OF A RUN: RELEASE EVERYTHING, THEN TAKE EVERY SLOT ONCE
  task automatic drain_and_check(bit silent);
    int quiet;
    int got;
    bit seen [256];
    gen_on = 1'b0;
    stale_pct = 0;
    dup_pct = 0;
    oor_pct = 0;
    lost_pct = 0;
    batch_pct = 0;
    rq_hold = 1'b0;
    rpd_manual = 1'b0;
    take_stop = 1'b1;
    rx_silent = silent;
    for (int s = 0; s < 256; s++) begin
      noack[s] = 1'b0;
    end
    if (!ren_cur) begin
      wait_tx(1);
      set_cfg(to_cur, tick_cur, lim_cur, 1'b1);
    end
    while (hold_q.size() > 0) begin
      send_slot(hold_q.pop_front());
    end
    wait_tx(4);
    // packets whose acknowledgment may have been lost in a reset are acknowledged again
    if (!silent) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (m_live[s] && m_taken[s] && m_rel[s] == 2) begin
          aq.push_back('{due: tnow(), slot: 8'(s), gen: m_gen[s], allocs: m_allocs[s]});
        end
      end
    end
    quiet = 0;
    for (int c = 0; c < 40000; c++) begin
      wait_tx(1);
      if (busy_count() == 0 && rq_size() == 0 && aq.size() == 0 && send_q.size() == 0 && sn_q.size() == 0
          && e_head == e_tail) begin
        quiet++;
        if (quiet > 30) begin
          break;
        end
      end else begin
        quiet = 0;
      end
    end
    if (quiet <= 30) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (m_live[s] && m_taken[s]) begin
          $display("  slot %0d gen %0d live: sent %0d armed %0d retries %0d pin %0d rel %0d ub %0d lb %0d to %0d",
                   s, m_gen[s], m_sent[s], m_armed[s], m_retries[s], m_pin[s], m_rel[s], ub_ticks(s), lb_ticks(s), m_to_hi[s]);
          break;
        end
      end
      fail($sformatf("drain did not end: %0d packets live, %0d replays queued", busy_count(), rq_size()));
    end

    // every slot must now be allocatable
    for (int s = 0; s < 256; s++) begin
      seen[s] = 1'b0;
    end
    got = 0;
    foreach (ofq[i]) begin
      seen[ofq[i].slot] = 1'b1;
      got++;
    end
    take_stop = 1'b0;
    hold_mode = 1'b1;
    take_pct = 100;
    take_delay_max = 0;
    for (int c = 0; c < 3 * SLOTS + 100 && got < SLOTS; c++) begin
      int alloc_before;
      alloc_before = n_alloc;
      wait_tx(1);
      if (n_alloc > alloc_before) begin
        int s;
        s = int'(ofq[ofq.size() - 1].slot);
        if (seen[s]) begin
          fail($sformatf("slot %0d offered twice in the final sweep", s));
        end
        seen[s] = 1'b1;
        got++;
      end
    end
    if (got != SLOTS) begin
      fail($sformatf("only %0d of %0d slots were allocatable at the end", got, SLOTS));
    end
    wait_tx(40);
  endtask

  task automatic summary();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s seed %0d: %0d cycles, %0d allocations, %0d replays, %0d drops, %0d fresh packets, %0d replays sent",
             test_name, seed, cycle, n_alloc, n_rp, n_drop, n_fresh, n_replay_sent);
    $display("  ack entries %0d (%0d with four lanes), lanes %0d, releasing lanes %0d, stale events %0d (%0d lanes), bound skips %0d",
             n_entries, n_entries4, n_lanes, n_release_lanes, n_stale_ev, n_stale_lanes, n_bound_skip);
    $display("  link busy %0d of %0d cycles, %0d metadata writes, longest run of md_valid %0d, most replay requests held %0d",
             n_link_busy, cycle, n_md, md_run_max, max_rq);
    $display("  most replays read and not yet sent %0d", rp_unsent_max);
    $display("  sweep_done rose %0d cycles after the last tx reset", sweep_at);
    $display("  longest wait for an offer %0d cycles, for a replay issue %0d cycles", al_stall_max, rp_stall_max);
    $display("  ack_ready rose at most %0.3f ns after the later reset release", real'(rdy_wait_max) / 1000.0);
    $display("  rotating order checked on %0d offers and %0d replay-issue picks (%0d replays, %0d drops), %0d of the picks with no unseen pick possible before them",
             n_order_al, n_order_rp + n_order_drop, n_order_rp, n_order_drop, n_order_strict);
    if (reuse_n > 0) begin
      $display("  ack edge to offer of the same slot: %0d samples, %0.3f to %0.3f ns", reuse_n,
               real'(reuse_min) / 1000.0, real'(reuse_max) / 1000.0);
    end
  endtask

  // WATCHDOG
  initial begin
    watchdog_ns = 100000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    /* verilator lint_off ZERODLY */
    #(watchdog_ns * 1000);
    /* verilator lint_on ZERODLY */
    fail($sformatf("watchdog: run not finished after %0d ns", watchdog_ns));
  end

  // RUNS
  task automatic knobs_default();
    gen_on = 1'b0;
    gen_pct = 70;
    len_min = 1;
    len_max = 4;
    hold_mode = 1'b0;
    take_stop = 1'b0;
    take_pct = 100;
    stall_pct = 0;
    lost_pct = 0;
    ack_dmin = 10;
    ack_dmax = 80;
    stale_pct = 0;
    dup_pct = 0;
    oor_pct = 0;
    batch_pct = 0;
    rq_hold = 1'b0;
    rpd_manual = 1'b0;
    early_take = 1'b0;
    rpd_dmin = 2;
    rpd_dmax = 8;
    rsend_dmin = 0;
    rsend_dmax = 4;
    take_delay_max = 3;
    rx_silent = 1'b0;
    for (int s = 0; s < 256; s++) begin
      noack[s] = 1'b0;
    end
  endtask

  // HELD SLOTS UNDER DIRECT CONTROL
  task automatic grab_held(int s);
    for (int c = 0; c < 100; c++) begin
      foreach (hold_q[i]) begin
        if (hold_q[i] == s) begin
          hold_q.delete(i);
          return;
        end
      end
      wait_tx(1);
    end
    fail($sformatf("slot %0d was not taken", s));
  endtask

  task automatic send_quiet(int s, output int g);
    noack[s] = 1'b1;
    send_slot(s);
    wait_sent(s);
    g = int'(m_gen[s]);
  endtask

  // Acknowledges slot s and waits until the tracker offers it again, all other slots being live.
  task automatic release_and_regrab(int s, int g, bit extra);
    int n;
    n = ev_offer_n[s];
    ack_now(s, g, sq_urange(0, 3), extra);
    wait_offer(s, n, 200);
    grab_held(s);
  endtask

  function automatic bit calm(int s);
    if (!m_live[s] || m_pin[s] || m_rel[s] != 0 || !m_sent[s]) begin
      return 1'b0;
    end
    for (int i = 0; i < RQ_N; i++) begin
      if (rq_v[i] && rq_slot[i] == s) begin
        return 1'b0;
      end
    end
    return m_armed[s] && (ub_ticks(s) + 3 < m_to_lo[s]);
  endfunction

  // RUN: RANDOM TRAFFIC
  task automatic run_random();
    set_cfg(24, 6, 3, 1'b1);
    start_reset();
    gen_on = 1'b1;
    gen_pct = 75;
    stall_pct = 10;
    lost_pct = 10;
    ack_dmin = 5;
    ack_dmax = 120;
    stale_pct = 6;
    dup_pct = 6;
    oor_pct = (SLOTS < 256) ? 8 : 0;
    batch_pct = 20;
    for (int phase = 0; phase < 8; phase++) begin
      wait_tx(2000);
      case (phase)
        1: set_cfg(sq_urange(3, 12), sq_urange(4, 8), lim_cur, 1'b1);
        2: set_cfg(to_cur, tick_cur, sq_urange(1, 3), 1'b0);
        3: set_cfg(to_cur, tick_cur, lim_cur, 1'b1);
        5: set_cfg(sq_urange(2, 9), sq_urange(0, 6), sq_urange(0, 3), 1'b1);
        6: begin
          // replay credits back at once and slow sends, up to READS_MAX replays read and not yet sent. Sends 40 to
          // 160 cycles after rpd reach READS_MAX = 24 in every run; 20 to 80 cycles reached only 21 in some.
          set_cfg(3, 4, 7, 1'b1);
          lost_pct = 50;
          early_take = 1'b1;
          rsend_dmin = 40;
          rsend_dmax = 160;
        end
        default: ;
      endcase
      if (phase == 2) begin
        wait_tx(sq_urange(100, 300));
        set_cfg(to_cur, tick_cur, lim_cur, 1'b1);
      end
    end
    if (rp_unsent_max < READS_MAX) begin
      fail($sformatf("at most %0d replays were read and not yet sent, so the limit of %0d was not reached", rp_unsent_max,
                     READS_MAX));
    end
    lost_pct = 10;
    early_take = 1'b0;
    rsend_dmin = 0;
    rsend_dmax = 4;
    drain_and_check(1'b0);
  endtask

  // RUN: ALL SLOTS FULL, SINGLE RELEASES AND FOUR RELEASES A CYCLE
  task automatic run_full();
    int sent [$];
    int s;
    int g;
    longint bound;
    longint single_max;
    longint single_min;
    set_cfg(40, 16, 3, 1'b1);
    len_max = 1;
    start_reset();
    fill_all();
    while (hold_q.size() > 0) begin
      s = hold_q.pop_front();
      noack[s] = 1'b1;
      send_slot(s);
      sent.push_back(s);
    end
    while (send_q.size() > 0 || sn_q.size() > 0) begin
      wait_tx(1);
    end
    bound = REUSE_MAX_RX * t_rx + REUSE_MAX_TX * t_tx;
    single_max = 0;
    single_min = 64'h7fffffffffffffff;

    // one release at a time, other lanes stale
    for (int i = 0; i < 48; i++) begin
      int tries;
      tries = 0;
      do begin
        s = sent[sq_urange(0, sent.size() - 1)];
        tries++;
      end while (!calm(s) && tries < 1000);
      if (!calm(s)) begin
        fail("no calm slot to release");
      end
      g = int'(m_gen[s]);
      release_and_regrab(s, g, 1'b1);
      if (ev_offer_t[s] - last_edge[s] > bound) begin
        fail($sformatf("slot %0d offered %0d ps after its acknowledgment edge, bound %0d ps", s,
                       ev_offer_t[s] - last_edge[s], bound));
      end
      single_max = lmax(single_max, ev_offer_t[s] - last_edge[s]);
      if (ev_offer_t[s] - last_edge[s] < single_min) begin
        single_min = ev_offer_t[s] - last_edge[s];
      end
      send_slot(s);
      wait_sent(s);
    end

    $display("single release, ack edge to offer: %0.3f to %0.3f ns (bound %0.3f ns)", real'(single_min) / 1000.0,
             real'(single_max) / 1000.0, real'(bound) / 1000.0);

    // four releases in each of sixteen rx cycles
    begin
      int group [$];
      int n0 [256];
      group.delete();
      while (group.size() < 64) begin
        s = sent[sq_urange(0, sent.size() - 1)];
        if (calm(s) && !(s inside {group})) begin
          group.push_back(s);
        end
      end
      foreach (group[i]) begin
        n0[group[i]] = ev_offer_n[group[i]];
      end
      for (int k = 0; k < 16; k++) begin
        lanes_t x;
        int perm [4];
        x = '0;
        perm = '{0, 1, 2, 3};
        for (int l = 3; l > 0; l--) begin
          int j;
          int t;
          j = sq_urange(0, l);
          t = perm[l];
          perm[l] = perm[j];
          perm[j] = t;
        end
        for (int l = 0; l < 4; l++) begin
          s = group[4 * k + l];
          x.v[perm[l]] = 1'b1;
          x.slot[8*perm[l] +: 8] = 8'(s);
          x.gen[2*perm[l] +: 2] = m_gen[s];
        end
        force_q.push_back(x);
      end
      for (int c = 0; c < 400; c++) begin
        bit all;
        wait_tx(1);
        all = 1'b1;
        foreach (group[i]) begin
          if (ev_offer_n[group[i]] == n0[group[i]]) begin
            all = 1'b0;
          end
        end
        if (all) begin
          break;
        end
      end
      foreach (group[i]) begin
        if (ev_offer_n[group[i]] == n0[group[i]]) begin
          fail($sformatf("slot %0d of the four-lane burst was not offered again", group[i]));
        end
      end
    end
    drain_and_check(1'b0);
  endtask

  // RUN: A STALE WHEEL BIT MEETS A REUSED SLOT
  task automatic run_r4();
    int s;
    int g;
    set_cfg(12, 4, 3, 1'b1);
    start_reset();
    fill_all();
    for (int i = 0; i < 8; i++) begin
      int n;
      s = hold_pick();
      send_quiet(s, g);
      wait_tx(4 * (1 + i % 4));
      release_and_regrab(s, g, 1'b1);
      if (i % 2 == 0) begin
        // the new packet stays queued while the old bucket comes round
        wait_tx(4 * 16);
        noack[s] = 1'b0;
        send_slot(s);
        wait_sent(s);
      end else begin
        // the new packet is armed before the old bucket comes round, and its ack is lost
        wait_tx(4 * (12 - (1 + i % 4) - 4));
        n = ev_rp_n[s];
        send_slot(s);
        wait_sent(s);
        wait_replay(s, n, 4 * 20);
        noack[s] = 1'b0;
      end
    end
    drain_and_check(1'b0);
  endtask

  // RUN: A LATE ACK MEETS A QUEUED REPLAY
  task automatic run_r5();
    int s;
    int g;
    int waiting [$];
    int held [$];
    int x;
    int rp_x;
    set_cfg(6, 4, 3, 1'b1);
    start_reset();
    fill_all();

    // replay: one request held by the bench for each replay credit takes every credit
    rq_hold = 1'b1;
    for (int i = 0; i < RP_CREDITS; i++) begin
      s = hold_pick();
      send_quiet(s, g);
    end
    for (int c = 0; c < 400 && rq_size() < RP_CREDITS; c++) begin
      wait_tx(1);
    end
    if (rq_size() != RP_CREDITS) begin
      fail($sformatf("the %0d replay credits were not used: %0d requests held", RP_CREDITS, rq_size()));
    end
    waiting.delete();
    for (int i = 0; i < 21; i++) begin
      s = hold_pick();
      send_quiet(s, g);
      waiting.push_back(s);
    end
    wait_tx(4 * 6 * 2 + 40);
    x = waiting[10];
    rp_x = ev_rp_n[x];
    release_and_regrab(x, int'(m_gen[x]), 1'b0);
    rq_hold = 1'b0;
    wait_tx(300);
    foreach (waiting[i]) begin
      if (waiting[i] != x && ev_rp_n[waiting[i]] == 0) begin
        fail($sformatf("slot %0d timed out but was not replayed", waiting[i]));
      end
      noack[waiting[i]] = 1'b0;
    end
    if (ev_rp_n[x] != rp_x) begin
      fail($sformatf("slot %0d replayed after its release", x));
    end
    noack[x] = 1'b0;
    send_slot(x);

    // drop: retry limit 0, replay disabled while the packets wait and enabled when the credits come back. One
    // request held by the bench for each replay credit takes every credit, and the issue takes a credit for a drop
    // too, so the timed-out packets wait.
    wait_tx(200);
    rq_hold = 1'b1;
    held.delete();
    for (int i = 0; i < RP_CREDITS; i++) begin
      s = hold_pick();
      send_quiet(s, g);
      held.push_back(s);
    end
    for (int c = 0; c < 400 && rq_size() < RP_CREDITS; c++) begin
      wait_tx(1);
    end
    if (rq_size() != RP_CREDITS) begin
      fail($sformatf("the %0d replay credits were not used before the drop part: %0d requests held", RP_CREDITS,
                     rq_size()));
    end
    set_cfg(6, 4, 0, 1'b0);
    waiting.delete();
    for (int i = 0; i < 21; i++) begin
      s = hold_pick();
      drop_base[s] = ev_drop_n[s];
      send_quiet(s, g);
      waiting.push_back(s);
    end
    wait_tx(4 * 6 * 2 + 40);
    foreach (waiting[i]) begin
      if (ev_drop_n[waiting[i]] != drop_base[waiting[i]]) begin
        fail($sformatf("slot %0d dropped while the bench held every replay credit: the drop part needs the timed-out packets to wait",
                       waiting[i]));
      end
    end
    x = waiting[7];
    release_and_regrab(x, int'(m_gen[x]), 1'b0);
    begin
      int d0;
      d0 = ev_drop_n[x];
      set_cfg(6, 4, 0, 1'b1);
      rq_hold = 1'b0;
      wait_tx(300);
      foreach (waiting[i]) begin
        if (waiting[i] != x && ev_drop_n[waiting[i]] == drop_base[waiting[i]]) begin
          fail($sformatf("slot %0d timed out at the retry limit but was not dropped", waiting[i]));
        end
      end
      if (ev_drop_n[x] != d0) begin
        fail($sformatf("slot %0d dropped after its release", x));
      end
    end
    foreach (held[i]) begin
      noack[held[i]] = 1'b0;
    end
    hold_q.push_back(x);
    set_cfg(6, 4, 3, 1'b1);
    drain_and_check(1'b0);
  endtask

  // RUN: TIMEOUT AND TICK CHANGED MID-TRAFFIC WITH LOST ACKS
  task automatic run_r6();
    set_cfg(20, 6, 2, 1'b1);
    start_reset();
    gen_on = 1'b1;
    gen_pct = 60;
    stall_pct = 5;
    lost_pct = 30;
    ack_dmin = 5;
    ack_dmax = 100;
    stale_pct = 3;
    dup_pct = 3;
    wait_tx(1500);
    wait_tx(sq_urange(0, 5));
    set_cfg(10, 6, 2, 1'b1);
    wait_tx(1500);
    for (int k = 0; k < 10; k++) begin
      wait_tx(sq_urange(100, 700));
      case (sq_urange(0, 2))
        0: set_cfg(sq_urange(0, 40), tick_cur, 2, 1'b1);
        1: set_cfg(to_cur, sq_urange(0, 12), 2, 1'b1);
        default: set_cfg(sq_urange(0, 40), sq_urange(0, 12), 2, 1'b1);
      endcase
    end
    // nothing is acknowledged from here: every packet left must be replayed and then dropped
    drain_and_check(1'b1);
  endtask

  // RUN: LATE DUPLICATE ACK WITH TWO-BIT GENERATIONS
  task automatic run_r7();
    int s;
    int g_a;
    int g;
    set_cfg(4, 4, 3, 1'b1);
    start_reset();
    fill_all();
    for (int v = 0; v < 6; v++) begin
      int n;
      s = hold_pick();
      n = ev_rp_n[s];
      send_quiet(s, g_a);
      // A times out and its copy A' is sent
      wait_replay(s, n, 200);
      for (int c = 0; c < 200 && (m_pin[s] || rq_has(s)); c++) begin
        wait_tx(1);
      end
      // the late ack of A releases the slot, B takes it
      release_and_regrab(s, g_a, 1'b0);
      send_quiet(s, g);
      if (v % 2 == 0) begin
        // B is acknowledged and C takes the slot
        release_and_regrab(s, g, 1'b0);
        send_quiet(s, g);
      end
      // the ack of A' comes one or two allocations later: stale
      ack_now(s, g_a, sq_urange(0, 3), 1'b0);
      wait_forced_sent();
      wait_tx(30);
      // the packet now in the slot is still live: its ack releases it
      release_and_regrab(s, int'(m_gen[s]), 1'b0);
      noack[s] = 1'b0;
      hold_q.push_back(s);
    end
    drain_and_check(1'b0);
  endtask

  function automatic bit rq_has(int s);
    for (int i = 0; i < RQ_N; i++) begin
      if (rq_v[i] && rq_slot[i] == s) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // RUN: RETRY LIMIT
  task automatic run_retry();
    int s;
    int g;
    int set [$];
    int rp0 [256];
    int rp_at_change [256];
    set_cfg(3, 4, 2, 1'b1);
    start_reset();
    fill_all();

    // limit 2: two replays, then a drop
    set.delete();
    for (int i = 0; i < 8; i++) begin
      s = hold_pick();
      rp0[s] = ev_rp_n[s];
      drop_base[s] = ev_drop_n[s];
      send_quiet(s, g);
      set.push_back(s);
    end
    wait_drops(set, 2000);
    foreach (set[i]) begin
      if (ev_rp_n[set[i]] - rp0[set[i]] != 2) begin
        fail($sformatf("slot %0d replayed %0d times at limit 2", set[i], ev_rp_n[set[i]] - rp0[set[i]]));
      end
    end

    // limit lowered from 3 to 1 after two replays: the next timeout drops (>=)
    set_cfg(10, 4, 3, 1'b1);
    wait_tx(8);
    set.delete();
    for (int i = 0; i < 8; i++) begin
      s = hold_pick();
      rp0[s] = ev_rp_n[s];
      drop_base[s] = ev_drop_n[s];
      send_quiet(s, g);
      set.push_back(s);
    end
    for (int c = 0; c < 3000; c++) begin
      bit all;
      wait_tx(1);
      all = 1'b1;
      foreach (set[i]) begin
        if (ev_rp_n[set[i]] - rp0[set[i]] < 2 || rq_has(set[i])) begin
          all = 1'b0;
        end
      end
      if (all) begin
        break;
      end
    end
    set_cfg(10, 4, 1, 1'b1);
    foreach (set[i]) begin
      rp_at_change[set[i]] = ev_rp_n[set[i]];
    end
    wait_drops(set, 2000);
    // a replay issued before the change may still show; after it, the next timeout drops
    foreach (set[i]) begin
      if (ev_rp_n[set[i]] - rp_at_change[set[i]] > 1) begin
        fail($sformatf("slot %0d replayed %0d times after the limit was lowered to 1 below its count",
                       set[i], ev_rp_n[set[i]] - rp_at_change[set[i]]));
      end
    end

    // limit 0: dropped at the first timeout
    set_cfg(3, 4, 0, 1'b1);
    wait_tx(8);
    set.delete();
    for (int i = 0; i < 8; i++) begin
      s = hold_pick();
      rp0[s] = ev_rp_n[s];
      drop_base[s] = ev_drop_n[s];
      send_quiet(s, g);
      set.push_back(s);
    end
    wait_drops(set, 1000);
    foreach (set[i]) begin
      if (ev_rp_n[set[i]] != rp0[set[i]]) begin
        fail($sformatf("slot %0d replayed at limit 0", set[i]));
      end
    end

    // ack against drop, swept over the drop time
    for (int i = 0; i < 48; i++) begin
      int d0;
      int n;
      s = hold_pick();
      d0 = ev_drop_n[s];
      n = ev_offer_n[s];
      send_quiet(s, g);
      wait_tx(4 + (i % 24));
      ack_now(s, g, sq_urange(0, 3), 1'b0);
      wait_offer(s, n, 200);
      grab_held(s);
      if (ev_drop_n[s] != d0) begin
        race_dropped++;
      end else begin
        race_released++;
      end
      hold_q.push_back(s);
      noack[s] = 1'b0;
    end
    $display("ack against drop: %0d released by the ack, %0d dropped first", race_released, race_dropped);
    if (race_released == 0 || race_dropped == 0) begin
      fail("the ack-against-drop sweep did not reach both outcomes");
    end

    // replay disabled: each timed-out packet is dropped once, below its retry limit, and none is replayed
    set_cfg(3, 4, 1, 1'b0);
    wait_tx(8);
    set.delete();
    for (int i = 0; i < 8; i++) begin
      s = hold_pick();
      rp0[s] = ev_rp_n[s];
      drop_base[s] = ev_drop_n[s];
      send_quiet(s, g);
      set.push_back(s);
    end
    wait_drops(set, 4 * 3 * 6);
    wait_tx(4 * 3 * 6);
    foreach (set[i]) begin
      if (ev_rp_n[set[i]] != rp0[set[i]]) begin
        fail($sformatf("slot %0d replayed while replay_en is 0", set[i]));
      end
      if (ev_drop_n[set[i]] != drop_base[set[i]] + 1) begin
        fail($sformatf("slot %0d dropped %0d times while replay_en is 0, once expected", set[i],
                       ev_drop_n[set[i]] - drop_base[set[i]]));
      end
    end
    set_cfg(3, 4, 1, 1'b1);
    drain_and_check(1'b0);
  endtask

  task automatic wait_drops(int set [$], int max_cycles);
    for (int c = 0; c < max_cycles; c++) begin
      bit all;
      wait_tx(1);
      all = 1'b1;
      foreach (set[i]) begin
        if (ev_drop_n[set[i]] == drop_base[set[i]]) begin
          all = 1'b0;
        end
      end
      if (all) begin
        foreach (set[i]) begin
          noack[set[i]] = 1'b0;
        end
        return;
      end
    end
    fail("timed-out packets were not dropped at the retry limit");
  endtask

  // RUN: ACK AGAINST REPLAY ISSUE, TIMEOUT AND PIN
  task automatic run_races();
    int s;
    int g;
    int set [$];
    int held [$];
    int rp0 [256];
    set_cfg(3, 4, 3, 1'b1);
    start_reset();
    fill_all();

    // ack against replay issue, swept over the timeout
    race_replayed = 0;
    race_released = 0;
    for (int i = 0; i < 48; i++) begin
      int n;
      s = hold_pick();
      n = ev_rp_n[s];
      send_quiet(s, g);
      wait_tx(4 + (i % 24));
      release_and_regrab(s, g, 1'b0);
      if (ev_rp_n[s] != n) begin
        race_replayed++;
      end else begin
        race_released++;
      end
      noack[s] = 1'b0;
      hold_q.push_back(s);
    end
    $display("ack against replay issue: %0d released first, %0d replayed first", race_released, race_replayed);
    if (race_released == 0 || race_replayed == 0) begin
      fail("the ack-against-replay sweep did not reach both outcomes");
    end

    // ack against timeout while no replay credit is free: nothing acknowledged is replayed
    rq_hold = 1'b1;
    held.delete();
    for (int i = 0; i < RP_CREDITS; i++) begin
      s = hold_pick();
      send_quiet(s, g);
      held.push_back(s);
    end
    for (int c = 0; c < 400 && rq_size() < RP_CREDITS; c++) begin
      wait_tx(1);
    end
    if (rq_size() != RP_CREDITS) begin
      fail($sformatf("the %0d replay credits were not used before the ack-against-timeout part: %0d requests held", RP_CREDITS,
                     rq_size()));
    end
    set.delete();
    for (int i = 0; i < 24; i++) begin
      s = hold_pick();
      rp0[s] = ev_rp_n[s];
      send_quiet(s, g);
      set.push_back(s);
      wait_tx(i % 12);
      ack_now(s, g, sq_urange(0, 3), 1'b1);
    end
    wait_tx(100);
    rq_hold = 1'b0;
    wait_tx(200);
    foreach (set[i]) begin
      if (ev_rp_n[set[i]] != rp0[set[i]]) begin
        fail($sformatf("slot %0d replayed although acknowledged while its issue waited", set[i]));
      end
      noack[set[i]] = 1'b0;
    end
    foreach (held[i]) begin
      noack[held[i]] = 1'b0;
    end

    // two, three or four lanes acknowledge one slot in one cycle
    for (int i = 0; i < 16; i++) begin
      lanes_t x;
      int n;
      int copies;
      s = hold_pick();
      send_quiet(s, g);
      n = ev_offer_n[s];
      copies = 2 + (i % 3);
      x = '0;
      for (int l = 0; l < 4; l++) begin
        if (l < copies) begin
          x.v[(l + i) % 4] = 1'b1;
          x.slot[8*((l + i) % 4) +: 8] = 8'(s);
          x.gen[2*((l + i) % 4) +: 2] = 2'(g);
        end else if (i % 2 == 1) begin
          x.v[(l + i) % 4] = 1'b1;
          x.slot[8*((l + i) % 4) +: 8] = 8'(s);
          x.gen[2*((l + i) % 4) +: 2] = 2'(g - 1);
        end
      end
      force_q.push_back(x);
      wait_offer(s, n, 200);
      grab_held(s);
      noack[s] = 1'b0;
      hold_q.push_back(s);
    end

    // ack meets the rpd that clears pin
    rpd_manual = 1'b1;
    for (int i = 0; i < 28; i++) begin
      int n;
      int k;
      longint t_rpd;
      longint t_hi;
      s = hold_pick();
      n = ev_rp_n[s];
      send_quiet(s, g);
      wait_replay(s, n, 200);
      wait_tx(2);
      n = ev_offer_n[s];
      k = i - 8;
      if (k < 0) begin
        rpd_q.push_back(s);
        wait_tx(-k);
        t_rpd = m_rpd_t[s];
        ack_now(s, g, sq_urange(0, 3), 1'b0);
        wait_forced_sent();
      end else begin
        ack_now(s, g, sq_urange(0, 3), 1'b0);
        wait_forced_sent();
        wait_tx(k);
        rpd_q.push_back(s);
        wait_tx(1);
        t_rpd = m_rpd_t[s];
      end
      t_hi = last_hi[s];
      wait_offer(s, n, 200);
      if (ev_offer_t[s] > lmax(t_hi, t_rpd) + RELEASE_AFTER_RPD_TX * t_tx) begin
        fail($sformatf("slot %0d offered %0d ps after the later of its ack and its rpd", s,
                       ev_offer_t[s] - lmax(t_hi, t_rpd)));
      end
      if (ev_offer_t[s] - lmax(t_hi, t_rpd) > rpd_rel_max) begin
        rpd_rel_max = ev_offer_t[s] - lmax(t_hi, t_rpd);
      end
      grab_held(s);
      noack[s] = 1'b0;
      hold_q.push_back(s);
    end
    $display("later of rpd and latest ack processing to offer of the released slot: at most %0.3f ns (bound %0.3f ns)",
             real'(rpd_rel_max) / 1000.0, real'(RELEASE_AFTER_RPD_TX * t_tx) / 1000.0);
    rpd_manual = 1'b0;
    drain_and_check(1'b0);
  endtask

  // RUN: METADATA PORT UNDER ONE-FLIT PACKETS EVERY CYCLE
  task automatic run_meta();
    int rp_before;
    set_cfg(20, 4, 3, 1'b1);
    start_reset();
    gen_on = 1'b1;
    gen_pct = 100;
    len_min = 1;
    len_max = 1;
    lost_pct = 15;
    ack_dmin = 20;
    ack_dmax = 100;
    rpd_dmin = 1;
    rpd_dmax = 3;
    rsend_dmin = 0;
    rsend_dmax = 1;
    take_delay_max = 1;
    wait_tx(6000);
    if (n_rp < 100 || md_run_max < 40) begin
      fail($sformatf("metadata stress too weak: %0d replays, longest md_valid run %0d", n_rp, md_run_max));
    end
    drain_and_check(1'b0);
  endtask

  // RUN: TX RESET ALONE IN MID-TRAFFIC
  task automatic run_txreset();
    set_cfg(5, 4, 3, 1'b1);
    start_reset();
    gen_on = 1'b1;
    gen_pct = 70;
    lost_pct = 10;
    stale_pct = 5;
    dup_pct = 5;
    ack_dmin = 5;
    ack_dmax = 80;
    for (int k = 0; k < 6; k++) begin
      wait_tx(sq_urange(600, 1200));
      tx_reset_pulse((k % 2 == 0) ? 2 : sq_urange(3, 40));
      wait_sweep();
    end
    wait_tx(800);
    drain_and_check(1'b0);
  endtask

  // RUN: RX RESET ALONE IN MID-TRAFFIC
  task automatic run_rxreset();
    set_cfg(6, 4, 3, 1'b1);
    start_reset();
    gen_on = 1'b1;
    gen_pct = 70;
    lost_pct = 5;
    stale_pct = 4;
    dup_pct = 4;
    ack_dmin = 5;
    ack_dmax = 60;
    for (int k = 0; k < 6; k++) begin
      wait_tx(sq_urange(500, 1000));
      rx_reset_pulse((k % 2 == 0) ? 2 : sq_urange(3, 30));
    end
    wait_tx(800);
    drain_and_check(1'b0);
  endtask

  // RUN: ROTATING ORDER OF THE ALLOCATOR
  // Every slot is live and no slot credit is left: the top has taken every offer but the last eight and has sent
  // those packets, which are not acknowledged. In a block of six slots from b, acknowledgments release b, b + 2 and
  // b + 5 in one transfer, and 55 cycles later b + 1 is presented on the acknowledgment port; after a wait from then,
  // the top takes four offers in consecutive cycles.
  // The rotation starts after the slot taken last, so the four offers are b, b + 1, b + 2, b + 5 when b + 1 is free
  // at the second pick, and b, b + 2, b + 5, b + 1 otherwise. The wait is swept nine times over 0 to 6 cycles, so
  // that the release of b + 1 falls before, among and after the four picks, at several phases of rx_clk. Every third
  // round uses the block of slot 156, with each of the seven waits.
  task automatic run_alloc_order();
    int others [$];
    int k;
    int b;
    int d;
    int n0;
    int s;
    int lane;
    int rel [4];
    int got [4];
    longint got_c [4];
    int n_second;
    int n_last_next;
    int n_last_later;
    lanes_t x;
    if (SLOTS < 176) begin
      fail("run alloc_order needs at least 176 slots");
    end
    set_cfg(63, 255, 3, 1'b1);
    len_max = 1;
    take_delay_max = 0;
    start_reset();
    hold_mode = 1'b1;
    take_stop = 1'b1;
    take_burst = SLOTS - 8;
    for (int c = 0; c < 4 * SLOTS && !(take_burst == 0 && live_count() == SLOTS && ofq.size() == 8); c++) begin
      wait_tx(1);
    end
    wait_tx(20);
    if (live_count() != SLOTS || ofq.size() != 8 || cr_al != 0) begin
      fail($sformatf("alloc_order start: %0d live, %0d offers held, %0d slot credits left", live_count(), ofq.size(), cr_al));
    end
    while (hold_q.size() > 0) begin
      s = hold_q.pop_front();
      noack[s] = 1'b1;
      send_slot(s);
    end
    for (int c = 0; c < 4 * SLOTS && (send_q.size() > 0 || sn_q.size() > 0); c++) begin
      wait_tx(1);
    end
    // blocks of six among the slots taken at the start, the block of 156 apart
    for (int j = 0; 6 * j + 5 < SLOTS - 8; j++) begin
      if (j != 26) begin
        others.push_back(j);
      end
    end
    n_second = 0;
    n_last_next = 0;
    n_last_later = 0;
    for (int i = 0; i < 63; i++) begin
      k = (i % 3 == 0) ? 26 : others[(i - 1 - i / 3) % others.size()];
      b = 6 * k;
      d = i % 7;
      // released in this order: three in one transfer, the fourth 55 cycles later
      rel = '{b, b + 2, b + 5, b + 1};
      foreach (rel[j]) begin
        if (!m_live[rel[j]] || !m_sent[rel[j]] || m_rel[rel[j]] != 0) begin
          fail($sformatf("alloc_order round %0d: slot %0d is not live and sent", i, rel[j]));
        end
      end
      x = '0;
      for (int l = 0; l < 3; l++) begin
        x.v[l] = 1'b1;
        x.slot[8*l +: 8] = 8'(rel[l]);
        x.gen[2*l +: 2] = m_gen[rel[l]];
      end
      force_q.push_back(x);
      wait_forced_sent();
      wait_tx(55);
      lane = sq_urange(0, 3);
      ack_now(rel[3], int'(m_gen[rel[3]]), lane, 1'b0);
      wait_tx(d);
      n0 = n_alloc;
      take_burst = 4;
      for (int c = 0; c < 200 && n_alloc < n0 + 4; c++) begin
        wait_tx(1);
      end
      wait_forced_sent();
      if (n_alloc != n0 + 4) begin
        fail($sformatf("alloc_order round %0d: %0d offers after the four takes, 4 expected", i, n_alloc - n0));
      end
      for (int j = 0; j < 4; j++) begin
        got[j] = int'(ofq[ofq.size() - 4 + j].slot);
        got_c[j] = ofq[ofq.size() - 4 + j].cyc;
      end
      $display("alloc_order round %0d, wait %0d: offers %0d %0d %0d %0d in cycles %0d %0d %0d %0d", i, d,
               got[0], got[1], got[2], got[3], got_c[0], got_c[1], got_c[2], got_c[3]);
      if (seq_is(got, b, b + 1, b + 2, b + 5)) begin
        n_second++;
      end else if (seq_is(got, b, b + 2, b + 5, b + 1)) begin
        if (got_c[3] == got_c[2] + 1) begin
          n_last_next++;
        end else begin
          n_last_later++;
        end
      end else begin
        fail($sformatf("alloc_order round %0d: offers %0d %0d %0d %0d, expected %0d %0d %0d %0d or %0d %0d %0d %0d", i,
                       got[0], got[1], got[2], got[3], b, b + 1, b + 2, b + 5, b, b + 2, b + 5, b + 1));
      end
      // the slots just taken are sent as well
      while (hold_q.size() > 0) begin
        s = hold_q.pop_front();
        noack[s] = 1'b1;
        send_slot(s);
      end
      for (int c = 0; c < 100 && (send_q.size() > 0 || sn_q.size() > 0); c++) begin
        wait_tx(1);
      end
    end
    $display("alloc_order: 63 rounds; slot b + 1 offered second in %0d, last in the cycle after b + 5 in %0d, last and later in %0d",
             n_second, n_last_next, n_last_later);
    if (n_second == 0 || n_last_next == 0 || n_last_later == 0) begin
      fail("alloc_order: the sweep did not place the release of slot b + 1 before, among and after the four picks");
    end
    // a short timeout, so that the packets sent without acknowledgment are replayed and acknowledged in the drain
    set_cfg(8, 4, 3, 1'b1);
    drain_and_check(1'b0);
  endtask

  // RUN: ROTATING ORDER OF THE REPLAY ISSUE
  // Timeout of 2 ticks of 4 cycles. Every slot is live and held by the top, unsent. In each round one replay that
  // the bench holds for each replay credit takes every credit; the early slots, one fewer than the credits and three
  // apart from 88 (88 to 106 with eight credits), are sent without acknowledgment and time out, and 89 is sent in a
  // fixed phase of the tick. After a wait the bench hands the held requests to the top's replay engine, which returns
  // every credit in consecutive cycles, so the issue picks in as many consecutive cycles. The rotation starts after
  // the slot picked last, so the picks are 88, 89, 91, 94 and on when 89 waits at the second pick, and 88, 91, 94 and
  // on, then 89, otherwise. The other slots from 88 to the last early slot stay held and unsent, so that no held
  // replay moves the rotation into that range. The wait is swept over 0 to 19 cycles.
  task automatic run_replay_order();
    int early [$];
    int span [$];
    int expect_second [$];
    int expect_last [$];
    int held [$];
    int d;
    int g;
    int s;
    int n0;
    int phase;
    int nh;
    int last_early;
    longint t_sn;
    int got [$];
    longint got_c [$];
    int offers0 [256];
    int n_second;
    int n_last_next;
    int n_last_later;
    bit done;
    string txt;
    // one early slot for each credit but the last, which 89 takes
    for (int k = 0; k < RP_CREDITS - 1; k++) begin
      early.push_back(88 + 3 * k);
    end
    last_early = early[early.size() - 1];
    expect_second = '{88, 89};
    expect_last.delete();
    for (int k = 0; k < early.size(); k++) begin
      if (k > 0) begin
        expect_second.push_back(early[k]);
      end
      expect_last.push_back(early[k]);
    end
    expect_last.push_back(89);
    if (SLOTS < 128 || last_early >= SLOTS) begin
      fail($sformatf("run replay_order needs at least 128 slots and more than %0d", last_early));
    end
    set_cfg(2, 4, 7, 1'b1);
    len_max = 1;
    ack_dmin = 2;
    ack_dmax = 6;
    start_reset();
    fill_all();
    for (int x = 88; x <= last_early; x++) begin
      grab_held(x);
      if (x != 89 && (x - 88) % 3 != 0) begin
        span.push_back(x);
      end
    end
    phase = -1;
    n_second = 0;
    n_last_next = 0;
    n_last_later = 0;
    for (int i = 0; i < 20; i++) begin
      d = i;
      rq_hold = 1'b1;
      // one replay held by the bench for each replay credit takes every credit
      held.delete();
      for (int k = 0; k < RP_CREDITS; k++) begin
        s = hold_pick();
        send_quiet(s, g);
        held.push_back(s);
      end
      for (int c = 0; c < 400 && rq_size() < RP_CREDITS; c++) begin
        wait_tx(1);
      end
      if (rq_size() != RP_CREDITS) begin
        fail($sformatf("replay_order round %0d: the %0d replay credits were not used: %0d requests held", i, RP_CREDITS,
                       rq_size()));
      end
      // the early slots time out and wait
      foreach (early[j]) begin
        send_quiet(early[j], g);
      end
      done = 1'b0;
      for (int c = 0; c < 200 && !done; c++) begin
        wait_tx(1);
        done = 1'b1;
        foreach (early[j]) begin
          if (rp_run_now[early[j]] < 0) begin
            done = 1'b0;
          end
        end
      end
      if (!done) begin
        fail($sformatf("replay_order round %0d: the early slots 88 to %0d did not time out", i, last_early));
      end
      // 89 starts on the link in a cycle that is a multiple of four
      while ((cycle + 1) % 4 != 0 || link_free > cycle + 1) begin
        wait_tx(1);
      end
      noack[89] = 1'b1;
      send_slot(89);
      for (int c = 0; c < 20 && !m_sent[89]; c++) begin
        wait_tx(1);
      end
      if (!m_sent[89]) begin
        fail($sformatf("replay_order round %0d: slot 89 not sent", i));
      end
      t_sn = cycle;
      if (phase < 0) begin
        phase = int'(t_sn % 4);
      end else if (int'(t_sn % 4) != phase) begin
        fail($sformatf("replay_order round %0d: sn of slot 89 in cycle %0d, not in phase %0d of four", i, t_sn, phase));
      end
      wait_tx(d);
      // the held requests are handed to the top's replay engine: every credit back in consecutive cycles
      nh = 0;
      for (int j = 0; j < RQ_N; j++) begin
        if (rq_v[j] && !rq_taken[j]) begin
          rq_taken[j] = 1'b1;
          nh++;
        end
      end
      if (nh != RP_CREDITS) begin
        fail($sformatf("replay_order round %0d: %0d held requests, %0d expected", i, nh, RP_CREDITS));
      end
      rp_log.delete();
      rp_log_on = 1'b1;
      n0 = n_rp;
      rp_take_burst = RP_CREDITS;
      for (int c = 0; c < 200 && n_rp < n0 + RP_CREDITS; c++) begin
        wait_tx(1);
      end
      rp_log_on = 1'b0;
      if (rp_log.size() != RP_CREDITS) begin
        fail($sformatf("replay_order round %0d: %0d replays after the %0d credits, %0d expected", i, rp_log.size(), RP_CREDITS,
                       RP_CREDITS));
      end
      got.delete();
      got_c.delete();
      txt = "";
      foreach (rp_log[j]) begin
        got.push_back(int'(rp_log[j].slot));
        got_c.push_back(rp_log[j].cyc);
        txt = {txt, $sformatf(" %0d (cycle %0d)", rp_log[j].slot, rp_log[j].cyc)};
      end
      $display("replay_order round %0d, wait %0d: picks%0s, sn of 89 in cycle %0d", i, d, txt, t_sn);
      if (picks_are(got, expect_second)) begin
        n_second++;
      end else if (picks_are(got, expect_last)) begin
        if (got_c[RP_CREDITS - 1] == got_c[RP_CREDITS - 2] + 1) begin
          n_last_next++;
        end else begin
          n_last_later++;
        end
      end else begin
        fail($sformatf("replay_order round %0d: picks%0s, expected%0s or%0s", i, txt, slots_text(expect_second),
                       slots_text(expect_last)));
      end
      // every request is sent and acknowledged; the slots are offered again and held by the top
      offers0[89] = ev_offer_n[89];
      noack[89] = 1'b0;
      foreach (early[j]) begin
        offers0[early[j]] = ev_offer_n[early[j]];
        noack[early[j]] = 1'b0;
      end
      foreach (held[j]) begin
        offers0[held[j]] = ev_offer_n[held[j]];
        noack[held[j]] = 1'b0;
      end
      rq_hold = 1'b0;
      done = 1'b0;
      for (int c = 0; c < 2000 && !done; c++) begin
        wait_tx(1);
        done = rq_size() == 0 && ev_offer_n[89] != offers0[89] && m_taken[89];
        foreach (early[j]) begin
          if (ev_offer_n[early[j]] == offers0[early[j]] || !m_taken[early[j]]) begin
            done = 1'b0;
          end
        end
        foreach (held[j]) begin
          if (ev_offer_n[held[j]] == offers0[held[j]] || !m_taken[held[j]]) begin
            done = 1'b0;
          end
        end
      end
      if (!done) begin
        fail($sformatf("replay_order round %0d: the slots were not released and taken again", i));
      end
      grab_held(89);
      foreach (early[j]) begin
        grab_held(early[j]);
      end
    end
    $display("replay_order: 20 rounds; slot 89 picked second in %0d, last in the cycle after %0d in %0d, last and later in %0d",
             n_second, last_early, n_last_next, n_last_later);
    if (n_second == 0 || n_last_next == 0 || n_last_later == 0) begin
      fail($sformatf("replay_order: the sweep did not place the timeout of slot 89 before, among and after the %0d picks",
                     RP_CREDITS));
    end
    hold_q.push_back(89);
    foreach (early[j]) begin
      hold_q.push_back(early[j]);
    end
    foreach (span[j]) begin
      hold_q.push_back(span[j]);
    end
    set_cfg(8, 4, 3, 1'b1);
    drain_and_check(1'b0);
  endtask

  // RUN: ROTATING ORDER UNDER LOAD
  // Random traffic with a timeout of 2 ticks of 4 cycles and half of the acknowledgments lost, so that the replay
  // issue picks often and in consecutive cycles while slots time out; the order checks watch every pick.
  task automatic run_order_load();
    set_cfg(2, 4, 3, 1'b1);
    start_reset();
    gen_on = 1'b1;
    gen_pct = 75;
    stall_pct = 10;
    lost_pct = 50;
    ack_dmin = 5;
    ack_dmax = 120;
    stale_pct = 4;
    dup_pct = 4;
    oor_pct = (SLOTS < 256) ? 4 : 0;
    batch_pct = 20;
    wait_tx(16000);
    lost_pct = 10;
    drain_and_check(1'b0);
  endtask

  task automatic run_test();
    case (test_name)
      "random": run_random();
      "full": run_full();
      "r4": run_r4();
      "r5": run_r5();
      "r6": run_r6();
      "r7": run_r7();
      "retry": run_retry();
      "races": run_races();
      "meta": run_meta();
      "txreset": run_txreset();
      "rxreset": run_rxreset();
      "range": run_random();
      "workload": run_random();
      "alloc_order": run_alloc_order();
      "replay_order": run_replay_order();
      "order_load": run_order_load();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
  endtask

  initial begin
    knobs_default();

    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng_sq = rng_seed(seed, 0);

    running = 1'b1;
    run_test();
    summary();
    $display("BENCH PASS");
    $finish;
  end

endmodule
