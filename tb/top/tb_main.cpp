// Testbench entry point and DPI functions

#include <cstdio>
#include <cstring>
#include <memory>
#include <optional>
#include <string>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "svdpi.h"
#include "tb_harness.hpp"
#include "verilated.h"

namespace {

bool script_done = false;

halo::Words to_words(const svBitVecVal* bits) {
  return {uint32_t(bits[0]), uint32_t(bits[1]), uint32_t(bits[2]), uint32_t(bits[3]) & 0xFFFu};
}

}  // namespace

// DPI functions of the testbench top
int tb_nodes() { return tb::harness().spec().torus.nodes(); }

int tb_neighbor(int node, int face) { return tb::harness().neighbor(node, face); }

int tb_control(long long now_ps) {
  script_done = tb::harness().control(now_ps);
  return script_done ? 1 : 0;
}

int tb_reference_enabled(int node) { return tb::harness().reference_enabled(node) ? 1 : 0; }

int tb_reference_side(int node, int side) { return tb::harness().reference_side(node, side) ? 1 : 0; }

int tb_link_dropped(int node, int face) { return tb::harness().link_dropped(node, face) ? 1 : 0; }

int tb_reset_held(int node, int domain) { return tb::harness().reset_held(node, domain) ? 1 : 0; }

void tb_clock_config(int node, int role, double* ppm, double* wander_ppm, double* wander_period_us,
                     double* phase_ps) {
  tb::harness().clock_config(node, role, ppm, wander_ppm, wander_period_us, phase_ps);
}

void tb_channel_config(int node, int face, double* delay_ps, double* skew0_ps, double* skew1_ps,
                       double* skew2_ps, double* drift_ps, double* drift_period_us,
                       double* drift_phase) {
  tb::harness().channel_config(node, face, delay_ps, skew0_ps, skew1_ps, skew2_ps, drift_ps,
                               drift_period_us, drift_phase);
}

long long tb_channel_flip(int node, int face, long long now_ps, int* lane) {
  return tb::harness().channel_flip(node, face, now_ps, lane);
}

int tb_cd_next(int node, long long now_ps, svBitVecVal* record) {
  halo::Words words{};
  bool valid = tb::harness().device_next(node, now_ps, words);
  for (int i = 0; i < 4; ++i) record[i] = words[i];
  return valid ? 1 : 0;
}

void tb_cd_receive(int node, long long first_ps, long long last_ps, const svBitVecVal* record) {
  tb::harness().device_receive(node, first_ps, last_ps, to_words(record));
}

void tb_cd_alignment(int node, long long now_ps, int locked, const svBitVecVal* slot) {
  tb::harness().device_alignment(node, now_ps, locked != 0, to_words(slot));
}

void tb_link_record(int node, int face, long long now_ps, const svBitVecVal* record) {
  tb::harness().link_record(node, face, now_ps, to_words(record));
}

void tb_link_counts(int node, int face, int crc_errors, int retransmits, int retrains,
                    long long flips) {
  tb::harness().link_counts(node, face, crc_errors, retransmits, retrains, flips);
}

void tb_link_state(int node, long long now_ps, int up, int ready) {
  tb::harness().link_state(node, now_ps, uint32_t(up), uint32_t(ready));
}

int tb_host_send(int node, long long now_ps) { return tb::harness().host_send(node, now_ps); }

void tb_host_receive(int node, long long now_ps, int symbol) {
  tb::harness().host_receive(node, now_ps, uint16_t(symbol));
}

void tb_reset_released(int node, int domain, long long now_ps) {
  tb::harness().reset_released(node, domain, now_ps);
}

int tb_ecc_target(int node, int* address, svBitVecVal* mask) {
  halo::Words words{};
  bool armed = tb::harness().ecc_target(node, address, words);
  for (int i = 0; i < 4; ++i) mask[i] = words[i];
  return armed ? 1 : 0;
}

void tb_ecc_planted(int node, long long now_ps, int address) {
  tb::harness().ecc_planted(node, now_ps, address);
}

