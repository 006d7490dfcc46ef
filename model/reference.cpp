// Double-precision reference of the channel algorithm
#include "reference.h"

#include <algorithm>
#include <cmath>
#include <limits>
#include <stdexcept>

namespace itm::reference {

namespace {

constexpr double kInfinity = std::numeric_limits<double>::infinity();

double clamp(double value, double low, double high) { return std::min(std::max(value, low), high); }

using Matrix = std::array<std::array<double, 3>, 3>;

Matrix inverse(const Matrix& m) {
  double det = m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1]) -
               m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0]) +
               m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]);
  Matrix r;
  r[0][0] = (m[1][1] * m[2][2] - m[1][2] * m[2][1]) / det;
  r[0][1] = (m[0][2] * m[2][1] - m[0][1] * m[2][2]) / det;
  r[0][2] = (m[0][1] * m[1][2] - m[0][2] * m[1][1]) / det;
  r[1][0] = (m[1][2] * m[2][0] - m[1][0] * m[2][2]) / det;
  r[1][1] = (m[0][0] * m[2][2] - m[0][2] * m[2][0]) / det;
  r[1][2] = (m[0][2] * m[1][0] - m[0][0] * m[1][2]) / det;
  r[2][0] = (m[1][0] * m[2][1] - m[1][1] * m[2][0]) / det;
  r[2][1] = (m[0][1] * m[2][0] - m[0][0] * m[2][1]) / det;
  r[2][2] = (m[0][0] * m[1][1] - m[0][1] * m[1][0]) / det;
  return r;
}

Matrix multiply(const Matrix& a, const Matrix& b) {
  Matrix r{};
  for (int i = 0; i < 3; ++i)
    for (int j = 0; j < 3; ++j)
      for (int k = 0; k < 3; ++k) r[i][j] += a[i][k] * b[k][j];
  return r;
}

// RGB to XYZ from primaries and the D65 white point
Matrix rgb_to_xyz(const double primaries[3][2]) {
  const double white[2] = {0.3127, 0.3290};
  Matrix p;
  for (int c = 0; c < 3; ++c) {
    double x = primaries[c][0], y = primaries[c][1];
    p[0][c] = x / y;
    p[1][c] = 1.0;
    p[2][c] = (1.0 - x - y) / y;
  }
  Matrix pi = inverse(p);
  double w[3] = {white[0] / white[1], 1.0, (1.0 - white[0] - white[1]) / white[1]};
  for (int c = 0; c < 3; ++c) {
    double s = pi[c][0] * w[0] + pi[c][1] * w[1] + pi[c][2] * w[2];
    for (int r = 0; r < 3; ++r) p[r][c] *= s;
  }
  return p;
}

const Matrix& bt709_to_bt2020() {
  static const Matrix m = [] {
    const double p709[3][2] = {{0.640, 0.330}, {0.300, 0.600}, {0.150, 0.060}};
    const double p2020[3][2] = {{0.708, 0.292}, {0.170, 0.797}, {0.131, 0.046}};
    return multiply(inverse(rgb_to_xyz(p2020)), rgb_to_xyz(p709));
  }();
  return m;
}

constexpr double kKr709 = 0.2126, kKb709 = 0.0722;
constexpr double kKr2020 = 0.2627, kKb2020 = 0.0593;

constexpr double kPhiSupport = 4.5;

}  // namespace

std::array<double, 3> linearize(double y, double cb, double cr) {
  const double kg = 1.0 - kKr709 - kKb709;
  double luma = (y - 64.0) / 876.0;
  double pb = (cb - 512.0) / 896.0;
  double pr = (cr - 512.0) / 896.0;
  double rgb_prime[3] = {
      luma + 2.0 * (1.0 - kKr709) * pr,
      luma - 2.0 * kKb709 * (1.0 - kKb709) / kg * pb - 2.0 * kKr709 * (1.0 - kKr709) / kg * pr,
      luma + 2.0 * (1.0 - kKb709) * pb,
  };
  std::array<double, 3> linear;
  for (int c = 0; c < 3; ++c) linear[c] = std::pow(clamp(rgb_prime[c], 0.0, 1.0), 2.4);
  return linear;
}

double luminance709(const std::array<double, 3>& rgb) {
  return kKr709 * rgb[0] + (1.0 - kKr709 - kKb709) * rgb[1] + kKb709 * rgb[2];
}

