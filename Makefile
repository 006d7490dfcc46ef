# allalin-itm top-level targets

BUILD ?= $(CURDIR)/build
JOBS  ?= 4

.PHONY: ci release-test faults lint pins model-test unit-test unit-clock unit-color unit-base unit-video unit-sdram unit-host tb tb-planted synth pack model accuracy ramps pnr release clean

# CI set
ci: lint pins model-test unit-test tb tb-planted synth pack faults release-test
	@echo "ci: all stages passed, listed misses in known_misses.txt"

lint:
	$(MAKE) -C rtl/top lint

pins:
	$(MAKE) -C pins check

model-test:
	$(MAKE) -C model test
	$(MAKE) -C model report-corners-reduced

unit-test: unit-clock unit-color unit-base unit-video unit-sdram unit-host

unit-clock:
	$(MAKE) -C rtl/clock/tests test

unit-color:
	$(MAKE) -C rtl/color/tests

unit-base:
	$(MAKE) -C rtl/base/tests

unit-video:
	$(MAKE) -C rtl/video test

unit-sdram:
	$(MAKE) -C rtl/sdram/tests lint test check-fails

unit-host:
	$(MAKE) -C rtl/host/tests lint test planted

tb:
	$(MAKE) -C tb test

# Its own build of the top-level testbench, so it runs beside the one above
tb-planted:
	$(MAKE) -C tb phase-planted

# Parsers of the release record, each on its good and its bad cases
release-test:
	$(MAKE) -C tools/release test

# Every row of the fault table still finds its line, then the planted faults that the checks
# above must catch, and the runner's and the proof's own failures
faults:
	$(MAKE) -C tools/faults anchors ci check-fails equiv equiv-fails

# Flat and per-unit synthesis, then packing with the crossing walk and the timing checker's own faults
synth:
	$(MAKE) -C flow -j2 units

pack: synth
	$(MAKE) -C flow carry-test
	$(MAKE) -C flow constants-test
	$(MAKE) -C flow fifo-sites-test
	$(MAKE) -C flow pack
	$(MAKE) -C flow facts
	$(MAKE) -C flow floorplan-check
	$(MAKE) -C flow stall-test
	$(MAKE) -C flow/analysis placement-check must-fail

# Outside CI
model:
	$(MAKE) -C formal model

accuracy:
	$(MAKE) -C model report
	$(MAKE) -C model report-corners
	$(MAKE) -C model report-sweep

# The held-out set is run only once the fix of the horizontal residual is frozen
ramps:
	$(MAKE) -C model report-sweep
	$(MAKE) -C model report-heldout

pnr:
	$(MAKE) -C flow pnr

# Every full-size stage on a clean clone of HEAD, with its record under $(BUILD)/release
release:
	$(MAKE) -C tools/release release BUILD=$(BUILD)/release

clean:
	rm -rf $(BUILD)/*
