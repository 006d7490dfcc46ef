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

void ictcp(const std::array<double, 3>& encoded, double& hue, double& chroma) {
  double rgb[3];
  for (int c = 0; c < 3; ++c) rgb[c] = pq_decode(encoded[c]);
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

void apply_parameters(const patterns::Case& c, ChannelRegisters& registers) {
  if (c.parameter("hlg", 0) != 0) registers.control |= kControlHlg;
  registers.chroma_gain = uint32_t(c.parameter("chroma_gain", registers.chroma_gain));
  registers.contrast_gain = uint32_t(c.parameter("contrast_gain", registers.contrast_gain));
}

std::string or_unknown(const std::string& text) { return text.empty() ? "(unknown)" : text; }

}  // namespace

int main(int argc, char** argv) {
  std::string case_path = "../tests/cases/cases.txt";
  std::string out_dir = "../build/model/report";
  std::string commit;
  std::string command = "make -C model report";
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
  std::ostringstream r1_table, r2_table, hue_table, hue_columns;
  bool all_met = true;

  for (const patterns::Case& c : cases) {
    CaseResult result;
    result.name = c.name;
    Channel model(c.geometry, tables);
    reference::Channel ref(c.geometry);
    reference::Channel ref_plain(c.geometry);
    apply_parameters(c, model.registers);
    apply_parameters(c, ref.registers);
    apply_parameters(c, ref_plain.registers);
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

    // Hue drift of the last frame, PQ only
    if (c.parameter("hlg", 0) == 0 && (c.pattern == "bars" || c.pattern == "hue_chart" || c.pattern == "skin")) {
      double model_max = 0, model_sum = 0, ref_max = 0, ref_sum = 0;
      long count = 0;
      std::array<double, 12> by_hue{};
      for (size_t i = 0; i < trace.encoded.size(); ++i) {
        double plain_hue, plain_chroma, hue, chroma, ref_hue, ref_chroma;
        ictcp(plain_trace.encoded[i], plain_hue, plain_chroma);
        if (plain_chroma < 0.01) continue;
        std::array<double, 3> model_encoded;
        for (int k = 0; k < 3; ++k) model_encoded[k] = trace.encoded[i][k] / 65536.0;
        ictcp(model_encoded, hue, chroma);
        ictcp(ref_trace.encoded[i], ref_hue, ref_chroma);
        double dm = hue_difference(hue, plain_hue), dr = hue_difference(ref_hue, plain_hue);
        model_max = std::max(model_max, dm);
        ref_max = std::max(ref_max, dr);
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
      std::snprintf(line, sizeof line, "| %s | %ld | %.2f | %.2f | %.2f | %.2f |\n", c.name.c_str(), count,
                    count ? model_sum / count : 0.0, model_max, count ? ref_sum / count : 0.0, ref_max);
      hue_table << line;
    }

    // R1 follow distance and R2 ramp exactness on line 0
    if (c.pattern == "step" || c.pattern == "ramp_step") {
      const int half = width / 2;
      std::vector<int32_t> x(half), fine(half), causal(half), anticausal(half), mean(half);
      std::vector<double> rx(half), rcausal, ranticausal, rmean;
      for (int n = 0; n < half; ++n) {
        x[n] = half_sample(trace.linear[2 * n].logy, trace.linear[2 * n + 1].logy);
        fine[n] = half_fine(trace.linear[2 * n].logy, trace.linear[2 * n + 1].logy);
        rx[n] = 0.5 * (ref_trace.logy[2 * n] + ref_trace.logy[2 * n + 1]);
      }
      horizontal_passes(x.data(), fine.data(), half, tables.phi.data(), causal.data(), anticausal.data(), mean.data());
      reference::horizontal_passes(rx, rcausal, ranticausal, rmean);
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
            "and the double-precision reference with the reset register values. A pixel counts as within when its Y and its pair's Cb and Cr "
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
      report << ". The first " << kListedMisses << " runs are below, and every miss is in "
             << out_dir << "/" << r.name << ".misses";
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
            "the PQ signal before 4:2:2. Drift is the angle between the pixel with chroma expansion and the "
            "reference pixel without it (gain 1.0), in degrees, over pixels whose unexpanded chroma is at "
            "least 0.01. The reference columns give the drift of the method itself.\n\n";
  report << "| Case | Pixels | Model mean | Model max | Reference mean | Reference max |\n|---|---|---|---|---|---|\n"
         << hue_table.str();
  report << "\nLargest model drift per chart hue (BT.709 R'G'B' hue angle of the patch column), in degrees:\n\n"
            "| Case | 0 | 30 | 60 | 90 | 120 | 150 | 180 | 210 | 240 | 270 | 300 | 330 |\n"
            "|---|---|---|---|---|---|---|---|---|---|---|---|---|\n"
         << hue_columns.str();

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
