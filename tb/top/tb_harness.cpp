// Testbench harness and compute device model

#include "tb_harness.hpp"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdlib>
#include <cstdio>
#include <ctime>
#include <map>
#include <sstream>
#include <tuple>

namespace tb {

namespace {

constexpr double PS_PER_US = 1.0e6;
constexpr int MIN_IDLE_SLOTS = 4;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char text[1024];
  va_list arguments;
  va_start(arguments, pattern);
  std::vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

uint64_t mix(uint64_t value) {
  value += 0x9E3779B97F4A7C15ull;
  value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
  value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
  return value ^ (value >> 31);
}

double uniform(std::mt19937_64& random, double low, double high) {
  return std::uniform_real_distribution<double>(low, high)(random);
}

double wall_seconds() {
  timespec now{};
  clock_gettime(CLOCK_MONOTONIC, &now);
  return double(now.tv_sec) + 1e-9 * double(now.tv_nsec);
}

const double wall_start = wall_seconds();

}  // namespace

// face that delivered a halo record, the last axis on which it lies outside the box
int delivering_face(const halo::Record& record) {
  for (int axis = 2; axis >= 0; --axis) {
    int32_t value = record.coord(axis);
    if (value < 0) return 2 * axis;
    if (value >= halo::BOX_EDGE) return 2 * axis + 1;
  }
  return -1;
}

Harness& harness() {
  static Harness instance;
  return instance;
}

// case setup
void Harness::load(const std::string& path, std::optional<uint64_t> seed) {
  case_ = load_case(path);
  if (seed) case_.seed = *seed;
  random_.seed(mix(case_.seed));

  const int nodes = case_.torus.nodes();
  tx_.assign(nodes, DeviceTx{});
  rx_.assign(nodes, DeviceRx{});
  probes_.assign(nodes, {});
  reference_.assign(nodes, {true, true});
  dropped_.assign(nodes, {});
  reset_.assign(nodes, {});
  events_.assign(case_.events.size(), EventState{});
  hosts_.assign(nodes, HostNode{});
  phys_.assign(nodes, PhyState{});
  loopback_node_.plant(case_.plant_node == "fcs", case_.plant_node == "silent", case_.plant_node == "data");
  for (int i = 0; i < int(case_.host_actions.size()); ++i)
    hosts_[case_.host_actions[i].node].actions.push_back(i);
  plan_steps();
  setup_link_and_clock_faults();

  std::string order = halo::order_name(case_.order);
  if (case_.order == halo::Order::FACE_LAST) order += format(" (%s slab)", halo::face_name(case_.order_face));
  note(format("case %s: torus %s, %d steps of %d to %d atoms, %s order, seed %llu",
              case_.name.c_str(), case_.torus.name().c_str(), case_.steps, case_.atoms_min,
              case_.atoms_max, order.c_str(), (unsigned long long)case_.seed));
  for (const Event& event : case_.events) note("event:" + event.text.substr(5));
  for (const ClusterSpec& cluster : case_.clusters) note("population:" + cluster.text.substr(7));
  for (const HostAction& action : case_.host_actions) note("host:" + action.text.substr(4));

  // the frame and header checksums against their published examples
  if (!case_.host_actions.empty()) {
    std::string problem = net::checksum_self_check();
    if (problem.empty())
      pass("host model: CRC-32 and IPv4 header checksum give their known answers");
    else
      fail("host model: " + problem);
  }
}

void Harness::plan_steps() {
  const int nodes = case_.torus.nodes();
  plans_.assign(case_.steps, StepPlan{});
  for (int step = 0; step < case_.steps; ++step) {
    StepPlan& plan = plans_[step];
    plan.number = planned_number(step);
    plan.home.resize(nodes);
    plan.written.resize(nodes);
    for (int node = 0; node < nodes; ++node) {
      halo::Generator generator(mix(case_.seed * 1000003ull + uint64_t(step) * 257 + node));
      int low = case_.atoms_min, high = case_.atoms_max;
      planned_atoms(node, step, &low, &high);
      int count = low + int(generator.below(high - low + 1));
      plan.home[node] = generator.uniform(count);
    }

    // replace clustered nodes' atoms, the model judges the step
    for (const ClusterSpec& cluster : case_.clusters) {
      if (cluster.step != step) continue;
      halo::Generator generator(mix(case_.seed * 1000003ull + uint64_t(step) * 257 + cluster.node) ^
                                0x434C55ull);
      plan.home[cluster.node] =
          generator.cluster(halo::Cluster::FACE, cluster.face, cluster.count, cluster.extent);
      plan.judge = Judge::MODEL;
      plan.faces_checked = true;
    }

    halo::number_atoms(plan.home);
    plan.end.resize(nodes);
    for (int node = 0; node < nodes; ++node) {
      uint64_t order_seed = mix(case_.seed ^ (uint64_t(step) << 20) ^ uint64_t(node));
      plan.written[node] = halo::write_order(plan.home[node], case_.order, order_seed, case_.order_face);
      plan.end[node].kind = halo::KIND_END;
      plan.end[node].step = plan.number;
      plan.end[node].count = uint32_t(plan.home[node].size());
      plan.end[node].checksum = halo::checksum(plan.home[node]);
    }
    plan.stored = plan.home;
  }

  // schedule every node's step begins within the start skew
  for (int node = 0; node < nodes; ++node) {
    std::mt19937_64 random(mix(case_.seed ^ 0x5354455053ull ^ uint64_t(node)));
    double offset = uniform(random, 0.0, case_.node_skew_us);
    for (int step = 0; step < case_.steps; ++step)
      tx_[node].begin_ps.push_back((planned_begin_us(node, step) + offset) * PS_PER_US);
    tx_[node].first_beat_ps.assign(case_.steps, -1);
    rx_[node].trailer_seen.assign(case_.steps, false);
    rx_[node].trailer_ps.assign(case_.steps, -1);
    rx_[node].latency_us.assign(case_.steps, -1.0);
    rx_[node].delivered.assign(case_.steps, {});
    for (FaceProbe& probe : probes_[node]) {
      probe.atoms.assign(case_.steps, 0);
      probe.first_ps.assign(case_.steps, -1);
      probe.last_ps.assign(case_.steps, -1);
      probe.close_ps.assign(case_.steps, -1);
    }
  }

  // judge each step from the events that touch it
  auto loosen = [&](int step) {
    if (step < case_.steps && plans_[step].judge == Judge::EXACT)
      plans_[step].judge = Judge::EXACT_OR_FLAGGED;
  };
  for (const Event& event : case_.events) {
    StepPlan& plan = plans_[event.step];
    int first_later = event.step + 1;
    if (event.anchor == Anchor::BEGIN) {
      if (event.model) {
        plan.judge = Judge::MODEL;
        if (event.kind == EventKind::HOME) {
          plant_home_fault(plan, event);
        } else if (event.kind == EventKind::DROP) {
          plan.faults.drops.push_back({event.node, event.face, false, 0});
        } else if (event.kind == EventKind::REFERENCE) {
          for (int face = 0; face < halo::FACES; ++face)
            if (event.side == BOTH || face % 2 == event.side)
              plan.faults.drops.push_back({event.node, face, false, 0});
        } else if (event.domain == CORE) {
          plan.faults.resets.push_back({event.node, false, 0});
        } else {
          throw std::runtime_error("the model has no fault for a reset of " +
                                   std::string(domain_name(event.domain)) + ": " + event.text);
        }
      } else {
        loosen(event.step);
      }
    } else if (event.model) {
      // a drop after the close leaves the step as the model gives it
      if (event.kind != EventKind::DROP)
        throw std::runtime_error("only a drop can follow the close in the model: " + event.text);
      plan.judge = Judge::MODEL;
      plan.faults.drops.push_back({event.node, event.face, true, 0});
    }
    // a reset timed from a host frame loosens its own step unless it stays in the host port
    if ((event.anchor == Anchor::RX_FRAME || event.anchor == Anchor::TX_FRAME) &&
        event.domain != RGMII_RX && event.domain != RGMII_TX)
      loosen(event.step);
    if (event.anchor == Anchor::CLOSE && event.kind != EventKind::DROP)
      throw std::runtime_error("only a drop can be timed from the close: " + event.text);
    for (int later = first_later; later <= event.step + event.settle; ++later) loosen(later);
    if (event.trailer_within_us > 0.0) plan.trailer_within_us = event.trailer_within_us;
  }
  apply_step_plans();
}

// Corrupt one atom of the write-back after the device has fixed its step end
// count and checksum. The atom is the -x slab atom nearest x = 0.05 L, so a
// flip of x bit 21 moves it out of the slab and the -x neighbor loses it.
void Harness::plant_home_fault(StepPlan& plan, const Event& event) {
  std::vector<halo::Record>& written = plan.written[event.node];
  const int32_t target = halo::BOX_EDGE / 20;
  int chosen = -1;
  for (int i = 0; i < int(written.size()); ++i) {
    if (written[i].x >= halo::WIDTH_DEFAULT) continue;
    if (chosen < 0 || std::abs(written[i].x - target) < std::abs(written[chosen].x - target))
      chosen = i;
  }
  if (chosen < 0) throw std::runtime_error("no atom in the -x slab to corrupt: " + event.text);

  halo::Record original = written[chosen];
  halo::HomeFault fault{event.node, 0};
  if (event.fault == HomeFault::ECC) {
    // two check bits of the stored word, so SECDED sees a double error and
    // passes the atom on unchanged
    chosen = int(written.size() / 2);
    original = written[chosen];
    fault.status = halo::HOME_ECC;
    ecc_plants_.push_back({event.node, event.step, chosen, false, false, false});
  } else if (event.fault == HomeFault::ECC_DATA) {
    // two index bits of the stored word, inverted after the write. The atom
    // goes out intact, so the bus count and checksum still hold, and the
    // broadcast passes it on as stored, index bits 0 and 1 inverted.
    chosen = int(written.size() / 2);
    original = written[chosen];
    fault.status = halo::HOME_ECC;
    ecc_plants_.push_back({event.node, event.step, chosen, true, false, false});
  } else if (event.fault == HomeFault::ALIGN) {
    // a broken idle slot after the middle atom, then idle slots until the port relocks
    chosen = int(written.size() / 2);
    original = written[chosen];
    tx_[event.node].align_step = event.step;
    tx_[event.node].align_after = chosen;
    fault.status = halo::HOME_BUS_ALIGN;
  } else if (event.fault == HomeFault::FLIP) {
    written[chosen].x = halo::sign_extend(uint32_t(written[chosen].x) ^ (1u << 21), halo::COORD_BITS);
    fault.status = halo::HOME_CHECKSUM;
  } else {
    // drop the atom from the checksum too, so the count alone differs
    written.erase(written.begin() + chosen);
    plan.end[event.node].checksum = halo::checksum(written);
    fault.status = halo::HOME_COUNT;
  }
  plan.stored[event.node] = written;
  if (event.fault == HomeFault::ECC_DATA) plan.stored[event.node][chosen].index ^= 3u;
  plan.faults.home.push_back(fault);
  plan.faces_checked = true;
  static const char* actions[] = {"flips x bit 21 of", "drops", "has two check bits flipped in the store of",
                                  "sends a broken idle slot after",
                                  "has two data bits flipped after the store of"};
  note(format("node %d step %u: write-back %s %s", event.node, plan.number, actions[int(event.fault)],
              halo::to_string(original).c_str()));
}

// the compute bus idle slot with its last bit inverted
halo::Words broken_idle_slot() {
  halo::Words words{};
  halo::set_bits(words, 72, 36, 0x05A3C96E1ull);
  halo::set_bits(words, 36, 36, 0xC3A5F00Full);
  halo::set_bits(words, 0, 36, 0x61E2D4B78ull ^ 1u);
  return words;
}

int Harness::neighbor(int node, int face) const { return case_.torus.neighbor(node, face); }

// clocks and channels
// Nodes of one clock group share their oscillators, so their edges share
// time steps. Verilator evaluates every trigger of every node in each time
// step, so on 27 nodes the run time grows with the number of distinct edges.
// The group is the sum of the torus coordinates, so that with three groups
// on a torus three nodes wide the two ends of every link differ.
void Harness::clock_config(int node, int role, double* ppm, double* wander_ppm,
                           double* wander_period_us, double* phase_ps) {
  int source = node;
  if (node >= 0 && case_.clock_groups > 0) {
    std::array<int, 3> position = case_.torus.position(node);
    source = (position[0] + position[1] + position[2]) % case_.clock_groups;
  }
  std::mt19937_64 random(mix(case_.seed ^ 0x434C4Bull ^ (uint64_t(source + 1) << 8) ^ uint64_t(role)));
  if (node < 0) {
    *ppm = 0.0;
    *wander_ppm = 0.0;
    *wander_period_us = 0.0;
    *phase_ps = 0.0;
    return;
  }
  *ppm = uniform(random, -case_.osc_ppm, case_.osc_ppm);
  *wander_ppm = case_.wander_ppm;
  *wander_period_us = case_.wander_period_us * uniform(random, 0.8, 1.2);
  *phase_ps = uniform(random, 0.0, 8000.0);
  static const char* roles[] = {"local oscillator", "compute device", "PHY", "self-test",
                                "self-test node"};
  note(format("node %d %s clock offset %+.1f ppm%s", node, roles[std::min(role, 4)], *ppm,
              case_.clock_groups > 0 ? format(", group %d", source).c_str() : ""));
}

void Harness::channel_config(int node, int face, double* delay_ps, double* skew0, double* skew1,
                             double* skew2, double* drift_ps, double* drift_period_us,
                             double* phase) {
  std::mt19937_64 random(mix(case_.seed ^ 0x4348414Eull ^ (uint64_t(node) << 8) ^ uint64_t(face)));
  // Draw each pair's skew from five steps and give every link the same cable
  // delay and drift, so that edges of different links share time steps. The
  // simulation runs several times faster than with a distinct time per pair.
  auto skew = [&]() { return case_.skew_ps * 0.5 * double(int(random() % 5) - 2); };
  *delay_ps = case_.cable_ns * 1000.0;
  *skew0 = skew();
  *skew1 = skew();
  *skew2 = skew();
  *drift_ps = case_.drift_ps;
  *drift_period_us = case_.drift_period_us;
  *phase = 0.0;
}

int64_t Harness::channel_flip(int node, int face, int64_t now_ps, int* lane) {
  if (case_.flip_rate <= 0.0) return 0;
  static std::vector<std::mt19937_64> streams;
  const std::size_t key = std::size_t(node) * halo::FACES + std::size_t(face);
  if (streams.size() <= key) {
    std::size_t old = streams.size();
    streams.resize(key + 1);
    for (std::size_t i = old; i <= key; ++i) streams[i].seed(mix(case_.seed ^ 0x464C4950ull ^ i));
  }
  std::mt19937_64& random = streams[key];

  // two lanes at 600 Mb/s each
  double mean_ps = 1.0e12 / (case_.flip_rate * 600.0e6 * 2.0);
  double wait_ps = std::exponential_distribution<double>(1.0 / mean_ps)(random);
  double from_ps = case_.flip_from_us * PS_PER_US;
  if (double(now_ps) < from_ps) wait_ps += from_ps - double(now_ps);
  *lane = int(random() & 1u);
  return std::max<int64_t>(1, int64_t(wait_ps));
}

// case script
bool Harness::control(int64_t now_ps) {
  now_ps_ = now_ps;
  const int nodes = case_.torus.nodes();

  for (std::size_t i = 0; i < case_.events.size(); ++i) {
    const Event& event = case_.events[i];
    EventState& state = events_[i];
    if (event.kind == EventKind::HOME) continue;
    if (!state.started) {
      double anchor_ps = -1.0;
      if (event.anchor == Anchor::BEGIN) {
        anchor_ps = (case_.begin_us + event.step * case_.period_us) * PS_PER_US;
      } else if (event.anchor == Anchor::TRAILERS) {
        bool all = true;
        int64_t last = 0;
        for (int node = 0; node < nodes; ++node) {
          all = all && rx_[node].trailer_seen[event.step];
          last = std::max(last, rx_[node].trailer_ps[event.step]);
        }
        if (all) anchor_ps = double(last);
      } else if (event.anchor == Anchor::RX_FRAME || event.anchor == Anchor::TX_FRAME) {
        const HostNode& host = hosts_[event.node];
        const std::map<int, int64_t>& starts =
            event.anchor == Anchor::RX_FRAME ? host.request_start : host.reply_start;
        auto found = starts.find(event.action);
        if (found != starts.end()) anchor_ps = double(found->second);
      } else {
        int peer = neighbor(event.node, event.face);
        int64_t near = probes_[event.node][event.face].close_ps[event.step];
        int64_t far = probes_[peer][halo::face_opposite(event.face)].close_ps[event.step];
        if (near >= 0 && far >= 0) anchor_ps = double(std::max(near, far));
      }
      if (anchor_ps < 0.0 || double(now_ps) < anchor_ps + event.at_us * PS_PER_US) continue;
      state.started = true;
      state.start_ps = double(now_ps);
      note("event starts:" + event.text.substr(5));
      if (event.kind == EventKind::NEEDS_RESET)
        pll_pending_[event.node] |= event.side == BOTH ? 3 : 1 << event.side;

      // a reset timed from a host frame must hit that frame
      if (event.anchor == Anchor::RX_FRAME || event.anchor == Anchor::TX_FRAME) {
        const HostNode& host = hosts_[event.node];
        bool inside = event.anchor == Anchor::RX_FRAME ? host.sending : host.receiving;
        std::string where = event.anchor == Anchor::RX_FRAME ? "host frame" : "reply frame";
        if (inside)
          note("the reset hits a " + where + " in mid-frame");
        else
          fail("event missed the " + where + " it should hit:" + event.text.substr(5));
      }

      // a drop meant to come before the close must find the close missing
      if (event.kind == EventKind::DROP && event.anchor == Anchor::BEGIN && event.model &&
          link_probes_seen_) {
        int peer = neighbor(event.node, event.face);
        if (probes_[event.node][event.face].close_ps[event.step] >= 0 ||
            probes_[peer][halo::face_opposite(event.face)].close_ps[event.step] >= 0)
          fail("event came after the close it should precede:" + event.text.substr(5));
      }
    }
    if (!state.ended && double(now_ps) >= state.start_ps + event.for_us * PS_PER_US) {
      state.ended = true;
      state.end_ps = double(now_ps);
      note("event ends:" + event.text.substr(5));
    }
  }

  // apply the active events
  for (int node = 0; node < nodes; ++node) {
    reference_[node] = {true, true};
    dropped_[node].fill(false);
    reset_[node].fill(false);
  }
  for (std::size_t i = 0; i < case_.events.size(); ++i) {
    const Event& event = case_.events[i];
    if (!events_[i].started || events_[i].ended || event.kind == EventKind::HOME ||
        event.kind == EventKind::NEEDS_RESET)
      continue;
    if (event.kind == EventKind::DROP) {
      dropped_[event.node][event.face] = true;
      dropped_[neighbor(event.node, event.face)][halo::face_opposite(event.face)] = true;
    } else if (event.kind == EventKind::REFERENCE) {
      if (event.side != RIGHT) reference_[event.node][LEFT] = false;
      if (event.side != LEFT) reference_[event.node][RIGHT] = false;
    } else {
      reset_[event.node][event.domain] = true;
    }
  }

  oscillator_control(now_ps);

  // report progress
  if (now_ps >= next_report_ps_) {
    int seen = 0;
    for (const DeviceRx& rx : rx_) seen += int(std::count(rx.trailer_seen.begin(), rx.trailer_seen.end(), true));
    note(format("progress: %d of %d trailers, %.1f s wall", seen, nodes * case_.steps,
                wall_seconds() - wall_start));
    next_report_ps_ = now_ps + int64_t(25.0 * PS_PER_US);
  }

  host_poll(now_ps);
  bool done = host_done();
  for (const DeviceRx& rx : rx_)
    done = done && std::all_of(rx.trailer_seen.begin(), rx.trailer_seen.end(), [](bool b) { return b; });
  if (done) return true;
  return double(now_ps) >= case_.limit_us * PS_PER_US;
}

// compute device, write-back side
bool Harness::device_next(int node, int64_t now_ps, halo::Words& slot) {
  DeviceTx& tx = tx_[node];
  now_ps_ = std::max(now_ps_, now_ps);

  if (!tx.writing) {
    if (tx.step >= case_.steps || double(now_ps) < tx.begin_ps[tx.step] ||
        tx.idle_run < MIN_IDLE_SLOTS || !pace_allows(node, tx.step, now_ps)) {
      ++tx.idle_run;
      return false;
    }
    const StepPlan& plan = plans_[tx.step];
    halo::Control begin;
    begin.kind = halo::KIND_BEGIN;
    begin.step = plan.number;
    tx.slots.push_back(halo::pack_control(begin));
    for (const halo::Record& atom : plan.written[node]) tx.slots.push_back(halo::pack(atom));

    // flip one coordinate bit after the checksum is fixed, to show the check fails
    if (tx.step == 0 && case_.plant_flip >= 0 && case_.plant_flip < int(plan.written[node].size())) {
      tx.slots[1 + case_.plant_flip][2] ^= 1u << (82 - 64);
      note(format("node %d: planted a flipped x bit in atom %d", node, case_.plant_flip));
    }
    tx.slots.push_back(halo::pack_control(plan.end[node]));
    if (tx.align_step == tx.step && tx.align_after >= 0)
      tx.slots.insert(tx.slots.begin() + 2 + tx.align_after, broken_idle_slot());

    // a home fault starts with its node's write-back
    for (std::size_t i = 0; i < case_.events.size(); ++i) {
      const Event& event = case_.events[i];
      if (event.kind != EventKind::HOME || event.node != node || event.step != tx.step) continue;
      events_[i].started = events_[i].ended = true;
      events_[i].start_ps = double(now_ps);
      note("event starts:" + event.text.substr(5));
    }
    tx.writing = true;
    tx.stall = 0;
    tx.first_beat_ps[tx.step] = now_ps;
    if (node == 0 || case_.torus.nodes() <= 4)
      note(format("node %d step %d (%u): write-back of %zu atoms starts", node, tx.step,
                  plan.number, plan.home[node].size()));
  } else if (tx.stall > 0) {
    --tx.stall;
    ++tx.idle_run;
    return false;
  } else if (write_paused(node, now_ps)) {
    ++tx.idle_run;
    return false;
  }

  slot = tx.slots.front();
  tx.slots.pop_front();
  tx.idle_run = 0;
  if (slot == broken_idle_slot()) {
    tx.stall = 4;
    note(format("node %d: broken idle slot sent", node));
  }
  if (halo::kind_of(slot) == halo::KIND_ATOM && case_.stall_probability > 0.0 &&
      uniform(random_, 0.0, 1.0) < case_.stall_probability)
    tx.stall = 1 + int(random_() % uint64_t(std::max(1, case_.stall_max)));
  if (tx.slots.empty()) {
    tx.writing = false;
    ++tx.step;
  }
  return true;
}

// compute device, halo side
int Harness::step_of(uint32_t number) const {
  for (int step = 0; step < case_.steps; ++step)
    if (plans_[step].number == number) return step;
  return -1;
}

void Harness::device_receive(int node, int64_t first_ps, int64_t last_ps, const halo::Words& record) {
  DeviceRx& rx = rx_[node];
  now_ps_ = std::max(now_ps_, last_ps);
  switch (halo::kind_of(record)) {
    case halo::KIND_BEGIN: {
      halo::Control begin = halo::unpack_control(record);
      if (rx.in_step && begin.step == rx.number) {
        note(format("node %d: step begin %u sent again, delivery continues", node, begin.step));
        break;
      }
      if (rx.in_step)
        fail(format("node %d: step begin %u while step %u is open", node, begin.step, rx.number));
      rx.in_step = true;
      rx.number = begin.step;
      rx.step = match_begin(node, begin.step, step_of(begin.step));
      rx.atoms.clear();
      rx.planted_drop = false;
      rx.begin_ps = first_ps;
      if (rx.step < 0)
        fail(format("node %d: step begin for unknown step %u", node, begin.step));
      else if (rx.trailer_seen[rx.step])
        fail(format("node %d: second step begin for step %u", node, begin.step));
      break;
    }
    case halo::KIND_ATOM:
      if (!rx.in_step) {
        fail(format("node %d: halo atom outside a step: %s", node,
                    halo::to_string(halo::unpack(record)).c_str()));
        break;
      }
      if (case_.plant_halo_drop >= 0 && !rx.planted_drop &&
          delivering_face(halo::unpack(record)) == case_.plant_halo_drop) {
        rx.planted_drop = true;
        note(format("node %d: planted loss of halo record %s", node,
                    halo::to_string(halo::unpack(record)).c_str()));
        break;
      }
      rx.atoms.push_back(halo::unpack(record));
      step_runs_[node].atom_ps.push_back(last_ps);
      break;
    case halo::KIND_END: {
      halo::Trailer trailer = halo::unpack_trailer(record);
      if (!rx.in_step && lost_trailer(node, trailer, last_ps)) break;
      if (!rx.in_step) {
        fail(format("node %d: trailer for step %u outside a step", node, trailer.step));
        break;
      }
      rx.in_step = false;
      if (trailer.step != rx.number) {
        fail(format("node %d: trailer for step %u ends step %u", node, trailer.step, rx.number));
        break;
      }
      if (case_.plant_status_clear & trailer.status) {
        note(format("node %d: planted clear of trailer bits %011llx", node,
                    (unsigned long long)(case_.plant_status_clear & trailer.status)));
        trailer.status &= ~case_.plant_status_clear;
      }
      if (rx.step >= 0 && !rx.trailer_seen[rx.step]) check_trailer(node, rx.step, trailer, last_ps);
      break;
    }
    default:
      break;
  }
}

void Harness::device_alignment(int node, int64_t now_ps, bool locked, const halo::Words& slot) {
  now_ps_ = std::max(now_ps_, now_ps);
  DeviceRx& rx = rx_[node];
  if (locked) {
    if (!rx.locked) note(format("node %d: output slot alignment locked", node));
    rx.locked = true;
    return;
  }
  rx.locked = false;

  // a core reset may cut a slot short, every other loss is a fault
  bool excused = false;
  for (std::size_t i = 0; i < case_.events.size(); ++i) {
    const Event& event = case_.events[i];
    if (event.kind == EventKind::RESET && event.domain == CORE && event.node == node &&
        events_[i].started &&
        double(now_ps) <= events_[i].start_ps + (event.for_us + 2.0) * PS_PER_US)
      excused = true;
  }
  if (oscillator_excused(node, now_ps)) excused = true;
  std::string text = format("node %d: output slot alignment lost, slot %08x_%08x_%08x_%08x", node,
                            slot[3], slot[2], slot[1], slot[0]);
  if (excused)
    note(text + " during the core reset");
  else
    fail(text);
}

// link probes
void Harness::link_record(int node, int face, int64_t now_ps, const halo::Words& record) {
  link_probes_seen_ = true;
  FaceProbe& probe = probes_[node][face];
  ++probe.records;
  static std::vector<int> current;
  const std::size_t key = std::size_t(node) * halo::FACES + std::size_t(face);
  if (current.size() <= key) current.resize(key + 1, -1);
  uint32_t kind = halo::kind_of(record);
  if (case_.record_widths && (kind == halo::KIND_BEGIN || kind == halo::KIND_END)) {
    halo::Control control = halo::unpack_control(record);
    record_width(node, face, step_of(control.step), control);
  }
  if (kind == halo::KIND_BEGIN) {
    current[key] = step_of(halo::unpack_control(record).step);
  } else if (kind == halo::KIND_END) {
    int step = step_of(halo::unpack_control(record).step);
    if (step >= 0 && probe.close_ps[step] < 0) {
      probe.close_ps[step] = now_ps;
      halo::Control close = halo::unpack_control(record);
      close.status &= ~case_.plant_close_clear;
      close.count = (close.count + uint32_t(case_.plant_close_count)) & 0xFFFF;
      step_widths(plans_[step]);
      if (plans_[step].faces_checked) check_close(node, face, step, close);
    }
    current[key] = -1;
  } else if (kind == halo::KIND_ATOM && current[key] >= 0) {
    int step = current[key];
    if (probe.first_ps[step] < 0) probe.first_ps[step] = now_ps;
    probe.last_ps[step] = now_ps;
    ++probe.atoms[step];
  }
}

void Harness::link_counts(int node, int face, int crc_errors, int retransmits, int retrains,
                          int64_t flips) {
  note(format("node %d face %s: %d CRC errors, %d retransmissions, %d retrains, %lld flips "
              "received", node, halo::face_name(face), crc_errors, retransmits, retrains,
              (long long)flips));
  link_totals_[0] += crc_errors;
  link_totals_[1] += retransmits;
  link_totals_[2] += retrains;
  link_totals_[3] += flips;
  retrains_[{node, face}] = retrains;
}

void Harness::link_state(int node, int64_t now_ps, uint32_t up, uint32_t ready) {
  now_ps_ = std::max(now_ps_, now_ps);
  note(format("node %d: links up %02x, peers ready %02x", node, up, ready));
  link_history(node, now_ps, up);
}

// A face whose sender cannot close before the watchdog (its own source face
// timed out) is still open when the receiver's watchdog fires, and which of
// the two closes first depends on the start skew of the two nodes. The model
// closes such a face incomplete, so the face may show either timed out or
// incomplete, and must show one of them.
bool Harness::watchdog_bound(StepPlan& plan, int node, int face) {
  const int nodes = case_.torus.nodes();
  if (plan.bound.empty()) {
    plan.bound.assign(nodes, {});
    for (int stage = 0; stage < 3; ++stage)
      for (int receiver = 0; receiver < nodes; ++receiver)
        for (int port = 2 * stage; port < 2 * stage + 2; ++port) {
          const halo::ReceivedFace& received = (*plan.faulted)[receiver].received[port];
          bool bound = (received.status & halo::READ_TIMEOUT) != 0;
          int sender = neighbor(receiver, port);
          for (int source = 0; source < 2 * stage; ++source)
            bound = bound || plan.bound[sender][source];
          plan.bound[receiver][port] = bound && !(received.status & halo::READ_BROKEN);
        }
  }
  return plan.bound[node][face] && !((*plan.faulted)[node].received[face].status & halo::READ_TIMEOUT);
}

// checking
const std::vector<halo::NodeResult>& Harness::faulted_relay(StepPlan& plan) {
  if (!plan.faulted)
    plan.faulted = halo::relay(case_.torus, step_widths(plan), plan.stored, plan.faults, plan.number);
  return *plan.faulted;
}

// The clean relay has banks without limit, so it is the whole halo and a
// bound for a step whose bank overflowed.
const std::vector<halo::NodeResult>& Harness::clean_relay(StepPlan& plan) {
  if (!plan.clean) {
    halo::Faults lossless;
    lossless.bank_capacity = ~std::size_t(0);
    plan.clean = halo::relay(case_.torus, step_widths(plan), plan.stored, lossless, plan.number);
  }
  return *plan.clean;
}

// The incomplete bit and width of every close record must match the model. The
// count and checksum are compared only where the sender's sources are exact,
// because a lossy source leaves the order, and so the content, to the design.
void Harness::check_close(int node, int face, int step, const halo::Control& close) {
  StepPlan& plan = plans_[step];
  const int sender = neighbor(node, face);
  const int sender_face = halo::face_opposite(face);
  const halo::NodeResult& result = faulted_relay(plan)[sender];
  const halo::SentFace& sent = result.sent[sender_face];
  bool sources_exact = true;
  for (int source = 0; source < 2 * halo::face_axis(sender_face); ++source)
    sources_exact = sources_exact && result.received[source].exact;

  std::vector<std::string> errors;
  if ((close.status & halo::CLOSE_INCOMPLETE) != (sent.close.status & halo::CLOSE_INCOMPLETE))
    errors.push_back(format("incomplete bit %u, model %u", close.status & 1u, sent.close.status & 1u));
  if (uint32_t(close.width) != uint32_t(sent.close.width))
    errors.push_back(format("width %d, model %d", close.width, sent.close.width));
  if (sources_exact && (close.count != sent.close.count || close.checksum != sent.close.checksum))
    errors.push_back(format("count %u checksum %08x, model %u %08x", close.count, close.checksum,
                            sent.close.count, sent.close.checksum));
  ++closes_compared_;
  std::string text = format("node %d face %s step %d (%u): close record status %x, count %u",
                            node, halo::face_name(face), step, plan.number, close.status,
                            close.count);
  if (errors.empty()) {
    note(text);
    return;
  }
  std::string all;
  for (const std::string& error : errors) all += "; " + error;
  fail(text + all);
}

void Harness::check_relay_once(StepPlan& plan) {
  if (relay_checked_) return;
  const int nodes = case_.torus.nodes();
  const std::vector<int32_t>& widths = step_widths(plan);
  if (std::any_of(widths.begin(), widths.end(), [&](int32_t w) { return w != widths[0]; })) return;
  relay_checked_ = true;
  auto brute = halo::brute_force(case_.torus, widths[0], plan.stored);
  int bad = 0;
  for (int node = 0; node < nodes; ++node) {
    halo::Comparison comparison = halo::compare(brute[node], (*plan.clean)[node].halo);
    if (!comparison.ok() || (*plan.clean)[node].trailer.status != 0) {
      ++bad;
      note(format("reference model: node %d relay differs from brute force: %s", node,
                  comparison.summary().c_str()));
    }
  }
  std::string text = format("reference model: relay equals brute force on all %d nodes of step %u "
                            "at width %d", nodes, plan.number, widths[0]);
  if (bad)
    fail(format("reference model: relay differs from brute force on %d of %d nodes", bad, nodes));
  else
    pass(text);
}

void Harness::check_trailer(int node, int step, const halo::Trailer& trailer, int64_t now_ps) {
  StepPlan& plan = plans_[step];
  DeviceRx& rx = rx_[node];
  if (renumbered_trailer(node, step, trailer, now_ps)) return;
  const halo::NodeResult& clean = clean_relay(plan)[node];
  check_relay_once(plan);

  rx.trailer_seen[step] = true;
  rx.trailer_ps[step] = now_ps;
  int64_t first_beat = tx_[node].first_beat_ps[step];
  double latency = first_beat >= 0 ? double(now_ps - first_beat) / PS_PER_US : -1.0;
  rx.latency_us[step] = latency;

  std::vector<std::string> errors;
  const std::vector<halo::Record>& atoms = rx.atoms;
  rx.delivered[step] = atoms;
  // A core reset clears the output port's count and checksum, so a trailer
  // with the core-reset bit is judged by its status and records alone.
  bool core_reset = (trailer.status >> halo::TRAILER_CORE_RESET) & 1u;
  if (!core_reset && trailer.count != (atoms.size() & 0xFFFF))
    errors.push_back(format("trailer count %u, %zu delivered", trailer.count, atoms.size()));
  if (!core_reset && trailer.checksum != halo::checksum(atoms))
    errors.push_back(format("trailer checksum %08x, delivered %08x", trailer.checksum,
                            halo::checksum(atoms)));
  if (first_beat < 0) errors.push_back("trailer before the step's write-back began");

  bool complete = (trailer.status & 1u) == 0;
  std::string verdict;
  std::optional<uint64_t> model_status;
  auto exact = [&](const std::vector<halo::Record>& expected) {
    halo::Comparison comparison = halo::compare(expected, atoms);
    if (!comparison.ok()) errors.push_back("halo " + comparison.summary());
    verdict = "exact";
  };
  // every record of a face the model calls exact must be delivered
  auto whole_faces = [&](const halo::NodeResult& expected) {
    std::map<halo::Record, int> delivered;
    for (const halo::Record& atom : atoms) ++delivered[atom];
    for (int face = 0; face < halo::FACES; ++face) {
      const halo::ReceivedFace& received = expected.received[face];
      if (!received.exact) continue;
      std::size_t missing = 0;
      for (const halo::Record& record : received.records)
        if (delivered[record]-- <= 0) ++missing;
      if (missing)
        errors.push_back(format("face %s: %zu of the model's %zu records missing",
                                halo::face_name(face), missing, received.records.size()));
    }

    std::array<std::size_t, halo::FACES> per_face{};
    for (const halo::Record& atom : atoms)
      if (int face = delivering_face(atom); face >= 0) ++per_face[face];

    // an overflowed face delivers a full bank
    for (int face = 0; face < halo::FACES; ++face) {
      const halo::ReceivedFace& received = expected.received[face];
      if (!(received.status & halo::READ_OVERFLOW)) continue;
      std::string text = format("node %d face %s overflowed: %zu records delivered, bank of %zu, "
                                "%zu sent", node, halo::face_name(face), per_face[face], received.records.size(),
                                expected.received[face].lossless.size());
      if (per_face[face] != received.records.size())
        errors.push_back(text);
      else
        note(text);
    }
  };
  auto subset = [&]() {
    halo::Comparison comparison = halo::compare_subset(clean.halo, atoms);
    if (!comparison.ok()) errors.push_back("partial halo " + comparison.summary());
    verdict = format("subset of %zu", clean.halo.size());
  };

  switch (case_.loopback ? Judge::EXACT : judge_of(node, step)) {
    case Judge::EXACT:
      if (case_.loopback) {
        if (trailer.status != 0)
          errors.push_back(format("loopback status %011llx", (unsigned long long)trailer.status));
        exact(plan.home[node]);
        break;
      }
      if (trailer.status != 0)
        errors.push_back(format("status %011llx where complete expected",
                                (unsigned long long)trailer.status));
      exact(clean.halo);
      break;
    case Judge::MODEL: {
      const halo::NodeResult& expected = faulted_relay(plan)[node];
      uint64_t care = expected.trailer_care;
      for (int face = 0; face < halo::FACES; ++face) {
        if (!watchdog_bound(plan, node, face)) continue;
        uint64_t timeout = 1ull << (halo::TRAILER_TIMEOUT_LSB + face);
        uint64_t other = 1ull << (halo::TRAILER_FACE_LSB + face);
        uint64_t broken = 1ull << (halo::TRAILER_BROKEN_LSB + face);
        care &= ~(timeout | other);
        if (!(trailer.status & (timeout | other | broken)))
          errors.push_back(format("face %s waits on a timed-out face but is not flagged",
                                  halo::face_name(face)));
      }
      model_status = expected.trailer.status;
      uint64_t mismatch = (trailer.status ^ expected.trailer.status) & care;
      if (mismatch)
        errors.push_back(format("status %011llx, model %011llx under mask %011llx",
                                (unsigned long long)trailer.status,
                                (unsigned long long)expected.trailer.status,
                                (unsigned long long)care));
      if (complete) {
        exact(clean.halo);
      } else {
        subset();
        if (plan.faces_checked) whole_faces(expected);
      }
      break;
    }
    case Judge::EXACT_OR_FLAGGED:
      if (complete) {
        if (trailer.status != 0)
          errors.push_back(format("status %011llx without the incomplete bit",
                                  (unsigned long long)trailer.status));
        exact(clean.halo);
      } else {
        subset();
      }
      break;
  }

  check_step_plan(node, step, trailer, latency, errors);
  if (case_.latency_limit_us > 0.0 && latency > case_.latency_limit_us)
    errors.push_back(format("latency %.1f us over %.1f us", latency, case_.latency_limit_us));
  if (plan.trailer_within_us > 0.0 && latency > plan.trailer_within_us)
    errors.push_back(format("trailer after %.1f us, bound %.1f us", latency, plan.trailer_within_us));

  static const char* judges[] = {"exact", "model", "exact or flagged"};
  std::string judge = judges[int(judge_of(node, step))];
  if (model_status) judge += format(" %011llx", (unsigned long long)*model_status);
  std::string text = format("node %d step %d (%u): %s %011llx, %zu records, %s, latency %.1f us [%s]",
                            node, step, plan.number, complete ? "complete" : "incomplete",
                            (unsigned long long)trailer.status, atoms.size(), verdict.c_str(),
                            latency, judge.c_str());
  if (errors.empty()) {
    pass(text);
  } else {
    std::string all;
    for (const std::string& error : errors) all += "; " + error;
    fail(text + all);
  }
}

// reporting
void Harness::note(const std::string& text) const {
  std::printf("[%10.3f us] %s\n", double(now_ps_) / PS_PER_US, text.c_str());
  std::fflush(stdout);
}

void Harness::pass(const std::string& text) {
  ++passed_;
  note("PASS " + text);
}

void Harness::fail(const std::string& text) {
  ++failed_;
  failures_.push_back(text);
  note("FAIL " + text);
}

void Harness::selftest_channel(int64_t bits, int64_t errors, int64_t flips) {
  std::string text = format("channel: %lld bits sampled, %lld bit errors, %lld flips applied",
                            (long long)bits, (long long)errors, (long long)flips);
  // a PRBS7 check counts each flipped bit three times
  bool expect_flips = case_.flip_rate > 0.0;
  if (bits > 0 && errors == 3 * flips && (flips > 0) == expect_flips)
    pass(text);
  else
    fail(text + ", expected three errors a flip");
}

int Harness::finish(bool finished) {
  const int nodes = case_.torus.nodes();
  int missing = 0;
  for (int node = 0; node < nodes; ++node)
    for (int step = 0; step < case_.steps; ++step)
      if (!rx_[node].trailer_seen[step]) {
        ++missing;
        fail(format("node %d step %d (%u): no trailer by %.1f us", node, step, plans_[step].number,
                    now_us()));
      }
  if (missing)
    note(format("case %s did not finish within its limit of %.1f us", case_.name.c_str(),
                case_.limit_us));
  if (!finished) fail(format("case %s: simulation ended before the case script did", case_.name.c_str()));

  // an event that never fired leaves its steps unchecked
  bool needs_probes = case_.link_rates;
  for (std::size_t i = 0; i < case_.events.size(); ++i) {
    const Event& event = case_.events[i];
    if (!events_[i].started) fail("event never started:" + event.text.substr(5));
    if (event.kind == EventKind::DROP && (event.anchor == Anchor::CLOSE || event.model))
      needs_probes = true;
  }
  if (needs_probes && !link_probes_seen_) fail("the link probes saw no record, so the close timing went unchecked");
  for (const DeviceRx& rx : rx_)
    if (rx.in_step) note(format("a step was still open at the end: %u", rx.number));

  // halo latency
  double fastest = 0.0, slowest = 0.0;
  int trailers = 0;
  for (int node = 0; node < nodes; ++node) {
    std::string line = format("latency node %d:", node);
    for (int step = 0; step < case_.steps; ++step) {
      double latency = rx_[node].latency_us[step];
      line += format(" %.1f", latency);
      if (latency < 0.0) continue;
      fastest = trailers ? std::min(fastest, latency) : latency;
      slowest = trailers ? std::max(slowest, latency) : latency;
      ++trailers;
    }
    note(line + " us");
  }
  std::string bound = case_.latency_limit_us > 0.0 ? format(", bound %.1f us", case_.latency_limit_us) : "";
  if (trailers)
    note(format("latency range: %.1f to %.1f us over %d of %d trailers (%d nodes, %d steps)%s", fastest,
                slowest, trailers, nodes * case_.steps, nodes, case_.steps, bound.c_str()));
  else
    note(format("latency range: no trailer of %d (%d nodes, %d steps)%s", nodes * case_.steps, nodes,
                case_.steps, bound.c_str()));

  // link record rates
  if (case_.link_rates) {
    for (int node = 0; node < nodes; ++node)
      for (int face = 0; face < halo::FACES; ++face) {
        const FaceProbe& probe = probes_[node][face];
        std::string line = format("link rate node %d face %s:", node, halo::face_name(face));
        for (int step = 0; step < case_.steps; ++step) {
          double span_us = double(probe.last_ps[step] - probe.first_ps[step]) / PS_PER_US;
          double rate = probe.atoms[step] > 1 && span_us > 0.0 ? (probe.atoms[step] - 1) / span_us : 0.0;
          line += format(" %d records in %.1f us (%.2f M/s);", probe.atoms[step], span_us, rate);
        }
        note(line);
      }
  }

  // close records of the steps with a home fault or a cluster
  bool closes_checked = std::any_of(plans_.begin(), plans_.end(),
                                    [](const StepPlan& plan) { return plan.faces_checked; });
  if (closes_checked) {
    std::string text = format("close records: %d compared with the model", closes_compared_);
    if (closes_compared_ > 0)
      pass(text);
    else
      fail(text + ", the link probes saw none");
  }

  // retransmission must be seen where the case asks for it
  if (case_.expect_retransmits) {
    std::string text = format("links: %lld flips received, %lld CRC errors, %lld retransmissions",
                              (long long)link_totals_[3], (long long)link_totals_[0],
                              (long long)link_totals_[1]);
    if (link_totals_[3] > 0 && link_totals_[0] > 0 && link_totals_[1] > 0)
      pass(text);
    else
      fail(text + ", expected all three above zero");
  }

  training_finish();
  relock_finish();
  host_finish();
  phy_finish();
  for (const EccPlant& plant : ecc_plants_)
    if (!plant.done) fail(format("node %d step %d: the store corruption was never placed", plant.node, plant.step));

  for (const std::string& failure : failures_) std::printf("failed: %s\n", failure.c_str());
  std::printf("%s: %d passed, %d failed\n", case_.name.c_str(), passed_, failed_);
  std::fflush(stdout);
  return failed_ ? 1 : 0;
}

}  // namespace tb

