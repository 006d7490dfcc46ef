# allalin-itm top-level targets

BUILD ?= $(CURDIR)/build
JOBS  ?= 4

.PHONY: ci lint pins model-test unit-test tb synth pack model accuracy pnr release clean

# CI set
ci: lint pins model-test unit-test tb synth pack
	@echo "ci: all stages passed"

lint:
	$(MAKE) -C rtl/top lint BUILD=$(BUILD)/lint

pins:
	$(MAKE) -C pins check

model-test:
	$(MAKE) -C model test BUILD_DIR=$(BUILD)/model

unit-test:
	@echo "unit-test: no unit tests wired yet"; false

tb:
	$(MAKE) -C tb test BUILD=$(BUILD)/tb

synth:
	$(MAKE) -C flow synth BUILD=$(BUILD)/flow

pack: synth
	$(MAKE) -C flow pack BUILD=$(BUILD)/flow

# Outside CI
model:
	$(MAKE) -C formal model

accuracy:
	$(MAKE) -C model report BUILD_DIR=$(BUILD)/model

pnr:
	$(MAKE) -C flow pnr BUILD=$(BUILD)/flow

clean:
	rm -rf $(BUILD)/*
