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
CHANNEL_ABSTRACT_DIR = $(BUILD)/cts_channel/abstract
export CHANNEL_ABSTRACT_DIR

level_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
level_orfs = WORK_HOME=$(BUILD)/$(1)/orfs DESIGN_CONFIG=$(PROJECT_FLOW)/$(1)/config.mk \
  SDC_FILE=$(PROJECT_ROOT)/$(LEVEL_SDC_$(1))
layout_scripts = $(PROJECT_FLOW)/$(1)/config.mk $(wildcard $(PROJECT_FLOW)/$(1)/*.tcl) \
  $(PROJECT_FLOW)/common/scan_swap.tcl $(PROJECT_FLOW)/common/scan_stitch.tcl \
  $(PROJECT_FLOW)/common/scan_enable_tree.tcl

.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) place-$(level) check-floorplan-$(level))
.NOTINTERMEDIATE: $(foreach level,$(LEVELS),$(foreach stage,floorplan place,$(BUILD)/$(level)/$(stage)/inputs.sha))

$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/floorplan/done))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/place/done))

# Floorplan: netlist, macros, pins, taps, grid and scan flop swap
# The top's grid drops onto the partition's supply pins, so its floorplan
# reruns when the partition's LEF changes.
$(BUILD)/%/floorplan/inputs.sha: $(BUILD)/%/synth/synth.v FORCE
	$(call write_stamp,'$(DONT_USE_CELLS)' '$(FLOW_HOME)',\
	  $(BUILD)/$*/synth/synth.v $(PROJECT_ROOT)/$(LEVEL_SDC_$*) $(call layout_scripts,$*) \
	  $(if $(filter cts_group,$*),$(CHANNEL_ABSTRACT_DIR)/cts_channel.lef))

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
# A level named in PLACED_GRID_<level> gets its power grid again after
# placement, with those settings (flow/cts_channel/config.mk says why).
PLACED_GRID_cts_channel = PDN_M5_STRAP_WIDTH=0.312 PDN_STACK_COLUMNS=2
# Setup is repaired once after detailed placement, and that database then
# stands as the placed one, so the clock tree starts from it.
$(BUILD)/%/place/inputs.sha: $(BUILD)/%/floorplan/done FORCE
	$(call write_stamp,'$(DONT_USE_CELLS)',\
	  $(call level_results,$*)/2_floorplan.odb $(call layout_scripts,$*) $(PROJECT_FLOW)/flow.mk \
	  $(PROJECT_FLOW)/common/regrid.tcl)

$(BUILD)/%/place/done: $(BUILD)/%/place/inputs.sha
	/usr/bin/time -v -o $(@D)/place.time \
	  $(ORFS_MAKE) $(call level_orfs,$*) do-place do-3_6_place_repair_timing > $(@D)/place.log 2>&1 \
	  || { tail -40 $(@D)/place.log; exit 1; }
	$(if $(PLACED_GRID_$*),\
	  cd $(PROJECT_ROOT) && $(PLACED_GRID_$*) PDN_TCL=$(PROJECT_FLOW)/$*/pdn.tcl \
	  IN=$(call level_results,$*)/3_6_place_repair_timing.odb OUT=$(call level_results,$*)/3_place.odb \
	  $(OPENROAD_EXE) -exit $(PROJECT_FLOW)/common/regrid.tcl > $(@D)/regrid.log 2>&1 \
	  || { tail -20 $(@D)/regrid.log; exit 1; },\
	  cp $(call level_results,$*)/3_6_place_repair_timing.odb $(call level_results,$*)/3_place.odb)
	cp $(call level_results,$*)/scan_chains.txt $(@D)/scan_chains.txt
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
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef $(if $(filter cts_group,$(1)),--lef-dir $(CHANNEL_ABSTRACT_DIR))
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
ABSTRACT_CORNERS := slow:SS typical:TT fast:FF
.PHONY: abstract-cts_channel
abstract-cts_channel: $(BUILD)/cts_channel/abstract/done

$(BUILD)/cts_channel/abstract/done: $(BUILD)/cts_channel/place/done $(PROJECT_FLOW)/common/abstract.tcl \
  $(PROJECT_ROOT)/$(LEVEL_SDC_cts_channel)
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

