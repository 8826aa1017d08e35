// Filter unit testbench

#include "Vfilter_bench.h"
#include "halo_model.hpp"
#include "verilated.h"

#include <algorithm>
#include <cmath>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

typedef unsigned __int128 rec_t;

static const int64_t EDGE = int64_t(1) << 22;
static const int REC_W = 108;
static const int FACES = 6;
static const int DEPTH = 512;

enum Kind { IDLE = 0, ATOM = 1, BEGIN = 2, END = 3 };
enum Fault { NONE, LINK_MID, PEER_MID, STARVE_MID, LINK_WHOLE, PEER_WHOLE, BACKPRESSURE };
static const char* fault_name[] = {"none", "link down mid-step", "peer not ready mid-step",
                                   "starvation", "link down whole step",
                                   "peer not ready whole step", "backpressure"};

// Causes of drop mode entered around a step's end record
enum Window { W_NONE, W_LINK, W_PEER, W_STARVE };
static const char* window_name[] = {"none", "link_up low", "peer_ready low", "starvation"};
static const uint64_t NEVER = ~uint64_t(0);

static int errors = 0;
static uint64_t cycle = 0;

#define FAIL(...)                                                    \
  do {                                                               \
    if (errors < 40) {                                               \
      std::printf("ERROR cycle %" PRIu64 ": ", cycle);               \
      std::printf(__VA_ARGS__);                                      \
      std::printf("\n");                                             \
    }                                                                \
    errors++;                                                        \
  } while (0)

// record fields
static uint64_t field(rec_t r, int lsb, int width) {
  return uint64_t((r >> lsb) & ((rec_t(1) << width) - 1));
}

static rec_t set_field(rec_t r, int lsb, int width, uint64_t value) {
  rec_t mask = ((rec_t(1) << width) - 1) << lsb;
  return (r & ~mask) | ((rec_t(value) << lsb) & mask);
}

static const int COORD_LSB[3] = {82, 58, 34};

static int kind(rec_t r) { return int(field(r, 106, 2)); }
static int64_t coord(rec_t r, int axis) {
  int64_t v = int64_t(field(r, COORD_LSB[axis], 24));
  return v >= (int64_t(1) << 23) ? v - (int64_t(1) << 24) : v;
}
static uint32_t atom_index(rec_t r) { return uint32_t(field(r, 12, 22)); }

static rec_t make_atom(const int64_t p[3], uint32_t index, uint32_t type, uint32_t flags) {
  rec_t r = 0;
  r = set_field(r, 106, 2, ATOM);
  for (int a = 0; a < 3; a++) r = set_field(r, COORD_LSB[a], 24, uint64_t(p[a]) & 0xffffff);
  r = set_field(r, 12, 22, index);
  r = set_field(r, 4, 8, type);
  r = set_field(r, 0, 4, flags);
  return r;
}

static rec_t make_control(int k, uint32_t step, uint32_t count, uint32_t sum, uint32_t width,
                          uint32_t status) {
  rec_t r = 0;
  r = set_field(r, 106, 2, k);
  r = set_field(r, 90, 16, step);
  r = set_field(r, 74, 16, count);
  r = set_field(r, 42, 32, sum);
  r = set_field(r, 18, 24, width);
  r = set_field(r, 0, 18, status);
  return r;
}

static uint32_t sum_term(rec_t r) {
  return uint32_t(field(r, 0, 27) + field(r, 27, 27) + field(r, 54, 27) + field(r, 81, 27));
}

// Reference forwarding rule, written from the specification: the face
// distance f must be below R, and f^2 plus the squared outside distances
// on the earlier axes must be below R^2.
static bool forward(int face, int64_t width, const int64_t p[3]) {
  int axis = face / 2;
  bool positive = face & 1;
  int64_t f = positive ? EDGE - p[axis] : p[axis];
  if (!(f < width)) return false;
  int64_t total = f * f;
  for (int b = 0; b < axis; b++) {
    int64_t d = std::max<int64_t>({0, -p[b], p[b] - EDGE});
    total += d * d;
  }
  return total < width * width;
}

static rec_t shifted(int face, rec_t r) {
  int axis = face / 2;
  int64_t p = coord(r, axis) + ((face & 1) ? -EDGE : EDGE);
  return set_field(r, COORD_LSB[axis], 24, uint64_t(p) & 0xffffff);
}

// wide port access
static void put(uint32_t* words, int offset, rec_t value, int width) {
  for (int i = 0; i < width;) {
    int bit = offset + i, word = bit >> 5, shift = bit & 31;
    int take = std::min(32 - shift, width - i);
    uint32_t mask = (take == 32 ? 0xffffffffu : ((1u << take) - 1)) << shift;
    uint32_t bits = uint32_t(value >> i) << shift;
    words[word] = (words[word] & ~mask) | (bits & mask);
    i += take;
  }
}

static rec_t get(const uint32_t* words, int offset, int width) {
  rec_t value = 0;
  for (int i = 0; i < width;) {
    int bit = offset + i, word = bit >> 5, shift = bit & 31;
    int take = std::min(32 - shift, width - i);
    uint32_t mask = take == 32 ? 0xffffffffu : ((1u << take) - 1);
    value |= rec_t((words[word] >> shift) & mask) << i;
    i += take;
  }
  return value;
}

struct Item {
  rec_t record;
  int step;
  bool burst_start = false;
};

struct StepInfo {
  uint32_t number = 0;
  int64_t width = 0;
  Fault fault = NONE;
  bool dense = false;
  int boundary = 0;
  bool injected_incomplete = false;
  std::map<uint32_t, rec_t> expected;
  std::map<uint32_t, rec_t> received;
  uint32_t received_sum = 0;
  bool begin_taken = false;
  bool home_end_taken = false;
  int source_ends = 0;
  bool drop_open = false;      // dropping seen while inputs were being taken
  bool drop_any = false;       // dropping seen before the close arrived
  bool begin_received = false;
  bool atom_before_begin = false;
  bool close_received = false;
  rec_t close_record = 0;
  uint64_t begin_cycle = 0;
  uint64_t fault_start = 0, fault_end = 0;
  bool fault_armed = false;
  // starve_limit while the step is open
  bool limit_set = false;
  uint32_t limit = 0;
  // drop mode entered around the end record, directed (window) or random (glitch)
  Window window = W_NONE, glitch = W_NONE;
  bool overlap = false;       // the next begin may be taken inside the window
  int offset = 0, burst = 0, glitch_delay = 0, glitch_length = 1;
  uint64_t lead = 0, end_plan = 0, glitch_cycle = NEVER, release_cycle = NEVER;
  // observed: last end record taken, first drop mode, close issue and close write
  uint64_t end_cycle = 0, drop_first = 0, close_issue_cycle = 0, close_final_cycle = 0;
  int write_drops = 0;
  uint64_t taken_accepted = 0;
};

struct Driver {
  std::deque<Item> queue;
  bool presenting = false;
};

