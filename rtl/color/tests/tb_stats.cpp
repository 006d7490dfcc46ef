// Highlight statistics against the model's unit function
#include <algorithm>
#include <memory>
#include <string>
#include <vector>

#include "Vstats_wrap.h"
#include "unit_tb.h"
#include "verilated.h"

using namespace unit_tb;

namespace {

enum class Pattern { uniform, flat, two_levels, ramp, outside, sparse_highlights };

int32_t sample(Pattern pattern, int index, std::mt19937& random) {
  switch (pattern) {
    case Pattern::uniform: return int32_t(random() % 30000) - 25600;
    case Pattern::flat: return -3000;
    case Pattern::two_levels: return (index / 3) % 2 ? -14336 : 512;
    case Pattern::ramp: return -16000 + 17 * index;
    case Pattern::outside: return (random() % 2) ? -25600 : 2600 + int32_t(random() % 1000);
    case Pattern::sparse_highlights: return (random() % 100 == 0) ? 1024 : -8192 + int32_t(random() % 64);
  }
  return 0;
}

struct Registers {
  uint16_t knee_min, knee_max, hl_fraction;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Checker check("stats");
  auto dut = std::make_unique<Vstats_wrap>();
  std::mt19937 random(7);

  auto tick = [&]() {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
  };

  // The last raster is at the limit of vertical blanking. Given --below-limit, the bench
  // runs one clock below it instead, where the unit's assertion must stop the run.
  std::vector<Raster> rasters = {
      {32, 40, 16, 24, 4},                // 1,024 pixels, 328 clocks of vertical blanking
      {96, 104, 12, 14, 1},               // 2,304 pixels, 216 clocks
      {32, 54, 16, 18, 1, true},          // 1,024 pixels, 130 clocks
  };
  for (int i = 1; i < argc; ++i)
    if (std::string(argv[i]) == "--below-limit") rasters = {{36, 55, 16, 18, 1, true}};
  for (const Raster& raster : rasters)
    std::printf("stats: raster of %d x %d pairs, %d clocks of vertical blanking\n", raster.active_pairs,
                raster.active_lines, raster.vertical_blanking());

  dut->rst = 1;
  tick();
  dut->rst = 0;

  for (const Raster& raster : rasters) {
    const Pattern patterns[] = {Pattern::uniform, Pattern::flat, Pattern::two_levels, Pattern::ramp,
                                Pattern::outside, Pattern::sparse_highlights, Pattern::uniform};
    const int frames = 2 * int(sizeof patterns / sizeof patterns[0]) + 1;
    std::vector<int32_t> logy;
    itm::Statistics expected{};
    bool expected_valid = false;
    bool have_expected = false;
    bool skip_values = false;
    Registers latched{0xF400, 0x0000, 1311};
    long clock = 0;

    for (int frame = 0; frame < frames; ++frame) {
      const Pattern pattern = patterns[frame % (sizeof patterns / sizeof patterns[0])];
      const bool drop_lock = frame % 5 == 3;
      bool frame_ok = true;
      logy.clear();

      // Registers change in mid-frame and act from the next frame flag
      Registers next{uint16_t(0xF400 + (random() % 2048)), uint16_t(random() % 2 ? 0x0000 : 0xFE00),
                     uint16_t(frame % 4 == 0 ? 0 : (frame % 4 == 1 ? 65535 : random() % 8000))};
      int hist_read = -1;

      // A reset in the active lines of one frame and one just after the scan starts in another
      int reset_step = -1;
      if (&raster == &rasters[0] && frame == 9) reset_step = raster.frame_clocks() / 3;
      if (&raster == &rasters[0] && frame == 11)
        reset_step = (raster.first_line + raster.active_lines) * raster.line_clocks + 30;
      bool reset_seen = false;

      for (int step = 0; step < raster.frame_clocks(); ++step, ++clock) {
        uint32_t flags = raster.flags(clock);
        if (flags & kFrame) {
          // Parameters of the previous frame must be in place at the flag
          if (have_expected && skip_values) {
            check.expect((dut->params & 1) == 0, "valid after a reset, frame " + std::to_string(frame));
          } else if (have_expected) {
            uint64_t params = dut->params;
            int32_t knee = int16_t(params >> 33), peak = int16_t(params >> 17), mean = int16_t(params >> 1);
            bool valid = params & 1;
            check.expect(knee == expected.knee, "knee got " + std::to_string(knee) + " want " + std::to_string(expected.knee));
            check.expect(peak == expected.peak, "peak got " + std::to_string(peak) + " want " + std::to_string(expected.peak));
            check.expect(mean == expected.mean, "mean got " + std::to_string(mean) + " want " + std::to_string(expected.mean));
            check.expect(valid == expected_valid, "valid at frame " + std::to_string(frame));
            hist_read = 0;
          }
        }

        int32_t values[2] = {-25600, -25600};
        if (flags & kActive) {
          for (int p = 0; p < 2; ++p) {
            values[p] = sample(pattern, int(logy.size()), random);
            logy.push_back(values[p]);
          }
        }
        bool ok = !(drop_lock && (flags & kActive) && logy.size() > 200 && logy.size() < 260);
        frame_ok = frame_ok && ok;
        dut->channel_ok = ok;
        dut->raster_in = flags;
        dut->logy_in = (uint32_t(uint16_t(values[1])) << 16) | uint16_t(values[0]);

        if (step == raster.frame_clocks() / 2) {
          dut->knee_min = next.knee_min;
          dut->knee_max = next.knee_max;
          dut->hl_fraction = next.hl_fraction;
        }

        // Read back the previous frame's histogram, one bin every other clock
        if (hist_read >= 0 && hist_read < 128) {
          if (hist_read % 2 == 1) {
            int bin = hist_read / 2;
            check.expect(dut->hist_data == expected.histogram[bin],
                         "bin " + std::to_string(bin) + " got " + std::to_string(dut->hist_data) + " want " +
                             std::to_string(expected.histogram[bin]));
          }
          dut->hist_addr = hist_read / 2;
        }

        if (flags & kFrame) {
          latched = Registers{uint16_t(dut->knee_min), uint16_t(dut->knee_max), uint16_t(dut->hl_fraction)};
        }
        if (step == reset_step) {
          dut->rst = 1;
          tick();
          tick();
          dut->rst = 0;
          reset_seen = true;
          hist_read = -1;
        }
        tick();
        if (hist_read >= 0 && hist_read < 128) hist_read += 1;
      }

      itm::ChannelRegisters registers;
      registers.knee_min = latched.knee_min;
      registers.knee_max = latched.knee_max;
      registers.hl_fraction = latched.hl_fraction;
      expected = itm::statistics(logy.data(), int(logy.size()), registers);
      expected_valid = frame_ok && !reset_seen;
      skip_values = reset_seen;
      have_expected = true;
    }
  }

  dut->final();
  return check.finish();
}
