// Colour charts, ramps, skin tones and step cases
#include "patterns.h"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace itm::patterns {

namespace {

constexpr double kReferenceWhite = 203.0;

struct Prime {
  double r, g, b;
};

uint16_t code(double value) { return uint16_t(std::clamp(std::floor(value + 0.5), 4.0, 1019.0)); }

// BT.709 narrow-range encoding of one R'G'B' pixel
Pixel444 encode709(const Prime& p) {
  double y = 0.2126 * p.r + 0.7152 * p.g + 0.0722 * p.b;
  return {code(64.0 + 876.0 * y), code(512.0 + 896.0 * (p.b - y) / 1.8556),
          code(512.0 + 896.0 * (p.r - y) / 1.5748)};
}

Pixel444 grey_code(double y) { return {code(y), 512, 512}; }

// Grey whose BT.1886 luminance is 2^stops of white
Pixel444 grey_stops(double stops) { return grey_code(64.0 + 876.0 * std::pow(std::exp2(stops), 1.0 / 2.4)); }

Prime from_hue(double hue_degrees, double saturation, double value) {
  double h = std::fmod(hue_degrees, 360.0) / 60.0;
  double c = value * saturation;
  double x = c * (1.0 - std::abs(std::fmod(h, 2.0) - 1.0));
  double m = value - c;
  Prime p{0, 0, 0};
  switch (int(h)) {
    case 0: p = {c, x, 0}; break;
    case 1: p = {x, c, 0}; break;
    case 2: p = {0, c, x}; break;
    case 3: p = {0, x, c}; break;
    case 4: p = {x, 0, c}; break;
    default: p = {c, 0, x}; break;
  }
  return {p.r + m, p.g + m, p.b + m};
}

using PixelFunction = Pixel444 (*)(const Case&, int row, int column);

Pixel444 bars(const Case& test_case, int row, int column) {
  static const Prime colours[8] = {{1, 1, 1}, {1, 1, 0}, {0, 1, 1}, {0, 1, 0},
                                   {1, 0, 1}, {1, 0, 0}, {0, 0, 1}, {0, 0, 0}};
  const Geometry& g = test_case.geometry;
  const Prime& c = colours[std::min(column * 8 / g.h_active, 7)];
  double level = row < g.v_active / 2 ? 0.75 : 1.0;
  return encode709({c.r * level, c.g * level, c.b * level});
}

Pixel444 hue_chart(const Case& test_case, int row, int column) {
  static const double saturations[4] = {0.25, 0.5, 0.75, 1.0};
  static const double values[2] = {0.5, 0.9};
  const Geometry& g = test_case.geometry;
  int hue = std::min(column * 12 / g.h_active, 11);
  int band = std::min(row * 8 / g.v_active, 7);
  return encode709(from_hue(30.0 * hue, saturations[band % 4], values[band / 4]));
}

Pixel444 grey_ramp(const Case& test_case, int, int column) {
  double low = test_case.parameter("low", 64), high = test_case.parameter("high", 940);
  return grey_code(low + (high - low) * column / (test_case.geometry.h_active - 1));
}

// Primaries and secondaries in bands, each ramping from code low to high
Pixel444 colour_ramps(const Case& test_case, int row, int column) {
  static const Prime directions[6] = {{1, 0, 0}, {0, 1, 0}, {0, 0, 1}, {0, 1, 1}, {1, 0, 1}, {1, 1, 0}};
  const Geometry& g = test_case.geometry;
  const Prime& d = directions[std::min(row * 6 / g.v_active, 5)];
  double low = (test_case.parameter("low", 64) - 64) / 876;
  double high = (test_case.parameter("high", 940) - 64) / 876;
  double v = low + (high - low) * column / (g.h_active - 1);
  return encode709({d.r * v, d.g * v, d.b * v});
}

Pixel444 near_black(const Case& test_case, int row, int column) {
  const Geometry& g = test_case.geometry;
  if (row < g.v_active / 2) return grey_code(64.0 + 36.0 * column / (g.h_active - 1));
  static const Prime tints[8] = {{0.03, 0.02, 0.02}, {0.02, 0.03, 0.02}, {0.02, 0.02, 0.03}, {0.05, 0.04, 0.03},
                                 {0.04, 0.05, 0.06}, {0.06, 0.03, 0.03}, {0.01, 0.01, 0.012}, {0.08, 0.07, 0.06}};
  return encode709(tints[std::min(column * 8 / g.h_active, 7)]);
}

Pixel444 highlights(const Case& test_case, int row, int column) {
  const Geometry& g = test_case.geometry;
  if (row < g.v_active / 2) return grey_code(700.0 + 240.0 * column / (g.h_active - 1));
  static const Prime colours[8] = {{1.0, 0.95, 0.9}, {0.9, 0.95, 1.0}, {1.0, 0.9, 0.7}, {0.95, 1.0, 0.85},
                                   {1.0, 0.8, 0.8}, {0.85, 0.9, 1.0}, {1.0, 1.0, 0.95}, {0.98, 0.98, 0.98}};
  return encode709(colours[std::min(column * 8 / g.h_active, 7)]);
}

Pixel444 skin(const Case& test_case, int row, int column) {
  static const Prime tones[8] = {{0.96, 0.82, 0.72}, {0.90, 0.72, 0.60}, {0.82, 0.62, 0.50}, {0.74, 0.54, 0.42},
                                 {0.62, 0.44, 0.33}, {0.50, 0.34, 0.25}, {0.38, 0.26, 0.19}, {0.28, 0.19, 0.14}};
  const Geometry& g = test_case.geometry;
  const Prime& t = tones[std::min(column * 8 / g.h_active, 7)];
  double shade = 0.7 + 0.3 * row / (g.v_active - 1);
  return encode709({t.r * shade, t.g * shade, t.b * shade});
}

// Skin tones with a fixed pseudo-random luma texture
Pixel444 skin_texture(const Case& test_case, int row, int column) {
  Pixel444 p = skin(test_case, row, column);
  uint32_t hash = uint32_t(row) * 73856093u ^ uint32_t(column) * 19349663u;
  hash = (hash ^ (hash >> 13)) * 0x5bd1e995u;
  int amplitude = int(test_case.parameter("texture", 8));
  int offset = int((hash >> 16) % uint32_t(2 * amplitude + 1)) - amplitude;
  p.y = uint16_t(std::clamp(int(p.y) + offset, 64, 940));
  return p;
}

// Diagonal ramp of hue and level
Pixel444 diagonal(const Case& test_case, int row, int column) {
  const Geometry& g = test_case.geometry;
  double u = double(column) / (g.h_active - 1), v = double(row) / (g.v_active - 1);
  return encode709(from_hue(360.0 * u, 0.6, 0.3 + 0.7 * (0.5 * u + 0.5 * v)));
}

// Level ramp from code low at the top left to high at the bottom right, grey unless a
// saturation is given
Pixel444 diagonal_ramp(const Case& test_case, int row, int column) {
  const Geometry& g = test_case.geometry;
  double low = test_case.parameter("low", 64), high = test_case.parameter("high", 940);
  double position = 0.5 * column / (g.h_active - 1) + 0.5 * row / (g.v_active - 1);
  double value = (low + (high - low) * position - 64) / 876;
  return encode709(from_hue(test_case.parameter("hue", 0), test_case.parameter("saturation", 0), value));
}

Pixel444 step(const Case& test_case, int, int column) {
  double stops = test_case.parameter("stops", 4.0), top = test_case.parameter("top", -0.5);
  return grey_stops(column / 2 < edge_sample(test_case) ? top - stops : top);
}

// Ramp of 20 loop codes per half-resolution sample into a 1000-code step
Pixel444 ramp_step(const Case& test_case, int, int column) {
  const double code_stops = 1.0 / 128.0;
  double direction = test_case.parameter("direction", 1.0);
  int edge = edge_sample(test_case);
  int ramp = int(test_case.parameter("ramp", 40));
  int n = column / 2;
  double start = direction > 0 ? -14.5 : -0.5;
  double level;
  if (n < edge - ramp)
    level = start;
  else if (n < edge)
    level = start + direction * 20.0 * code_stops * (n - (edge - ramp) + 1);
  else
    level = start + direction * (20.0 * ramp + 1000.0) * code_stops;
  return grey_stops(level);
}

// Saturated primaries and secondaries at four levels up to superwhite, each beside a white patch
Pixel444 saturated_highlights(const Case& test_case, int row, int column) {
  static const Prime colours[6] = {{1, 0, 0}, {1, 1, 0}, {0, 1, 0}, {0, 1, 1}, {0, 0, 1}, {1, 0, 1}};
  static const double levels[4] = {0.8, 0.9, 1.0, 1.09};
  const Geometry& g = test_case.geometry;
  const int slot = g.h_active / 6;
  const double level = levels[std::min(row * 4 / g.v_active, 3)];
  const int index = std::min(column / slot, 5);
  if (column - index * slot >= slot * 3 / 4) return encode709({level, level, level});
  const Prime& c = colours[index];
  return encode709({c.r * level, c.g * level, c.b * level});
}

// Grey ramp in stops down the frame, constant along each line
Pixel444 vertical_ramp(const Case& test_case, int row, int) {
  double stops = test_case.parameter("stops", 1.5), top = test_case.parameter("top", 0.0);
  return grey_stops(top - stops + stops * row / (test_case.geometry.v_active - 1));
}

// Grey step between two codes, code 65 beside white by default
Pixel444 dark_edge(const Case& test_case, int, int column) {
  const double low = test_case.parameter("low", 65), high = test_case.parameter("high", 940);
  return grey_code(column / 2 < edge_sample(test_case) ? low : high);
}

PixelFunction pattern_function(const std::string& name) {
  static const std::map<std::string, PixelFunction> functions = {
      {"bars", bars},     {"hue_chart", hue_chart}, {"grey_ramp", grey_ramp}, {"colour_ramps", colour_ramps},
      {"near_black", near_black}, {"highlights", highlights}, {"skin", skin}, {"skin_texture", skin_texture}, {"diagonal", diagonal}, {"diagonal_ramp", diagonal_ramp}, {"step", step},
      {"ramp_step", ramp_step}, {"saturated_highlights", saturated_highlights}, {"dark_edge", dark_edge},
      {"vertical_ramp", vertical_ramp}};
  auto found = functions.find(name);
  if (found == functions.end()) throw std::runtime_error("unknown pattern " + name);
  return found->second;
}

}  // namespace

