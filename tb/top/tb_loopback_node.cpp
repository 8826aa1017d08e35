// Small node model for the host self-test

#include "tb_loopback_node.hpp"

#include <cstdio>

namespace tb {

namespace {

constexpr uint32_t IDENTITY = 0x48414C4F;
constexpr uint32_t COUNTER_BASE = 0x00C0;
constexpr uint32_t FACE_BASE = 0x1000;
constexpr uint32_t FACE_END = 0x1180;
constexpr uint32_t SNAPSHOT_CONTROL = 0x0080;

}  // namespace

LoopbackNode::LoopbackNode() {
  registers_[0x0000] = IDENTITY;
  for (uint32_t address = 0x0004; address < 0x0080; address += 4) registers_[address] = 0;
  for (uint32_t address = 0x0080; address < 0x0100; address += 4) registers_[address] = 0;
}

void LoopbackNode::receive(uint16_t symbol) {
  if (symbol & (SYMBOL_VALID | SYMBOL_ERROR)) {
    symbols_.push_back(symbol);
    return;
  }
  if (symbols_.empty()) return;
  std::vector<uint16_t> symbols;
  symbols.swap(symbols_);
  frame(net::take_frame(symbols));
}

uint16_t LoopbackNode::send() {
  if (wire_.empty() && !snapshot_.empty()) {
    queue(snapshot_.front());
    snapshot_.pop_front();
  }
  if (wire_.empty()) return 0;
  uint16_t symbol = wire_.front();
  wire_.pop_front();
  return symbol;
}

void LoopbackNode::count(uint32_t offset) { ++registers_[COUNTER_BASE + offset]; }

void LoopbackNode::frame(const net::Frame& frame) {
  const Bytes& bytes = frame.bytes;
  if (!frame.preamble_ok || frame.error || !frame.fcs_ok) return count(0x04);
  if (bytes.size() < std::size_t(net::MIN_FRAME)) return count(0x08);
  if (bytes.size() > std::size_t(net::MAX_FRAME)) return count(0x0C);
  Mac destination{};
  std::copy(bytes.begin(), bytes.begin() + 6, destination.begin());
  if (destination != mac_ && destination != net::BROADCAST) return;
  count(0x00);
  std::copy(bytes.begin() + 6, bytes.begin() + 12, host_mac_.begin());

  if (net::get16(bytes, 12) == net::ETHERTYPE_ARP) {
    if (net::get16(bytes, 14 + 6) != 1 || net::get32(bytes, 14 + 24) != ip_) return;
    count(0x18);
    Bytes packet = net::arp(2, mac_, ip_, host_mac_, net::get32(bytes, 14 + 14));
    queue(net::ethernet(host_mac_, mac_, net::ETHERTYPE_ARP, packet));
    return;
  }
  if (net::get16(bytes, 12) != net::ETHERTYPE_IPV4) return;
  if (bytes[14] != 0x45 || net::ip_checksum(bytes.data() + 14, 20) != 0 ||
      (net::get16(bytes, 14 + 6) & 0x3FFF) != 0)
    return count(0x14);
  if (bytes[14 + 9] != net::PROTOCOL_UDP || net::get32(bytes, 14 + 16) != ip_ ||
      net::get16(bytes, 36) != net::PORT)
    return;
  host_ip_ = net::get32(bytes, 14 + 12);
  uint16_t host_port = uint16_t(net::get16(bytes, 34));
  uint32_t length = net::get16(bytes, 38);
  Bytes payload(bytes.begin() + 42, bytes.begin() + 42 + (length - 8));
  request(payload, host_port);
}

void LoopbackNode::request(const Bytes& payload, uint16_t host_port) {
  const uint8_t op = payload.size() >= 12 ? payload[0] : 0;
  const uint16_t tag = uint16_t(net::get16(payload, 2));

  // a resend of the last request gets the stored reply
  if (op == last_op_ && tag == last_tag_ && host_ip_ == last_ip_ && host_port == last_port_) {
    count(0x20);
    reply(stored_, host_port);
    return;
  }
  count(0x1C);

  uint32_t words = net::get16(payload, 4);
  uint32_t address = net::get32(payload, 8);
  Bytes answer(payload.begin(), payload.begin() + std::min<std::size_t>(12, payload.size()));
  answer.resize(12);
  answer[0] = uint8_t(op | 0x80);
  answer[1] = 0;
  auto set_count = [&](uint32_t value) {
    answer[4] = uint8_t(value >> 8);
    answer[5] = uint8_t(value);
  };

  bool malformed = op < 1 || op > 6 || (address & 3) != 0;
  if (op == 1 || op == 2) malformed = malformed || words != 1;
  if (op == 3 || op == 4) malformed = malformed || words < 1 || words > 256;
  if (op == 5) malformed = malformed || words != 0;
  if (op == 6) malformed = malformed || words != 3;
  std::size_t data_words = (op == 2 || op == 4 || op == 6) ? words : 0;
  if (payload.size() < 12 + 4 * data_words) malformed = true;
  if (malformed) {
    answer[1] = 2;
    set_count(0);
  } else if (op == 1 || op == 3) {
    uint32_t done = 0;
    for (; done < words; ++done) {
      uint32_t value = 0;
      if (!read(address + 4 * done, value)) break;
      if (plant_data_ && done == 0) value ^= 1u;
      net::put32(answer, value);
    }
    if (done < words) answer[1] = 1;
    set_count(done);
  } else if (op == 2 || op == 4) {
    uint32_t done = 0;
    for (; done < words; ++done)
      if (!write(address + 4 * done, net::get32(payload, 12 + 4 * done), tag, host_port)) break;
    if (done < words) answer[1] = 1;
    set_count(done);
  } else if (op == 5) {
    for (uint32_t i = 0; i < 96; ++i) {
      uint32_t value = 0;
      read(FACE_BASE + 4 * i, value);
      net::put32(answer, value);
    }
    set_count(96);
  } else {
    uint32_t done = 0;
    static const uint32_t order[3] = {0x0084, 0x0088, SNAPSHOT_CONTROL};
    for (; done < 3; ++done)
      if (!write(order[done], net::get32(payload, 12 + 4 * (done == 2 ? 0 : done + 1)), tag, host_port))
        break;
    if (done < 3) answer[1] = 3;
    set_count(done);
  }

  last_op_ = op;
  last_tag_ = tag;
  last_ip_ = host_ip_;
  last_port_ = host_port;
  stored_ = answer;
  if (plant_silent_ && !silenced_) {
    silenced_ = true;
    return;
  }
  reply(answer, host_port);
}

bool LoopbackNode::read(uint32_t address, uint32_t& value) {
  if (address >= FACE_BASE && address < FACE_END) {
    value = address * 3 + reads_++;
    return true;
  }
  auto found = registers_.find(address);
  if (found == registers_.end()) return false;
  value = found->second;
  return true;
}

bool LoopbackNode::write(uint32_t address, uint32_t value, uint16_t tag, uint16_t host_port) {
  if (address == 0x0000 || address >= 0x0100) return false;
  if (address == SNAPSHOT_CONTROL) {
    if (!snapshot_.empty()) return false;
    stream(tag, value & 0xFFFF, host_port);
  }
  registers_[address] = value;
  return true;
}

// a snapshot of count made-up atom records, 100 to a datagram
void LoopbackNode::stream(uint16_t tag, uint32_t count, uint16_t host_port) {
  uint32_t sequence = 0;
  uint32_t sent = 0;
  while (sent < count) {
    uint32_t records = std::min<uint32_t>(100, count - sent);
    Bytes payload;
    payload.push_back(0x90);
    payload.push_back(0);
    net::put16(payload, tag);
    net::put16(payload, records);
    net::put16(payload, sequence++);
    net::put16(payload, 7);
    net::put16(payload, 0);
    net::put32(payload, 0);
    for (uint32_t i = 0; i < records; ++i) {
      halo::Record atom;
      atom.x = int32_t(1000 * (sent + i));
      atom.index = sent + i;
      halo::Words words = halo::pack(atom);
      for (int b = 13; b >= 0; --b) {
        uint32_t value = 0;
        for (int k = 0; k < 8; ++k) {
          int bit = 8 * b + k;
          if (bit < 108 && ((words[bit / 32] >> (bit % 32)) & 1u)) value |= 1u << k;
        }
        payload.push_back(uint8_t(value));
      }
    }
    sent += records;
    snapshot_.push_back(udp(payload, host_port));
  }
  Bytes end;
  end.push_back(0x91);
  end.push_back(0);
  net::put16(end, tag);
  net::put16(end, 0);
  net::put16(end, sequence);
  net::put16(end, 7);
  net::put16(end, 0);
  net::put32(end, sent);
  snapshot_.push_back(udp(end, host_port));
}

Bytes LoopbackNode::udp(const Bytes& payload, uint16_t host_port) const {
  Bytes packet = net::ipv4_udp(ip_, host_ip_, net::PORT, host_port, payload);
  return net::ethernet(host_mac_, mac_, net::ETHERTYPE_IPV4, packet);
}

void LoopbackNode::reply(const Bytes& payload, uint16_t host_port) {
  Bytes frame = udp(payload, host_port);
  if (plant_fcs_) frame.back() ^= 0x10;
  queue(frame);
}

void LoopbackNode::queue(const Bytes& frame) {
  for (int i = 0; i < net::PREAMBLE; ++i) wire_.push_back(SYMBOL_VALID | 0x55);
  wire_.push_back(SYMBOL_VALID | 0xD5);
  for (uint8_t byte : frame) wire_.push_back(SYMBOL_VALID | byte);
  for (int i = 0; i < net::GAP; ++i) wire_.push_back(0);
}

}  // namespace tb
