// Testbench harness state

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <optional>
#include <random>
#include <string>
#include <vector>

#include "halo_model.hpp"
#include "tb_case.hpp"
#include "tb_host.hpp"
#include "tb_loopback_node.hpp"

namespace tb {

// how a step's delivery is judged
enum class Judge { EXACT, MODEL, EXACT_OR_FLAGGED };

struct StepPlan {
  uint32_t number = 0;
  std::vector<std::vector<halo::Record>> home;     // per node
  std::vector<std::vector<halo::Record>> written;  // per node, in write-back order
  std::vector<std::vector<halo::Record>> stored;   // per node, as the design receives them
  std::vector<halo::Control> end;                  // per node, the device's step end
  bool faces_checked = false;  // every face the model calls exact must be delivered whole
  Judge judge = Judge::EXACT;
  halo::Faults faults;
  double trailer_within_us = 0.0;
  std::optional<std::vector<halo::NodeResult>> clean;
  std::optional<std::vector<halo::NodeResult>> faulted;
  std::vector<std::array<bool, halo::FACES>> bound;  // faces held open until the watchdog
  std::vector<int32_t> widths;                       // per node, fixed at the first use
};

struct DeviceTx {
  int step = 0;
  std::deque<halo::Words> slots;
  int idle_run = 1000;
  int stall = 0;
  bool writing = false;
  std::vector<double> begin_ps;        // scheduled step begin per step
  std::vector<int64_t> first_beat_ps;  // first beat of the step begin slot
  int align_step = -1;                 // step whose write-back carries a broken idle slot
  int align_after = -1;                // after this atom
};

struct DeviceRx {
  bool in_step = false;
  int step = -1;
  uint32_t number = 0;
  std::vector<halo::Record> atoms;
  bool planted_drop = false;
  int64_t begin_ps = 0;
  std::vector<bool> trailer_seen;
  std::vector<int64_t> trailer_ps;
  std::vector<double> latency_us;
  std::vector<std::vector<halo::Record>> delivered;  // per step
  bool locked = false;
};

struct FaceProbe {
  int64_t records = 0;  // every record handed to core, control records too
  std::vector<int> atoms;
  std::vector<int64_t> first_ps;
  std::vector<int64_t> last_ps;
  std::vector<int64_t> close_ps;
};

// PHY management pins of one node, from the PHY management model
struct PhyFrame {
  bool read = false;
  int phy = 0;
  int register_address = 0;
  uint32_t data = 0;
};

struct PhyTiming {
  int rising_edges = 0;
  int64_t period_min = 0, period_max = 0;
  int64_t high_min = 0, high_max = 0;
  int64_t low_min = 0, low_max = 0;
  int64_t setup_min = 0, hold_min = 0;
  int high_min_bit = -1;  // frame bit with the shortest high time, 63 the last
};

struct PhyState {
  int level = -1;               // phy_reset_n, -1 before the first report
  int64_t first_rise_ps = -1;
  int64_t hold_cycles = -1;     // ctrl cycles from the ctrl reset to the first rise
  std::deque<PhyFrame> expected;  // from the mdio_command writes that succeeded
  int frames = 0;
  bool timing_seen = false;
  PhyTiming timing;
};

struct EventState {
  bool started = false;
  bool ended = false;
  double start_ps = 0.0;
  double end_ps = 0.0;
};

// a change of a link PLL's RST or LOCK
struct PllChange {
  int64_t time_ps = 0;
  bool reset = false;
  bool lock = false;
};

// per node state of pacing, pauses and renumbered or lost steps
struct StepRun {
  std::vector<bool> paused;      // per step, the write-back pause has been taken
  int64_t pause_until_ps = -1;
  bool renumbered = false;       // the open output step's begin named another step
  std::vector<bool> lost;        // per step, ended by a shared lost-step trailer
  std::vector<int64_t> atom_ps;  // arrival of each halo atom of the open output step
};

class Harness {
 public:
  void load(const std::string& path, std::optional<uint64_t> seed);
  const Case& spec() const { return case_; }
  int finish(bool finished);

