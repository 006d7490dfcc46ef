# Router stall and placement analysis of a nextpnr run
PYTHON ?= python3
BUILD  ?= $(abspath ../../build/flow)
SEED   ?= 1
RUN    ?= $(BUILD)/pnr/seed$(SEED)

.PHONY: congestion progress placement placement-check must-fail mult-rows debug-route ripup-map bram-map

# Demand map of a routed design, or of one written with --no-route
congestion:
	$(PYTHON) congestion.py $(RUN)/routed.json --csv $(RUN)/congestion.csv | tee $(RUN)/congestion.txt

progress:
	$(PYTHON) router_progress.py $(wildcard $(BUILD)/pnr/seed*/nextpnr.log)

# Multipliers of each channel per multiplier row, from the placements that pnr writes
# before routing, so that stalled seeds are counted too
SEEDS ?= 1 2 3 4

mult-rows:
	$(PYTHON) mult_rows.py $(foreach s,$(SEEDS),$(s)=$(BUILD)/pnr/seed$(s)/placement.txt)

# The flow's run of one seed again with --debug-router, keeping only the route, ripup and
# status lines, which are a few percent of the debug output. nextpnr gives the same
# placement and the same sequence of routes as in the flow's run.
DEBUG       = $(BUILD)/pnr/seed$(SEED)-debug
DEBUG_LIMIT ?= 5400
# The fixed block RAM sites of the flow's pnr, which change the placement
FLOORPLAN_KINDS ?= fifo,loop,writer
ROOT        := $(abspath ../..)

debug-route:
	rm -rf $(DEBUG) && mkdir -p $(DEBUG)
	{ FLOORPLAN_KINDS=$(FLOORPLAN_KINDS) timeout $(DEBUG_LIMIT) nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
	  --json $(BUILD)/synth/itm_top.json --lpf $(BUILD)/itm.lpf --placer static --seed $(SEED) --router router1 \
	  --pre-place $(ROOT)/flow/floorplan.py --debug-router 2>&1; echo $$? > $(DEBUG)/nextpnr.status; } \
	  | grep -E '^Info: +[0-9]+ \||^Routing arc|ripup (wire|net)|^Info: Router1 time' > $(DEBUG)/ripups.log
	@# Cut off by DEBUG_LIMIT is the normal end of a debug run
	grep -qxE '0|124' $(DEBUG)/nextpnr.status

# Rips by phase of the router, and a picture of the rips of its last two phases
PHASE ?= 100000

ripup-map:
	$(PYTHON) ripup_map.py $(DEBUG)/ripups.log --phase $(PHASE) --png $(DEBUG)/ripups.png | tee $(DEBUG)/ripups.md

# Where each unit was placed, as text and as an RST table for the hand-off
DESIGN        ?= $(RUN)/routed.json
PLACEMENT_OUT ?= $(RUN)

placement:
	mkdir -p $(PLACEMENT_OUT)
	$(PYTHON) unit_placement.py $(DESIGN) --rst $(PLACEMENT_OUT)/unit_placement.rst > $(PLACEMENT_OUT)/unit_placement.txt
	cat $(PLACEMENT_OUT)/unit_placement.txt

# Every block RAM's memory, site and region, as text and as an RST table for the hand-off
REGIONS := ../regions.csv

bram-map:
	mkdir -p $(PLACEMENT_OUT)
	$(PYTHON) bram_map.py $(DESIGN) --regions $(REGIONS) --rst $(PLACEMENT_OUT)/bram_map.rst > $(PLACEMENT_OUT)/bram_map.txt
	cat $(PLACEMENT_OUT)/bram_map.txt

# A hand-placed case gives its expected table. An unplaced cell, a cell outside every
# unit and one from an unlisted source file each stop the script
CASES := ../../tests/cases/unit_placement
CHECK := $(BUILD)/unit_placement_check

placement-check:
	mkdir -p $(CHECK)
	$(PYTHON) unit_placement.py $(CASES)/placed.json --rst $(CHECK)/placed.rst > $(CHECK)/placed.txt
	diff $(CASES)/placed.expected $(CHECK)/placed.txt
	grep -qxF '   * - ``channel[1].path.tone_expansion``' $(CHECK)/placed.rst
	! $(PYTHON) unit_placement.py $(CASES)/no_bel.json > $(CHECK)/no_bel.txt 2>&1
	grep -q "cell channel\[0\].path.linear.sum_TRELLIS_FF_Q (TRELLIS_FF) has no NEXTPNR_BEL" $(CHECK)/no_bel.txt
	! $(PYTHON) unit_placement.py $(CASES)/unknown_unit.json > $(CHECK)/unknown_unit.txt 2>&1
	grep -q "cell sharpen.edge_TRELLIS_FF_Q (TRELLIS_FF) belongs to no unit of itm_top" $(CHECK)/unknown_unit.txt
	! $(PYTHON) unit_placement.py $(CASES)/unlisted_source.json > $(CHECK)/unlisted_source.txt 2>&1
	grep -q "comes from rtl/color/sharpen.sv, which the source table" $(CHECK)/unlisted_source.txt
	! $(PYTHON) unit_placement.py $(CASES)/missing.json > $(CHECK)/missing.txt 2>&1
	grep -q "no such file" $(CHECK)/missing.txt
	$(PYTHON) bram_map.py ../../tests/cases/fifo_sites/inside.json --regions $(REGIONS) > $(CHECK)/bram_map.txt
	grep -qE "^channel\[2\].path.video_in +channel\[2\].path.video_in.fifo.mem +3  Y70: X6, X8, X10  channel2_fifo$$" \
	  $(CHECK)/bram_map.txt
	grep -qx "DP16KD placed: 13" $(CHECK)/bram_map.txt
	! $(PYTHON) bram_map.py ../../tests/cases/fifo_sites/unplaced.json --regions $(REGIONS) > $(CHECK)/bram_unplaced.txt 2>&1
	grep -q "has no block RAM site" $(CHECK)/bram_unplaced.txt

# Every script must refuse input that is not what it reads
must-fail:
	! $(PYTHON) congestion.py Makefile
	! $(PYTHON) router_progress.py Makefile
	! $(PYTHON) unit_placement.py Makefile
	! $(PYTHON) bram_map.py Makefile --regions $(REGIONS)
	! $(PYTHON) ripup_tally.py Makefile
	! $(PYTHON) ripup_map.py Makefile
	! $(PYTHON) mult_rows.py 1=Makefile
	! $(PYTHON) strip_routing.py Makefile /dev/null
	! $(PYTHON) net_on_global.py Makefile /dev/null --net proc_rst --bel X3/Y46/LDCC4
