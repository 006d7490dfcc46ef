// Base-layer unit testbench against the bit-exact model
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vbase_layer_wrap.h"
#include "itm_model.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace {

constexpr int kLatency = 7;

// A copy of the new half into the horizontal tables makes 2,496 writes, each in a free
// clock of the causal pass (no pair in it or in the two clocks before) and never two in
// consecutive clocks. The unit's sequence fills its pipeline first, which costs it a
// few of those write clocks.
constexpr long kCopyWrites = 2496;
constexpr long kCopyMargin = 8;
constexpr long kCopyFreeClocks = 4998;

constexpr uint32_t kFrame = 1u << 4;
constexpr uint32_t kLine = 1u << 3;
constexpr uint32_t kLast = 1u << 2;
constexpr uint32_t kActive = 1u << 1;
constexpr uint32_t kVblank = 1u << 0;

struct Raster {
  int h_active;
  int v_active;
  int blank_pairs;
  int blank_lines;

  int pairs() const { return h_active / 2; }
  int line_clocks() const { return pairs() + blank_pairs; }
  int total_lines() const { return v_active + blank_lines; }
  long frame_clocks() const { return long(line_clocks()) * total_lines(); }
};

// What happens to one frame, counted in lines from its first active line
struct FrameEvents {
  bool locked = true;
  int port_error_line = -1;
  int proc_reset_line = -1;
  int sdram_reset_line = -1;
  int writer_wait = -1;
  int reader_wait = -1;
  bool upload = false;
  // Uploads the full-scale table instead of the small one
  bool upload_steep = false;
  bool upload_after_reset = false;
  bool swap = false;
  // Processing reset in the clock after this many free clocks of the copy that the swap
  // starts
  int copy_reset_free = -1;
  // Waits up to this many SDRAM clocks, and base_ok is not predicted
  int loose_wait = -1;
};

struct Counters {
  long checks = 0;
  long failures = 0;
  std::map<std::string, long> kinds;

  void expect(bool ok, const char* what, long a = 0, long b = 0, long c = 0) {
    checks += 1;
    if (ok) return;
    failures += 1;
    kinds[what] += 1;
    if (failures <= 30) std::printf("  mismatch: %s (%ld, %ld, %ld)\n", what, a, b, c);
  }
};

int32_t sign16(uint32_t value) { return int32_t(int16_t(uint16_t(value))); }

// Range table in LOG16 from a x exp(-d^2 / (2 sigma^2)) x d, held to the upload rules
std::vector<int32_t> range_table(double gain, double sigma) {
  std::vector<int32_t> phi(2048, 0);
  for (int i = 0; i < 2048; ++i) {
    int d = i - 1024;
    if (d == 0 || std::abs(d) > 576) continue;
    double value = 8.0 * gain * std::exp(-double(d) * d / (2.0 * sigma * sigma)) * d;
    int32_t limit = std::min(8 * std::abs(d) - 1, 1536);
    phi[i] = std::max(-limit, std::min(limit, int32_t(std::lround(value))));
  }
  return phi;
}

// Test images in LOG16
std::vector<int32_t> make_steps(const Raster& raster, int seed) {
  std::vector<int32_t> logy(size_t(raster.h_active) * raster.v_active);
  const double stops[] = {1.2, 1.8, 4.0, -1.2, -1.8, -4.0};
  for (int r = 0; r < raster.v_active; ++r) {
    double step = stops[(r / 2 + seed) % 6];
    int edge = raster.h_active / 3 + 2 * ((r * 7 + seed) % 11);
    for (int c = 0; c < raster.h_active; ++c) {
      int32_t level = -4096 + (c >= edge ? int32_t(std::lround(step * 1024)) : 0);
      logy[size_t(r) * raster.h_active + c] = level;
    }
  }
  return logy;
}

// Ramps of 20 loop codes a sample (80 LOG16 a pixel) into a 1000-code step
std::vector<int32_t> make_ramps(const Raster& raster, int seed) {
  std::vector<int32_t> logy(size_t(raster.h_active) * raster.v_active);
  for (int r = 0; r < raster.v_active; ++r) {
    bool rising = ((r / 4 + seed) % 2) == 0;
    int edge = raster.h_active * 3 / 4 + (r % 4) * 3;
    for (int c = 0; c < raster.h_active; ++c) {
      int32_t value;
      if (rising) {
        value = -20000 + 80 * std::min(c, edge) + (c >= edge ? 8000 : 0);
      } else {
        value = 2000 - 80 * std::min(c, edge) - (c >= edge ? 8000 : 0);
      }
      logy[size_t(r) * raster.h_active + c] = std::max(value, -25600);
    }
  }
  return logy;
}

std::vector<int32_t> make_texture(const Raster& raster, int seed) {
  std::mt19937 random(uint32_t(seed) * 7919u + 17u);
  std::vector<int32_t> logy(size_t(raster.h_active) * raster.v_active);
  for (int r = 0; r < raster.v_active; ++r) {
    int32_t level = -6000;
    for (int c = 0; c < raster.h_active; ++c) {
      uint32_t draw = random() % 100;
      if (draw < 3) level = -25600;
      else if (draw < 8) level = int32_t(random() % 26000) - 25000;
      else level += int32_t(random() % 401) - 200;
      level = std::min(std::max(level, -25600), 6000);
      logy[size_t(r) * raster.h_active + c] = level;
    }
  }
  return logy;
}

