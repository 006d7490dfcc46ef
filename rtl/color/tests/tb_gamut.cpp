// Gamut expansion and encode against the model's unit functions
#include <algorithm>
#include <deque>
#include <memory>

#include "Vgamut_wrap.h"
#include "unit_tb.h"
#include "verilated.h"

using namespace unit_tb;

namespace {

struct Beat {
  uint32_t raster;
  bool check;
  itm::Pair422 pair;
  std::array<int32_t, 3> encoded[2];
  int32_t bound;
  uint32_t bound_y;
};

itm::lf15 random_lf15(std::mt19937& random, int top) {
  int exponent = top - int(random() % 6);
  if (exponent < 1 || random() % 12 == 0) return 0;
  return itm::lf15((std::min(exponent, 31) << 10) | (random() & 1023));
}

// A saturated highlight: one or two components around the ceiling, the rest far below
std::array<itm::lf15, 3> saturated_highlight(std::mt19937& random, itm::lf15 ceiling) {
  const int top = std::min(31, std::max(1, int(ceiling >> 10) - 1 + int(random() % 3)));
  std::array<itm::lf15, 3> rgb;
  for (int c = 0; c < 3; ++c) {
    int exponent = (random() % 3 == 0) ? top : top - 3 - int(random() % 8);
    rgb[c] = exponent < 1 || random() % 5 == 0 ? 0 : itm::lf15((exponent << 10) | (random() & 1023));
  }
  rgb[random() % 3] = itm::lf15((top << 10) | (random() & 1023));
  return rgb;
}

// One component on the top binade and one 0 to 15 binades below it, across the point
// where alignment leaves nothing of the lower one
std::array<itm::lf15, 3> binade_spread(std::mt19937& random) {
  const int top = 16 + int(random() % 16);
  const int distance = int(random() % 16);
  std::array<itm::lf15, 3> rgb = {itm::lf15((top << 10) | (random() & 1023)),
                                  itm::lf15(((top - distance) << 10) | (random() & 1023)), random_lf15(random, top)};
  std::shuffle(rgb.begin(), rgb.end(), random);
  return rgb;
}

// Ceilings as the tone unit passes them, and any other LF15 value
itm::lf15 random_ceiling(std::mt19937& random, const itm::Tables& tables) {
  switch (random() % 5) {
    case 0: return itm::kPqPeak;
    case 1: return itm::kHlgPeak;
    case 2: return itm::lf15(((1 + random() % 31) << 10) | (random() & 1023));
    default:
      return itm::ceiling_lf15(itm::kOutputPeakLow + int32_t(random() % (itm::kOutputPeakHigh - itm::kOutputPeakLow + 1)),
                               tables);
  }
}

uint64_t pack_rgb(const std::array<itm::lf15, 3>& rgb) {
  return uint64_t(rgb[0]) | (uint64_t(rgb[1]) << 15) | (uint64_t(rgb[2]) << 30);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const itm::Tables tables = itm::load_tables(table_directory());
  Checker check("gamut");
  auto dut = std::make_unique<Vgamut_wrap>();
  std::mt19937 random(5);

  auto tick = [&]() {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
  };

  const Raster raster{64, 72, 16, 18, 1};

  dut->eval();
  const int latency = dut->latency;
  dut->rst = 1;
  dut->chroma_gain = 0x500;
  dut->transfer_hlg = 0;
  dut->ceiling = itm::kPqPeak;
  tick();
  tick();
  dut->rst = 0;

  std::deque<Beat> pipeline;
  long clock = 0;
  bool settled = true;
  const int frames = 24;
  itm::ChannelRegisters registers;
  itm::GamutSetup setup;
  long at_bound = 0;

  for (int frame = 0; frame < frames; ++frame) {
    itm::ChannelRegisters next;
    next.control = (frame % 2) ? 0x7 : 0x5;
    const uint32_t gains[] = {0x500, 0x400, 0xFFF, 0x000, 0x7FF};
    next.chroma_gain = gains[frame % 5];
    const itm::lf15 next_ceiling = random_ceiling(random, tables);

    // Encode of the ceiling itself, which no component may pass
    std::array<int32_t, 3> top_encoded;
    const bool next_hlg = next.control & itm::kControlHlg;
    itm::gamut_encode({next_ceiling, next_ceiling, next_ceiling}, itm::GamutSetup{next.chroma_gain, next_hlg, next_ceiling},
                      tables, top_encoded);
    const itm::OutputSums top_sums = itm::output_sums(top_encoded);
    const uint32_t top_y = itm::output_pair(top_sums, top_sums).y[0];

    for (int step = 0; step < raster.frame_clocks(); ++step, ++clock) {
      const uint32_t flags = raster.flags(clock);
      if (flags & kFrame) {
        settled = true;
        dut->chroma_gain = next.chroma_gain;
        dut->transfer_hlg = (next.control >> 1) & 1;
        dut->ceiling = next_ceiling;
        registers = next;
        setup = itm::GamutSetup{registers.chroma_gain, next_hlg, next_ceiling};
      } else if (step == 2 * raster.line_clocks) {
        dut->chroma_gain = random() & 0xFFF;
        dut->transfer_hlg = random() & 1;
        dut->ceiling = random_ceiling(random, tables);
      }

      std::array<itm::lf15, 3> rgb[2];
      for (int p = 0; p < 2; ++p) {
        int top = 1 + int(random() % 31);
        if (random() % 3 == 0) top = 25 + int(random() % 7);
        for (int c = 0; c < 3; ++c) rgb[p][c] = random_lf15(random, top);
        if (random() % 16 == 0) rgb[p] = {rgb[p][0], rgb[p][0], rgb[p][0]};
        if (random() % 3 == 0) rgb[p] = saturated_highlight(random, setup.ceiling);
        if (random() % 8 == 0) rgb[p] = binade_spread(random);
      }

      Beat beat{flags, (flags & kActive) && settled, {}, {}, top_encoded[0], top_y};
      if (beat.check) {
        for (int p = 0; p < 2; ++p) itm::gamut_encode(rgb[p], setup, tables, beat.encoded[p]);
        beat.pair = itm::output_pair(itm::output_sums(beat.encoded[0]), itm::output_sums(beat.encoded[1]));
      }

      dut->raster_in = flags;
      dut->rgb0_in = pack_rgb(rgb[0]);
      dut->rgb1_in = pack_rgb(rgb[1]);
      pipeline.push_back(beat);
      tick();

      // Reset in mid-frame: the frame registers restart, so values are checked from the next flag on
      if (frame == 9 && step == 4 * raster.line_clocks) {
        dut->rst = 1;
        tick();
        tick();
        dut->rst = 0;
        pipeline.assign(latency - 1, Beat{});
        settled = false;
        continue;
      }

      if (int(pipeline.size()) == latency) {
        const Beat& out = pipeline.front();
        check.expect(dut->raster_out == out.raster, "raster at clock " + std::to_string(clock));
        if (out.check) {
          const uint64_t got = dut->pixels_out;
          const uint32_t y1 = (got >> 30) & 1023, y0 = (got >> 20) & 1023, cb = (got >> 10) & 1023, cr = got & 1023;
          const std::string where = " frame " + std::to_string(frame) + " clock " + std::to_string(clock);
          check.expect(y0 == out.pair.y[0], "y0 got " + std::to_string(y0) + " want " + std::to_string(out.pair.y[0]) + where);
          check.expect(y1 == out.pair.y[1], "y1 got " + std::to_string(y1) + " want " + std::to_string(out.pair.y[1]) + where);
          check.expect(cb == out.pair.cb, "cb got " + std::to_string(cb) + " want " + std::to_string(out.pair.cb) + where);
          check.expect(cr == out.pair.cr, "cr got " + std::to_string(cr) + " want " + std::to_string(out.pair.cr) + where);

          // Encoded R'G'B' against the model, and none above the encode of the ceiling
          const uint64_t encoded[2] = {dut->encoded0, dut->encoded1};
          for (int p = 0; p < 2; ++p)
            for (int c = 0; c < 3; ++c) {
              const int32_t value = int32_t((encoded[p] >> (17 * c)) & 0x1FFFF);
              check.expect(value == out.encoded[p][c], "encoded got " + std::to_string(value) + " want " +
                                                           std::to_string(out.encoded[p][c]) + where);
              check.expect(value <= out.bound, "encoded " + std::to_string(value) + " above the ceiling's " +
                                                   std::to_string(out.bound) + where);
              at_bound += value == out.bound;
            }
          check.expect(y0 <= out.bound_y && y1 <= out.bound_y, "luma above the ceiling's code" + where);
        }
        pipeline.pop_front();
      }
    }
  }

  std::printf("gamut: %ld components at the ceiling\n", at_bound);
  check.expect(at_bound > 0, "components at the ceiling");
  dut->final();
  return check.finish();
}
