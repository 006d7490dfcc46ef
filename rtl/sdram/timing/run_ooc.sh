#!/bin/sh
# Out-of-context place and route of sdram_ctrl, four seeds, one at a time
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/sdram/ooc
mkdir -p "$out"
cd "$root"

cells=$(yosys-config --datdir)/ecp5
yosys -q -l "$out/synth.log" -p "read_verilog -lib +/ecp5/cells_sim.v; \
  read_slang -v $cells/cells_bb.v rtl/common/itm_pkg.sv rtl/sdram/sdram_pkg.sv \
  rtl/sdram/timing/ooc_io.sv rtl/sdram/sdram_timer.sv rtl/sdram/sdram_arbiter.sv \
  rtl/sdram/sdram_engine.sv rtl/sdram/sdram_phy.sv rtl/sdram/sdram_regs.sv \
  rtl/sdram/sdram_ctrl.sv --top sdram_ctrl; \
  synth_ecp5 -nowidelut -top sdram_ctrl -json $out/sdram_ctrl.json; stat"

# A seed below 178 MHz is reported, not treated as a tool failure.
for seed in 1 2 3 4; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 178 \
    --seed $seed --json "$out/sdram_ctrl.json" --report "$out/report_$seed.json" \
    -l "$out/pnr_$seed.log" > /dev/null 2>&1 || true
  grep -q "Max frequency for clock 'clk'" "$out/pnr_$seed.log"
  echo "seed $seed: $(grep "Max frequency for clock 'clk'" "$out/pnr_$seed.log" | tail -1 | sed 's/.*: //')"
done
