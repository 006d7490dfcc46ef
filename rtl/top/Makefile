# Lint and synthesis of the device top from rtl/top/files.f
ROOT      := $(abspath ../..)
BUILD_DIR ?= $(ROOT)/build/video
DATDIR    := $(shell yosys-config --datdir)

.PHONY: lint synth snapshot-lint snapshot-synth smoke

lint:
	cd $(ROOT) && verilator --lint-only -Wall rtl/top/lint.vlt -f rtl/top/files.f --top-module itm_top

synth: $(BUILD_DIR)
	cd $(ROOT) && yosys -q -l $(BUILD_DIR)/synth.log -p "\
	  read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang -v $(DATDIR)/ecp5/cells_bb.v -f rtl/top/files.f --top itm_top; \
	  synth_ecp5 -nowidelut -top itm_top -json $(BUILD_DIR)/itm_top.json; \
	  tee -q -o $(BUILD_DIR)/stat.txt stat"

$(BUILD_DIR):
	mkdir -p $@

# Lint of the committed tree with this folder's and rtl/video's working files on top,
# so the other units are seen as a clean checkout has them
SNAPSHOT := $(BUILD_DIR)/snapshot

snapshot-lint:
	rm -rf $(SNAPSHOT) && mkdir -p $(SNAPSHOT)
	cd $(ROOT) && git archive HEAD | tar -x -C $(SNAPSHOT)
	cp -r $(ROOT)/rtl/top $(ROOT)/rtl/video $(SNAPSHOT)/rtl/
	cd $(SNAPSHOT) && verilator --lint-only -Wall rtl/top/lint.vlt -f rtl/top/files.f --top-module itm_top

# Synthesis of the same kind of tree, in a folder of its own so that a lint run
# cannot pull the sources away from under it
SYNTH_TREE := $(BUILD_DIR)/snapshot_synth/tree

snapshot-synth:
	rm -rf $(SYNTH_TREE) && mkdir -p $(SYNTH_TREE)
	cd $(ROOT) && git archive HEAD | tar -x -C $(SYNTH_TREE)
	cp -r $(ROOT)/rtl/top $(ROOT)/rtl/video $(SYNTH_TREE)/rtl/
	$(MAKE) -C $(SYNTH_TREE)/rtl/top synth BUILD_DIR=$(BUILD_DIR)/snapshot_synth

# Simulation smoke test of the whole top on a reduced raster, once for each processing
# clock phase. Both must pass and report the same latency.
SMOKE_FILES := $(shell cat files.f | sed 's#^#$(ROOT)/#') tests/tb_top_smoke.sv

$(BUILD_DIR)/tb_top_smoke_%/tb: $(SMOKE_FILES)
	cd $(ROOT) && verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint \
	  -Wno-style -Irtl/video/tests --top-module tb_top_smoke -GSIM_PROC_PHASE=$* \
	  -Mdir $(BUILD_DIR)/tb_top_smoke_$* -o tb -f rtl/top/files.f rtl/top/tests/tb_top_smoke.sv

smoke: $(BUILD_DIR)/tb_top_smoke_0/tb $(BUILD_DIR)/tb_top_smoke_1/tb
	cd $(ROOT) && $(BUILD_DIR)/tb_top_smoke_0/tb | tee $(BUILD_DIR)/tb_top_smoke_0.log | grep -q "^PASS"
	cd $(ROOT) && $(BUILD_DIR)/tb_top_smoke_1/tb | tee $(BUILD_DIR)/tb_top_smoke_1.log | grep -q "^PASS"
	test "$$(grep -h 'D = ' $(BUILD_DIR)/tb_top_smoke_0.log)" = "$$(grep -h 'D = ' $(BUILD_DIR)/tb_top_smoke_1.log)"
