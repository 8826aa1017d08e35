// PHY management checks

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <string>
#include <vector>

#include "tb_harness.hpp"

namespace tb {

namespace {

constexpr double PS_PER_US = 1.0e6;

// power-on hold and MDC figures of the host port section
constexpr int64_t PHY_RESET_CYCLES = 500000;
constexpr int64_t HOLD_SLACK_CYCLES = 3;
constexpr int64_t MDC_HALF_PS = 12 * 20000;
constexpr double MDC_TOLERANCE = 1.0e-3;
constexpr int64_t CTRL_PERIOD_PS = 20000;

// clause 22 minimum MDC high time
constexpr int64_t CLAUSE22_HIGH_PS = 160000;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char text[1024];
  va_list arguments;
  va_start(arguments, pattern);
  std::vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

std::string frame_text(const PhyFrame& frame) {
  return format("%s PHY %d register %d data %04x", frame.read ? "read" : "write", frame.phy,
                frame.register_address, frame.data);
}

bool near(int64_t value, int64_t nominal) {
  return double(value) >= double(nominal) * (1.0 - MDC_TOLERANCE) &&
         double(value) <= double(nominal) * (1.0 + MDC_TOLERANCE);
}

}  // namespace

int Harness::phy_level(int node) const {
  if (node >= int(phys_.size()) || phys_[node].level < 0) return -1;
  return case_.plant_phy == "level" ? 1 - phys_[node].level : phys_[node].level;
}

// bad input planted in the model's own checks: 1 contention, 2 preamble,
// 3 start, 4 opcode, 5 turnaround
int Harness::phy_plant() const {
  static const char* const kinds[] = {"contention", "preamble", "start", "opcode", "turnaround"};
  for (int code = 0; code < 5; ++code)
    if (case_.plant_phy == kinds[code]) return code + 1;
  return 0;
}

// the PHY reset pin at the start and at every change
void Harness::phy_reset(int node, int64_t now_ps, int level, int64_t ctrl_cycles) {
  now_ps_ = std::max(now_ps_, now_ps);
  if (node >= int(phys_.size())) return;
  PhyState& phy = phys_[node];
  note(format("node %d: phy_reset_n %s, %lld ctrl cycles after the ctrl reset", node,
              level ? "high" : "low", (long long)ctrl_cycles));
  if (phy.level < 0 && level != 0) fail(format("node %d: phy_reset_n is high at the start", node));
  if (phy.level == 0 && level == 1 && phy.first_rise_ps < 0) {
    phy.first_rise_ps = now_ps;
    phy.hold_cycles = ctrl_cycles + (case_.plant_phy == "hold" ? 1000 : 0);
  }
  phy.level = level;
}

// an accepted mdio_command write must give exactly one frame
void Harness::phy_expect(int node, uint32_t command) {
  PhyFrame frame;
  frame.read = (command >> 28) & 1u;
  frame.phy = int((command >> 21) & 31u);
  frame.register_address = int((command >> 16) & 31u);
  frame.data = command & 0xFFFFu;
  phys_[node].expected.push_back(frame);
}

void Harness::phy_frame(int node, int64_t now_ps, const PhyFrame& frame, bool answered) {
  now_ps_ = std::max(now_ps_, now_ps);
  if (node >= int(phys_.size())) return;
  PhyState& phy = phys_[node];
  ++phy.frames;
  std::string text = format("node %d: MDIO frame %s, %s", node, frame_text(frame).c_str(),
                            answered ? "answered by the PHY" : "not answered");
  if (phy.expected.empty()) {
    fail(text + ", no accepted mdio_command asked for it");
    return;
  }
  PhyFrame wanted = phy.expected.front();
  phy.expected.pop_front();
  if (case_.plant_phy == "frame" && phy.frames == 1) {
    wanted.register_address ^= 1;
    note(format("node %d: planted change of the first commanded MDIO register", node));
  }
  bool same = wanted.read == frame.read && wanted.phy == frame.phy &&
              wanted.register_address == frame.register_address &&
              (frame.read || wanted.data == frame.data);
  if (same)
    pass(text + ", as commanded");
  else
    fail(text + ", commanded " + frame_text(wanted));
}

void Harness::phy_error(int node, int64_t now_ps, const std::string& text) {
  now_ps_ = std::max(now_ps_, now_ps);
  fail(format("node %d: MDIO: %s", node, text.c_str()));
}

void Harness::phy_timing(int node, const PhyTiming& timing) {
  if (node >= int(phys_.size())) return;
  phys_[node].timing = timing;
  phys_[node].timing_seen = true;
  if (case_.plant_phy == "timing") phys_[node].timing.period_max += 1000;
}

// power-on hold, frames still owed and MDC timing
void Harness::phy_finish() {
  if (!case_.phy_checks) {
    for (int node = 0; node < int(phys_.size()); ++node)
      if (!phys_[node].expected.empty())
        fail(format("node %d: %zu MDIO frames commanded and never seen", node, phys_[node].expected.size()));
    return;
  }
  for (int node = 0; node < int(phys_.size()); ++node) {
    PhyState& phy = phys_[node];

    // power-on hold
    if (phy.first_rise_ps < 0) {
      fail(format("node %d: phy_reset_n never rose, so the power-on hold went unchecked", node));
    } else {
      std::string text = format("node %d: power-on hold of %lld ctrl cycles, phy_reset_n rose at %.3f us",
                                node, (long long)phy.hold_cycles, double(phy.first_rise_ps) / PS_PER_US);
      if (phy.hold_cycles >= PHY_RESET_CYCLES && phy.hold_cycles <= PHY_RESET_CYCLES + HOLD_SLACK_CYCLES)
        pass(text);
      else
        fail(text + format(", expected %lld to %lld", (long long)PHY_RESET_CYCLES,
                           (long long)(PHY_RESET_CYCLES + HOLD_SLACK_CYCLES)));
    }

    if (!phy.expected.empty())
      fail(format("node %d: %zu MDIO frames commanded and never seen, the first %s", node,
                  phy.expected.size(), frame_text(phy.expected.front()).c_str()));

    // MDC timing
    const PhyTiming& t = phy.timing;
    if (!phy.timing_seen || phy.frames == 0 || t.rising_edges < 64) {
      fail(format("node %d: no MDIO frame was timed", node));
      continue;
    }
    std::string text = format("node %d: MDC over %d rising edges: period %.1f to %.1f ns, low %.1f to "
                              "%.1f ns, high at least %.1f ns, MDIO setup at least %.1f ns and hold at "
                              "least %.1f ns", node, t.rising_edges, t.period_min * 1e-3,
                              t.period_max * 1e-3, t.low_min * 1e-3, t.low_max * 1e-3, t.high_min * 1e-3,
                              t.setup_min * 1e-3, t.hold_min * 1e-3);
    std::vector<std::string> errors;
    if (!near(t.period_min, 2 * MDC_HALF_PS) || !near(t.period_max, 2 * MDC_HALF_PS))
      errors.push_back(format("period not %.0f ns", 2e-3 * MDC_HALF_PS));
    if (!near(t.low_min, MDC_HALF_PS) || !near(t.low_max, MDC_HALF_PS))
      errors.push_back(format("low time not %.0f ns", 1e-3 * MDC_HALF_PS));
    if (t.high_min < CLAUSE22_HIGH_PS || !near(t.high_max, MDC_HALF_PS))
      errors.push_back(format("high time under %.0f ns or longest not %.0f ns", 1e-3 * CLAUSE22_HIGH_PS,
                              1e-3 * MDC_HALF_PS));
    // The master changes MDIO as MDC falls, so a change has one MDC half
    // period before and after it, less a ctrl cycle.
    if (t.setup_min < MDC_HALF_PS - CTRL_PERIOD_PS || t.hold_min < MDC_HALF_PS - CTRL_PERIOD_PS)
      errors.push_back(format("setup or hold under %.0f ns", 1e-3 * (MDC_HALF_PS - CTRL_PERIOD_PS)));
    if (errors.empty()) {
      pass(text);
    } else {
      std::string all;
      for (const std::string& error : errors) all += "; " + error;
      fail(text + all);
    }

    // every bit's high half, as the host port section gives it
    text = format("node %d: MDC high for %.1f to %.1f ns of each bit, the shortest in frame bit %d", node,
                  t.high_min * 1e-3, t.high_max * 1e-3, t.high_min_bit);
    if (near(t.high_min, MDC_HALF_PS) && near(t.high_max, MDC_HALF_PS))
      pass(text);
    else
      fail(text + format(", expected %.0f ns", 1e-3 * MDC_HALF_PS));
  }
}

}  // namespace tb
