# Implementation flow of the device

ROOT   := $(abspath ..)
BUILD  ?= $(ROOT)/build/flow
TOP    ?= itm_top
FILES  ?= rtl/top/files.f
PYTHON ?= python3

DEVICE := --85k --package CABGA756 --speed 8
LPF    := $(BUILD)/itm.lpf
RTL    := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/$(FILES)))

.PHONY: synth units pack pnr seeds bitstream ooc facts carry-test constants-test fifo-sites-test floorplan-check stall-test

# Synthesis
SYNTH := $(BUILD)/synth

synth: $(SYNTH)/$(TOP).json

$(SYNTH)/$(TOP).json: $(RTL) $(ROOT)/$(FILES) synth.tcl carry_chains.py local_constants.py $(ROOT)/pins/pins.csv
	mkdir -p $(SYNTH)
	cd $(ROOT) && TOP=$(TOP) FILES=$(FILES) OUT=$(SYNTH) yosys -q -l $(SYNTH)/yosys.log -c flow/synth.tcl
	$(PYTHON) carry_chains.py $(SYNTH)/$(TOP).yosys.json $(SYNTH)/$(TOP).carry.json --top $(TOP) \
	  --report $(SYNTH)/carry_chains.txt
	$(PYTHON) local_constants.py $(SYNTH)/$(TOP).carry.json $@ --top $(TOP) --report $(SYNTH)/local_constants.txt
	$(PYTHON) $(ROOT)/pins/check_pins.py $(ROOT)/pins/pins.csv --netlist $@ --top $(TOP)

# Per-unit resources
UNITS := $(BUILD)/units

units: $(UNITS)/units.md

# Both syntheses run side by side with make -j2
$(UNITS)/$(TOP).units.json: $(RTL) $(ROOT)/$(FILES) synth_units.tcl
	mkdir -p $(UNITS)
	cd $(ROOT) && TOP=$(TOP) FILES=$(FILES) OUT=$(UNITS) yosys -q -l $(UNITS)/yosys.log -c flow/synth_units.tcl

$(UNITS)/units.md: $(UNITS)/$(TOP).units.json $(SYNTH)/$(TOP).json units.csv unit_report.py
	$(PYTHON) unit_report.py $(UNITS)/$(TOP).units.json units.csv --top $(TOP) --flat $(SYNTH)/$(TOP).json --output $@

$(LPF): $(ROOT)/pins/pins.csv $(ROOT)/pins/gen_lpf.py
	mkdir -p $(BUILD)
	$(PYTHON) $(ROOT)/pins/gen_lpf.py $(ROOT)/pins/pins.csv $@

# Packing only, for CI, and the gate in front of place and route
PACKED := $(BUILD)/pack/packed

pack: $(PACKED)

$(PACKED): $(SYNTH)/$(TOP).json $(LPF) check_utilization.py timing_check.py clocks.csv crossings.csv
	rm -f $@
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $(SYNTH)/$(TOP).json --lpf $(LPF) --pack-only --write $(BUILD)/pack/packed.json \
	  -l $(BUILD)/pack/nextpnr.log -q
	$(PYTHON) timing_check.py --structure-only --routed $(BUILD)/pack/packed.json --pack-log $(BUILD)/pack/nextpnr.log \
	  --clocks clocks.csv --crossings crossings.csv --output $(BUILD)/pack/crossings.txt
	@# Packing alone passes a design that cannot be placed
	$(PYTHON) check_utilization.py $(BUILD)/pack/nextpnr.log
	touch $@

# Place and route of one seed, judged by timing_check.py. The committed seed is 1,
# chosen from a run of the same netlist before release 1.4 (runs/release-1.4.md): seeds 1
# and 4 met every clock and hold, seed 1 with the shortest routing (1,589 s), and seed 2
# missed vin3_clk.
SEED      ?= 1
COMMITTED := 1
SEEDS     := 1 2 3 4
ROUTER    ?= router1
THREADS   ?=
RUN        = $(BUILD)/pnr/seed$(SEED)$(if $(filter-out router1,$(ROUTER)),-$(ROUTER))
LOOP        ?= phi_table
LOOP_DRIVER ?= u_loop_adder

# A placer that stops converging is cut off, and the run fails
PNR_LIMIT ?= 3600

# A router that reaches no new lowest count of arcs left for this many seconds of
# routing is stopped, and the seed is recorded as stalled in stall.txt
STALL_LIMIT ?= 1800

