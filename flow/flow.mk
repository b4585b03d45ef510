# Layout flow of both levels on OpenROAD-flow-scripts, included by the top Makefile

LEVELS := cts_channel cts_group

# Cell choice
# Flops without a scan twin (DFFHQx4, DFFLQx4), falling-edge flops and latches
# are barred, so that every ordinary flop can be swapped for SDFH. The
# asynchronous DFFASRHQNx1 stays allowed for the reset synchronizers alone.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*

LEVEL_FILELIST_cts_channel ?= rtl/cts_channel.f
LEVEL_FILELIST_cts_group ?= rtl/cts_group.f
LEVEL_SDC_cts_channel ?= constraints/cts_channel/func.sdc
LEVEL_SDC_cts_group ?= constraints/cts_group/func.sdc
# The top is synthesized against the placed partition's slow timing view
$(BUILD)/cts_group/synth/inputs.sha: $(BUILD)/cts_channel/abstract/done

LEVEL_MACRO_LIBS_cts_channel = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
LEVEL_MACRO_LIBS_cts_group = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(BUILD)/cts_channel/abstract/cts_channel_slow.lib

PROJECT_FLOW = $(PROJECT_ROOT)/flow
export PROJECT_FLOW

level_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
level_orfs = WORK_HOME=$(BUILD)/$(1)/orfs DESIGN_CONFIG=$(PROJECT_FLOW)/$(1)/config.mk \
  SDC_FILE=$(PROJECT_ROOT)/$(LEVEL_SDC_$(1))
layout_scripts = $(PROJECT_FLOW)/$(1)/config.mk $(wildcard $(PROJECT_FLOW)/$(1)/*.tcl) \
  $(PROJECT_FLOW)/common/scan_swap.tcl

.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) place-$(level) check-floorplan-$(level))
.NOTINTERMEDIATE: $(foreach level,$(LEVELS),$(foreach stage,floorplan place,$(BUILD)/$(level)/$(stage)/inputs.sha))

$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/floorplan/done))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/place/done))

# Floorplan: netlist, macros, pins, taps, grid and scan flop swap
$(BUILD)/%/floorplan/inputs.sha: $(BUILD)/%/synth/synth.v FORCE
	$(call write_stamp,'$(DONT_USE_CELLS)' '$(FLOW_HOME)',\
	  $(BUILD)/$*/synth/synth.v $(PROJECT_ROOT)/$(LEVEL_SDC_$*) $(call layout_scripts,$*))

$(BUILD)/%/floorplan/done: $(BUILD)/%/floorplan/inputs.sha
	mkdir -p $(call level_results,$*)
	cp $(BUILD)/$*/synth/synth.v $(call level_results,$*)/1_2_yosys.v
	cp $(PROJECT_ROOT)/$(LEVEL_SDC_$*) $(call level_results,$*)/1_2_yosys.sdc
	/usr/bin/time -v -o $(@D)/floorplan.time \
	  $(ORFS_MAKE) $(call level_orfs,$*) do-1_synth do-floorplan > $(@D)/floorplan.log 2>&1 \
	  || { tail -40 $(@D)/floorplan.log; exit 1; }
	@grep -E 'Elapsed|Maximum resident' $(@D)/floorplan.time
	touch $@

# Placement, then the placed DEF and the slow-corner timing report
$(BUILD)/%/place/inputs.sha: $(BUILD)/%/floorplan/done FORCE
	$(call write_stamp,'$(DONT_USE_CELLS)',\
	  $(call level_results,$*)/2_floorplan.odb $(call layout_scripts,$*))

$(BUILD)/%/place/done: $(BUILD)/%/place/inputs.sha
	/usr/bin/time -v -o $(@D)/place.time \
	  $(ORFS_MAKE) $(call level_orfs,$*) do-place > $(@D)/place.log 2>&1 \
	  || { tail -40 $(@D)/place.log; exit 1; }
	@grep -E 'Elapsed|Maximum resident' $(@D)/place.time
	cd $(PROJECT_ROOT) && RESULTS=$(call level_results,$*) OUT=$(@D) \
	  SLOW_LIBS="$(call asap7_libs,L R SL,SS) $(LEVEL_MACRO_LIBS_$*)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD_EXE) -exit $(PROJECT_FLOW)/common/place_report.tcl > $(@D)/report.log 2>&1 \
	  || { tail -40 $(@D)/report.log; exit 1; }
	@cat $(@D)/summary.txt
	touch $@

