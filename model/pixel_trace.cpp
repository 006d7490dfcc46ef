// Stage trace of one pair in the model and the reference, with stage swaps
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <stdexcept>
#include <string>
#include <vector>

#include "itm_model.h"
#include "patterns.h"
#include "reference.h"

using namespace itm;

namespace {

using Triple = std::array<double, 3>;
using Matrix = std::array<Triple, 3>;

constexpr double kLog16 = 1024.0;

int64_t rnd(int64_t value, int bits) {
  value += int64_t(1) << (bits - 1);
  return value >= 0 ? value >> bits : -((-value + (int64_t(1) << bits) - 1) >> bits);
}

int lz1(int64_t value) {
  int position = -1;
  for (; value > 0; value >>= 1) position += 1;
  return position;
}

int exponent_of(lf15 value) { return (value >> 10) & 31; }

// Model chroma limit and encode, step by step as in the numerics. The caller compares the
// result with gamut_encode, so a drift between the two stops the trace.
struct ModelLimit {
  double scale = 0;
  int64_t t[3] = {}, yn = 0, pa = 0, cmin = 0, cmax = 0, kneg = 0, kpos = 0, k = 0, value[3] = {};
  std::array<int32_t, 3> encoded{};
};

ModelLimit model_limit(const std::array<lf15, 3>& rgb, const GamutSetup& setup, const Tables& tables) {
  ModelLimit g;
  const int top = std::max({exponent_of(rgb[0]), exponent_of(rgb[1]), exponent_of(rgb[2])});
  g.scale = std::ldexp(1.0, top - 37);
  auto aligned = [top](lf15 v) -> int64_t {
    const int shift = top - exponent_of(v);
    if (exponent_of(v) == 0 || shift > 40) return 0;
    return (int64_t(1024 + (v & 1023)) << 2) >> shift;
  };
  auto quotient = [&tables](int64_t n, int64_t d) {
    const int s = lz1(d);
    const int64_t r = ((d << 10) >> s) - 1024;
    return (n * tables.recip[r] + (int64_t(1) << (s + 1)) - 1) >> (s + 1);
  };
  if (top == 0) return g;

  const int64_t a[3] = {aligned(rgb[0]), aligned(rgb[1]), aligned(rgb[2])};
  g.t[0] = rnd(10279 * a[0] + 5395 * a[1] + 710 * a[2], 14);
  g.t[1] = rnd(1132 * a[0] + 15066 * a[1] + 186 * a[2], 14);
  g.t[2] = rnd(269 * a[0] + 1442 * a[1] + 14673 * a[2], 14);
  g.yn = rnd(4304 * g.t[0] + 11108 * g.t[1] + 972 * g.t[2], 14);

  const int pe = exponent_of(setup.ceiling);
  const int64_t pm = int64_t(1024 + (setup.ceiling & 1023)) << 2;
  g.pa = top >= pe ? pm >> (top - pe) : std::min<int64_t>(pm << std::min(pe - top, 20), int64_t(1) << 15);
  g.cmin = std::min({g.t[0], g.t[1], g.t[2]});
  g.cmax = std::max({g.t[0], g.t[1], g.t[2]});
  g.kneg = g.cmin < g.yn ? quotient(g.yn, g.yn - g.cmin) : 4095;
  if (g.pa >= (int64_t(1) << 15) || g.cmax <= g.yn)
    g.kpos = 4095;
  else
    g.kpos = g.pa <= g.yn ? 0 : quotient(g.pa - g.yn, g.cmax - g.yn);
  g.k = std::min({int64_t(setup.chroma_gain & 0xFFF), g.kneg, g.kpos, int64_t(4095)});
  const int64_t ceiling = std::min<int64_t>(g.pa, (int64_t(1) << 15) - 1);
  const std::vector<int32_t>& transfer = setup.hlg ? tables.hlg : tables.pq;
  for (int c = 0; c < 3; ++c) {
    g.value[c] = std::clamp<int64_t>(g.yn + rnd(g.k * (g.t[c] - g.yn), 10), 0, ceiling);
    const int s = lz1(g.value[c]), binade = s + top - 11;
    g.encoded[c] = 0;
    if (g.value[c] == 0 || binade < 0) continue;
    const int64_t fraction = (g.value[c] << (17 - s)) & 0x1FFFF;
    const int64_t i = std::min<int64_t>(32 * binade + (fraction >> 12), 1023);
    const int64_t low = transfer[i], high = transfer[std::min<int64_t>(i + 1, 1023)];
    g.encoded[c] = int32_t(low + rnd((high - low) * ((fraction >> 4) & 255), 8));
  }
  return g;
}

// Reference chroma limit with the BT.709 to BT.2020 matrix built from the primaries
Matrix multiply(const Matrix& a, const Matrix& b) {
  Matrix r{};
  for (int i = 0; i < 3; ++i)
    for (int j = 0; j < 3; ++j)
      for (int k = 0; k < 3; ++k) r[i][j] += a[i][k] * b[k][j];
  return r;
}

Matrix inverse(const Matrix& m) {
  const double det = m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1]) -
                     m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0]) +
                     m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]);
  Matrix r;
  for (int i = 0; i < 3; ++i)
    for (int j = 0; j < 3; ++j) {
      const int a = (j + 1) % 3, b = (j + 2) % 3, c = (i + 1) % 3, d = (i + 2) % 3;
      r[i][j] = (m[a][c] * m[b][d] - m[a][d] * m[b][c]) / det;
    }
  return r;
}

