// Host side of the bridge: packet framing, requests and answer checking
#include "host_model.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <filesystem>

namespace tb {

namespace {

constexpr uint16_t kSync = 0xA5C3;

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%X", value);
  return text;
}

std::vector<int32_t> with_entry(std::vector<int32_t> entries, int index, int32_t value) {
  entries[size_t(index)] = value;
  return entries;
}

// Entry i held to 8 abs(d) - 1 and 1536, and 0 at d = 0
int32_t held(int index, int32_t value) {
  const int32_t d = index - 1024;
  const int32_t bound = d == 0 ? 0 : std::min(8 * std::abs(d) - 1, 1536);
  return std::clamp(value, -bound, bound);
}

// Entries for d from first to last moved by the same amount, so that only the differences at
// both ends change
std::vector<int32_t> shifted(std::vector<int32_t> entries, int first, int last, int32_t by) {
  for (int d = first; d <= last; ++d) entries[size_t(1024 + d)] += by;
  return entries;
}

// Walks out from d = 0 and holds every rise in load order to 7, so the entries above
// d = 0 rise by at most 7 outwards and those below fall by at most 7 outwards
std::vector<int32_t> sloped(std::vector<int32_t> entries) {
  for (int d = 1; d <= 1024; ++d) {
    if (d < 1024) {
      int32_t& upper = entries[size_t(1024 + d)];
      upper = std::min(upper, entries[size_t(1023 + d)] + 7);
    }
    int32_t& lower = entries[size_t(1024 - d)];
    lower = std::max(lower, entries[size_t(1025 - d)] - 7);
  }
  return entries;
}

// The build writes them into tables/ beside the folder of each binary
std::string generated_directory() {
  std::error_code error;
  const std::filesystem::path binary = std::filesystem::read_symlink("/proc/self/exe", error);
  return (binary.parent_path().parent_path() / "tables").string();
}

}  // namespace

std::vector<int32_t> upload_table(int id, const itm::Tables& tables, Report& report) {
  static std::map<int, std::vector<int32_t>> generated;
  std::vector<int32_t> entries = tables.phi;
  switch (id) {
    case kRangeZeroOne: return with_entry(entries, 1024, 1);
    case kRangeStepEight: return with_entry(entries, 1025, 8);
    case kRangeStepSeven: return with_entry(entries, 1025, 7);
    case kRangeHalved:
      for (auto& e : entries) e /= 2;
      return with_entry(entries, 1025, 7);
    case kRangeRaised:
      for (size_t i = 0; i < entries.size(); ++i) entries[i] = held(int(i), entries[i] * 3 / 2);
      return entries;
    case kRangeTail:
      for (int d = 1; d <= 7; ++d) {
        entries[size_t(1024 + d)] = 8 * d - 1;
        entries[size_t(1024 - d)] = -(8 * d - 1);
      }
      return entries;
    case kRangeRaisedSloped:
      for (size_t i = 0; i < entries.size(); ++i) entries[i] = held(int(i), entries[i] * 3 / 2);
      return sloped(entries);
    case kRangeTailSeven:
      for (int d = 1; d <= 7; ++d) {
        entries[size_t(1024 + d)] = 7 * d;
        entries[size_t(1024 - d)] = -7 * d;
      }
      return entries;
    case kRangeSlopeEight: return shifted(entries, 40, 80, 3);
    case kRangeSlopeSeven: return shifted(entries, 40, 80, 2);
    case kRangeSlopeDrop: return shifted(entries, 166, 250, -5);
    default: break;
  }

  // Generated tables, read once
  static const std::map<int, std::pair<std::string, bool>> files = {
      {kRangeSteep, {"range_steep", true}}, {kRangeFlat, {"range_flat", true}},
      {kCurveSteep, {"curve_steep", false}}, {kCurveFlat, {"curve_flat", false}}};
  auto file = files.find(id);
  if (file == files.end()) {
    report.error("no upload table " + std::to_string(id));
    return {};
  }
  if (!generated.count(id)) {
    const std::string path = generated_directory() + "/" + file->second.first + ".hex";
    try {
      generated[id] = file->second.second ? itm::read_hex_table(path, 2048, 12, true)
                                          : itm::read_hex_table(path, 1024, 16, true);
    } catch (const std::exception& e) {
      report.error(std::string("generated table: ") + e.what());
      return {};
    }
  }
  return generated[id];
}