# Layout checks of a placed level: placement, macros and supply pins
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LAYOUT_LEFS_cts_channel = $(LAYOUT_LEFS) $(ASAP7_LEF_DIR)/fakeram7_128x64.lef
LAYOUT_LEFS_cts_group = $(LAYOUT_LEFS) $(ASAP7_LEF_DIR)/fakeram_256x128.lef \
  $(ASAP7_LEF_DIR)/fakeram_256x64.lef $(CHANNEL_ABSTRACT_DIR)/cts_channel.lef

.PHONY: $(foreach level,$(LEVELS),check-layout-$(level) picture-$(level)) check-layout-cases-cts_channel

define check_layout_rule
check-layout-$(1): $(BUILD)/$(1)/place/done
	mkdir -p $(BUILD)/$(1)/check_layout
	LEVEL=$(1) DEF=$(BUILD)/$(1)/place/placed.def LEFS="$(LAYOUT_LEFS_$(1))" \
	  $(OPENROAD_EXE) -exit $(PROJECT_FLOW)/common/check_layout.tcl > $(BUILD)/$(1)/check_layout/check.log 2>&1 \
	  || { grep -E '^(FAULT|Error|check_layout)' $(BUILD)/$(1)/check_layout/check.log; tail -5 $(BUILD)/$(1)/check_layout/check.log; exit 1; }
	grep -E '^check_layout $(1): PASS' $(BUILD)/$(1)/check_layout/check.log
endef
$(foreach level,$(LEVELS),$(eval $(call check_layout_rule,$(level))))

# The layout check must fail on every bad input in tests/cases
check-layout-cases-cts_channel: $(BUILD)/cts_channel/place/done
	@mkdir -p $(BUILD)/cts_channel/check_layout
	@status=0; \
	for case in $(PROJECT_ROOT)/tests/cases/layout_bad_*.def.sed; do \
	  name=$$(basename $$case .sed); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  sed -f $$case $(BUILD)/cts_channel/place/placed.def > $(BUILD)/cts_channel/check_layout/$$name; \
	  LEVEL=cts_channel DEF=$(BUILD)/cts_channel/check_layout/$$name LEFS="$(LAYOUT_LEFS_cts_channel)" \
	    $(OPENROAD_EXE) -exit $(PROJECT_FLOW)/common/check_layout.tcl > $(BUILD)/cts_channel/check_layout/$$name.log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -qF "$$expect" $(BUILD)/cts_channel/check_layout/$$name.log; then \
	    echo "$$name: fails as it must (exit $$code, '$$expect')"; \
	  else \
	    echo "$$name: NOT caught (exit $$code)"; status=1; \
	  fi; \
	done; exit $$status

# Layout pictures for the documents
# Cells are drawn only down to about a pixel each, so the partition's picture
# shows them and the top's, at a width that keeps the file small, shows the
# macros, partitions and pins.
PICTURE_EXE ?= openroad
PICTURE_WIDTH_cts_channel = 220
PICTURE_WIDTH_cts_group = 800

define picture_rule
picture-$(1): $(BUILD)/$(1)/place/done
	rm -f $(BUILD)/$(1)/place/placed.png
	LEVEL=$(1) DEF=$(BUILD)/$(1)/place/placed.def LEFS="$(LAYOUT_LEFS_$(1))" \
	  IMAGE=$(BUILD)/$(1)/place/placed.png WIDTH=$(PICTURE_WIDTH_$(1)) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -exit $(PROJECT_FLOW)/common/picture.tcl > $(BUILD)/$(1)/place/picture.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/place/picture.log; exit 1; }
	test -s $(BUILD)/$(1)/place/placed.png || { tail -5 $(BUILD)/$(1)/place/picture.log; exit 1; }
	mkdir -p $(PROJECT_ROOT)/doc/images
	cp $(BUILD)/$(1)/place/placed.png $(PROJECT_ROOT)/doc/images/$(1)_placed.png
	ls -l $(PROJECT_ROOT)/doc/images/$(1)_placed.png
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rule,$(level))))
