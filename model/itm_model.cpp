// Bit-exact channel path, one function per unit
#include "itm_model.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <stdexcept>

#ifndef ITM_TABLE_DIR
#define ITM_TABLE_DIR "rtl/tables"
#endif

namespace itm {

namespace {

int64_t floor_shift(int64_t value, int bits) {
  if (bits <= 0) return value * (int64_t(1) << -bits);
  if (value >= 0) return value >> bits;
  return -((-value + (int64_t(1) << bits) - 1) >> bits);
}

int64_t round_shift(int64_t value, int bits) {
  if (bits <= 0) return value * (int64_t(1) << -bits);
  return floor_shift(value + (int64_t(1) << (bits - 1)), bits);
}

int64_t floor_divide(int64_t numerator, int64_t denominator) {
  int64_t quotient = numerator / denominator;
  if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0))) quotient -= 1;
  return quotient;
}

int leading_one(int64_t value) {
  int position = -1;
  while (value > 0) {
    value >>= 1;
    position += 1;
  }
  return position;
}

int64_t clamp64(int64_t value, int64_t low, int64_t high) { return std::min(std::max(value, low), high); }

int exponent_of(lf15 value) { return (value >> 10) & 31; }
int mantissa_of(lf15 value) { return value & 1023; }

// Mantissa with its hidden one and guard bits, aligned to the top exponent
int64_t aligned(lf15 value, int top_exponent, int guard_bits) {
  int exponent = exponent_of(value);
  if (exponent == 0) return 0;
  int shift = top_exponent - exponent;
  if (shift > 40) return 0;
  return (int64_t(1024 + mantissa_of(value)) << guard_bits) >> shift;
}

int top_exponent(const std::array<lf15, 3>& rgb) {
  return std::max({exponent_of(rgb[0]), exponent_of(rgb[1]), exponent_of(rgb[2])});
}

// Reciprocal-table quotient, an upper bound of numerator * 1024 / divisor
int64_t limit_quotient(int64_t numerator, int64_t divisor, const Tables& tables) {
  int s = leading_one(divisor);
  int64_t r = floor_shift(divisor << 10, s) - 1024;
  int64_t product = numerator * tables.recip[r];
  return (product + (int64_t(1) << (s + 1)) - 1) >> (s + 1);
}

}  // namespace

// Tables
std::string default_table_directory() {
  const char* overridden = std::getenv("ITM_TABLE_DIR");
  if (overridden && *overridden) return overridden;
  return ITM_TABLE_DIR;
}

std::vector<int32_t> read_hex_table(const std::string& path, int entries, int bits, bool is_signed) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open table " + path);
  std::vector<int32_t> values;
  std::string line;
  int line_number = 0;
  while (std::getline(file, line)) {
    line_number += 1;
    auto comment = line.find("//");
    if (comment != std::string::npos) line.erase(comment);
    std::istringstream words(line);
    std::string word;
    while (words >> word) {
      size_t used = 0;
      unsigned long value = 0;
      try {
        value = std::stoul(word, &used, 16);
      } catch (const std::exception&) {
        used = 0;
      }
      if (used != word.size() || value >= (1ul << bits))
        throw std::runtime_error(path + ":" + std::to_string(line_number) + ": bad entry '" + word + "'");
      int32_t entry = int32_t(value);
      if (is_signed && (value >> (bits - 1))) entry -= int32_t(1) << bits;
      values.push_back(entry);
    }
  }
  if (int(values.size()) != entries)
    throw std::runtime_error(path + ": " + std::to_string(values.size()) + " entries, expected " +
                             std::to_string(entries));
  return values;
}

Tables load_tables(const std::string& directory) {
  Tables tables;
  auto path = [&](const char* name) { return directory + "/" + name + ".hex"; };
  tables.bt1886 = read_hex_table(path("bt1886_lf15"), 1024, 15, false);
  tables.log2 = read_hex_table(path("log2_frac"), 1024, 10, false);
  tables.exp2 = read_hex_table(path("exp2_frac"), 1024, 10, false);
  tables.recip = read_hex_table(path("recip"), 1024, 12, false);
  tables.pq = read_hex_table(path("pq_encode"), 1024, 17, false);
  tables.hlg = read_hex_table(path("hlg_encode"), 1024, 17, false);
  tables.phi = read_hex_table(path("phi_default"), 2048, 12, true);
  tables.curve = read_hex_table(path("curve_default"), 1024, 16, true);
  tables.rolloff = read_hex_table(path("rolloff"), 1024, 18, false);
  return tables;
}