struct Face {
  int face, axis, sources;
  std::mt19937_64 rng;
  std::vector<StepInfo> steps;
  std::map<uint32_t, int> index_step;
  std::map<uint32_t, uint64_t> take_cycle;
  uint64_t min_latency = ~uint64_t(0);
  int passed_over[4] = {0, 0, 0, 0};
  int room_idle_run = 0;
  uint64_t link_down_from = ~uint64_t(0);
  Driver home;
  Driver source[4];
  uint32_t next_index = 1;
  double ready_chance = 0.7, valid_chance = 0.6;

  // take side
  int open_step = -1;
  bool home_last_end = false;
  // link side
  bool link_up = true, peer_ready = true, send_ready = true;
  bool last_link_up = true, last_peer_ready = true, last_dropping = false;
  uint32_t starve_limit = 40;
  uint64_t ready_low_run = 0, ready_low_run_before = 0, stall_run = 0, drop_idle_run = 0;
  // statistics
  uint64_t sent = 0, accepted = 0, queued = 0, offered = 0;
  bool ever_dropped = false, last_send_valid = false, last_send_ready = false;
  std::map<Fault, int> drop_hits;
  int injected_steps = 0, room_stalls = 0;
  // running statistics checks
  uint32_t last_limit = 40, last_dropped_count = 0;
  uint64_t waiting_cycles = 0;
  uint64_t last_drop_cycle = NEVER;
  // steps whose begin record has not yet reached the queue write
  std::deque<int> final_order;
  int final_step = -1;
};

static int64_t uniform(std::mt19937_64& rng, int64_t lo, int64_t hi) {
  return std::uniform_int_distribution<int64_t>(lo, hi - 1)(rng);
}

static bool chance(std::mt19937_64& rng, double p) {
  return std::uniform_real_distribution<double>(0, 1)(rng) < p;
}

// Pick a coordinate near the interesting points of the rule for width R.
static int64_t pick_coord(std::mt19937_64& rng, int64_t width, bool home) {
  const int64_t L = EDGE, R = width;
  const int64_t specials[] = {0,     1,         R - 1,     R,         R + 1,     L - R - 1,
                              L - R, L - R + 1, L - 1,     L,         L + 1,     L / 2,
                              -1,    -R,        -R + 1,    -R - 1,    L + R - 1, L + R,
                              L + R + 1, -2 * L, 2 * L - 1, -L,        2 * L - R};
  for (int attempt = 0; attempt < 8; attempt++) {
    if (!chance(rng, 0.75)) break;
    int64_t v = specials[uniform(rng, 0, sizeof specials / sizeof specials[0])];
    if (v < -2 * L || v >= 2 * L) continue;
    if (home && (v < 0 || v >= L)) continue;
    return v;
  }
  if (home) return uniform(rng, 0, L);
  if (chance(rng, 0.5)) return uniform(rng, -R, L + R);
  return uniform(rng, -2 * L, 2 * L);
}

// A step with an out-of-range width (L/2 or more) carries no atoms and
// must close incomplete.
static int64_t isqrt(int64_t v) {
  if (v <= 0) return 0;
  int64_t r = int64_t(std::sqrt(double(v)));
  while (r * r > v) r--;
  while ((r + 1) * (r + 1) <= v) r++;
  return r;
}

// Integer solutions of f^2 + d^2 = c^2 and f^2 + d^2 + e^2 = c^2, scaled
// to a width so that records land exactly on the rounded boundary.
static const int64_t TRIPLES[][4] = {{3, 4, 0, 5}, {5, 12, 0, 13}, {8, 15, 0, 17},
                                     {20, 21, 0, 29}, {7, 24, 0, 25}};
static const int64_t QUADRUPLES[][4] = {{1, 2, 2, 3}, {2, 3, 6, 7}, {1, 4, 8, 9},
                                        {4, 4, 7, 9}, {2, 6, 9, 11}};

// Number an atom, record whether the rule forwards it and check that
// against the reference model.
static rec_t new_atom(Face& f, StepInfo& s, int id, const int64_t p[3]) {
  uint32_t index = f.next_index++;
  rec_t r = make_atom(p, index, uint32_t(uniform(f.rng, 0, 256)), uint32_t(uniform(f.rng, 0, 16)));
  f.index_step[index] = id;
  f.offered++;
  bool pass = forward(f.face, s.width, p);
  if (pass) {
    s.expected[index] = shifted(f.face, r);
    f.accepted++;
  }

  halo::Words words;
  for (int w = 0; w < 4; w++) words[w] = uint32_t(r >> (32 * w));
  std::optional<halo::Record> model = halo::forward(f.face, halo::unpack(words), int32_t(s.width));
  if (model.has_value() != pass) {
    FAIL("face %d: reference model %s atom (%" PRId64 ", %" PRId64 ", %" PRId64 ") at R %" PRId64
         " that the testbench rule %s", f.face, model ? "forwards" : "rejects", p[0], p[1], p[2],
         s.width, pass ? "forwards" : "rejects");
  } else if (pass) {
    halo::Words expect = halo::pack(*model);
    for (int w = 0; w < 4; w++)
      if (expect[w] != uint32_t(s.expected[index] >> (32 * w)))
        FAIL("face %d: reference model shifts atom %u differently", f.face, index);
  }
  return r;
}

