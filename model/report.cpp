// Model against the double-precision reference on the generated cases
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

#include "itm_model.h"
#include "patterns.h"
#include "reference.h"

using namespace itm;

namespace {

constexpr double kShareTarget = 0.99;
constexpr double kFollowTolerance = 1.0 / 16.0;
constexpr int kFollowBound = 8;
constexpr double kRampTolerance = 4.0 / 128.0;
constexpr size_t kListedMisses = 60;
constexpr int kFlatSpan = 64;
constexpr double kSteadyChroma = 0.025;

struct Miss {
  int frame, row, column;
  const char* component;
  int model, reference;
  double exact;
};

struct CaseResult {
  std::string name;
  long pixels = 0;
  long within = 0;
  int worst = 0;
  std::vector<Miss> misses;
  bool met = true;
};

// ICtCp hue angle in degrees of a PQ-encoded BT.2020 pixel
double pq_decode(double e) {
  const double m1 = 2610.0 / 16384.0, m2 = 2523.0 / 4096.0 * 128.0;
  const double c1 = 3424.0 / 4096.0, c2 = 2413.0 / 4096.0 * 32.0, c3 = 2392.0 / 4096.0 * 32.0;
  double x = std::pow(std::max(e, 0.0), 1.0 / m2);
  return std::pow(std::max(x - c1, 0.0) / (c2 - c3 * x), 1.0 / m1);
}

double pq_encode_unit(double y) {
  const double m1 = 2610.0 / 16384.0, m2 = 2523.0 / 4096.0 * 128.0;
  const double c1 = 3424.0 / 4096.0, c2 = 2413.0 / 4096.0 * 32.0, c3 = 2392.0 / 4096.0 * 32.0;
  double p = std::pow(std::max(y, 0.0), m1);
  return std::pow((c1 + c2 * p) / (1.0 + c3 * p), m2);
}

// Display light over 10,000 cd/m2 of one HLG component, inverse OETF then the OOTF of a
// 1,000 cd/m2 display, per component as in the encode table
double hlg_decode(double e) {
  const double a = 0.17883277, b = 1.0 - 4.0 * a, c = 0.5 - a * std::log(4.0 * a);
  e = std::clamp(e, 0.0, 1.0);
  double scene = e <= 0.5 ? e * e / 3.0 : (std::exp((e - c) / a) + b) / 12.0;
  return 0.1 * std::pow(scene, 1.2);
}

double decode(double e, bool hlg) { return hlg ? hlg_decode(e) : pq_decode(e); }

void ictcp(const std::array<double, 3>& encoded, bool hlg, double& hue, double& chroma) {
  double rgb[3];
  for (int c = 0; c < 3; ++c) rgb[c] = decode(encoded[c], hlg);
  double l = (1688 * rgb[0] + 2146 * rgb[1] + 262 * rgb[2]) / 4096.0;
  double m = (683 * rgb[0] + 2951 * rgb[1] + 462 * rgb[2]) / 4096.0;
  double s = (99 * rgb[0] + 309 * rgb[1] + 3688 * rgb[2]) / 4096.0;
  double lp = pq_encode_unit(l), mp = pq_encode_unit(m), sp = pq_encode_unit(s);
  double ct = (6610 * lp - 13613 * mp + 7003 * sp) / 4096.0;
  double cp = (17933 * lp - 17390 * mp - 543 * sp) / 4096.0;
  hue = std::atan2(cp, ct) * 180.0 / M_PI;
  chroma = std::hypot(ct, cp);
}

double hue_difference(double a, double b) {
  double d = std::fmod(a - b + 540.0, 360.0) - 180.0;
  return std::abs(d);
}

int settle(const std::vector<double>& value, const std::vector<double>& target, int from, int to, double tolerance) {
  int last_bad = from - 1;
  for (int n = from; n < to; ++n)
    if (std::abs(value[n] - target[n]) > tolerance) last_bad = n;
  return last_bad - from + 1;
}

double to_luminance(double e, bool hlg) { return 10000.0 * decode(e, hlg); }

// E'(P), the signal of a grey at the frame's ceiling
int32_t ceiling_signal(const GamutSetup& gamut, const Tables& tables) {
  std::array<int32_t, 3> encoded;
  gamut_encode({gamut.ceiling, gamut.ceiling, gamut.ceiling}, gamut, tables, encoded);
  return encoded[0];
}

struct Sweep {
  bool reached = false;
  double top = 0.0;
  int level_falls = 0;
  int code_falls = 0;
  int largest_fall = 0;
  int flat_span = 0;
  bool met = true;
};

// Grey pixels at every LOG16 level from -8 stops to white on a flat base, through the tone,
// gain, gamut and Y' steps with the case's registers. The knee sits at -8 stops and the slope
// at its limit, so the tone level runs from below S past the end of the table.
Sweep rolloff_sweep(const ChannelRegisters& registers, const Tables& tables) {
  ToneSetup setup = tone_setup(CurveParameters{}, registers, tables);
  setup.knee = -8192;
  setup.slope = kSlopeLimit;
  const GamutSetup gamut = gamut_setup(setup, registers);
  const int32_t* curve = tables.curve.data();
  Sweep sweep;
  int previous_code = -1;
  int32_t previous_level = INT32_MIN;
  int32_t run_start = 0;
  int32_t top_level = INT32_MIN;
  for (int32_t level = -8192; level <= 0; ++level) {
    lf15 grey = ceiling_lf15(level, tables);
    std::array<lf15, 3> rgb = {grey, grey, grey};
    int32_t logy = log_luminance(luminance(rgb), tables);
    int32_t out = tone_level(logy, 0, false, setup, registers, curve);
    int32_t rolled = rolloff_level(out, setup, tables);
    int32_t gain = tone_gain(logy, 0, false, setup, registers, curve, tables);
    std::array<lf15, 3> toned;
    for (int c = 0; c < 3; ++c) toned[c] = apply_gain(rgb[c], gain, tables);
    std::array<int32_t, 3> encoded;
    gamut_encode(toned, gamut, tables, encoded);
    int code = output_pair(output_sums(encoded), output_sums(encoded)).y[0];
    top_level = std::max(top_level, out);

    sweep.level_falls += rolled < previous_level;
    if (code < previous_code) {
      sweep.code_falls += 1;
      sweep.largest_fall = std::max(sweep.largest_fall, previous_code - code);
    }
    if (code != previous_code || rolled <= setup.start) run_start = rolled;
    if (rolled > setup.start) sweep.flat_span = std::max(sweep.flat_span, rolled - run_start);
    previous_code = code;
    previous_level = rolled;
  }
  sweep.reached = setup.rolloff && top_level > setup.start;
  sweep.top = double(top_level - setup.start) / (128 << setup.width);
  sweep.met = sweep.level_falls == 0 && sweep.largest_fall <= 1 && sweep.flat_span <= kFlatSpan;
  return sweep;
}

std::string or_unknown(const std::string& text) { return text.empty() ? "(unknown)" : text; }

}  // namespace