namespace tb {

// the stored word of one atom that the home store tap corrupts after its write
bool Harness::ecc_target(int node, int* address, halo::Words& mask) {
  *address = -1;
  mask = {};
  for (EccPlant& plant : ecc_plants_) {
    if (plant.node != node || plant.handed || tx_[node].first_beat_ps[plant.step] < 0) continue;
    plant.handed = true;
    *address = int((plans_[plant.step].number & 1u) << 11) | plant.atom;
    mask = {};
    if (plant.data)
      halo::set_bits(mask, 12, 2, 3);
    else
      halo::set_bits(mask, 0, 7, 0x41);
    return true;
  }
  return false;
}

void Harness::ecc_planted(int node, int64_t now_ps, int address) {
  now_ps_ = std::max(now_ps_, now_ps);
  for (EccPlant& plant : ecc_plants_)
    if (plant.node == node && plant.handed && !plant.done) {
      plant.done = true;
      note(format("node %d step %d: two %s bits flipped in the home word written at %03x", node,
                  plant.step, plant.data ? "data" : "check", address));
      return;
    }
}

}  // namespace tb

namespace tb {

// training loss, oscillator stops and record widths
void Harness::setup_link_and_clock_faults() {
  const int nodes = case_.torus.nodes();
  training_.assign(case_.training_losses.size(), TrainingState{});
  link_history_.assign(nodes, {{0, 0u}});
  oscillator_.assign(case_.oscillator_stops.size(), EventState{});
  oscillator_stopped_.assign(nodes, false);
  pll_pending_.assign(nodes, 0);
  pll_history_.assign(nodes, {});
  for (const TrainingLoss& loss : case_.training_losses) note("training loss:" + loss.text.substr(13));
  for (const OscillatorStop& stop : case_.oscillator_stops) note("oscillator stop:" + stop.text.substr(10));
  for (const RelockSpec& relock : case_.relocks) note("relock check:" + relock.text.substr(6));
}

double Harness::training_loss_us(int node, int face) const {
  for (const TrainingLoss& loss : case_.training_losses)
    if (loss.node == node && loss.face == face) return loss.for_us;
  return 0.0;
}

void Harness::training_loss_report(int node, int face, int64_t now_ps, bool started, int lost_ts1,
                                   int lost_ts2, int restarts) {
  now_ps_ = std::max(now_ps_, now_ps);
  for (std::size_t i = 0; i < case_.training_losses.size(); ++i) {
    const TrainingLoss& loss = case_.training_losses[i];
    if (loss.node != node || loss.face != face) continue;
    TrainingState& state = training_[i];
    if (started) {
      state.started = true;
      state.start_ps = now_ps;
      note(format("node %d face %s: frame mode entered, every TS1 and TS2 received is lost for %.1f us",
                  node, halo::face_name(face), loss.for_us));
    } else {
      state.ended = true;
      state.end_ps = now_ps;
      state.lost_ts1 = lost_ts1;
      state.lost_ts2 = lost_ts2;
      state.restarts = restarts;
      note(format("node %d face %s: training frames heard again, %d TS1 and %d TS2 lost, %d restarts",
                  node, halo::face_name(face), lost_ts1, lost_ts2, restarts));
    }
  }
}

// a training restart without a restart time since the last progress, or a matching TS2 in UP
void Harness::training_violation(int node, int face, int64_t now_ps, int kind, int64_t cycles,
                                 int64_t progress_ps) {
  now_ps_ = std::max(now_ps_, now_ps);
  ++training_violations_;
  if (kind == 0)
    fail(format("node %d face %s: training restarted %lld sclk cycles after the progress at %.3f us, "
                "rule 12 waits 2400", node, halo::face_name(face), (long long)cycles,
                double(progress_ps) * 1e-6));
  else
    fail(format("node %d face %s: a TS2 that echoes the own id arrived in UP, which rule 14 excludes", node,
                halo::face_name(face)));
}

void Harness::training_restarts(int node, int face, int restarts) {
  if (restarts > 0)
    note(format("node %d face %s: %d training restarts by rule 12", node, halo::face_name(face), restarts));
  training_restarts_ += restarts;
}

// stop and restart each node's local oscillator on the case's schedule
void Harness::oscillator_control(int64_t now_ps) {
  std::fill(oscillator_stopped_.begin(), oscillator_stopped_.end(), false);
  for (std::size_t i = 0; i < case_.oscillator_stops.size(); ++i) {
    const OscillatorStop& stop = case_.oscillator_stops[i];
    EventState& state = oscillator_[i];
    double start_ps = (case_.begin_us + stop.step * case_.period_us + stop.at_us) * PS_PER_US;
    if (!state.started && double(now_ps) >= start_ps) {
      state.started = true;
      state.start_ps = double(now_ps);
      note("oscillator stops:" + stop.text.substr(10));
    }
    if (state.started && !state.ended && double(now_ps) >= state.start_ps + stop.for_us * PS_PER_US) {
      state.ended = true;
      state.end_ps = double(now_ps);
      note("oscillator runs again:" + stop.text.substr(10));
    }
    if (state.started && !state.ended) oscillator_stopped_[stop.node] = true;
  }
}

// PLL_C stops with the oscillator and resets core, so the output slot may break
bool Harness::oscillator_excused(int node, int64_t now_ps) const {
  for (std::size_t i = 0; i < case_.oscillator_stops.size(); ++i) {
    const OscillatorStop& stop = case_.oscillator_stops[i];
    if (stop.node == node && oscillator_[i].started &&
        double(now_ps) <= oscillator_[i].start_ps + (stop.for_us + 5.0) * PS_PER_US)
      return true;
  }
  return false;
}

// every begin and close record on a link carries the width its sender applies to the step
void Harness::record_width(int node, int face, int step, const halo::Control& control) {
  if (step < 0) return;
  const int sender = neighbor(node, face);
  const int32_t expected = step_widths(plans_[step])[sender];
  ++record_widths_checked_;
  if (uint32_t(control.width) == uint32_t(expected)) return;
  if (++record_widths_wrong_ <= 8)
    fail(format("node %d face %s step %d (%u): %s record with width %d, node %d applies %d", node,
                halo::face_name(face), step, plans_[step].number,
                control.kind == halo::KIND_BEGIN ? "begin" : "close", control.width, sender, expected));
}

void Harness::link_history(int node, int64_t now_ps, uint32_t up) {
  if (node < int(link_history_.size())) link_history_[node].push_back({now_ps, up});
}

// the lost frames really were lost, and every link came up once and stayed up
void Harness::training_finish() {
  constexpr double RESTART_US = 16.0;
  const int nodes = case_.torus.nodes();
  if (case_.record_widths) {
    std::string text = format("link records: %d begin and close records checked for their width, %d wrong",
                              record_widths_checked_, record_widths_wrong_);
    if (record_widths_checked_ > 0 && record_widths_wrong_ == 0)
      pass(text);
    else
      fail(text);
  }
  for (std::size_t i = 0; i < case_.oscillator_stops.size(); ++i)
    if (!oscillator_[i].ended)
      fail("oscillator stop never ended:" + case_.oscillator_stops[i].text.substr(10));
  if (case_.training_losses.empty()) return;

  for (std::size_t i = 0; i < case_.training_losses.size(); ++i) {
    const TrainingLoss& loss = case_.training_losses[i];
    const TrainingState& state = training_[i];
    std::string where = format("node %d face %s", loss.node, halo::face_name(loss.face));
    if (!state.ended) {
      fail(where + (state.started ? ": the training loss did not end" : ": frame mode never entered"));
      continue;
    }
    int restarts_needed = std::max(1, int(loss.for_us / RESTART_US) - 1);
    std::string text = format("%s: %d TS1 and %d TS2 lost in %.1f us, %d training restarts (at least %d)",
                              where.c_str(), state.lost_ts1, state.lost_ts2, loss.for_us, state.restarts,
                              restarts_needed);
    if (state.lost_ts1 > 0 && state.lost_ts2 > 0 && state.restarts >= restarts_needed)
      pass(text);
    else
      fail(text);
  }

  std::string rules = format("training rules: %d restarts by rule 12, %d violations of rules 12 and 14",
                             training_restarts_, training_violations_);
  if (training_restarts_ > 0 && training_violations_ == 0)
    pass(rules);
  else
    fail(rules);

  // one rise of link_up a face and no fall
  for (int node = 0; node < nodes; ++node)
    for (int face = 0; face < halo::FACES; ++face) {
      int64_t up_ps = -1;
      int falls = 0;
      int64_t first_fall_ps = -1;
      bool level = false;
      for (const auto& [time, mask] : link_history_[node]) {
        bool now_up = (mask >> face) & 1u;
        if (now_up && !level && up_ps < 0) up_ps = time;
        if (!now_up && level && falls++ == 0) first_fall_ps = time;
        level = now_up;
      }
      const int retrains = retrains_.count({node, face}) ? retrains_[{node, face}] : -1;
      std::string text = format("node %d face %s: link up at %.1f us", node, halo::face_name(face),
                                double(up_ps) * 1e-6);
      if (up_ps < 0)
        fail(format("node %d face %s: the link never came up", node, halo::face_name(face)));
      else if (falls > 0)
        fail(text + format(", down again at %.1f us (%d falls), %d retrains", double(first_fall_ps) * 1e-6,
                           falls, retrains));
      else if (retrains != 0)
        fail(text + format(" and stayed up, but %d retrains", retrains));
      else
        pass(text + ", stayed up, no retrain");
    }
}

// link PLL taps: the sides that must need their reset, once each
int Harness::pll_needs_reset(int node) {
  int sides = pll_pending_[node];
  pll_pending_[node] = 0;
  for (int side = LEFT; side <= RIGHT; ++side)
    if (sides & (1 << side))
      note(format("node %d: PLL_%c needs its reset to lock again", node, side == LEFT ? 'L' : 'R'));
  return sides;
}

void Harness::pll_state(int node, int side, int64_t now_ps, bool reset, bool lock) {
  now_ps_ = std::max(now_ps_, now_ps);
  if (node >= int(pll_history_.size())) return;
  note(format("node %d: PLL_%c RST %d, LOCK %d", node, side == LEFT ? 'L' : 'R', int(reset), int(lock)));
  pll_history_[node][side].push_back({now_ps, reset, lock});
}

// Each link of the named side counts as up when link_up is high at both of
// its ends. It must go down after the anchor event starts and be up again
// within the bound of the anchor's end. Faces on one side of a node that
// meet on one link (a node one wide) count once.
void Harness::relock_finish() {
  for (const RelockSpec& relock : case_.relocks) {
    const EventState& state = relock.event >= 0 ? events_[relock.event] : oscillator_[relock.oscillator];
    std::string anchor = "the oscillator's restart";
    if (relock.event >= 0) {
      const Event& event = case_.events[relock.event];
      if (event.kind == EventKind::REFERENCE)
        anchor = "the reference's return";
      else if (event.kind == EventKind::RESET)
        anchor = std::string("the release of ") + domain_name(event.domain);
      else
        anchor = format("the end of event %d", relock.event);
    }
    std::string where = format("relock of node %d %s", relock.node,
                               relock.side == BOTH ? "both sides" : format("%s side", side_name(relock.side)).c_str());
    if (!state.ended) {
      fail(where + ": " + anchor + " never came");
      continue;
    }
    anchor += format(" at %.3f us", state.end_ps / PS_PER_US);
    const double start_ps = state.start_ps;
    const double anchor_ps = state.end_ps;
    const double bound_ps = anchor_ps + relock.within_us * PS_PER_US;

    std::vector<std::pair<int, int>> links;
    for (int face = 0; face < halo::FACES; ++face) {
      if (relock.side != BOTH && face % 2 != relock.side) continue;
      std::pair<int, int> near{relock.node, face};
      std::pair<int, int> far{neighbor(relock.node, face), halo::face_opposite(face)};
      std::pair<int, int> key = std::min(near, far);
      bool seen = false;
      for (std::size_t i = 0; i < links.size(); i += 2) seen = seen || std::min(links[i], links[i + 1]) == key;
      if (!seen) {
        links.push_back(near);
        links.push_back(far);
      }
    }

    double slowest = 0.0;
    int up_in_time = 0;
    for (std::size_t i = 0; i < links.size(); i += 2) {
      // merge the two ends' link_up histories in time order
      std::vector<std::tuple<int64_t, int, bool>> changes;
      for (int end = 0; end < 2; ++end) {
        auto [node, face] = links[i + end];
        for (const auto& [time, mask] : link_history_[node]) changes.push_back({time, end, ((mask >> face) & 1u) != 0});
      }
      std::stable_sort(changes.begin(), changes.end(),
                       [](const auto& a, const auto& b) { return std::get<0>(a) < std::get<0>(b); });
      std::array<bool, 2> level{false, false};
      auto both = [&]() { return level[0] && level[1]; };
      double down_ps = -1.0, up_ps = -1.0;
      bool start_seen = false;
      for (std::size_t k = 0; k < changes.size(); ++k) {
        auto [time, end, up] = changes[k];
        if (!start_seen && double(time) >= start_ps) {
          start_seen = true;
          if (!both()) down_ps = start_ps;
        }
        level[end] = up;
        if (k + 1 < changes.size() && std::get<0>(changes[k + 1]) == time) continue;
        if (double(time) < start_ps) continue;
        if (!both() && down_ps < 0.0)
          down_ps = double(time);
        else if (both() && down_ps >= 0.0 && up_ps < 0.0)
          up_ps = double(time);
      }
      if (!start_seen && !both()) down_ps = start_ps;

      std::string link = format("node %d face %s and node %d face %s", links[i].first,
                                halo::face_name(links[i].second), links[i + 1].first,
                                halo::face_name(links[i + 1].second));
      if (down_ps < 0.0) {
        fail(format("%s: %s: the link never went down after %.3f us", where.c_str(), link.c_str(),
                    start_ps / PS_PER_US));
        continue;
      }
      double measured = (up_ps - anchor_ps) / PS_PER_US;
      if (up_ps < 0.0 && double(now_ps_) < bound_ps)
        fail(format("%s: %s: down since %.3f us, and the case ended at %.3f us, %.1f us after %s, before the "
                    "bound of %.1f us", where.c_str(), link.c_str(), down_ps / PS_PER_US, now_us(),
                    (double(now_ps_) - anchor_ps) / PS_PER_US, anchor.c_str(), relock.within_us));
      else if (up_ps < 0.0 || up_ps > bound_ps)
        fail(format("%s: %s: down since %.3f us, not up within %.1f us of %s (%s)", where.c_str(),
                    link.c_str(), down_ps / PS_PER_US, relock.within_us, anchor.c_str(),
                    up_ps < 0.0 ? format("still down at %.3f us", now_us()).c_str()
                                : format("up %.1f us after it", measured).c_str()));
      else {
        ++up_in_time;
        slowest = std::max(slowest, measured);
        pass(format("%s: %s: down at %.3f us, up again %.1f us after %s (bound %.1f us)", where.c_str(),
                    link.c_str(), down_ps / PS_PER_US, measured, anchor.c_str(), relock.within_us));
      }
    }
    note(format("%s: %d of %zu links up within %.1f us of %s, slowest %.1f us", where.c_str(), up_in_time,
                links.size() / 2, relock.within_us, anchor.c_str(), slowest));

    for (int side = LEFT; side <= RIGHT; ++side)
      if (relock.pll_reset >= 0 && (relock.side == BOTH || relock.side == side))
        relock_pll(relock, side, start_ps, anchor_ps, anchor);
  }
}

// No RST pulse on the side's PLL after the anchor event starts, or one that
// lasts at least 1 ms. The wait of 300 us for lock comes after the event's
// start, so the pulse must not rise before it.
void Harness::relock_pll(const RelockSpec& relock, int side, double start_ps, double anchor_ps,
                         const std::string& anchor) {
  constexpr double WAIT_US = 300.0;
  constexpr double RESET_MIN_US = 1000.0;
  const std::vector<PllChange>& history = pll_history_[relock.node][side];
  std::string where = format("node %d PLL_%c", relock.node, side == LEFT ? 'L' : 'R');
  bool reset = true;
  bool lock = false;
  int lock_drops = 0;
  double rise_ps = -1.0, fall_ps = -1.0;
  for (const PllChange& change : history) {
    bool after = double(change.time_ps) >= start_ps;
    if (after && change.reset && !reset && rise_ps < 0.0) rise_ps = double(change.time_ps);
    if (after && !change.reset && reset && rise_ps >= 0.0 && fall_ps < 0.0) fall_ps = double(change.time_ps);
    if (after && lock && !change.lock) ++lock_drops;
    reset = change.reset;
    lock = change.lock;
  }
  std::string locks = format("LOCK fell %d time%s after %.3f us", lock_drops, lock_drops == 1 ? "" : "s",
                             start_ps / PS_PER_US);
  if (relock.pll_reset == 0) {
    if (rise_ps < 0.0)
      pass(format("%s: no RST pulse after %.3f us, %s", where.c_str(), start_ps / PS_PER_US, locks.c_str()));
    else
      fail(format("%s: RST raised at %.3f us, %.1f us after %s, where no PLL reset may follow", where.c_str(),
                  rise_ps / PS_PER_US, (rise_ps - anchor_ps) / PS_PER_US, anchor.c_str()));
    return;
  }
  if (rise_ps < 0.0) {
    fail(format("%s: no RST pulse after %.3f us, %s", where.c_str(), start_ps / PS_PER_US, locks.c_str()));
    return;
  }
  if (fall_ps < 0.0) {
    fail(format("%s: RST raised at %.3f us and still high at the end, %.3f us", where.c_str(),
                rise_ps / PS_PER_US, now_us()));
    return;
  }
  double width = (fall_ps - rise_ps) / PS_PER_US;
  double wait = (rise_ps - start_ps) / PS_PER_US;
  std::string text = format("%s: RST pulse from %.3f to %.3f us, %.1f us long, raised %.1f us after the event's "
                            "start and %.1f us after %s", where.c_str(), rise_ps / PS_PER_US, fall_ps / PS_PER_US,
                            width, wait, (rise_ps - anchor_ps) / PS_PER_US, anchor.c_str());
  if (width < RESET_MIN_US)
    fail(text + format(", shorter than %.0f us", RESET_MIN_US));
  else if (wait < WAIT_US)
    fail(text + format(", before the %.0f us wait for lock", WAIT_US));
  else
    pass(text);
}

}  // namespace tb