  // called from the DPI functions
  int neighbor(int node, int face) const;
  void clock_config(int node, int role, double* ppm, double* wander_ppm, double* wander_period_us,
                    double* phase_ps);
  void channel_config(int node, int face, double* delay_ps, double* skew0, double* skew1,
                      double* skew2, double* drift_ps, double* drift_period_us, double* phase);
  int64_t channel_flip(int node, int face, int64_t now_ps, int* lane);
  bool control(int64_t now_ps);
  bool reference_enabled(int node) const { return reference_[node][LEFT] && reference_[node][RIGHT]; }
  bool reference_side(int node, int side) const { return reference_[node][side]; }
  bool link_dropped(int node, int face) const { return dropped_[node][face]; }
  bool reset_held(int node, int domain) const { return reset_[node][domain]; }
  bool device_next(int node, int64_t now_ps, halo::Words& slot);
  void device_receive(int node, int64_t first_ps, int64_t last_ps, const halo::Words& record);
  void device_alignment(int node, int64_t now_ps, bool locked, const halo::Words& slot);
  void link_record(int node, int face, int64_t now_ps, const halo::Words& record);
  void link_counts(int node, int face, int crc_errors, int retransmits, int retrains,
                   int64_t flips);
  void link_state(int node, int64_t now_ps, uint32_t up, uint32_t ready);
  void selftest_channel(int64_t bits, int64_t errors, int64_t flips);
  bool credit_held(int node, int face);

  // host model
  uint16_t host_send(int node, int64_t now_ps);
  void host_receive(int node, int64_t now_ps, uint16_t symbol);
  void reset_released(int node, int domain, int64_t now_ps);
  bool ecc_target(int node, int* address, halo::Words& mask);
  void ecc_planted(int node, int64_t now_ps, int address);
  LoopbackNode& loopback_node() { return loopback_node_; }

  // training frame loss and oscillator stop taps
  double training_loss_us(int node, int face) const;
  void training_loss_report(int node, int face, int64_t now_ps, bool started, int lost_ts1,
                            int lost_ts2, int restarts);
  bool oscillator_stopped(int node) const { return oscillator_stopped_[node]; }
  void training_violation(int node, int face, int64_t now_ps, int kind, int64_t cycles, int64_t progress_ps);
  void training_restarts(int node, int face, int restarts);

  // link PLL taps
  int pll_needs_reset(int node);
  void pll_state(int node, int side, int64_t now_ps, bool reset, bool lock);

  // PHY management model, in tb_phy.cpp
  void phy_reset(int node, int64_t now_ps, int level, int64_t ctrl_cycles);
  void phy_frame(int node, int64_t now_ps, const PhyFrame& frame, bool answered);
  void phy_error(int node, int64_t now_ps, const std::string& text);
  void phy_timing(int node, const PhyTiming& timing);
  int phy_plant() const;
  int node_number(int node) const;

 private:
  void plan_steps();
  void check_relay_once(StepPlan& plan);
  void check_trailer(int node, int step, const halo::Trailer& trailer, int64_t now_ps);
  bool watchdog_bound(StepPlan& plan, int node, int face);
  void plant_home_fault(StepPlan& plan, const Event& event);
  const std::vector<halo::NodeResult>& faulted_relay(StepPlan& plan);
  void check_close(int node, int face, int step, const halo::Control& close);
  int step_of(uint32_t number) const;
  const std::vector<halo::NodeResult>& clean_relay(StepPlan& plan);
  const std::vector<int32_t>& step_widths(StepPlan& plan);

  // training loss, oscillator stops, record widths and host retries
  void setup_link_and_clock_faults();
  void oscillator_control(int64_t now_ps);
  bool oscillator_excused(int node, int64_t now_ps) const;
  void record_width(int node, int face, int step, const halo::Control& control);
  void link_history(int node, int64_t now_ps, uint32_t up);
  void training_finish();
  void relock_finish();
  void relock_pll(const RelockSpec& relock, int side, double start_ps, double anchor_ps, const std::string& anchor);
  void host_retry(int64_t now_ps);
  bool host_reply_cut(int node, int64_t now_ps, const std::string& text);
  void host_reply_missing(int node, int64_t now_ps);

  // pacing, step plans, pauses and lost steps, in their own block of tb_harness.cpp
  uint32_t planned_number(int step) const;
  void planned_atoms(int node, int step, int* low, int* high) const;
  double planned_begin_us(int node, int step) const;
  void apply_step_plans();
  bool pace_allows(int node, int step, int64_t now_ps) const;
  bool write_paused(int node, int64_t now_ps);
  int match_begin(int node, uint32_t number, int step);
  bool lost_trailer(int node, const halo::Trailer& trailer, int64_t now_ps);
  bool renumbered_trailer(int node, int step, const halo::Trailer& trailer, int64_t now_ps);
  Judge judge_of(int node, int step) const;
  void check_step_plan(int node, int step, const halo::Trailer& trailer, double latency,
                       std::vector<std::string>& errors);