# Regions of regions.csv for the placer. By default only the input FIFOs' block RAMs,
# beside their pins, each channel's four residual tables of the horizontal recursion,
# side by side, and each SDRAM writer's row store, under the controller, are placed by
# region, because nextpnr 0.11.1 cannot legalise the logic regions and the block RAM and
# multiplier regions cost proc_clk (doc/spec/resources.rst, Regions).
# FLOORPLAN_KINDS=logic,ram,mult,fifo applies every other region, with the residual
# tables and row stores in the ram regions, and an empty FLOORPLAN none.
FLOORPLAN       ?= 1
FLOORPLAN_KINDS ?= fifo,loop,writer

# With these regions each FIFO block RAM, residual table and writer row store is fixed
# to a site of its region, and the routed run fails if a FIFO block RAM is found
# elsewhere (fifo_sites.txt)
FIFO_FIXED = $(if $(FLOORPLAN),$(findstring fifo,$(FLOORPLAN_KINDS)))

pnr: $(PACKED)
	rm -rf $(RUN)
	mkdir -p $(RUN)
	FLOORPLAN_REPORT=$(RUN)/floorplan.txt FLOORPLAN_KINDS=$(FLOORPLAN_KINDS) PLACEMENT_DUMP=$(RUN)/placement.txt \
	$(PYTHON) router_watch.py --stall $(STALL_LIMIT) --log $(RUN)/nextpnr.log --record $(RUN)/stall.txt -- \
	timeout $(PNR_LIMIT) nextpnr-ecp5 $(DEVICE) --json $(SYNTH)/$(TOP).json --lpf $(LPF) --placer static --seed $(SEED) \
	  $(if $(FLOORPLAN),--pre-place $(CURDIR)/floorplan.py) \
	  --router $(ROUTER) $(if $(THREADS),--threads $(THREADS)) --pre-route $(CURDIR)/analysis/placement_dump.py \
	  --report $(RUN)/report.json --detailed-timing-report --write $(RUN)/routed.json \
	  --textcfg $(RUN)/$(TOP).config -l $(RUN)/nextpnr.log -q; echo $$? > $(RUN)/nextpnr.status
	-$(PYTHON) place_png.py $(RUN)/routed.json $(RUN)/placement.png
	$(if $(FIFO_FIXED),$(PYTHON) fifo_sites.py $(RUN)/routed.json --regions regions.csv \
	  --output $(RUN)/fifo_sites.txt; echo $$? > $(RUN)/fifo_sites.status)
	$(PYTHON) timing_check.py --report $(RUN)/report.json --log $(RUN)/nextpnr.log --routed $(RUN)/routed.json \
	  --clocks clocks.csv --crossings crossings.csv --loop '$(LOOP)' --loop-driver '$(LOOP_DRIVER)' \
	  --output $(RUN)/timing.txt
	test "$$(cat $(RUN)/nextpnr.status)" = 0
	$(if $(FIFO_FIXED),test "$$(cat $(RUN)/fifo_sites.status)" = 0)

# Four seeds side by side, all reported
seeds: $(PACKED)
	-$(MAKE) -j4 $(addprefix seed-,$(SEEDS))
	$(PYTHON) summarize_seeds.py --committed $(COMMITTED) $(if $(FIFO_FIXED),,--without-fifo-sites) $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)/timing.txt) \
	  > $(BUILD)/pnr/seeds.md; status=$$?; cat $(BUILD)/pnr/seeds.md; exit $$status

seed-%:
	$(MAKE) pnr SEED=$*

# The stall rule on recorded and made-up router logs, then on a stand-in router that
# writes a stalled log and must be stopped
STALL_CASES := ../tests/cases/router_watch
STALL_CHECK := $(BUILD)/stall_test
WATCH       := $(PYTHON) router_watch.py --stall $(STALL_LIMIT)

