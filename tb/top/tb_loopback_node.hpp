// Small node model for the host self-test

#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <vector>

#include "tb_host.hpp"

namespace tb {

// Answers ARP and the register protocol on node 0's addresses from a small
// register file, and streams made-up snapshots. Its planted faults must make
// the host model fail.
class LoopbackNode {
 public:
  LoopbackNode();
  void receive(uint16_t symbol);
  uint16_t send();
  void plant(bool fcs, bool silent, bool data) {
    plant_fcs_ = fcs;
    plant_silent_ = silent;
    plant_data_ = data;
  }

 private:
  void count(uint32_t offset);
  void frame(const net::Frame& frame);
  void request(const Bytes& payload, uint16_t host_port);
  bool read(uint32_t address, uint32_t& value);
  bool write(uint32_t address, uint32_t value, uint16_t tag, uint16_t host_port);
  void stream(uint16_t tag, uint32_t count, uint16_t host_port);
  Bytes udp(const Bytes& payload, uint16_t host_port) const;
  void reply(const Bytes& payload, uint16_t host_port);
  void queue(const Bytes& frame);

  Mac mac_ = net::node_mac(0);
  uint32_t ip_ = net::node_ip(0);
  Mac host_mac_{};
  uint32_t host_ip_ = 0;
  std::map<uint32_t, uint32_t> registers_;
  uint32_t reads_ = 0;
  std::vector<uint16_t> symbols_;
  std::deque<uint16_t> wire_;
  std::deque<Bytes> snapshot_;

  // last executed request and its reply
  int last_op_ = -1;
  int last_tag_ = -1;
  uint32_t last_ip_ = 0;
  int last_port_ = -1;
  Bytes stored_;

  bool plant_fcs_ = false;
  bool plant_silent_ = false;
  bool plant_data_ = false;
  bool silenced_ = false;
};

}  // namespace tb
