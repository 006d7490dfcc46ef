// DPI functions behind the SystemVerilog harness
#include <algorithm>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "host_model.h"
#include "svdpi.h"
#include "video_model.h"

namespace {

struct Environment {
  tb::Raster raster;
  tb::Report report;
  itm::Tables tables;
  std::vector<std::unique_ptr<tb::VideoSource>> sources;
  std::vector<std::unique_ptr<tb::OutputChecker>> checkers;
  std::unique_ptr<tb::HostModel> host;
  tb::SdramStore sdram;
};

std::unique_ptr<Environment> environment;

Environment& env() {
  if (!environment) {
    std::fprintf(stderr, "tb_setup was not called\n");
    std::abort();
  }
  return *environment;
}

// Frame content of each channel, in turn per frame
std::vector<itm::patterns::Case> pattern_cycle() {
  std::vector<itm::patterns::Case> cycle;
  const char* names[] = {"skin_texture", "bars", "hue_chart", "diagonal", "highlights", "near_black", "colour_ramps"};
  for (const char* name : names) {
    itm::patterns::Case c;
    c.name = name;
    c.pattern = name;
    cycle.push_back(c);
  }
  return cycle;
}

// Tables for uploads: 0 default curve, 1 curve raised by half a stop, 2 default range table,
// 3 range table with abs(phi) = 1537 at one entry, 4 range table with phi = 1 at d = 577,
// 5 default range table halved, 6 default curve steepened by a quarter, and from 7 on the
// contraction and generated tables of host_model.h
std::vector<int32_t> table(int id) {
  const itm::Tables& t = env().tables;
  std::vector<int32_t> entries;
  if (id >= tb::kRangeZeroOne) return tb::upload_table(id, t, env().report);
  switch (id) {
    case 0: return t.curve;
    case 1:
      entries = t.curve;
      for (auto& e : entries) e = std::min(e + 512, 32767);
      return entries;
    case 2: return t.phi;
    case 3:
      entries = t.phi;
      entries[1024 + 300] = 1537;
      return entries;
    case 4:
      entries = t.phi;
      entries[1024 + 577] = 1;
      return entries;
    case 5:
      entries = t.phi;
      for (auto& e : entries) e /= 2;
      return entries;
    case 6:
      entries = t.curve;
      for (auto& e : entries) e = std::clamp(e * 5 / 4, -32768, 32767);
      return entries;
    default: return {};
  }
}

}  // namespace