stall-test:
	rm -rf $(STALL_CHECK) && mkdir -p $(STALL_CHECK)
	for case in seed1_converging seed4_converging start_escape; do \
	  $(WATCH) --replay $(STALL_CASES)/$$case.txt > $(STALL_CHECK)/$$case.out || exit 1; \
	  grep -q "^no stall: 0 arcs left" $(STALL_CHECK)/$$case.out || exit 1; \
	done
	for case in start_stall tail_stall; do \
	  $(WATCH) --replay $(STALL_CASES)/$$case.txt > $(STALL_CHECK)/$$case.out; test $$? = 3 || exit 1; \
	done
	grep -q "^STALLED at iteration 8000 with 271729 arcs left, the lowest count 271729 was reached at iteration 1000" \
	  $(STALL_CHECK)/start_stall.out
	grep -q "^STALLED at iteration [0-9]* with [0-9]* arcs left, the lowest count 2 was reached" $(STALL_CHECK)/tail_stall.out
	! $(WATCH) --replay $(STALL_CASES)/unparsed.txt > $(STALL_CHECK)/unparsed.out 2>&1
	grep -q "unparsed router status line" $(STALL_CHECK)/unparsed.out
	! $(WATCH) --replay $(STALL_CASES)/no_status.txt > $(STALL_CHECK)/no_status.out 2>&1
	grep -q "has no router status lines" $(STALL_CHECK)/no_status.out
	$(WATCH) --poll 0.2 --log $(STALL_CHECK)/live_stall.log --record $(STALL_CHECK)/live_stall.txt -- \
	  $(PYTHON) tests/router_watch_stand_in.py $(STALL_CASES)/start_stall.txt $(STALL_CHECK)/live_stall.log 600 \
	  2> $(STALL_CHECK)/live_stall.err; test $$? = 3
	grep -q "^STALLED at iteration 8000 with 271729 arcs left" $(STALL_CHECK)/live_stall.txt
	$(WATCH) --poll 0.2 --log $(STALL_CHECK)/live_converging.log --record $(STALL_CHECK)/live_converging.txt -- \
	  $(PYTHON) tests/router_watch_stand_in.py $(STALL_CASES)/start_escape.txt $(STALL_CHECK)/live_converging.log 0
	test ! -e $(STALL_CHECK)/live_converging.txt
	@# A router that hangs after its first status line, judged on the wall clock
	head -n 7 $(STALL_CASES)/start_escape.txt > $(STALL_CHECK)/hang_source.log
	$(PYTHON) router_watch.py --stall 2 --poll 0.2 --log $(STALL_CHECK)/hang.log --record $(STALL_CHECK)/hang.txt -- \
	  $(PYTHON) tests/router_watch_stand_in.py $(STALL_CHECK)/hang_source.log $(STALL_CHECK)/hang.log 600 \
	  2> $(STALL_CHECK)/hang.err; test $$? = 3
	grep -q "^STALLED at iteration 1000 with 271729 arcs left, .*, stopped at 27 s, limit 2 s" $(STALL_CHECK)/hang.txt
	@# and one that has finished routing and takes its time over the reports
	tail -n 3 $(STALL_CASES)/start_escape.txt > $(STALL_CHECK)/finished_source.log
	$(PYTHON) router_watch.py --stall 2 --poll 0.2 --log $(STALL_CHECK)/finished.log --record $(STALL_CHECK)/finished.txt -- \
	  $(PYTHON) tests/router_watch_stand_in.py $(STALL_CHECK)/finished_source.log $(STALL_CHECK)/finished.log 4
	test ! -e $(STALL_CHECK)/finished.txt
	@echo "stall-test: converging logs passed, stalled logs stopped, bad logs refused"

# Region counts of the netlist, then the table without the host link's block RAMs, the
# one with two sites for channel 0's input FIFO and the one with a FIFO region that no
# FIFO has refused
FLOORPLAN_CHECK := $(BUILD)/floorplan