// Tables that the upload rules refuse or that the numerics rejected, for the property
// checks' own failures: release 1.1's default in LOG16, which holds phi(1) at one loop
// step, and a table contracted in every pass, rounded down to loop steps
std::vector<int32_t> planted_table(const std::string& name) {
  std::vector<int32_t> phi(2048, 0);
  for (int i = 0; i < 2048; ++i) {
    int d = i - 1024;
    if (std::abs(d) > 576) continue;
    double value = 0.75 * std::exp(-double(d) * d / (2.0 * 96.0 * 96.0)) * d;
    double steps = name == "steps" ? std::round(value) : (d < 0 ? -std::floor(-value) : std::floor(value));
    phi[i] = 8 * int32_t(steps);
  }
  return phi;
}

// Flat areas after a 1.2-stop edge along the line and a 1.8-stop edge down the frame
std::vector<int32_t> make_flat(const Raster& raster) {
  std::vector<int32_t> logy(size_t(raster.h_active) * raster.v_active);
  for (int r = 0; r < raster.v_active; ++r)
    for (int c = 0; c < raster.h_active; ++c)
      logy[size_t(r) * raster.h_active + c] = -6000 + (c >= 100 ? 1229 : 0) - (r >= 64 ? 1843 : 0);
  return logy;
}

// Vertical ramp of 0.6 loop steps a quarter row, flat along each line
std::vector<int32_t> make_vertical_ramp(const Raster& raster) {
  std::vector<int32_t> logy(size_t(raster.h_active) * raster.v_active);
  for (int r = 0; r < raster.v_active; ++r)
    for (int c = 0; c < raster.h_active; ++c) logy[size_t(r) * raster.h_active + c] = -8000 + 6 * r / 5;
  return logy;
}

// Uniform lines, with a step of 2.5 stops down the frame at quarter row 4 against
// the sign of the second step at quarter row 5, so that the second one starts from a
// residual at the table's bound
std::vector<int32_t> make_vertical_limit(const Raster& raster, int32_t second) {
  std::vector<int32_t> logy(size_t(raster.h_active) * raster.v_active);
  int32_t first = second > 0 ? -2560 : 2560;
  for (int r = 0; r < raster.v_active; ++r) {
    int32_t level = -8000 + (r >= 16 ? first : 0) + (r >= 20 ? second : 0);
    for (int c = 0; c < raster.h_active; ++c) logy[size_t(r) * raster.h_active + c] = level;
  }
  return logy;
}

// Lines of one step of 2560 LOG16 that puts the causal residual at the table's bound,
// then a second step against it at once, of a size that depends on the line
std::vector<int32_t> make_horizontal_limit(const Raster& raster) {
  const int32_t seconds[] = {6100, 6150, 6152, 6153, 6655, 6656, 7000};
  std::vector<int32_t> logy(size_t(raster.h_active) * raster.v_active);
  for (int r = 0; r < raster.v_active; ++r) {
    int32_t sign = r % 2 ? -1 : 1;
    int32_t second = seconds[(r / 2) % 7];
    for (int c = 0; c < raster.h_active; ++c) {
      int n = c / 2;
      int32_t level = -8000 + (n >= 8 ? sign * 2560 : 0) - (n >= 9 ? sign * second : 0);
      logy[size_t(r) * raster.h_active + c] = level;
    }
  }
  return logy;
}

// Check on the model's words and block means of one frame
using Property = std::function<void(Counters&, const itm::Geometry&, const std::vector<uint16_t>&,
                                    const std::vector<int32_t>&)>;

class Bench {
 public:
  Bench(const Raster& raster, const itm::Tables& tables, uint32_t seed, int sdram_period, int max_wait)
      : raster_(raster), tables_(tables), random_(seed), sdram_period_(sdram_period), max_wait_(max_wait) {
    top_ = std::make_unique<Vbase_layer_wrap>();
    top_->h_active = raster.h_active;
    top_->v_active = raster.v_active;
    top_->rst = 1;
    top_->sdram_rst = 1;
    top_->channel_ok = 1;
    halves_[0] = tables.phi;
    halves_[1] = tables.phi;
    memory_.assign(2, std::vector<std::vector<uint16_t>>(512, std::vector<uint16_t>(512, 0)));
    geometry_.h_active = raster.h_active;
    geometry_.v_active = raster.v_active;
  }

  Counters counters;
  Property property;
  // Every upload sends this table instead, if it is set
  std::vector<int32_t> planted;

  // Runs the frames in order and checks every output pixel and stored row
  void run(const std::vector<std::vector<int32_t>>& images, const std::vector<FrameEvents>& events,
           const std::vector<bool>& expect_ok) {
    images_ = &images;
    events_ = &events;
    expect_ok_ = &expect_ok;

    // Reset, then one blank frame period to settle
    for (int k = 0; k < 8; ++k) step_proc();
    top_->rst = 0;
    top_->sdram_rst = 0;
    for (int k = 0; k < 8; ++k) step_proc();

    long total = raster_.frame_clocks() * long(images.size() + 1);
    for (long k = 0; k < total; ++k) step_proc();
  }

  int frames_checked() const { return frames_checked_; }

 private:
  // Clocks
  void step_proc() {
    long next_proc = proc_time_ + kProcPeriod;
    while (sdram_time_ + sdram_period_ <= next_proc) {
      sdram_time_ += sdram_period_;
      sdram_edge();
    }
    proc_time_ = next_proc;
    proc_edge();
  }

  void proc_edge() {
    top_->clk = 1;
    top_->eval();
    proc_outputs();
    proc_inputs();
    top_->eval();
    top_->clk = 0;
    top_->eval();
    proc_clock_ += 1;
  }

