// Annealing search for long stays in the top's write queue (checks/probe/probe.mk), a measurement beside the proof
// of checks/formal/. Each candidate is 140 cycles of inputs after reset: the ingress (valid, last), out_ready, and
// the tracker's offers and replay requests (bank, length, and whether a request is wanted), which are sent only
// within the tracker's credits, as credit_ok of checks/formal/rtb_write_queue_stay.sv states. The score is the
// longest stay, then the sum of cubed stays. The best candidate is written as one line of eight numbers a cycle:
// in_valid in_last out_ready offer_bank request_wanted request_bank request_flits slot_high.
//
// Usage: rtb_stay_anneal SEED ITERATIONS [STIMULUS [OUT]]
//   ITERATIONS > 0: search, starting from STIMULUS if given, and write the best candidate to OUT
//                   (default best_SEED.txt).
//   ITERATIONS = 0: replay STIMULUS and print the inputs and the queue a cycle, then the longest stay.
// Lines of a stimulus file that start with '#' are comments.
#include "Vrtb_stay_anneal_top.h"
#include "verilated.h"
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <cmath>
#include <vector>
#include <random>
#include <string>

static const int N = 140;            // cycles after reset
static const int RESET = 8;
struct Step {
  uint8_t in_valid, in_last, out_ready, al_bank, rp_want, rp_bank, rp_flits, rp_hi;
};
struct Result { int max_stay; long score; int max_q; int stay_cycle; };

static Vrtb_stay_anneal_top* top;
static int rp_credit, al_credit;

static void tick() { top->clk = 0; top->eval(); top->clk = 1; top->eval(); }