// Float helpers
int32_t sign_extend16(uint32_t value) {
  value &= 0xFFFF;
  return (value & 0x8000) ? int32_t(value) - 0x10000 : int32_t(value);
}

lf15 normalize_to_lf15(int64_t value, int exponent_offset) {
  if (value <= 0) return 0;
  int p = leading_one(value);
  int64_t mantissa = round_shift(value, p - 10);
  if (mantissa == 2048) {
    mantissa = 1024;
    p += 1;
  }
  int exponent = exponent_offset + p;
  if (exponent <= 0) return 0;
  if (exponent >= 32) return 0x7FFF;
  return lf15((exponent << 10) | (mantissa - 1024));
}

double lf15_value(lf15 value) {
  int exponent = exponent_of(value);
  if (exponent == 0) return 0.0;
  return std::ldexp(1.0 + mantissa_of(value) / 1024.0, exponent - 25);
}

// 4:2:2 to 4:4:4
void chroma_upsample(const Pair422* pairs, int pair_count, Pixel444* pixels) {
  for (int k = 0; k < pair_count; ++k) {
    const Pair422& next = pairs[std::min(k + 1, pair_count - 1)];
    pixels[2 * k] = {pairs[k].y[0], pairs[k].cb, pairs[k].cr};
    pixels[2 * k + 1] = {pairs[k].y[1], uint16_t((pairs[k].cb + next.cb + 1) >> 1),
                         uint16_t((pairs[k].cr + next.cr + 1) >> 1)};
  }
}

// Linearize
LinearPixel linearize(const Pixel444& pixel, const Tables& tables) {
  int64_t y = int64_t(pixel.y) - 64;
  int64_t u = int64_t(pixel.cb) - 512;
  int64_t v = int64_t(pixel.cr) - 512;

  int64_t r4096 = 4096 * y + 6306 * v;
  int64_t g4096 = 4096 * y - 750 * u - 1875 * v;
  int64_t b4096 = 4096 * y + 7431 * u;

  LinearPixel out{};
  const int64_t sums[3] = {r4096, g4096, b4096};
  for (int c = 0; c < 3; ++c) {
    int64_t position = clamp64(round_shift(sums[c], 9), 0, 8184);
    int64_t index = position >> 3;
    int64_t fraction = position & 7;
    lf15 low = lf15(tables.bt1886[index]);
    lf15 high = lf15(tables.bt1886[std::min<int64_t>(index + 1, 1023)]);
    int high_exponent = exponent_of(high);
    if (high_exponent == 0) {
      out.rgb[c] = 0;
      continue;
    }
    int64_t low_aligned = aligned(low, high_exponent, 4);
    int64_t high_aligned = int64_t(1024 + mantissa_of(high)) << 4;
    int64_t sum = low_aligned * (8 - fraction) + high_aligned * fraction;
    out.rgb[c] = normalize_to_lf15(sum, high_exponent - 17);
  }

  out.logy = log_luminance(luminance(out.rgb), tables);
  return out;
}

lf15 luminance(const std::array<lf15, 3>& rgb) {
  int top = top_exponent(rgb);
  if (top == 0) return 0;
  int64_t sum = 3483 * aligned(rgb[0], top, 2) + 11718 * aligned(rgb[1], top, 2) + 1183 * aligned(rgb[2], top, 2);
  return normalize_to_lf15(sum, top - 26);
}

int32_t log_luminance(lf15 y, const Tables& tables) {
  int exponent = exponent_of(y);
  if (exponent == 0) return kLogFloor;
  return (exponent - 25) * 1024 + tables.log2[mantissa_of(y)];
}

// Highlight statistics
int32_t histogram_bin(int32_t logy) { return int32_t(clamp64(floor_shift(logy + 14336, 8), 0, 63)); }

Statistics statistics(const int32_t* logy, int count, const ChannelRegisters& registers) {
  Statistics result;
  int64_t sum = 0;
  int32_t peak = kLogFloor;
  for (int i = 0; i < count; ++i) {
    result.histogram[histogram_bin(logy[i])] += 1;
    sum += logy[i];
    peak = std::max(peak, logy[i]);
  }
  result.peak = peak;
  result.mean = count > 0 ? int32_t(floor_divide(sum, count)) : kLogFloor;

  int64_t threshold = (int64_t(count) * (registers.hl_fraction & 0xFFFF)) >> 16;
  int64_t above = 0;
  int bin = 63;
  for (int k = 63; k >= 0; --k) {
    above += result.histogram[k];
    if (above >= threshold) {
      bin = k;
      break;
    }
  }
  int32_t level = -14336 + 256 * bin;
  result.knee = int32_t(clamp64(level, sign_extend16(registers.knee_min), sign_extend16(registers.knee_max)));
  return result;
}