void tb_phy_reset(int node, long long now_ps, int level, long long ctrl_cycles) {
  tb::harness().phy_reset(node, now_ps, level, ctrl_cycles);
}

void tb_phy_frame(int node, long long now_ps, int read, int phy, int register_address, int data,
                  int answered) {
  tb::PhyFrame frame;
  frame.read = read != 0;
  frame.phy = phy;
  frame.register_address = register_address;
  frame.data = uint32_t(data) & 0xFFFFu;
  tb::harness().phy_frame(node, now_ps, frame, answered != 0);
}

// strap pins of a node, low where the number has a one
int tb_node_strap(int node) { return ~tb::harness().node_number(node) & 0x7FF; }

int tb_phy_plant(int node) { return node == 0 ? tb::harness().phy_plant() : 0; }

void tb_phy_error(int node, long long now_ps, const char* text) { tb::harness().phy_error(node, now_ps, text); }

void tb_phy_timing(int node, int rising_edges, long long period_min, long long period_max,
                   long long high_min, long long high_max, long long low_min, long long low_max,
                   long long setup_min, long long hold_min, int high_min_bit) {
  tb::PhyTiming timing;
  timing.rising_edges = rising_edges;
  timing.period_min = period_min;
  timing.period_max = period_max;
  timing.high_min = high_min;
  timing.high_max = high_max;
  timing.low_min = low_min;
  timing.low_max = low_max;
  timing.setup_min = setup_min;
  timing.hold_min = hold_min;
  timing.high_min_bit = high_min_bit;
  tb::harness().phy_timing(node, timing);
}

double tb_training_loss(int node, int face) { return tb::harness().training_loss_us(node, face); }

void tb_training_loss_report(int node, int face, long long now_ps, int started, int lost_ts1, int lost_ts2,
                             int restarts) {
  tb::harness().training_loss_report(node, face, now_ps, started != 0, lost_ts1, lost_ts2, restarts);
}

int tb_training_checks() { return tb::harness().spec().training_losses.empty() ? 0 : 1; }

void tb_training_violation(int node, int face, long long now_ps, int kind, long long cycles,
                           long long progress_ps) {
  tb::harness().training_violation(node, face, now_ps, kind, cycles, progress_ps);
}

void tb_training_restarts(int node, int face, int restarts) {
  tb::harness().training_restarts(node, face, restarts);
}

int tb_oscillator_stopped(int node) { return tb::harness().oscillator_stopped(node) ? 1 : 0; }

int tb_pll_needs_reset(int node) { return tb::harness().pll_needs_reset(node); }

void tb_pll_state(int node, int side, long long now_ps, int reset, int lock) {
  tb::harness().pll_state(node, side, now_ps, reset != 0, lock != 0);
}

void tb_selftest_node_receive(int symbol) { tb::harness().loopback_node().receive(uint16_t(symbol)); }

int tb_selftest_node_send() { return tb::harness().loopback_node().send(); }

void tb_selftest_channel(long long bits, long long errors, long long flips) {
  tb::harness().selftest_channel(bits, errors, flips);
}

int main(int argc, char** argv) {
  std::string case_path;
  std::optional<uint64_t> seed;
  for (int i = 1; i < argc; ++i) {
    if (!std::strcmp(argv[i], "--case") && i + 1 < argc)
      case_path = argv[++i];
    else if (!std::strcmp(argv[i], "--seed") && i + 1 < argc)
      seed = std::stoull(argv[++i], nullptr, 0);
  }
  if (case_path.empty()) {
    std::fprintf(stderr, "usage: %s --case FILE [--seed N]\n", argv[0]);
    return 2;
  }
  try {
    tb::harness().load(case_path, seed);
  } catch (const std::exception& error) {
    std::fprintf(stderr, "error: %s\n", error.what());
    std::printf("0 passed, 1 failed\n");
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vtb_top>(context.get(), "tb_top");

  // run until the case script stops the simulation
  while (!context->gotFinish()) {
    top->eval();
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  top->final();
  return tb::harness().finish(script_done);
}
