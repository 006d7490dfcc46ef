# Smoke test of the synthesized netlist in the top-level testbench
ROOT   := $(abspath ../..)
OUT    ?= $(ROOT)/build/netlist
PYTHON ?= python3
JOBS   ?= 3
TOP    := itm_top
DATDIR := $(shell yosys-config --datdir)
TB     := $(ROOT)/tb

.PHONY: models smoke planted rtl all
.SECONDARY:

all: smoke planted

# Netlist
# Without NETLIST the flow's own synthesis runs into this build folder, on the same
# sources as the flow's rule. The pre-pass netlist beside it is where the carry-chain
# plant starts.
FLOW_BUILD := $(OUT)/flow
NETLIST    ?= $(FLOW_BUILD)/synth/$(TOP).json
PRE_PASS   := $(dir $(NETLIST))$(TOP).yosys.json
RTL        := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/top/files.f)) $(ROOT)/rtl/top/files.f

$(FLOW_BUILD)/synth/$(TOP).json: $(RTL) $(ROOT)/flow/synth.tcl $(ROOT)/flow/carry_chains.py $(ROOT)/flow/local_constants.py
	$(MAKE) -C $(ROOT)/flow synth BUILD=$(FLOW_BUILD)

# Variants
# good is the netlist as the flow wrote it. lut has one LUT of channel 1's tone unit
# inverted. carry is the pass run again with its first rewritten head corrupted after
# the proof.
$(OUT)/good/$(TOP).json: $(NETLIST) prepare_netlist.py
	mkdir -p $(dir $@)
	$(PYTHON) prepare_netlist.py $(NETLIST) $@ --top $(TOP)

$(OUT)/lut/$(TOP).json: $(NETLIST) prepare_netlist.py
	mkdir -p $(dir $@)
	$(PYTHON) prepare_netlist.py $(NETLIST) $@ --top $(TOP) --invert-lut 'channel[1].path.tone_expansion.' \
	  > $(dir $@)plant.txt
	cat $(dir $@)plant.txt

$(OUT)/carry/$(TOP).json: $(NETLIST) prepare_netlist.py $(ROOT)/flow/carry_chains.py
	mkdir -p $(dir $@)
	test -f $(PRE_PASS)
	$(PYTHON) $(ROOT)/flow/carry_chains.py $(PRE_PASS) $(dir $@)planted.json --top $(TOP) --plant netlist \
	  --report $(dir $@)plant.txt
	$(PYTHON) prepare_netlist.py $(dir $@)planted.json $@ --top $(TOP)
	rm -f $(dir $@)planted.json

# Verilog and testbench inputs
%/$(TOP).v: %/$(TOP).json
	yosys -q -l $*/write_verilog.log -p 'read_json $<; delete t:$$scopeinfo; write_verilog -noattr $@'

%/probes.svh: %/$(TOP).json netlist_probes.py
	$(PYTHON) netlist_probes.py $< $@ --top $(TOP) --bus sdram_pads_drive=sdram_dq --bus usb_pads_drive=usb_data

%/netlist_tests.svh: $(TB)/tb_tests.svh extract_tests.py
	mkdir -p $*
	$(PYTHON) extract_tests.py $< $@ test_co_timed test_checker_must_fail --provided wait_domains_ready

# Model library of the testbench
MODEL := $(OUT)/model