static void add_step(Face& f, int k, Fault fault, bool wide = false) {
  StepInfo s;
  s.number = uint32_t(65530 + k) & 0xffff;
  static const int64_t widths[] = {1, EDGE / 8, 838861, EDGE / 2 - 1};
  s.width = (k % 6 < 4) ? widths[k % 6] : uniform(f.rng, 1, EDGE / 2);

  // every sixth step uses a width with exact boundary solutions
  const int64_t* exact = nullptr;
  int64_t scale = 1;
  if (k % 6 == 5 && f.axis > 0) {
    exact = (f.axis == 1 ? TRIPLES : QUADRUPLES)[uniform(f.rng, 0, 5)];
    scale = uniform(f.rng, 1, (EDGE / 2 - 1) / exact[3] + 1);
    s.width = scale * exact[3];
  }
  if (wide) {
    s.width = EDGE / 2 + uniform(f.rng, 0, 3);
    s.injected_incomplete = true;
  }
  s.fault = fault;
  s.dense = fault == BACKPRESSURE;
  if (fault == BACKPRESSURE) {
    s.limit_set = true;
    s.limit = 0xfffff;
  }
  int id = int(f.steps.size());

  auto idle = [&](Driver& d) {
    if (chance(f.rng, 0.05)) d.queue.push_back({0, id});
  };
  auto atom = [&](bool home) {
    int64_t p[3];
    for (int a = 0; a < 3; a++) p[a] = pick_coord(f.rng, s.width, home);

    // place a source record on or next to the rounded boundary
    if (!home && f.axis > 0 && chance(f.rng, 0.35)) {
      int64_t part[3];
      if (exact) {
        int order[3] = {0, 1, 2};
        std::shuffle(order, order + (f.axis == 1 ? 2 : 3), f.rng);
        for (int t = 0; t < 3; t++) part[t] = scale * exact[order[t]];
      } else {
        int64_t width2 = s.width * s.width;
        part[0] = uniform(f.rng, 0, s.width);
        int64_t rest = width2 - part[0] * part[0];
        part[1] = f.axis == 1 ? isqrt(rest) : uniform(f.rng, 0, isqrt(rest) + 1);
        part[2] = f.axis == 1 ? 0 : isqrt(rest - part[1] * part[1]);
      }
      int nudge = int(uniform(f.rng, 0, f.axis + 1));
      part[nudge] = std::max<int64_t>(0, part[nudge] + uniform(f.rng, -1, 2));
      p[f.axis] = (f.face & 1) ? EDGE - part[0] : part[0];
      for (int b = 0; b < f.axis; b++) {
        int64_t d = part[b + 1];
        p[b] = d == 0 ? uniform(f.rng, 0, EDGE + 1) : chance(f.rng, 0.5) ? -d : EDGE + d;
      }
      s.boundary++;
    }
    if (s.dense) {
      int64_t depth = uniform(f.rng, 0, std::max<int64_t>(1, s.width));
      p[f.axis] = (f.face & 1) ? EDGE - 1 - std::min(depth, EDGE - 1) : depth;
    }
    return new_atom(f, s, id, p);
  };

  // home stream
  int home_atoms = wide ? 0 : s.dense ? 1400 : int(uniform(f.rng, 0, 220));
  f.home.queue.push_back({make_control(BEGIN, s.number, 0, 0, uint32_t(s.width), 0), id});
  uint32_t count = 0, sum = 0;
  for (int i = 0; i < home_atoms; i++) {
    idle(f.home);
    rec_t r = atom(true);
    count++;
    sum += sum_term(r);
    f.home.queue.push_back({r, id});
  }
  uint32_t home_status = 0;
  if (chance(f.rng, 0.08)) {
    home_status = 1u | (2u << uniform(f.rng, 0, 4));
    s.injected_incomplete = true;
  }
  f.home.queue.push_back({make_control(END, s.number, count, sum, uint32_t(s.width), home_status), id});

  // source streams
  for (int i = 0; i < f.sources; i++) {
    Driver& d = f.source[i];
    // a source control record with another step number marks the step incomplete
    uint32_t begin_number = s.number, end_number = s.number;
    if (chance(f.rng, 0.03)) {
      (chance(f.rng, 0.5) ? begin_number : end_number) = (s.number + 1 + uint32_t(uniform(f.rng, 0, 9))) & 0xffff;
      s.injected_incomplete = true;
    }
    d.queue.push_back({make_control(BEGIN, begin_number, 0, 0, uint32_t(s.width), 0), id});
    int atoms = wide ? 0 : int(uniform(f.rng, 0, 120));
    count = 0;
    sum = 0;
    for (int n = 0; n < atoms; n++) {
      idle(d);
      rec_t r = atom(false);
      count++;
      sum += sum_term(r);
      d.queue.push_back({r, id});
    }
    uint32_t status = 0, width = uint32_t(s.width);
    int pick = int(uniform(f.rng, 0, 100));
    if (pick < 6) {
      status = 1u | (2u << uniform(f.rng, 0, 6));
      s.injected_incomplete = true;
    } else if (pick < 12) {
      width = uint32_t(s.width + uniform(f.rng, 1, 1000));
      s.injected_incomplete = true;
    }
    d.queue.push_back({make_control(END, end_number, count, sum, width, status), id});
  }
  if (s.injected_incomplete) f.injected_steps++;
  f.steps.push_back(s);
}

// Add a step whose drop mode is entered `offset` cycles after its last end
// record is taken. The home stream holds back a burst of atoms that pass
// the rule and releases it so that the end record follows the burst at a
// planned cycle. The sources end before the burst. With a burst of at most
// 7 - offset atoms, no atom of the step is in the queue when drop mode
// begins, so for offsets 2 to 6 only the drop at the queue write can mark
// the close. From offset 7 on the burst falls outside the rule, so that a
// close queued before drop mode began must stay complete.
static void add_window_step(Face& f, Window cause, int offset, bool overlap = false) {
  StepInfo s;
  int id = int(f.steps.size());
  s.overlap = overlap;
  s.number = uint32_t(200 + id) & 0xffff;
  s.width = uniform(f.rng, EDGE / 16, EDGE / 2);
  s.window = cause;
  s.offset = offset;
  s.burst = int(uniform(f.rng, 1, std::max(1, 7 - offset) + 1));
  int early = cause == W_STARVE ? 0 : int(uniform(f.rng, 0, 9));

  // home stream: begin, early atoms, burst, end
  f.home.queue.push_back({make_control(BEGIN, s.number, 0, 0, uint32_t(s.width), 0), id});
  uint32_t count = 0, sum = 0;
  for (int i = 0; i < early + s.burst; i++) {
    int64_t p[3];
    for (int a = 0; a < 3; a++) p[a] = pick_coord(f.rng, s.width, true);
    if (i >= early) {
      int64_t depth = offset < 7 ? uniform(f.rng, 0, s.width - 1) : s.width + uniform(f.rng, 0, s.width);
      p[f.axis] = (f.face & 1) ? EDGE - 1 - depth : depth;
    }
    rec_t r = new_atom(f, s, id, p);
    count++;
    sum += sum_term(r);
    f.home.queue.push_back({r, id, i == early});
  }
  f.home.queue.push_back({make_control(END, s.number, count, sum, uint32_t(s.width), 0), id});

  // source streams, ended before the burst
  uint64_t lead = 2 + uint64_t(early) + 12 + uint64_t(s.burst) + uint64_t(uniform(f.rng, 0, 7));
  for (int i = 0; i < f.sources; i++) {
    Driver& d = f.source[i];
    int atoms = cause == W_STARVE ? 0 : int(uniform(f.rng, 0, 4));
    d.queue.push_back({make_control(BEGIN, s.number, 0, 0, uint32_t(s.width), 0), id});
    count = 0;
    sum = 0;
    for (int k = 0; k < atoms; k++) {
      int64_t p[3];
      for (int a = 0; a < 3; a++) p[a] = pick_coord(f.rng, s.width, false);
      rec_t r = new_atom(f, s, id, p);
      count++;
      sum += sum_term(r);
      d.queue.push_back({r, id});
    }
    d.queue.push_back({make_control(END, s.number, count, sum, uint32_t(s.width), 0), id});
    lead += 3 + uint64_t(atoms);
  }
  s.lead = lead;

  // Starvation: send_ready is low from the cycle after the begin take, the
  // begin record reaches the queue head 10 cycles after its take, and drop
  // mode follows starve_limit + 2 cycles later. The limit is raised where
  // the sources would not have ended before the burst.
  if (cause == W_STARVE) {
    s.limit_set = true;
    s.limit = uint32_t(std::max(0, offset + s.burst + 3 * f.sources - 9) + int(uniform(f.rng, 0, 13)));
  }
  f.steps.push_back(s);
}

