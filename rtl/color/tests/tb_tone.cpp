// Tone expansion against the model's unit functions
#include <deque>
#include <memory>
#include <set>

#include "Vtone_wrap.h"
#include "unit_tb.h"
#include "verilated.h"

using namespace unit_tb;

namespace {

struct Beat {
  uint32_t raster;
  bool check;
  std::array<itm::lf15, 3> rgb[2];
  itm::ToneSetup setup;
  uint32_t count;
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

int32_t spread(std::mt19937& random, int32_t half) { return int32_t(random() % uint32_t(2 * half + 1)) - half; }

int32_t clamp16(int32_t value) { return std::min(std::max(value, -32768), 32767); }

// Level and base of one pixel, mixed so that every part of the roll-off is reached
void random_levels(std::mt19937& random, const itm::CurveParameters& parameters, int32_t& logy, int32_t& base) {
  switch (random() % 6) {
    case 0:
    case 1:
      logy = random_log(random);
      base = random() % 4 ? logy + spread(random, 1024) : random_log(random);
      break;
    case 2:
      // Near the frame's peak base, small detail
      base = clamp16(parameters.peak + spread(random, 2048));
      logy = clamp16(base + spread(random, 600));
      break;
    case 3:
      // Dark side of a bright edge, a strongly negative detail
      logy = -25600 + int32_t(random() % 2048);
      base = int32_t(random() % 8000) - 1000;
      break;
    case 4:
      // Bright side of an edge, a strongly positive detail
      base = clamp16(parameters.peak + spread(random, 3000));
      logy = clamp16(base + int32_t(random() % 12000));
      break;
    default:
      logy = int32_t(int16_t(random() & 0xFFFF));
      base = int32_t(int16_t(random() & 0xFFFF));
      break;
  }
  base = int32_t(int16_t(base));
}

// Raw CH_OUTPUT_PEAK words, the register file stores them clamped
uint32_t random_output_peak(std::mt19937& random, bool hlg) {
  switch (random() % 8) {
    case 0: return 0x7FFF;
    case 1: return 0x8000;
    case 2: return uint16_t(itm::kOutputPeakLow);
    case 3: return uint16_t((hlg ? itm::kHlgPeakLog : itm::kPqPeakLog) + spread(random, 8));
    case 4: return uint16_t(itm::kHlgPeakLog + 1 + int32_t(random() % 3400));
    default: return uint16_t(itm::kOutputPeakLow + int32_t(random() % (itm::kOutputPeakHigh - itm::kOutputPeakLow + 1)));
  }
}

uint32_t random_target(std::mt19937& random, int32_t ceiling, int width) {
  switch (random() % 6) {
    case 0: return 0x0933;
    case 1: return 0x7FFF;
    case 2: return random() & 0xFFFF;
    default: return uint16_t(ceiling - spread(random, 3 * (128 << width)));
  }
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

  // Full frames, then a sweep of short frames whose pixels sit near the top of the curve,
  // where one step of the slope moves the output
  const Raster frame_raster{32, 40, 16, 20, 2};
  const Raster sweep_raster{4, 140, 1, 2, 1};
  std::vector<int32_t> halves[2] = {tables.curve, tables.curve};
  int select = 0;

  dut->eval();
  const int latency = dut->latency;
  check.expect(latency == 29, "latency " + std::to_string(latency));
  dut->rst = 1;
  dut->curve_select = 0;
  dut->contrast_gain = 0x100;
  dut->local_contrast = 1;
  dut->knee_default = 0xFC00;
  dut->target_peak = 0x0933;
  dut->rolloff_enable = 0;
  dut->transfer_hlg = 0;
  dut->output_peak = 0x167D;
  dut->rolloff_width = 3;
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
  const int full_frames = 48;
  const int frames = full_frames + 600;

  // The count of the frame before, 0 after reset
  uint32_t count_before = 0;
  uint32_t frame_count = 0;

  // Coverage of the roll-off cases
  long rolled_pixels = 0, saturated_pixels = 0, wrapped_pixels = 0, passed_pixels = 0;
  long counts_checked = 0, aimed_frames = 0, hlg_above_frames = 0, limited_frames = 0;
  std::set<int> widths_rolled;

  for (int frame = 0; frame < frames; ++frame) {
    const bool sweep = frame >= full_frames;
    const Raster& raster = sweep ? sweep_raster : frame_raster;

    // Frame setup, applied at the frame flag
    itm::CurveParameters parameters;
    parameters.valid = frame % 3 != 0;
    parameters.knee = -int32_t(random() % 8192);
    parameters.peak = frame % 4 == 1 ? parameters.knee : int32_t(random() % 6000) - 3000;
    parameters.mean = -5000;
    itm::ChannelRegisters registers;
    const bool hlg = random() % 3 == 0;
    const bool rolloff = frame % 4 != 3;
    registers.control = 0x1 | (hlg ? itm::kControlHlg : 0) | (frame % 2 ? itm::kControlLocalContrast : 0) |
                        (rolloff ? itm::kControlRolloff : 0);
    registers.contrast_gain = frame % 5 == 2 ? 1023 : (random() % 1024);
    registers.knee_default = uint16_t(-int32_t(random() % 4096));
    registers.rolloff_width = frame < 12 ? uint32_t(frame % 6) : (random() & 7);
    registers.output_peak = random_output_peak(random, hlg);
    const int width = int(itm::stored_rolloff_width(registers.rolloff_width));
    const int32_t peak_stored = itm::sign_extend16(itm::stored_output_peak(registers.output_peak));
    registers.target_peak = frame % 6 == 5 ? 0x7FFF : random_target(random, peak_stored, width);
    const bool base_ok = frame % 4 != 0;
    // An upload starts every third frame and runs over the frames it needs
    if (!uploading && frame % 3 == 1) {
      uploading = true;
      upload_index = 0;
      for (int i = 0; i < 1024; ++i) upload_curve[i] = int32_t(int16_t(random() & 0xFFFF)) / (1 + frame % 7);
    }

    itm::ToneSetup setup{};
    const int32_t* curve = nullptr;
    int flag_step = -1;

    auto drive_frame_registers = [&]() {
      dut->contrast_gain = registers.contrast_gain;
      dut->local_contrast = (registers.control >> 2) & 1;
      dut->knee_default = registers.knee_default;
      dut->target_peak = registers.target_peak;
      dut->rolloff_enable = (registers.control >> 4) & 1;
      dut->transfer_hlg = (registers.control >> 1) & 1;
      dut->output_peak = itm::stored_output_peak(registers.output_peak);
      dut->rolloff_width = itm::stored_rolloff_width(registers.rolloff_width);
    };

    auto drive_random_registers = [&]() {
      dut->contrast_gain = random() % 1024;
      dut->target_peak = random() & 0xFFFF;
      dut->knee_default = random() & 0xFFFF;
      dut->params = (uint64_t(random()) << 17) | 1;
      dut->rolloff_enable = random() & 1;
      dut->transfer_hlg = random() & 1;
      dut->output_peak = itm::stored_output_peak(random() & 0xFFFF);
      dut->rolloff_width = itm::stored_rolloff_width(random() & 7);
    };

    for (int step = 0; step < raster.frame_clocks(); ++step, ++clock) {
      const uint32_t flags = raster.flags(step);
      Beat beat{flags, false, {}, {}, 0};

      if (flags & kFrame) {
        settled = true;
        flag_step = step;
        dut->params = (uint64_t(uint16_t(parameters.knee)) << 33) | (uint64_t(uint16_t(parameters.peak)) << 17) |
                      (uint64_t(uint16_t(parameters.mean)) << 1) | uint64_t(parameters.valid);
        drive_frame_registers();
        dut->curve_select = select;
        setup = itm::tone_setup(parameters, registers, tables);
        curve = halves[select].data();

        // The count read during this frame is that of the frame before
        count_before = frame_count;
        frame_count = 0;

        if (setup.rolloff && setup.aim != itm::sign_extend16(registers.target_peak)) aimed_frames += 1;
        if (setup.rolloff && setup.hlg && peak_stored > itm::kHlgPeakLog) hlg_above_frames += 1;
        if (setup.rolloff && setup.slope == itm::kSlopeLimit) limited_frames += 1;
      } else if (flag_step >= 0 && (step == flag_step + 1 || step == 3 * raster.line_clocks)) {
        // Registers written just after the flag or in mid-frame act only from the next flag
        drive_random_registers();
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
        random_levels(random, parameters, logy[p], base[p]);
        if (sweep) {
          base[p] = clamp16(setup.knee + 8100 + spread(random, 60));
          logy[p] = clamp16(base[p] + spread(random, 200));
        }
        for (int c = 0; c < 3; ++c) rgb[p][c] = random_lf15(random);
      }
      if ((flags & kActive) && curve && settled) {
        beat.check = true;
        beat.setup = setup;
        beat.count = count_before;
        for (int p = 0; p < 2; ++p) {
          bool changed = false;
          int32_t gain = itm::tone_gain(logy[p], base[p], base_ok, setup, registers, curve, tables, &changed);
          for (int c = 0; c < 3; ++c) beat.rgb[p][c] = itm::apply_gain(rgb[p][c], gain, tables);
          frame_count += changed;

          // Which part of the roll-off the pixel reached
          if (setup.rolloff) {
            int64_t excess = int64_t(itm::tone_level(logy[p], base[p], base_ok, setup, registers, curve)) - setup.start;
            if (excess <= 0) passed_pixels += 1;
            if (excess < 0 && int16_t(uint16_t(excess)) > 0) wrapped_pixels += 1;
            if (excess >= (int64_t(itm::kRolloffEntries) << setup.width)) saturated_pixels += 1;
            if (changed) {
              rolled_pixels += 1;
              widths_rolled.insert(setup.width);
            }
          }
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

      // Reset in mid-frame: the slope restarts, so values are checked from the next flag on.
      // The roll-off enable is cleared, so the rest of this frame counts no pixel.
      if (frame == 10 && step == 5 * raster.line_clocks) {
        const unsigned live = dut->curve_live;
        dut->rst = 1;
        dut->curve_wr = 0;
        tick();
        tick();
        dut->rst = 0;
        check.expect(dut->curve_live == live, "live half kept through reset");
        check.expect(dut->rolloff_count == 0, "count cleared by reset");
        check.expect(dut->frame_ceiling == itm::kPqPeak && !dut->frame_hlg && !dut->frame_rolloff,
                     "frame settings after reset");
        pipeline.assign(latency - 1, Beat{});
        settled = false;
        frame_count = 0;
        continue;
      }

      if (int(pipeline.size()) == latency) {
        const Beat& out = pipeline.front();
        const std::string where = "frame " + std::to_string(frame) + " clock " + std::to_string(clock);
        check.expect(dut->raster_out == out.raster, "raster at clock " + std::to_string(clock));
        if (out.check) {
          const uint64_t got[2] = {dut->rgb0, dut->rgb1};
          for (int p = 0; p < 2; ++p)
            for (int c = 0; c < 3; ++c) {
              uint32_t value = (got[p] >> (15 * c)) & 0x7FFF;
              check.expect(value == out.rgb[p][c], where + " pixel " + std::to_string(p) + " got " + hex(value) +
                                                       " want " + hex(out.rgb[p][c]));
            }

          // Settings passed to the gamut unit stay those of the frame on its way out
          check.expect(dut->frame_ceiling == out.setup.gamut_ceiling,
                       where + " ceiling got " + hex(dut->frame_ceiling) + " want " + hex(out.setup.gamut_ceiling));
          check.expect(bool(dut->frame_hlg) == out.setup.hlg, where + " transfer bit");
          check.expect(bool(dut->frame_rolloff) == out.setup.rolloff, where + " roll-off bit");

          // The count is taken with the output flag and reads from the clock after it
          if (!(out.raster & kFrame)) {
            check.expect(dut->rolloff_count == out.count, where + " count got " + std::to_string(dut->rolloff_count) +
                                                              " want " + std::to_string(out.count));
            if (out.raster & kLine) counts_checked += out.count > 0;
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

  std::printf("tone: %ld rolled, %ld saturated, %ld wrapped in 16 bits, %ld passed, %ld lines with a nonzero count, "
              "%ld aimed frames, %ld HLG frames above its peak, %ld at the slope limit\n",
              rolled_pixels, saturated_pixels, wrapped_pixels, passed_pixels, counts_checked, aimed_frames,
              hlg_above_frames, limited_frames);
  check.expect(swaps >= 3, "curve swaps exercised: " + std::to_string(swaps));
  check.expect(widths_rolled.size() == 6, "widths with rolled pixels: " + std::to_string(widths_rolled.size()));
  check.expect(saturated_pixels > 0 && wrapped_pixels > 0 && rolled_pixels > 0 && passed_pixels > 0,
               "roll-off cases reached");
  check.expect(counts_checked >= 3 && aimed_frames >= 3 && hlg_above_frames > 0 && limited_frames > 0,
               "frame cases reached");
  dut->final();
  return check.finish();
}