# Floorplan targets of a placed level
define check_floorplan_rule
check-floorplan-$(1): $(BUILD)/$(1)/place/done
	python3 $(PROJECT_FLOW)/check_floorplan.py --level $(1) \
	  --def $(BUILD)/$(1)/place/placed.def --config $(PROJECT_FLOW)/$(1)/config.mk \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef
endef
$(foreach level,$(LEVELS),$(eval $(call check_floorplan_rule,$(level))))

# The floorplan check must fail on every bad input in tests/cases
define check_floorplan_cases_rule
check-floorplan-cases-$(1): $(BUILD)/$(1)/place/done
	@mkdir -p $(BUILD)/$(1)/check_cases
	@status=0; \
	for case in $(PROJECT_ROOT)/tests/cases/floorplan_bad_*.sed; do \
	  name=$$$$(basename $$$$case .sed); \
	  expect=$$$$(sed -n 's/^# expect: //p' $$$$case); \
	  def=$(BUILD)/$(1)/place/placed.def; config=$(PROJECT_FLOW)/$(1)/config.mk; \
	  case $$$$name in \
	    *.def) sed -f $$$$case $$$$def > $(BUILD)/$(1)/check_cases/$$$$name; def=$(BUILD)/$(1)/check_cases/$$$$name ;; \
	    *.config) sed -f $$$$case $$$$config > $(BUILD)/$(1)/check_cases/$$$$name; config=$(BUILD)/$(1)/check_cases/$$$$name ;; \
	  esac; \
	  python3 $(PROJECT_FLOW)/check_floorplan.py --level $(1) --def $$$$def --config $$$$config \
	    --lef-dir $(FLOW_HOME)/platforms/asap7/lef > $(BUILD)/$(1)/check_cases/$$$$name.log 2>&1; \
	  code=$$$$?; \
	  if [ $$$$code -ne 0 ] && grep -qF "$$$$expect" $(BUILD)/$(1)/check_cases/$$$$name.log; then \
	    echo "$$$$name: fails as it must (exit $$$$code, '$$$$expect')"; \
	  else \
	    echo "$$$$name: NOT caught (exit $$$$code)"; status=1; \
	  fi; \
	done; exit $$$$status
endef
$(foreach level,cts_channel,$(eval $(call check_floorplan_cases_rule,$(level))))

# Partition views for the top: LEF and a timing view per corner from the placed design
ABSTRACT_CORNERS := slow:SS fast:FF
.PHONY: abstract-cts_channel
abstract-cts_channel: $(BUILD)/cts_channel/abstract/done

$(BUILD)/cts_channel/abstract/done: $(BUILD)/cts_channel/place/done $(PROJECT_FLOW)/common/abstract.tcl
	mkdir -p $(@D)
	$(foreach corner,$(ABSTRACT_CORNERS),\
	  cd $(PROJECT_ROOT) && LEVEL=cts_channel CORNER=$(word 1,$(subst :, ,$(corner))) \
	  CORNER_LIBS="$(call asap7_libs,L R SL,$(word 2,$(subst :, ,$(corner)))) $(LEVEL_MACRO_LIBS_cts_channel)" \
	  RESULTS=$(call level_results,cts_channel) OUT=$(@D) SDC=$(LEVEL_SDC_cts_channel) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD_EXE) -exit $(PROJECT_FLOW)/common/abstract.tcl \
	    > $(@D)/abstract_$(word 1,$(subst :, ,$(corner))).log 2>&1 \
	  || { tail -30 $(@D)/abstract_$(word 1,$(subst :, ,$(corner))).log; exit 1; };)
	ls -l $(@D)/*.lib $(@D)/*.lef
	touch $@