double phi(double d, const RangeShape& range) {
  if (std::abs(d) > kPhiSupport) return 0.0;
  return range.gain * std::exp(-d * d / (2.0 * range.sigma * range.sigma)) * d;
}

double curve(double t) {
  if (t <= -0.5) return 0.0;
  if (t < 0.5) return (t + 0.5) * (t + 0.5) / 2.0;
  return t;
}

void horizontal_passes(const std::vector<double>& x, std::vector<double>& causal,
                       std::vector<double>& anticausal, std::vector<double>& mean, const RangeShape& range) {
  const int count = int(x.size());
  causal.assign(count, 0.0);
  anticausal.assign(count, 0.0);
  mean.assign(count, 0.0);
  double residual = 0.0;
  for (int n = 0; n < count; ++n) {
    residual = phi(x[n] - (n > 0 ? x[n - 1] : x[0]) + residual, range);
    causal[n] = x[n] - residual;
  }
  residual = 0.0;
  for (int n = count - 1; n >= 0; --n) {
    residual = phi(x[n] - (n < count - 1 ? x[n + 1] : x[count - 1]) + residual, range);
    anticausal[n] = x[n] - residual;
  }
  for (int n = 0; n < count; ++n) mean[n] = 0.5 * (causal[n] + anticausal[n]);
}

std::vector<double> base_layer(const std::vector<double>& logy, const Geometry& geometry, const RangeShape& range) {
  const int half_width = geometry.h_active / 2;
  const int quarter_width = geometry.h_active / 4;
  const int quarter_rows = geometry.v_active / 4;
  std::vector<double> x(half_width), causal, anticausal, h;
  std::vector<double> block(quarter_width), previous(quarter_width), residual(quarter_width, 0.0);
  std::vector<double> quarter(size_t(quarter_rows) * quarter_width);

  for (int row = 0; row < quarter_rows * 4; ++row) {
    for (int n = 0; n < half_width; ++n)
      x[n] = 0.5 * (logy[size_t(row) * geometry.h_active + 2 * n] + logy[size_t(row) * geometry.h_active + 2 * n + 1]);
    horizontal_passes(x, causal, anticausal, h, range);
    if (row % 4 == 0) std::fill(block.begin(), block.end(), 0.0);
    for (int j = 0; j < quarter_width; ++j) block[j] += h[2 * j] + h[2 * j + 1];
    if (row % 4 != 3) continue;

    const int i = row / 4;
    for (int j = 0; j < quarter_width; ++j) {
      double q = block[j] / 8.0;
      double dv = q - (i > 0 ? previous[j] : q);
      residual[j] = phi(dv + (i > 0 ? residual[j] : 0.0), range);
      previous[j] = q;
      quarter[size_t(i) * quarter_width + j] = q - residual[j];
    }
  }
  return quarter;
}

double base_upsample(const std::vector<double>& quarter, const Geometry& geometry, int row, int column) {
  const int quarter_width = geometry.h_active / 4;
  const int quarter_rows = geometry.v_active / 4;
  double pr = (row - 1.5) / 4.0;
  double pc = (column - 1.5) / 4.0;
  int i0 = int(std::floor(pr));
  int j0 = int(std::floor(pc));
  double fy = pr - i0, fx = pc - j0;
  auto sample = [&](int i, int j) {
    i = std::min(std::max(i, 0), quarter_rows - 1);
    j = std::min(std::max(j, 0), quarter_width - 1);
    return quarter[size_t(i) * quarter_width + j];
  };
  return (1 - fx) * (1 - fy) * sample(i0, j0) + fx * (1 - fy) * sample(i0, j0 + 1) +
         (1 - fx) * fy * sample(i0 + 1, j0) + fx * fy * sample(i0 + 1, j0 + 1);
}

double pq_encode(double value) {
  const double m1 = 2610.0 / 16384.0, m2 = 2523.0 / 4096.0 * 128.0;
  const double c1 = 3424.0 / 4096.0, c2 = 2413.0 / 4096.0 * 32.0, c3 = 2392.0 / 4096.0 * 32.0;
  double y = std::pow(clamp(value * 203.0 / 10000.0, 0.0, 1.0), m1);
  return std::pow((c1 + c2 * y) / (1.0 + c3 * y), m2);
}