Matrix rgb_to_xyz(const double primaries[3][2]) {
  Matrix p;
  for (int c = 0; c < 3; ++c) {
    const double x = primaries[c][0], y = primaries[c][1];
    p[0][c] = x / y;
    p[1][c] = 1.0;
    p[2][c] = (1.0 - x - y) / y;
  }
  const Matrix pi = inverse(p);
  const double white[3] = {0.3127 / 0.3290, 1.0, (1.0 - 0.3127 - 0.3290) / 0.3290};
  for (int c = 0; c < 3; ++c) {
    const double s = pi[c][0] * white[0] + pi[c][1] * white[1] + pi[c][2] * white[2];
    for (int r = 0; r < 3; ++r) p[r][c] *= s;
  }
  return p;
}

struct ReferenceLimit {
  double t[3] = {}, y = 0, kneg = 0, kpos = 0, k = 0, value[3] = {};
  Triple encoded{};
};

ReferenceLimit reference_limit(const Triple& rgb, const ChannelRegisters& registers, double peak) {
  static const Matrix matrix = [] {
    const double p709[3][2] = {{0.640, 0.330}, {0.300, 0.600}, {0.150, 0.060}};
    const double p2020[3][2] = {{0.708, 0.292}, {0.170, 0.797}, {0.131, 0.046}};
    return multiply(inverse(rgb_to_xyz(p2020)), rgb_to_xyz(p709));
  }();
  ReferenceLimit g;
  for (int r = 0; r < 3; ++r) g.t[r] = matrix[r][0] * rgb[0] + matrix[r][1] * rgb[1] + matrix[r][2] * rgb[2];
  g.y = 0.2627 * g.t[0] + (1.0 - 0.2627 - 0.0593) * g.t[1] + 0.0593 * g.t[2];
  const double cmin = std::min({g.t[0], g.t[1], g.t[2]});
  const double cmax = std::max({g.t[0], g.t[1], g.t[2]});
  g.kneg = cmin < g.y ? g.y / (g.y - cmin) : INFINITY;
  g.kpos = cmax > g.y ? std::max(peak - g.y, 0.0) / (cmax - g.y) : INFINITY;
  g.k = std::min({(registers.chroma_gain & 0xFFF) / 1024.0, g.kneg, g.kpos, 4095.0 / 1024.0});
  for (int c = 0; c < 3; ++c) g.value[c] = std::clamp(g.y + g.k * (g.t[c] - g.y), 0.0, peak);
  g.encoded = reference::gamut_encode(rgb, registers, peak);
  return g;
}

// Cb and Cr of one pixel before the pair mean, in codes
double cb_code(const Triple& e) {
  const double luma = 0.2627 * e[0] + (1.0 - 0.2627 - 0.0593) * e[1] + 0.0593 * e[2];
  return 512.0 + 896.0 * (e[2] - luma) / (2.0 * (1.0 - 0.0593));
}