// Base layer
int32_t half_sample(int32_t logy0, int32_t logy1) { return int32_t(floor_shift(int64_t(logy0) + logy1 + 8, 4)); }

int32_t half_fine(int32_t logy0, int32_t logy1) { return int32_t(floor_shift(int64_t(logy0) + logy1 + 1, 1)); }

// Entries round half toward zero and are held one LOG16 inside abs(s), or one loop step
// inside abs(k) for the coarse entries, so the residual of every pass decays to zero.
HorizontalTable horizontal_table(const int32_t* phi) {
  HorizontalTable table;
  table.fine.assign(kHorizontalFineEntries, 0);
  table.coarse.assign(2048, 0);
  auto entry = [phi](int32_t k) { return k >= -1024 && k < 1024 ? int64_t(phi[k + 1024]) : int64_t(0); };
  for (int32_t s = -kHorizontalFineRadius; s < kHorizontalFineRadius; ++s) {
    const int32_t k = int32_t(floor_shift(s, 3));
    const int64_t f = s & 7;
    const int64_t t = (8 - f) * entry(k) + f * entry(k + 1);
    const int64_t held = std::min<int64_t>((std::abs(t) + 3) >> 3, std::max(std::abs(s) - 1, 0));
    table.fine[size_t(s & (kHorizontalFineEntries - 1))] = int32_t(t < 0 ? -held : held);
  }
  for (int32_t k = -1024; k < 1024; ++k) {
    const int64_t u = entry(k) + entry(k + 1);
    const int64_t held = std::min<int64_t>((std::abs(u) + 7) >> 4, std::max(std::abs(k) - 1, 0));
    table.coarse[size_t(k + 1024)] = int32_t(kLog16PerStep * (u < 0 ? -held : held));
  }
  return table;
}

int32_t horizontal_residual(int32_t sum, const HorizontalTable& table) {
  const int32_t k = int32_t(floor_shift(sum, 3));
  if (k >= -kHorizontalFineRadius / 8 && k < kHorizontalFineRadius / 8)
    return table.fine[size_t(sum & (kHorizontalFineEntries - 1))];
  return table.coarse[size_t((k + 1024) & 2047)];
}

void horizontal_passes(const int32_t* z, int count, const HorizontalTable& table, int32_t* causal,
                       int32_t* anticausal, int32_t* mean) {
  int32_t residual = 0;
  for (int n = 0; n < count; ++n) {
    int32_t dz = z[n] - (n > 0 ? z[n - 1] : z[0]);
    residual = horizontal_residual(int32_t(clamp64(dz, kHorizontalLowerLimit, kHorizontalUpperLimit)) + residual, table);
    causal[n] = z[n] - residual;
  }

  residual = 0;
  for (int n = count - 1; n >= 0; --n) {
    int32_t dz = z[n] - (n < count - 1 ? z[n + 1] : z[count - 1]);
    residual = horizontal_residual(int32_t(clamp64(dz, kHorizontalLowerLimit, kHorizontalUpperLimit)) + residual, table);
    anticausal[n] = z[n] - residual;
  }

  for (int n = 0; n < count; ++n) mean[n] = int32_t(floor_shift(int64_t(causal[n]) + anticausal[n] + 1, 1));
}

// Residual in 1/8 LOG16, where one loop step of s is 64 units
int32_t vertical_residual(int32_t dv, int32_t previous, const int32_t* phi) {
  int64_t sum = kLog16PerStep * clamp64(dv, -kVerticalSaturation, kVerticalSaturation) + previous;
  int64_t k = floor_shift(sum, 6);
  int64_t f = sum & 63;
  int64_t low = phi[(k + 1024) & 2047];
  int64_t high = phi[(k + 1025) & 2047];
  int64_t t = 64 * low + f * (high - low);
  return int32_t(t < 0 ? -(-t >> 3) : t >> 3);
}

