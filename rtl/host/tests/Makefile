# Unit testbenches of the host link and the register crossing

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
OUT  := $(ROOT)/build/host/tests
HOST := $(ROOT)/rtl/host

COMMON := $(ROOT)/rtl/common/itm_pkg.sv $(HOST)/host_crc.sv \
          $(ROOT)/rtl/clock/cdc_sync.sv $(ROOT)/rtl/clock/reset_sync.sv \
          $(ROOT)/rtl/io/io_bidir_reg.sv $(ROOT)/rtl/io/io_input_reg.sv $(ROOT)/rtl/io/io_output_reg.sv
LINK   := $(HOST)/event_cross.sv $(HOST)/host_bridge.sv $(HOST)/host_rx.sv $(HOST)/host_tx.sv \
          $(HOST)/host_i2c.sv $(HOST)/host_link.sv $(HOST)/proc_regs.sv

# Verilator splits large timing code into files that then miss a fork's state,
# so the testbenches are built unsplit.
VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
             --output-split 0 --output-split-cfuncs 0 -j 2

# Planted bugs: name, file, sed expression; each must make its testbench fail
PLANT_ready   := reg_cdc.sv|s/if (!request_seen) target_ready/if (request_seen || !request_seen) target_ready/
PLANT_owner   := host_link.sv|s/assign register_blocked = curve_active/assign register_blocked = !curve_active \&\& curve_active/
PLANT_discard := proc_regs.sv|s/if (link_reset) begin/if (link_reset \&\& !link_reset) begin/
PLANT_saturate := proc_regs.sv|s/? 16.h167D : decoded_data;/? decoded_data : decoded_data;/
PLANTS := ready owner discard saturate

# The four-state bench must see a target ready flop that has lost its reset
UNRESET := s/      target_ready <= 1'b0;//
BENCH_ready   := reg_cdc
BENCH_owner   := host_link
BENCH_discard := host_link
BENCH_saturate := proc_regs

.PHONY: test lint planted clean
test: $(OUT)/reg_cdc.pass $(OUT)/host_link.pass $(OUT)/proc_regs.pass $(OUT)/reg_cdc_icarus.pass \
      $(OUT)/held.pass
planted: $(PLANTS:%=$(OUT)/planted_%.pass) $(OUT)/planted_unreset.pass $(OUT)/planted_held.pass

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(COMMON) $(HOST)/reg_cdc.sv $(LINK) --top-module host_link
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(ROOT)/rtl/common/itm_pkg.sv $(HOST)/proc_regs.sv --top-module proc_regs

# A run passes only on its closing line with nothing failed
define judge
	@timeout 600 $(1) > $(2) 2>&1; status=$$?; \
	line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(2) | tail -n 1); \
	echo "$(notdir $(2)): $${line:-no closing line}"; \
	if [ $$status -ne 0 ] || [ -z "$$line" ] || ! echo "$$line" | grep -q ', 0 failed$$'; then \
	  grep FAIL $(2) | head -n 20; exit 1; fi
endef

$(OUT)/reg_cdc/Vtb_reg_cdc: $(COMMON) $(HOST)/reg_cdc.sv target_model.sv tb_reg_cdc.sv
	@mkdir -p $(OUT)
	$(VERILATOR) --top-module tb_reg_cdc -Mdir $(OUT)/reg_cdc $^ > $(OUT)/reg_cdc.build.log 2>&1 || (tail -20 $(OUT)/reg_cdc.build.log; exit 1)

$(OUT)/host_link/Vtb_host_link: $(COMMON) $(HOST)/reg_cdc.sv $(LINK) target_model.sv tb_host_link.sv
	@mkdir -p $(OUT)
	$(VERILATOR) --top-module tb_host_link -Mdir $(OUT)/host_link $^ > $(OUT)/host_link.build.log 2>&1 || (tail -20 $(OUT)/host_link.build.log; exit 1)

$(OUT)/proc_regs/Vtb_proc_regs: $(ROOT)/rtl/common/itm_pkg.sv $(HOST)/proc_regs.sv tb_proc_regs.sv
	@mkdir -p $(OUT)
	$(VERILATOR) --top-module tb_proc_regs -Mdir $(OUT)/proc_regs $^ > $(OUT)/proc_regs.build.log 2>&1 || (tail -20 $(OUT)/proc_regs.build.log; exit 1)

$(OUT)/reg_cdc.pass: $(OUT)/reg_cdc/Vtb_reg_cdc
	@rm -f $@
	$(call judge,$<,$(OUT)/reg_cdc.log)
	@touch $@

# The crossing bench again in Icarus, four-state, so that an unknown after reset shows
$(OUT)/reg_cdc_icarus.vvp: $(ROOT)/rtl/common/itm_pkg.sv $(ROOT)/rtl/clock/cdc_sync.sv \
                           $(ROOT)/rtl/clock/reset_sync.sv $(HOST)/reg_cdc.sv target_model.sv tb_reg_cdc.sv
	@mkdir -p $(OUT)
	iverilog -g2012 -o $@ -s tb_reg_cdc $^ > $(OUT)/reg_cdc_icarus.build.log 2>&1 || (cat $(OUT)/reg_cdc_icarus.build.log; exit 1)

$(OUT)/reg_cdc_icarus.pass: $(OUT)/reg_cdc_icarus.vvp
	@rm -f $@
	$(call judge,vvp -n $<,$(OUT)/reg_cdc_icarus.log)
	@touch $@

$(OUT)/host_link.pass: $(OUT)/host_link/Vtb_host_link
	@rm -f $@
	$(call judge,$<,$(OUT)/host_link.log)
	@touch $@