  void sdram_edge() {
    top_->sdram_clk = 1;
    top_->eval();
    responder();
    top_->eval();
    top_->sdram_clk = 0;
    top_->eval();
    sdram_clock_ += 1;
  }

  // Raster position of the input in the clock now being driven
  struct Position {
    long frame;
    int line;
    int pair;
    bool active;
  };

  Position input_position() const {
    long k = proc_clock_ - kStart;
    if (k < 0) return {-1, 0, 0, false};
    long frame = k / raster_.frame_clocks();
    long in_frame = k % raster_.frame_clocks();
    int line = int(in_frame / raster_.line_clocks()) - raster_.blank_lines;
    int pair = int(in_frame % raster_.line_clocks());
    bool active = line >= 0 && pair < raster_.pairs();
    return {frame, line, pair, active};
  }

  const FrameEvents& events_for(long frame) const {
    static const FrameEvents none;
    if (frame < 0 || frame >= long(events_->size())) return none;
    return (*events_)[size_t(frame)];
  }

  // Line number of an event counts from the first active line, so lines at
  // or beyond V_ACTIVE fall in the blanking that follows the frame.
  bool at_line_start(const Position& p, int line) const {
    if (line < 0) return false;
    int blank = raster_.blank_lines;
    long k = proc_clock_ - kStart;
    long start = (p.frame * raster_.total_lines() + blank + line) * long(raster_.line_clocks());
    return k == start;
  }

  void proc_inputs() {
    Position p = input_position();
    const FrameEvents& ev = events_for(p.frame);

    // Resets and errors
    if (at_line_start(p, ev.proc_reset_line)) proc_reset_left_ = 20;
    if (copy_reset_at_ >= 0 && copy_free_ == copy_reset_at_) {
      std::printf("  reset after free clock %ld of the copy, frame %ld line %d pair %d\n", copy_free_, p.frame,
                  p.line, p.pair);
      proc_reset_left_ = 20;
      copy_reset_at_ = -1;
    }
    if (proc_reset_left_ > 0) {
      top_->rst = 1;
      proc_reset_left_ -= 1;
      if (proc_reset_left_ == 0) upload_at_release_ = ev.upload_after_reset;
    } else {
      top_->rst = 0;
    }
    if (at_line_start(p, ev.sdram_reset_line)) sdram_reset_left_ = 30;
    if (at_line_start(p, ev.port_error_line)) port_error_left_ = 300;

    // Table upload into the idle half, one entry every clock. Both tables are
    // zero outside plus or minus 576, so only the middle is sent.
    top_->range_wr = 0;
    if (top_->rst == 0 && upload_at_release_) {
      upload_at_release_ = false;
      upload_index_ = kUploadFirst;
      upload_steep_ = false;
    }
    if (ev.upload && p.active && p.line == 0 && p.pair == 0 && upload_index_ < 0) {
      upload_index_ = kUploadFirst;
      upload_steep_ = ev.upload_steep;
    }
    if (top_->rst == 0 && upload_index_ >= 0) {
      const std::vector<int32_t>& table = !planted.empty() ? planted : upload_steep_ ? steep_table_ : upload_table_;
      int idle = 1 - live_;
      counters.expect(live_ == int(top_->range_used), "range write while a swap is pending", proc_clock_);
      top_->range_wr = 1;
      top_->range_addr = uint32_t(upload_index_);
      top_->range_data = uint32_t(table[size_t(upload_index_)]) & 0xFFF;
      halves_[idle][size_t(upload_index_)] = table[size_t(upload_index_)];
      upload_index_ += 1;
      if (upload_index_ > kUploadLast) upload_index_ = -1;
    }

    // The live half changes in blanking, ahead of the frame flag.
    if (ev.swap && p.line == -1 && p.pair == 0) {
      counters.expect(live_ == int(top_->range_used), "swap while one is pending", proc_clock_);
      live_ = 1 - live_;
      copy_reset_at_ = ev.copy_reset_free;
    }
    top_->range_live = uint32_t(live_);

    // Pixels
    uint32_t raster = 0;
    int32_t logy0 = -25600, logy1 = -25600;
    if (p.frame >= 0 && p.frame < long(images_->size()) && p.active) {
      raster = kActive;
      if (p.pair == 0) raster |= kLine;
      if (p.pair == raster_.pairs() - 1) raster |= kLast;
      if (p.pair == 0 && p.line == 0) raster |= kFrame;
      const std::vector<int32_t>& image = (*images_)[size_t(p.frame)];
      logy0 = image[size_t(p.line) * raster_.h_active + 2 * p.pair];
      logy1 = image[size_t(p.line) * raster_.h_active + 2 * p.pair + 1];
    } else if (p.line < 0) {
      raster = kVblank;
    }
    if (p.frame >= 0 && p.frame < long(images_->size()) && p.line == 0 && p.pair == 0) frame_begin(p.frame);

    top_->raster_in = raster;
    top_->logy0_in = uint32_t(logy0) & 0xFFFF;
    top_->logy1_in = uint32_t(logy1) & 0xFFFF;
    top_->red_in = uint32_t(proc_clock_ * 37 + 11) & 0x3FFF;
    top_->channel_ok = ev.locked ? 1 : 0;
    history_.push_back({raster, top_->logy0_in, top_->logy1_in, top_->red_in});
    if (history_.size() > 64) history_.pop_front();
    count_copy_slots();
  }