#ifdef ITM_RELEASE_1_2_LOOP
// Release 1.2 horizontal loop, which carries its residual in whole loop steps. Only the
// testbench's must-fail build defines ITM_RELEASE_1_2_LOOP.
namespace {

void release_1_2_passes(const int32_t* line, int count, const int32_t* phi, int32_t* causal, int32_t* anticausal,
                        int32_t* mean) {
  std::vector<int32_t> x(count), fine(count), phih(2048);
  for (int i = 0; i < 2048; ++i) {
    const int32_t step = std::min((std::abs(phi[i]) + 3) >> 3, std::max(std::abs(i - 1024) - 1, 0));
    phih[i] = phi[i] < 0 ? -step : step;
  }
  for (int n = 0; n < count; ++n) {
    x[n] = half_sample(line[2 * n], line[2 * n + 1]);
    fine[n] = half_fine(line[2 * n], line[2 * n + 1]);
  }

  int32_t residual = 0;
  for (int n = 0; n < count; ++n) {
    int32_t dx = x[n] - (n > 0 ? x[n - 1] : x[0]);
    residual = phih[(int32_t(clamp64(dx, -kPhiSaturation, kPhiSaturation)) + residual + 1024) & 2047];
    causal[n] = fine[n] - 8 * residual;
  }

  residual = 0;
  for (int n = count - 1; n >= 0; --n) {
    int32_t dx = x[n] - (n < count - 1 ? x[n + 1] : x[count - 1]);
    residual = phih[(int32_t(clamp64(dx, -kPhiSaturation, kPhiSaturation)) + residual + 1024) & 2047];
    anticausal[n] = fine[n] - 8 * residual;
  }

  for (int n = 0; n < count; ++n) mean[n] = int32_t(floor_shift(int64_t(causal[n]) + anticausal[n] + 1, 1));
}

}  // namespace
#endif

std::vector<uint16_t> base_layer(const int32_t* logy, const Geometry& geometry, const int32_t* phi,
                                 std::vector<int32_t>* block_means) {
  const int half_width = geometry.h_active / 2;
  const int quarter_width = geometry.h_active / 4;
  const int quarter_rows = geometry.v_active / 4;

  std::vector<int32_t> fine(half_width), causal(half_width), anticausal(half_width), h(half_width);
  const HorizontalTable table = horizontal_table(phi);
  std::vector<int64_t> block(quarter_width);
  std::vector<int32_t> previous(quarter_width), residual(quarter_width, 0);
  std::vector<uint16_t> words(size_t(quarter_rows) * quarter_width);
  if (block_means) block_means->assign(words.size(), 0);

  for (int row = 0; row < quarter_rows * 4; ++row) {
    const int32_t* line = logy + size_t(row) * geometry.h_active;
#ifdef ITM_RELEASE_1_2_LOOP
    release_1_2_passes(line, half_width, phi, causal.data(), anticausal.data(), h.data());
#else
    for (int n = 0; n < half_width; ++n) fine[n] = half_fine(line[2 * n], line[2 * n + 1]);
    horizontal_passes(fine.data(), half_width, table, causal.data(), anticausal.data(), h.data());
#endif

    if (row % 4 == 0) std::fill(block.begin(), block.end(), 0);
    for (int j = 0; j < quarter_width; ++j) block[j] += h[2 * j] + h[2 * j + 1];
    if (row % 4 != 3) continue;

    // Vertical recursion on the finished quarter row
    const int i = row / 4;
    for (int j = 0; j < quarter_width; ++j) {
      int32_t q = int32_t(floor_shift(block[j] + 4, 3));
      if (block_means) (*block_means)[size_t(i) * quarter_width + j] = q;
      int32_t dv = q - (i > 0 ? previous[j] : q);
      residual[j] = vertical_residual(dv, i > 0 ? residual[j] : 0, phi);
      previous[j] = q;
      int32_t base = int32_t(q - round_shift(residual[j], 3));
      words[size_t(i) * quarter_width + j] = uint16_t(base & 0xFFFF);
    }
  }
  return words;
}

