// Frame traces of one case as text arrays, for the independent numerics check
#include <cstdio>
#include <fstream>
#include <iostream>
#include <stdexcept>
#include <string>

#include "itm_model.h"
#include "patterns.h"

using namespace itm;

namespace {

template <typename Values>
void write(const std::string& path, const Values& values, int columns) {
  std::ofstream file(path);
  int column = 0;
  for (const auto& value : values) {
    file << value << (++column % columns == 0 ? '\n' : ' ');
  }
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 4 && argc != 5) {
    std::cerr << "usage: itm_dump CASES NAME OUT_DIR [CASE_TABLE_DIR]\n";
    return 2;
  }
  try {
    Tables tables = load_tables(default_table_directory());
    const std::string case_table_dir = argc == 5 ? argv[4] : "";
    for (const patterns::Case& c : patterns::read_cases(argv[1])) {
      if (c.name != argv[2]) continue;
      const std::string out = argv[3];
      const Tables used = patterns::case_tables(c, tables, case_table_dir);
      Channel channel(c.geometry, tables);
      std::ofstream stated(out + "/tables.txt");
      if (patterns::states_range(c)) {
        if (!channel.load_idle_half(TableKind::range, used.phi) || !channel.commit(TableKind::range))
          throw std::runtime_error("range table of " + c.name + " refused by the upload rules");
        stated << "phi " << case_table_dir << "/" << c.name << ".phi.hex\n";
      }
      if (patterns::states_curve(c)) {
        if (!channel.load_idle_half(TableKind::curve, used.curve) || !channel.commit(TableKind::curve))
          throw std::runtime_error("curve of " + c.name + " refused by the upload rules");
        stated << "curve " << case_table_dir << "/" << c.name << ".curve.hex\n";
      }
      ChannelRegisters& registers = channel.registers;
      patterns::apply_registers(c, registers);
      const std::vector<Pair422> input = patterns::make_frame(c);
      std::vector<int> pairs;
      for (const Pair422& p : input) pairs.insert(pairs.end(), {p.y[0], p.y[1], p.cb, p.cr});
      write(out + "/input.txt", pairs, 4);
      std::ofstream(out + "/geometry.txt") << c.geometry.h_active << " " << c.geometry.v_active << "\n";
      std::ofstream(out + "/registers.txt")
          << "control " << registers.control << "\ncontrast_gain " << registers.contrast_gain << "\nchroma_gain "
          << registers.chroma_gain << "\nknee_default " << registers.knee_default << "\nknee_min "
          << registers.knee_min << "\nknee_max " << registers.knee_max << "\nhl_fraction " << registers.hl_fraction
          << "\ntarget_peak " << registers.target_peak << "\noutput_peak " << registers.output_peak
          << "\nrolloff_width " << registers.rolloff_width << "\n";

      for (int frame = 0; frame < c.frames; ++frame) {
        FrameTrace trace;
        std::vector<Pair422> output = channel.process_frame(input, FrameInput{}, &trace);
        const std::string prefix = out + "/f" + std::to_string(frame) + "_";
        std::vector<long> linear, toned, encoded, result;
        for (const LinearPixel& p : trace.linear) linear.insert(linear.end(), {p.rgb[0], p.rgb[1], p.rgb[2], p.logy});
        for (const auto& p : trace.toned) toned.insert(toned.end(), {p[0], p[1], p[2]});
        for (const auto& p : trace.encoded) encoded.insert(encoded.end(), {p[0], p[1], p[2]});
        for (const Pair422& p : output) result.insert(result.end(), {p.y[0], p.y[1], p.cb, p.cr});
        write(prefix + "linear.txt", linear, 4);
        write(prefix + "base.txt", trace.base, 1);
        write(prefix + "toned.txt", toned, 3);
        write(prefix + "encoded.txt", encoded, 3);
        write(prefix + "stored.txt", trace.stored_base, 1);
        write(prefix + "output.txt", result, 4);
        std::ofstream(prefix + "frame.txt")
            << trace.base_ok << " " << trace.parameters.valid << " " << trace.parameters.knee << " "
            << trace.parameters.peak << " " << trace.setup.knee << " " << trace.setup.slope << " "
            << trace.statistics.knee << " " << trace.statistics.peak << " " << trace.statistics.mean << "\n";
        const ToneSetup& setup = trace.setup;
        std::ofstream(prefix + "rolloff.txt")
            << setup.rolloff << " " << setup.hlg << " " << setup.ceiling << " " << setup.start << " " << setup.width
            << " " << setup.aim << " " << setup.gamut_ceiling << " " << trace.gamut.ceiling << " "
            << trace.rolloff_count << "\n";
        write(prefix + "histogram.txt", trace.statistics.histogram, 1);
      }
      return 0;
    }
    std::cerr << "itm_dump: no case " << argv[2] << "\n";
  } catch (const std::exception& error) {
    std::cerr << "itm_dump: " << error.what() << "\n";
  }
  return 2;
}