static Fault fault_of(int k) {
  switch (k) {
    case 3: return BACKPRESSURE;
    case 9: return LINK_MID;
    case 13: return PEER_MID;
    case 17: return STARVE_MID;
    case 21: return LINK_WHOLE;
    case 25: return PEER_WHOLE;
    case 29: return STARVE_MID;
    default: return NONE;
  }
}

// Plan the steps of every face.
static std::vector<Face> plan(uint64_t seed, int step_count) {
  std::vector<Face> faces(FACES);
  for (int n = 0; n < FACES; n++) {
    Face& f = faces[n];
    f.face = n;
    f.axis = n / 2;
    f.sources = (n / 2) * 2;
    f.rng.seed(seed * 1000003u + uint64_t(n));
    for (int k = 0; k < step_count; k++) {
      Fault fault = fault_of(k);
      add_step(f, k, fault, k == 33);
      StepInfo& s = f.steps.back();

      // The second starvation step uses another starve_limit. On even seeds
      // the step that fills the queue uses a limit above its 4,000-cycle
      // stall in place of all ones, which tries the upper bits of the compare.
      if (k == 29) {
        s.limit_set = true;
        s.limit = uint32_t(uniform(f.rng, 0, 2048));
      }
      if (fault == BACKPRESSURE && seed % 2 == 0) s.limit = uint32_t(uniform(f.rng, 4400, 0xfffff));

      // A short link_up or peer_ready glitch soon after the last end record
      // of a quiet step. Its drop mode can last until the begin after next,
      // so the two steps before a fault step have none.
      if (k >= 5 && k != 33 && fault == NONE && fault_of(k + 1) == NONE && fault_of(k + 2) == NONE &&
          chance(f.rng, 0.6)) {
        s.glitch = chance(f.rng, 0.5) ? W_LINK : W_PEER;
        s.glitch_delay = int(uniform(f.rng, 0, 8));
        s.glitch_length = int(uniform(f.rng, 1, 4));
      }
    }
    std::printf("filter test: face %d planned %zu steps, %" PRIu64 " atoms offered, %" PRIu64
                " pass the rule\n", n, f.steps.size(), f.offered, f.accepted);
  }
  return faces;
}

// Plan the directed drop window cases: every cause at every offset from
// two cycles before the end record's take to two cycles after its close
// is written, then the cases that take the next begin at once, then two
// plain steps.
static std::vector<Face> plan_window(uint64_t seed) {
  std::vector<Face> faces(FACES);
  for (int n = 0; n < FACES; n++) {
    Face& f = faces[n];
    f.face = n;
    f.axis = n / 2;
    f.sources = (n / 2) * 2;
    f.rng.seed(seed * 1000003u + uint64_t(n) + 500);
    f.valid_chance = 1.0;
    f.ready_chance = 1.0;
    for (int offset = -2; offset <= 10; offset++)
      for (Window cause : {W_LINK, W_PEER, W_STARVE}) add_window_step(f, cause, offset);

    // The next begin follows at once and, with the link up again, ends drop
    // mode while atoms of the step are still in the pipeline. A plain step
    // follows each, because drop mode can reach into it.
    for (int offset = 1; offset <= 8; offset++)
      for (Window cause : {W_LINK, W_PEER}) {
        add_window_step(f, cause, offset, true);
        add_step(f, 40 + int(f.steps.size()), NONE);
      }
    add_step(f, 40, NONE);
    add_step(f, 41, NONE);
    std::printf("filter test: face %d planned %zu drop window steps, %" PRIu64 " atoms pass the rule\n", n,
                f.steps.size(), f.accepted);
  }
  return faces;
}