// Runs the sequence, returns the result; if trace != nullptr prints one line a cycle.
static Result run(const std::vector<Step>& g, FILE* trace) {
  int age[26]; memset(age, 0, sizeof age);
  Result r{0, 0, 0, -1};
  top->rst_n = 0; top->tr_sweep_done = 1; top->in_valid = 0; top->in_last = 0; top->out_ready = 1;
  top->tr_al_valid = 0; top->tr_rp_valid = 0;
  for (int i = 0; i < RESET; i++) tick();
  top->rst_n = 1;
  long sq = 0;
  for (int t = 0; t < N + 40; t++) {
    const Step& s = g[t < N ? t : N - 1];
    bool active = t < N;
    // credits, as credit_ok of the formal harness
    top->clk = 0; top->eval();
    if (!top->tracker_rst_n) { rp_credit = 4; al_credit = 8; }
    int rp_avail = rp_credit + top->rp_take;
    int al_avail = al_credit + top->al_take;
    bool rpv = top->tracker_rst_n && active && s.rp_want && rp_avail > 0;
    bool alv = top->tracker_rst_n && al_avail > 0;
    top->tr_rp_valid = rpv;
    top->tr_rp_slot = ((s.rp_hi + 1) << 2) | s.rp_bank;
    top->tr_rp_len = ((s.rp_flits - 1) << 6) | 63;
    top->tr_al_valid = alv;
    top->tr_al_slot = s.al_bank;
    top->in_valid = active ? s.in_valid : 0;
    top->in_last = s.in_last;
    top->out_ready = active ? s.out_ready : 1;
    top->eval();
    if (trace) {
      fprintf(trace, "STIM %d %d %d %d %d %d %d %d %d\n", t, top->in_valid, top->in_last, top->out_ready,
              alv, top->tr_al_slot, rpv, top->tr_rp_slot, top->tr_rp_len);
      fprintf(trace, "%4d inv %d last %d ordy %d al %d:%d rp %d:%d/%d push %d pop %d ready %x rd %x rtake %d q %2d valid %07x\n",
              t, top->in_valid & top->in_ready, s.in_last, top->out_ready, alv, s.al_bank, rpv, s.rp_bank, s.rp_flits,
              top->wq_push, top->wq_pop, top->wq_ready, top->rd_valid, top->replay_take,
              __builtin_popcount(top->wq_valid), top->wq_valid);
    }
    if (top->tracker_rst_n) {
      rp_credit = rp_avail - (rpv ? 1 : 0);
      al_credit = al_avail - (alv ? 1 : 0);
    }
    top->clk = 1; top->eval();
    uint32_t v = top->wq_valid;
    int q = __builtin_popcount(v);
    if (q > r.max_q) r.max_q = q;
    for (int e = 0; e < 26; e++) {
      if (v >> e & 1) { age[e]++; if (age[e] > r.max_stay) { r.max_stay = age[e]; r.stay_cycle = t; } }
      else { if (age[e]) sq += (long)age[e] * age[e] * age[e]; age[e] = 0; }
    }
  }
  static int objective = getenv("OBJ") ? atoi(getenv("OBJ")) : 0;
  if (objective == 1) r.score = (long)r.max_q * 1000000 + (long)r.max_stay * 10000 + sq;
  else r.score = (long)r.max_stay * 1000000 + sq + r.max_q * 100;
  return r;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  int seed = argc > 1 ? atoi(argv[1]) : 1;
  long iters = argc > 2 ? atol(argv[2]) : 100000;
  const char* replay = argc > 3 ? argv[3] : nullptr;
  top = new Vrtb_stay_anneal_top;
  std::mt19937 rng(seed);
  auto rnd = [&](int n) { return (int)(rng() % n); };
  std::vector<Step> cur(N);
  if (replay) {
    FILE* f = fopen(replay, "r");
    if (!f) { fprintf(stderr, "rtb_stay_anneal: cannot read %s\n", replay); return 1; }
    char line[256];
    for (int t = 0; t < N; t++) {
      int a[8];
      do {
        if (!fgets(line, sizeof line, f)) { fprintf(stderr, "rtb_stay_anneal: %s ends at cycle %d\n", replay, t); return 1; }
      } while (line[0] == '#');
      if (sscanf(line, "%d %d %d %d %d %d %d %d", &a[0], &a[1], &a[2], &a[3], &a[4], &a[5], &a[6], &a[7]) != 8) {
        fprintf(stderr, "rtb_stay_anneal: unreadable line for cycle %d: %s", t, line);
        return 1;
      }
      cur[t] = Step{(uint8_t)a[0], (uint8_t)a[1], (uint8_t)a[2], (uint8_t)a[3], (uint8_t)a[4], (uint8_t)a[5], (uint8_t)a[6], (uint8_t)a[7]};
    }
    fclose(f);
    if (iters == 0) { Result r = run(cur, stdout); printf("ANNEAL longest stay %d cycles, reached in cycle %d, largest occupancy %d flits\n", r.max_stay, r.stay_cycle, r.max_q); return 0; }
  } else {
    for (auto& s : cur) s = Step{1, (uint8_t)(rnd(2)), 1, (uint8_t)rnd(4), (uint8_t)rnd(2), (uint8_t)rnd(4), (uint8_t)(1 + rnd(4)), 0};
  }
  Result cr = run(cur, nullptr);
  std::vector<Step> best = cur; Result br = cr;
  double T0 = 3e5, T = T0;
  for (long it = 0; it < iters; it++) {
    std::vector<Step> nx = cur;
    int kinds = 1 + rnd(3);
    for (int k = 0; k < kinds; k++) {
      int a = rnd(N), len = 1 + rnd(rnd(2) ? 3 : 12);
      int b = std::min(N, a + len);
      int field = rnd(9);
      int val = rnd(4);
      for (int t = a; t < b; t++) {
        Step& s = nx[t];
        switch (field) {
          case 0: s.in_valid = rnd(8) != 0; break;
          case 1: s.in_last = rnd(2); break;
          case 2: s.out_ready = rnd(8) != 0; break;
          case 3: s.al_bank = val; break;
          case 4: s.rp_want = rnd(2); break;
          case 5: s.rp_bank = val; break;
          case 6: s.rp_flits = 1 + val; break;
          case 7: s.rp_hi = rnd(2); break;
          case 8: { int src = rnd(N); if (src + (b - a) <= N) for (int u = 0; u < b - a; u++) nx[a + u] = cur[src + u]; t = b; } break;
        }
      }
    }
    Result r = run(nx, nullptr);
    double d = (double)(r.score - cr.score);
    if (d >= 0 || exp(d / T) > (rng() % 1000000) / 1e6) { cur = nx; cr = r; }
    if (r.score > br.score) {
      best = nx; br = r;
      fprintf(stderr, "seed %d it %ld best stay %d q %d score %ld\n", seed, it, br.max_stay, br.max_q, br.score);
      char name[256]; snprintf(name, sizeof name, "best_%d.txt", seed);
      FILE* f = fopen(argc > 4 ? argv[4] : name, "w");
      for (auto& s : best) fprintf(f, "%d %d %d %d %d %d %d %d\n", s.in_valid, s.in_last, s.out_ready, s.al_bank, s.rp_want, s.rp_bank, s.rp_flits, s.rp_hi);
      fclose(f);
    }
    T = T0 * (1.0 - (double)it / iters) + 1e3;
    if (it % 20000 == 0 && it) { fprintf(stderr, "seed %d it %ld cur %ld best %d\n", seed, it, cr.score, br.max_stay); }
    if (it % 50000 == 0 && it && cr.score < br.score - 2000000) { cur = best; cr = br; }
  }
  printf("ANNEAL seed %d: longest stay %d cycles, largest occupancy %d flits\n", seed, br.max_stay, br.max_q);
  return 0;
}