int range_rule_break(const std::vector<int32_t>& entries) {
  for (size_t i = 0; i < entries.size(); ++i) {
    const int32_t d = int32_t(i) - 1024, value = entries[i];
    const bool inside = value == held(int(i), value) && (std::abs(d) <= 576 || value == 0);
    if (!inside || (i > 0 && value - entries[i - 1] > 7)) return int(i);
  }
  return -1;
}

uint16_t crc16(const uint16_t* words, size_t count) {
  uint16_t crc = 0xFFFF;
  for (size_t i = 0; i < count; ++i) {
    for (int b = 15; b >= 0; --b) {
      bool feedback = ((crc >> 15) ^ (words[i] >> b)) & 1;
      crc = uint16_t(crc << 1);
      if (feedback) crc ^= 0x1021;
    }
  }
  return crc;
}

int HostModel::new_tag(bool expects_answer, int type, uint32_t address, double time) {
  // Tags are reused only once their request is settled
  for (int tries = 0; tries < 256; ++tries) {
    int tag = next_tag_;
    next_tag_ = next_tag_ % 255 + 1;
    auto found = requests_.find(tag);
    if (found == requests_.end() || found->second.seen || !found->second.expected) {
      Answer a;
      a.expected = expects_answer;
      a.type = type;
      a.address = address;
      a.sent = time;
      requests_[tag] = a;
      return tag;
    }
  }
  report_.error("host: no free tag, 255 requests unanswered");
  return 0;
}

void HostModel::send(int type, int queue, int tag, const std::vector<uint16_t>& payload, Spoil spoil,
                     int cut_after) {
  std::vector<uint16_t> words;
  uint16_t length = uint16_t(payload.size());
  if (spoil == Spoil::unknown_type) type = 9;
  if (spoil == Spoil::unknown_queue) queue = 7;
  if (spoil == Spoil::over_length) length = 2100;
  if (spoil == Spoil::wrong_length) length = uint16_t(payload.size() + 1);
  words.push_back(spoil == Spoil::sync ? 0xA5C2 : kSync);
  words.push_back(uint16_t((type << 12) | (queue << 8) | tag));
  words.push_back(length);
  uint16_t check = crc16(&words[1], 2);
  words.push_back(spoil == Spoil::header_check ? uint16_t(check ^ 0x0100) : check);
  words.insert(words.end(), payload.begin(), payload.end());
  uint16_t payload_check = crc16(payload.data(), payload.size());
  if (spoil == Spoil::wrong_length) words.push_back(0x0000);
  words.push_back(spoil == Spoil::payload_check ? uint16_t(payload_check ^ 1) : payload_check);
  if (cut_after >= 0) words.resize(size_t(4 + cut_after));
  outgoing_.insert(outgoing_.end(), words.begin(), words.end());
}

int HostModel::register_write(uint32_t address, uint32_t data, double time, Spoil spoil) {
  bool answered = spoil != Spoil::sync && spoil != Spoil::header_check && spoil != Spoil::unknown_type &&
                  spoil != Spoil::unknown_queue;
  int tag = new_tag(answered, kRegisterWrite, address, time);
  send(kRegisterWrite, 0, tag,
       {uint16_t(address >> 16), uint16_t(address), uint16_t(data >> 16), uint16_t(data)}, spoil);
  return tag;
}

int HostModel::register_read(uint32_t address, double time, Spoil spoil) {
  bool answered = spoil != Spoil::sync && spoil != Spoil::header_check && spoil != Spoil::unknown_type &&
                  spoil != Spoil::unknown_queue;
  int tag = new_tag(answered, kRegisterRead, address, time);
  send(kRegisterRead, 0, tag, {uint16_t(address >> 16), uint16_t(address)}, spoil);
  return tag;
}

int HostModel::upload(int channel, int kind, bool commit, const std::vector<int32_t>& entries, double time,
                      int cut_after, Spoil spoil) {
  bool answered = spoil != Spoil::sync && spoil != Spoil::header_check && spoil != Spoil::unknown_type &&
                  spoil != Spoil::unknown_queue;
  int tag = new_tag(answered, kControl, uint32_t(channel), time);
  std::vector<uint16_t> payload = {1, uint16_t((kind << 8) | channel), 0, uint16_t(entries.size()),
                                   uint16_t(commit ? 1 : 0), 0, 0, 0};
  if (spoil == Spoil::bad_descriptor) payload[2] = 5;
  for (int32_t e : entries) payload.push_back(uint16_t(e));
  send(kControl, 1, tag, payload, spoil, cut_after);
  return tag;
}

