# Synthesis with every instance kept as its own module, for the per-unit count
yosys -import

set top   $::env(TOP)
set files $::env(FILES)
set out   $::env(OUT)

read_verilog -lib +/ecp5/cells_sim.v
read_slang --best-effort-hierarchy -v [exec yosys-config --datdir]/ecp5/cells_bb.v -f $files --top $top

synth_ecp5 -nowidelut -noflatten -top $top
tee -q -o $out/$top.units.stat stat -top $top
write_json $out/$top.units.json
