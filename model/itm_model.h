// Bit-exact model of the allalin-itm channel path
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace itm {

// Formats
using lf15 = uint16_t;

struct Pair422 {
  uint16_t y[2];
  uint16_t cb;
  uint16_t cr;
};

struct Pixel444 {
  uint16_t y;
  uint16_t cb;
  uint16_t cr;
};

struct LinearPixel {
  std::array<lf15, 3> rgb;
  int32_t logy;
};

constexpr int32_t kLogFloor = -25600;
// Range table: d in loop steps (1/128 stop), entries in LOG16
constexpr int32_t kLog16PerStep = 8;
constexpr int32_t kPhiSupport = 576;
constexpr int32_t kPhiBound = 192;
constexpr int32_t kPhiLimit = kLog16PerStep * kPhiBound;
constexpr int32_t kPhiSlope = 7;
constexpr int32_t kPhiSaturation = kPhiSupport + kPhiBound + 1;
constexpr int32_t kVerticalSaturation = kLog16PerStep * kPhiSaturation;
constexpr int32_t kSlopeLimit = 3072;
constexpr lf15 kPqPeak = 0x7A28;
constexpr lf15 kHlgPeak = 0x6CED;

// Roll-off ceilings in LOG16: the transfers' peaks and the register range
constexpr int32_t kPqPeakLog = 5757;
constexpr int32_t kHlgPeakLog = 2356;
constexpr int32_t kOutputPeakLow = -2048;
constexpr int32_t kOutputPeakHigh = 5757;
constexpr int kRolloffEntries = 512;

// Table ROMs, as read from rtl/tables
struct Tables {
  std::vector<int32_t> bt1886;
  std::vector<int32_t> log2;
  std::vector<int32_t> exp2;
  std::vector<int32_t> recip;
  std::vector<int32_t> pq;
  std::vector<int32_t> hlg;
  std::vector<int32_t> phi;
  std::vector<int32_t> curve;
  std::vector<int32_t> rolloff;
};

std::string default_table_directory();
Tables load_tables(const std::string& directory);
std::vector<int32_t> read_hex_table(const std::string& path, int entries, int bits, bool is_signed);

// Channel registers, raw register values as in the register map
constexpr uint32_t kControlEnable = 1u << 0;
constexpr uint32_t kControlHlg = 1u << 1;
constexpr uint32_t kControlLocalContrast = 1u << 2;
constexpr uint32_t kControlForceBlack = 1u << 3;
constexpr uint32_t kControlRolloff = 1u << 4;

struct ChannelRegisters {
  uint32_t control = 0x5;
  uint32_t contrast_gain = 0x100;
  uint32_t chroma_gain = 0x500;
  uint32_t knee_default = 0xFC00;
  uint32_t knee_min = 0xF400;
  uint32_t knee_max = 0x0000;
  uint32_t hl_fraction = 1311;
  uint32_t target_peak = 0x0933;
  uint32_t output_peak = 0x167D;
  uint32_t rolloff_width = 3;
};

// Values the register file stores for a written word
uint32_t stored_control(uint32_t written);
uint32_t stored_output_peak(uint32_t written);
uint32_t stored_rolloff_width(uint32_t written);

struct Geometry {
  int h_active = 1920;
  int v_active = 1080;
};

// Statistics
struct Statistics {
  std::array<uint32_t, 64> histogram{};
  int32_t knee = 0;
  int32_t peak = 0;
  int32_t mean = 0;
};

struct CurveParameters {
  int32_t knee = 0;
  int32_t peak = 0;
  int32_t mean = 0;
  bool valid = false;
};

// Frame settings of the tone unit, with the copy it passes to the gamut unit
struct ToneSetup {
  int32_t knee = 0;
  int32_t slope = 0;
  bool rolloff = false;
  bool hlg = false;
  int32_t ceiling = kPqPeakLog;   // P
  int32_t start = 0;              // S
  int width = 3;                  // w, W = 128 << w
  int32_t aim = 0;                // A
  lf15 gamut_ceiling = kPqPeak;
};

struct GamutSetup {
  uint32_t chroma_gain = 0x500;
  bool hlg = false;
  lf15 ceiling = kPqPeak;
};

// Float helpers
int32_t sign_extend16(uint32_t value);
lf15 normalize_to_lf15(int64_t value, int exponent_offset);
double lf15_value(lf15 value);

// Units in path order
void chroma_upsample(const Pair422* pairs, int pair_count, Pixel444* pixels);

LinearPixel linearize(const Pixel444& pixel, const Tables& tables);
lf15 luminance(const std::array<lf15, 3>& rgb);
int32_t log_luminance(lf15 y, const Tables& tables);

int32_t histogram_bin(int32_t logy);
Statistics statistics(const int32_t* logy, int count, const ChannelRegisters& registers);

int32_t half_sample(int32_t logy0, int32_t logy1);
int32_t half_fine(int32_t logy0, int32_t logy1);
// Horizontal range table: fine entries in LOG16 for s from -256 to 255 at index s & 511,
// coarse entries in LOG16 (whole loop steps) at index (s >> 3) + 1024
constexpr int32_t kHorizontalFineRadius = 256;
constexpr int32_t kHorizontalFineEntries = 2 * kHorizontalFineRadius;
// Limits of dz, the ends that a 14-bit sum can take with abs(e) <= 1536. Any limit of at
// least 6153 gives the same residual, because coarse entry -577 may still be nonzero.
constexpr int32_t kHorizontalLowerLimit = -6656;
constexpr int32_t kHorizontalUpperLimit = 6655;
struct HorizontalTable {
  std::vector<int32_t> fine, coarse;
};
HorizontalTable horizontal_table(const int32_t* phi);
int32_t horizontal_residual(int32_t sum, const HorizontalTable& table);
void horizontal_passes(const int32_t* z, int count, const HorizontalTable& table, int32_t* causal,
                       int32_t* anticausal, int32_t* mean);
int32_t vertical_residual(int32_t dv, int32_t previous, const int32_t* phi);
std::vector<uint16_t> base_layer(const int32_t* logy, const Geometry& geometry, const int32_t* phi,
                                 std::vector<int32_t>* block_means = nullptr);
int32_t base_upsample(const uint16_t* words, const Geometry& geometry, int row, int column);

ToneSetup tone_setup(const CurveParameters& parameters, const ChannelRegisters& registers, const Tables& tables);
int32_t rolloff_aim(int32_t target, const ToneSetup& setup, const Tables& tables);
int32_t rolloff_level(int32_t out, const ToneSetup& setup, const Tables& tables);
lf15 ceiling_lf15(int32_t ceiling, const Tables& tables);
int32_t tone_level(int32_t logy, int32_t base, bool base_ok, const ToneSetup& setup,
                   const ChannelRegisters& registers, const int32_t* curve);
int32_t tone_gain(int32_t logy, int32_t base, bool base_ok, const ToneSetup& setup,
                  const ChannelRegisters& registers, const int32_t* curve, const Tables& tables,
                  bool* changed = nullptr);
lf15 apply_gain(lf15 value, int32_t gain, const Tables& tables);

GamutSetup gamut_setup(const ToneSetup& tone, const ChannelRegisters& registers);
void gamut_encode(const std::array<lf15, 3>& rgb, const GamutSetup& setup, const Tables& tables,
                  std::array<int32_t, 3>& encoded);
struct OutputSums {
  int64_t y;
  int64_t cb;
  int64_t cr;
};
OutputSums output_sums(const std::array<int32_t, 3>& encoded);
Pair422 output_pair(const OutputSums& pixel0, const OutputSums& pixel1);
Pair422 black_pair();

// Per-pixel trace of one frame, for unit testbenches
struct FrameTrace {
  std::vector<Pixel444> pixels;
  std::vector<LinearPixel> linear;
  std::vector<int32_t> base;
  std::vector<std::array<lf15, 3>> toned;
  std::vector<std::array<int32_t, 3>> encoded;
  std::vector<uint16_t> stored_base;
  Statistics statistics;
  CurveParameters parameters;
  ToneSetup setup;
  GamutSetup gamut;
  uint32_t rolloff_count = 0;
  bool base_ok = false;
};

// Channel with state across frames
enum class TableKind { curve = 0, range = 1 };

struct FrameInput {
  bool locked = true;
  bool sdram_error = false;
};

struct ChannelStatus {
  bool base_valid;
  bool statistics_valid;
  int curve_live;
  int range_live;
  bool curve_pending;
  bool range_pending;
};

class Channel {
 public:
  Channel(const Geometry& geometry, const Tables& tables);

  ChannelRegisters registers;

  // Upload rules of the register map, one entry at a time or a whole table
  bool write_entry(TableKind kind, int index, int32_t value);
  bool load_idle_half(TableKind kind, const std::vector<int32_t>& entries);
  bool commit(bool curve, bool range);
  bool commit(TableKind kind) { return commit(kind == TableKind::curve, kind == TableKind::range); }
  void processing_reset();

  std::vector<Pair422> process_frame(const std::vector<Pair422>& input, const FrameInput& frame,
                                     FrameTrace* trace = nullptr);

  ChannelStatus status() const;
  const Statistics& last_statistics() const { return statistics_; }
  uint32_t last_rolloff_count() const { return rolloff_count_; }
  const Geometry& geometry() const { return geometry_; }

 private:
  struct DoubleTable {
    std::array<std::vector<int32_t>, 2> half;
    int live = 0;
    int next = 0;
    bool broken = false;
    bool pending = false;
  };

  DoubleTable& table(TableKind kind) { return kind == TableKind::curve ? curve_ : range_; }

  Geometry geometry_;
  const Tables& tables_;
  DoubleTable curve_;
  DoubleTable range_;
  Statistics statistics_;
  bool statistics_valid_ = false;
  std::vector<uint16_t> stored_base_;
  bool base_valid_ = false;
  uint32_t rolloff_count_ = 0;
};

bool range_entry_accepted(int index, int32_t value);
bool range_step_accepted(int32_t previous, int32_t value);
bool range_table_accepted(const std::vector<int32_t>& entries);

}  // namespace itm
