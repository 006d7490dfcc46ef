// Video sources, output checkers and SDRAM contents of the top-level testbench
#pragma once

#include <cstdint>
#include <cstdlib>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "itm_model.h"
#include "patterns.h"

namespace tb {

struct Raster {
  int h_total = 160;
  int h_active = 64;
  int v_total = 24;
  int v_active = 16;
  int v_start = 4;
  int blank() const { return h_total - h_active; }
  int frame_samples() const { return h_total * v_total; }
};

// Timing words
uint32_t crc18_word(uint32_t crc, uint32_t word);
uint32_t xyz_code(bool vertical, bool horizontal);
uint32_t line_number_word(int line_number, int which);
uint32_t crc_word(uint32_t crc, int which);

class Report {
 public:
  void error(const std::string& text);
  int errors() const { return errors_; }
  const std::vector<std::string>& messages() const { return messages_; }

 private:
  int errors_ = 0;
  std::vector<std::string> messages_;
};

enum class CodeFault { none, single, two_bits, missing };

// Patterns of the testbench's own, for cases that the model's charts do not reach.
// Returns false for a name that is not one of them.
bool test_pattern(const itm::patterns::Case& test_case, std::vector<itm::Pair422>& frame);

// Cases separated by semicolons, each a pattern name followed by key=value parameters
std::vector<itm::patterns::Case> parse_cycle(const std::string& text);

class VideoSource {
 public:
  VideoSource(int channel, const Raster& raster, std::vector<itm::patterns::Case> cycle);

  // Sample 0 of line 0 of frame 0 falls on the clock edge at origin
  void start(double origin, double period);
  void set_period(double time, double period);
  uint32_t word(double time);

  void blank_between(double from, double to) { blank_from_ = from; blank_to_ = to; }
  void code_fault(int64_t frame, int line, bool sav, CodeFault fault) { faults_[{frame, line, sav}] = fault; }
  int faults_applied(CodeFault fault) const;

  bool has_frame(int64_t frame) const { return frame_times_.count(frame) != 0; }
  // Latest frame whose first active word left the source before time
  int64_t frame_before(double time) const;
  double frame_time(int64_t frame) const { return frame_times_.at(frame); }
  int64_t frame_at(double time) const;
  const std::vector<itm::Pair422>& frame(int64_t frame);
  // Frames not yet started take their content from this cycle
  void set_cycle(std::vector<itm::patterns::Case> cycle) { cycle_ = std::move(cycle); }

  int channel() const { return channel_; }
  double period() const { return period_; }

 private:
  uint32_t timing_word(int64_t frame, int line, int sample);

  int channel_;
  Raster raster_;
  std::vector<itm::patterns::Case> cycle_;
  std::map<int64_t, std::vector<itm::Pair422>> frames_;
  std::map<int64_t, double> frame_times_;
  std::map<std::tuple<int64_t, int, bool>, CodeFault> faults_;
  std::map<std::tuple<int64_t, int, bool>, CodeFault> applied_;
  bool started_ = false;
  double origin_ = 0;
  double period_ = 1;
  int64_t last_index_ = -1;
  double blank_from_ = -1, blank_to_ = -1;
  uint32_t crc_y_ = 0, crc_c_ = 0;
};

// Checks one output's words against the timing rules and the bit-exact model
class OutputChecker {
 public:
  OutputChecker(int channel, const Raster& raster, VideoSource& source, const itm::Tables& tables,
                Report& report);

  void word(uint32_t value, double time);
  void reference_pulse(double time) { reference_time_ = time; }
  void set_period(double period) { period_ = period; }

  // Scenario hooks
  void relax(bool on);
  void processing_reset();
  void expect_commit(itm::TableKind kind, const std::vector<int32_t>& entries);
  // Keeps the hypotheses that took every expected commit, or none of them, false if there are none such
  bool settle_commits(bool taken);
  // Time of the output frame whose base took the last settled commit, -1 if none was
  // taken and -2 if the hypotheses kept took it at different frames
  double settled_commit_time() const { return settled_commit_time_; }
  // Register word written at offset index of the channel's block, stored as the register
  // file stores it. Only the bits in mask change.
  void set_register(int index, uint32_t value, uint32_t mask = ~0u);
  void set_geometry(const Raster& raster);
  void wrong_expectation() { wrong_ = true; }
  void wrong_line_numbers() { line_offset_ = 1; }
  // The base layer is a stand-in that never marks a base valid
  void base_absent() { base_absent_ = true; }
  // Strict frames are expected with the SDRAM error held, so without the base layer
  void sdram_error(bool on) { sdram_error_ = on; }
  // Relaxed frames may also be locked frames that follow a loss between two frames, which
  // clears both valid flags without blacking a frame
  void loss_between_frames(bool on) { loss_between_frames_ = on; }