int HostModel::statistics_read(int channel, double time) {
  int tag = new_tag(true, kControl, uint32_t(channel), time);
  send(kControl, 2, tag, {2, uint16_t(channel), 0, 0, 0, 0, 0, 0}, Spoil::none);
  return tag;
}

void HostModel::receive(uint16_t word, double time) {
  incoming_.push_back(word);
  if (incoming_.size() == 1 && word != kSync) {
    stray_ += 1;
    report_.error("host: word " + hex(word) + " outside a packet");
    incoming_.clear();
    return;
  }
  if (incoming_.size() < 4) return;
  if (incoming_.size() == 4 && crc16(&incoming_[1], 2) != incoming_[3]) {
    report_.error("host: header check fails on an answer");
    incoming_.clear();
    return;
  }
  size_t length = incoming_[2];
  if (incoming_.size() == 4 + length + 1) {
    packet(incoming_, time);
    incoming_.clear();
  }
}

void HostModel::packet(const std::vector<uint16_t>& words, double time) {
  const int type = words[1] >> 12, queue = (words[1] >> 8) & 0xF, tag = words[1] & 0xFF;
  const size_t length = words[2];
  std::vector<uint16_t> payload(words.begin() + 4, words.begin() + 4 + long(length));
  if (crc16(payload.data(), payload.size()) != words.back()) {
    report_.error("host: payload check fails on a packet of type " + std::to_string(type));
    return;
  }

  // Interrupts
  if (type == kInterrupt) {
    if (queue != 3 || length != 2) report_.error("host: interrupt packet on queue " + std::to_string(queue));
    uint32_t bitmap = (uint32_t(payload[0]) << 16) | payload[1];
    if (bitmap == 0) report_.error("host: interrupt with an empty bitmap");
    interrupts_.push_back(bitmap);
    return;
  }

  // Answers
  bool length_ok = (type == kRegisterAck && queue == 0 && length == 5) ||
                   (type == kStatus && queue == 1 && length == 8) ||
                   (type == kStatus && queue == 2 && length == 8 + 136);
  if (!length_ok) {
    report_.error("host: answer of type " + std::to_string(type) + " queue " + std::to_string(queue) +
                  " with length " + std::to_string(length));
    return;
  }
  auto found = requests_.find(tag);
  if (found == requests_.end()) {
    report_.error("host: answer with tag " + std::to_string(tag) + " that was never sent");
    return;
  }
  Answer& a = found->second;
  bool kind_ok = type == kRegisterAck ? (a.type == kRegisterWrite || a.type == kRegisterRead) : a.type == kControl;
  if (!kind_ok) report_.error("host: answer type " + std::to_string(type) + " to tag " + std::to_string(tag));
  if (!a.expected && !a.optional) report_.error("host: answer to a packet that must be dropped silently, tag " + std::to_string(tag));
  if (a.seen) report_.error("host: second answer to tag " + std::to_string(tag));
  a.count += 1;
  a.seen = true;
  a.answered = time;
  a.payload = payload;
  if (type == kRegisterAck) {
    uint32_t address = (uint32_t(payload[0] & 1) << 16) | payload[1];
    // A request whose own packet failed cannot be trusted for its address
    if (address != a.address + address_offset_ && payload[2] != 5)
      report_.error("host: answer to tag " + std::to_string(tag) + " names address " + hex(address) + " not " +
                    hex(a.address + address_offset_));
    a.outcome = payload[2];
    a.data = (uint32_t(payload[3]) << 16) | payload[4];
  } else {
    a.outcome = payload[2];
    a.data = payload[3];
  }
}

void HostModel::final_check() {
  if (!incoming_.empty()) report_.error("host: a packet from the FPGA is incomplete at the end");
  for (const auto& [tag, a] : requests_)
    if (a.expected && !a.optional && !a.seen) report_.error("host: request with tag " + std::to_string(tag) + " never answered");
}

void HostModel::link_reset() {
  incoming_.clear();
  for (auto& [tag, a] : requests_)
    if (!a.seen) a.optional = true;
}

}  // namespace tb
