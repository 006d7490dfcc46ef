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

// Range table and curve that a case states by range_a, range_sigma and curve_gain. They
// are read from the files that gen_tables.py --cases writes into directory, and every
// other table is the default.
bool states_range(const Case& test_case);
bool states_curve(const Case& test_case);
Tables case_tables(const Case& test_case, const Tables& defaults, const std::string& directory);

}  // namespace itm::patterns