floorplan-check: $(SYNTH)/$(TOP).json $(LPF) floorplan.py regions.csv
	mkdir -p $(FLOORPLAN_CHECK)
	nextpnr-ecp5 $(DEVICE) --json $(SYNTH)/$(TOP).json --lpf $(LPF) --run floorplan.py \
	  -q -l $(FLOORPLAN_CHECK)/check.log > $(FLOORPLAN_CHECK)/check.txt
	! FLOORPLAN_REGIONS=tests/regions_no_host_ram.csv nextpnr-ecp5 $(DEVICE) --json $(SYNTH)/$(TOP).json \
	  --lpf $(LPF) --run floorplan.py -q -l $(FLOORPLAN_CHECK)/bad.log > $(FLOORPLAN_CHECK)/bad.txt 2>&1
	grep -q "ERROR top needs 5 DP16KD and has 0 sites" $(FLOORPLAN_CHECK)/bad.txt
	! FLOORPLAN_REGIONS=tests/regions_short_fifo.csv FLOORPLAN_KINDS=fifo nextpnr-ecp5 $(DEVICE) \
	  --json $(SYNTH)/$(TOP).json --lpf $(LPF) --run floorplan.py -q -l $(FLOORPLAN_CHECK)/short_fifo.log \
	  > $(FLOORPLAN_CHECK)/short_fifo.txt 2>&1
	grep -q "ERROR channel0_fifo needs 3 DP16KD and has 2 sites" $(FLOORPLAN_CHECK)/short_fifo.txt
	! FLOORPLAN_REGIONS=tests/regions_unknown_fifo.csv FLOORPLAN_KINDS=fifo nextpnr-ecp5 $(DEVICE) \
	  --json $(SYNTH)/$(TOP).json --lpf $(LPF) --run floorplan.py -q -l $(FLOORPLAN_CHECK)/unknown_fifo.log \
	  > $(FLOORPLAN_CHECK)/unknown_fifo.txt 2>&1
	grep -q "ERROR channel4_fifo has no input FIFO block RAM among the cells" $(FLOORPLAN_CHECK)/unknown_fifo.txt
	@# The flow's own kinds, then a residual table region one site short
	FLOORPLAN_KINDS=$(FLOORPLAN_KINDS) nextpnr-ecp5 $(DEVICE) --json $(SYNTH)/$(TOP).json --lpf $(LPF) \
	  --run floorplan.py -q -l $(FLOORPLAN_CHECK)/flow_kinds.log > $(FLOORPLAN_CHECK)/flow_kinds.txt
	for n in 0 1 2 3; do \
	  grep -q "^channel$${n}_loop DP16KD  *4 of  *4 " $(FLOORPLAN_CHECK)/flow_kinds.txt || exit 1; \
	  grep -q "^channel$${n}_writer DP16KD  *1 of  *1 " $(FLOORPLAN_CHECK)/flow_kinds.txt || exit 1; \
	done
	! FLOORPLAN_REGIONS=tests/regions_short_loop.csv FLOORPLAN_KINDS=fifo,loop nextpnr-ecp5 $(DEVICE) \
	  --json $(SYNTH)/$(TOP).json --lpf $(LPF) --run floorplan.py -q -l $(FLOORPLAN_CHECK)/short_loop.log \
	  > $(FLOORPLAN_CHECK)/short_loop.txt 2>&1
	grep -q "ERROR channel0_loop needs 4 DP16KD and has 3 sites" $(FLOORPLAN_CHECK)/short_loop.txt
	! FLOORPLAN_KINDS=ram,loop nextpnr-ecp5 $(DEVICE) --json $(SYNTH)/$(TOP).json --lpf $(LPF) --run floorplan.py \
	  -q -l $(FLOORPLAN_CHECK)/ram_loop.log > $(FLOORPLAN_CHECK)/ram_loop.txt 2>&1
	grep -q "DP16KD site at X[0-9]*/Y[0-9]* is in both channel[0-9]" $(FLOORPLAN_CHECK)/ram_loop.txt
	cat $(FLOORPLAN_CHECK)/flow_kinds.txt
	cat $(FLOORPLAN_CHECK)/check.txt

# Packs the routed configuration of SEED, run after pnr
bitstream:
	test -f $(RUN)/$(TOP).config
	ecppack --compress $(RUN)/$(TOP).config $(RUN)/$(TOP).bit

# The carry-chain pass on a small design: proved equal by SAT, and both planted errors caught
CARRY := $(BUILD)/carry

