# SHA-256 of each stage's result at both levels and of the ECO, for the
# release record: 'make stage-hashes' writes $(BUILD)/stage_hashes.txt

STAGE_HASHES := $(BUILD)/stage_hashes.txt
STAGE_DEFS = cts:4_cts routed:5_route

define stage_def_rule
$(BUILD)/$(1)/hashes/$(2).def: $(BUILD)/$(1)/final/done
	mkdir -p $$(@D)
	IN=$(call level_results,$(1))/$(2).odb OUT=$$@.new \
	  $(OPENROAD_EXE) -exit $(PROJECT_FLOW)/common/stage_defs.tcl > $$(@D)/$(2).log 2>&1 \
	  || { tail -5 $$(@D)/$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(foreach stage,4_cts 5_route,$(eval $(call stage_def_rule,$(level),$(stage)))))

stage_entries = $(1):synth:$(BUILD)/$(1)/synth/synth.v $(1):placed:$(BUILD)/$(1)/place/placed.def \
  $(1):cts:$(BUILD)/$(1)/hashes/4_cts.def $(1):routed:$(BUILD)/$(1)/hashes/5_route.def \
  $(1):netlist:$(BUILD)/$(1)/final/final.v $(1):final:$(BUILD)/$(1)/final/final.def \
  $(1):gds:$(BUILD)/$(1)/final/final.gds
ECO_STAGE_ENTRIES = eco1:synth:$(BUILD)/eco1/synth/synth.v eco1:netlist:$(BUILD)/eco1/final/final.v \
  eco1:final:$(BUILD)/eco1/final/final.def eco1:gds:$(BUILD)/eco1/final/final.gds

.PHONY: stage-hashes
stage-hashes: $(foreach level,$(LEVELS),$(BUILD)/$(level)/hashes/4_cts.def $(BUILD)/$(level)/hashes/5_route.def) \
  $(BUILD)/eco1/final/done
	python3 $(PROJECT_FLOW)/stage_hashes.py $(foreach level,$(LEVELS),$(call stage_entries,$(level))) \
	  $(ECO_STAGE_ENTRIES) > $(STAGE_HASHES).new
	mv $(STAGE_HASHES).new $(STAGE_HASHES)
	cat $(STAGE_HASHES)