  // host model, in tb_host.cpp
  Bytes host_request(const HostAction& action, uint16_t tag) const;
  Bytes host_frame(const HostAction& action, uint16_t tag) const;
  uint16_t host_port(int node) const;
  Mac node_mac(int node) const;
  uint32_t node_ip(int node) const;
  void host_queue(HostNode& host, const Bytes& frame, int error_at, int owner);
  int64_t host_action_time(const HostAction& action) const;
  void host_start(int node, int64_t now_ps, bool at_release);
  void host_arm_deadline(HostNode& host, const HostAction& action, int64_t now_ps);
  bool tx_reset_near(int node, int64_t now_ps) const;
  void host_frame_received(int node, int64_t now_ps, const std::vector<uint16_t>& symbols);
  void host_arp_reply(int node, int64_t now_ps, const Bytes& frame);
  void host_complete(int node, int64_t now_ps);
  void host_reply(int node, int64_t now_ps, const Bytes& payload);
  void host_written(int node, uint32_t address, uint32_t value, int64_t now_ps);
  void host_snapshot_datagram(int node, int64_t now_ps, const Bytes& payload);
  void host_snapshot_end(int node, int64_t now_ps, SnapshotStream& stream, uint32_t outcome,
                         uint32_t total);
  std::vector<halo::Record> snapshot_expected(const SnapshotStream& stream, int node, int step);
  void host_poll(int64_t now_ps);
  bool host_done() const;
  void host_finish();
  void phy_expect(int node, uint32_t command);
  int phy_level(int node) const;
  void phy_finish();
  void pass(const std::string& text);
  void fail(const std::string& text);
  void note(const std::string& text) const;
  double now_us() const { return double(now_ps_) * 1e-6; }

  Case case_;
  std::mt19937_64 random_;
  std::vector<StepPlan> plans_;
  std::vector<DeviceTx> tx_;
  std::vector<DeviceRx> rx_;
  std::vector<std::array<FaceProbe, halo::FACES>> probes_;
  std::vector<EventState> events_;
  std::vector<std::array<bool, 2>> reference_;  // per node, left and right
  std::vector<std::array<bool, halo::FACES>> dropped_;
  std::vector<std::array<bool, DOMAINS>> reset_;
  std::vector<double> alignment_loss_ps_;
  bool relay_checked_ = false;
  bool link_probes_seen_ = false;
  int64_t now_ps_ = 0;
  std::array<int64_t, 4> link_totals_{};  // CRC errors, retransmits, retrains, flips
  int64_t next_report_ps_ = 0;
  int closes_compared_ = 0;
  int passed_ = 0;
  int failed_ = 0;
  std::vector<std::string> failures_;
  std::vector<HostNode> hosts_;
  std::vector<WidthArm> arms_;
  struct EccPlant {
    int node = 0;
    int step = 0;
    int atom = 0;        // index in the write-back
    bool data = false;    // two data bits after the write instead of two check bits
    bool handed = false;  // given to the tap
    bool done = false;
  };
  std::vector<EccPlant> ecc_plants_;
  struct TrainingState {
    bool started = false;
    bool ended = false;
    int64_t start_ps = -1;
    int64_t end_ps = -1;
    int lost_ts1 = 0;
    int lost_ts2 = 0;
    int restarts = 0;
  };
  std::vector<TrainingState> training_;
  std::vector<std::vector<std::pair<int64_t, uint32_t>>> link_history_;  // per node, link_up masks
  std::map<std::pair<int, int>, int> retrains_;                         // by node and face
  int training_restarts_ = 0;    // rule 12 restarts seen on every link
  int training_violations_ = 0;
  std::vector<EventState> oscillator_;
  std::vector<bool> oscillator_stopped_;
  std::vector<int> pll_pending_;                                  // per node, sides to set needs_reset on
  std::vector<std::array<std::vector<PllChange>, 2>> pll_history_;  // per node and side
  int record_widths_checked_ = 0;
  int record_widths_wrong_ = 0;
  std::map<int, int64_t> retry_due_ps_;  // by node, the next resend of the current request
  LoopbackNode loopback_node_;
  std::vector<PhyState> phys_;
  std::vector<StepRun> step_runs_;
  std::vector<std::array<int, halo::FACES>> credit_state_;
};

Harness& harness();
halo::Words broken_idle_slot();
int delivering_face(const halo::Record& record);

}  // namespace tb
