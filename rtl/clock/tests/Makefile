# Testbench of the clock, reset and I/O helpers, in Icarus

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/flow/clock_tests
RTL   := $(wildcard $(ROOT)/rtl/clock/*.sv) $(wildcard $(ROOT)/rtl/io/*.sv)

.PHONY: test test-good test-bad

test: test-good test-bad

test-good:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/clock_tb.vvp -s clock_tb $(RTL) clock_tb.sv
	vvp -n $(BUILD)/clock_tb.vvp | tee $(BUILD)/good.log
	grep -q "^1 passed, 0 failed" $(BUILD)/good.log

# The same testbench with a wrong monitor timeout must fail
test-bad:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/clock_tb_bad.vvp -s clock_tb -P clock_tb.EXPECTED_TIMEOUT=32 $(RTL) clock_tb.sv
	vvp -n $(BUILD)/clock_tb_bad.vvp > $(BUILD)/bad.log
	grep -q "FAIL clock_monitor falls" $(BUILD)/bad.log
