// Gamut expansion and encode against the model's unit functions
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
};

itm::lf15 random_lf15(std::mt19937& random, int top) {
  int exponent = top - int(random() % 6);
  if (exponent < 1 || random() % 12 == 0) return 0;
  return itm::lf15((std::min(exponent, 31) << 10) | (random() & 1023));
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
  tick();
  tick();
  dut->rst = 0;

  std::deque<Beat> pipeline;
  long clock = 0;
  bool settled = true;
  const int frames = 16;
  itm::ChannelRegisters registers;

  for (int frame = 0; frame < frames; ++frame) {
    itm::ChannelRegisters next;
    next.control = (frame % 2) ? 0x7 : 0x5;
    const uint32_t gains[] = {0x500, 0x400, 0xFFF, 0x000, 0x7FF};
    next.chroma_gain = gains[frame % 5];

    for (int step = 0; step < raster.frame_clocks(); ++step, ++clock) {
      const uint32_t flags = raster.flags(clock);
      if (flags & kFrame) {
        settled = true;
        dut->chroma_gain = next.chroma_gain;
        dut->transfer_hlg = (next.control >> 1) & 1;
        registers = next;
      } else if (step == 2 * raster.line_clocks) {
        dut->chroma_gain = random() & 0xFFF;
        dut->transfer_hlg = random() & 1;
      }

      std::array<itm::lf15, 3> rgb[2];
      for (int p = 0; p < 2; ++p) {
        int top = 1 + int(random() % 31);
        if (random() % 3 == 0) top = 25 + int(random() % 7);
        for (int c = 0; c < 3; ++c) rgb[p][c] = random_lf15(random, top);
        if (random() % 16 == 0) rgb[p] = {rgb[p][0], rgb[p][0], rgb[p][0]};
      }

      Beat beat{flags, (flags & kActive) && settled, {}};
      if (beat.check) {
        std::array<int32_t, 3> encoded[2];
        for (int p = 0; p < 2; ++p) itm::gamut_encode(rgb[p], itm::GamutSetup{registers.chroma_gain, bool(registers.control & itm::kControlHlg), (registers.control & itm::kControlHlg) ? itm::kHlgPeak : itm::kPqPeak}, tables, encoded[p]);
        beat.pair = itm::output_pair(itm::output_sums(encoded[0]), itm::output_sums(encoded[1]));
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
        }
        pipeline.pop_front();
      }
    }
  }

  dut->final();
  return check.finish();
}
