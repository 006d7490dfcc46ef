#!/bin/sh
# Runs sdram_ctrl against its own version at an earlier commit: equiv.sh <commit> [edge] [stage]
# Give "edge" when that commit predates the request edge register, and "stage" when it
# predates the register file's request stage.
set -e
before=${1:?usage: equiv.sh <commit> [edge] [stage]}
shift
edge=0
stage=0
for mode in "$@"; do
  case $mode in
    edge)  edge=1 ;;
    stage) stage=1 ;;
    *)     echo "equiv.sh: unknown mode $mode"; exit 2 ;;
  esac
done
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build/sdram}/equiv
rm -rf "$out/before"
mkdir -p "$out/before"
cd "$root"

# Earlier version, every module and the package renamed
names='sdram_pkg|sdram_timer|sdram_arbiter|sdram_engine|sdram_phy|sdram_regs|sdram_ctrl|io_output_reg|io_bidir_reg|io_clock_out'
for file in rtl/sdram/sdram_pkg.sv rtl/io/io_output_reg.sv rtl/io/io_bidir_reg.sv rtl/io/io_clock_out.sv \
            rtl/sdram/sdram_timer.sv rtl/sdram/sdram_arbiter.sv rtl/sdram/sdram_engine.sv \
            rtl/sdram/sdram_phy.sv rtl/sdram/sdram_regs.sv rtl/sdram/sdram_ctrl.sv; do
  git show "$before:$file" | sed -E "s/\b($names)\b/\1_before/g" > "$out/before/$(basename "$file")"
done

current="rtl/common/itm_pkg.sv rtl/sdram/sdram_pkg.sv rtl/io/io_output_reg.sv rtl/io/io_bidir_reg.sv \
  rtl/io/io_clock_out.sv rtl/sdram/sdram_timer.sv rtl/sdram/sdram_arbiter.sv rtl/sdram/sdram_engine.sv \
  rtl/sdram/sdram_phy.sv rtl/sdram/sdram_regs.sv rtl/sdram/sdram_ctrl.sv"
earlier=$(for file in sdram_pkg io_output_reg io_bidir_reg io_clock_out sdram_timer sdram_arbiter \
  sdram_engine sdram_phy sdram_regs sdram_ctrl; do printf '%s ' "$out/before/$file.sv"; done)

# One build per refresh interval, each run with its own traffic
build() {
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_equiv "-GREFRESH=$2" "-GDEADLINE=$3" "-GBEFORE_EDGE=$edge" "-GBEFORE_STAGE=$stage" \
    -Mdir "$out/$1" -o tb_equiv $current $earlier rtl/sdram/timing/tb_equiv.sv > "$out/$1.build.log" 2>&1 \
    || { tail -20 "$out/$1.build.log"; exit 1; }
}

run() {
  name=$1
  shift
  "$out/$name/tb_equiv" "$@" > "$out/$name.$1.log" 2>&1 || status=1
  grep "^tb_equiv: seed" "$out/$name.$1.log" || { echo "tb_equiv: $name $* did not finish"; status=1; }
  grep "MAX_WAIT reads" "$out/$name.$1.log" || true
}

build busy 60 300
build debt 15 120
build rows 1044 300

status=0
run busy +seed=1 +load=3
run busy +seed=5 +load=400 +cycles=1000000
run busy +seed=6 +load=40 +words_max=80 +cycles=1000000
run debt +seed=2 +load=3
run rows +seed=3 +load=3 +words_max=511 +cycles=1500000
exit $status