double Case::parameter(const std::string& key, double fallback) const {
  auto found = parameters.find(key);
  return found == parameters.end() ? fallback : found->second;
}

int edge_sample(const Case& test_case) {
  return int(test_case.parameter("edge", test_case.geometry.h_active / 4));
}

std::vector<Case> read_cases(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open case list " + path);
  std::vector<Case> cases;
  std::string line;
  int line_number = 0;
  while (std::getline(file, line)) {
    line_number += 1;
    auto comment = line.find('#');
    if (comment != std::string::npos) line.erase(comment);
    std::istringstream words(line);
    Case c;
    if (!(words >> c.name)) continue;
    if (!(words >> c.pattern >> c.geometry.h_active >> c.geometry.v_active))
      throw std::runtime_error(path + ":" + std::to_string(line_number) + ": expected name pattern width height");
    std::string word;
    while (words >> word) {
      auto equals = word.find('=');
      if (equals == std::string::npos)
        throw std::runtime_error(path + ":" + std::to_string(line_number) + ": bad parameter " + word);
      std::string key = word.substr(0, equals);
      std::string text = word.substr(equals + 1);
      const bool luminance = text.size() > 2 && text.compare(text.size() - 2, 2, "cd") == 0;
      if (luminance) text.erase(text.size() - 2);
      size_t used = 0;
      double value = 0;
      try {
        value = std::stod(text, &used);
      } catch (const std::exception&) {
        used = 0;
      }
      if (used == 0 || used != text.size() || (luminance && value <= 0))
        throw std::runtime_error(path + ":" + std::to_string(line_number) + ": bad value in " + word);
      if (luminance) value = std::round(1024.0 * std::log2(value / kReferenceWhite));
      if (key == "frames")
        c.frames = int(value);
      else
        c.parameters[key] = value;
    }
    pattern_function(c.pattern);
    cases.push_back(c);
  }
  if (cases.empty()) throw std::runtime_error(path + ": no cases");
  return cases;
}

