# Carry-cell weight product against its behavioural form, with the installed CCU2C model
read_verilog -sv +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh
read_verilog -sv ../base_weight_product.sv
rename base_weight_product cells
read_verilog -sv -nosynthesis ../base_weight_product.sv
rename base_weight_product behaviour
hierarchy -check
flatten
proc
opt_clean
miter -equiv -flatten -make_assert behaviour cells miter
hierarchy -top miter
sat -verify -prove-asserts miter