double hlg_encode(double value) {
  const double a = 0.17883277, b = 1.0 - 4.0 * a, c = 0.5 - a * std::log(4.0 * a);
  double scene = std::pow(clamp(value * 203.0 / 1000.0, 0.0, 1.0), 1.0 / 1.2);
  if (scene <= 1.0 / 12.0) return std::sqrt(3.0 * scene);
  return a * std::log(12.0 * scene - b) + c;
}

RolloffSetup rolloff_setup(const ChannelRegisters& registers) {
  RolloffSetup setup;
  const bool hlg = registers.control & kControlHlg;
  const double transfer_peak = lf15_value(hlg ? kHlgPeak : kPqPeak);
  setup.on = registers.control & kControlRolloff;
  const double output_peak = sign_extend16(stored_output_peak(registers.output_peak)) / 1024.0;
  setup.ceiling = std::min(output_peak, std::log2(transfer_peak));
  setup.width = std::exp2(int(stored_rolloff_width(registers.rolloff_width)) - 3);
  setup.start = setup.ceiling - setup.width;
  setup.gamut_ceiling = setup.on ? std::exp2(setup.ceiling) : transfer_peak;

  const double target = sign_extend16(registers.target_peak) / 1024.0;
  const double held = std::min(target, setup.ceiling - setup.width / 16.0);
  setup.aim = target;
  if (setup.on && held > setup.start)
    setup.aim = setup.start + setup.width * std::atanh((held - setup.start) / setup.width);
  return setup;
}

double rolloff_level(double out, const RolloffSetup& setup) {
  if (!setup.on || out <= setup.start) return out;
  return setup.start + setup.width * std::tanh(std::min((out - setup.start) / setup.width, 4.0));
}

std::array<double, 3> gamut_encode(const std::array<double, 3>& rgb, const ChannelRegisters& registers,
                                   double peak) {
  const Matrix& m = bt709_to_bt2020();
  std::array<double, 3> t;
  for (int r = 0; r < 3; ++r) t[r] = m[r][0] * rgb[0] + m[r][1] * rgb[1] + m[r][2] * rgb[2];
  double y = kKr2020 * t[0] + (1.0 - kKr2020 - kKb2020) * t[1] + kKb2020 * t[2];

  const bool hlg = registers.control & kControlHlg;
  double cmin = std::min({t[0], t[1], t[2]});
  double cmax = std::max({t[0], t[1], t[2]});
  double kneg = cmin < y ? y / (y - cmin) : kInfinity;
  double kpos = cmax > y ? std::max(peak - y, 0.0) / (cmax - y) : kInfinity;
  double k = std::min({(registers.chroma_gain & 0xFFF) / 1024.0, kneg, kpos, 4095.0 / 1024.0});

  std::array<double, 3> encoded;
  for (int c = 0; c < 3; ++c) {
    double value = clamp(y + k * (t[c] - y), 0.0, peak);
    encoded[c] = hlg ? hlg_encode(value) : pq_encode(value);
  }
  return encoded;
}

Channel::Channel(const Geometry& geometry) : geometry_(geometry) {}

