// Unit checks of the bit-exact model
#include <algorithm>
#include <cstdio>
#include <string>
#include <vector>

#include "itm_model.h"

using namespace itm;

namespace {

int failures = 0;
int checks = 0;

void check(bool condition, const std::string& what) {
  checks += 1;
  if (!condition) {
    failures += 1;
    std::printf("FAIL %s\n", what.c_str());
  }
}

void check_equal(long got, long expected, const std::string& what) {
  check(got == expected, what + " (got " + std::to_string(got) + ", expected " + std::to_string(expected) + ")");
}

std::vector<Pair422> flat_frame(const Geometry& geometry, uint16_t y) {
  return std::vector<Pair422>(size_t(geometry.h_active / 2) * geometry.v_active, Pair422{{y, y}, 512, 512});
}

}  // namespace

int main() {
  const Tables tables = load_tables(default_table_directory());

  // Formats and linearize
  LinearPixel white = linearize({940, 512, 512}, tables);
  for (int c = 0; c < 3; ++c) check_equal(white.rgb[c], 0x6400, "white is 1.0");
  check_equal(white.logy, 0, "log of white");
  LinearPixel black = linearize({64, 512, 512}, tables);
  check_equal(black.rgb[0], 0, "black is zero");
  check_equal(black.logy, kLogFloor, "log of black");
  check_equal(luminance({0x6400, 0x6400, 0x6400}), 0x6400, "luminance of white");
  check_equal(luminance({0, 0, 0}), 0, "luminance of black");
  check_equal(normalize_to_lf15(4095, -11 + 25), (25 + 1) << 10, "mantissa carry");
  check_equal(linearize({65, 512, 512}, tables).rgb[1], tables.bt1886[1], "code 65 on a table entry");
  check_equal(tables.bt1886[1] >> 10, 1, "code 65 in the lowest binade");

  // Chroma
  Pair422 pairs[2] = {{{100, 100}, 511, 600}, {{100, 100}, 512, 700}};
  Pixel444 pixels[4];
  chroma_upsample(pairs, 2, pixels);
  check_equal(pixels[1].cb, 512, "pixel 1 chroma mean rounds up");
  check_equal(pixels[1].cr, 650, "pixel 1 chroma mean");
  check_equal(pixels[3].cr, 700, "last pair repeats its chroma");

  // Statistics
  check_equal(histogram_bin(-14336), 0, "bin 0 lower edge");
  check_equal(histogram_bin(-14337), 0, "bin clamps low");
  check_equal(histogram_bin(-14080), 1, "bin 1 lower edge");
  check_equal(histogram_bin(2047), 63, "bin 63");
  check_equal(histogram_bin(9000), 63, "bin clamps high");
  std::vector<int32_t> flat(1000, 0);
  ChannelRegisters registers;
  Statistics stats = statistics(flat.data(), int(flat.size()), registers);
  check_equal(stats.knee, 0, "knee of a white frame");
  check_equal(stats.peak, 0, "peak of a white frame");
  check_equal(stats.mean, 0, "mean of a white frame");
  std::vector<int32_t> odd = {-3, -2};
  check_equal(statistics(odd.data(), 2, registers).mean, -3, "mean rounds toward minus infinity");

  // Base layer
  check_equal(half_sample(-1, 0), 0, "loop sample rounds half up");
  check_equal(half_fine(-1, 0), 0, "fine sample rounds half up");
  check(range_table_accepted(tables.phi), "default range table meets the rules");
  std::vector<int32_t> wide = tables.phi;
  wide[1024 + 577] = 1;
  check(!range_table_accepted(wide), "entry beyond the support is rejected");
  std::vector<int32_t> tall = tables.phi;
  tall[1024 + 300] = 1537;
  check(!range_table_accepted(tall), "entry above the bound is rejected");

  // Contraction rule, entry 1024 included
  std::vector<int32_t> centred = tables.phi;
  centred[1024] = 1;
  check(!range_table_accepted(centred), "phi(0) = 1 is rejected");
  check(!range_entry_accepted(1024, -1), "entry 1024 of -1 is rejected");
  check(range_entry_accepted(1024, 0), "entry 1024 of 0 is accepted");
  for (int d : {1, -1, 11, -200, 576}) {
    const int32_t edge = std::min(8 * std::abs(d), kPhiLimit + 1) * (d < 0 ? -1 : 1);
    std::vector<int32_t> flat_step = tables.phi;
    flat_step[1024 + d] = edge;
    check(!range_table_accepted(flat_step), "entry of 8 abs(d) rejected at d = " + std::to_string(d));
    check(range_entry_accepted(1024 + d, edge - (d < 0 ? -1 : 1)), "entry of 8 abs(d) - 1 accepted at d = " + std::to_string(d));
  }

  // Rise rule between neighbouring entries, falls of any size accepted
  check(range_step_accepted(7, 14), "a rise of 7 is accepted");
  check(!range_step_accepted(7, 15), "a rise of 8 is rejected");
  check(range_step_accepted(26, 0), "a fall of 26 at the support end is accepted");
  std::vector<int32_t> risen = tables.phi;
  risen[1024 + 3] += 2;
  check(!range_table_accepted(risen), "default with entry 1027 raised by 2 rises by 8 and is rejected");
  check(range_table_accepted(tables.phi), "default table is accepted");

  // Horizontal table, fine entries worked by hand on entries 6d
  const HorizontalTable horizontal = horizontal_table(tables.phi.data());
  auto fine_entry = [&horizontal](int32_t s) { return horizontal.fine[size_t(s & (kHorizontalFineEntries - 1))]; };
  check_equal(fine_entry(1), 0, "fine s = 1: t = 6 rounds to 1, held to 0");
  check_equal(fine_entry(-1), 0, "fine s = -1: t = -6, held to 0");
  check_equal(fine_entry(2), 1, "fine s = 2: t = 12");
  check_equal(fine_entry(4), 3, "fine s = 4: t = 24");
  check_equal(fine_entry(5), 4, "fine s = 5: t = 30 rounds up");
  check_equal(fine_entry(-5), -4, "fine s = -5: k = -1, f = 3, t = -30");
  check_equal(fine_entry(8), 6, "fine s = 8: entry 1025 itself");
  check_equal(fine_entry(44), 33, "fine s = 44: k = 5, f = 4, t = 264");
  bool fine_contracted = true;
  for (int32_t s = -kHorizontalFineRadius; s < kHorizontalFineRadius; ++s)
    fine_contracted = fine_contracted && std::abs(fine_entry(s)) <= std::max(std::abs(s) - 1, 0);
  check(fine_contracted, "default fine entries are a contraction");

  // Coarse entries, the rounded mean of entries k and k + 1 held to abs(k) - 1 steps
  std::vector<int32_t> signs(2048, 0);
  signs[1024 + 40] = 100;
  signs[1024 + 41] = 108;
  signs[1024 - 41] = -120;
  signs[1024 - 40] = -100;
  signs[1024 + 33] = 264;
  signs[1024 + 34] = 272;
  const HorizontalTable rounded = horizontal_table(signs.data());
  check_equal(rounded.coarse[1024 + 40], 104, "coarse k = 40: u = 208, 13 steps");
  check_equal(rounded.coarse[1024 - 41], -112, "coarse k = -41: u = -220, 14 steps");
  check_equal(rounded.coarse[1024 + 33], 256, "coarse k = 33: u = 536 held to 32 steps");
  check_equal(horizontal_residual(323, rounded), 104, "s = 323 reads coarse k = 40");
  check_equal(horizontal_residual(-326, rounded), -112, "s = -326 reads coarse k = -41");
  check_equal(horizontal_residual(255, horizontal), fine_entry(255), "s = 255 is the last fine entry");
  check_equal(horizontal_residual(-256, horizontal), fine_entry(-256), "s = -256 is the first fine entry");
  check_equal(horizontal_residual(256, horizontal), horizontal.coarse[1024 + 32], "s = 256 reads coarse k = 32");
  check_equal(horizontal_residual(-257, horizontal), horizontal.coarse[1024 - 33], "s = -257 reads coarse k = -33");
  {
    // A step of 25 stops is limited to 6655 LOG16, past the support of every accepted table
    std::vector<int32_t> step{-25600, 0, 0}, causal(3), anticausal(3), mean(3);
    horizontal_passes(step.data(), 3, horizontal, causal.data(), anticausal.data(), mean.data());
    check_equal(causal[1], 0, "causal residual is zero after a step beyond the limit");
    check_equal(horizontal_residual(6152 - 1536, horizontal), 0, "s = 4616 reads coarse k = 577, zero");
    std::vector<int32_t> edge(2048, 0);
    edge[1024 - 576] = -100;
    const HorizontalTable edge_table = horizontal_table(edge.data());
    check_equal(horizontal_residual(-4616, edge_table), -48, "s = -4616 reads coarse k = -577, half of phi(-576)");
    check_equal(horizontal_residual(kHorizontalLowerLimit + 1536, edge_table), 0, "the lower limit with e = 1536 reads zero");
  }
  bool coarse_contracted = true;
  for (int k = -1024; k < 1024; ++k)
    coarse_contracted = coarse_contracted && std::abs(horizontal.coarse[size_t(k + 1024)]) <= 8 * std::max(std::abs(k) - 1, 0);
  check(coarse_contracted, "default coarse entries are a contraction");

  // Vertical interpolation, worked by hand on entries 6d
  check_equal(vertical_residual(0, 100, tables.phi.data()), 75, "s = 100: k = 1, f = 36, t = 600");
  check_equal(vertical_residual(0, -100, tables.phi.data()), -75, "s = -100: k = -2, f = 28, t = -600");
  check_equal(vertical_residual(0, 101, tables.phi.data()), 75, "s = 101: t = 606 truncates to 75");
  check_equal(vertical_residual(0, -101, tables.phi.data()), -75, "s = -101: t = -606 truncates to -75");
  check_equal(vertical_residual(3, 10, tables.phi.data()), 25, "dv = 3, v = 10: s = 34, t = 204");
  check_equal(vertical_residual(0, 1, tables.phi.data()), 0, "s = 1: t = 6 truncates to 0");
  check_equal(vertical_residual(0, -1, tables.phi.data()), 0, "s = -1: k = -1, f = 63, t = -6");
  check_equal(vertical_residual(12, 0, tables.phi.data()), 72, "s = 96: k = 1, f = 32, t = 576");
  check_equal(vertical_residual(7000, 0, tables.phi.data()), 0, "dv clamped at 6152 reads beyond the support");
  check_equal(vertical_residual(-7000, 500, tables.phi.data()), 0, "dv clamped at -6152");

  // Flat area after an edge, residual reaches exactly zero in every pass
  {
    const int count = 64;
    std::vector<int32_t> fine(count), causal(count), anticausal(count), mean(count);
    for (int n = 0; n < count; ++n) fine[n] = n < 8 ? -10240 : -8192;
    horizontal_passes(fine.data(), count, horizontal, causal.data(), anticausal.data(), mean.data());
    check_equal(causal[count - 1], fine[count - 1], "causal residual reaches zero after an edge");
    int32_t residual = vertical_residual(256, 0, tables.phi.data());
    for (int row = 0; row < 200; ++row) residual = vertical_residual(0, residual, tables.phi.data());
    check_equal(residual, 0, "vertical residual reaches zero after an edge");
  }
  Geometry small{64, 16};
  std::vector<uint16_t> words(size_t(16) * 4, uint16_t(-2048 & 0xFFFF));
  check_equal(base_upsample(words.data(), small, 0, 0), -2048, "upsampling a constant, corner");
  check_equal(base_upsample(words.data(), small, 7, 33), -2048, "upsampling a constant, inside");
  std::vector<int32_t> logy(size_t(64) * 16, -3000);
  std::vector<uint16_t> stored = base_layer(logy.data(), small, tables.phi.data());
  check_equal(sign_extend16(stored[5]), -3000, "base of a flat frame");

  // Tone
  CurveParameters invalid;
  ToneSetup setup = tone_setup(invalid, registers, tables);
  check_equal(setup.slope, 2355, "default slope");
  check_equal(setup.knee, -1024, "default knee");
  check_equal(tone_gain(1024, 0, false, setup, registers, tables.curve.data(), tables), 4710, "boost two stops above the knee");
  check_equal(tone_gain(-4096, 0, false, setup, registers, tables.curve.data(), tables), 0, "no boost far below the knee");
  check_equal(apply_gain(0x6400, 1024, tables), 0x6800, "gain of one stop");
  check_equal(apply_gain(0x6400, -1024, tables), 0x6000, "gain of minus one stop");
  check_equal(apply_gain(0x5123, 0, tables), 0x5123, "unit gain");
  check_equal(apply_gain(0, 4000, tables), 0, "zero stays zero");
  check_equal(apply_gain(0x7C00, 8192, tables), 0x7FFF, "gain saturates");

  // Roll-off at the worked example: PQ, output peak 2356, width 1 stop, target 2355
  ChannelRegisters rolling;
  rolling.control |= kControlRolloff;
  rolling.output_peak = 2356;
  ToneSetup rolled = tone_setup(invalid, rolling, tables);
  check_equal(rolled.ceiling, 2356, "roll-off ceiling");
  check_equal(rolled.start, 1332, "roll-off start");
  check_equal(rolled.aim, 3090, "aimed level");
  check_equal(rolled.slope, kSlopeLimit, "aimed slope at its limit");
  check_equal(rolloff_level(3090, rolled, tables), 2292, "aimed level shown at Tm = 2292");
  check_equal(rolloff_level(3072, rolled, tables), 2290, "slope-limited peak base");
  check_equal(rolloff_level(1332, rolled, tables), 1332, "level at S unchanged");
  check_equal(rolloff_level(1000, rolled, tables), 1000, "level below S unchanged");
  check_equal(rolloff_level(1333, rolled, tables), 1333, "slope one through S");
  check_equal(rolloff_level(-43950, rolled, tables), -43950, "dark edge at a contrast gain of 2 does not wrap");
  bool rising = true;
  for (int32_t out = 1300; out < 1332 + 8 * 1024; ++out)
    rising = rising && rolloff_level(out + 1, rolled, tables) >= rolloff_level(out, rolled, tables);
  check(rising, "roll-off never falls");

  // Table end, P at w = 0 and P - 3 at w = 5
  for (int w : {0, 5}) {
    ToneSetup end = rolled;
    end.width = w;
    end.start = end.ceiling - (128 << w);
    const int32_t expected = w == 0 ? end.ceiling : end.ceiling - 3;
    const std::string name = "table end at w = " + std::to_string(w);
    check_equal(rolloff_level(end.start + (512 << w), end, tables), expected, name);
    check_equal(rolloff_level(end.start + (512 << w) + 100000, end, tables), expected, name + ", saturated");
    check_equal(rolloff_level(-43950, end, tables), -43950, "dark edge unchanged at w = " + std::to_string(w));
  }
  ToneSetup off = rolled;
  off.rolloff = false;
  check_equal(rolloff_level(3090, off, tables), 3090, "roll-off off passes the level");

  // Enable alone keeps the first release's setup
  ChannelRegisters enabled;
  enabled.control |= kControlRolloff;
  ToneSetup first = tone_setup(invalid, registers, tables);
  ToneSetup second = tone_setup(invalid, enabled, tables);
  check_equal(second.aim, first.aim, "enable alone keeps the aim");
  check_equal(second.slope, first.slope, "enable alone keeps the slope");
  check_equal(second.gamut_ceiling, kPqPeak, "enable alone keeps the PQ ceiling");
  check_equal(second.aim, 2355, "enable alone aims at the target");
  enabled.control |= kControlHlg;
  check_equal(tone_setup(invalid, enabled, tables).aim, 3090, "HLG ceiling holds the target at 2292");

  // Register storage and the LF15 ceiling
  check_equal(stored_output_peak(5757), 5757, "output peak at its top");
  check_equal(stored_output_peak(5758), 5757, "output peak above its top");
  check_equal(stored_output_peak(0x7FFF), 5757, "largest positive output peak");
  check_equal(stored_output_peak(0xF800), 0xF800, "output peak at its bottom");
  check_equal(stored_output_peak(0xF7FF), 0xF800, "output peak below its bottom");
  check_equal(stored_output_peak(0x8000), 0xF800, "most negative output peak");
  check_equal(stored_output_peak(0x10000 | 2356), 2356, "output peak ignores bits 31:16");
  check_equal(stored_rolloff_width(5), 5, "width at its top");
  check_equal(stored_rolloff_width(6), 5, "width 6 stored as 5");
  check_equal(stored_rolloff_width(7), 5, "width 7 stored as 5");
  check_equal(stored_rolloff_width(8), 0, "width ignores bits above 2");
  check_equal(stored_rolloff_width(0xD), 5, "width 13 keeps bits 2:0");
  check_equal(ceiling_lf15(5757, tables), 0x7A28, "PQ peak in LF15");
  check_equal(ceiling_lf15(2356, tables), 0x6CED, "HLG peak in LF15");

  // Gamut and output
  std::array<int32_t, 3> encoded;
  gamut_encode({0x5C00, 0x5C00, 0x5C00}, gamut_setup(setup, registers), tables, encoded);
  check(encoded[0] == encoded[1] && encoded[1] == encoded[2], "grey stays grey");
  OutputSums top = output_sums({65536, 65536, 65536});
  Pair422 out = output_pair(top, top);
  check_equal(out.y[0], 940, "full signal is code 940");
  check_equal(out.cb, 512, "full signal has no chroma");
  gamut_encode({0, 0, 0}, gamut_setup(setup, registers), tables, encoded);
  check_equal(encoded[0], 0, "black encodes to zero");

  // Channel across frames
  Channel channel(small, tables);
  FrameTrace trace;
  std::vector<Pair422> input = flat_frame(small, 700);
  channel.process_frame(input, FrameInput{}, &trace);
  check(!trace.base_ok && !trace.parameters.valid, "first locked frame uses the global curve");
  channel.process_frame(input, FrameInput{}, &trace);
  check(trace.base_ok && trace.parameters.valid, "second locked frame is fully processed");
  std::vector<Pair422> lost = channel.process_frame(input, FrameInput{false, false}, &trace);
  check(lost[0].y[0] == 64 && lost[0].cb == 512, "unlocked frame is black");
  check(!channel.status().base_valid && !channel.status().statistics_valid, "loss clears both flags");
  channel.process_frame(input, FrameInput{}, &trace);
  channel.process_frame(input, FrameInput{true, true}, &trace);
  check(trace.parameters.valid && !trace.base_ok, "SDRAM error drops the base only");
  check(!channel.status().base_valid, "SDRAM error leaves the next base invalid");

  check(!channel.commit(TableKind::curve), "commit without a load is rejected");
  check(channel.write_entry(TableKind::range, 0, 0), "range load starts at entry 0");
  check(!channel.write_entry(TableKind::range, 2, 0), "range entry out of order is rejected");
  check(!channel.write_entry(TableKind::range, 1, 0), "broken load rejects the next entry too");
  check(channel.write_entry(TableKind::range, 0, 0), "load restarts at entry 0");
  check(!channel.commit(TableKind::range), "partial load cannot be committed");
  check(channel.load_idle_half(TableKind::curve, std::vector<int32_t>(1024, 0)), "curve load accepted");
  check(channel.commit(TableKind::curve), "commit after a load");
  check(!channel.commit(TableKind::curve), "second commit while pending is rejected");
  check(!channel.write_entry(TableKind::curve, 0, 5), "write while a swap is pending is rejected");
  check_equal(channel.status().curve_live, 0, "swap waits for the frame start");
  channel.process_frame(input, FrameInput{}, &trace);
  check_equal(channel.status().curve_live, 1, "swap at the frame start");
  check(!channel.commit(TableKind::curve), "the load ends at the swap");
  check(!channel.load_idle_half(TableKind::range, wide), "range load that breaks the bounds");
  check(!channel.write_entry(TableKind::range, 1024 + 577, 0xFFF), "entry beyond the support, 12-bit -1");
  check(!channel.load_idle_half(TableKind::range, centred), "range load with phi(0) = 1");
  check(!channel.commit(TableKind::range), "load with phi(0) = 1 cannot be committed");
  check(channel.write_entry(TableKind::range, 0, 0xF000), "bits 15:12 of a range entry are ignored");
  check(!channel.commit(TableKind::range), "broken load cannot be committed");
  check(channel.load_idle_half(TableKind::range, tables.phi), "range load accepted");
  check(channel.commit(TableKind::range), "range commit");
  channel.processing_reset();
  check(!channel.status().range_pending, "processing reset discards a pending swap");
  channel.process_frame(input, FrameInput{}, &trace);
  check_equal(channel.status().range_live, 0, "live half unchanged after the reset");

  channel.registers.control |= kControlForceBlack;
  std::vector<Pair422> forced = channel.process_frame(input, FrameInput{}, &trace);
  check(forced[3].y[1] == 64 && forced[3].cr == 512, "force black");

  // Enable alone leaves every output code of the first release
  {
    Channel plain(small, tables), enabled_only(small, tables);
    enabled_only.registers.control |= kControlRolloff;
    std::vector<Pair422> ramp(size_t(32) * 16);
    for (size_t i = 0; i < ramp.size(); ++i) {
      uint16_t y = uint16_t(64 + (i * 31) % 956);
      ramp[i] = {{y, uint16_t(std::min(1019, y + 40))}, uint16_t(400 + i % 200), uint16_t(600 - i % 150)};
    }
    bool same = true;
    for (int frame = 0; frame < 3; ++frame) {
      std::vector<Pair422> a = plain.process_frame(ramp, FrameInput{}, nullptr);
      std::vector<Pair422> b = enabled_only.process_frame(ramp, FrameInput{}, nullptr);
      for (size_t i = 0; i < a.size(); ++i)
        same = same && a[i].y[0] == b[i].y[0] && a[i].y[1] == b[i].y[1] && a[i].cb == b[i].cb && a[i].cr == b[i].cr;
    }
    check(same, "roll-off enable alone changes no output code");
    check_equal(enabled_only.last_rolloff_count(), 0, "roll-off count with the enable alone");
  }

  // Frame sequence of the numerics example
  {
    Channel sequence(small, tables);
    const FrameInput inputs[8] = {{false, false}, {true, false}, {true, false}, {false, false},
                                  {true, false},  {true, true},  {true, false}, {true, false}};
    const int expected_parameters[8] = {-1, 0, 1, -1, 0, 1, 1, 1};
    const int expected_base[8] = {-1, 0, 1, -1, 0, 0, 0, 1};
    for (int frame = 0; frame < 8; ++frame) {
      FrameTrace step;
      std::vector<Pair422> out = sequence.process_frame(input, inputs[frame], &step);
      std::string name = "sequence frame " + std::to_string(frame);
      if (!inputs[frame].locked) {
        check(out[0].y[0] == 64, name + " black");
        continue;
      }
      check(step.parameters.valid == bool(expected_parameters[frame]), name + " curve parameters");
      check(step.base_ok == bool(expected_base[frame]), name + " base");
    }
  }

  // Random codes, every register value in range
  uint32_t seed = 12345;
  auto random = [&seed](uint32_t range) {
    seed = seed * 1664525u + 1013904223u;
    return (seed >> 8) % range;
  };
  Channel noisy(small, tables);
  bool in_range = true;
  for (int frame = 0; frame < 6; ++frame) {
    std::vector<Pair422> noise(size_t(32) * 16);
    for (Pair422& pair : noise)
      pair = {{uint16_t(4 + random(1016)), uint16_t(4 + random(1016))}, uint16_t(4 + random(1016)),
              uint16_t(4 + random(1016))};
    noisy.registers.control = random(32) | kControlEnable;
    noisy.registers.output_peak = random(65536);
    noisy.registers.rolloff_width = random(8);
    noisy.registers.contrast_gain = random(1024);
    noisy.registers.chroma_gain = random(4096);
    noisy.registers.knee_default = random(65536);
    noisy.registers.target_peak = random(65536);
    for (const Pair422& pair : noisy.process_frame(noise, FrameInput{}, nullptr))
      in_range = in_range && pair.y[0] >= 4 && pair.y[1] <= 1019 && pair.cb >= 4 && pair.cr <= 1019;
  }
  check(in_range, "random input and registers give legal output codes");

  std::printf("itm_selftest: %d checks, %d failed\n", checks, failures);
  return failures == 0 ? 0 : 1;
}