  // Clocks in which a copy write could be made since a swap was asked for or since the
  // last processing reset, whichever is later, taken greedily. copy_free_ counts every
  // free clock of the same stretch.
  void count_copy_slots() {
    bool pending = live_ != int(top_->range_used);
    bool counted = false;
    if (top_->rst || !pending) {
      copy_slots_ = 0;
      copy_free_ = 0;
      copy_started_ = false;
    } else {
      size_t n = history_.size();
      bool free = n >= 3 && !reset_recent_;
      for (size_t k = 1; free && k <= 3; ++k) free = !(history_[n - k].raster & kActive);
      counted = copy_started_ && free && !slot_counted_;
      copy_slots_ += counted;
      copy_free_ += copy_started_ && free;
      copy_started_ = true;
    }
    slot_counted_ = counted;
  }

  // Expected words of a frame, from the half that the unit latched at its flag. The
  // unit may take a new half only once its copy can be complete, and must take it at
  // the first frame start after that.
  void frame_begin(long frame) {
    if (long(words_.size()) <= frame) words_.resize(size_t(frame) + 1);
    latch_frame_ = frame;
    latch_clock_ = proc_clock_ + 3;
    latch_slots_ = copy_slots_;
    latch_pending_ = live_ != int(top_->range_used);
    check_stored(frame - 1);
    written_rows_.clear();
  }

  void frame_latched() {
    long frame = latch_frame_;
    latch_frame_ = -1;
    int used = int(top_->range_used);
    if (used != used_) {
      counters.expect(latch_pending_ && used == live_, "unit took a half that was not asked for (frame)", frame);
      counters.expect(latch_slots_ >= kCopyWrites, "swap taken before its copy could end (frame, free clocks)",
                      frame, latch_slots_);
      std::printf("  frame %ld takes half %d after %ld free clocks\n", frame, used, latch_slots_);
    } else if (latch_pending_) {
      counters.expect(latch_slots_ < kCopyWrites + kCopyMargin, "swap not taken after its copy (frame, free clocks)",
                      frame, latch_slots_);
    }
    used_ = used;
    std::vector<int32_t> means;
    words_[size_t(frame)] =
        itm::base_layer((*images_)[size_t(frame)].data(), geometry_, halves_[used].data(), &means);
    if (property) property(counters, geometry_, words_[size_t(frame)], means);
  }

  // The rows of the previous frame must all be in one SDRAM buffer
  void check_stored(long frame) {
    if (frame < 0 || frame + 1 >= long(expect_ok_->size()) || !(*expect_ok_)[size_t(frame) + 1]) return;
    if (events_for(frame).loose_wait > 0 || events_for(frame + 1).loose_wait > 0) return;
    int quarter_rows = raster_.v_active / 4;
    int quarter_width = raster_.h_active / 4;
    // A late row of the frame before may still land after this frame's flag,
    // in the other buffer, so rows are taken by their buffer bit.
    int parity = -1;
    for (int word : written_rows_)
      if ((word & 511) == 0) {
        parity = word >> 9;
        break;
      }
    std::vector<int> rows;
    for (int word : written_rows_)
      if ((word >> 9) == parity) rows.push_back(word);
    counters.expect(int(rows.size()) == quarter_rows, "rows written in a frame", frame, long(rows.size()));
    for (size_t k = 0; k < rows.size(); ++k) {
      int buffer = rows[k] >> 9;
      int row = rows[k] & 511;
      counters.expect(row == int(k), "row order", frame, row);
      if (row >= quarter_rows) continue;
      for (int j = 0; j < quarter_width; ++j) {
        uint16_t expected = words_[size_t(frame)][size_t(row) * quarter_width + j];
        uint16_t got = memory_[size_t(buffer)][size_t(row)][size_t(j)];
        counters.expect(expected == got, "stored word (frame, row, column)", frame, row, j);
      }
    }
  }

  void proc_outputs() {
    if (latch_frame_ >= 0 && proc_clock_ >= latch_clock_) frame_latched();
    reset_recent_ = top_->rst != 0;

    // Passthrough, except while the delay line refills after a reset
    reset_guard_ = top_->rst ? kLatency + 1 : std::max(reset_guard_ - 1, 0);
    if (history_.size() >= size_t(kLatency) && reset_guard_ == 0) {
      const Sample& in = history_[history_.size() - kLatency];
      counters.expect(top_->raster_out == in.raster, "raster delay", proc_clock_, top_->raster_out, in.raster);
      if (in.raster & kActive) {
        counters.expect(top_->logy0_out == in.logy0 && top_->logy1_out == in.logy1, "logy delay", proc_clock_);
        counters.expect(top_->red_out == in.red, "rgb delay", proc_clock_);
      }
    }

    // Output raster position
    if (top_->rst) reset_in_frame_ = out_frame_;
    uint32_t raster = top_->raster_out;
    if (!(raster & kActive)) return;
    if (raster & kFrame) {
      out_frame_ += 1;
      out_line_ = 0;
      if (out_frame_ >= 1 && out_frame_ < long(expect_ok_->size()) && (*expect_ok_)[size_t(out_frame_)] &&
          events_for(out_frame_).loose_wait <= 0 && events_for(out_frame_ - 1).loose_wait <= 0)
        frames_checked_ += 1;
    } else if (raster & kLine) {
      out_line_ += 1;
    }
    if (raster & kLine) out_pair_ = 0;
    else out_pair_ += 1;

    if (out_frame_ < 0 || out_frame_ >= long(expect_ok_->size())) return;
    bool expected = (*expect_ok_)[size_t(out_frame_)];
    const FrameEvents& ev = events_for(out_frame_);
    int event_line = 1 << 20;
    for (int line : {ev.port_error_line, ev.sdram_reset_line, ev.proc_reset_line})
      if (line >= 0) event_line = std::min(event_line, line);
    if (!ev.locked) event_line = -1;

    if (reset_in_frame_ == out_frame_) {
      // Output lines are no longer counted reliably once a reset has cut the
      // delay line, and the flag must stay clear for the rest of the frame.
      counters.expect(top_->base_ok_out == 0, "base_ok clear after reset (frame)", out_frame_);
      return;
    }
    // A frame read while the waits were loose, or written then, may go either
    // way, but whatever it shows with base_ok high must be right.
    bool loose = ev.loose_wait > 0 || events_for(out_frame_ - 1).loose_wait > 0;
    if (out_line_ != event_line && !loose) {
      bool want_ok = expected && out_line_ < event_line;
      counters.expect(top_->base_ok_out == uint32_t(want_ok), "base_ok (frame, line, pair)", out_frame_, out_line_,
                      out_pair_);
    }
    if (top_->base_ok_out && out_frame_ >= 1 && size_t(out_frame_) <= words_.size()) {
      const std::vector<uint16_t>& words = words_[size_t(out_frame_) - 1];
      for (int x = 0; x < 2; ++x) {
        int32_t want = itm::base_upsample(words.data(), geometry_, out_line_, 2 * out_pair_ + x);
        int32_t got = sign16(x == 0 ? top_->base0_out : top_->base1_out);
        counters.expect(want == got, "base (frame, line, column)", out_frame_, out_line_, 2 * out_pair_ + x);
      }
    }
  }

