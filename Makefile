# allalin-itm top-level targets

BUILD ?= $(CURDIR)/build
JOBS  ?= 4

.PHONY: ci lint pins model-test unit-test unit-color unit-base unit-video unit-sdram unit-host tb synth pack model accuracy pnr release clean

# CI set
ci: lint pins model-test unit-test tb synth pack
	@echo "ci: all stages passed"

lint:
	$(MAKE) -C rtl/top lint

pins:
	$(MAKE) -C pins check

model-test:
	$(MAKE) -C model test

unit-test: unit-color unit-base unit-video unit-sdram unit-host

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

synth:
	$(MAKE) -C flow synth

pack: synth
	$(MAKE) -C flow pack

# Outside CI
model:
	$(MAKE) -C formal model

accuracy:
	$(MAKE) -C model report

pnr:
	$(MAKE) -C flow pnr

clean:
	rm -rf $(BUILD)/*
