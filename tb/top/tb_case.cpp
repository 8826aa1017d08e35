// Testbench case parser

#include "tb_case.hpp"

#include <algorithm>
#include <fstream>
#include <map>
#include <optional>
#include <sstream>
#include <stdexcept>

namespace tb {

const char* domain_name(int domain) {
  static const char* names[DOMAINS] = {"core",  "ctrl",  "sclk_l",   "sclk_r",
                                       "cd_rx", "rgmii", "rgmii_rx", "rgmii_tx"};
  return domain >= 0 && domain < DOMAINS ? names[domain] : "unknown";
}

const char* side_name(int side) {
  static const char* names[] = {"left", "right", "both"};
  return side >= LEFT && side <= BOTH ? names[side] : "unknown";
}

namespace {

struct Line {
  std::string path;
  int number = 0;

  [[noreturn]] void fail(const std::string& message) const {
    throw std::runtime_error(path + ":" + std::to_string(number) + ": " + message);
  }
};

double to_real(const Line& line, const std::string& text) {
  try {
    std::size_t used = 0;
    double value = std::stod(text, &used);
    if (used == text.size()) return value;
  } catch (const std::exception&) {
  }
  line.fail("not a number: " + text);
}

long long to_integer(const Line& line, const std::string& text) {
  try {
    std::size_t used = 0;
    long long value = std::stoll(text, &used, 0);
    if (used == text.size()) return value;
  } catch (const std::exception&) {
  }
  line.fail("not an integer: " + text);
}

// register names of the host model, or a number
long long to_register(const Line& line, const std::string& text) {
  if (long long address = register_address(text); address >= 0) return address;
  return to_integer(line, text);
}

halo::Torus to_torus(const Line& line, const std::string& text) {
  halo::Torus torus;
  char x1 = 0, x2 = 0;
  std::istringstream input(text);
  if (!(input >> torus.nx >> x1 >> torus.ny >> x2 >> torus.nz) || x1 != 'x' || x2 != 'x' ||
      torus.nx < 1 || torus.ny < 1 || torus.nz < 1)
    line.fail("torus must read NxMxK: " + text);
  return torus;
}

halo::Order to_order(const Line& line, const std::string& text) {
  if (text == "random") return halo::Order::RANDOM;
  if (text == "x_slowest") return halo::Order::X_SLOWEST;
  if (text == "z_slowest") return halo::Order::Z_SLOWEST;
  if (text == "face_last") return halo::Order::FACE_LAST;
  line.fail("unknown order: " + text);
}

int to_domain(const Line& line, const std::string& text) {
  for (int domain = 0; domain < DOMAINS; ++domain)
    if (text == domain_name(domain)) return domain;
  line.fail("unknown domain: " + text);
}

int to_side(const Line& line, const std::string& text) {
  for (int side = LEFT; side <= BOTH; ++side)
    if (text == side_name(side)) return side;
  line.fail("side must be left, right or both: " + text);
}

Event to_event(const Line& line, const std::vector<std::string>& words) {
  Event event;
  if (words.size() < 2) line.fail("event needs a kind");
  if (words[1] == "drop")
    event.kind = EventKind::DROP;
  else if (words[1] == "reference")
    event.kind = EventKind::REFERENCE;
  else if (words[1] == "reset")
    event.kind = EventKind::RESET;
  else if (words[1] == "home")
    event.kind = EventKind::HOME;
  else if (words[1] == "needs_reset")
    event.kind = EventKind::NEEDS_RESET;
  else
    line.fail("unknown event: " + words[1]);

  for (std::size_t i = 2; i < words.size(); ++i) {
    std::size_t equals = words[i].find('=');
    if (equals == std::string::npos) line.fail("event option needs key=value: " + words[i]);
    std::string key = words[i].substr(0, equals);
    std::string value = words[i].substr(equals + 1);
    if (key == "node")
      event.node = int(to_integer(line, value));
    else if (key == "face")
      event.face = int(to_integer(line, value));
    else if (key == "domain")
      event.domain = to_domain(line, value);
    else if (key == "side")
      event.side = to_side(line, value);
    else if (key == "step")
      event.step = int(to_integer(line, value));
    else if (key == "action")
      event.action = int(to_integer(line, value));
    else if (key == "after")
      if (value == "begin")
        event.anchor = Anchor::BEGIN;
      else if (value == "close")
        event.anchor = Anchor::CLOSE;
      else if (value == "trailers")
        event.anchor = Anchor::TRAILERS;
      else if (value == "rx_frame")
        event.anchor = Anchor::RX_FRAME;
      else if (value == "tx_frame")
        event.anchor = Anchor::TX_FRAME;
      else
        line.fail("after must be begin, close, trailers, rx_frame or tx_frame");
    else if (key == "at")
      event.at_us = to_real(line, value);
    else if (key == "for")
      event.for_us = to_real(line, value);
    else if (key == "model")
      event.model = to_integer(line, value) != 0;
    else if (key == "settle")
      event.settle = int(to_integer(line, value));
    else if (key == "trailer_within")
      event.trailer_within_us = to_real(line, value);
    else if (key == "fault" && value == "flip")
      event.fault = HomeFault::FLIP;
    else if (key == "fault" && value == "drop")
      event.fault = HomeFault::DROP;
    else if (key == "fault" && value == "ecc")
      event.fault = HomeFault::ECC;
    else if (key == "fault" && value == "align")
      event.fault = HomeFault::ALIGN;
    else if (key == "fault" && value == "ecc_data")
      event.fault = HomeFault::ECC_DATA;
    else if (key == "fault")
      line.fail("unknown home fault: " + value);
    else
      line.fail("unknown event option: " + key);
  }
  if (event.face < 0 || event.face >= halo::FACES) line.fail("face out of range");
  if (event.for_us <= 0.0) line.fail("event duration must be positive");
  if (event.kind == EventKind::HOME && (!event.model || event.anchor != Anchor::BEGIN))
    line.fail("a home fault needs model=1 and no anchor");
  if (event.side != BOTH && event.kind != EventKind::REFERENCE && event.kind != EventKind::NEEDS_RESET)
    line.fail("only a reference or needs_reset event takes a side");
  if (event.kind == EventKind::NEEDS_RESET && (event.model || event.anchor != Anchor::BEGIN))
    line.fail("a needs_reset event has no model fault and no anchor");
  if ((event.anchor == Anchor::RX_FRAME || event.anchor == Anchor::TX_FRAME) &&
      (event.kind != EventKind::RESET || event.action < 0))
    line.fail("only a reset can be timed from a host frame, and it needs action=");
  return event;
}

std::vector<std::optional<uint32_t>> to_words(const Line& line, const std::string& text) {
  std::vector<std::optional<uint32_t>> words;
  std::size_t start = 0;
  while (start <= text.size()) {
    std::size_t comma = text.find(',', start);
    std::string item = text.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
    if (item == "*")
      words.push_back(std::nullopt);
    else
      words.push_back(uint32_t(to_integer(line, item)));
    if (comma == std::string::npos) break;
    start = comma + 1;
  }
  return words;
}

// host action: host node=N step=S at=T OPERATION key=value ...
HostAction to_host(const Line& line, const std::vector<std::string>& words) {
  static const std::map<std::string, HostOp> operations = {
      {"read", HostOp::READ},         {"write", HostOp::WRITE},
      {"burst", HostOp::BURST_READ},  {"burst_write", HostOp::BURST_WRITE},
      {"statistics", HostOp::STATISTICS}, {"snapshot", HostOp::SNAPSHOT},
      {"resend", HostOp::RESEND},     {"arp", HostOp::ARP},
  };
  static const std::map<std::string, FrameFault> faults = {
      {"bad_fcs", FrameFault::BAD_FCS},     {"rx_error", FrameFault::RX_ERROR},
      {"runt", FrameFault::RUNT},           {"long", FrameFault::LONG},
      {"other_mac", FrameFault::OTHER_MAC}, {"ip_checksum", FrameFault::IP_CHECKSUM},
      {"ip_options", FrameFault::IP_OPTIONS},
  };
  HostAction action;
  bool have_operation = false;
  bool have_address = false;
  for (std::size_t i = 1; i < words.size(); ++i) {
    std::size_t equals = words[i].find('=');
    if (equals == std::string::npos) {
      auto found = operations.find(words[i]);
      if (found == operations.end() || have_operation) line.fail("unknown or second host operation: " + words[i]);
      action.op = found->second;
      have_operation = true;
      continue;
    }
    std::string key = words[i].substr(0, equals);
    std::string value = words[i].substr(equals + 1);
    if (key == "node")
      action.node = int(to_integer(line, value));
    else if (key == "step")
      action.step = int(to_integer(line, value));
    else if (key == "at")
      action.at_us = to_real(line, value);
    else if (key == "after" && (value == "begin" || value == "trailers"))
      action.after_trailers = value == "trailers";
    else if (key == "address") {
      action.address = uint32_t(to_register(line, value));
      have_address = true;
    } else if (key == "count")
      action.count = int(to_integer(line, value));
    else if (key == "data") {
      for (const auto& word : to_words(line, value)) {
        if (!word) line.fail("write data cannot be *");
        action.data.push_back(*word);
      }
    } else if (key == "tag")
      action.tag = int(to_integer(line, value)) & 0xFFFF;
    else if (key == "frame") {
      auto found = faults.find(value);
      if (found == faults.end()) line.fail("unknown frame fault: " + value);
      action.fault = found->second;
      action.expect_silence = true;
    } else if (key == "udp_checksum")
      action.udp_checksum = uint16_t(to_integer(line, value));
    else if (key == "release")
      action.release_event = int(to_integer(line, value));
    else if (key == "release_gap")
      action.release_gap = int(to_integer(line, value));
    else if (key == "status")
      action.status = value == "any" ? -1 : int(to_integer(line, value));
    else if (key == "expect")
      action.expect = to_words(line, value);
    else if (key == "mask")
      action.mask = uint32_t(to_integer(line, value));
    else if (key == "delta")
      action.delta = to_integer(line, value);
    else if (key == "silent")
      action.expect_silence = to_integer(line, value) != 0;
    else if (key == "probes")
      action.probes = to_integer(line, value) != 0;
    else if (key == "phy_reset")
      action.phy_reset = int(to_integer(line, value));
    else if (key == "mac_of")
      action.mac_of = int(to_integer(line, value));
    else if (key == "ip_of")
      action.ip_of = int(to_integer(line, value));
    else if (key == "nowait")
      action.no_wait = to_integer(line, value) != 0;
    else if (key == "within")
      action.within_us = to_real(line, value);
    else if (key == "quiet")
      action.quiet_us = to_real(line, value);
    else if (key == "snapshot") {
      if (value == "model")
        action.judge = SnapshotJudge::MODEL;
      else if (value == "none")
        action.judge = SnapshotJudge::NONE;
      else
        line.fail("snapshot must be model or none");
    }
    else if (key == "outcome")
      action.outcome = value == "any" ? -1 : int(to_integer(line, value));
    else if (key == "stream_within")
      action.stream_within_us = to_real(line, value);
    else if (key == "reply" && value == "optional")
      action.optional_reply = true;
    else if (key == "retry")
      action.retry_us = to_real(line, value);
    else
      line.fail("unknown host option: " + key);
  }
  if (!have_operation) line.fail("host line needs an operation");
  bool needs_address = action.op == HostOp::READ || action.op == HostOp::WRITE ||
                       action.op == HostOp::BURST_READ || action.op == HostOp::BURST_WRITE;
  if (needs_address && !have_address) line.fail("host operation needs an address");
  if (action.op == HostOp::WRITE && action.data.size() != 1) line.fail("write takes one data word");
  if (action.op == HostOp::BURST_WRITE && action.data.empty()) line.fail("burst_write needs data");
  if (action.op == HostOp::SNAPSHOT && action.data.size() != 3)
    line.fail("snapshot takes data=control,low,high");
  if (action.op == HostOp::BURST_READ && (action.count < 1 || action.count > 256) && action.status == 0)
    line.fail("burst count must be 1 to 256 unless a status other than 0 is expected");
  if (action.op == HostOp::READ) action.count = 1;
  return action;
}

ClusterSpec to_cluster(const Line& line, const std::vector<std::string>& words) {
  ClusterSpec cluster;
  for (std::size_t i = 1; i < words.size(); ++i) {
    std::size_t equals = words[i].find('=');
    if (equals == std::string::npos) line.fail("cluster option needs key=value: " + words[i]);
    std::string key = words[i].substr(0, equals);
    long long value = to_integer(line, words[i].substr(equals + 1));
    if (key == "node")
      cluster.node = int(value);
    else if (key == "step")
      cluster.step = int(value);
    else if (key == "face")
      cluster.face = int(value);
    else if (key == "count")
      cluster.count = int(value);
    else if (key == "extent")
      cluster.extent = int32_t(value);
    else
      line.fail("unknown cluster option: " + key);
  }
  if (cluster.face < 0 || cluster.face >= halo::FACES) line.fail("face out of range");
  if (cluster.count < 1 || cluster.count > halo::HOME_CAPACITY) line.fail("cluster count out of range");
  if (cluster.extent < 1 || cluster.extent > halo::BOX_EDGE) line.fail("cluster extent out of range");
  return cluster;
}

// training_loss node=N face=F for=T
TrainingLoss to_training_loss(const Line& line, const std::vector<std::string>& words) {
  TrainingLoss loss;
  for (std::size_t i = 1; i < words.size(); ++i) {
    std::size_t equals = words[i].find('=');
    if (equals == std::string::npos) line.fail("training_loss option needs key=value: " + words[i]);
    std::string key = words[i].substr(0, equals);
    std::string value = words[i].substr(equals + 1);
    if (key == "node")
      loss.node = int(to_integer(line, value));
    else if (key == "face")
      loss.face = int(to_integer(line, value));
    else if (key == "for")
      loss.for_us = to_real(line, value);
    else
      line.fail("unknown training_loss option: " + key);
  }
  if (loss.face < 0 || loss.face >= halo::FACES) line.fail("face out of range");
  if (loss.for_us <= 0.0) line.fail("training loss duration must be positive");
  return loss;
}

// oscillator node=N step=S at=T for=F
OscillatorStop to_oscillator_stop(const Line& line, const std::vector<std::string>& words) {
  OscillatorStop stop;
  for (std::size_t i = 1; i < words.size(); ++i) {
    std::size_t equals = words[i].find('=');
    if (equals == std::string::npos) line.fail("oscillator option needs key=value: " + words[i]);
    std::string key = words[i].substr(0, equals);
    std::string value = words[i].substr(equals + 1);
    if (key == "node")
      stop.node = int(to_integer(line, value));
    else if (key == "step")
      stop.step = int(to_integer(line, value));
    else if (key == "at")
      stop.at_us = to_real(line, value);
    else if (key == "for")
      stop.for_us = to_real(line, value);
    else
      line.fail("unknown oscillator option: " + key);
  }
  if (stop.for_us <= 0.0) line.fail("oscillator stop duration must be positive");
  return stop;
}

// relock event=I | oscillator=I within=T [node=N] [side=S] [pll_reset=yes|no]
RelockSpec to_relock(const Line& line, const std::vector<std::string>& words) {
  RelockSpec relock;
  for (std::size_t i = 1; i < words.size(); ++i) {
    std::size_t equals = words[i].find('=');
    if (equals == std::string::npos) line.fail("relock option needs key=value: " + words[i]);
    std::string key = words[i].substr(0, equals);
    std::string value = words[i].substr(equals + 1);
    if (key == "event")
      relock.event = int(to_integer(line, value));
    else if (key == "oscillator")
      relock.oscillator = int(to_integer(line, value));
    else if (key == "node")
      relock.node = int(to_integer(line, value));
    else if (key == "side")
      relock.side = to_side(line, value);
    else if (key == "within")
      relock.within_us = to_real(line, value);
    else if (key == "pll_reset" && (value == "yes" || value == "no"))
      relock.pll_reset = value == "yes" ? 1 : 0;
    else if (key == "pll_reset")
      line.fail("pll_reset must be yes or no");
    else
      line.fail("unknown relock option: " + key);
  }
  if ((relock.event < 0) == (relock.oscillator < 0)) line.fail("relock needs one of event= and oscillator=");
  if (relock.within_us <= 0.0) line.fail("relock bound must be positive");
  return relock;
}

// Pacing, step plans, write-back pauses and slow credit. Each takes
// key=value options and returns false for any other line.
bool to_step_line(const Line& line, const std::vector<std::string>& words, Case& result) {
  const std::string& key = words[0];
  if (key != "pace" && key != "step_plan" && key != "pause" && key != "credit") return false;
  std::map<std::string, std::string> options;
  for (std::size_t i = 1; i < words.size(); ++i) {
    std::size_t equals = words[i].find('=');
    if (equals == std::string::npos) line.fail(key + " option needs key=value: " + words[i]);
    options[words[i].substr(0, equals)] = words[i].substr(equals + 1);
  }
  auto take = [&](const std::string& name) -> std::optional<std::string> {
    auto found = options.find(name);
    if (found == options.end()) return std::nullopt;
    std::string value = found->second;
    options.erase(found);
    return value;
  };
  auto integer = [&](const std::string& name, long long fallback) {
    auto value = take(name);
    return value ? to_integer(line, *value) : fallback;
  };
  auto real = [&](const std::string& name, double fallback) {
    auto value = take(name);
    return value ? to_real(line, *value) : fallback;
  };
  std::string text;
  for (const std::string& word : words) text += (text.empty() ? "" : " ") + word;

  if (key == "pace") {
    PaceSpec pace;
    pace.node = int(integer("node", -1));
    pace.from = int(integer("from", 0));
    pace.gap_us = real("gap", pace.gap_us);
    auto after = take("after");
    if (after && *after == "trailer")
      pace.after = Pace::TRAILER;
    else if (after && *after == "rule")
      pace.after = Pace::RULE;
    else
      line.fail("pace needs after=trailer or after=rule");
    pace.text = text;
    result.paces.push_back(pace);
  } else if (key == "step_plan") {
    StepSpec spec;
    spec.step = int(integer("step", -1));
    spec.node = int(integer("node", -1));
    spec.at_us = real("at", -1.0);
    spec.number = integer("number", -1);
    if (spec.number > 0xFFFF) line.fail("step number out of range");
    if (auto atoms = take("atoms")) {
      std::size_t comma = atoms->find(',');
      spec.atoms_min = int(to_integer(line, atoms->substr(0, comma)));
      spec.atoms_max = comma == std::string::npos ? spec.atoms_min
                                                  : int(to_integer(line, atoms->substr(comma + 1)));
      if (spec.atoms_min < 0 || spec.atoms_max < spec.atoms_min || spec.atoms_max > halo::HOME_CAPACITY)
        line.fail("atom counts out of range");
    }
    if (auto expect = take("expect")) {
      if (*expect == "exact")
        spec.expect = Expect::EXACT;
      else if (*expect == "either")
        spec.expect = Expect::EITHER;
      else if (*expect == "incomplete")
        spec.expect = Expect::INCOMPLETE;
      else
        line.fail("expect must be exact, either or incomplete");
    }
    spec.flags = uint64_t(integer("flags", (long long)~0ull));
    spec.within_us = real("within", 0.0);
    spec.watchdog_us = real("watchdog", 0.0);
    spec.slack_us = real("slack", spec.slack_us);
    if (spec.step < 0) line.fail("step_plan needs step=");
    spec.text = text;
    result.step_specs.push_back(spec);
  } else if (key == "pause") {
    PauseSpec pause;
    pause.node = int(integer("node", 0));
    pause.step = int(integer("step", 0));
    pause.after = int(integer("after", 0));
    pause.for_us = real("for", pause.for_us);
    if (pause.after < 0 || pause.for_us <= 0.0) line.fail("pause needs after >= 0 and a positive for");
    pause.text = text;
    result.pauses.push_back(pause);
  } else {
    CreditSpec credit;
    credit.node = int(integer("node", 0));
    credit.face = int(integer("face", 0));
    credit.from_us = real("from", 0.0);
    credit.for_us = real("for", -1.0);
    credit.period_us = real("period", 0.0);
    credit.window_us = real("window", credit.window_us);
    if (credit.face < 0 || credit.face >= halo::FACES) line.fail("face out of range");
    if (credit.period_us < 0.0 || credit.window_us <= 0.0) line.fail("credit period and window out of range");
    credit.text = text;
    result.credits.push_back(credit);
  }
  if (!options.empty()) line.fail("unknown " + key + " option: " + options.begin()->first);
  return true;
}
}  // namespace

Case load_case(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open case file " + path);

  Case result;
  result.path = path;
  std::size_t slash = path.find_last_of('/');
  result.name = path.substr(slash == std::string::npos ? 0 : slash + 1);
  if (result.name.size() > 5 && result.name.substr(result.name.size() - 5) == ".case")
    result.name.resize(result.name.size() - 5);

  Line line{path, 0};
  std::string text;
  while (std::getline(file, text)) {
    ++line.number;
    std::size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::istringstream input(text);
    std::vector<std::string> words;
    for (std::string word; input >> word;) words.push_back(word);
    if (words.empty()) continue;

    const std::string& key = words[0];
    auto need = [&](std::size_t count) {
      if (words.size() != count + 1)
        line.fail(key + " takes " + std::to_string(count) + " value(s)");
    };
    if (key == "event") {
      Event event = to_event(line, words);
      event.text = text;
      result.events.push_back(event);
    } else if (key == "host") {
      HostAction action = to_host(line, words);
      action.text = text;
      result.host_actions.push_back(action);
    } else if (to_step_line(line, words, result)) {
      continue;
    } else if (key == "cluster") {
      ClusterSpec cluster = to_cluster(line, words);
      cluster.text = text;
      result.clusters.push_back(cluster);
    } else if (key == "plant_halo_drop") {
      need(1);
      result.plant_halo_drop = int(to_integer(line, words[1]));
      if (result.plant_halo_drop < 0 || result.plant_halo_drop >= halo::FACES)
        line.fail("face out of range");
    } else if (key == "plant_node") {
      need(1);
      if (words[1] != "fcs" && words[1] != "silent" && words[1] != "data")
        line.fail("plant_node must be fcs, silent or data");
      result.plant_node = words[1];
    } else if (key == "plant_host") {
      need(1);
      if (words[1] != "reply_data" && words[1] != "snapshot_drop" && words[1] != "probes" &&
          words[1] != "widths")
        line.fail("plant_host must be reply_data, snapshot_drop, probes or widths");
      result.plant_host = words[1];
    } else if (key == "plant_phy") {
      need(1);
      static const std::vector<std::string> kinds = {"hold", "frame", "timing", "level", "contention",
                                                     "preamble", "start", "opcode", "turnaround"};
      if (std::find(kinds.begin(), kinds.end(), words[1]) == kinds.end())
        line.fail("plant_phy must be hold, frame, timing, level, contention, preamble, start, opcode or turnaround");
      result.plant_phy = words[1];
    } else if (key == "training_loss") {
      TrainingLoss loss = to_training_loss(line, words);
      loss.text = text;
      result.training_losses.push_back(loss);
    } else if (key == "oscillator") {
      OscillatorStop stop = to_oscillator_stop(line, words);
      stop.text = text;
      result.oscillator_stops.push_back(stop);
    } else if (key == "relock") {
      RelockSpec relock = to_relock(line, words);
      relock.text = text;
      result.relocks.push_back(relock);
    } else if (key == "record_widths") {
      need(1);
      result.record_widths = to_integer(line, words[1]) != 0;
    } else if (key == "plant_close_clear") {
      need(1);
      result.plant_close_clear = uint32_t(to_integer(line, words[1]));
    } else if (key == "plant_close_count") {
      need(1);
      result.plant_close_count = int(to_integer(line, words[1]));
    } else if (key == "plant_status_clear") {
      need(1);
      result.plant_status_clear = uint64_t(to_integer(line, words[1]));
    } else if (key == "torus") {
      need(1);
      result.torus = to_torus(line, words[1]);
    } else if (key == "steps") {
      need(1);
      result.steps = int(to_integer(line, words[1]));
    } else if (key == "atoms") {
      if (words.size() != 2 && words.size() != 3) line.fail("atoms takes one or two values");
      result.atoms_min = int(to_integer(line, words[1]));
      result.atoms_max = words.size() == 3 ? int(to_integer(line, words[2])) : result.atoms_min;
      if (result.atoms_min < 0 || result.atoms_max < result.atoms_min ||
          result.atoms_max > halo::HOME_CAPACITY)
        line.fail("atom counts out of range");
    } else if (key == "order") {
      if (words.size() != 2 && words.size() != 3) line.fail("order takes an order and, for face_last, a face");
      result.order = to_order(line, words[1]);
      if (words.size() == 3) {
        if (result.order != halo::Order::FACE_LAST) line.fail("only face_last takes a face");
        result.order_face = int(to_integer(line, words[2]));
        if (result.order_face < 0 || result.order_face >= halo::FACES) line.fail("face out of range");
      }
    } else if (key == "first_step") {
      need(1);
      result.first_step = uint32_t(to_integer(line, words[1])) & 0xFFFF;
    } else if (key == "stall") {
      need(2);
      result.stall_probability = to_real(line, words[1]);
      result.stall_max = int(to_integer(line, words[2]));
    } else if (key == "seed") {
      need(1);
      result.seed = uint64_t(to_integer(line, words[1]));
    } else if (key == "drift_ps") {
      need(2);
      result.drift_ps = to_real(line, words[1]);
      result.drift_period_us = to_real(line, words[2]);
    } else if (key == "wander_ppm") {
      need(2);
      result.wander_ppm = to_real(line, words[1]);
      result.wander_period_us = to_real(line, words[2]);
    } else if (key == "plant_flip") {
      need(1);
      result.plant_flip = int(to_integer(line, words[1]));
    } else if (key == "loopback") {
      need(1);
      result.loopback = to_integer(line, words[1]) != 0;
    } else if (key == "expect_retransmits") {
      need(1);
      result.expect_retransmits = to_integer(line, words[1]) != 0;
    } else if (key == "link_rates") {
      need(1);
      result.link_rates = to_integer(line, words[1]) != 0;
    } else if (key == "node_number") {
      need(2);
      int node = int(to_integer(line, words[1]));
      long long number = to_integer(line, words[2]);
      if (node < 0 || number < 0 || number > 2047) line.fail("node_number takes a node and a number of 0 to 2,047");
      if (int(result.node_numbers.size()) <= node) result.node_numbers.resize(node + 1, -1);
      result.node_numbers[node] = int(number);
    } else if (key == "phy_checks") {
      need(1);
      result.phy_checks = to_integer(line, words[1]) != 0;
    } else if (key == "clock_groups") {
      need(1);
      result.clock_groups = int(to_integer(line, words[1]));
      if (result.clock_groups < 0) line.fail("clock_groups must not be negative");
    } else {
      static const std::map<std::string, double Case::*> reals = {
          {"begin_us", &Case::begin_us},         {"period_us", &Case::period_us},
          {"node_skew_us", &Case::node_skew_us}, {"limit_us", &Case::limit_us},
          {"osc_ppm", &Case::osc_ppm},           {"cable_ns", &Case::cable_ns},
          {"skew_ps", &Case::skew_ps},           {"flip_rate", &Case::flip_rate},
          {"flip_from_us", &Case::flip_from_us}, {"latency_limit_us", &Case::latency_limit_us},
      };
      auto found = reals.find(key);
      if (found == reals.end()) line.fail("unknown key: " + key);
      need(1);
      result.*(found->second) = to_real(line, words[1]);
    }
  }

  if (result.steps < 1) throw std::runtime_error(path + ": steps must be at least 1");
  for (const Event& event : result.events) {
    if (event.node < 0 || event.node >= result.torus.nodes())
      throw std::runtime_error(path + ": event node out of range: " + event.text);
    if (event.step < 0 || event.step >= result.steps)
      throw std::runtime_error(path + ": event step out of range: " + event.text);
  }
  for (const Event& event : result.events)
    if (event.action >= int(result.host_actions.size()) ||
        (event.action >= 0 && result.host_actions[event.action].node != event.node))
      throw std::runtime_error(path + ": action must name a host line of the event's node: " + event.text);
  for (const HostAction& action : result.host_actions) {
    if (action.node < 0 || action.node >= result.torus.nodes())
      throw std::runtime_error(path + ": host node out of range: " + action.text);
    if (action.mac_of >= result.torus.nodes() || action.ip_of >= result.torus.nodes())
      throw std::runtime_error(path + ": mac_of or ip_of names a node outside the torus: " + action.text);
    if (action.step < 0 || action.step >= result.steps)
      throw std::runtime_error(path + ": host step out of range: " + action.text);
    if (action.release_event >= int(result.events.size()) ||
        (action.release_event >= 0 && result.events[action.release_event].kind != EventKind::RESET))
      throw std::runtime_error(path + ": release must name a reset event by its index: " + action.text);
  }
  for (const ClusterSpec& cluster : result.clusters) {
    if (cluster.node < 0 || cluster.node >= result.torus.nodes())
      throw std::runtime_error(path + ": cluster node out of range: " + cluster.text);
    if (cluster.step < 0 || cluster.step >= result.steps)
      throw std::runtime_error(path + ": cluster step out of range: " + cluster.text);
  }
  for (const TrainingLoss& loss : result.training_losses)
    if (loss.node < 0 || loss.node >= result.torus.nodes())
      throw std::runtime_error(path + ": training_loss node out of range: " + loss.text);
  for (const OscillatorStop& stop : result.oscillator_stops)
    if (stop.node < 0 || stop.node >= result.torus.nodes() || stop.step < 0 || stop.step >= result.steps)
      throw std::runtime_error(path + ": oscillator node or step out of range: " + stop.text);
  for (const StepSpec& spec : result.step_specs)
    if (spec.step >= result.steps || spec.node >= result.torus.nodes())
      throw std::runtime_error(path + ": step_plan step or node out of range: " + spec.text);
  for (const PauseSpec& pause : result.pauses)
    if (pause.node < 0 || pause.node >= result.torus.nodes() || pause.step < 0 || pause.step >= result.steps)
      throw std::runtime_error(path + ": pause node or step out of range: " + pause.text);
  for (const CreditSpec& credit : result.credits)
    if (credit.node < 0 || credit.node >= result.torus.nodes())
      throw std::runtime_error(path + ": credit node out of range: " + credit.text);
  for (const PaceSpec& pace : result.paces)
    if (pace.node >= result.torus.nodes())
      throw std::runtime_error(path + ": pace node out of range: " + pace.text);
  // a relock check is anchored on an event or oscillator stop that ends
  for (RelockSpec& relock : result.relocks) {
    if (relock.event >= int(result.events.size()) || relock.oscillator >= int(result.oscillator_stops.size()))
      throw std::runtime_error(path + ": relock names no such event or oscillator stop: " + relock.text);
    if (relock.event >= 0 && result.events[relock.event].kind == EventKind::HOME)
      throw std::runtime_error(path + ": a home fault has no end to anchor a relock: " + relock.text);
    int anchor_node = relock.event >= 0 ? result.events[relock.event].node
                                        : result.oscillator_stops[relock.oscillator].node;
    if (relock.node < 0) relock.node = anchor_node;
    if (relock.side < 0)
      relock.side = relock.event >= 0 && result.events[relock.event].kind == EventKind::REFERENCE
                        ? result.events[relock.event].side
                        : BOTH;
    if (relock.node >= result.torus.nodes())
      throw std::runtime_error(path + ": relock node out of range: " + relock.text);
  }
  if (int(result.node_numbers.size()) > result.torus.nodes())
    throw std::runtime_error(path + ": node_number names a node outside the torus");
  if (result.flip_from_us < 0.0) result.flip_from_us = result.begin_us;
  return result;
}

}  // namespace tb