int32_t base_upsample(const uint16_t* words, const Geometry& geometry, int row, int column) {
  const int quarter_width = geometry.h_active / 4;
  const int quarter_rows = geometry.v_active / 4;

  int pr = 2 * row - 3;
  int pc = 2 * column - 3;
  int i0 = int(floor_shift(pr, 3));
  int j0 = int(floor_shift(pc, 3));
  int fy = pr & 7;
  int fx = pc & 7;

  auto sample = [&](int i, int j) {
    i = std::min(std::max(i, 0), quarter_rows - 1);
    j = std::min(std::max(j, 0), quarter_width - 1);
    return int64_t(sign_extend16(words[size_t(i) * quarter_width + j]));
  };

  int64_t sum = (8 - fx) * (8 - fy) * sample(i0, j0) + fx * (8 - fy) * sample(i0, j0 + 1) +
                (8 - fx) * fy * sample(i0 + 1, j0) + fx * fy * sample(i0 + 1, j0 + 1);
  return int32_t(floor_shift(sum + 32, 6));
}

// Register storage
uint32_t stored_control(uint32_t written) { return written & 0x1F; }

uint32_t stored_output_peak(uint32_t written) {
  return uint32_t(clamp64(sign_extend16(written), kOutputPeakLow, kOutputPeakHigh)) & 0xFFFF;
}

uint32_t stored_rolloff_width(uint32_t written) { return std::min<uint32_t>(written & 7, 5); }

// Tone expansion
lf15 ceiling_lf15(int32_t ceiling, const Tables& tables) {
  int64_t exponent = floor_shift(ceiling, 10) + 25;
  if (exponent < 1 || exponent > 31) throw std::invalid_argument("ceiling outside the LF15 range");
  return lf15((exponent << 10) | tables.exp2[ceiling & 1023]);
}

int32_t rolloff_aim(int32_t target, const ToneSetup& setup, const Tables& tables) {
  const int w = setup.width;
  int32_t held = std::min(target, setup.ceiling - (8 << w));
  if (held <= setup.start) return target;
  int64_t y = int64_t(held - setup.start) << (9 - w);
  int64_t word = tables.rolloff[kRolloffEntries + (y >> 7)];
  int64_t x = 128 * (word & 4095) + (word >> 12) * (y & 127);
  return int32_t(setup.start + round_shift(x << w, 11));
}

int32_t rolloff_level(int32_t out, const ToneSetup& setup, const Tables& tables) {
  if (!setup.rolloff) return out;
  const int w = setup.width;
  int64_t u = int64_t(out) - setup.start;
  if (u <= 0) return out;
  int64_t index = kRolloffEntries - 1;
  int64_t position = 32;
  if (u < (int64_t(kRolloffEntries) << w)) {
    index = u >> w;
    position = (u << (5 - w)) & 31;
  }
  int64_t word = tables.rolloff[index];
  int64_t v = 32 * (word & 4095) + (word >> 12) * position;
  return int32_t(setup.start + round_shift(v << w, 10));
}

ToneSetup tone_setup(const CurveParameters& parameters, const ChannelRegisters& registers, const Tables& tables) {
  ToneSetup setup;
  setup.knee = parameters.valid ? parameters.knee : sign_extend16(registers.knee_default);
  int32_t peak = parameters.valid ? parameters.peak : 0;

  setup.hlg = registers.control & kControlHlg;
  setup.rolloff = registers.control & kControlRolloff;
  const int32_t transfer_peak = setup.hlg ? kHlgPeakLog : kPqPeakLog;
  const int32_t output_peak = int32_t(clamp64(sign_extend16(registers.output_peak), kOutputPeakLow, kOutputPeakHigh));
  setup.ceiling = std::min(output_peak, transfer_peak);
  setup.width = int(stored_rolloff_width(registers.rolloff_width));
  setup.start = setup.ceiling - (128 << setup.width);

  const int32_t target = sign_extend16(registers.target_peak);
  setup.aim = setup.rolloff ? rolloff_aim(target, setup, tables) : target;
  setup.gamut_ceiling = ceiling_lf15(setup.rolloff ? setup.ceiling : transfer_peak, tables);

  int64_t numerator = std::max<int64_t>(int64_t(setup.aim) - peak, 0);
  int64_t denominator = std::max<int64_t>(int64_t(peak) - setup.knee, 1024);
  setup.slope = int32_t(std::min<int64_t>(numerator * 1024 / denominator, kSlopeLimit));
  return setup;
}

int32_t tone_gain(int32_t logy, int32_t base, bool base_ok, const ToneSetup& setup,
                  const ChannelRegisters& registers, const int32_t* curve, const Tables& tables, bool* changed) {
  int32_t out = tone_level(logy, base, base_ok, setup, registers, curve);
  int32_t rolled = rolloff_level(out, setup, tables);
  if (changed) *changed = rolled != out;
  return int32_t(clamp64(int64_t(rolled) - logy, -32768, 32767));
}