void apply_registers(const Case& test_case, ChannelRegisters& registers) {
  auto set = [&](const char* key, uint32_t& field) {
    field = uint32_t(int64_t(test_case.parameter(key, field))) & 0xFFFF;
  };
  if (test_case.parameter("hlg", 0) != 0) registers.control |= kControlHlg;
  if (test_case.parameter("rolloff", 0) != 0) registers.control |= kControlRolloff;
  set("chroma_gain", registers.chroma_gain);
  set("contrast_gain", registers.contrast_gain);
  set("target_peak", registers.target_peak);
  set("output_peak", registers.output_peak);
  set("width", registers.rolloff_width);
  set("knee_default", registers.knee_default);
  set("knee_min", registers.knee_min);
  set("knee_max", registers.knee_max);
  set("hl_fraction", registers.hl_fraction);
  if (test_case.parameters.count("local_contrast")) {
    registers.control &= ~kControlLocalContrast;
    if (test_case.parameter("local_contrast", 1) != 0) registers.control |= kControlLocalContrast;
  }
}

bool states_range(const Case& test_case) {
  return test_case.parameters.count("range_a") || test_case.parameters.count("range_sigma");
}

bool states_curve(const Case& test_case) { return test_case.parameters.count("curve_gain") != 0; }

namespace {

// The generator's command on the first line must match the case, so a stale file is refused
void check_header(const std::string& path, const std::string& option, const std::vector<double>& expected) {
  std::ifstream file(path);
  std::string line;
  std::getline(file, line);
  auto position = line.find(option + " ");
  std::istringstream words(position == std::string::npos ? "" : line.substr(position + option.size()));
  for (double value : expected) {
    double written = 0;
    if (!(words >> written) || std::abs(written - value) > 1e-9 * std::max(1.0, std::abs(value)))
      throw std::runtime_error(path + " was not generated with the parameters of its case");
  }
}

}  // namespace