carry-test:
	mkdir -p $(CARRY)
	yosys -q -l $(CARRY)/yosys.log -p "read_slang tests/carry_arith.sv --top carry_arith; \
	  synth_ecp5 -nowidelut -top carry_arith -json $(CARRY)/before.json"
	$(PYTHON) carry_chains.py $(CARRY)/before.json $(CARRY)/after.json --top carry_arith \
	  --proof-netlist $(CARRY)/proof.json > $(CARRY)/counts.txt
	grep -q "heads rewritten: [1-9]" $(CARRY)/counts.txt
	BEFORE=$(CARRY)/before.json AFTER=$(CARRY)/proof.json TOP=carry_arith \
	  yosys -q -l $(CARRY)/equiv.log -c tests/carry_equiv.tcl
	! $(PYTHON) carry_chains.py $(CARRY)/before.json $(CARRY)/planted.json --top carry_arith --plant proof \
	  > $(CARRY)/planted_proof.txt 2>&1
	grep -q "does not match its cell" $(CARRY)/planted_proof.txt
	$(PYTHON) carry_chains.py $(CARRY)/before.json $(CARRY)/planted.json --top carry_arith --plant netlist \
	  --proof-netlist $(CARRY)/planted_proof.json > /dev/null
	! BEFORE=$(CARRY)/before.json AFTER=$(CARRY)/planted_proof.json TOP=carry_arith \
	  yosys -q -l $(CARRY)/planted_equiv.log -c tests/carry_equiv.tcl
	grep -q "proof did fail" $(CARRY)/planted_equiv.log
	for netlist in before after; do \
	  nextpnr-ecp5 $(DEVICE) --json $(CARRY)/$$netlist.json --pack-only -q -l $(CARRY)/$$netlist.pack.log || exit 1; \
	done
	grep -h TRELLIS_COMB $(CARRY)/before.pack.log $(CARRY)/after.pack.log

# The local-constants pass on a small design: each kind of pin moved, the planted
# wrong driver refused by the check, and the result packed by nextpnr
CONSTANTS := $(BUILD)/constants

constants-test:
	mkdir -p $(CONSTANTS)
	yosys -q -l $(CONSTANTS)/yosys.log -p "read_slang tests/constants_demo.sv --top constants_demo; \
	  synth_ecp5 -nowidelut -top constants_demo -json $(CONSTANTS)/before.json"
	$(PYTHON) local_constants.py $(CONSTANTS)/before.json $(CONSTANTS)/after.json --top constants_demo \
	  > $(CONSTANTS)/counts.txt
	grep -q "^TRELLIS_DPR16X4 WRE pins: 2$$" $(CONSTANTS)/counts.txt
	grep -q "^MULT18X18D SIGNEDA pins: 2$$" $(CONSTANTS)/counts.txt
	grep -q "^MULT18X18D SOURCEB pins: 2$$" $(CONSTANTS)/counts.txt
	grep -q "^drivers added: 3$$" $(CONSTANTS)/counts.txt
	! $(PYTHON) local_constants.py $(CONSTANTS)/before.json $(CONSTANTS)/planted.json --top constants_demo \
	  --plant > $(CONSTANTS)/planted.txt 2>&1
	grep -q "check failed: added LUT .* has INIT 1111111111111110, not a constant" $(CONSTANTS)/planted.txt
	! $(PYTHON) local_constants.py $(CONSTANTS)/after.json $(CONSTANTS)/again.json --top constants_demo \
	  > $(CONSTANTS)/again.txt 2>&1
	grep -q "nothing to judge" $(CONSTANTS)/again.txt
	yosys -q -l $(CONSTANTS)/read_back.log -p "read_json $(CONSTANTS)/after.json"
	nextpnr-ecp5 $(DEVICE) --json $(CONSTANTS)/after.json --pack-only --out-of-context -q -l $(CONSTANTS)/pack.log
	grep -h TRELLIS_COMB $(CONSTANTS)/pack.log
	cat $(CONSTANTS)/counts.txt

# The FIFO site check on made-up placements: all twelve in their regions, one block
# RAM outside, one without a site, and one whose name lost its FIFO
FIFO_CASES := ../tests/cases/fifo_sites
FIFO_CHECK := $(BUILD)/fifo_sites_test