  struct Counts {
    int compared = 0;
    int black = 0;
    int skipped = 0;
    int mismatched = 0;
    int timing_errors = 0;
    int relaxed_timing = 0;
  };
  const Counts& counts() const { return counts_; }
  const std::set<long>& sav_offsets() const { return sav_offsets_; }
  const std::set<long>& latencies() const { return latencies_; }
  // Output frame state in order: 'B' black, 'P' picture matched, 'X' mismatch, '?' skipped
  const std::string& history() const { return history_; }
  double last_picture_time() const { return last_picture_time_; }
  double first_picture_after(double time) const;
  int hypotheses() const { return int(hypotheses_.size()); }
  const itm::Channel& model() const { return *hypotheses_.front().channel; }
  const std::vector<uint16_t>& stored_base() const { return stored_base_; }

  // The last matched frame: its settings, pixels and the model run again with other
  // registers. Levels are those of the default curve.
  int setup_value(int what) const;
  int level_code(int level) const;
  int peak_pixel() const;
  int shown_y(int pixel) const;
  int input_y(int pixel) const;
  int model_level(int pixel, bool rolled) const;
  int max_encoded() const;
  int differences_with_control(uint32_t control) const;
  // Pairs that a live range table of these entries would change, with the last frame's
  // input and registers run for three frames from reset
  int differences_with_range(const std::vector<int32_t>& entries) const;
  int logy(int pixel) const;
  // Pixels of the last matched frame whose Y and pair's Cb and Cr all lie within one code
  // of the double-precision reference with the default tables, run for three frames from
  // reset on that frame's input. With shown false the model's own output is judged instead
  // of the captured one. Returns -1 without a matched frame.
  int within_reference(bool shown, int& pixels, int& worst) const;
  // Frame kind in order: 'G' global curve, 'C' curve without base, 'F' full, 'U' unlocked, '-' no match
  const std::string& kinds() const { return kinds_; }
  // Every kind among the model states that matched each output frame, empty where none did
  const std::vector<std::string>& matched_kinds() const { return matched_kinds_; }
  // The model's rolled-off pixels of each output frame, -1 where no state matched
  const std::vector<int>& frame_rolled() const { return frame_rolled_; }
  // Pairs whose Y' at the pins exceeds the ceiling's code, and components of the model's
  // encode above E'(P), over every matched frame
  int pin_ceiling_faults() const { return pin_ceiling_faults_; }
  int model_ceiling_faults() const { return model_ceiling_faults_; }

 private:
  void timing_error(const std::string& text);
  void end_of_line();
  void frame_done();
  void check_ceiling(bool black);
  std::string describe_mismatch(const std::vector<itm::Pair422>& got, const std::vector<itm::Pair422>& want);

  int channel_;
  Raster raster_;
  VideoSource& source_;
  const itm::Tables& tables_;
  Report& report_;
  double period_ = 6734.0;

  // Stream state
  uint32_t history_words_[4] = {0, 0, 0, 0};
  bool synced_ = false;
  int position_ = 0;
  int line_number_ = 0;
  bool vertical_ = true;
  bool crc_valid_ = false;
  uint32_t crc_y_ = 0, crc_c_ = 0;
  double reference_time_ = -1;
  double line_active_time_ = 0;

  // Frame assembly
  bool in_frame_ = false;
  int frame_line_ = 0;
  double frame_time_ = 0;
  std::vector<itm::Pair422> frame_;
  std::vector<itm::Pair422> line_pairs_;

  // Model hypotheses
  struct Hypothesis {
    std::shared_ptr<itm::Channel> channel;
    size_t commits;
    double taken_at = -1;
  };
  std::vector<Hypothesis> hypotheses_;
  struct PendingCommit {
    itm::TableKind kind;
    std::vector<int32_t> entries;
  };
  std::vector<PendingCommit> pending_;
  double settled_commit_time_ = -1;
  bool relaxed_ = false;
  bool wrong_ = false;
  bool base_absent_ = false;
  bool sdram_error_ = false;
  bool loss_between_frames_ = false;
  int line_offset_ = 0;
  bool trace_ = std::getenv("TB_TRACE") != nullptr;

  struct LastFrame {
    bool valid = false;
    std::shared_ptr<itm::Channel> before;
    itm::FrameInput variant;
    std::vector<itm::Pair422> input;
    std::vector<itm::Pair422> captured;
    itm::FrameTrace trace;
  };
  LastFrame last_;
  std::string kinds_;
  std::vector<std::string> matched_kinds_;
  std::vector<int> frame_rolled_;
  int pin_ceiling_faults_ = 0;
  int model_ceiling_faults_ = 0;

  std::vector<uint16_t> stored_base_;
  Counts counts_;
  std::set<long> sav_offsets_;
  std::set<long> latencies_;
  std::string history_;
  std::vector<double> picture_times_;
  double last_picture_time_ = -1;
};

// SDRAM contents, written by the SDRAM model
class SdramStore {
 public:
  void write(int bank, int row, int column, uint32_t data, uint32_t mask);
  uint32_t read(int bank, int row, int column) const;
  bool written(int bank, int row, int column) const;
  void clear() { words_.clear(); }

 private:
  std::map<uint32_t, uint16_t> words_;
};

}  // namespace tb
