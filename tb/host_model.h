// Host side of the bridge: packet framing, requests and answer checking
#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "video_model.h"

namespace tb {

uint16_t crc16(const uint16_t* words, size_t count);

enum PacketType { kRegisterWrite = 1, kRegisterRead = 2, kRegisterAck = 3, kControl = 4, kStatus = 5, kInterrupt = 6 };

// Ways to spoil a packet on purpose
enum class Spoil { none, sync, header_check, over_length, wrong_length, payload_check, unknown_type, unknown_queue,
                   bad_descriptor };

struct Answer {
  bool expected = true;
  bool optional = false;
  bool seen = false;
  int count = 0;
  int type = 0;
  uint32_t address = 0;
  int outcome = -1;
  uint32_t data = 0;
  std::vector<uint16_t> payload;
  double sent = 0;
  double answered = 0;
};

// Tables that the scenarios upload beyond those of tb_dpi.cpp. The generated ones are
// written by the table generator into the build folder when the testbench is built.
enum UploadTable {
  kRangeZeroOne = 7,  // default range table with phi(0) = 1
  kRangeStepEight,    // entry 1025 (d = 1) at 8, one above the rule
  kRangeStepSeven,    // entry 1025 at 7, the largest value allowed there
  kRangeHalved,       // default halved, entry 1025 at 7
  kRangeRaised,       // default times 3/2, held to 8 abs(d) - 1, rises by 8 or more from d = -46
  kRangeTail,         // default with 8 abs(d) - 1 for abs(d) up to 7, rises by 8 at d = -6
  kRangeSteep,        // generated, a = 7/8, sigma 0.5 stop
  kRangeFlat,         // generated, a = 1/2, sigma 1.5 stops
  kCurveSteep,        // generated, gain 2.0
  kCurveFlat,         // generated, gain 0.5
  kRangeRaisedSloped, // kRangeRaised held to the rise rule, so 7 d up to d = 67
  kRangeTailSeven,    // default with 7 abs(d) for abs(d) up to 7, the slowest end of a decay
  kRangeSlopeEight,   // default raised by 3 for d from 40 to 80, so phi(40) - phi(39) = 8
  kRangeSlopeSeven,   // default raised by 2 there, so phi(40) - phi(39) = 7
  kRangeSlopeDrop,    // default lowered by 5 for d from 166 to 250, a fall of 8 at d = 166
};

std::vector<int32_t> upload_table(int id, const itm::Tables& tables, Report& report);

// First entry in load order that breaks a rule of the range table bounds, the rise
// phi(d) - phi(d - 1) <= 7 included, or -1
int range_rule_break(const std::vector<int32_t>& entries);

class HostModel {
 public:
  explicit HostModel(Report& report) : report_(report) {}

  // Words toward the FPGA
  bool word_ready() const { return !outgoing_.empty(); }
  uint16_t next_word() const { return outgoing_.front(); }
  void pop_word() { outgoing_.pop_front(); }
  size_t words_waiting() const { return outgoing_.size(); }

  // Words from the FPGA
  void receive(uint16_t word, double time);

  int register_write(uint32_t address, uint32_t data, double time, Spoil spoil = Spoil::none);
  int register_read(uint32_t address, double time, Spoil spoil = Spoil::none);
  int upload(int channel, int kind, bool commit, const std::vector<int32_t>& entries, double time,
             int cut_after = -1, Spoil spoil = Spoil::none);
  int statistics_read(int channel, double time);

  const Answer& answer(int tag) const { return requests_.at(tag); }
  bool answered(int tag) const { return requests_.count(tag) && requests_.at(tag).seen; }
  const std::vector<uint32_t>& interrupts() const { return interrupts_; }
  int stray_words() const { return stray_; }

  // Every request that expects an answer has exactly one, and none came without a request
  void final_check();
  // A host reset: unanswered requests may stay so, and a partly received packet is dropped
  void link_reset();
  void wrong_addresses() { address_offset_ = 1; }

 private:
  int new_tag(bool expects_answer, int type, uint32_t address, double time);
  void send(int type, int queue, int tag, const std::vector<uint16_t>& payload, Spoil spoil, int cut_after = -1);
  void packet(const std::vector<uint16_t>& words, double time);

  Report& report_;
  std::deque<uint16_t> outgoing_;
  std::vector<uint16_t> incoming_;
  std::map<int, Answer> requests_;
  std::vector<uint32_t> interrupts_;
  int next_tag_ = 1;
  int stray_ = 0;
  uint32_t address_offset_ = 0;
};

}  // namespace tb