namespace tb {

// Step plans: a step's number, atom count and scheduled begin, with later
// steps counting on from the last override.
uint32_t Harness::planned_number(int step) const {
  uint32_t number = case_.first_step;
  for (int k = 0; k <= step; ++k) {
    if (k > 0) ++number;
    for (const StepSpec& spec : case_.step_specs)
      if (spec.step == k && spec.number >= 0) number = uint32_t(spec.number);
  }
  return number & 0xFFFF;
}

void Harness::planned_atoms(int node, int step, int* low, int* high) const {
  for (const StepSpec& spec : case_.step_specs)
    if (spec.step == step && (spec.node < 0 || spec.node == node) && spec.atoms_min >= 0) {
      *low = spec.atoms_min;
      *high = spec.atoms_max;
    }
}

double Harness::planned_begin_us(int node, int step) const {
  double begin = case_.begin_us;
  for (int k = 0; k <= step; ++k) {
    if (k > 0) begin += case_.period_us;
    for (const StepSpec& spec : case_.step_specs)
      if (spec.step == k && spec.at_us >= 0.0 && (spec.node < 0 || spec.node == node)) begin = spec.at_us;
  }
  return begin;
}

void Harness::apply_step_plans() {
  const int nodes = case_.torus.nodes();
  step_runs_.assign(nodes, StepRun{});
  for (StepRun& run : step_runs_) {
    run.paused.assign(case_.steps, false);
    run.lost.assign(case_.steps, false);
  }
  credit_state_.assign(nodes, {});
  for (const StepSpec& spec : case_.step_specs) {
    if (spec.node >= 0 || spec.expect == Expect::ANY) continue;
    // the model knows nothing of the timeouts such a step meets, so its close records go unchecked
    plans_[spec.step].judge = spec.expect == Expect::EXACT ? Judge::EXACT : Judge::EXACT_OR_FLAGGED;
    plans_[spec.step].faces_checked = false;
  }
  for (const PaceSpec& pace : case_.paces) note("pacing: " + pace.text.substr(5));
  for (const StepSpec& spec : case_.step_specs) note("plan: " + spec.text.substr(10));
  for (const PauseSpec& pause : case_.pauses) note("pause: " + pause.text.substr(6));
  for (const CreditSpec& credit : case_.credits) note("credit: " + credit.text.substr(7));
}

Judge Harness::judge_of(int node, int step) const {
  Judge judge = plans_[step].judge;
  for (const StepSpec& spec : case_.step_specs)
    if (spec.step == step && spec.node == node && spec.expect != Expect::ANY)
      judge = spec.expect == Expect::EXACT ? Judge::EXACT : Judge::EXACT_OR_FLAGGED;
  return judge;
}

// The device begins a step after the trailer of the step before (trailer),
// or after the trailer of the step two before (rule, the compute bus rule),
// and never before the step's scheduled time.
bool Harness::pace_allows(int node, int step, int64_t now_ps) const {
  const PaceSpec* chosen = nullptr;
  for (const PaceSpec& pace : case_.paces)
    if ((pace.node < 0 || pace.node == node) && step >= pace.from) chosen = &pace;
  if (!chosen) return true;
  int owed = chosen->after == Pace::TRAILER ? step - 1 : step - 2;
  if (owed < 0) return true;
  const DeviceRx& rx = rx_[node];
  return rx.trailer_seen[owed] && now_ps >= rx.trailer_ps[owed] + int64_t(chosen->gap_us * PS_PER_US);
}

// hold the write-back for a while after a set number of atoms
bool Harness::write_paused(int node, int64_t now_ps) {
  StepRun& run = step_runs_[node];
  DeviceTx& tx = tx_[node];
  if (run.pause_until_ps >= 0) {
    if (now_ps < run.pause_until_ps) return true;
    run.pause_until_ps = -1;
    note(format("node %d step %d (%u): write-back resumes", node, tx.step, plans_[tx.step].number));
    return false;
  }
  for (const PauseSpec& pause : case_.pauses) {
    if (pause.node != node || pause.step != tx.step || run.paused[tx.step]) continue;
    int left = int(std::count_if(tx.slots.begin(), tx.slots.end(),
                                 [](const halo::Words& slot) { return halo::kind_of(slot) == halo::KIND_ATOM; }));
    int written = int(plans_[tx.step].written[node].size()) - left;
    if (written < pause.after || tx.slots.empty() || halo::kind_of(tx.slots.front()) != halo::KIND_ATOM) continue;
    run.paused[tx.step] = true;
    run.pause_until_ps = now_ps + int64_t(pause.for_us * PS_PER_US);
    note(format("node %d step %d (%u): write-back paused after %d of %zu atoms for %.1f us", node, tx.step,
                plans_[tx.step].number, written, plans_[tx.step].written[node].size(), pause.for_us));
    return true;
  }
  return false;
}

// A begin record whose number is not that of a step the device began and
// has not had a trailer for names a step lost in the home store, whose number
// was counted on from the step before. It stands for the oldest step owed.
int Harness::match_begin(int node, uint32_t number, int step) {
  StepRun& run = step_runs_[node];
  run.renumbered = false;
  run.atom_ps.clear();
  auto owed = [&](int s) { return s >= 0 && tx_[node].first_beat_ps[s] >= 0 && !rx_[node].trailer_seen[s]; };
  if (owed(step)) return step;
  for (int s = 0; s < case_.steps; ++s)
    if (owed(s)) {
      run.renumbered = true;
      note(format("node %d: step begin %u stands for step %d (%u), the oldest step without a trailer", node,
                  number, s, plans_[s].number));
      return s;
    }
  return step;
}

// Such a step must end incomplete with the number bit (29), and its count and
// checksum must match what was delivered. Its halo is not judged.
bool Harness::renumbered_trailer(int node, int step, const halo::Trailer& trailer, int64_t now_ps) {
  if (!step_runs_[node].renumbered) return false;
  DeviceRx& rx = rx_[node];
  rx.trailer_seen[step] = true;
  rx.trailer_ps[step] = now_ps;
  rx.delivered[step] = rx.atoms;
  int64_t first_beat = tx_[node].first_beat_ps[step];
  rx.latency_us[step] = first_beat >= 0 ? double(now_ps - first_beat) / PS_PER_US : -1.0;
  std::vector<std::string> errors;
  const uint64_t needed = 1ull | (1ull << 29);
  if ((trailer.status & needed) != needed)
    errors.push_back(format("renumbered step without bits 29 and 0"));
  if (trailer.count != (rx.atoms.size() & 0xFFFF) || trailer.checksum != halo::checksum(rx.atoms))
    errors.push_back(format("trailer count %u checksum %08x, %zu delivered", trailer.count, trailer.checksum,
                            rx.atoms.size()));
  check_step_plan(node, step, trailer, rx.latency_us[step], errors);
  std::string text = format("node %d step %d (%u): renumbered trailer %u %011llx, %zu records, latency %.1f us",
                            node, step, plans_[step].number, trailer.step, (unsigned long long)trailer.status,
                            rx.atoms.size(), rx.latency_us[step]);
  if (errors.empty()) {
    pass(text);
  } else {
    std::string all;
    for (const std::string& error : errors) all += "; " + error;
    fail(text + all);
  }
  return true;
}

// A trailer outside a step with bits 29 and 0 and count and checksum zero is
// the output port's lost-step trailer. It ends every step owed up to the
// step it names, which must be one the device began.
bool Harness::lost_trailer(int node, const halo::Trailer& trailer, int64_t now_ps) {
  const uint64_t needed = 1ull | (1ull << 29);
  if ((trailer.status & needed) != needed || trailer.count != 0 || trailer.checksum != 0) return false;
  int named = -1;
  for (int s = 0; s < case_.steps; ++s)
    if (plans_[s].number == trailer.step && tx_[node].first_beat_ps[s] >= 0 && !rx_[node].trailer_seen[s])
      named = s;
  // A number that names none of them was counted on by the home store for a
  // lost step. The trailer then ends every step owed whose write-back began
  // at least 1 us before it, because the queued steps have had theirs.
  bool counted = named < 0;
  if (counted)
    for (int s = 0; s < case_.steps; ++s)
      if (tx_[node].first_beat_ps[s] >= 0 && !rx_[node].trailer_seen[s] &&
          tx_[node].first_beat_ps[s] + int64_t(PS_PER_US) <= now_ps)
        named = s;
  if (named < 0) return false;
  DeviceRx& rx = rx_[node];
  step_runs_[node].atom_ps.clear();
  int first = -1;
  for (int s = 0; s <= named; ++s) {
    if (rx.trailer_seen[s] || tx_[node].first_beat_ps[s] < 0) continue;
    if (first < 0) first = s;
    rx.trailer_seen[s] = true;
    rx.trailer_ps[s] = now_ps;
    rx.latency_us[s] = double(now_ps - tx_[node].first_beat_ps[s]) / PS_PER_US;
    step_runs_[node].lost[s] = true;
  }
  std::vector<std::string> errors;
  for (int s = first; s <= named; ++s) {
    if (!step_runs_[node].lost[s]) continue;
    for (const StepSpec& spec : case_.step_specs)
      if (spec.step == s && (spec.node < 0 || spec.node == node) && spec.expect == Expect::EXACT)
        errors.push_back(format("step %d must be exact", s));
    check_step_plan(node, s, trailer, rx.latency_us[s], errors);
  }
  std::string text = format("node %d steps %d to %d (%u to %u): lost-step trailer %u %011llx, latency %.1f us%s",
                            node, first, named, plans_[first].number, plans_[named].number, trailer.step,
                            (unsigned long long)trailer.status, rx.latency_us[named],
                            counted ? ", numbered by the home store" : "");
  if (errors.empty()) {
    pass(text);
  } else {
    std::string all;
    for (const std::string& error : errors) all += "; " + error;
    fail(text + all);
  }
  return true;
}

// the expectations of a step plan on one trailer
void Harness::check_step_plan(int node, int step, const halo::Trailer& trailer, double latency,
                              std::vector<std::string>& errors) {
  bool complete = (trailer.status & 1u) == 0;
  for (const StepSpec& spec : case_.step_specs) {
    if (spec.step != step || (spec.node >= 0 && spec.node != node)) continue;
    if (spec.expect == Expect::INCOMPLETE && complete) errors.push_back("complete where incomplete expected");
    if (!complete && (trailer.status & ~spec.flags))
      errors.push_back(format("status bits %011llx outside %011llx", (unsigned long long)(trailer.status & ~spec.flags),
                              (unsigned long long)spec.flags));
    if (spec.within_us > 0.0 && (latency < 0.0 || latency > spec.within_us))
      errors.push_back(format("trailer after %.1f us, bound %.1f us", latency, spec.within_us));
    if (spec.watchdog_us > 0.0) {
      // After the forced close the halo left in the banks goes out at the bus
      // rate, one record a slot of three core cycles, and then the trailer.
      int64_t fire_ps = tx_[node].first_beat_ps[step] + int64_t(spec.watchdog_us * PS_PER_US);
      const std::vector<int64_t>& arrivals = step_runs_[node].atom_ps;
      long later = long(std::count_if(arrivals.begin(), arrivals.end(), [&](int64_t t) { return t > fire_ps; }));
      double bound = spec.watchdog_us + spec.slack_us + 0.03 * double(later);
      if (latency < 0.0 || latency > bound)
        errors.push_back(format("trailer after %.1f us, bound %.1f us with %ld records after the watchdog",
                                latency, bound, later));
    }
  }
}

// slow credit return: held from the start of the hold, released for a window
// at the end of every period
bool Harness::credit_held(int node, int face) {
  bool held = false;
  const double now = now_us();
  for (const CreditSpec& credit : case_.credits) {
    if (credit.node != node || credit.face != face) continue;
    if (now < credit.from_us || (credit.for_us >= 0.0 && now >= credit.from_us + credit.for_us)) continue;
    double phase = credit.period_us > 0.0 ? std::fmod(now - credit.from_us, credit.period_us) : 0.0;
    held = held || credit.period_us <= 0.0 || phase < credit.period_us - credit.window_us;
  }
  int& state = credit_state_[node][face];
  if (int(held) + 1 != state) {
    if (state != 0 || held)
      note(format("node %d face %s: credit return %s", node, halo::face_name(face), held ? "held" : "released"));
    state = int(held) + 1;
  }
  return held;
}

}  // namespace tb

extern "C" int tb_credit_held(int node, int face) { return tb::harness().credit_held(node, face) ? 1 : 0; }