int32_t tone_level(int32_t logy, int32_t base, bool base_ok, const ToneSetup& setup,
                   const ChannelRegisters& registers, const int32_t* curve) {
  int64_t b = base_ok ? base : logy;
  int64_t detail = logy - b;

  int64_t u = clamp64(b - setup.knee + 8192, 0, 16368);
  int64_t index = u >> 4;
  int64_t fraction = u & 15;
  int64_t low = curve[index];
  int64_t high = curve[std::min<int64_t>(index + 1, 1023)];
  int64_t shape = low + round_shift((high - low) * fraction, 4);
  int64_t boost = round_shift(shape * setup.slope, 10);

  int64_t gain = (registers.control & kControlLocalContrast) ? (registers.contrast_gain & 0x3FF) : 256;
  return int32_t(b + boost + round_shift(gain * detail, 8));
}

lf15 apply_gain(lf15 value, int32_t gain, const Tables& tables) {
  int exponent = exponent_of(value);
  if (exponent == 0) return 0;
  int64_t k = floor_shift(gain, 10);
  int64_t f = gain & 1023;
  int64_t product = int64_t(1024 + mantissa_of(value)) * (1024 + tables.exp2[f]);

  int64_t mantissa;
  int64_t out_exponent;
  if (product >= (int64_t(1) << 21)) {
    mantissa = round_shift(product, 11);
    out_exponent = exponent + k + 1;
  } else {
    mantissa = round_shift(product, 10);
    out_exponent = exponent + k;
  }
  if (mantissa == 2048) {
    mantissa = 1024;
    out_exponent += 1;
  }
  if (out_exponent <= 0) return 0;
  if (out_exponent >= 32) return 0x7FFF;
  return lf15((out_exponent << 10) | (mantissa - 1024));
}

// Gamut expansion and encode
GamutSetup gamut_setup(const ToneSetup& tone, const ChannelRegisters& registers) {
  return {registers.chroma_gain, tone.hlg, tone.gamut_ceiling};
}

void gamut_encode(const std::array<lf15, 3>& rgb, const GamutSetup& setup, const Tables& tables,
                  std::array<int32_t, 3>& encoded) {
  int top = top_exponent(rgb);
  if (top == 0) {
    encoded = {0, 0, 0};
    return;
  }

  int64_t a[3] = {aligned(rgb[0], top, 2), aligned(rgb[1], top, 2), aligned(rgb[2], top, 2)};
  int64_t t[3] = {
      round_shift(10279 * a[0] + 5395 * a[1] + 710 * a[2], 14),
      round_shift(1132 * a[0] + 15066 * a[1] + 186 * a[2], 14),
      round_shift(269 * a[0] + 1442 * a[1] + 14673 * a[2], 14),
  };
  int64_t yn = round_shift(4304 * t[0] + 11108 * t[1] + 972 * t[2], 14);

  // Chroma limit
  const bool hlg = setup.hlg;
  const lf15 peak = setup.ceiling;
  int peak_exponent = exponent_of(peak);
  int64_t peak_mantissa = int64_t(1024 + mantissa_of(peak)) << 2;
  int64_t peak_aligned;
  if (top >= peak_exponent)
    peak_aligned = peak_mantissa >> (top - peak_exponent);
  else
    peak_aligned = std::min<int64_t>(peak_mantissa << std::min(peak_exponent - top, 20), int64_t(1) << 15);

  int64_t cmin = std::min({t[0], t[1], t[2]});
  int64_t cmax = std::max({t[0], t[1], t[2]});
  int64_t kneg = cmin < yn ? limit_quotient(yn, yn - cmin, tables) : 4095;
  int64_t kpos;
  if (peak_aligned >= (int64_t(1) << 15) || cmax <= yn)
    kpos = 4095;
  else if (peak_aligned <= yn)
    kpos = 0;
  else
    kpos = limit_quotient(peak_aligned - yn, cmax - yn, tables);
  int64_t k = std::min({int64_t(setup.chroma_gain & 0xFFF), kneg, kpos, int64_t(4095)});
  int64_t ceiling = std::min<int64_t>(peak_aligned, (int64_t(1) << 15) - 1);

  // Encode
  const std::vector<int32_t>& transfer = hlg ? tables.hlg : tables.pq;
  for (int c = 0; c < 3; ++c) {
    int64_t value = clamp64(yn + round_shift(k * (t[c] - yn), 10), 0, ceiling);
    if (value == 0) {
      encoded[c] = 0;
      continue;
    }
    int s = leading_one(value);
    int binade = s + top - 11;
    if (binade < 0) {
      encoded[c] = 0;
      continue;
    }
    int64_t fraction = (value << (17 - s)) & 0x1FFFF;
    int64_t index = std::min<int64_t>(32 * binade + (fraction >> 12), 1023);
    int64_t f = (fraction >> 4) & 255;
    int64_t low = transfer[index];
    int64_t high = transfer[std::min<int64_t>(index + 1, 1023)];
    encoded[c] = int32_t(low + (((high - low) * f + 128) >> 8));
  }
}

