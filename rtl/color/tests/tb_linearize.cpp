// Linearize against the model's unit function
#include <deque>
#include <memory>

#include "Vlinearize_wrap.h"
#include "unit_tb.h"
#include "verilated.h"

using namespace unit_tb;

namespace {

struct Expected {
  uint32_t raster;
  bool active;
  itm::LinearPixel pixel[2];
};

uint64_t pack(const itm::Pixel444 pixel[2]) {
  return (uint64_t(pixel[1].y) << 50) | (uint64_t(pixel[0].y) << 40) | (uint64_t(pixel[1].cb) << 30) |
         (uint64_t(pixel[0].cb) << 20) | (uint64_t(pixel[1].cr) << 10) | uint64_t(pixel[0].cr);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const itm::Tables tables = itm::load_tables(table_directory());
  Checker check("linearize");
  auto dut = std::make_unique<Vlinearize_wrap>();
  std::mt19937 random(1);

  // Inputs: grey ramp, every chroma code at mid grey, every Y with extreme chroma, then
  // random pixels
  std::vector<itm::Pixel444> inputs;
  for (int y = 0; y < 1024; ++y) inputs.push_back({uint16_t(y), 512, 512});
  for (int code = 0; code < 1024; ++code) {
    inputs.push_back({502, uint16_t(code), 512});
    inputs.push_back({502, 512, uint16_t(code)});
  }
  const uint16_t corners[] = {0, 4, 64, 512, 960, 1019, 1023};
  for (int y = 0; y < 1024; y += 3)
    for (uint16_t cb : corners)
      for (uint16_t cr : corners) inputs.push_back({uint16_t(y), cb, cr});
  for (int i = 0; i < 200000; ++i)
    inputs.push_back({uint16_t(random() & 1023), uint16_t(random() & 1023), uint16_t(random() & 1023)});
  if (inputs.size() % 2) inputs.push_back({64, 512, 512});

  const Raster raster;
  std::deque<Expected> pipeline;
  size_t next = 0;
  long clock = 0;

  auto tick = [&]() {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
  };

  // Reset
  dut->eval();
  const int latency = dut->latency;
  dut->rst = 1;
  dut->raster_in = 0;
  tick();
  tick();
  dut->rst = 0;
  for (int i = 0; i < latency; ++i) {
    tick();
    check.expect(dut->raster_out == 0, "raster flags after reset");
  }

  int drain = 0;
  while (drain <= latency) {
    if (next >= inputs.size()) drain += 1;
    Expected expected{};
    expected.raster = raster.flags(clock);
    expected.active = expected.raster & kActive;
    itm::Pixel444 pixel[2] = {{64, 512, 512}, {64, 512, 512}};
    if (expected.active && next < inputs.size()) {
      pixel[0] = inputs[next];
      pixel[1] = inputs[next + 1];
      next += 2;
    } else {
      expected.active = false;
    }
    expected.pixel[0] = itm::linearize(pixel[0], tables);
    expected.pixel[1] = itm::linearize(pixel[1], tables);
    dut->raster_in = expected.raster;
    dut->pixels_in = pack(pixel);
    pipeline.push_back(expected);
    tick();
    clock += 1;

    // Reset in mid-traffic: the pairs in flight are dropped and the flags read zero
    if (clock == 5000) {
      dut->rst = 1;
      tick();
      tick();
      dut->rst = 0;
      pipeline.assign(latency - 1, Expected{});
      continue;
    }

    if (int(pipeline.size()) == latency) {
      const Expected& out = pipeline.front();
      check.expect(dut->raster_out == out.raster, "raster at clock " + std::to_string(clock));
      if (out.active) {
        const uint64_t rgb[2] = {dut->rgb0, dut->rgb1};
        for (int p = 0; p < 2; ++p) {
          for (int c = 0; c < 3; ++c) {
            uint32_t got = (rgb[p] >> (15 * c)) & 0x7FFF;
            check.expect(got == out.pixel[p].rgb[c],
                         "rgb pixel " + std::to_string(p) + " component " + std::to_string(c) + " got " +
                             hex(got) + " want " + hex(out.pixel[p].rgb[c]) + " at clock " + std::to_string(clock));
          }
          int32_t logy = int16_t((dut->logy >> (16 * p)) & 0xFFFF);
          check.expect(logy == out.pixel[p].logy, "logy got " + std::to_string(logy) + " want " +
                                                      std::to_string(out.pixel[p].logy));
        }
        check.expect(dut->base == 0, "base and base_ok are zero");
      }
      pipeline.pop_front();
    }
  }

  dut->final();
  return check.finish();
}