// Run until every stream is drained or for at most max_cycles.
static bool run(Vfilter_bench* top, std::vector<Face>& faces, uint64_t max_cycles) {
  uint64_t quiet = 0;
  for (uint64_t end = cycle + max_cycles; cycle < end; cycle++) {
    top->clk = 0;

    // drive the inputs
    uint32_t source_valid = 0;
    for (int n = 0; n < FACES; n++) {
      Face& f = faces[n];

      // fault windows
      f.link_up = true;
      f.peer_ready = true;
      f.send_ready = chance(f.rng, f.ready_chance);
      if (cycle >= f.link_down_from) {
        f.link_up = false;
        f.send_ready = false;
      }
      bool fault_active = false;
      for (StepInfo& s : f.steps) {
        if (!s.fault_armed || cycle < s.fault_start || cycle >= s.fault_end) continue;
        fault_active = true;
        switch (s.fault) {
          case LINK_MID:
          case LINK_WHOLE: f.link_up = false; f.send_ready = false; break;
          case PEER_MID:
          case PEER_WHOLE: f.peer_ready = false; f.send_ready = chance(f.rng, 0.5); break;
          case STARVE_MID:
          case BACKPRESSURE: f.send_ready = false; break;
          default: break;
        }
      }

      // drop window cases and glitches
      uint32_t limit = f.starve_limit;
      for (StepInfo& s : f.steps) {
        if (!s.begin_taken) continue;
        Window cause = s.window != W_NONE ? s.window : s.glitch;
        if ((cause == W_LINK || cause == W_PEER) && cycle >= s.glitch_cycle &&
            cycle < s.glitch_cycle + uint64_t(s.glitch_length)) {
          if (cause == W_LINK) {
            f.link_up = false;
            f.send_ready = false;
          } else {
            f.peer_ready = false;
          }
        }
        if (s.window == W_STARVE && !s.close_received && cycle < s.release_cycle &&
            (!s.end_cycle || cycle < s.end_cycle + 300))
          f.send_ready = false;
        if (s.limit_set && !s.close_received) limit = s.limit;
      }
      put(top->starve_limit.data(), n * 20, limit, 20);

      // Hold the next step back while a fault window is open, and after a
      // drop window step until its close is sent. Hold a burst until its
      // planned cycle.
      auto allowed = [&](const Item& item) {
        const StepInfo& s = f.steps[item.step];
        if (item.burst_start && (!s.begin_taken || cycle + uint64_t(s.burst) < s.end_plan)) return false;
        if (item.step <= f.open_step) return true;
        if (fault_active) return false;
        if ((s.fault == LINK_WHOLE || s.fault == PEER_WHOLE) && !s.fault_armed) return false;

        // Start a fault step, and the step ahead of a whole-step fault, only
        // after every glitch is over, so that the fault begins out of drop
        // mode even after a very short step.
        bool next_whole = item.step + 1 < int(f.steps.size()) &&
                          (f.steps[item.step + 1].fault == LINK_WHOLE || f.steps[item.step + 1].fault == PEER_WHOLE);
        if (s.fault != NONE || next_whole)
          for (const StepInfo& other : f.steps)
            if (other.glitch != W_NONE && other.begin_taken &&
                (other.glitch_cycle == NEVER || cycle < other.glitch_cycle + uint64_t(other.glitch_length)))
              return false;
        if (f.open_step >= 0) {
          const StepInfo& open = f.steps[f.open_step];
          if (open.window != W_NONE && !open.overlap && !open.close_received &&
              (!open.end_cycle || cycle < open.end_cycle + 400))
            return false;
        }
        return true;
      };
      auto drive = [&](Driver& d) {
        if (!d.presenting && !d.queue.empty() && allowed(d.queue.front()))
          d.presenting = chance(f.rng, f.valid_chance);
        // keep the home end of a mid-step fault step until the fault starts
        if (d.presenting && &d == &f.home && kind(d.queue.front().record) == END) {
          const StepInfo& s = f.steps[d.queue.front().step];
          if (s.fault != NONE && s.fault != LINK_WHOLE && s.fault != PEER_WHOLE &&
              (!s.fault_armed || cycle < s.fault_start))
            d.presenting = false;
        }
        return d.presenting;
      };
      bool hv = drive(f.home);
      top->home_valid = (top->home_valid & ~(1u << n)) | (uint32_t(hv) << n);
      if (hv) put(top->home_record.data(), n * REC_W, f.home.queue.front().record, REC_W);
      for (int i = 0; i < f.sources; i++) {
        bool sv = drive(f.source[i]);
        source_valid |= uint32_t(sv) << (n * 4 + i);
        if (sv) put(top->source_record.data(), (n * 4 + i) * REC_W, f.source[i].queue.front().record, REC_W);
      }
      top->send_ready = (top->send_ready & ~(1u << n)) | (uint32_t(f.send_ready) << n);
      top->link_up = (top->link_up & ~(1u << n)) | (uint32_t(f.link_up) << n);
      top->peer_ready = (top->peer_ready & ~(1u << n)) | (uint32_t(f.peer_ready) << n);
    }
    top->source_valid = source_valid;
    top->eval();

    // observe this cycle
    bool busy = false;
    for (int n = 0; n < FACES; n++) {
      Face& f = faces[n];
      bool dropping = (top->dropping >> n) & 1;
      bool home_valid = (top->home_valid >> n) & 1;
      bool home_ready = (top->home_ready >> n) & 1;
      bool send_valid = (top->send_valid >> n) & 1;
      uint32_t limit = f.last_limit;
      f.last_limit = uint32_t(get(top->starve_limit.data(), n * 20, 20));

      // Compare the drop count every cycle. The bench adds the drops that
      // wait for their pulse to the pulses seen. An atom dropped at the
      // queue write was taken at most 8 cycles earlier, and the drop then
      // counts if the filter was dropping at its take.
      uint32_t dropped_count = uint32_t(get(top->dropped_count.data(), n * 16, 16));
      uint32_t dropped_step = (dropped_count - f.last_dropped_count) & 0xffff;
      if (dropped_step > 2) FAIL("face %d: dropped_count rose by %u in one cycle", n, dropped_step);
      if (dropped_step && (f.last_drop_cycle == NEVER || cycle > f.last_drop_cycle + 8))
        FAIL("face %d: dropped_count rose with no drop mode in the last 8 cycles", n);
      f.last_dropped_count = dropped_count;
      if ((top->drops_waiting >> n) & 1) f.waiting_cycles++;
      if (dropping) f.last_drop_cycle = cycle;

      // drop mode entry, against the starve_limit of the cycle before
      if ((!f.last_link_up || !f.last_peer_ready) && !dropping)
        FAIL("face %d: link or peer down last cycle but not dropping", n);
      if (dropping && !f.last_dropping && f.last_link_up && f.last_peer_ready &&
          f.ready_low_run_before <= limit)
        FAIL("face %d: entered drop mode with the link up and send_ready low for only %" PRIu64
             " cycles (limit %u)", n, f.ready_low_run_before, limit);
      if (!dropping && f.stall_run >= uint64_t(limit) + 2)
        FAIL("face %d: send_ready low for %" PRIu64 " cycles without drop mode (limit %u)", n,
             f.stall_run, limit);
      if (dropping) {
        f.ever_dropped = true;
        if (!home_ready && !f.home_last_end)
          FAIL("face %d: home stalled in drop mode", n);
      }

      if (std::getenv("FILTER_TRACE") && n == std::atoi(std::getenv("FILTER_TRACE")) &&
          (dropping != f.last_dropping || send_valid != f.last_send_valid || f.send_ready != f.last_send_ready))
        std::printf("trace %" PRIu64 ": dropping %d send_valid %d send_ready %d open %d kind %d\n", cycle,
                    dropping, send_valid, f.send_ready, f.open_step,
                    send_valid ? kind(get(top->send_record.data(), n * REC_W, REC_W)) : -1);
      f.last_send_valid = send_valid;
      f.last_send_ready = f.send_ready;

      // mark steps touched by drop mode, before this cycle's transfers
      if (dropping)
        for (StepInfo& s : f.steps) {
          if (!s.begin_taken || s.close_received) continue;
          if (!s.drop_any) s.drop_first = cycle;
          s.drop_any = true;
          if (!s.home_end_taken || s.source_ends != f.sources) s.drop_open = true;
          // let the link port take again once starvation has set drop mode
          if (s.window == W_STARVE && s.release_cycle == NEVER && cycle > s.begin_cycle)
            s.release_cycle = cycle + 1 + uint64_t(uniform(f.rng, 0, 5));
        }

      // transfers
      int takes = 0;
      rec_t taken_record = 0;
      bool home_take = home_valid && home_ready;
      if (home_take) {
        takes++;
        Item item = f.home.queue.front();
        taken_record = item.record;
        f.home.queue.pop_front();
        f.home.presenting = false;
        StepInfo& s = f.steps[item.step];
        int k = kind(item.record);
        if (std::getenv("FILTER_TRACE") && n == std::atoi(std::getenv("FILTER_TRACE")))
          std::printf("trace %" PRIu64 ": home take kind %d step %d, fault %d window %" PRIu64 " to %" PRIu64 "\n",
                      cycle, k, item.step, s.fault, s.fault_start, s.fault_end);
        if (k == BEGIN) {
          if (f.open_step >= 0) {
            StepInfo& prev = f.steps[f.open_step];
            if (!prev.home_end_taken || prev.source_ends != f.sources)
              FAIL("face %d: took begin of step %u before step %u ended on every input", n,
                   s.number, prev.number);
          }
          f.open_step = item.step;
          s.begin_taken = true;
          s.begin_cycle = cycle;
          f.final_order.push_back(item.step);
          if (s.fault != NONE && s.fault != LINK_WHOLE && s.fault != PEER_WHOLE) {
            s.fault_armed = true;
            s.fault_start = cycle + uint64_t(uniform(f.rng, 10, 120));
            uint64_t length = s.fault == BACKPRESSURE ? 4000
                              : s.limit_set ? s.limit + uint64_t(uniform(f.rng, 60, 300))
                                            : uint64_t(uniform(f.rng, 60, 400));
            s.fault_end = s.fault_start + length;
          }
          if (s.window == W_LINK || s.window == W_PEER) {
            s.end_plan = cycle + s.lead;
            s.glitch_cycle = s.end_plan + s.offset - 1;
          } else if (s.window == W_STARVE) {
            s.end_plan = cycle + s.limit + 12 - s.offset;
          }
          f.home_last_end = false;
        } else if (item.step != f.open_step) {
          FAIL("face %d: took a home record of step %d while step %d is open", n, item.step, f.open_step);
        }
        if (k == END) {
          s.home_end_taken = true;
          f.home_last_end = true;
          // arm a whole-step fault of the next step
          if (item.step + 1 < int(f.steps.size())) {
            StepInfo& next = f.steps[item.step + 1];
            if (next.fault == LINK_WHOLE || next.fault == PEER_WHOLE) {
              next.fault_armed = true;
              next.fault_start = cycle + 1;
              next.fault_end = cycle + 1500;
            }
          }
        }
      }
      uint32_t ready_bits = top->source_ready;
      for (int i = 0; i < f.sources; i++) {
        if (!(((source_valid & ready_bits) >> (n * 4 + i)) & 1)) continue;
        takes++;
        Item item = f.source[i].queue.front();
        taken_record = item.record;
        f.source[i].queue.pop_front();
        f.source[i].presenting = false;
        if (item.step != f.open_step || f.open_step < 0 || !f.steps[item.step].begin_taken)
          FAIL("face %d: took source %d record of step %d while step %d is open", n, i, item.step,
               f.open_step);
        else if (kind(item.record) == END)
          f.steps[item.step].source_ends++;
      }
      if (takes == 1 && kind(taken_record) == ATOM) f.take_cycle[atom_index(taken_record)] = cycle;

      // last end record of the open step, which schedules a random glitch
      if (f.open_step >= 0) {
        StepInfo& s = f.steps[f.open_step];
        if (!s.end_cycle && s.home_end_taken && s.source_ends == f.sources) {
          s.end_cycle = cycle;
          if (s.glitch != W_NONE) s.glitch_cycle = cycle + 1 + uint64_t(s.glitch_delay);
        }
      }

      // probes: close issue, records at the queue write
      if (((top->probe_close_issue >> n) & 1) && f.open_step >= 0)
        f.steps[f.open_step].close_issue_cycle = cycle;
      if ((top->probe_final_begin >> n) & 1) {
        if (f.final_order.empty()) {
          FAIL("face %d: a begin record reached the queue write with no begin taken", n);
        } else {
          f.final_step = f.final_order.front();
          f.final_order.pop_front();
        }
      }
      if (f.final_step >= 0) {
        StepInfo& s = f.steps[f.final_step];
        if ((top->probe_final_close >> n) & 1) s.close_final_cycle = cycle;
        if ((top->probe_write_drop >> n) & 1) s.write_drops++;
      }
      // round robin: a waiting source is passed over at most once by each other source
      for (int i = 0; i < f.sources; i++) {
        bool waiting = ((source_valid >> (n * 4 + i)) & 1) && !((ready_bits >> (n * 4 + i)) & 1) &&
                       f.open_step >= 0 && !f.source[i].queue.empty() &&
                       f.source[i].queue.front().step == f.open_step;
        if (!waiting) {
          f.passed_over[i] = 0;
        } else if ((ready_bits >> (n * 4)) & (source_valid >> (n * 4)) & 0xf) {
          if (++f.passed_over[i] > f.sources - 1)
            FAIL("face %d: source %d passed over %d times", n, i, f.passed_over[i]);
        }
      }
      if (takes > 1) FAIL("face %d: %d records taken in one cycle", n, takes);

      // drop mode must keep taking records
      bool eligible = false;
      if (f.open_step >= 0) {
        const StepInfo& s = f.steps[f.open_step];
        bool ended = s.home_end_taken && s.source_ends == f.sources;
        if (home_valid && (!s.home_end_taken || ended)) eligible = true;
        for (int i = 0; i < f.sources; i++)
          if (((source_valid >> (n * 4 + i)) & 1) && f.source[i].queue.front().step == f.open_step)
            eligible = true;
      }
      // a waiting source must be taken by the second cycle in which the filter has room
      bool source_waiting = false;
      if (f.open_step >= 0)
        for (int i = 0; i < f.sources; i++)
          if (((source_valid >> (n * 4 + i)) & 1) && f.source[i].queue.front().step == f.open_step)
            source_waiting = true;
      if (source_waiting && home_ready && takes == 0) {
        if (++f.room_idle_run > 1)
          FAIL("face %d: a source record waits %d cycles while home_ready shows room", n, f.room_idle_run);
      } else {
        f.room_idle_run = 0;
      }

      if (dropping && eligible && takes == 0) {
        if (++f.drop_idle_run > 3) FAIL("face %d: drop mode stalls its inputs", n);
      } else {
        f.drop_idle_run = 0;
      }

      // the queue must fill before home is stalled
      if (f.open_step >= 0 && !f.ever_dropped && home_valid && !home_ready && !f.home_last_end) {
        f.room_stalls++;
        if (f.queued < DEPTH - 8)
          FAIL("face %d: home stalled with only %" PRIu64 " records queued", n, f.queued);
      }

      if (dropping && !f.last_dropping)
        for (StepInfo& s : f.steps)
          if (s.fault_armed && cycle >= s.fault_start && cycle < s.fault_end + 2) f.drop_hits[s.fault]++;

      // sent records
      if (send_valid && f.send_ready) {
        rec_t r = get(top->send_record.data(), n * REC_W, REC_W);
        int k = kind(r);
        if (k == ATOM) {
          uint32_t index = atom_index(r);
          auto where = f.index_step.find(index);
          if (where == f.index_step.end()) {
            FAIL("face %d: sent an unknown atom index %u", n, index);
          } else {
            StepInfo& s = f.steps[where->second];
            auto hit = s.expected.find(index);
            if (hit == s.expected.end())
              FAIL("face %d: step %u sent atom %u that the rule rejects (R %" PRId64 ")", n,
                   s.number, index, s.width);
            else if (hit->second != r)
              FAIL("face %d: step %u atom %u sent with wrong contents", n, s.number, index);
            if (s.received.count(index)) FAIL("face %d: atom %u sent twice", n, index);
            if (s.close_received) FAIL("face %d: atom %u sent after its close", n, index);
            if (!s.begin_received) s.atom_before_begin = true;
            s.received[index] = r;
            f.min_latency = std::min(f.min_latency, cycle - f.take_cycle[index]);
            s.received_sum += sum_term(r);
            f.sent++;
          }
          if (f.queued) f.queued--;
        } else if (k == BEGIN || k == END) {
          uint32_t number = uint32_t(field(r, 90, 16));
          StepInfo* s = nullptr;
          for (StepInfo& candidate : f.steps)
            if (candidate.number == number && candidate.begin_taken && !candidate.close_received) {
              s = &candidate;
              break;
            }
          if (!s) {
            FAIL("face %d: control record for step %u that is not open", n, number);
          } else if (k == BEGIN) {
            if (r != make_control(BEGIN, s->number, 0, 0, uint32_t(s->width), 0))
              FAIL("face %d: malformed begin record for step %u", n, number);
            if (s->begin_received) FAIL("face %d: two begin records for step %u", n, number);
            s->begin_received = true;
          } else {
            s->close_received = true;
            s->close_record = r;
            uint32_t count = uint32_t(field(r, 74, 16)), sum = uint32_t(field(r, 42, 32));
            uint32_t width = uint32_t(field(r, 18, 24)), status = uint32_t(field(r, 0, 18));
            if (count != (s->received.size() & 0xffff))
              FAIL("face %d: close of step %u counts %u, %zu sent", n, number, count, s->received.size());
            if (sum != s->received_sum)
              FAIL("face %d: close of step %u has checksum %08x, expected %08x", n, number, sum,
                   s->received_sum);
            if (width != uint32_t(s->width))
              FAIL("face %d: close of step %u has width %u", n, number, width);
            if (status & ~1u) FAIL("face %d: close of step %u sets reserved status bits", n, number);
            bool incomplete = status & 1;
            bool short_of = s->received.size() < s->expected.size();
            if ((s->injected_incomplete || short_of || s->drop_open) && !incomplete)
              FAIL("face %d: close of step %u is complete, expected incomplete (input %d, short %d, "
                   "drop %d)", n, number, s->injected_incomplete, short_of, s->drop_open);
            if (!s->injected_incomplete && !s->drop_any && incomplete)
              FAIL("face %d: close of step %u is incomplete, expected complete", n, number);
            if (!s->injected_incomplete && !short_of && s->drop_any && s->close_final_cycle &&
                s->drop_first >= s->close_final_cycle && incomplete)
              FAIL("face %d: close of step %u is incomplete, but drop mode began after it was queued "
                   "and no atom is missing", n, number);

            // dropped_count covers every missing atom up to this step, and
            // at most the atoms of later steps taken so far
            size_t here = size_t(s - &f.steps[0]);
            uint64_t missing = 0, pending = 0;
            for (size_t i = 0; i < f.steps.size(); i++)
              if (i <= here)
                missing += f.steps[i].taken_accepted - f.steps[i].received.size();
              else
                pending += f.steps[i].taken_accepted;
            uint32_t excess = uint32_t(dropped_count - missing) & 0xffff;
            if (excess > pending)
              FAIL("face %d: dropped_count %u at the close of step %u, %" PRIu64 " atoms missing up to it and %"
                   PRIu64 " taken since", n, dropped_count, number, missing, pending);
          }
          if (f.queued) f.queued--;
        } else {
          FAIL("face %d: sent an idle record", n);
        }
      }

      // track the queue fill seen from outside
      if (takes == 1) {
        rec_t r = taken_record;
        StepInfo& s = f.steps[f.open_step];
        if (kind(r) == BEGIN && home_take) f.queued++;
        if (kind(r) == ATOM && s.expected.count(atom_index(r))) {
          f.queued++;
          s.taken_accepted++;
        }
        if (kind(r) == END && s.home_end_taken && s.source_ends == f.sources) f.queued++;
      }

      // run lengths for the drop checks
      f.ready_low_run_before = f.ready_low_run;
      f.ready_low_run = f.send_ready ? 0 : f.ready_low_run + 1;
      f.stall_run = (send_valid && !f.send_ready) ? f.stall_run + 1 : 0;
      f.last_link_up = f.link_up;
      f.last_peer_ready = f.peer_ready;
      f.last_dropping = dropping;

      if (!f.home.queue.empty()) busy = true;
      for (int i = 0; i < f.sources; i++)
        if (!f.source[i].queue.empty()) busy = true;
      for (StepInfo& s : f.steps)
        if (s.fault_armed && cycle < s.fault_end) busy = true;
      if (send_valid) busy = true;
    }

    top->clk = 1;
    top->eval();

    if ((cycle + 1) % 5000 == 0)
      std::printf("filter test: cycle %" PRIu64 ", %d errors\n", cycle + 1, errors);
    quiet = busy ? 0 : quiet + 1;
    if (quiet > 200) break;

    // stop early on a broken design, which otherwise runs to the time-out
    if (errors >= 1000) {
      std::printf("filter test: stopping after %d errors\n", errors);
      break;
    }
  }
  return quiet > 200;
}