$(OUT)/proc_regs.pass: $(OUT)/proc_regs/Vtb_proc_regs
	@rm -f $@
	$(call judge,$<,$(OUT)/proc_regs.log)
	@touch $@

# Each planted copy is built from the sources with one file replaced
$(OUT)/planted_%.pass: $(COMMON) $(HOST)/reg_cdc.sv $(LINK) target_model.sv tb_reg_cdc.sv tb_host_link.sv \
                       tb_proc_regs.sv
	@rm -f $@; mkdir -p $(OUT)/planted_$*
	@plant='$(PLANT_$*)'; file=$${plant%%|*}; expression=$${plant#*|}; \
	sed "$$expression" $(HOST)/$$file > $(OUT)/planted_$*/$$file; \
	if cmp -s $(HOST)/$$file $(OUT)/planted_$*/$$file; then echo "planted $* did not apply"; exit 1; fi; \
	sources=""; for source in $(COMMON) $(HOST)/reg_cdc.sv $(LINK) target_model.sv tb_$(BENCH_$*).sv; do \
	  if [ "$$(basename $$source)" = "$$file" ]; then sources="$$sources $(OUT)/planted_$*/$$file"; \
	  else sources="$$sources $$source"; fi; done; \
	$(VERILATOR) --top-module tb_$(BENCH_$*) -Mdir $(OUT)/planted_$*/obj $$sources > $(OUT)/planted_$*/build.log 2>&1 \
	  || (tail -20 $(OUT)/planted_$*/build.log; exit 1); \
	timeout 600 $(OUT)/planted_$*/obj/Vtb_$(BENCH_$*) > $(OUT)/planted_$*/run.log 2>&1; \
	line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OUT)/planted_$*/run.log | tail -n 1); \
	if [ -z "$$line" ] || echo "$$line" | grep -q ', 0 failed$$'; then \
	  echo "FAIL planted $* was not caught: $$line"; exit 1; fi; \
	echo "PASS planted $* caught: $$line"
	@touch $@

$(OUT)/planted_unreset.pass: $(ROOT)/rtl/common/itm_pkg.sv $(ROOT)/rtl/clock/cdc_sync.sv \
                              $(ROOT)/rtl/clock/reset_sync.sv $(HOST)/reg_cdc.sv target_model.sv tb_reg_cdc.sv
	@rm -f $@; mkdir -p $(OUT)/planted_unreset
	@sed "$(UNRESET)" $(HOST)/reg_cdc.sv > $(OUT)/planted_unreset/reg_cdc.sv; \
	if cmp -s $(HOST)/reg_cdc.sv $(OUT)/planted_unreset/reg_cdc.sv; then echo "planted unreset did not apply"; exit 1; fi; \
	iverilog -g2012 -o $(OUT)/planted_unreset/tb.vvp -s tb_reg_cdc $(ROOT)/rtl/common/itm_pkg.sv \
	  $(ROOT)/rtl/clock/cdc_sync.sv $(ROOT)/rtl/clock/reset_sync.sv $(OUT)/planted_unreset/reg_cdc.sv \
	  target_model.sv tb_reg_cdc.sv > $(OUT)/planted_unreset/build.log 2>&1 || (cat $(OUT)/planted_unreset/build.log; exit 1); \
	timeout 600 vvp -n $(OUT)/planted_unreset/tb.vvp > $(OUT)/planted_unreset/run.log 2>&1; \
	line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OUT)/planted_unreset/run.log | tail -n 1); \
	if [ -z "$$line" ] || echo "$$line" | grep -q ', 0 failed$$' || ! grep -q 'unknown target-side' $(OUT)/planted_unreset/run.log; then \
	  echo "FAIL planted unreset was not caught: $$line"; exit 1; fi; \
	echo "PASS planted unreset caught: $$line"
	@touch $@

# Held buses of the register crossings, judged on the synthesized host link. The
# planted copy puts one LUT between the response data and its host flop.
CELLS   := $(shell yosys-config --datdir)/ecp5
SYNTH    = yosys -q -l $(2).log -p "read_verilog -lib +/ecp5/cells_sim.v; \
           read_slang -v $(CELLS)/cells_bb.v $(1) --top host_link; synth_ecp5 -nowidelut -top host_link -json $(2)"
UNHELD  := s/answer_rdata  <= response_rdata;/answer_rdata  <= response_cut ? '0 : response_rdata;/

$(OUT)/held.json: $(COMMON) $(HOST)/reg_cdc.sv $(LINK)
	@mkdir -p $(OUT)
	$(call SYNTH,$^,$@)

$(OUT)/held.pass: $(OUT)/held.json held_paths.py
	@rm -f $@
	python3 held_paths.py $< --top host_link
	@touch $@

$(OUT)/planted_held.pass: $(COMMON) $(HOST)/reg_cdc.sv $(LINK) held_paths.py
	@rm -f $@; mkdir -p $(OUT)/planted_held
	sed "$(UNHELD)" $(HOST)/reg_cdc.sv > $(OUT)/planted_held/reg_cdc.sv
	@if cmp -s $(HOST)/reg_cdc.sv $(OUT)/planted_held/reg_cdc.sv; then echo "planted held did not apply"; exit 1; fi
	$(call SYNTH,$(COMMON) $(OUT)/planted_held/reg_cdc.sv $(LINK),$(OUT)/planted_held/held.json)
	@if python3 held_paths.py $(OUT)/planted_held/held.json --top host_link > $(OUT)/planted_held/check.log; then \
	  echo "FAIL planted held was not caught"; exit 1; fi
	@grep -m 1 "u_cdc.response_[a-z]* drives LUT4" $(OUT)/planted_held/check.log
	@echo "PASS planted held caught"
	@touch $@

clean:
	rm -rf $(OUT)