  // SDRAM port responder
  void responder() {
    const FrameEvents& ev = events_for(input_position().frame);

    if (sdram_reset_left_ > 0) {
      top_->sdram_rst = 1;
      sdram_reset_left_ -= 1;
      state_ = Idle;
      captures_.clear();
      eligible_[0] = eligible_[1] = -1;
    } else {
      top_->sdram_rst = 0;
    }
    if (port_error_left_ > 0) {
      top_->port_error = 1;
      port_error_left_ -= 1;
    } else {
      top_->port_error = 0;
    }

    // Writer data two clocks after each read beat
    while (!captures_.empty() && captures_.front().clock == sdram_clock_) {
      const Capture& c = captures_.front();
      memory_[size_t(c.buffer)][size_t(c.row)][size_t(c.column)] = uint16_t(top_->writer_xfer_rdata);
      captures_.pop_front();
    }

    top_->writer_done = 0;
    top_->reader_done = 0;
    top_->writer_xfer_rd = 0;
    top_->reader_xfer_wr = 0;
    if (top_->sdram_rst) return;

    switch (state_) {
      case Idle: {
        // A request becomes eligible after its programmed or random wait, and
        // a waiting port never blocks the other one.
        bool wanted[2] = {top_->writer_req != 0, top_->reader_req != 0};
        for (int q = 0; q < 2; ++q) {
          if (!wanted[q]) {
            eligible_[q] = -1;
            continue;
          }
          if (eligible_[q] >= 0) continue;
          int row_word = q == 0 ? int(top_->writer_row) : int(top_->reader_row);
          int row = row_word & 511;
          long frame = input_position().frame;
          int extra = -1;
          if (q == 0 && row == 0 && ev.writer_wait >= 0 && writer_wait_frame_ != frame) {
            extra = ev.writer_wait;
            writer_wait_frame_ = frame;
          }
          // Row 0 for frame f + 1 is fetched at the end of frame f.
          const FrameEvents& next = events_for(frame + 1);
          if (q == 1 && row == 0 && next.reader_wait >= 0 && reader_wait_frame_ != frame) {
            extra = next.reader_wait;
            reader_wait_frame_ = frame;
          }
          int range = ev.loose_wait > 0 ? ev.loose_wait : max_wait_;
          eligible_[q] = sdram_clock_ + (extra >= 0 ? extra : long(random_() % uint32_t(range)));
        }
        bool ready[2] = {wanted[0] && eligible_[0] <= sdram_clock_, wanted[1] && eligible_[1] <= sdram_clock_};
        if (!ready[0] && !ready[1]) break;
        port_ = (ready[0] && ready[1]) ? (prefer_reader_ ? 1 : 0) : (ready[0] ? 0 : 1);
        prefer_reader_ = port_ == 0;
        eligible_[port_] = -1;
        int row_word = port_ == 0 ? int(top_->writer_row) : int(top_->reader_row);
        words_count_ = port_ == 0 ? int(top_->writer_words) : int(top_->reader_words);
        buffer_ = row_word >> 9;
        row_ = row_word & 511;
        if (port_ == 0) written_rows_.push_back(row_word);
        column_ = 0;
        wait_ = 0;
        state_ = Wait;
        break;
      }
      case Wait:
        if (wait_ > 0) {
          wait_ -= 1;
          break;
        }
        state_ = Beat;
        [[fallthrough]];
      case Beat:
        top_->xfer_col = uint32_t(column_);
        if (port_ == 0) {
          top_->writer_xfer_rd = 1;
          captures_.push_back({sdram_clock_ + 2, buffer_, row_, column_});
        } else {
          top_->reader_xfer_wr = 1;
          top_->xfer_wdata = memory_[size_t(buffer_)][size_t(row_)][size_t(column_)];
        }
        column_ += 1;
        if (column_ == words_count_) {
          state_ = Tail;
          wait_ = 3;
        }
        break;
      case Tail:
        if (--wait_ > 0) break;
        if (port_ == 0) top_->writer_done = 1;
        else top_->reader_done = 1;
        state_ = Idle;
        break;
    }
  }