fifo-sites-test:
	mkdir -p $(FIFO_CHECK)
	$(PYTHON) fifo_sites.py $(FIFO_CASES)/inside.json --regions regions.csv > $(FIFO_CHECK)/inside.txt
	grep -q "^FIFO block RAMs in their regions: 12 of 12$$" $(FIFO_CHECK)/inside.txt
	! $(PYTHON) fifo_sites.py $(FIFO_CASES)/outside.json --regions regions.csv > $(FIFO_CHECK)/outside.txt
	grep -q "X60/Y70/EBR0 *OUTSIDE channel2_fifo" $(FIFO_CHECK)/outside.txt
	! $(PYTHON) fifo_sites.py $(FIFO_CASES)/unplaced.json --regions regions.csv > $(FIFO_CHECK)/unplaced.txt 2>&1
	grep -q "has no placed site" $(FIFO_CHECK)/unplaced.txt
	! $(PYTHON) fifo_sites.py $(FIFO_CASES)/inside.json --regions tests/regions_no_host_ram.csv \
	  > $(FIFO_CHECK)/no_regions.txt 2>&1
	grep -q "must have a fifo region" $(FIFO_CHECK)/no_regions.txt
	sed 's/channel\[3\]\.path\.video_in\.fifo\.mem\.0\.2/channel[3].path.video_in.renamed.mem.0.2/' \
	  $(FIFO_CASES)/inside.json > $(FIFO_CHECK)/renamed.json
	! $(PYTHON) fifo_sites.py $(FIFO_CHECK)/renamed.json --regions regions.csv > $(FIFO_CHECK)/renamed.txt 2>&1
	grep -q "FIFOs have 3/3/3/2 block RAMs" $(FIFO_CHECK)/renamed.txt
	@echo "fifo-sites-test: placement in the regions passed, one outside, one unplaced and one renamed refused"

# Out-of-context timing of one unit
# The static placer ran for 30 min without converging on the base layer out of
# context, where the heap placer needs 30 s.
UNIT       ?= base_layer
FREQ       ?= 99
SDC        ?=
OOC_PLACER ?= heap
LOOP_CLOCK ?=
OOC_LIMIT  ?= 900
OOC_SEED   ?=
OOC   = $(BUILD)/ooc/$(UNIT)$(if $(OOC_SEED),-seed$(OOC_SEED))

ooc:
	mkdir -p $(OOC)
	cd $(ROOT) && TOP=$(UNIT) FILES=$(FILES) OUT=$(OOC) yosys -q -l $(OOC)/yosys.log -c flow/synth.tcl
	$(PYTHON) carry_chains.py $(OOC)/$(UNIT).yosys.json $(OOC)/$(UNIT).json --top $(UNIT) --report $(OOC)/carry_chains.txt
	timeout $(OOC_LIMIT) nextpnr-ecp5 $(DEVICE) --json $(OOC)/$(UNIT).json --out-of-context \
	  --placer $(OOC_PLACER) --freq $(FREQ) $(if $(OOC_SEED),--seed $(OOC_SEED)) \
	  $(if $(SDC),--sdc $(ROOT)/$(SDC)) \
	  --report $(OOC)/report.json --detailed-timing-report --write $(OOC)/routed.json \
	  -l $(OOC)/nextpnr.log -q; echo $$? > $(OOC)/nextpnr.status
	grep -E "Max frequency|Max delay" $(OOC)/nextpnr.log | tail -n 20
	$(if $(LOOP_CLOCK),$(PYTHON) timing_check.py --loop-only --report $(OOC)/report.json \
	  --routed $(OOC)/routed.json --loop '$(LOOP)' --loop-driver '$(LOOP_DRIVER)' --loop-clock $(LOOP_CLOCK) \
	  --output $(OOC)/loop.txt)
	test "$$(cat $(OOC)/nextpnr.status)" = 0

