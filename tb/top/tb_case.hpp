// Testbench case description

#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "halo_model.hpp"
#include "tb_host.hpp"

namespace tb {

enum class EventKind { DROP, REFERENCE, RESET, HOME, NEEDS_RESET };
enum class HomeFault { FLIP, DROP, ECC, ALIGN, ECC_DATA };
enum class Anchor { BEGIN, CLOSE, TRAILERS, RX_FRAME, TX_FRAME };

// reset domains, in the order of reset_taps.svh; RGMII holds rgmii_rx and rgmii_tx
enum Domain { CORE, CTRL, SCLK_L, SCLK_R, CD_RX, RGMII, RGMII_RX, RGMII_TX, DOMAINS };
const char* domain_name(int domain);

// link clock sides: left has faces 0, 2 and 4 on PLL_L, right faces 1, 3 and 5 on PLL_R
enum Side { LEFT, RIGHT, BOTH };
const char* side_name(int side);

struct Event {
  EventKind kind = EventKind::DROP;
  int node = 0;
  int face = 0;
  int domain = CORE;
  int side = BOTH;           // reference and needs_reset: the link clock side
  int step = 0;              // step index the time counts from
  int action = -1;           // host line whose frame a frame anchor names
  Anchor anchor = Anchor::BEGIN;
  double at_us = 0.0;
  double for_us = 1.0;
  bool model = false;        // the step's faults go to the reference model
  int settle = 1;            // later steps that may be exact or flagged
  double trailer_within_us = 0.0;  // trailer latency bound on the event's step
  HomeFault fault = HomeFault::FLIP;  // home: what the device does to one atom
  std::string text;
};

// a step whose home atoms on one node sit within extent of one face
struct ClusterSpec {
  int node = 0;
  int step = 0;
  int face = 0;
  int count = 0;
  int32_t extent = 0;
  std::string text;
};

// a receiving face that loses every TS1 and TS2 frame for a time after it
// first enters frame mode
struct TrainingLoss {
  int node = 0;
  int face = 0;
  double for_us = 60.0;
  std::string text;
};

// the node's local oscillator stopped for a time
struct OscillatorStop {
  int node = 0;
  int step = 0;
  double at_us = 0.0;   // after the scheduled begin of the step
  double for_us = 10.0;
  std::string text;
};

// links of a node's side, and their far ends, up again within a bound after
// the end of an event or an oscillator stop
struct RelockSpec {
  int event = -1;          // index of the anchor event, or
  int oscillator = -1;     // index of the anchor oscillator stop
  int node = -1;           // default: the anchor's node
  int side = -1;           // default: the reference event's side, else both
  double within_us = 500.0;
  int pll_reset = -1;      // 0: no RST pulse on the side's PLL, 1: one of at least 1 ms, -1: either
  std::string text;
};

// step pacing, per-step plans, write-back pauses and slow credit
enum class Pace { SCHEDULE, TRAILER, RULE };
enum class Expect { ANY, EXACT, EITHER, INCOMPLETE };

struct PaceSpec {
  int node = -1;  // -1: every node
  int from = 0;   // first step paced
  Pace after = Pace::SCHEDULE;
  double gap_us = 0.2;
  std::string text;
};

struct StepSpec {
  int step = 0;
  int node = -1;               // -1: every node
  double at_us = -1.0;         // scheduled begin, absolute
  long long number = -1;       // step number, later steps count on from it
  int atoms_min = -1, atoms_max = -1;
  Expect expect = Expect::ANY;
  uint64_t flags = ~0ull;      // bits an incomplete trailer may carry
  double within_us = 0.0;      // trailer latency bound
  double watchdog_us = 0.0;    // bound the trailer from the watchdog instead
  double slack_us = 2.0;
  std::string text;
};

struct PauseSpec {
  int node = 0;
  int step = 0;
  int after = 0;               // atoms written before the pause
  double for_us = 1.0;
  std::string text;
};

struct CreditSpec {
  int node = 0;
  int face = 0;
  double from_us = 0.0;
  double for_us = -1.0;        // -1: to the end of the run
  double period_us = 0.0;      // 0: no window
  double window_us = 1.0;
  std::string text;
};

struct Case {
  std::string name;
  std::string path;
  halo::Torus torus;
  int steps = 3;
  int atoms_min = 64;
  int atoms_max = 64;
  halo::Order order = halo::Order::RANDOM;
  int order_face = 0;  // face whose slab face_last writes last
  uint32_t first_step = 1;
  double begin_us = 40.0;
  double period_us = 30.0;
  double node_skew_us = 1.0;
  double limit_us = 400.0;
  double stall_probability = 0.1;
  int stall_max = 4;
  uint64_t seed = 1;
  double osc_ppm = 50.0;
  int clock_groups = 0;  // 0: every node draws its own oscillators
  double wander_ppm = 5.0;
  double wander_period_us = 200.0;
  double cable_ns = 3.0;
  double skew_ps = 150.0;
  double drift_ps = 30.0;
  double drift_period_us = 150.0;
  double flip_rate = 0.0;
  double flip_from_us = -1.0;      // default: the first step begin
  double latency_limit_us = 0.0;   // 0: reported, not checked
  bool link_rates = false;
  bool phy_checks = false;          // power-on hold, MDIO frames and MDC timing of every node
  std::vector<int> node_numbers;    // strapped node number of each node, by default its index
  bool expect_retransmits = false;
  bool loopback = false;            // self-test: the device reads its own write-back
  int plant_flip = -1;              // self-test: corrupt this atom of the first step
  uint64_t plant_status_clear = 0;  // must fail: trailer bits cleared before checking
  int plant_halo_drop = -1;         // must fail: lose the first record a step from this face
  uint32_t plant_close_clear = 0;   // must fail: close record bits cleared before checking
  int plant_close_count = 0;        // must fail: added to every close record's count
  std::string plant_node;           // self-test: fcs, silent or data, a fault of the node model
  std::string plant_host;           // must fail: reply_data, snapshot_drop, probes or widths
  std::string plant_phy;            // must fail: a bad input to one PHY management check
  std::vector<TrainingLoss> training_losses;   // every link must come up once and stay up
  std::vector<OscillatorStop> oscillator_stops;
  std::vector<RelockSpec> relocks;
  bool record_widths = false;       // every link begin and close record carries the step's width
  std::vector<Event> events;
  std::vector<ClusterSpec> clusters;
  std::vector<HostAction> host_actions;
  std::vector<PaceSpec> paces;
  std::vector<StepSpec> step_specs;
  std::vector<PauseSpec> pauses;
  std::vector<CreditSpec> credits;
};

// throws std::runtime_error with the file and line on any unparsed input
Case load_case(const std::string& path);

}  // namespace tb