extern "C" {

// Setup
void tb_setup(int h_total, int h_active, int v_total, int v_active, int v_start) {
  environment = std::make_unique<Environment>();
  Environment& e = *environment;
  e.raster = {h_total, h_active, v_total, v_active, v_start};
  e.tables = itm::load_tables(itm::default_table_directory());
  for (int c = 0; c < 4; ++c) e.sources.push_back(std::make_unique<tb::VideoSource>(c, e.raster, pattern_cycle()));
  for (int c = 0; c < 4; ++c)
    e.checkers.push_back(std::make_unique<tb::OutputChecker>(c, e.raster, *e.sources[size_t(c)], e.tables, e.report));
  e.host = std::make_unique<tb::HostModel>(e.report);
}

void tb_error(const char* text) { env().report.error(text); }

int tb_errors() { return env().report.errors(); }

void tb_print_errors() {
  for (const auto& m : env().report.messages()) std::printf("  error: %s\n", m.c_str());
  if (env().report.errors() > int(env().report.messages().size()))
    std::printf("  and %d more errors\n", env().report.errors() - int(env().report.messages().size()));
}

// Sources
void tb_source_start(int c, double origin, double period) { env().sources.at(size_t(c))->start(origin, period); }
void tb_source_period(int c, double time, double period) { env().sources.at(size_t(c))->set_period(time, period); }
int tb_source_word(int c, double time) { return int(env().sources.at(size_t(c))->word(time)); }
void tb_source_blank(int c, double from, double to) { env().sources.at(size_t(c))->blank_between(from, to); }
void tb_source_fault(int c, long long frame, int line, int sav, int kind) {
  env().sources.at(size_t(c))->code_fault(frame, line, sav != 0, tb::CodeFault(kind));
}
void tb_source_patterns(int c, const char* text) {
  env().sources.at(size_t(c))->set_cycle(tb::parse_cycle(text));
}
long long tb_source_frame(int c, double time) { return env().sources.at(size_t(c))->frame_at(time); }
int tb_source_faults(int c, int kind) { return env().sources.at(size_t(c))->faults_applied(tb::CodeFault(kind)); }

// Output checkers
void tb_output_word(int c, int word, double time) { env().checkers.at(size_t(c))->word(uint32_t(word), time); }
void tb_reference_pulse(double time) {
  for (auto& checker : env().checkers) checker->reference_pulse(time);
}
void tb_output_period(double period) {
  for (auto& checker : env().checkers) checker->set_period(period);
}
void tb_checker_relax(int c, int on) {
  for (int i = 0; i < 4; ++i)
    if (c < 0 || c == i) env().checkers[size_t(i)]->relax(on != 0);
}
void tb_checker_processing_reset() {
  for (auto& checker : env().checkers) checker->processing_reset();
}
void tb_checker_register(int c, int index, int value) {
  env().checkers.at(size_t(c))->set_register(index, uint32_t(value));
}
void tb_checker_register_bits(int c, int index, int value, int mask) {
  env().checkers.at(size_t(c))->set_register(index, uint32_t(value), uint32_t(mask));
}
void tb_checker_base_absent() {
  for (auto& checker : env().checkers) checker->base_absent();
}
// Deliberately wrong expectations: 1 pixels, 2 line numbers, 3 answer addresses
void tb_checker_fault(int kind) {
  for (auto& checker : env().checkers) {
    if (kind == 1) checker->wrong_expectation();
    if (kind == 2) checker->wrong_line_numbers();
  }
  if (kind == 3) env().host->wrong_addresses();
}
void tb_checker_wrong() {
  for (auto& checker : env().checkers) checker->wrong_expectation();
}
void tb_checker_sdram_error(int c, int on) { env().checkers.at(size_t(c))->sdram_error(on != 0); }
void tb_checker_loss_between_frames(int c, int on) {
  env().checkers.at(size_t(c))->loss_between_frames(on != 0);
}
void tb_checker_expect_commit(int c, int kind, int table_id) {
  env().checkers.at(size_t(c))->expect_commit(itm::TableKind(kind), table(table_id));
}
int tb_checker_settle(int c, int taken) { return env().checkers.at(size_t(c))->settle_commits(taken != 0) ? 1 : 0; }
double tb_checker_commit_time(int c) { return env().checkers.at(size_t(c))->settled_commit_time(); }

// 0 compared, 1 black, 2 skipped, 3 mismatched, 4 timing errors, 5 relaxed timing errors
int tb_checker_count(int c, int what) {
  const auto& n = env().checkers.at(size_t(c))->counts();
  const int values[] = {n.compared, n.black, n.skipped, n.mismatched, n.timing_errors, n.relaxed_timing};
  return what >= 0 && what < 6 ? values[what] : -1;
}
int tb_checker_history_length(int c) { return int(env().checkers.at(size_t(c))->history().size()); }
void tb_checker_print(int c) {
  const auto& checker = *env().checkers.at(size_t(c));
  std::string offsets, latencies;
  for (long v : checker.sav_offsets()) offsets += " " + std::to_string(v);
  for (long v : checker.latencies()) latencies += " " + std::to_string(v);
  std::printf("  output %d: frames %s, SAV offsets%s, latencies%s\n", c, checker.history().c_str(), offsets.c_str(),
              latencies.c_str());
}
// SAV offset and latency sets, -1 when empty and -2 when they hold more than one value
long long tb_checker_sav_offset(int c) {
  const auto& s = env().checkers.at(size_t(c))->sav_offsets();
  return s.empty() ? -1 : s.size() > 1 ? -2 : *s.begin();
}
long long tb_checker_latency(int c) {
  const auto& s = env().checkers.at(size_t(c))->latencies();
  return s.empty() ? -1 : s.size() > 1 ? -2 : *s.begin();
}
double tb_checker_first_picture_after(int c, double time) {
  return env().checkers.at(size_t(c))->first_picture_after(time);
}
// Frame states since frame index from, as a count of the given letter
int tb_checker_history_count(int c, int from, int letter) {
  const std::string& h = env().checkers.at(size_t(c))->history();
  int count = 0;
  for (size_t i = size_t(std::max(from, 0)); i < h.size(); ++i)
    if (h[i] == char(letter)) count += 1;
  return count;
}

// State letter of one output frame, -1 for a frame not yet seen
int tb_checker_history_letter(int c, int index) {
  const std::string& h = env().checkers.at(size_t(c))->history();
  return index >= 0 && size_t(index) < h.size() ? int(h[size_t(index)]) : -1;
}

// Last matched frame of an output: its settings, pixels and the model's roll-off count
int tb_checker_setup(int c, int what) { return env().checkers.at(size_t(c))->setup_value(what); }
int tb_checker_level_code(int c, int level) { return env().checkers.at(size_t(c))->level_code(level); }
int tb_checker_peak_pixel(int c) { return env().checkers.at(size_t(c))->peak_pixel(); }
int tb_checker_shown_y(int c, int pixel) { return env().checkers.at(size_t(c))->shown_y(pixel); }
int tb_checker_input_y(int c, int pixel) { return env().checkers.at(size_t(c))->input_y(pixel); }
int tb_checker_model_level(int c, int pixel, int rolled) {
  return env().checkers.at(size_t(c))->model_level(pixel, rolled != 0);
}
int tb_checker_max_encoded(int c) { return env().checkers.at(size_t(c))->max_encoded(); }
int tb_checker_differences(int c, int control) {
  return env().checkers.at(size_t(c))->differences_with_control(uint32_t(control));
}
int tb_checker_range_differences(int c, int table_id) {
  return env().checkers.at(size_t(c))->differences_with_range(table(table_id));
}
int tb_checker_logy(int c, int pixel) { return env().checkers.at(size_t(c))->logy(pixel); }
// Per mille of the pixels within one code of the reference, of the captured frame (shown 1)
// or the model's (shown 0), and the worst difference in codes, -1 without a matched frame
int tb_checker_reference_share(int c, int shown, int* worst) {
  int pixels = 0;
  const int within = env().checkers.at(size_t(c))->within_reference(shown != 0, pixels, *worst);
  return within < 0 || pixels == 0 ? -1 : int(1000LL * within / pixels);
}
// A word of the base that the last matched frame stored, as a signed LOG16 value
int tb_checker_base_word(int c, int index) {
  const auto& base = env().checkers.at(size_t(c))->stored_base();
  return index >= 0 && size_t(index) < base.size() ? int(int16_t(base[size_t(index)])) : -32768;
}
int tb_checker_rolloff_count(int c) { return int(env().checkers.at(size_t(c))->model().last_rolloff_count()); }
int tb_checker_kind(int c, int index) {
  const std::string& k = env().checkers.at(size_t(c))->kinds();
  return index >= 0 && size_t(index) < k.size() ? int(k[size_t(index)]) : -1;
}
// Kinds that matched an output frame as bits: 1 G, 2 C, 4 F, 8 U
int tb_checker_kinds(int c, int index) {
  const auto& kinds = env().checkers.at(size_t(c))->matched_kinds();
  if (index < 0 || size_t(index) >= kinds.size()) return -1;
  int bits = 0;
  for (char k : kinds[size_t(index)]) bits |= k == 'G' ? 1 : k == 'C' ? 2 : k == 'F' ? 4 : 8;
  return bits;
}
int tb_checker_frame_rolled(int c, int index) {
  const auto& rolled = env().checkers.at(size_t(c))->frame_rolled();
  return index >= 0 && size_t(index) < rolled.size() ? rolled[size_t(index)] : -1;
}
// 0 pairs over the ceiling's code at the pins, 1 model components over E'(P)
int tb_checker_ceiling_faults(int c, int what) {
  const auto& checker = *env().checkers.at(size_t(c));
  return what == 0 ? checker.pin_ceiling_faults() : checker.model_ceiling_faults();
}

// Compares both base-layer buffers of a channel's bank with the base stored by the last
// matched frame. Returns the matching buffer, or -1.
int tb_sdram_check_base(int c) {
  Environment& e = env();
  const auto& base = e.checkers.at(size_t(c))->stored_base();
  const int columns = e.raster.h_active / 4, rows = e.raster.v_active / 4;
  if (base.size() != size_t(columns * rows)) return -1;
  for (int buffer = 0; buffer < 2; ++buffer) {
    bool same = true;
    for (int r = 0; r < rows && same; ++r)
      for (int k = 0; k < columns && same; ++k)
        same = e.sdram.read(c, buffer * 512 + r, k) == base[size_t(r * columns + k)];
    if (same) return buffer;
  }
  for (int buffer = 0; buffer < 2; ++buffer) {
    std::string text = "channel " + std::to_string(c) + " buffer " + std::to_string(buffer) + ", row 0:";
    for (int k = 0; k < columns; ++k) {
      char word[16];
      std::snprintf(word, sizeof word, " %04x/%04x", e.sdram.read(c, buffer * 512, k), base[size_t(k)]);
      text += word;
    }
    std::printf("  SDRAM against model: %s\n", text.c_str());
  }
  return -1;
}

// SDRAM contents
void tb_sdram_write(int bank, int row, int column, int data, int mask) {
  env().sdram.write(bank, row, column, uint32_t(data), uint32_t(mask));
}
int tb_sdram_read(int bank, int row, int column) { return int(env().sdram.read(bank, row, column)); }
void tb_sdram_clear() { env().sdram.clear(); }

// Host
int tb_host_write(int address, int data, double time, int spoil) {
  return env().host->register_write(uint32_t(address), uint32_t(data), time, tb::Spoil(spoil));
}
int tb_host_read(int address, double time, int spoil) {
  return env().host->register_read(uint32_t(address), time, tb::Spoil(spoil));
}
int tb_table_size(int table_id) { return int(table(table_id).size()); }
int tb_table_first_break(int table_id) { return tb::range_rule_break(table(table_id)); }
int tb_table_entry(int table_id, int index) {
  const std::vector<int32_t> entries = table(table_id);
  return index >= 0 && size_t(index) < entries.size() ? entries[size_t(index)] : 0;
}
int tb_host_upload(int c, int kind, int commit, int table_id, double time, int cut_after, int spoil) {
  return env().host->upload(c, kind, commit != 0, table(table_id), time, cut_after, tb::Spoil(spoil));
}
int tb_host_statistics(int c, double time) { return env().host->statistics_read(c, time); }
int tb_host_answered(int tag) { return env().host->answered(tag) ? 1 : 0; }
int tb_host_outcome(int tag) { return env().host->answered(tag) ? env().host->answer(tag).outcome : -1; }
int tb_host_data(int tag) { return int(env().host->answer(tag).data); }
int tb_host_payload(int tag, int index) {
  const auto& p = env().host->answer(tag).payload;
  return index >= 0 && size_t(index) < p.size() ? p[size_t(index)] : -1;
}
int tb_host_interrupts() { return int(env().host->interrupts().size()); }
int tb_host_interrupt(int i) { return int(env().host->interrupts().at(size_t(i))); }
int tb_host_waiting() { return int(env().host->words_waiting()); }
void tb_host_final() { env().host->final_check(); }
void tb_host_link_reset() { env().host->link_reset(); }

// Bridge
int tb_bridge_ready() { return env().host->word_ready() ? 1 : 0; }
int tb_bridge_word() { return env().host->word_ready() ? env().host->next_word() : 0; }
void tb_bridge_pop() {
  if (env().host->word_ready()) env().host->pop_word();
}
void tb_bridge_receive(int word, double time) { env().host->receive(uint16_t(word), time); }
}
