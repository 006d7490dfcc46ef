// Tone expansion against the model's unit functions
#include <deque>
#include <memory>

#include "Vtone_wrap.h"
#include "unit_tb.h"
#include "verilated.h"

using namespace unit_tb;

namespace {

struct Beat {
  uint32_t raster;
  bool check;
  std::array<itm::lf15, 3> rgb[2];
};

itm::lf15 random_lf15(std::mt19937& random) {
  switch (random() % 8) {
    case 0: return 0;
    case 1: return itm::lf15(0x7C00 | (random() & 1023));
    case 2: return itm::lf15(((1 + random() % 3) << 10) | (random() & 1023));
    default: return itm::lf15(((10 + random() % 16) << 10) | (random() & 1023));
  }
}

int32_t random_log(std::mt19937& random) {
  if (random() % 16 == 0) return int32_t(int16_t(random() & 0xFFFF));
  return -int32_t(random() % 25601);
}

uint64_t pack_rgb(const std::array<itm::lf15, 3>& rgb) {
  return uint64_t(rgb[0]) | (uint64_t(rgb[1]) << 15) | (uint64_t(rgb[2]) << 30);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const itm::Tables tables = itm::load_tables(table_directory());
  Checker check("tone");
  auto dut = std::make_unique<Vtone_wrap>();
  std::mt19937 random(11);

  auto tick = [&]() {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
  };

  const Raster raster{32, 40, 16, 20, 2};
  std::vector<int32_t> halves[2] = {tables.curve, tables.curve};
  int select = 0;

  dut->eval();
  const int latency = dut->latency;
  dut->rst = 1;
  dut->curve_select = 0;
  dut->contrast_gain = 0x100;
  dut->local_contrast = 1;
  dut->knee_default = 0xFC00;
  dut->target_peak = 0x0933;
  tick();
  tick();
  dut->rst = 0;

  std::deque<Beat> pipeline;
  long clock = 0;
  bool uploading = false;
  int upload_index = 0;
  int swaps = 0;
  std::vector<int32_t> upload_curve(1024);
  bool settled = true;
  const int frames = 30;

  for (int frame = 0; frame < frames; ++frame) {
    // Frame setup, applied at the frame flag
    itm::CurveParameters parameters;
    parameters.valid = frame % 3 != 0;
    parameters.knee = -int32_t(random() % 8192);
    parameters.peak = frame % 4 == 1 ? parameters.knee : int32_t(random() % 6000) - 3000;
    parameters.mean = -5000;
    itm::ChannelRegisters registers;
    registers.control = frame % 2 ? 0x5 : 0x1;
    registers.contrast_gain = frame % 5 == 2 ? 1023 : (random() % 1024);
    registers.knee_default = uint16_t(-int32_t(random() % 4096));
    registers.target_peak = frame % 6 == 5 ? 0x7FFF : 0x0933 + (random() % 2048);
    const bool base_ok = frame % 4 != 0;
    // An upload starts every third frame and runs over the frames it needs
    if (!uploading && frame % 3 == 1) {
      uploading = true;
      upload_index = 0;
      for (int i = 0; i < 1024; ++i) upload_curve[i] = int32_t(int16_t(random() & 0xFFFF)) / (1 + frame % 7);
    }

    itm::ToneSetup setup{};
    const int32_t* curve = nullptr;

    for (int step = 0; step < raster.frame_clocks(); ++step, ++clock) {
      const uint32_t flags = raster.flags(clock);
      Beat beat{flags, false, {}};

      if (flags & kFrame) {
        settled = true;
        dut->params = (uint64_t(uint16_t(parameters.knee)) << 33) | (uint64_t(uint16_t(parameters.peak)) << 17) |
                      (uint64_t(uint16_t(parameters.mean)) << 1) | uint64_t(parameters.valid);
        dut->contrast_gain = registers.contrast_gain;
        dut->local_contrast = (registers.control >> 2) & 1;
        dut->knee_default = registers.knee_default;
        dut->target_peak = registers.target_peak;
        dut->curve_select = select;
        setup = itm::tone_setup(parameters, registers, tables);
        curve = halves[select].data();
      } else if (step == 3 * raster.line_clocks) {
        // Registers written in mid-frame act only from the next flag
        dut->contrast_gain = random() % 1024;
        dut->target_peak = random() & 0xFFFF;
        dut->knee_default = random() & 0xFFFF;
        dut->params = (uint64_t(random()) << 17) | 1;
      }

      // Upload into the idle half while the frame runs
      dut->curve_wr = 0;
      if (uploading && step > raster.line_clocks && upload_index < 1024 && (random() % 4)) {
        const int idle = select ^ 1;
        check.expect(dut->curve_live == unsigned(select), "live half before upload");
        dut->curve_wr = 1;
        dut->curve_addr = upload_index;
        dut->curve_data = uint16_t(upload_curve[upload_index]);
        halves[idle][upload_index] = upload_curve[upload_index];
        upload_index += 1;
      }

      int32_t logy[2], base[2];
      std::array<itm::lf15, 3> rgb[2];
      for (int p = 0; p < 2; ++p) {
        logy[p] = random_log(random);
        base[p] = random() % 4 ? logy[p] + int32_t(random() % 2048) - 1024 : random_log(random);
        base[p] = int32_t(int16_t(base[p]));
        for (int c = 0; c < 3; ++c) rgb[p][c] = random_lf15(random);
      }
      if ((flags & kActive) && curve && settled) {
        beat.check = true;
        for (int p = 0; p < 2; ++p) {
          int32_t gain = itm::tone_gain(logy[p], base[p], base_ok, setup, registers, curve, tables);
          for (int c = 0; c < 3; ++c) beat.rgb[p][c] = itm::apply_gain(rgb[p][c], gain, tables);
        }
      }

      dut->raster_in = flags;
      dut->rgb0_in = pack_rgb(rgb[0]);
      dut->rgb1_in = pack_rgb(rgb[1]);
      dut->logy_in = (uint32_t(uint16_t(logy[1])) << 16) | uint16_t(logy[0]);
      dut->base_in = (uint32_t(uint16_t(base[1])) << 16) | uint16_t(base[0]);
      dut->base_ok = base_ok;
      pipeline.push_back(beat);
      tick();

      // Reset in mid-frame: the slope restarts, so values are checked from the next flag on
      if (frame == 10 && step == 5 * raster.line_clocks) {
        const unsigned live = dut->curve_live;
        dut->rst = 1;
        dut->curve_wr = 0;
        tick();
        tick();
        dut->rst = 0;
        check.expect(dut->curve_live == live, "live half kept through reset");
        pipeline.assign(latency - 1, Beat{});
        settled = false;
        continue;
      }

      if (int(pipeline.size()) == latency) {
        const Beat& out = pipeline.front();
        check.expect(dut->raster_out == out.raster, "raster at clock " + std::to_string(clock));
        if (out.check) {
          const uint64_t got[2] = {dut->rgb0, dut->rgb1};
          for (int p = 0; p < 2; ++p)
            for (int c = 0; c < 3; ++c) {
              uint32_t value = (got[p] >> (15 * c)) & 0x7FFF;
              check.expect(value == out.rgb[p][c], "frame " + std::to_string(frame) + " pixel " +
                                                       std::to_string(p) + " got " + hex(value) + " want " +
                                                       hex(out.rgb[p][c]));
            }
        }
        pipeline.pop_front();
      }
    }

    // Commit a finished upload for the next frame
    if (uploading && upload_index == 1024) {
      select ^= 1;
      uploading = false;
      swaps += 1;
    }
  }

  check.expect(swaps >= 3, "curve swaps exercised: " + std::to_string(swaps));
  dut->final();
  return check.finish();
}