// A close whose incomplete bit only the drop at the queue write can set:
// no input marked the step, drop mode began after the close was issued,
// atoms of the step were dropped at the write, and none was removed from
// the queue.
static bool write_drop_only(const StepInfo& s) {
  uint64_t missing = s.expected.size() - s.received.size();
  return s.close_received && !s.injected_incomplete && s.drop_any && s.close_issue_cycle &&
         s.drop_first > s.close_issue_cycle &&
         s.write_drops > 0 && missing == uint64_t(s.write_drops);
}

// Every cause must enter drop mode in every cycle from the end record's
// take to the close's write, and each must leave at least one close that
// only the write drop marks.
static void window_checks(int n, Face& f) {
  int hits[4][13] = {}, lone[4] = {}, late[4] = {}, off_plan = 0, overlaps = 0, overlap_lone = 0, overlap_inside = 0;
  int64_t span_max = 0;
  for (StepInfo& s : f.steps) {
    if (s.window == W_NONE) continue;
    if (s.overlap) {
      overlaps++;
      if (!s.close_received) FAIL("face %d: drop window step %u with the next begin at once sent no close", n,
                                  s.number);
      if (write_drop_only(s)) overlap_lone++;
      const StepInfo& next = (&s)[1];
      if (next.begin_taken && next.begin_cycle < s.close_final_cycle) overlap_inside++;
      continue;
    }
    if (!s.close_received)
      FAIL("face %d: drop window step %u (%s, offset %d) sent no close", n, s.number, window_name[s.window],
           s.offset);
    if (!s.drop_any) {
      FAIL("face %d: drop window step %u (%s, offset %d) never entered drop mode", n, s.number,
           window_name[s.window], s.offset);
      continue;
    }
    int64_t offset = int64_t(s.drop_first) - int64_t(s.end_cycle);
    if (offset != s.offset) off_plan++;
    if (offset >= -2 && offset <= 10) hits[s.window][offset + 2]++;
    if (s.close_final_cycle) span_max = std::max(span_max, int64_t(s.close_final_cycle) - int64_t(s.end_cycle));
    if (write_drop_only(s)) lone[s.window]++;
    if (s.close_received && !(s.close_record & 1) && s.drop_first >= s.close_final_cycle) late[s.window]++;
  }
  if (span_max < 8) FAIL("face %d: the close reached the queue write %" PRId64 " cycles after the end record", n,
                         span_max);
  for (Window cause : {W_LINK, W_PEER, W_STARVE}) {
    std::string missed;
    for (int64_t offset = 0; offset <= std::min<int64_t>(span_max, 10); offset++)
      if (!hits[cause][offset + 2]) missed += " " + std::to_string(offset);
    if (!missed.empty())
      FAIL("face %d: %s never began drop mode at offset%s after the end record's take", n, window_name[cause],
           missed.c_str());
    if (!lone[cause]) FAIL("face %d: no %s case leaves the write drop as the close's only mark", n,
                           window_name[cause]);
    if (!late[cause]) FAIL("face %d: no %s case leaves a complete close queued before drop mode", n,
                           window_name[cause]);
    std::printf("filter test: face %d, %s, drop mode entered at every offset 0 to %" PRId64
                ", %d closes marked by the write drop alone, %d complete closes queued before drop mode\n", n,
                window_name[cause], span_max, lone[cause], late[cause]);
  }
  if (off_plan) FAIL("face %d: %d drop window steps entered drop mode off their planned offset", n, off_plan);
  if (!overlap_inside) FAIL("face %d: no next begin was taken before the close write", n);
  std::printf("filter test: face %d, %d window steps with the next begin at once, %d of them taken before the "
              "close write, %d closes marked by the write drop alone\n", n, overlaps, overlap_inside, overlap_lone);
}

