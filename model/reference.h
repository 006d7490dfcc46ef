// Double-precision reference of the channel algorithm
#pragma once

#include <array>
#include <vector>

#include "itm_model.h"

namespace itm::reference {

struct Codes {
  double y[2];
  double cb;
  double cr;
};

// Roll-off of one frame, levels in stops
struct RolloffSetup {
  bool on = false;
  double ceiling = 0.0;
  double width = 1.0;
  double start = 0.0;
  double aim = 0.0;
  double gamut_ceiling = 0.0;
};

struct Trace {
  std::vector<std::array<double, 3>> linear;
  std::vector<double> logy;
  std::vector<double> base;
  std::vector<std::array<double, 3>> toned;
  std::vector<std::array<double, 3>> encoded;
  std::vector<double> stored_base;
  double knee = 0.0;
  double peak = 0.0;
  double slope = 0.0;
  RolloffSetup rolloff;
};

// Range weight a x exp(-d^2 / (2 sigma^2)) x d, sigma in stops
struct RangeShape {
  double gain = 0.75;
  double sigma = 0.75;
};

// Unit functions, light relative to white, logs in stops
std::array<double, 3> linearize(double y, double cb, double cr);
double luminance709(const std::array<double, 3>& rgb);
double phi(double d, const RangeShape& range = {});
double curve(double t);
void horizontal_passes(const std::vector<double>& x, std::vector<double>& causal,
                       std::vector<double>& anticausal, std::vector<double>& mean, const RangeShape& range = {});
std::vector<double> base_layer(const std::vector<double>& logy, const Geometry& geometry,
                               const RangeShape& range = {});
double base_upsample(const std::vector<double>& quarter, const Geometry& geometry, int row, int column);
RolloffSetup rolloff_setup(const ChannelRegisters& registers);
double rolloff_level(double out, const RolloffSetup& setup);
std::array<double, 3> gamut_encode(const std::array<double, 3>& rgb, const ChannelRegisters& registers,
                                   double peak);
double pq_encode(double value);
double hlg_encode(double value);

class Channel {
 public:
  explicit Channel(const Geometry& geometry);

  ChannelRegisters registers;
  RangeShape range;
  double curve_gain = 1.0;

  std::vector<Codes> process_frame(const std::vector<Pair422>& input, const FrameInput& frame,
                                   Trace* trace = nullptr);

 private:
  Geometry geometry_;
  bool statistics_valid_ = false;
  double knee_ = 0.0;
  double peak_ = 0.0;
  std::vector<double> stored_base_;
  bool base_valid_ = false;
};

Pair422 round_codes(const Codes& codes);

}  // namespace itm::reference
