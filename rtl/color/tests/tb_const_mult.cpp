// Fixed-coefficient product against plain multiplication, every 17-bit input
#include <memory>

#include "Vconst_mult_wrap.h"
#include "unit_tb.h"
#include "verilated.h"

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  unit_tb::Checker check("const_mult");
  auto dut = std::make_unique<Vconst_mult_wrap>();
  dut->eval();
  const int64_t coefficient = dut->coefficient;
  const int latency = dut->latency;
  std::vector<int64_t> sent;

  for (int x = -65536; x < 65536 + latency; ++x) {
    dut->x = uint32_t(x) & 0x1FFFF;
    sent.push_back(int64_t(int32_t(uint32_t(x) << 15) >> 15));
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
    if (int(sent.size()) >= latency) {
      const int64_t input = sent[sent.size() - latency];
      int64_t want = input * coefficient;
      int64_t got = int64_t(dut->p << 27) >> 27;
      check.expect(got == want, "x " + std::to_string(input) + " got " +
                                    std::to_string(got) + " want " + std::to_string(want));
    }
  }
  dut->final();
  return check.finish();
}