OutputSums output_sums(const std::array<int32_t, 3>& e) {
  return {58912LL * e[0] + 152046LL * e[1] + 13298LL * e[2],
          -32028LL * e[0] - 82660LL * e[1] + 114688LL * e[2],
          114688LL * e[0] - 105464LL * e[1] - 9224LL * e[2]};
}

Pair422 output_pair(const OutputSums& pixel0, const OutputSums& pixel1) {
  Pair422 pair;
  pair.y[0] = uint16_t(clamp64(64 + round_shift(pixel0.y, 24), 4, 1019));
  pair.y[1] = uint16_t(clamp64(64 + round_shift(pixel1.y, 24), 4, 1019));
  pair.cb = uint16_t(clamp64(512 + round_shift(pixel0.cb + pixel1.cb, 25), 4, 1019));
  pair.cr = uint16_t(clamp64(512 + round_shift(pixel0.cr + pixel1.cr, 25), 4, 1019));
  return pair;
}

Pair422 black_pair() { return Pair422{{64, 64}, 512, 512}; }

// Channel
bool range_entry_accepted(int index, int32_t value) {
  const int32_t d = std::abs(index - 1024);
  if (value == 0) return true;
  return d <= kPhiSupport && std::abs(value) <= std::min(kPhiLimit, kLog16PerStep * d - 1);
}

bool range_step_accepted(int32_t previous, int32_t value) { return value - previous <= kPhiSlope; }

bool range_table_accepted(const std::vector<int32_t>& entries) {
  if (entries.size() != 2048) return false;
  for (int i = 0; i < 2048; ++i)
    if (!range_entry_accepted(i, entries[i]) || (i > 0 && !range_step_accepted(entries[i - 1], entries[i])))
      return false;
  return true;
}

Channel::Channel(const Geometry& geometry, const Tables& tables) : geometry_(geometry), tables_(tables) {
  if (geometry.h_active <= 0 || geometry.h_active % 8 || geometry.v_active <= 0 || geometry.v_active % 4)
    throw std::invalid_argument("H_ACTIVE must be a multiple of 8 and V_ACTIVE a multiple of 4");
  curve_.half = {tables.curve, tables.curve};
  range_.half = {tables.phi, tables.phi};
}

bool Channel::write_entry(TableKind kind, int index, int32_t value) {
  DoubleTable& t = table(kind);
  const int size = kind == TableKind::curve ? 1024 : 2048;
  if (kind == TableKind::curve)
    value = sign_extend16(uint32_t(value));
  else
    value = (value & 0x800) ? (value & 0xFFF) - 0x1000 : (value & 0xFFF);
  bool in_order = index == 0 || (!t.broken && index == t.next);
  bool accepted = !t.pending && index >= 0 && index < size && in_order &&
                  (kind == TableKind::curve ||
                   (range_entry_accepted(index, value) &&
                    (index == 0 || range_step_accepted(t.half[t.live ^ 1][size_t(index - 1)], value))));
  if (accepted) {
    t.half[t.live ^ 1][index] = value;
    t.next = index + 1;
    t.broken = false;
  } else if (!t.pending) {
    t.broken = true;
  }
  return accepted;
}

bool Channel::load_idle_half(TableKind kind, const std::vector<int32_t>& entries) {
  bool accepted = true;
  for (size_t i = 0; i < entries.size(); ++i) accepted = write_entry(kind, int(i), entries[i]) && accepted;
  return accepted && entries.size() == (kind == TableKind::curve ? 1024u : 2048u);
}

bool Channel::commit(bool curve, bool range) {
  auto ready = [](const DoubleTable& t, int size) { return t.next == size && !t.broken && !t.pending; };
  if (!curve && !range) return false;
  if ((curve && !ready(curve_, 1024)) || (range && !ready(range_, 2048))) return false;
  if (curve) curve_.pending = true;
  if (range) range_.pending = true;
  return true;
}