# Small designs behind runs/nextpnr-facts.md
FACTS    := $(BUILD)/facts
CELLS_BB  = $(shell yosys-config --datdir)/ecp5/cells_bb.v
WRAPPERS := $(wildcard $(ROOT)/rtl/io/*.sv) $(wildcard $(ROOT)/rtl/clock/*.sv)

facts: $(LPF)
	mkdir -p $(FACTS)
	yosys -q -l $(FACTS)/pin_demo.yosys.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang -v $(CELLS_BB) $(WRAPPERS) facts/pin_demo.sv --top pin_demo; \
	  synth_ecp5 -nowidelut -top pin_demo -json $(FACTS)/pin_demo.json"
	nextpnr-ecp5 $(DEVICE) --json $(FACTS)/pin_demo.json --lpf $(LPF) --seed 1 \
	  --report $(FACTS)/pin_demo.report.json --detailed-timing-report --write $(FACTS)/pin_demo.routed.json \
	  -l $(FACTS)/pin_demo.log -q
	$(PYTHON) $(ROOT)/pins/check_pins.py $(ROOT)/pins/pins.csv --netlist $(FACTS)/pin_demo.json --top pin_demo
	nextpnr-ecp5 $(DEVICE) --json $(FACTS)/pin_demo.json --lpf $(LPF) --sdc facts/false_path.sdc \
	  --pack-only -l $(FACTS)/false_path.log -q
	grep -q "does not do anything" $(FACTS)/false_path.log
	@# nextpnr fails hold_demo on hold, but on the late-to-early pair, whose capture
	@# clock comes first. The early-to-late pair, the one that breaks in silicon, passes.
	yosys -q -l $(FACTS)/hold_demo.yosys.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
	  read_verilog -sv facts/hold_demo.sv; synth_ecp5 -nowidelut -top hold_demo -json $(FACTS)/hold_demo.json"
	! nextpnr-ecp5 $(DEVICE) --json $(FACTS)/hold_demo.json --lpf facts/hold_demo.lpf --seed 1 \
	  -l $(FACTS)/hold_demo.log -q
	grep -q "^Info: 1 Hold/min time violations" $(FACTS)/hold_demo.log
	grep -q "Hold/min time violation for path 'posedge late_clk' -> 'posedge clk" $(FACTS)/hold_demo.log
	test "$$(grep -c "Hold/min time violation for path 'posedge clk" $(FACTS)/hold_demo.log)" = 0
	yosys -q -l $(FACTS)/io_conflict.yosys.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang -v $(CELLS_BB) facts/io_conflict.sv --top io_conflict; \
	  synth_ecp5 -nowidelut -top io_conflict -json $(FACTS)/io_conflict.json"
	! nextpnr-ecp5 $(DEVICE) --json $(FACTS)/io_conflict.json --lpf facts/io_conflict.lpf --pack-only \
	  -l $(FACTS)/io_conflict.log -q
	grep -q "has conflicting clocks" $(FACTS)/io_conflict.log
	yosys -q -l $(FACTS)/input_delay.yosys.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang -v $(CELLS_BB) $(ROOT)/rtl/io/io_input_reg.sv facts/input_delay.sv --top input_delay; \
	  synth_ecp5 -nowidelut -top input_delay -json $(FACTS)/input_delay.json"
	nextpnr-ecp5 $(DEVICE) --json $(FACTS)/input_delay.json --lpf facts/input_delay.lpf --seed 1 \
	  --sdf $(FACTS)/input_delay.sdf --textcfg $(FACTS)/input_delay.config -l $(FACTS)/input_delay.log -q
	grep -q "DELAY.DEL_VALUE 0101000" $(FACTS)/input_delay.config
	$(PYTHON) timing_check.py --report $(FACTS)/pin_demo.report.json --log $(FACTS)/pin_demo.log \
	  --routed $(FACTS)/pin_demo.routed.json --clocks clocks.csv --crossings crossings.csv \
	  --loop proc_word --output $(FACTS)/pin_demo.timing.txt > /dev/null; test $$? = 1
	grep -q "FAIL unlisted crossing vin0_clk -> proc_clk" $(FACTS)/pin_demo.timing.txt
	grep -q "proc_clk *-> vout_clk *related" $(FACTS)/pin_demo.timing.txt
	grep -q "FAIL unlisted crossing sdram_shift_clk -> host_clk" $(FACTS)/pin_demo.timing.txt
	sed 's/^vin0_clk,148.5/vin0_clk,100/' clocks.csv > $(FACTS)/wrong_clocks.csv
	$(PYTHON) timing_check.py --report $(FACTS)/pin_demo.report.json --log $(FACTS)/pin_demo.log \
	  --routed $(FACTS)/pin_demo.routed.json --clocks $(FACTS)/wrong_clocks.csv --crossings crossings.csv \
	  --loop proc_word --output $(FACTS)/wrong_clocks.timing.txt > /dev/null; test $$? = 1
	grep -q "FAIL clock vin0_clk is constrained to 148.50 MHz" $(FACTS)/wrong_clocks.timing.txt
	@# Hold lines on planted skews larger than the margins
	grep -q "^Hold bound: worst +" $(FACTS)/pin_demo.timing.txt
	$(PYTHON) timing_check.py --report $(FACTS)/pin_demo.report.json --log $(FACTS)/pin_demo.log \
	  --routed $(FACTS)/pin_demo.routed.json --clocks clocks.csv --crossings crossings.csv \
	  --loop proc_word --global-skew 0.5 --pll-skew 5 --output $(FACTS)/wide_skew.timing.txt > /dev/null; test $$? = 1
	grep -q "^  vout_clk  *-0.[0-9]* ns  FAIL" $(FACTS)/wide_skew.timing.txt
	grep -q "^  proc_clk -> vout_clk  *-0.[0-9]* ns  FAIL" $(FACTS)/wide_skew.timing.txt
	@# phase_enabled rows: pin_demo has no serializer, and with a row of its own its vout
	@# word register, which takes proc data on every edge, must not be credited
	grep -q "FAIL phase_enabled row of rtl/video/video_output.sv (all cells): no flip-flop" $(FACTS)/pin_demo.timing.txt
	sed 's/,serializer_load_phase$$/,serializer_phase_missing/' crossings.csv > $(FACTS)/phase_rows.csv
	echo "phase_enabled,facts/pin_demo.sv,,proc_clk,proc_phase,serializer_load_phase" >> $(FACTS)/phase_rows.csv
	$(PYTHON) timing_check.py --report $(FACTS)/pin_demo.report.json --log $(FACTS)/pin_demo.log \
	  --routed $(FACTS)/pin_demo.routed.json --clocks clocks.csv --crossings $(FACTS)/phase_rows.csv \
	  --loop proc_word --output $(FACTS)/phase_rows.timing.txt > /dev/null; test $$? = 1
	grep -q "FAIL phase_enabled assertion serializer_phase_missing not found in rtl/video/video_output.sv" \
	  $(FACTS)/phase_rows.timing.txt
	grep -q "FAIL phase_enabled cell .*word.* can take proc_clk data while proc_phase is high" $(FACTS)/phase_rows.timing.txt
	! grep -q "pins credited by" $(FACTS)/phase_rows.timing.txt
	@# Frequencies of the packed design against a table with a pin clock and a PLL output
	@# changed. Both runs fail on pin_demo's deliberate crossings as well.
	sed -e 's/^vin0_clk,148.5/vin0_clk,150/' -e 's/^proc_clk,74.25/proc_clk,75/' clocks.csv > $(FACTS)/packed_clocks.csv
	for table in clocks.csv $(FACTS)/packed_clocks.csv; do \
	  $(PYTHON) timing_check.py --structure-only --routed $(FACTS)/pin_demo.routed.json --pack-log $(FACTS)/pin_demo.log \
	    --clocks $$table --crossings crossings.csv --output $(FACTS)/$$(basename $$table .csv).packed.txt > /dev/null; \
	  test $$? = 1 || exit 1; \
	done
	test "$$(grep -c "MHz  PASS" $(FACTS)/clocks.packed.txt)" = 9
	grep -q "FAIL clock vin0_clk runs at 148.50 MHz in the packed design" $(FACTS)/packed_clocks.packed.txt
	grep -q "FAIL clock proc_clk runs at 74.25 MHz in the packed design" $(FACTS)/packed_clocks.packed.txt
	@# Nine globals, seven of them clocking block RAM: one is left unrouted without a word,
	@# unless the two flip-flop-only clocks have buffers of their own
	for e in 0 1; do \
	  yosys -q -l $(FACTS)/global_demo$$e.yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	    read_slang facts/global_demo.sv --top global_demo -G EXPLICIT=$$e; \
	    synth_ecp5 -nowidelut -top global_demo -json $(FACTS)/global_demo$$e.json" || exit 1; \
	  nextpnr-ecp5 $(DEVICE) --json $(FACTS)/global_demo$$e.json --placer static --seed 1 \
	    -l $(FACTS)/global_demo$$e.log -q || exit 1; \
	done
	test "$$(grep -c 'promoting clock net' $(FACTS)/global_demo0.log)" = 9
	test "$$(grep -c 'routing clock net' $(FACTS)/global_demo0.log)" = 8
	test "$$(grep -c 'routing clock net' $(FACTS)/global_demo1.log)" = 9
	grep -h -E "placed PLL|Derived frequency|Max frequency|Max delay|Hold|conflicting|does not do anything|routing clock net" \
	  $(FACTS)/pin_demo.log $(FACTS)/hold_demo.log $(FACTS)/io_conflict.log $(FACTS)/false_path.log \
	  $(FACTS)/global_demo0.log $(FACTS)/global_demo1.log \
	  > $(FACTS)/lines.txt
	grep -E "INTERCONNECT.*(CLKO|CLKI|INDD)" $(FACTS)/input_delay.sdf >> $(FACTS)/lines.txt