static void final_checks(Vfilter_bench* top, std::vector<Face>& faces, bool directed) {
  for (int n = 0; n < FACES; n++) {
    Face& f = faces[n];
    int clean = 0, affected = 0, incomplete = 0;
    uint64_t expected_total = 0, received_total = 0;
    for (StepInfo& s : f.steps) {
      expected_total += s.expected.size();
      received_total += s.received.size();
      if (!s.close_received && !s.drop_any) FAIL("face %d: step %u never closed", n, s.number);
      if (s.close_received && (s.close_record & 1)) incomplete++;
      if (s.drop_any) {
        affected++;
        continue;
      }
      clean++;
      if (!s.begin_received) FAIL("face %d: step %u has no begin record", n, s.number);
      if (s.atom_before_begin) FAIL("face %d: step %u sent an atom before its begin", n, s.number);
      if (s.received.size() != s.expected.size())
        FAIL("face %d: step %u sent %zu of %zu atoms (R %" PRId64 ")", n, s.number,
             s.received.size(), s.expected.size(), s.width);
    }
    uint32_t dropped_count = uint32_t(get(top->dropped_count.data(), n * 16, 16));
    if ((top->drops_waiting >> n) & 1)
      FAIL("face %d: drops still wait for their stat_filter_dropped pulse at the end", n);
    if (dropped_count != ((expected_total - received_total) & 0xffff))
      FAIL("face %d: dropped_count %u, %" PRIu64 " atoms missing", n, dropped_count,
           expected_total - received_total);
    std::printf("filter test: face %d, %d clean steps, %d drop steps, %d incomplete closes, "
                "%" PRIu64 " of %" PRIu64 " atoms sent, %d stalls on a full queue, latency at least %" PRIu64
                " cycles, %" PRIu64 " cycles with a drop pulse waiting\n", n, clean, affected, incomplete,
                received_total, expected_total, f.room_stalls, f.min_latency, f.waiting_cycles);
    if (directed) {
      window_checks(n, f);
      continue;
    }
    int glitches = 0, inside = 0, lone = 0;
    for (StepInfo& s : f.steps) {
      if (s.glitch != W_NONE) glitches++;
      if (s.drop_any && s.end_cycle && s.drop_first > s.end_cycle && s.drop_first <= s.close_final_cycle &&
          s.write_drops > 0)
        inside++;
      if (write_drop_only(s)) lone++;
    }
    std::printf("filter test: face %d, %d link_up or peer_ready glitches after a step's end, %d drop modes "
                "begun between the end record and the close write with atoms dropped at the write, %d closes "
                "marked by the write drop alone\n", n, glitches, inside, lone);
    for (Fault fault : {LINK_MID, PEER_MID, STARVE_MID, LINK_WHOLE, PEER_WHOLE})
      if (!f.drop_hits[fault]) FAIL("face %d: %s never put the filter in drop mode", n, fault_name[fault]);
    if (!f.room_stalls) FAIL("face %d: the queue never filled", n);
    if (!f.injected_steps) FAIL("face %d: no step with an incomplete input", n);
  }
}