double cr_code(const Triple& e) {
  const double luma = 0.2627 * e[0] + (1.0 - 0.2627 - 0.0593) * e[1] + 0.0593 * e[2];
  return 512.0 + 896.0 * (e[0] - luma) / (2.0 * (1.0 - 0.2627));
}

Triple unit(const std::array<int32_t, 3>& e) { return {e[0] / 65536.0, e[1] / 65536.0, e[2] / 65536.0}; }
Triple light(const std::array<lf15, 3>& v) { return {lf15_value(v[0]), lf15_value(v[1]), lf15_value(v[2])}; }

void line(const char* stage, double model, double ref) {
  std::printf("  %-34s %12.4f %12.4f %10.4f\n", stage, model, ref, model - ref);
}

void triple(const char* stage, const Triple& model, const Triple& ref) {
  for (int c = 0; c < 3; ++c) {
    const std::string name = std::string(stage) + " " + "RGB"[c];
    line(name.c_str(), model[c], ref[c]);
  }
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 6 && argc != 7) {
    std::fprintf(stderr, "usage: itm_pixel CASES NAME FRAME ROW COLUMN [CASE_TABLE_DIR]\n");
    return 2;
  }
  try {
    const Tables tables = load_tables(default_table_directory());
    const std::string name = argv[2];
    const int last = std::atoi(argv[3]), row = std::atoi(argv[4]), column = std::atoi(argv[5]);
    for (const patterns::Case& c : patterns::read_cases(argv[1])) {
      if (c.name != name) continue;
      const Geometry& geometry = c.geometry;
      if (last < 0 || last >= c.frames || row < 0 || row >= geometry.v_active || column < 0 ||
          column >= geometry.h_active)
        throw std::invalid_argument("frame, row or column outside case " + name);

      // Channels as the report sets them up
      const Tables used = patterns::case_tables(c, tables, argc == 7 ? argv[6] : "");
      Channel model(geometry, tables);
      if (patterns::states_range(c) &&
          !(model.load_idle_half(TableKind::range, used.phi) && model.commit(TableKind::range)))
        throw std::runtime_error("range table of " + name + " refused by the upload rules");
      if (patterns::states_curve(c) &&
          !(model.load_idle_half(TableKind::curve, used.curve) && model.commit(TableKind::curve)))
        throw std::runtime_error("curve of " + name + " refused by the upload rules");
      reference::Channel ref(geometry);
      ref.range = {c.parameter("range_a", 0.75), c.parameter("range_sigma", 0.75)};
      ref.curve_gain = c.parameter("curve_gain", 1.0);
      patterns::apply_registers(c, model.registers);
      patterns::apply_registers(c, ref.registers);

      const std::vector<Pair422> input = patterns::make_frame(c);
      FrameTrace trace;
      reference::Trace rt;
      std::vector<Pair422> out;
      std::vector<reference::Codes> exact;
      std::vector<uint16_t> previous_words;
      std::vector<double> previous_quarter, previous_ref_logy;
      std::vector<int32_t> previous_logy;
      for (int frame = 0; frame <= last; ++frame) {
        previous_words = trace.stored_base;
        previous_quarter = rt.stored_base;
        previous_ref_logy = rt.logy;
        previous_logy.resize(trace.linear.size());
        for (size_t i = 0; i < trace.linear.size(); ++i) previous_logy[i] = trace.linear[i].logy;
        out = model.process_frame(input, FrameInput{}, &trace);
        exact = ref.process_frame(input, FrameInput{}, &rt);
      }

      // Frame setup
      const ToneSetup& setup = trace.setup;
      const ChannelRegisters& registers = ref.registers;
      const reference::RolloffSetup rolloff = reference::rolloff_setup(registers);
      const double gain = (registers.control & kControlLocalContrast) ? (registers.contrast_gain & 0x3FF) / 256.0 : 1.0;
      auto reference_level = [&](double b, double logy) {
        const double t = std::clamp(b - rt.knee, -8.0, 1023.0 / 64.0 - 8.0);
        const double out = b + ref.curve_gain * reference::curve(t) * rt.slope + gain * (logy - b);
        return reference::rolloff_level(out, rolloff);
      };
      std::printf("%s frame %d row %d pair %d\n\n", name.c_str(), last, row, column / 2);
      std::printf("  %-34s %12s %12s %10s\n", "stage", "model", "reference", "difference");
      line("knee (LOG16)", setup.knee, rt.knee * kLog16);
      line("tone slope", setup.slope / 1024.0, rt.slope);
      line("chroma limit ceiling P", lf15_value(trace.gamut.ceiling), rolloff.gamut_ceiling);

      // Quarter samples under the pair, made in the previous frame
      const int quarter_width = geometry.h_active / 4, quarter_rows = geometry.v_active / 4;
      if (trace.base_ok) {
        std::vector<int32_t> means;
        base_layer(previous_logy.data(), geometry, used.phi.data(), &means);
        const int half = geometry.h_active / 2;
        std::vector<double> x(half), causal, anticausal, h, block(size_t(quarter_rows) * quarter_width, 0.0);
        for (int r = 0; r < quarter_rows * 4; ++r) {
          for (int n = 0; n < half; ++n)
            x[n] = 0.5 * (previous_ref_logy[size_t(r) * geometry.h_active + 2 * n] +
                          previous_ref_logy[size_t(r) * geometry.h_active + 2 * n + 1]);
          reference::horizontal_passes(x, causal, anticausal, h, ref.range);
          for (int j = 0; j < quarter_width; ++j)
            block[size_t(r / 4) * quarter_width + j] += (h[2 * j] + h[2 * j + 1]) / 8.0;
        }
        const int i0 = (2 * row - 3) >> 3, j0 = (2 * (column & ~1) - 3) >> 3;
        for (int i = std::max(i0, 0); i <= std::min(i0 + 1, quarter_rows - 1); ++i)
          for (int j = std::max(j0, 0); j <= std::min(j0 + 1, quarter_width - 1); ++j) {
            const size_t q = size_t(i) * quarter_width + j;
            char stage[64];
            std::snprintf(stage, sizeof stage, "block mean q[%d][%d] (LOG16)", i, j);
            line(stage, means[q], block[q] * kLog16);
            std::snprintf(stage, sizeof stage, "stored base [%d][%d] (LOG16)", i, j);
            line(stage, sign_extend16(previous_words[q]), previous_quarter[q] * kLog16);
          }
      }

      for (int p = 0; p < 2; ++p) {
        const int col = (column & ~1) + p;
        const size_t i = size_t(row) * geometry.h_active + col;
        const LinearPixel& lp = trace.linear[i];
        const Pixel444& pixel = trace.pixels[i];
        std::printf("\n  pixel %d, column %d, 4:4:4 Y %d Cb %d Cr %d\n", p, col, pixel.y, pixel.cb, pixel.cr);
        triple("linear", light(lp.rgb), rt.linear[i]);
        line("log luminance L (LOG16)", lp.logy, rt.logy[i] * kLog16);
        const double rb = trace.base_ok ? rt.base[i] : rt.logy[i];
        const int32_t mb = trace.base_ok ? trace.base[i] : lp.logy;
        line("base b (LOG16)", mb, rb * kLog16);

        // Tone
        const double rout = reference_level(rb, rt.logy[i]);
        const int32_t* curve = used.curve.data();
        const int32_t level = rolloff_level(
            tone_level(lp.logy, trace.base[i], trace.base_ok, setup, model.registers, curve), setup, used);
        const int32_t g = tone_gain(lp.logy, trace.base[i], trace.base_ok, setup, model.registers, curve, used);
        line("output level (LOG16)", level, rout * kLog16);
        line("gain G (LOG16)", g, (rout - rt.logy[i]) * kLog16);
        triple("toned", light(trace.toned[i]), rt.toned[i]);

        // Chroma limit
        const ModelLimit mg = model_limit(trace.toned[i], trace.gamut, used);
        const ReferenceLimit rg = reference_limit(rt.toned[i], registers, rolloff.gamut_ceiling);
        if (mg.encoded != trace.encoded[i])
          throw std::runtime_error("recomputed model limit differs from gamut_encode");
        for (int k = 0; k < 3; ++k)
          if (std::abs(rg.encoded[k] - rt.encoded[i][k]) > 1e-12)
            throw std::runtime_error("reference limit differs from its trace");
        const bool hlg = registers.control & kControlHlg;
        for (int k = 0; k < 3; ++k) {
          const double e = hlg ? reference::hlg_encode(rg.value[k]) : reference::pq_encode(rg.value[k]);
          if (std::abs(e - rg.encoded[k]) > 1e-9)
            throw std::runtime_error("recomputed reference limit differs from gamut_encode");
        }
        triple("BT.2020", {mg.t[0] * mg.scale, mg.t[1] * mg.scale, mg.t[2] * mg.scale}, {rg.t[0], rg.t[1], rg.t[2]});
        line("luminance Y", mg.yn * mg.scale, rg.y);
        line("P - Y", (mg.pa - mg.yn) * mg.scale, rolloff.gamut_ceiling - rg.y);
        line("Cmax - Y", (mg.cmax - mg.yn) * mg.scale, std::max({rg.t[0], rg.t[1], rg.t[2]}) - rg.y);
        line("Y - Cmin", (mg.yn - mg.cmin) * mg.scale, rg.y - std::min({rg.t[0], rg.t[1], rg.t[2]}));
        line("kneg", mg.kneg / 1024.0, rg.kneg);
        line("kpos", mg.kpos / 1024.0, rg.kpos);
        line("k", mg.k / 1024.0, rg.k);
        triple("limited", {mg.value[0] * mg.scale, mg.value[1] * mg.scale, mg.value[2] * mg.scale},
               {rg.value[0], rg.value[1], rg.value[2]});
        triple("encoded", unit(trace.encoded[i]), rt.encoded[i]);
        line("pixel Cb (codes)", cb_code(unit(trace.encoded[i])), cb_code(rt.encoded[i]));
        line("pixel Cr (codes)", cr_code(unit(trace.encoded[i])), cr_code(rt.encoded[i]));

        // Reference Cb with one stage after another taken from the model
        auto ref_cb = [&](const Triple& rgb) {
          return cb_code(reference::gamut_encode(rgb, registers, rolloff.gamut_ceiling));
        };
        const double mbase = mb / kLog16;
        const double out_mb = reference_level(mbase, rt.logy[i]);
        Triple with_base, with_gain, with_linear;
        for (int k = 0; k < 3; ++k) {
          with_base[k] = rt.linear[i][k] * std::exp2(out_mb - rt.logy[i]);
          with_gain[k] = rt.linear[i][k] * std::exp2(g / kLog16);
          with_linear[k] = lf15_value(lp.rgb[k]) * std::exp2(g / kLog16);
        }
        std::printf("  Cb with the model's stages up to: reference %.2f, base %.2f, gain %.2f, linear %.2f, "
                    "toned %.2f, gamut %.2f\n", cb_code(rt.encoded[i]), ref_cb(with_base), ref_cb(with_gain),
                    ref_cb(with_linear), ref_cb(light(trace.toned[i])), cb_code(unit(trace.encoded[i])));
        std::array<lf15, 3> ref_toned;
        for (int k = 0; k < 3; ++k) ref_toned[k] = normalize_to_lf15(std::llround(std::ldexp(rt.toned[i][k], 30)), -5);
        std::array<int32_t, 3> swapped;
        gamut_encode(ref_toned, trace.gamut, used, swapped);
        std::printf("  Cb of the model's gamut unit on the reference's toned light: %.2f\n", cb_code(unit(swapped)));
        std::printf("  reference Cb at a level offset in LOG16:");
        for (double offset : {-2.0, -1.0, -0.5, 0.5, 1.0, 2.0, 3.0, 5.0}) {
          Triple moved;
          for (int k = 0; k < 3; ++k) moved[k] = rt.toned[i][k] * std::exp2(offset / kLog16);
          std::printf(" %+.1f %.2f", offset, ref_cb(moved));
        }
        std::printf("\n");
      }

      const size_t k = size_t(row) * (geometry.h_active / 2) + column / 2;
      std::printf("\n  pair codes: model Y %d %d Cb %d Cr %d, reference Y %.3f %.3f Cb %.3f Cr %.3f\n", out[k].y[0],
                  out[k].y[1], out[k].cb, out[k].cr, exact[k].y[0], exact[k].y[1], exact[k].cb, exact[k].cr);
      return 0;
    }
    std::fprintf(stderr, "itm_pixel: no case %s\n", name.c_str());
  } catch (const std::exception& error) {
    std::fprintf(stderr, "itm_pixel: %s\n", error.what());
  }
  return 2;
}