std::vector<Codes> Channel::process_frame(const std::vector<Pair422>& input, const FrameInput& frame,
                                          Trace* trace) {
  const int width = geometry_.h_active;
  const int height = geometry_.v_active;
  const int pairs = width / 2;
  if (input.size() != size_t(pairs) * height) throw std::invalid_argument("frame size does not match geometry");

  const ChannelRegisters latched = registers;
  std::vector<Codes> output(input.size(), Codes{{64, 64}, 512, 512});
  if (!frame.locked) {
    statistics_valid_ = false;
    base_valid_ = false;
    return output;
  }

  const size_t count = size_t(width) * height;
  std::vector<std::array<double, 3>> linear(count);
  std::vector<double> logy(count);
  for (int row = 0; row < height; ++row) {
    for (int k = 0; k < pairs; ++k) {
      const Pair422& pair = input[size_t(row) * pairs + k];
      const Pair422& next = input[size_t(row) * pairs + std::min(k + 1, pairs - 1)];
      size_t i = size_t(row) * width + 2 * k;
      linear[i] = linearize(pair.y[0], pair.cb, pair.cr);
      linear[i + 1] = linearize(pair.y[1], 0.5 * (pair.cb + next.cb), 0.5 * (pair.cr + next.cr));
    }
  }
  for (size_t i = 0; i < count; ++i) {
    double y = luminance709(linear[i]);
    logy[i] = y > 0.0 ? std::max(std::log2(y), -25.0) : -25.0;
  }

  // Statistics of this frame
  std::array<double, 64> histogram{};
  double peak = -25.0;
  for (double value : logy) {
    histogram[int(clamp(std::floor((value + 14.0) * 4.0), 0.0, 63.0))] += 1.0;
    peak = std::max(peak, value);
  }
  double threshold = double(count) * (latched.hl_fraction & 0xFFFF) / 65536.0;
  double above = 0.0;
  int bin = 63;
  for (int k = 63; k >= 0; --k) {
    above += histogram[k];
    if (above >= threshold) {
      bin = k;
      break;
    }
  }
  double frame_knee = clamp(-14.0 + bin / 4.0, sign_extend16(latched.knee_min) / 1024.0,
                            sign_extend16(latched.knee_max) / 1024.0);
  std::vector<double> quarter = base_layer(logy, geometry_, range);

  // Tone setup from the previous frame
  double knee = statistics_valid_ ? knee_ : sign_extend16(latched.knee_default) / 1024.0;
  double previous_peak = statistics_valid_ ? peak_ : 0.0;
  const RolloffSetup rolloff = rolloff_setup(latched);
  double slope = std::min(std::max(rolloff.aim - previous_peak, 0.0) / std::max(previous_peak - knee, 1.0), kSlopeLimit / 1024.0);
  double gain = (latched.control & kControlLocalContrast) ? (latched.contrast_gain & 0x3FF) / 256.0 : 1.0;
  const bool base_ok = base_valid_ && !frame.sdram_error;
  const double top = lf15_value(0x7FFF);

  const bool black = !(latched.control & kControlEnable) || (latched.control & kControlForceBlack);
  std::vector<double> base(count, 0.0);
  std::vector<std::array<double, 3>> toned(count), encoded(count);
  for (int row = 0; row < height; ++row) {
    for (int column = 0; column < width; ++column) {
      size_t i = size_t(row) * width + column;
      double l = logy[i];
      double b = l;
      if (base_ok) b = base[i] = base_upsample(stored_base_, geometry_, row, column);
      double t = clamp(b - knee, -8.0, 1023.0 / 64.0 - 8.0);
      double out = rolloff_level(b + curve_gain * curve(t) * slope + gain * (l - b), rolloff);
      double g = clamp(out - l, -32.0, 32767.0 / 1024.0);
      for (int c = 0; c < 3; ++c) toned[i][c] = std::min(linear[i][c] * std::exp2(g), top);
      encoded[i] = gamut_encode(toned[i], latched, rolloff.gamut_ceiling);
    }
    for (int k = 0; k < pairs && !black; ++k) {
      size_t i = size_t(row) * width + 2 * k;
      Codes& codes = output[size_t(row) * pairs + k];
      double cb_sum = 0.0, cr_sum = 0.0;
      for (int p = 0; p < 2; ++p) {
        const auto& e = encoded[i + p];
        double luma = kKr2020 * e[0] + (1.0 - kKr2020 - kKb2020) * e[1] + kKb2020 * e[2];
        codes.y[p] = 64.0 + 876.0 * luma;
        cb_sum += (e[2] - luma) / (2.0 * (1.0 - kKb2020));
        cr_sum += (e[0] - luma) / (2.0 * (1.0 - kKr2020));
      }
      codes.cb = 512.0 + 896.0 * cb_sum / 2.0;
      codes.cr = 512.0 + 896.0 * cr_sum / 2.0;
    }
  }

  if (trace) {
    trace->linear = linear;
    trace->logy = logy;
    trace->base = base;
    trace->toned = toned;
    trace->encoded = encoded;
    trace->stored_base = quarter;
    trace->knee = knee;
    trace->peak = previous_peak;
    trace->slope = slope;
    trace->rolloff = rolloff;
  }

  statistics_valid_ = true;
  knee_ = frame_knee;
  peak_ = peak;
  stored_base_ = std::move(quarter);
  base_valid_ = !frame.sdram_error;
  return output;
}

Pair422 round_codes(const Codes& codes) {
  auto code = [](double value) { return uint16_t(clamp(std::floor(value + 0.5), 4.0, 1019.0)); };
  return Pair422{{code(codes.y[0]), code(codes.y[1])}, code(codes.cb), code(codes.cr)};
}

}  // namespace itm::reference