Tables case_tables(const Case& test_case, const Tables& defaults, const std::string& directory) {
  Tables tables = defaults;
  if (!states_range(test_case) && !states_curve(test_case)) return tables;
  if (directory.empty())
    throw std::runtime_error("case " + test_case.name + " states its own tables, and no case table folder is given");
  const std::string stem = directory + "/" + test_case.name;
  if (states_range(test_case)) {
    const std::string path = stem + ".phi.hex";
    tables.phi = read_hex_table(path, 2048, 12, true);
    check_header(path, "--phi", {test_case.parameter("range_a", 0.75), test_case.parameter("range_sigma", 0.75)});
  }
  if (states_curve(test_case)) {
    const std::string path = stem + ".curve.hex";
    tables.curve = read_hex_table(path, 1024, 16, true);
    check_header(path, "--curve", {test_case.parameter("curve_gain", 1.0)});
  }
  return tables;
}

std::vector<Pair422> make_frame(const Case& test_case) {
  const Geometry& g = test_case.geometry;
  PixelFunction function = pattern_function(test_case.pattern);
  std::vector<Pair422> frame(size_t(g.h_active / 2) * g.v_active);
  for (int row = 0; row < g.v_active; ++row) {
    for (int k = 0; k < g.h_active / 2; ++k) {
      Pixel444 p0 = function(test_case, row, 2 * k);
      Pixel444 p1 = function(test_case, row, 2 * k + 1);
      frame[size_t(row) * (g.h_active / 2) + k] = Pair422{{p0.y, p1.y}, p0.cb, p0.cr};
    }
  }
  return frame;
}

}  // namespace itm::patterns
