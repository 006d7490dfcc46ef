// Shared pieces of the colour unit testbenches
#pragma once

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>

#include "itm_model.h"

namespace unit_tb {

// Raster flag bits as packed in raster_t
constexpr uint32_t kFrame = 1u << 4;
constexpr uint32_t kLine = 1u << 3;
constexpr uint32_t kLast = 1u << 2;
constexpr uint32_t kActive = 1u << 1;
constexpr uint32_t kVblank = 1u << 0;

// Reduced raster in processing clocks, one pair a clock. With active_last the active
// pairs end the line, as in the processing raster, so the vertical blanking runs from
// the last active pair straight into the blank lines.
struct Raster {
  int active_pairs = 32;
  int line_clocks = 40;
  int active_lines = 16;
  int total_lines = 24;
  int first_line = 4;
  bool active_last = false;

  int frame_clocks() const { return line_clocks * total_lines; }

  // Clocks without an active pair between the last pair of a frame and the first of the next
  int vertical_blanking() const {
    return (total_lines - active_lines) * line_clocks + line_clocks - active_pairs;
  }

  uint32_t flags(long clock) const {
    long in_frame = clock % frame_clocks();
    int line = int(in_frame / line_clocks);
    int pair = int(in_frame % line_clocks);
    bool active_line = line >= first_line && line < first_line + active_lines;
    if (!active_line) return kVblank;
    if (active_last) pair -= line_clocks - active_pairs;
    if (pair < 0 || pair >= active_pairs) return 0;
    uint32_t value = kActive;
    if (pair == 0) value |= kLine;
    if (pair == active_pairs - 1) value |= kLast;
    if (pair == 0 && line == first_line) value |= kFrame;
    return value;
  }
};

class Checker {
 public:
  explicit Checker(const char* unit) : unit_(unit) {}

  void expect(bool ok, const std::string& what) {
    checks_ += 1;
    if (ok) return;
    failures_ += 1;
    if (failures_ <= 20) std::printf("%s: mismatch %s\n", unit_, what.c_str());
  }

  int finish() const {
    std::printf("%s: %ld checks, %ld mismatches\n", unit_, checks_, failures_);
    if (checks_ == 0) {
      std::printf("%s: no checks ran\n", unit_);
      return 1;
    }
    return failures_ == 0 ? 0 : 1;
  }

 private:
  const char* unit_;
  long checks_ = 0;
  long failures_ = 0;
};

inline std::string table_directory() {
  const char* directory = std::getenv("ITM_TABLE_DIR");
  if (!directory || !*directory) {
    std::printf("ITM_TABLE_DIR is not set\n");
    std::exit(2);
  }
  return directory;
}

inline std::string hex(uint64_t value) {
  char text[32];
  std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
  return text;
}

}  // namespace unit_tb
