# Scan shift simulation of each routed level in Verilator, included by tools/tools.mk

VERILATOR ?= verilator
SCAN_SHIFT_DIR = $(BUILD)/$(1)/scan_shift
SCAN_SHIFT_NETLISTS_cts_channel = $(BUILD)/cts_channel/final/final.v
SCAN_SHIFT_NETLISTS_cts_group = $(BUILD)/cts_group/final/final.v $(BUILD)/cts_channel/final/final.v
SCAN_SHIFT_SRAMS = fakeram7_128x64 fakeram_256x64 fakeram_256x128
SCAN_SHIFT_DEFINES_cts_group = +define+SCAN_TOP
# Two-state, every flop starting from a random value. The C++ is built at -O1,
# which halves the build of the top against -O2 and runs fast enough.
SCAN_SHIFT_FLAGS = --binary --timing -O1 -CFLAGS -O1 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --output-split 20000 --top-module scan_shift_tb

# $(1) level, $(2) folder, $(3) netlists
define scan_shift_build
	mkdir -p $(2)
	python3 $(PROJECT_ROOT)/tests/scan/chain_header.py $(BUILD)/$(1)/place/scan_chains.txt $(2)/chains.svh
	python3 $(PROJECT_ROOT)/tests/scan/cell_models.py $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  $(foreach netlist,$(3),--netlist $(netlist)) $(foreach sram,$(SCAN_SHIFT_SRAMS) cts_channel,--skip $(sram)) \
	  -o $(2)/cells.v
	/usr/bin/time -f '%e s, %M kB' -o $(2)/build.time \
	  $(VERILATOR) $(SCAN_SHIFT_FLAGS) $(SCAN_SHIFT_DEFINES_$(1)) -j $(THREADS) -Mdir $(2)/obj -I$(2) \
	  $(PROJECT_ROOT)/tests/scan/scan_shift_tb.sv $(PROJECT_ROOT)/tests/scan/cells.sv $(2)/cells.v \
	  $(foreach sram,$(SCAN_SHIFT_SRAMS),$(PROJECT_ROOT)/tb/sram/$(sram).sv) $(3) > $(2)/build.log 2>&1 \
	  || { grep -m 20 -E '%Error' $(2)/build.log; exit 1; }
endef
scan_shift_sim = /usr/bin/time -f '%e s, %M kB' -o $(1)/run.time \
  $(1)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+7 > $(1)/sim.log 2>&1

SCAN_SHIFT_LEVELS := cts_channel cts_group
.PHONY: $(foreach level,$(SCAN_SHIFT_LEVELS),scan-shift-$(level)) scan-shift-case-cts_channel
define scan_shift_rule
scan-shift-$(1): $(BUILD)/$(1)/final/done $(if $(filter cts_group,$(1)),$(BUILD)/cts_channel/final/done)
	$(call scan_shift_build,$(1),$(call SCAN_SHIFT_DIR,$(1)),$(SCAN_SHIFT_NETLISTS_$(1)))
	$(call scan_shift_sim,$(call SCAN_SHIFT_DIR,$(1))); status=$$$$?; tail -10 $(call SCAN_SHIFT_DIR,$(1))/sim.log; \
	  echo "build $$$$(cat $(call SCAN_SHIFT_DIR,$(1))/build.time), run $$$$(cat $(call SCAN_SHIFT_DIR,$(1))/run.time)"; \
	  if [ $$$$status -ne 0 ]; then echo "scan-shift-$(1): FAIL"; exit 1; fi
	@echo "scan-shift-$(1): PASS"
endef
$(foreach level,$(SCAN_SHIFT_LEVELS),$(eval $(call scan_shift_rule,$(level))))

# The shift check must fail on a netlist with one scan connection cut
SCAN_SHIFT_CASE = $(PROJECT_ROOT)/tests/cases/scan_shift_bad_cut.v.sed
SCAN_SHIFT_CASE_DIR = $(BUILD)/cts_channel/scan_shift_case
scan-shift-case-cts_channel: $(BUILD)/cts_channel/final/done
	mkdir -p $(SCAN_SHIFT_CASE_DIR)
	sed -f $(SCAN_SHIFT_CASE) $(BUILD)/cts_channel/final/final.v > $(SCAN_SHIFT_CASE_DIR)/final.v
	! cmp -s $(BUILD)/cts_channel/final/final.v $(SCAN_SHIFT_CASE_DIR)/final.v
	$(call scan_shift_build,cts_channel,$(SCAN_SHIFT_CASE_DIR),$(SCAN_SHIFT_CASE_DIR)/final.v)
	@expect=$$(sed -n 's/^# expect: //p' $(SCAN_SHIFT_CASE)); \
	$(call scan_shift_sim,$(SCAN_SHIFT_CASE_DIR)); status=$$?; \
	if [ $$status -ne 0 ] && grep -qF "$$expect" $(SCAN_SHIFT_CASE_DIR)/sim.log; then \
	  echo "scan_shift_bad_cut: fails as it must (exit $$status, '$$expect')"; \
	  grep -E '^(chain 3|scan shift)' $(SCAN_SHIFT_CASE_DIR)/sim.log | head -6; \
	else \
	  echo "scan_shift_bad_cut: NOT caught (exit $$status)"; exit 1; \
	fi