// Hold reset with the inputs still driven. No port may transfer once
// the first reset edge has passed.
static void reset(Vfilter_bench* top, int cycles) {
  top->rst = 1;
  for (int i = 0; i < cycles; i++) {
    top->clk = 0;
    top->eval();
    if (i > 0 && (top->home_ready || top->source_ready || top->send_valid))
      FAIL("a port is ready or valid in reset (home_ready %02x, source_ready %06x, send_valid %02x)",
           top->home_ready, top->source_ready, top->send_valid);
    top->clk = 1;
    top->eval();
    cycle++;
  }
  top->rst = 0;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  int step_count = 36;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg.rfind("--seed=", 0) == 0) seed = std::strtoull(arg.c_str() + 7, nullptr, 0);
    if (arg.rfind("--steps=", 0) == 0) step_count = std::atoi(arg.c_str() + 8);
  }
  std::printf("filter test: seed %" PRIu64 ", %d steps a face\n", seed, step_count);
  Vfilter_bench* top = new Vfilter_bench;

  // reset in mid-traffic, then start again from clean streams
  std::vector<Face> first = plan(seed + 7777, 12);
  reset(top, 4);
  for (Face& f : first) f.link_down_from = cycle + 2800;
  run(top, first, 3000);
  if (top->dropping != 0x3f) FAIL("not every filter is in drop mode before the reset (%02x)", top->dropping);
  std::printf("filter test: reset in mid-traffic and drop mode at cycle %" PRIu64 "\n", cycle);
  reset(top, 3);

  // main run, with the inputs valid in the first cycle after reset
  std::vector<Face> faces = plan(seed, step_count);
  for (Face& f : faces) f.valid_chance = 1.0;
  uint64_t start = cycle;
  const uint64_t cycle_limit = 300000;
  bool drained = run(top, faces, 1);
  for (Face& f : faces) f.valid_chance = 0.6;
  if (!drained) drained = run(top, faces, cycle_limit);
  if (!drained && errors < 1000) FAIL("time-out after %" PRIu64 " cycles", cycle_limit);
  final_checks(top, faces, false);
  std::printf("filter test: random run done in %" PRIu64 " cycles, %d errors\n", cycle - start, errors);

  // directed drop window cases, after another reset
  reset(top, 3);
  std::vector<Face> window = plan_window(seed);
  uint64_t window_start = cycle;
  if (errors < 1000 && !run(top, window, 200000)) FAIL("drop window run: time-out after 200000 cycles");
  final_checks(top, window, true);
  std::printf("filter test: drop window run done in %" PRIu64 " cycles\n", cycle - window_start);

  delete top;
  if (errors) {
    std::printf("filter test: FAILED with %d errors\n", errors);
    return 1;
  }
  std::printf("filter test: passed in %" PRIu64 " cycles\n", cycle - start);
  return 0;
}