  static constexpr long kProcPeriod = 13468;
  static constexpr int kUploadFirst = 1024 - 600;
  static constexpr int kUploadLast = 1024 + 600;
  static constexpr long kStart = 16;

  struct Sample {
    uint32_t raster, logy0, logy1, red;
  };
  struct Capture {
    long clock;
    int buffer, row, column;
  };
  enum State { Idle, Wait, Beat, Tail };

  Raster raster_;
  const itm::Tables& tables_;
  std::mt19937 random_;
  long sdram_period_;
  int max_wait_;
  std::unique_ptr<Vbase_layer_wrap> top_;
  itm::Geometry geometry_;

  const std::vector<std::vector<int32_t>>* images_ = nullptr;
  const std::vector<FrameEvents>* events_ = nullptr;
  const std::vector<bool>* expect_ok_ = nullptr;

  long proc_time_ = 0, sdram_time_ = 0;
  long proc_clock_ = 0, sdram_clock_ = 0;

  std::vector<int32_t> halves_[2];
  std::vector<int32_t> upload_table_ = range_table(0.75, 64.0);
  std::vector<int32_t> steep_table_ = range_table(0.99, 350.0);
  int live_ = 0;
  int used_ = 0;
  long copy_slots_ = 0;
  long copy_free_ = 0;
  long copy_reset_at_ = -1;
  bool copy_started_ = false;
  bool slot_counted_ = false;
  bool reset_recent_ = false;
  long latch_frame_ = -1;
  long latch_clock_ = 0;
  long latch_slots_ = 0;
  bool latch_pending_ = false;
  int upload_index_ = -1;
  bool upload_steep_ = false;
  bool upload_at_release_ = false;
  int proc_reset_left_ = 0, sdram_reset_left_ = 0, port_error_left_ = 0;

  std::vector<std::vector<uint16_t>> words_;
  std::vector<std::vector<std::vector<uint16_t>>> memory_;
  std::vector<int> written_rows_;
  std::deque<Sample> history_;

  long out_frame_ = -1;
  int out_line_ = 0, out_pair_ = 0;
  int frames_checked_ = 0;
  int reset_guard_ = 0;
  long reset_in_frame_ = -1;
  long writer_wait_frame_ = -1, reader_wait_frame_ = -1;

  State state_ = Idle;
  int port_ = 0, buffer_ = 0, row_ = 0, column_ = 0, words_count_ = 0, wait_ = 0;
  bool prefer_reader_ = false;
  long eligible_[2] = {-1, -1};
  std::deque<Capture> captures_;

 public:
  friend int main(int, char**);
};

struct Case {
  const char* name;
  Raster raster;
  int sdram_period;
  int max_wait;
  std::vector<std::vector<int32_t>> images;
  std::vector<FrameEvents> events;
  std::vector<bool> expect_ok;
  Property property;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const char* only = nullptr;
  bool corrupt = false;
  std::string plant;
  uint32_t seed = 12345u;
  for (int k = 1; k < argc; ++k) {
    if (std::strcmp(argv[k], "--corrupt-model-table") == 0) corrupt = true;
    else if (std::strcmp(argv[k], "--plant-table") == 0 && k + 1 < argc) plant = argv[++k];
    else if (std::strcmp(argv[k], "--seed") == 0 && k + 1 < argc) seed = uint32_t(std::atol(argv[++k]));
    else if (argv[k][0] != '+') only = argv[k];
  }
  itm::Tables tables = itm::load_tables(itm::default_table_directory());

  // The self-check moves one model entry near d = 40, which every textured
  // frame reaches, by one loop step, and the comparison must then fail. One
  // LOG16 would mostly vanish in the truncation to the horizontal table.
  if (corrupt) tables.phi[1024 + 40] += 8;

  std::vector<Case> cases;
  const Raster wide{512, 16, 32, 6};
  const Raster narrow{64, 16, 16, 6};
  const Raster full_width{1920, 8, 140, 4};