int main(int argc, char** argv) {
  std::string case_path = "../tests/cases/cases.txt";
  std::string out_dir = "../build/model/report";
  std::string commit;
  std::string command = "make -C model report";
  std::string case_table_dir;
  for (int i = 1; i + 1 < argc; i += 2) {
    std::string key = argv[i];
    if (key == "--cases")
      case_path = argv[i + 1];
    else if (key == "--out")
      out_dir = argv[i + 1];
    else if (key == "--commit")
      commit = argv[i + 1];
    else if (key == "--command")
      command = argv[i + 1];
    else if (key == "--case-tables")
      case_table_dir = argv[i + 1];
    else {
      std::cerr << "unknown option " << key << "\n";
      return 2;
    }
  }

  Tables tables;
  std::vector<patterns::Case> cases;
  try {
    tables = load_tables(default_table_directory());
    cases = patterns::read_cases(case_path);
  } catch (const std::exception& error) {
    std::cerr << "itm_report: " << error.what() << "\n";
    return 2;
  }
  if (std::system(("mkdir -p '" + out_dir + "'").c_str()) != 0) {
    std::cerr << "itm_report: cannot create " << out_dir << "\n";
    return 2;
  }

  std::vector<CaseResult> results;
  std::ostringstream r1_table, r2_table, hue_table, hue_columns, rolloff_table, rolled_hue_table;
  bool all_met = true;

  for (const patterns::Case& c : cases) {
    CaseResult result;
    result.name = c.name;
    Tables used;
    try {
      used = patterns::case_tables(c, tables, case_table_dir);
    } catch (const std::exception& error) {
      std::cerr << "itm_report: " << error.what() << "\n";
      return 2;
    }
    if (!range_table_accepted(used.phi)) {
      std::cerr << "itm_report: the range table of case " << c.name << " breaks a range table rule\n";
      return 2;
    }

    // Stated tables go in through the upload rules and are live from the first frame
    Channel model(c.geometry, tables);
    bool loaded = true;
    if (patterns::states_range(c))
      loaded = model.load_idle_half(TableKind::range, used.phi) && model.commit(TableKind::range);
    if (patterns::states_curve(c))
      loaded = loaded && model.load_idle_half(TableKind::curve, used.curve) && model.commit(TableKind::curve);
    if (!loaded) {
      std::cerr << "itm_report: the tables of case " << c.name << " were refused by the upload rules\n";
      return 2;
    }
    reference::Channel ref(c.geometry);
    reference::Channel ref_plain(c.geometry);
    for (reference::Channel* channel : {&ref, &ref_plain}) {
      channel->range = {c.parameter("range_a", 0.75), c.parameter("range_sigma", 0.75)};
      channel->curve_gain = c.parameter("curve_gain", 1.0);
    }
    patterns::apply_registers(c, model.registers);
    patterns::apply_registers(c, ref.registers);
    patterns::apply_registers(c, ref_plain.registers);
    const bool rolloff = model.registers.control & kControlRolloff;
    const bool hlg = model.registers.control & kControlHlg;
    int largest_code = 0;
    int32_t largest_component = 0;
    long above_ceiling = 0;
    long rolled_pixels = 0;
    long drift_count = 0;
    double drift_sum = 0, drift_max = 0, ref_drift_max = 0;
    ref_plain.registers.chroma_gain = 1024;

    const std::vector<Pair422> input = patterns::make_frame(c);
    const int width = c.geometry.h_active;
    const int pairs = width / 2;
    FrameTrace trace;
    reference::Trace ref_trace, plain_trace;

    for (int frame = 0; frame < c.frames; ++frame) {
      std::vector<Pair422> out = model.process_frame(input, FrameInput{}, &trace);
      std::vector<reference::Codes> exact = ref.process_frame(input, FrameInput{}, &ref_trace);
      ref_plain.process_frame(input, FrameInput{}, &plain_trace);
      for (const Pair422& pair : out) largest_code = std::max({largest_code, int(pair.y[0]), int(pair.y[1])});
      for (const auto& e : trace.encoded) largest_component = std::max({largest_component, e[0], e[1], e[2]});
      if (rolloff) {
        // Pixels whose chroma limit at the transfer's own peak would leave a component above P
        const int32_t bound = ceiling_signal(trace.gamut, used);
        GamutSetup unlimited = trace.gamut;
        unlimited.ceiling = hlg ? kHlgPeak : kPqPeak;
        std::array<int32_t, 3> e;
        for (const auto& rgb : trace.toned) {
          gamut_encode(rgb, unlimited, used, e);
          above_ceiling += std::max({e[0], e[1], e[2]}) > bound;
        }
        rolled_pixels += trace.rolloff_count;

        // Hue drift of the pixels that the roll-off changed
        for (size_t i = 0; i < trace.toned.size(); ++i) {
          int32_t level = tone_level(trace.linear[i].logy, trace.base[i], trace.base_ok, trace.setup,
                                     model.registers, used.curve.data());
          if (rolloff_level(level, trace.setup, used) == level) continue;
          double plain_hue, plain_chroma, hue, chroma, ref_hue, ref_chroma;
          ictcp(plain_trace.encoded[i], hlg, plain_hue, plain_chroma);
          if (plain_chroma < 0.01) continue;
          const auto& e = trace.encoded[i];
          ictcp({e[0] / 65536.0, e[1] / 65536.0, e[2] / 65536.0}, hlg, hue, chroma);
          ictcp(ref_trace.encoded[i], hlg, ref_hue, ref_chroma);
          double drift = hue_difference(hue, plain_hue);
          drift_sum += drift;
          drift_max = std::max(drift_max, drift);
          ref_drift_max = std::max(ref_drift_max, hue_difference(ref_hue, plain_hue));
          drift_count += 1;
        }
      }
      for (int row = 0; row < c.geometry.v_active; ++row) {
        for (int k = 0; k < pairs; ++k) {
          size_t i = size_t(row) * pairs + k;
          Pair422 rounded = reference::round_codes(exact[i]);
          for (int p = 0; p < 2; ++p) {
            struct Component {
              const char* name;
              int model, reference;
              double exact;
            } components[3] = {{"Y", out[i].y[p], rounded.y[p], exact[i].y[p]},
                               {"Cb", out[i].cb, rounded.cb, exact[i].cb},
                               {"Cr", out[i].cr, rounded.cr, exact[i].cr}};
            bool ok = true;
            for (const Component& component : components) {
              int difference = std::abs(component.model - component.reference);
              result.worst = std::max(result.worst, difference);
              if (difference > 1) {
                ok = false;
                result.misses.push_back({frame, row, 2 * k + p, component.name, component.model,
                                         component.reference, component.exact});
              }
            }
            result.pixels += 1;
            result.within += ok;
          }
        }
      }
    }
    double share = double(result.within) / double(result.pixels);
    result.met = share >= kShareTarget;

    // Levels against the ceiling and the sweep
    if (rolloff) {
      const int32_t bound = ceiling_signal(trace.gamut, used);
      const int code_bound = int(64 + ((224256LL * bound + (1 << 23)) >> 24));
      const bool held = largest_component <= bound && largest_code <= code_bound;
      const Sweep sweep = rolloff_sweep(model.registers, used);
      result.met = result.met && held && sweep.met;
      char top[32] = "not reached";
      if (sweep.reached) std::snprintf(top, sizeof top, "%.2f", sweep.top);
      char line[320];
      std::snprintf(line, sizeof line, "| %s | %s | %.0f | %g | %ld | %ld | %.0f | %.0f | %s | %s | %d | %d (%d) | %d | %s |\n",
                    c.name.c_str(), hlg ? "HLG" : "PQ", 203.0 * std::exp2(trace.setup.ceiling / 1024.0),
                    std::exp2(trace.setup.width - 3), rolled_pixels, above_ceiling,
                    to_luminance((largest_code - 64) / 876.0, hlg), to_luminance(largest_component / 65536.0, hlg),
                    held ? "yes" : "no", top, sweep.level_falls, sweep.code_falls, sweep.largest_fall, sweep.flat_span,
                    sweep.met ? "yes" : "no");
      rolloff_table << line;
      std::snprintf(line, sizeof line, "| %s | %ld | %.2f | %.2f | %.2f |\n", c.name.c_str(), drift_count,
                    drift_count ? drift_sum / drift_count : 0.0, drift_max, ref_drift_max);
      rolled_hue_table << line;
    }

    // Hue drift of the last frame on colour patterns
    const bool colour = c.pattern == "bars" || c.pattern == "hue_chart" || c.pattern == "skin";
    const bool colour_rolloff = colour || c.pattern == "skin_texture" || c.pattern == "colour_ramps" ||
                                c.pattern == "diagonal" || c.pattern == "saturated_highlights";
    if ((!hlg && !rolloff && colour) || (rolloff && colour_rolloff)) {
      double model_max = 0, model_sum = 0, ref_max = 0, ref_sum = 0, model_steady = 0, ref_steady = 0;
      long count = 0;
      std::array<double, 12> by_hue{};
      for (size_t i = 0; i < trace.encoded.size(); ++i) {
        double plain_hue, plain_chroma, hue, chroma, ref_hue, ref_chroma;
        ictcp(plain_trace.encoded[i], hlg, plain_hue, plain_chroma);
        if (plain_chroma < 0.01) continue;
        std::array<double, 3> model_encoded;
        for (int k = 0; k < 3; ++k) model_encoded[k] = trace.encoded[i][k] / 65536.0;
        ictcp(model_encoded, hlg, hue, chroma);
        ictcp(ref_trace.encoded[i], hlg, ref_hue, ref_chroma);
        double dm = hue_difference(hue, plain_hue), dr = hue_difference(ref_hue, plain_hue);
        model_max = std::max(model_max, dm);
        ref_max = std::max(ref_max, dr);
        if (plain_chroma >= kSteadyChroma) {
          model_steady = std::max(model_steady, dm);
          ref_steady = std::max(ref_steady, dr);
        }
        model_sum += dm;
        ref_sum += dr;
        count += 1;
        int column = int(i % size_t(width));
        int hue_index = std::min(column * 12 / width, 11);
        by_hue[hue_index] = std::max(by_hue[hue_index], dm);
      }
      if (c.pattern == "hue_chart") {
        hue_columns << "| " << c.name;
        for (double value : by_hue) {
          char cell[32];
          std::snprintf(cell, sizeof cell, " | %.1f", value);
          hue_columns << cell;
        }
        hue_columns << " |\n";
      }
      char line[256];
      std::snprintf(line, sizeof line, "| %s | %ld | %.2f | %.2f | %.2f | %.2f | %.2f | %.2f |\n", c.name.c_str(),
                    count, count ? model_sum / count : 0.0, model_max, count ? ref_sum / count : 0.0, ref_max,
                    model_steady, ref_steady);
      hue_table << line;
    }

    // R1 follow distance and R2 ramp exactness on line 0
    if (c.pattern == "step" || c.pattern == "ramp_step") {
      const int half = width / 2;
      std::vector<int32_t> fine(half), causal(half), anticausal(half), mean(half);
      std::vector<double> rx(half), rcausal, ranticausal, rmean;
      for (int n = 0; n < half; ++n) {
        fine[n] = half_fine(trace.linear[2 * n].logy, trace.linear[2 * n + 1].logy);
        rx[n] = 0.5 * (ref_trace.logy[2 * n] + ref_trace.logy[2 * n + 1]);
      }
      horizontal_passes(fine.data(), half, horizontal_table(used.phi.data()), causal.data(), anticausal.data(),
                        mean.data());
      reference::horizontal_passes(rx, rcausal, ranticausal, rmean, ref.range);
      std::vector<double> mx(half), mcausal(half), mmean(half);
      for (int n = 0; n < half; ++n) {
        mx[n] = fine[n] / 1024.0;
        mcausal[n] = causal[n] / 1024.0;
        mmean[n] = mean[n] / 1024.0;
      }
      const int edge = patterns::edge_sample(c);
      if (c.pattern == "step") {
        int model_causal = settle(mcausal, mx, edge, half, kFollowTolerance);
        int ref_causal = settle(rcausal, rx, edge, half, kFollowTolerance);
        int model_mean = settle(mmean, mx, edge, half, kFollowTolerance);
        int ref_mean = settle(rmean, rx, edge, half, kFollowTolerance);
        std::vector<double> base(width), logy(width);
        for (int column = 0; column < width; ++column) {
          base[column] = trace.base[column] / 1024.0;
          logy[column] = trace.linear[column].logy / 1024.0;
        }
        int model_full = settle(base, logy, 2 * edge, width, kFollowTolerance);
        bool met = model_causal <= ref_causal + 1 && model_mean <= ref_mean + 1 && model_causal <= kFollowBound;
        result.met = result.met && met;
        char line[256];
        std::snprintf(line, sizeof line, "| %s | %g | %d | %d | %d | %d | %d | %s |\n", c.name.c_str(),
                      c.parameter("stops", 0), model_causal, ref_causal, model_mean, ref_mean, model_full,
                      met ? "yes" : "no");
        r1_table << line;
      } else {
        double worst = 0, worst_state = 0;
        for (int n = 0; n < half; ++n) {
          worst = std::max(worst, std::abs(mcausal[n] - rcausal[n]));
          worst_state = std::max(worst_state, std::abs(mx[n] - mcausal[n]));
        }
        bool met = worst <= kRampTolerance;
        result.met = result.met && met;
        char line[256];
        std::snprintf(line, sizeof line, "| %s | %.1f | %.2f | %s |\n", c.name.c_str(), worst * 128.0,
                      worst_state * 128.0, met ? "yes" : "no");
        r2_table << line;
      }
    }

    all_met = all_met && result.met;
    results.push_back(result);

    std::ofstream misses(out_dir + "/" + c.name + ".misses");
    misses << "# frame row column component model reference exact\n";
    for (const Miss& m : result.misses)
      misses << m.frame << " " << m.row << " " << m.column << " " << m.component << " " << m.model << " "
             << m.reference << " " << m.exact << "\n";
  }

  // Summary
  std::ostringstream report;
  report << "# Model report\n\n";
  report << "Made by `" << command << "` at commit " << or_unknown(commit)
         << " from the case list " << case_path
         << ". Every case runs its frames (three unless the list says otherwise) through the bit-exact model "
            "and the double-precision reference with the reset register values, except those the case list sets. A pixel counts as within when its Y and its pair's Cb and Cr "
            "are each within one 10-bit code of the rounded reference. The target is "
         << kShareTarget * 100 << "% per case.\n\n";
  report << "## Output codes\n\n| Case | Pixels | Within one code | Share | Worst | Met |\n|---|---|---|---|---|---|\n";
  for (const CaseResult& r : results) {
    char line[256];
    std::snprintf(line, sizeof line, "| %s | %ld | %ld | %.3f%% | %d | %s |\n", r.name.c_str(), r.pixels, r.within,
                  100.0 * r.within / r.pixels, r.worst, r.met ? "yes" : "no");
    report << line;
  }
  report << "\n## Misses\n\n";
  bool any = false;
  for (const CaseResult& r : results) {
    if (r.misses.empty()) continue;
    any = true;
    // Runs of neighbouring columns with the same values share one line
    struct Run {
      Miss first;
      int last_column;
    };
    std::vector<Run> runs;
    for (const Miss& m : r.misses) {
      if (!runs.empty()) {
        Run& run = runs.back();
        const Miss& f = run.first;
        if (f.frame == m.frame && f.row == m.row && std::string(f.component) == m.component &&
            f.model == m.model && f.reference == m.reference && run.last_column + 1 == m.column) {
          run.last_column = m.column;
          continue;
        }
      }
      runs.push_back({m, m.column});
    }
    report << "### " << r.name << "\n\n" << r.misses.size() << " components off by more than one code, in "
           << runs.size() << " runs";
    if (runs.size() > kListedMisses)
      report << ". The first " << kListedMisses << " runs are below, and every miss is in " << r.name
             << ".misses beside the report in the run's output folder";
    report << ".\n\n";
    report << "| Frame | Row | Columns | Component | Model | Reference | Exact, first |\n|---|---|---|---|---|---|---|\n";
    for (size_t index = 0; index < runs.size() && index < kListedMisses; ++index) {
      const Miss& m = runs[index].first;
      std::string columns = std::to_string(m.column);
      if (runs[index].last_column != m.column) columns += " to " + std::to_string(runs[index].last_column);
      char line[256];
      std::snprintf(line, sizeof line, "| %d | %d | %s | %s | %d | %d | %.2f |\n", m.frame, m.row, columns.c_str(),
                    m.component, m.model, m.reference, m.exact);
      report << line;
    }
    report << "\n";
  }
  if (!any) report << "No component of any case is off by more than one code.\n\n";

  report << "## Hue drift\n\nHue is the ICtCp angle (BT.2100) of each pixel of the last frame, decoded from "
            "the PQ or HLG signal before 4:2:2. Drift is the angle between the pixel with chroma expansion and the "
            "reference pixel without it (gain 1.0), in degrees, over pixels whose unexpanded chroma is at "
            "least 0.01. The reference columns give the drift of the method itself. Where a case has the roll-off "
            "on, both have it, so the row includes any drift that the ceiling adds.\n\n"
            "The last two columns also leave out pixels whose unexpanded chroma is below "
         << kSteadyChroma
         << ". Pixel 1 of a pair takes the average of two chroma samples rounded to a whole code, where the "
            "reference averages exactly, and on the dark end of the colour ramps that half code alone turns the "
            "angle by up to 20 degrees (model/README.md, Hue drift near black).\n\n";
  report << "| Case | Pixels | Model mean | Model max | Reference mean | Reference max | Model max, chroma "
         << kSteadyChroma << " up | Reference max, chroma " << kSteadyChroma
         << " up |\n|---|---|---|---|---|---|---|---|\n"
         << hue_table.str();
  report << "\nLargest model drift per chart hue (BT.709 R'G'B' hue angle of the patch column), in degrees:\n\n"
            "| Case | 0 | 30 | 60 | 90 | 120 | 150 | 180 | 210 | 240 | 270 | 300 | 330 |\n"
            "|---|---|---|---|---|---|---|---|---|---|---|---|---|\n"
         << hue_columns.str();

  report << "\n## Roll-off\n\nEvery case with the roll-off on, with the effective ceiling P and the width W of its "
            "frames. Rolled pixels is the sum of CH_ROLLOFF_COUNT over the frames, and Above P counts the pixels "
            "of all frames that the chroma limit at the transfer's own peak would have left with a component "
            "above E'(P). The largest output of all frames is given in cd/m2, decoded from the largest Y' code "
            "and from the largest R'G'B' component at the gamut unit's output. The bound holds when no "
            "component exceeds E'(P) and no Y' code exceeds 64 + rnd(224256 x E'(P), 24).\n\n"
            "The sweep takes grey pixels at every LOG16 level from -8 stops to white, on a flat base, through "
            "the tone, gain, gamut and Y' steps of the model with the case's registers, but with the knee at "
            "-8 stops and the slope at its limit, so that the tone level out runs from below S past the end of "
            "the table. Top is its highest tone level as (out - S) / W, where the table ends at 4. The sweep is monotonic when the rolled level out' never "
            "falls as the input rises (Level falls), the Y' code never falls by more than one code (Y' falls, "
            "with the largest in codes), and above S no run of one Y' code spans more than "
         << kFlatSpan << " LOG16 steps of out' (Flat span), which a clip below P would break. One-code falls "
            "(Y' falls) are expected where the roll-off makes the gain fall as the input rises, because the "
            "gain on linear light rounds its LF15 product. A case meets its targets only with the bound held "
            "and a monotonic sweep.\n\n";
  report << "| Case | Transfer | P, cd/m2 | W, stops | Rolled pixels | Above P | Largest Y', cd/m2 "
            "| Largest component, cd/m2 | Bound held | Sweep top | Level falls | Y' falls (largest) | Flat span | Met |\n"
            "|---|---|---|---|---|---|---|---|---|---|---|---|---|---|\n"
         << rolloff_table.str();
  report << "\nHue drift of the pixels of all frames whose level the roll-off changed, measured as in the hue "
            "drift table above, in degrees. Pixels with an unexpanded chroma below 0.01 are left out.\n\n"
            "| Case | Pixels | Model mean | Model max | Reference max |\n|---|---|---|---|---|\n"
         << rolled_hue_table.str();

  report << "\n## Step following (R1)\n\nSamples are half-resolution loop samples after the step on line 0, "
            "counted until the pass stays within 1/16 stop of its input. The last column counts "
            "full-resolution pixels of the upsampled base of the previous frame. The model must follow "
            "within one sample of the reference, and its causal pass within "
         << kFollowBound << " samples.\n\n";
  report << "| Case | Stops | Causal, model | Causal, reference | Mean, model | Mean, reference | Base pixels | Met |\n"
            "|---|---|---|---|---|---|---|---|\n"
         << r1_table.str();
  report << "\n## Ramp into step (R2)\n\nLargest difference of the causal pass between model and reference "
            "on line 0, and largest residual of the model, both in loop codes (1/128 stop). The difference "
            "must stay within "
         << kRampTolerance * 128 << " codes.\n\n";
  report << "| Case | Model against reference | Largest residual | Met |\n|---|---|---|---|\n" << r2_table.str();
  report << "\nResult: " << (all_met ? "every target met" : "targets missed") << "\n";

  std::ofstream(out_dir + "/REPORT.md") << report.str();
  for (const CaseResult& r : results)
    std::printf("%-16s %7ld pixels  %8.3f%% within one code  worst %d  %s\n", r.name.c_str(), r.pixels,
                100.0 * r.within / r.pixels, r.worst, r.met ? "met" : "MISSED");
  std::printf("%s\n", all_met ? "itm_report: every target met" : "itm_report: targets missed");
  return all_met ? 0 : 1;
}
