// Video sources, output checkers and SDRAM contents of the top-level testbench
#include "video_model.h"
#include "reference.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <functional>
#include <sstream>
#include <stdexcept>

namespace tb {

namespace {

constexpr uint32_t kBlankWord = (0x040u << 10) | 0x200u;

uint32_t luma(uint32_t word) { return (word >> 10) & 0x3FF; }
uint32_t chroma(uint32_t word) { return word & 0x3FF; }
uint32_t both(uint32_t value) { return (value << 10) | value; }

bool is_black(const itm::Pair422& p) { return p.y[0] == 64 && p.y[1] == 64 && p.cb == 512 && p.cr == 512; }

bool same_pair(const itm::Pair422& a, const itm::Pair422& b) {
  return a.y[0] == b.y[0] && a.y[1] == b.y[1] && a.cb == b.cb && a.cr == b.cr;
}

bool same_frame(const std::vector<itm::Pair422>& a, const std::vector<itm::Pair422>& b) {
  if (a.size() != b.size()) return false;
  for (size_t i = 0; i < a.size(); ++i)
    if (!same_pair(a[i], b[i])) return false;
  return true;
}

}  // namespace

// Timing words
uint32_t crc18_word(uint32_t crc, uint32_t word) {
  for (int b = 0; b < 10; ++b) {
    uint32_t feedback = ((word >> b) ^ crc) & 1;
    crc >>= 1;
    if (feedback) crc ^= 0x23000;
  }
  return crc;
}

uint32_t xyz_code(bool vertical, bool horizontal) {
  const uint32_t f = 0, v = vertical, h = horizontal;
  uint32_t protection = ((v ^ h) << 3) | ((f ^ h) << 2) | ((f ^ v) << 1) | (f ^ v ^ h);
  return (1u << 9) | (f << 8) | (v << 7) | (h << 6) | (protection << 2);
}

uint32_t line_number_word(int line_number, int which) {
  uint32_t l = uint32_t(line_number);
  if (which == 0) return ((((l >> 6) & 1) ^ 1) << 9) | ((l & 0x7F) << 2);
  return (1u << 9) | (((l >> 7) & 0xF) << 2);
}

uint32_t crc_word(uint32_t crc, int which) {
  uint32_t part = which == 0 ? (crc & 0x1FF) : ((crc >> 9) & 0x1FF);
  return ((((part >> 8) & 1) ^ 1) << 9) | part;
}

void Report::error(const std::string& text) {
  errors_ += 1;
  if (messages_.size() < 40) messages_.push_back(text);
}

// Test patterns
namespace {

uint16_t code_of(double value) { return uint16_t(std::clamp(std::floor(value + 0.5), 4.0, 1019.0)); }

// Grey whose BT.1886 luminance is 2^stops of white
uint16_t grey_stops(double stops) { return code_of(64.0 + 876.0 * std::pow(std::exp2(stops), 1.0 / 2.4)); }

itm::Pixel444 encode709(double r, double g, double b) {
  double y = 0.2126 * r + 0.7152 * g + 0.0722 * b;
  return {code_of(64.0 + 876.0 * y), code_of(512.0 + 896.0 * (b - y) / 1.8556),
          code_of(512.0 + 896.0 * (r - y) / 1.5748)};
}

bool inside(int row, int column, int top, int left, int height, int width) {
  return row >= top && row < top + height && column >= left && column < left + width;
}

}  // namespace

bool test_pattern(const itm::patterns::Case& test_case, std::vector<itm::Pair422>& frame) {
  const itm::Geometry& g = test_case.geometry;
  std::function<itm::Pixel444(int, int)> pixel;

  if (test_case.pattern == "peak_block") {
    // An 8 x 8 white block covers two by two quarter samples, so the middle 4 x 4 pixels
    // get a base exactly at white. The grey around it lies more than 2.6 stops lower,
    // where the range table is zero, so no residual crosses the edge.
    const int top = int(test_case.parameter("row", 8)), left = int(test_case.parameter("column", 16));
    const uint16_t dark = grey_stops(test_case.parameter("dark", -4.0));
    pixel = [=](int row, int column) {
      return itm::Pixel444{inside(row, column, top, left, 8, 8) ? uint16_t(940) : dark, 512, 512};
    };
  } else if (test_case.pattern == "edge_blocks") {
    // A strong block (columns 8 to 23) and a weak one (columns 40 to 55) over the top
    // eight rows of a flat area. The strong step lies inside the range table's reach, so
    // the residual that crosses its right and lower edges decays over the flat area.
    const uint16_t flat = grey_stops(test_case.parameter("flat", -1.0));
    const uint16_t strong = grey_stops(test_case.parameter("block", 0.0));
    const uint16_t weak = uint16_t(flat + int(test_case.parameter("weak", 2)));
    pixel = [=](int row, int column) {
      uint16_t y = flat;
      if (inside(row, column, 0, 8, 8, 16)) y = strong;
      if (inside(row, column, 0, 40, 8, 16)) y = weak;
      return itm::Pixel444{y, 512, 512};
    };
  } else if (test_case.pattern == "dark_notches") {
    // Code 65 blocks of 2, 4 and 8 pixels and a dark band on the right, all in white
    const int shift = int(test_case.parameter("shift", 0));
    pixel = [=](int row, int column) {
      bool dark = inside(row, column, 2, 4 + shift, 2, 2) || inside(row, column, 4, 16 + shift, 8, 8) ||
                  inside(row, column, 6, 34 + shift, 4, 4) || column >= g.h_active - 12 + shift;
      return itm::Pixel444{uint16_t(dark ? 65 : 940), 512, 512};
    };
  } else if (test_case.pattern == "saturated_pairs") {
    // Groups of eight pixels: five of a colour, then white, so the third pair holds the
    // colour beside white. Bands of level and saturation from top to bottom.
    static const double colours[8][3] = {{1, 0, 0}, {0, 1, 0}, {0, 0, 1}, {0, 1, 1},
                                         {1, 0, 1}, {1, 1, 0}, {1, 0.5, 0}, {1, 1, 1}};
    static const double bands[4][2] = {{1.0, 1.0}, {0.9, 1.0}, {1.0, 0.75}, {0.8, 1.0}};
    pixel = [=](int row, int column) {
      const double* c = colours[(column / 8) % 8];
      const double* band = bands[std::min(row * 4 / g.v_active, 3)];
      const double level = band[0], saturation = band[1];
      if (column % 8 >= 5) return encode709(level, level, level);
      auto mix = [&](double v) { return level * (saturation * v + 1.0 - saturation); };
      return encode709(mix(c[0]), mix(c[1]), mix(c[2]));
    };
  } else {
    return false;
  }

  // Each pair carries the rounded mean of its two pixels' chroma
  const int pairs = g.h_active / 2;
  frame.assign(size_t(pairs) * g.v_active, itm::Pair422{});
  for (int row = 0; row < g.v_active; ++row)
    for (int k = 0; k < pairs; ++k) {
      itm::Pixel444 p0 = pixel(row, 2 * k), p1 = pixel(row, 2 * k + 1);
      frame[size_t(row) * pairs + k] = itm::Pair422{{p0.y, p1.y}, uint16_t((p0.cb + p1.cb + 1) / 2),
                                                    uint16_t((p0.cr + p1.cr + 1) / 2)};
    }
  return true;
}

std::vector<itm::patterns::Case> parse_cycle(const std::string& text) {
  std::vector<itm::patterns::Case> cycle;
  std::istringstream cases(text);
  std::string one;
  while (std::getline(cases, one, ';')) {
    std::istringstream words(one);
    itm::patterns::Case c;
    if (!(words >> c.pattern)) continue;
    c.name = c.pattern;
    std::string word;
    while (words >> word) {
      auto equals = word.find('=');
      if (equals == std::string::npos) throw std::runtime_error("bad pattern parameter " + word);
      c.parameters[word.substr(0, equals)] = std::stod(word.substr(equals + 1));
    }
    cycle.push_back(c);
  }
  if (cycle.empty()) throw std::runtime_error("no pattern in \"" + text + "\"");
  return cycle;
}

// Source
VideoSource::VideoSource(int channel, const Raster& raster, std::vector<itm::patterns::Case> cycle)
    : channel_(channel), raster_(raster), cycle_(std::move(cycle)) {}

void VideoSource::start(double origin, double period) {
  started_ = true;
  frame_times_.clear();
  origin_ = origin;
  period_ = period;
  last_index_ = -1;
}

void VideoSource::set_period(double time, double period) {
  if (!started_) {
    period_ = period;
    return;
  }
  double index = (time - origin_) / period_;
  period_ = period;
  origin_ = time - index * period;
}

int VideoSource::faults_applied(CodeFault fault) const {
  int count = 0;
  for (const auto& [key, value] : applied_)
    if (value == fault) count += 1;
  return count;
}

int64_t VideoSource::frame_before(double time) const {
  int64_t found = -1;
  double latest = -1;
  for (const auto& [frame, when] : frame_times_)
    if (when < time && when > latest) {
      found = frame;
      latest = when;
    }
  return found;
}

int64_t VideoSource::frame_at(double time) const {
  if (!started_ || time < origin_) return -1;
  return std::llround((time - origin_) / period_) / raster_.frame_samples();
}

const std::vector<itm::Pair422>& VideoSource::frame(int64_t frame) {
  auto found = frames_.find(frame);
  if (found != frames_.end()) return found->second;
  itm::patterns::Case c = cycle_[size_t((frame + channel_) % int64_t(cycle_.size()))];
  c.geometry.h_active = raster_.h_active;
  c.geometry.v_active = raster_.v_active;
  if (frames_.size() > 64) frames_.erase(frames_.begin());
  std::vector<itm::Pair422>& made = frames_[frame];
  if (!test_pattern(c, made)) made = itm::patterns::make_frame(c);
  return made;
}

uint32_t VideoSource::timing_word(int64_t frame, int line, int sample) {
  const int blank = raster_.blank();
  const bool vertical = !(line >= raster_.v_start && line < raster_.v_start + raster_.v_active);
  const bool eav = sample < 4;
  const int code_word = eav ? sample : sample - (blank - 4);
  CodeFault fault = CodeFault::none;
  auto found = faults_.find({frame, line, !eav});
  if (found != faults_.end()) {
    fault = found->second;
    applied_[found->first] = fault;
  }
  if (fault == CodeFault::missing) return kBlankWord;
  uint32_t value = code_word == 0 ? 0x3FF : code_word == 3 ? xyz_code(vertical, eav) : 0;
  uint32_t y = value;
  if (code_word == 3 && fault == CodeFault::single) y ^= 1u << 7;
  if (code_word == 3 && fault == CodeFault::two_bits) y ^= (1u << 7) | (1u << 3);
  return (y << 10) | value;
}

uint32_t VideoSource::word(double time) {
  if (!started_ || time < origin_ - period_ / 2) return kBlankWord;
  const int64_t index = std::llround((time - origin_) / period_);
  last_index_ = index;
  const int64_t frame = index / raster_.frame_samples();
  const int line = int(index % raster_.frame_samples()) / raster_.h_total;
  const int sample = int(index % raster_.h_total);
  const int blank = raster_.blank();
  const bool vertical = !(line >= raster_.v_start && line < raster_.v_start + raster_.v_active);
  const bool pulled = time >= blank_from_ && time < blank_to_;

  uint32_t value;
  if (sample < 4 || (sample >= blank - 4 && sample < blank)) {
    value = timing_word(frame, line, sample);
  } else if (sample == 4 || sample == 5) {
    value = both(line_number_word(line + 1, sample - 4));
  } else if (sample == 6 || sample == 7) {
    value = (crc_word(crc_y_, sample - 6) << 10) | crc_word(crc_c_, sample - 6);
  } else if (sample < blank || vertical) {
    value = kBlankWord;
  } else {
    const int k = (sample - blank) / 2;
    const itm::Pair422& pair = this->frame(frame)[size_t(line - raster_.v_start) * (raster_.h_active / 2) + k];
    if (sample == blank && line == raster_.v_start && !pulled) frame_times_[frame] = time;
    value = (sample - blank) % 2 == 0 ? (uint32_t(pair.y[0]) << 10) | pair.cb : (uint32_t(pair.y[1]) << 10) | pair.cr;
  }

  if (sample == blank) crc_y_ = crc_c_ = 0;
  if (sample >= blank || sample < 6) {
    crc_y_ = crc18_word(crc_y_, luma(value));
    crc_c_ = crc18_word(crc_c_, chroma(value));
  }
  if (frame_times_.size() > 256) frame_times_.erase(frame_times_.begin());
  return pulled ? kBlankWord : value;
}

// Output checker
OutputChecker::OutputChecker(int channel, const Raster& raster, VideoSource& source, const itm::Tables& tables,
                             Report& report)
    : channel_(channel), raster_(raster), source_(source), tables_(tables), report_(report) {
  itm::Geometry geometry;
  geometry.h_active = raster.h_active;
  geometry.v_active = raster.v_active;
  hypotheses_.push_back({std::make_shared<itm::Channel>(geometry, tables), 0});
}

void OutputChecker::relax(bool on) { relaxed_ = on; }

// A processing reset returns every channel register to its reset value
void OutputChecker::processing_reset() {
  for (auto& h : hypotheses_) {
    h.channel->processing_reset();
    h.channel->registers = itm::ChannelRegisters{};
  }
}

void OutputChecker::set_register(int index, uint32_t value, uint32_t mask) {
  if (index == 0x0) value = itm::stored_control(value);
  if (index == 0xE) value = itm::stored_output_peak(value);
  if (index == 0xF) value = itm::stored_rolloff_width(value);
  for (auto& h : hypotheses_) {
    itm::ChannelRegisters& r = h.channel->registers;
    uint32_t* fields[] = {&r.control,    nullptr,         &r.contrast_gain, &r.chroma_gain,
                          &r.knee_default, &r.knee_min,   &r.knee_max,      &r.hl_fraction,
                          &r.target_peak,  nullptr,       nullptr,          nullptr,
                          nullptr,         nullptr,       &r.output_peak,   &r.rolloff_width};
    if (index >= 0 && index < 16 && fields[index]) *fields[index] = (*fields[index] & ~mask) | (value & mask);
  }
}

void OutputChecker::set_geometry(const Raster& raster) { raster_ = raster; }

void OutputChecker::expect_commit(itm::TableKind kind, const std::vector<int32_t>& entries) {
  pending_.push_back({kind, entries});
}

void OutputChecker::timing_error(const std::string& text) {
  synced_ = false;
  in_frame_ = false;
  if (relaxed_) {
    counts_.relaxed_timing += 1;
    return;
  }
  counts_.timing_errors += 1;
  report_.error("output " + std::to_string(channel_) + ": " + text);
}

void OutputChecker::word(uint32_t value, double time) {
  const uint32_t y = luma(value), c = chroma(value);
  const int blank = raster_.blank();
  const uint32_t w1 = history_words_[0], w2 = history_words_[1], w3 = history_words_[2];
  history_words_[3] = w3;
  history_words_[2] = w2;
  history_words_[1] = w1;
  history_words_[0] = value;
  const bool preamble = w3 == both(0x3FF) && w2 == 0 && w1 == 0 && (y & 0x200);

  // Hunt
  if (!synced_) {
    if (!preamble || y != c) return;
    synced_ = true;
    crc_valid_ = false;
    in_frame_ = false;
    line_number_ = 0;
    position_ = (y & 0x40) ? 3 : blank - 1;
    vertical_ = (y >> 7) & 1;
    return;
  }

  position_ += 1;
  if (position_ == raster_.h_total) position_ = 0;
  const int p = position_;

  // Timing reference codes
  if (p < 4 || (p >= blank - 4 && p < blank)) {
    const bool eav = p < 4;
    const int code_word = eav ? p : p - (blank - 4);
    if (eav) {
      crc_y_ = crc18_word(crc_y_, y);
      crc_c_ = crc18_word(crc_c_, c);
    }
    if (code_word == 3) {
      const int index = line_number_ == 0 ? -1 : (eav ? line_number_ % raster_.v_total : line_number_ - 1);
      const bool expect_vertical =
          index < 0 ? ((y >> 7) & 1) : !(index >= raster_.v_start && index < raster_.v_start + raster_.v_active);
      if (value != both(xyz_code(expect_vertical, eav))) {
        std::ostringstream text;
        text << (eav ? "EAV" : "SAV") << " word " << std::hex << value << " at line index " << std::dec << index;
        timing_error(text.str());
        return;
      }
      vertical_ = expect_vertical;
      if (!eav && index == raster_.v_start && reference_time_ >= 0) {
        double frame = raster_.frame_samples() * period_;
        double offset = std::fmod(time - reference_time_, frame);
        // Words are captured on the forwarded clock, half a period after the vout edge
        if (!relaxed_) sav_offsets_.insert(long(std::floor(offset / period_)));
        if (trace_) std::printf("output %d SAV of line %d at %.3f ns, offset %ld\n", channel_, index, time / 1000.0,
                                long(std::floor(offset / period_)));
      }
    } else if (value != (code_word == 0 ? both(0x3FF) : 0)) {
      timing_error("timing reference word " + std::to_string(code_word) + " missing");
      return;
    }
    return;
  }

  // Line number and CRC
  if (p == 4 || p == 5) {
    crc_y_ = crc18_word(crc_y_, y);
    crc_c_ = crc18_word(crc_c_, c);
    if (y != c) {
      timing_error("line number words differ on Y and C");
      return;
    }
    if (p == 4) return;
    const uint32_t first = luma(history_words_[1]);
    const int found = int(((y >> 2) & 0xF) << 7) | int((first >> 2) & 0x7F);
    const int expected = line_number_ == 0 ? found : (line_number_ + line_offset_) % raster_.v_total + 1;
    if (found != expected || line_number_word(found, 0) != first || line_number_word(found, 1) != y) {
      timing_error("line number " + std::to_string(found) + " where " + std::to_string(expected) + " was due");
      return;
    }
    line_number_ = found;
    return;
  }
  if (p == 6 || p == 7) {
    if (crc_valid_ && (y != crc_word(crc_y_, p - 6) || c != crc_word(crc_c_, p - 6))) {
      timing_error("CRC word " + std::to_string(p - 6) + " of line " + std::to_string(line_number_));
      return;
    }
    return;
  }

  // Blanking and active words
  if (p >= 8 && p < blank - 4) {
    if (value != kBlankWord) timing_error("horizontal blanking word " + std::to_string(p));
    return;
  }
  if (p >= blank) {
    if (p == blank) {
      crc_y_ = crc_c_ = 0;
      crc_valid_ = true;
      line_pairs_.clear();
      line_active_time_ = time;
      const int index = line_number_ - 1;
      if (index == raster_.v_start && !vertical_) {
        in_frame_ = true;
        frame_line_ = 0;
        frame_time_ = time;
        frame_.clear();
      }
    }
    crc_y_ = crc18_word(crc_y_, y);
    crc_c_ = crc18_word(crc_c_, c);
    if (vertical_) {
      if (value != kBlankWord) timing_error("vertical blanking word in line " + std::to_string(line_number_));
      return;
    }
    const int k = (p - blank) / 2;
    if ((p - blank) % 2 == 0) {
      line_pairs_.push_back(itm::Pair422{{uint16_t(y), 0}, uint16_t(c), 0});
    } else {
      line_pairs_[size_t(k)].y[1] = uint16_t(y);
      line_pairs_[size_t(k)].cr = uint16_t(c);
    }
    if (p == raster_.h_total - 1) end_of_line();
    return;
  }
}

void OutputChecker::end_of_line() {
  if (!in_frame_) return;
  frame_.insert(frame_.end(), line_pairs_.begin(), line_pairs_.end());
  frame_line_ += 1;
  if (frame_line_ == raster_.v_active) {
    in_frame_ = false;
    frame_done();
  }
}

std::string OutputChecker::describe_mismatch(const std::vector<itm::Pair422>& got,
                                             const std::vector<itm::Pair422>& want) {
  int count = 0;
  size_t first = 0;
  for (size_t i = 0; i < got.size() && i < want.size(); ++i)
    if (!same_pair(got[i], want[i])) {
      if (count == 0) first = i;
      count += 1;
    }
  const int pairs = raster_.h_active / 2;
  if (trace_) {
    for (size_t i = 0; i < got.size(); ++i) {
      if (i % size_t(pairs) == 0) std::printf("\n  row %2zu ", i / size_t(pairs));
      std::printf("%c", same_pair(got[i], want[i]) ? '.' : 'x');
    }
    std::printf("\n");
  }
  char text[200];
  std::snprintf(text, sizeof text,
                "%d of %zu pairs differ, first at row %zu pair %zu: got %03x %03x %03x %03x, model %03x %03x %03x %03x",
                count, got.size(), first / pairs, first % pairs, got[first].y[0], got[first].y[1], got[first].cb,
                got[first].cr, want[first].y[0], want[first].y[1], want[first].cb, want[first].cr);
  return text;
}

double OutputChecker::first_picture_after(double time) const {
  for (double t : picture_times_)
    if (t >= time) return t;
  return -1;
}

void OutputChecker::frame_done() {
  bool black = true;
  for (const auto& p : frame_)
    if (!is_black(p)) black = false;

  const int64_t input_frame = source_.frame_before(frame_time_ - 100 * period_);
  std::vector<itm::Pair422> blank_input(frame_.size(), itm::black_pair());
  const std::vector<itm::Pair422>& input = input_frame >= 0 ? source_.frame(input_frame) : blank_input;

  // Each hypothesis branches on a pending commit and, while relaxed, on the frame's lock and SDRAM state
  std::vector<itm::FrameInput> variants;
  if (relaxed_)
    variants = {{true, base_absent_}, {true, true}, {false, false}};
  else
    variants = {itm::FrameInput{true, base_absent_ || sdram_error_}};
  const size_t after_loss = variants.size();
  if (relaxed_ && loss_between_frames_) variants.push_back({true, base_absent_});

  std::vector<Hypothesis> starts;
  for (auto& h : hypotheses_) {
    starts.push_back(h);
    if (h.commits < pending_.size()) {
      const PendingCommit& commit = pending_[h.commits];
      auto branch = std::make_shared<itm::Channel>(*h.channel);
      if (branch->load_idle_half(commit.kind, commit.entries) && branch->commit(commit.kind))
        starts.push_back({branch, h.commits + 1, frame_time_});
    }
  }

  std::vector<Hypothesis> matched, all;
  std::vector<itm::Pair422> first_expected;
  std::string matched_kinds;
  for (auto& start : starts) {
    for (size_t v = 0; v < variants.size(); ++v) {
      const itm::FrameInput& variant = variants[v];
      // The loss is modelled as an unlocked frame run just before this one
      std::shared_ptr<itm::Channel> before = start.channel;
      if (v >= after_loss) {
        before = std::make_shared<itm::Channel>(*start.channel);
        before->process_frame(input, itm::FrameInput{false, false});
      }
      Hypothesis next{std::make_shared<itm::Channel>(*before), start.commits, start.taken_at};
      itm::FrameTrace trace;
      std::vector<itm::Pair422> expected = next.channel->process_frame(input, variant, &trace);
      if (!trace.stored_base.empty() && (same_frame(expected, frame_) || (!relaxed_ && first_expected.empty())))
        stored_base_ = trace.stored_base;
      if (wrong_ && !expected.empty()) expected[0].y[0] ^= 1;
      if (first_expected.empty()) first_expected = expected;
      if (same_frame(expected, frame_)) {
        const char kind =
            trace.stored_base.empty() ? 'U' : trace.parameters.valid ? (trace.base_ok ? 'F' : 'C') : 'G';
        if (matched_kinds.find(kind) == std::string::npos) matched_kinds += kind;
        if (matched.empty()) {
          last_.valid = true;
          last_.before = before;
          last_.variant = variant;
          last_.input = input;
          last_.captured = frame_;
          last_.trace = std::move(trace);
        }
        matched.push_back(next);
      }
      all.push_back(next);
    }
  }

  if (!matched.empty()) {
    hypotheses_ = matched;
    const itm::FrameTrace& t = last_.trace;
    if (t.stored_base.empty())
      kinds_ += 'U';
    else
      kinds_ += t.parameters.valid ? (t.base_ok ? 'F' : 'C') : 'G';
    frame_rolled_.push_back(t.stored_base.empty() ? 0 : int(t.rolloff_count));
    if (!t.stored_base.empty()) check_ceiling(black);
    if (black) {
      counts_.black += 1;
      history_ += 'B';
    } else {
      counts_.compared += 1;
      history_ += 'P';
      picture_times_.push_back(frame_time_);
      last_picture_time_ = frame_time_;
      if (!relaxed_ && input_frame >= 0)
        latencies_.insert(std::lround((frame_time_ - source_.frame_time(input_frame)) / period_));
    }
  } else if (relaxed_) {
    kinds_ += '-';
    frame_rolled_.push_back(-1);
    counts_.skipped += 1;
    history_ += '?';
    hypotheses_ = all;
  } else {
    kinds_ += '-';
    frame_rolled_.push_back(-1);
    counts_.mismatched += 1;
    history_ += 'X';
    report_.error("output " + std::to_string(channel_) + " frame from input frame " + std::to_string(input_frame) +
                  ": " + describe_mismatch(frame_, first_expected));
    hypotheses_.assign(all.begin(), all.begin() + 1);
  }
  matched_kinds_.push_back(matched_kinds);
  if (hypotheses_.size() > 24) hypotheses_.resize(24);
}

// Encoded ceiling E'(P) of a frame, and the Y' code of a grey pixel at it
namespace {

int32_t encoded_grey(itm::lf15 value, const itm::GamutSetup& setup, const itm::Tables& tables) {
  std::array<int32_t, 3> encoded;
  itm::gamut_encode({value, value, value}, setup, tables, encoded);
  return encoded[0];
}

int grey_code(int32_t encoded) {
  itm::OutputSums sums = itm::output_sums({encoded, encoded, encoded});
  return itm::output_pair(sums, sums).y[0];
}

}  // namespace

void OutputChecker::check_ceiling(bool black) {
  const itm::FrameTrace& t = last_.trace;
  const int32_t ceiling = encoded_grey(t.gamut.ceiling, t.gamut, tables_);
  const int bound = grey_code(ceiling);
  for (const auto& e : t.encoded)
    for (int c = 0; c < 3; ++c) model_ceiling_faults_ += e[size_t(c)] > ceiling;
  if (black) return;
  for (const auto& p : frame_) pin_ceiling_faults_ += (p.y[0] > bound) + (p.y[1] > bound);
}

// 0 P, 1 S, 2 w, 3 A, 4 slope, 5 knee, 6 peak, 7 rolled-off pixels, 8 E'(P), 9 Y' code of E'(P)
int OutputChecker::setup_value(int what) const {
  const itm::FrameTrace& t = last_.trace;
  const itm::ToneSetup& s = t.setup;
  switch (what) {
    case 0: return s.ceiling;
    case 1: return s.start;
    case 2: return s.width;
    case 3: return s.aim;
    case 4: return s.slope;
    case 5: return s.knee;
    case 6: return t.parameters.valid ? t.parameters.peak : 0;
    case 7: return int(t.rolloff_count);
    case 8: return encoded_grey(t.gamut.ceiling, t.gamut, tables_);
    case 9: return grey_code(encoded_grey(t.gamut.ceiling, t.gamut, tables_));
    default: return 0;
  }
}

// A white pixel shown at a LOG16 level gets exactly this LF15 value from the gain step
int OutputChecker::level_code(int level) const {
  return grey_code(encoded_grey(itm::ceiling_lf15(level, tables_), last_.trace.gamut, tables_));
}

// First pixel whose base and log luminance both sit at the frame's peak
int OutputChecker::peak_pixel() const {
  const itm::FrameTrace& t = last_.trace;
  if (!t.base_ok || !t.parameters.valid) return -1;
  for (size_t i = 0; i < t.base.size(); ++i)
    if (t.base[i] == t.parameters.peak && t.linear[i].logy == t.parameters.peak) return int(i);
  return -1;
}

int OutputChecker::shown_y(int pixel) const {
  if (pixel < 0 || size_t(pixel / 2) >= last_.captured.size()) return -1;
  return last_.captured[size_t(pixel / 2)].y[pixel % 2];
}

int OutputChecker::input_y(int pixel) const {
  if (pixel < 0 || size_t(pixel / 2) >= last_.input.size()) return -1;
  return last_.input[size_t(pixel / 2)].y[pixel % 2];
}

int OutputChecker::model_level(int pixel, bool rolled) const {
  const itm::FrameTrace& t = last_.trace;
  if (pixel < 0 || size_t(pixel) >= t.linear.size()) return 0;
  int32_t out = itm::tone_level(t.linear[size_t(pixel)].logy, t.base[size_t(pixel)], t.base_ok, t.setup,
                                last_.before->registers, tables_.curve.data());
  return rolled ? itm::rolloff_level(out, t.setup, tables_) : out;
}

int OutputChecker::max_encoded() const {
  int32_t top = 0;
  for (const auto& e : last_.trace.encoded) top = std::max({top, e[0], e[1], e[2]});
  return top;
}

int OutputChecker::differences_with_control(uint32_t control) const {
  if (!last_.valid) return -1;
  itm::Channel channel(*last_.before);
  channel.registers.control = itm::stored_control(control);
  std::vector<itm::Pair422> expected = channel.process_frame(last_.input, last_.variant);
  int count = 0;
  for (size_t i = 0; i < expected.size() && i < last_.captured.size(); ++i)
    count += !same_pair(expected[i], last_.captured[i]);
  return count;
}

int OutputChecker::differences_with_range(const std::vector<int32_t>& entries) const {
  if (!last_.valid || entries.size() != tables_.phi.size()) return -1;
  itm::Tables other = tables_;
  other.phi = entries;
  itm::Geometry geometry;
  geometry.h_active = raster_.h_active;
  geometry.v_active = raster_.v_active;
  itm::Channel with(geometry, other), without(geometry, tables_);
  with.registers = last_.before->registers;
  without.registers = last_.before->registers;
  std::vector<itm::Pair422> changed, kept;
  for (int k = 0; k < 3; ++k) {
    changed = with.process_frame(last_.input, last_.variant);
    kept = without.process_frame(last_.input, last_.variant);
  }
  int count = 0;
  for (size_t i = 0; i < changed.size() && i < kept.size(); ++i) count += !same_pair(changed[i], kept[i]);
  return count;
}

int OutputChecker::logy(int pixel) const {
  const itm::FrameTrace& t = last_.trace;
  return pixel >= 0 && size_t(pixel) < t.linear.size() ? int(t.linear[size_t(pixel)].logy) : 0;
}

int OutputChecker::within_reference(bool shown, int& pixels, int& worst) const {
  pixels = 0;
  worst = 0;
  if (!last_.valid) return -1;
  itm::Geometry geometry;
  geometry.h_active = raster_.h_active;
  geometry.v_active = raster_.v_active;
  itm::Channel model(geometry, tables_);
  itm::reference::Channel reference(geometry);
  model.registers = last_.before->registers;
  reference.registers = last_.before->registers;
  std::vector<itm::Pair422> own;
  std::vector<itm::reference::Codes> exact;
  for (int k = 0; k < 3; ++k) {
    own = model.process_frame(last_.input, last_.variant);
    exact = reference.process_frame(last_.input, last_.variant);
  }
  const std::vector<itm::Pair422>& judged = shown ? last_.captured : own;
  int within = 0;
  for (size_t i = 0; i < judged.size() && i < exact.size(); ++i) {
    const itm::Pair422 rounded = itm::reference::round_codes(exact[i]);
    const int chroma = std::max(std::abs(int(judged[i].cb) - int(rounded.cb)), std::abs(int(judged[i].cr) - int(rounded.cr)));
    for (int p = 0; p < 2; ++p) {
      const int difference = std::max(std::abs(int(judged[i].y[p]) - int(rounded.y[p])), chroma);
      worst = std::max(worst, difference);
      within += difference <= 1;
      pixels += 1;
    }
  }
  return within;
}

bool OutputChecker::settle_commits(bool taken) {
  std::vector<Hypothesis> done;
  settled_commit_time_ = -1;
  for (auto& h : hypotheses_)
    if (h.commits == (taken ? pending_.size() : 0)) {
      if (taken) settled_commit_time_ = done.empty() || settled_commit_time_ == h.taken_at ? h.taken_at : -2;
      done.push_back({h.channel, 0});
    }
  pending_.clear();
  if (done.empty()) {
    for (auto& h : hypotheses_) h.commits = 0;
    return false;
  }
  hypotheses_ = done;
  return true;
}

// SDRAM contents
void SdramStore::write(int bank, int row, int column, uint32_t data, uint32_t mask) {
  uint32_t key = (uint32_t(bank) << 24) | (uint32_t(row) << 10) | uint32_t(column);
  uint16_t old = words_.count(key) ? words_[key] : 0;
  uint16_t keep = uint16_t((mask & 1 ? 0x00FF : 0) | (mask & 2 ? 0xFF00 : 0));
  words_[key] = uint16_t((old & keep) | (data & ~keep));
}

uint32_t SdramStore::read(int bank, int row, int column) const {
  auto found = words_.find((uint32_t(bank) << 24) | (uint32_t(row) << 10) | uint32_t(column));
  return found == words_.end() ? 0 : found->second;
}

bool SdramStore::written(int bank, int row, int column) const {
  return words_.count((uint32_t(bank) << 24) | (uint32_t(row) << 10) | uint32_t(column)) != 0;
}

}  // namespace tb