  {
    Case c{"r1_steps", wide, 7482, 40, {}, {}, {}, {}};
    for (int f = 0; f < 4; ++f) c.images.push_back(make_steps(wide, f));
    c.events.assign(4, FrameEvents{});
    c.expect_ok = {false, true, true, true};
    cases.push_back(c);
  }
  {
    Case c{"r2_ramps", wide, 7482, 40, {}, {}, {}, {}};
    for (int f = 0; f < 4; ++f) c.images.push_back(make_ramps(wide, f));
    c.events.assign(4, FrameEvents{});
    c.expect_ok = {false, true, true, true};
    cases.push_back(c);
  }
  {
    Case c{"texture_offset_clock", narrow, 7001, 40, {}, {}, {}, {}};
    for (int f = 0; f < 6; ++f) c.images.push_back(make_texture(narrow, f));
    c.events.assign(6, FrameEvents{});
    c.expect_ok = {false, true, true, true, true, true};
    cases.push_back(c);
  }
  {
    // Three pairs and two lines of blanking, the least the unit takes
    const Raster tight{256, 16, 3, 2};
    Case c{"short_blanking", tight, 7482, 40, {}, {}, {}, {}};
    for (int f = 0; f < 4; ++f) c.images.push_back(make_texture(tight, f + 60));
    c.events.assign(4, FrameEvents{});
    c.expect_ok = {false, true, true, true};
    cases.push_back(c);
  }
  {
    Case c{"full_width", full_width, 7482, 40, {}, {}, {}, {}};
    for (int f = 0; f < 3; ++f) c.images.push_back(make_texture(full_width, f + 9));
    c.events.assign(3, FrameEvents{});
    c.expect_ok = {false, true, true};
    cases.push_back(c);
  }
  const Raster medium{256, 16, 32, 6};
  {
    // Upload into the idle half during frame 1 and swap before frame 2. The copy
    // into the horizontal tables runs in the free clocks of the next frames, between
    // their active lines, and on this raster the new table shows from frame 6. A
    // second upload in frame 8 swaps back the same way from frame 12.
    Case c{"table_swap", medium, 7482, 40, {}, {}, {}, {}};
    for (int f = 0; f < 14; ++f) c.images.push_back(make_texture(medium, f + 20));
    c.events.assign(14, FrameEvents{});
    c.events[1].upload = true;
    c.events[2].swap = true;
    c.events[8].upload = true;
    c.events[8].upload_steep = true;
    c.events[9].swap = true;
    c.expect_ok.assign(14, true);
    c.expect_ok[0] = false;
    cases.push_back(c);
  }
  {
    // A processing reset in frame 4 cuts the copy of the swap asked for before
    // frame 2. The copy starts again after the reset, so the new table shows from
    // frame 8, where a copy that went on after the reset would show it from frame 6.
    Case c{"swap_reset", medium, 7482, 40, {}, {}, {}, {}};
    for (int f = 0; f < 10; ++f) c.images.push_back(make_texture(medium, f + 100));
    c.events.assign(10, FrameEvents{});
    c.events[1].upload = true;
    c.events[2].swap = true;
    c.events[4].proc_reset_line = 4;
    c.expect_ok.assign(10, true);
    c.expect_ok[0] = false;
    c.expect_ok[5] = false;
    cases.push_back(c);
  }
  {
    // Sixteen swaps, each with a processing reset in the clock after one of the last 16
    // free clocks of its copy (4,983 to 4,998). Every reset cuts the copy off, so it
    // must start again and the new half shows one frame later than without the reset.
    // The resets that find the last entries still in the copy's pipeline matter most,
    // because those entries must not complete the copy after the reset.
    const Raster small{64, 32, 160, 6};
    const int offsets = 16;
    Case c{"copy_end_reset", small, 7482, 40, {}, {}, {}, {}};
    size_t frames = 2 + 4 * offsets;
    for (size_t f = 0; f < frames; ++f) c.images.push_back(make_texture(small, int(f) + 140));
    c.events.assign(frames, FrameEvents{});
    c.expect_ok.assign(frames, true);
    c.expect_ok[0] = false;
    for (int k = 0; k < offsets; ++k) {
      size_t f = 1 + 4 * size_t(k);
      c.events[f].upload = true;
      c.events[f].upload_steep = k % 2 == 0;
      c.events[f + 1].swap = true;
      c.events[f + 1].copy_reset_free = int(kCopyFreeClocks) - offsets + 1 + k;
      c.expect_ok[f + 2] = false;
    }
    cases.push_back(c);
  }
  {
    // The residual must die out to exactly zero away from both edges, so the
    // far quarter rows on either side of the column edge are the block means.
    const Raster tall{256, 320, 16, 6};
    Case c{"flat_after_edge", tall, 7482, 40, {}, {}, {}, {}};
    for (int f = 0; f < 4; ++f) c.images.push_back(make_flat(tall));
    c.events.assign(4, FrameEvents{});
    c.expect_ok = {false, true, true, true};
    c.property = [](Counters& counters, const itm::Geometry& geometry, const std::vector<uint16_t>& words,
                    const std::vector<int32_t>& means) {
      int width = geometry.h_active / 4;
      for (int i = 60; i < geometry.v_active / 4; ++i)
        for (int j = 0; j < width; ++j) {
          if (j >= 10 && j < 40) continue;
          size_t k = size_t(i) * width + j;
          counters.expect(sign16(words[k]) == means[k], "flat word is the block mean (row, column, word)", i, j,
                          sign16(words[k]));
        }
    };
    cases.push_back(c);
  }
  {
    // 4.8 LOG16 a quarter row, where the reference's residual settles at 3r = 14.4
    const Raster tall{64, 320, 16, 6};
    Case c{"vertical_ramp", tall, 7482, 40, {}, {}, {}, {}};
    for (int f = 0; f < 4; ++f) c.images.push_back(make_vertical_ramp(tall));
    c.events.assign(4, FrameEvents{});
    c.expect_ok = {false, true, true, true};
    c.property = [](Counters& counters, const itm::Geometry& geometry, const std::vector<uint16_t>& words,
                    const std::vector<int32_t>& means) {
      int width = geometry.h_active / 4;
      for (int i = 24; i < geometry.v_active / 4; ++i)
        for (int j = 0; j < width; ++j) {
          size_t k = size_t(i) * width + j;
          int32_t residual = means[k] - sign16(words[k]);
          counters.expect(residual >= 12 && residual <= 17, "ramp residual near 3r (row, column, residual)", i, j,
                          residual);
        }
    };
    cases.push_back(c);
  }
  {
    // Second steps around the limit of 6152 LOG16, one a frame in both directions, on
    // the full-scale table, which is held at 1536 around the first step and still
    // nonzero at d = 576. Wide blanking lets the copy of the new table end within
    // frame 2.
    const Raster small{64, 32, 160, 6};
    const int32_t seconds[] = {6100, 6150, 6152, 6153, 6655, 6656, 7000};
    Case c{"vertical_limit", small, 7482, 40, {}, {}, {}, {}};
    for (int f = 0; f < 3; ++f) c.images.push_back(make_vertical_limit(small, 6100));
    for (int32_t second : seconds) {
      c.images.push_back(make_vertical_limit(small, second));
      c.images.push_back(make_vertical_limit(small, -second));
    }
    c.events.assign(c.images.size(), FrameEvents{});
    c.events[1].upload = true;
    c.events[1].upload_steep = true;
    c.events[2].swap = true;
    c.expect_ok.assign(c.images.size(), true);
    c.expect_ok[0] = false;
    cases.push_back(c);
  }
  {
    // The same second steps along the line, from a causal residual of plus or minus
    // 1536. At -6153 the limit of -6152 reads coarse entry -577, which averages the
    // full-scale table's phi(-576) and is not zero.
    const Raster small{64, 16, 200, 6};
    Case c{"horizontal_limit", small, 7482, 40, {}, {}, {}, {}};
    for (int f = 0; f < 7; ++f) c.images.push_back(make_horizontal_limit(small));
    c.events.assign(c.images.size(), FrameEvents{});
    c.events[1].upload = true;
    c.events[1].upload_steep = true;
    c.events[2].swap = true;
    c.expect_ok.assign(c.images.size(), true);
    c.expect_ok[0] = false;
    cases.push_back(c);
  }
  {
    // Loss in frame 1, an SDRAM error in frame 3, a late writer in frame 5
    Case c{"loss_and_errors", narrow, 7482, 40, {}, {}, {}, {}};
    for (int f = 0; f < 9; ++f) c.images.push_back(make_texture(narrow, f + 30));
    c.events.assign(9, FrameEvents{});
    c.events[1].locked = false;
    c.events[3].port_error_line = 5;
    c.events[5].writer_wait = 900;
    c.expect_ok = {false, false, false, true, false, true, false, true, true};
    cases.push_back(c);
  }
  {
    // A late reader misses rows 0 and 1 of frame 2
    Case c{"late_reader", narrow, 7482, 40, {}, {}, {}, {}};
    for (int f = 0; f < 5; ++f) c.images.push_back(make_texture(narrow, f + 40));
    c.events.assign(5, FrameEvents{});
    c.events[2].reader_wait = 900;
    c.expect_ok = {false, true, false, true, true};
    cases.push_back(c);
  }
  {
    // Processing reset in mid-frame 2 with a table load from the first clock
    // after it, and an SDRAM reset in mid-frame 5 during traffic
    Case c{"resets", medium, 7482, 40, {}, {}, {}, {}};
    for (int f = 0; f < 9; ++f) c.images.push_back(make_texture(medium, f + 50));
    c.events.assign(9, FrameEvents{});
    c.events[2].proc_reset_line = 7;
    c.events[2].upload_after_reset = true;
    c.events[4].swap = true;
    c.events[5].sdram_reset_line = 9;
    c.expect_ok = {false, true, true, false, true, true, false, true, true};
    cases.push_back(c);
  }