void Channel::processing_reset() {
  for (DoubleTable* t : {&curve_, &range_}) {
    t->next = 0;
    t->broken = false;
    t->pending = false;
  }
  statistics_valid_ = false;
  base_valid_ = false;
  rolloff_count_ = 0;
}

ChannelStatus Channel::status() const {
  return {base_valid_, statistics_valid_, curve_.live, range_.live, curve_.pending, range_.pending};
}

std::vector<Pair422> Channel::process_frame(const std::vector<Pair422>& input, const FrameInput& frame,
                                            FrameTrace* trace) {
  const int width = geometry_.h_active;
  const int height = geometry_.v_active;
  const int pairs = width / 2;
  if (input.size() != size_t(pairs) * height) throw std::invalid_argument("frame size does not match geometry");

  // Frame start
  for (DoubleTable* t : {&curve_, &range_}) {
    if (t->pending) {
      t->live ^= 1;
      t->pending = false;
      t->next = 0;
    }
  }
  const ChannelRegisters latched = registers;
  std::vector<Pair422> output(input.size(), black_pair());

  // An unlocked frame is not modelled, so its roll-off count is left at 0.
  if (!frame.locked) {
    statistics_valid_ = false;
    base_valid_ = false;
    rolloff_count_ = 0;
    return output;
  }

  CurveParameters parameters;
  if (statistics_valid_) parameters = {statistics_.knee, statistics_.peak, statistics_.mean, true};
  const bool base_ok = base_valid_ && !frame.sdram_error;
  const ToneSetup setup = tone_setup(parameters, latched, tables_);
  const GamutSetup gamut = gamut_setup(setup, latched);
  uint32_t rolled = 0;
  const int32_t* curve = curve_.half[curve_.live].data();

  // Linearize the frame
  std::vector<Pixel444> pixels(size_t(width) * height);
  std::vector<LinearPixel> linear(pixels.size());
  std::vector<int32_t> logy(pixels.size());
  for (int row = 0; row < height; ++row)
    chroma_upsample(&input[size_t(row) * pairs], pairs, &pixels[size_t(row) * width]);
  for (size_t i = 0; i < pixels.size(); ++i) {
    linear[i] = linearize(pixels[i], tables_);
    logy[i] = linear[i].logy;
  }

  Statistics frame_statistics = statistics(logy.data(), int(logy.size()), latched);
  std::vector<uint16_t> words = base_layer(logy.data(), geometry_, range_.half[range_.live].data());

  // Tone, gamut and output
  const bool black = !(latched.control & kControlEnable) || (latched.control & kControlForceBlack);
  std::vector<int32_t> base(pixels.size(), 0);
  std::vector<std::array<lf15, 3>> toned(pixels.size());
  std::vector<std::array<int32_t, 3>> encoded(pixels.size());
  for (int row = 0; row < height; ++row) {
    for (int column = 0; column < width; ++column) {
      size_t i = size_t(row) * width + column;
      if (base_ok) base[i] = base_upsample(stored_base_.data(), geometry_, row, column);
      bool changed = false;
      int32_t gain = tone_gain(logy[i], base[i], base_ok, setup, latched, curve, tables_, &changed);
      rolled += changed;
      for (int c = 0; c < 3; ++c) toned[i][c] = apply_gain(linear[i].rgb[c], gain, tables_);
      gamut_encode(toned[i], gamut, tables_, encoded[i]);
    }
    for (int k = 0; k < pairs && !black; ++k) {
      size_t i = size_t(row) * width + 2 * k;
      output[size_t(row) * pairs + k] = output_pair(output_sums(encoded[i]), output_sums(encoded[i + 1]));
    }
  }

  if (trace) {
    trace->pixels = pixels;
    trace->linear = linear;
    trace->base = base;
    trace->toned = toned;
    trace->encoded = encoded;
    trace->stored_base = words;
    trace->statistics = frame_statistics;
    trace->parameters = parameters;
    trace->setup = setup;
    trace->gamut = gamut;
    trace->rolloff_count = rolled;
    trace->base_ok = base_ok;
  }

  // Frame end
  statistics_ = frame_statistics;
  statistics_valid_ = true;
  stored_base_ = std::move(words);
  base_valid_ = !frame.sdram_error;
  rolloff_count_ = rolled;
  return output;
}

}  // namespace itm
