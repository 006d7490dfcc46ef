rtl/common/itm_pkg.sv
rtl/color/color_pkg.sv
rtl/color/color_delay.sv
rtl/color/color_rom.sv
rtl/color/const_mult.sv
rtl/color/linearize.sv
rtl/color/stats.sv
rtl/color/tone.sv
rtl/color/gamut.sv