  {
    // Waits often past the deadlines for twelve frames, then the port must
    // recover within two frames.
    Case c{"loose_waits", narrow, 7482, 40, {}, {}, {}, {}};
    for (int f = 0; f < 16; ++f) c.images.push_back(make_texture(narrow, f + 80));
    c.events.assign(16, FrameEvents{});
    for (int f = 1; f <= 12; ++f) c.events[size_t(f)].loose_wait = 400;
    c.expect_ok.assign(16, true);
    c.expect_ok[0] = false;
    cases.push_back(c);
  }
  {
    // Full size with waits up to 26 us, run only when named
    const Raster full{1920, 1080, 140, 45};
    Case c{"full_size", full, 7482, 3475, {}, {}, {}, {}};
    for (int f = 0; f < 3; ++f) c.images.push_back(make_texture(full, f + 70));
    c.events.assign(3, FrameEvents{});
    c.expect_ok = {false, true, true};
    cases.push_back(c);
  }

  int failed_cases = 0;
  int ran = 0;
  for (const Case& c : cases) {
    if (only ? std::strcmp(only, c.name) != 0 : std::strcmp(c.name, "full_size") == 0) continue;
    Bench bench(c.raster, tables, seed + uint32_t(ran), c.sdram_period, c.max_wait);
    bench.property = c.property;
    // A planted table goes into both halves before frame 1, for RTL and model alike.
    std::vector<FrameEvents> events = c.events;
    if (!plant.empty()) {
      bench.planted = planted_table(plant);
      events[0].upload = true;
      events[1].swap = true;
    }
    bench.run(c.images, events, c.expect_ok);
    int wanted = 0;
    for (size_t f = 1; f < c.expect_ok.size(); ++f)
      wanted += c.expect_ok[f] && c.events[f].loose_wait <= 0 && c.events[f - 1].loose_wait <= 0 ? 1 : 0;
    bench.counters.expect(bench.frames_checked() == wanted, "frames compared", bench.frames_checked(), wanted);
    std::printf("%-22s %8ld checks %6ld mismatches %s\n", c.name, bench.counters.checks, bench.counters.failures,
                bench.counters.failures == 0 ? "pass" : "FAIL");
    for (const auto& kind : bench.counters.kinds) std::printf("  %ld of: %s\n", kind.second, kind.first.c_str());
    if (bench.counters.failures != 0) failed_cases += 1;
    ran += 1;
  }
  if (ran == 0) {
    std::printf("no case ran\n");
    return 1;
  }
  std::printf("%d of %d cases failed\n", failed_cases, ran);
#if VM_COVERAGE
  Verilated::threadContextp()->coveragep()->write("coverage.dat");
#endif
  return failed_cases == 0 ? 0 : 1;
}
