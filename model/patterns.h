// Generated test inputs of the model report
#pragma once

#include <map>
#include <string>
#include <vector>

#include "itm_model.h"

namespace itm::patterns {

struct Case {
  std::string name;
  std::string pattern;
  Geometry geometry;
  int frames = 3;
  std::map<std::string, double> parameters;

  double parameter(const std::string& key, double fallback) const;
};

// A parameter value with the suffix cd is a luminance, read as its LOG16 level over
// reference white (1000cd is 2356)
std::vector<Case> read_cases(const std::string& path);
std::vector<Pair422> make_frame(const Case& test_case);

// Register words that a case writes over the reset values
void apply_registers(const Case& test_case, ChannelRegisters& registers);

// Half-resolution sample where a step or ramp pattern places its edge
int edge_sample(const Case& test_case);

}  // namespace itm::patterns