# The testbench's output checker also reads the double-precision reference
$(MODEL)/libitm_model.a $(MODEL)/patterns.o $(MODEL)/reference.o: $(wildcard $(ROOT)/model/*.cpp $(ROOT)/model/*.h)
	$(MAKE) -C $(ROOT)/model BUILD_DIR=$(MODEL) $(MODEL)/libitm_model.a $(MODEL)/patterns.o $(MODEL)/reference.o

# Build
# The installation's cells_sim.v is a library, so the models in primitives.sv take the
# place of its block RAM declaration and its pad. The netlist's C++ is compiled at -O0,
# which takes 44% less compile time than -O1 and runs 16% slower.
TB_SOURCES := $(TB)/tb_dpi.sv $(TB)/sdram_model.sv $(TB)/usb_bridge.sv
TB_CPP     := $(TB)/tb_dpi.cpp $(TB)/video_model.cpp $(TB)/host_model.cpp

%/obj/Vnetlist_tb: %/$(TOP).v %/probes.svh %/netlist_tests.svh primitives.sv netlist_tb.sv $(TB_SOURCES) $(TB_CPP) \
               $(MODEL)/libitm_model.a $(MODEL)/patterns.o $(MODEL)/reference.o
	verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	  --top-module netlist_tb -j $(JOBS) --output-split 20000 -CFLAGS "-O0 -std=c++17 -I$(ROOT)/model" \
	  -Mdir $*/obj -o Vnetlist_tb -I$* +incdir+$(DATDIR)/ecp5 \
	  $(TB)/tb_dpi.sv primitives.sv $*/$(TOP).v -v $(DATDIR)/ecp5/cells_sim.v \
	  $(TB)/sdram_model.sv $(TB)/usb_bridge.sv netlist_tb.sv $(TB_CPP) $(MODEL)/patterns.o $(MODEL)/reference.o $(MODEL)/libitm_model.a \
	  > $*/verilate.log 2>&1 || { grep -E "%Error" $*/verilate.log | head -20; exit 1; }

# The same harness on the RTL, with its simulation PLLs and its full SDRAM power-up
# wait, to tell an effect of the harness from one of the netlist
RTL_SOURCES := $(filter-out %/files.f,$(RTL))

$(OUT)/rtl/probes.svh: rtl_probes.svh
	mkdir -p $(dir $@)
	cp $< $@

$(OUT)/rtl/obj/Vnetlist_tb: $(OUT)/rtl/probes.svh $(OUT)/rtl/netlist_tests.svh netlist_tb.sv $(RTL_SOURCES) \
                            $(TB_SOURCES) $(TB_CPP) $(MODEL)/libitm_model.a $(MODEL)/patterns.o $(MODEL)/reference.o
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module netlist_tb -j $(JOBS) \
	  -CFLAGS "-O1 -std=c++17 -I$(ROOT)/model" -Mdir $(OUT)/rtl/obj -o Vnetlist_tb -I$(OUT)/rtl \
	  $(ROOT)/rtl/top/lint.vlt $(TB)/tb_dpi.sv $(RTL_SOURCES) $(TB)/sdram_model.sv $(TB)/usb_bridge.sv netlist_tb.sv \
	  $(TB_CPP) $(MODEL)/patterns.o $(MODEL)/reference.o $(MODEL)/libitm_model.a \
	  > $(OUT)/rtl/verilate.log 2>&1 || { grep -E "%Error" $(OUT)/rtl/verilate.log | head -20; exit 1; }

rtl: $(OUT)/rtl/obj/Vnetlist_tb
	cd $(ROOT) && $< +test=co_timed +rolloff > $(OUT)/rtl/co_timed.log 2>&1; \
	  grep -E "^(PASS|FAIL)|^timing:" $(OUT)/rtl/co_timed.log
	grep -q "^PASS co_timed" $(OUT)/rtl/co_timed.log

# Primitive models
# The block RAM shapes and products of the device, synthesized and run against their
# own RTL, and the three PLL wrappers measured. Both divider slips must pass, and a
# flipped block RAM bit in a copy of the netlist must fail.
CHECK := $(OUT)/models
CHECK_RTL := tests/model_check.sv $(addprefix $(ROOT)/rtl/clock/,pll_video.sv pll_sdram.sv pll_host.sv)

$(CHECK)/model_check.json: $(CHECK_RTL)
	mkdir -p $(CHECK)
	for top in model_check pll_check; do \
	  yosys -q -l $(CHECK)/$$top.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
	    read_slang -v $(DATDIR)/ecp5/cells_bb.v --unroll-limit=100000 $(CHECK_RTL) --top $$top; \
	    synth_ecp5 -nowidelut -top $$top; rename $$top $${top}_netlist; write_json $(CHECK)/$$top.json" || exit 1; \
	done

$(CHECK)/%/check.v: $(CHECK)/model_check.json prepare_netlist.py
	mkdir -p $(dir $@)
	$(PYTHON) prepare_netlist.py $(CHECK)/model_check.json $(dir $@)model_check.json --top model_check_netlist \
	  $(if $(filter planted,$*),--flip-ram-bit narrow)
	yosys -q -p 'read_json $(dir $@)model_check.json; delete t:$$scopeinfo; write_verilog -noattr $@'
	yosys -q -p 'read_json $(CHECK)/pll_check.json; delete t:$$scopeinfo; write_verilog -noattr $(dir $@)plls.v'

$(CHECK)/%/obj/Vmodel_check_tb: $(CHECK)/%/check.v tests/model_check_tb.sv primitives.sv
	verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	  --top-module model_check_tb -j $(JOBS) -Mdir $(dir $@) -o Vmodel_check_tb +incdir+$(DATDIR)/ecp5 \
	  primitives.sv $< $(CHECK)/$*/plls.v -v $(DATDIR)/ecp5/cells_sim.v tests/model_check.sv tests/model_check_tb.sv \
	  > $(CHECK)/$*/verilate.log 2>&1 || { grep -E "%Error" $(CHECK)/$*/verilate.log | head -20; exit 1; }

models: $(CHECK)/good/obj/Vmodel_check_tb $(CHECK)/planted/obj/Vmodel_check_tb
	for slip in 0 1; do \
	  $(CHECK)/good/obj/Vmodel_check_tb +divider_slip=$$slip > $(CHECK)/good/run_$$slip.log 2>&1; \
	  grep -E "check failed|^PASS|^FAIL" $(CHECK)/good/run_$$slip.log | head -5 | sed "s/^/slip $$slip: /"; \
	  grep -q "^PASS model_check" $(CHECK)/good/run_$$slip.log || exit 1; \
	done
	$(CHECK)/planted/obj/Vmodel_check_tb > $(CHECK)/planted/run.log 2>&1; \
	  grep -m 2 -E "check failed|^FAIL" $(CHECK)/planted/run.log | sed "s/^/planted: /"
	grep -q "^FAIL model_check" $(CHECK)/planted/run.log

# Runs
# Both vout edges that proc_clk can share are run side by side. A run that ends
# without its verdict line fails.
RUN = $(1)/obj/Vnetlist_tb +test=co_timed +rolloff +divider_slip=$(2) > $(1)/co_timed_$(2).log 2>&1

smoke: models $(OUT)/good/obj/Vnetlist_tb
	$(call RUN,$(OUT)/good,0) & $(call RUN,$(OUT)/good,1) & wait
	for slip in 0 1; do \
	  grep -E "^(PASS|FAIL)|^timing:" $(OUT)/good/co_timed_$$slip.log | sed "s/^/slip $$slip: /"; \
	done
	grep -q "^PASS co_timed" $(OUT)/good/co_timed_0.log
	grep -q "^PASS co_timed" $(OUT)/good/co_timed_1.log
	test "$$(grep '^timing:' $(OUT)/good/co_timed_0.log)" = "$$(grep '^timing:' $(OUT)/good/co_timed_1.log)"

# Planted faults
# Each must end in a judged failure of the scenario, never a crash or a build error.
# The good netlist also runs the testbench's own checker_must_fail, in which the model's
# first pair of every frame is changed.
planted: $(OUT)/lut/obj/Vnetlist_tb $(OUT)/carry/obj/Vnetlist_tb $(OUT)/good/obj/Vnetlist_tb
	$(call RUN,$(OUT)/lut,0) & $(call RUN,$(OUT)/carry,0) & \
	  $(OUT)/good/obj/Vnetlist_tb +test=checker_must_fail > $(OUT)/good/checker_must_fail.log 2>&1 & wait
	for variant in lut carry; do \
	  grep -m 4 -E "check failed|differ|^FAIL|^PASS" $(OUT)/$$variant/co_timed_0.log | sed "s/^/$$variant: /"; \
	done
	grep -E "^(PASS|FAIL)" $(OUT)/good/checker_must_fail.log | sed "s/^/good: /"
	grep -q "^FAIL co_timed: [0-9]* failed checks" $(OUT)/lut/co_timed_0.log
	grep -q "^FAIL co_timed: [0-9]* failed checks" $(OUT)/carry/co_timed_0.log
	grep -q "pairs differ" $(OUT)/good/checker_must_fail.log
	grep -q "^FAIL checker_must_fail" $(OUT)/good/checker_must_fail.log
	@echo "planted: every fault was caught"
