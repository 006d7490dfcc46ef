# Out-of-context clocks of the base layer, a third above the device rates
create_clock -period 10.1 -name clk [get_ports clk]
create_clock -period 5.6 -name sdram_clk [get_ports sdram_clk]
