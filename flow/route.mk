# Layout after placement: clock tree, routing, final layout and partition views

# The top's routed stages time the partitions by their routed views. Its
# placement keeps the placed views (CHANNEL_ABSTRACT_DIR).
ROUTED_CHANNEL_VIEWS_DIR ?= $(BUILD)/cts_channel/views

route_orfs = WORK_HOME=$(BUILD)/$(1)/orfs DESIGN_CONFIG=$(PROJECT_FLOW)/$(1)/route.mk \
  SDC_FILE=$(PROJECT_ROOT)/$(LEVEL_SDC_$(1)) LEVEL_SDC=$(PROJECT_ROOT)/$(LEVEL_SDC_$(1)) \
  LEVEL_SHIFT_SDC=$(PROJECT_ROOT)/constraints/$(1)/shift.sdc \
  $(if $(filter cts_group,$(1)),CHANNEL_ABSTRACT_DIR=$(ROUTED_CHANNEL_VIEWS_DIR) CHANNEL_GDS=$(BUILD)/cts_channel/final/final.gds) \
  ECO_LEFS="$(handoff_lefs_$(1))" ECO_EXTRACT_LIBS="$(call asap7_libs,L,TT)" ECO_EXTRACT_EXE=$(HANDOFF_OPEN_EXE)
route_scripts = $(PROJECT_FLOW)/$(1)/route.mk $(wildcard $(PROJECT_FLOW)/$(1)/route_*.tcl) \
  $(wildcard $(PROJECT_FLOW)/common/cts_*.tcl) $(PROJECT_FLOW)/common/clock_report.tcl \
  $(PROJECT_FLOW)/common/route_eco.tcl $(PROJECT_FLOW)/common/handoff_extract.tcl $(PROJECT_FLOW)/common/read_mode.tcl \
  $(ROUTED_REPAIR_HOOK) \
  $(PROJECT_ROOT)/constraints/$(1)/func.sdc $(PROJECT_ROOT)/constraints/$(1)/shift.sdc

.PHONY: $(foreach level,$(LEVELS),cts-$(level) grt-$(level) route-$(level) final-$(level))
$(foreach level,$(LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/cts/done))
$(foreach level,$(LEVELS),$(eval grt-$(level): $(BUILD)/$(level)/grt/done))
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD)/$(level)/route/done))
$(foreach level,$(LEVELS),$(eval final-$(level): $(BUILD)/$(level)/final/done))
$(BUILD)/cts_group/cts/inputs.sha: $(BUILD)/cts_channel/views/done
.NOTINTERMEDIATE: $(foreach level,$(LEVELS),$(BUILD)/$(level)/cts/inputs.sha)

# Clock tree, with setup and hold repaired after it
# The stage reruns when the placed database, the scripts, the constraints or,
# at the top, the partition's views change in content.
route_inputs = $(call level_results,$(1))/3_place.odb $(call route_scripts,$(1)) \
  $(if $(filter cts_group,$(1)),$(ROUTED_CHANNEL_VIEWS_DIR)/cts_channel.lef \
  $(foreach corner,slow typical fast,$(ROUTED_CHANNEL_VIEWS_DIR)/cts_channel_$(corner).lib) \
  $(ROUTED_CHANNEL_VIEWS_DIR)/cts_channel_latency_slow.txt \
  $(BUILD)/cts_channel/final/final.gds)
$(BUILD)/%/cts/inputs.sha: $(BUILD)/%/place/done FORCE
	$(call write_stamp,'$(DONT_USE_CELLS)',$(call route_inputs,$*))

$(BUILD)/%/cts/done: $(BUILD)/%/cts/inputs.sha
	mkdir -p $(@D)
	/usr/bin/time -v -o $(@D)/cts.time \
	  $(ORFS_MAKE) $(call route_orfs,$*) do-cts > $(@D)/cts.log 2>&1 \
	  || { tail -40 $(@D)/cts.log; exit 1; }
	@grep -E 'Elapsed|Maximum resident' $(@D)/cts.time
	cp $(BUILD)/$*/orfs/reports/asap7/$*/base/clock_tree.rpt $(@D)/
	grep -E '^(clock pad|SRAM clock|bypass leg)' $(@D)/cts.log || true
	touch $@

# Global route, antenna repair and the repairs on its parasitics
$(BUILD)/%/grt/done: $(BUILD)/%/cts/done
	mkdir -p $(@D)
	/usr/bin/time -v -o $(@D)/grt.time \
	  $(ORFS_MAKE) $(call route_orfs,$*) do-5_1_grt > $(@D)/grt.log 2>&1 \
	  || { tail -40 $(@D)/grt.log; exit 1; }
	@grep -E 'Elapsed|Maximum resident' $(@D)/grt.time
	grep -iE 'overflow|GRT-0096|antenna' $(BUILD)/$*/orfs/logs/asap7/$*/base/5_1_grt.log | tail -8
	touch $@

# Detailed route and filler cells
$(BUILD)/%/route/done: $(BUILD)/%/grt/done
	mkdir -p $(@D)
	/usr/bin/time -v -o $(@D)/route.time \
	  $(ORFS_MAKE) $(call route_orfs,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(@D)/route.log 2>&1 || { tail -40 $(@D)/route.log; exit 1; }
	@grep -E 'Elapsed|Maximum resident' $(@D)/route.time
	grep -E 'DRT-0199|violations' $(BUILD)/$*/orfs/logs/asap7/$*/base/5_2_route.log | tail -4
	cp $(BUILD)/$*/orfs/reports/asap7/$*/base/signoff_parasitics.txt $(@D)/
	grep -E 'signoff parasitics' $(BUILD)/$*/orfs/logs/asap7/$*/base/5_2_route.log
	$(call router_drc_check,$*)
	touch $@

# Router DRC
# The router's last report must exist and be empty, unless signoff/pending
# lists the level's key router_drc_LEVEL with the count and cause.
router_drc_check = report=$(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/5_route_drc.rpt; \
	  test -f $$report || { echo "router DRC: no report $$report"; exit 1; }; \
	  count=$$(grep -c -i 'violation' $$report); \
	  if [ -s $$report ] && [ $$count -eq 0 ]; then echo "router DRC: unread report $$report"; exit 1; fi; \
	  if [ $$count -gt 0 ]; then \
	    if grep -qE '^router_drc_$(1)[[:space:]]' $(PROJECT_ROOT)/signoff/pending; then \
	      echo "router DRC: $$count violations in $(1), listed in signoff/pending"; \
	    else echo "router DRC: $$count violations in $(1)"; exit 1; fi; \
	  else echo "router DRC: clean in $(1)"; fi

# Metal fill, final database and report, GDS by the KLayout merge, and the
# files that sign-off reads
$(BUILD)/%/final/done: $(BUILD)/%/route/done
	mkdir -p $(@D)
	/usr/bin/time -v -o $(@D)/final.time \
	  $(ORFS_MAKE) $(call route_orfs,$*) do-finish do-gds > $(@D)/final.log 2>&1 \
	  || { tail -40 $(@D)/final.log; exit 1; }
	@grep -E 'Elapsed|Maximum resident' $(@D)/final.time
	$(foreach ext,def gds odb v spef sdc,cp $(call level_results,$*)/6_final.$(ext) $(@D)/final.$(ext);)
	ls -l $(@D)/final.def $(@D)/final.gds
	touch $@

# Routed views of each level: LEF, and Liberty from one session a corner.
# The partition's are what the top reads; the top's are for the chip.
VIEW_CORNERS := slow:SS typical:TT fast:FF
.PHONY: $(foreach level,$(LEVELS),views-$(level))
$(foreach level,$(LEVELS),$(eval views-$(level): $(BUILD)/$(level)/views/done))
$(BUILD)/cts_group/views/done: $(BUILD)/cts_channel/views/done

$(BUILD)/%/views/done: $(BUILD)/%/final/done $(PROJECT_FLOW)/common/views.tcl \
  $(PROJECT_ROOT)/constraints/%/func.sdc
	mkdir -p $(@D)
	$(foreach corner,$(VIEW_CORNERS),\
	  cd $(PROJECT_ROOT) && LEVEL=$* CORNER=$(word 1,$(subst :, ,$(corner))) \
	  CORNER_LIBS="$(call asap7_libs,L R SL,$(word 2,$(subst :, ,$(corner)))) $(call corner_macro_libs,$*,$(word 1,$(subst :, ,$(corner))))" \
	  FINAL=$(BUILD)/$*/final OUT=$(@D) SDC=$(LEVEL_SDC_$*) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD_EXE) -exit $(PROJECT_FLOW)/common/views.tcl \
	    > $(@D)/views_$(word 1,$(subst :, ,$(corner))).log 2>&1 \
	  || { tail -30 $(@D)/views_$(word 1,$(subst :, ,$(corner))).log; exit 1; };)
	ls -l $(@D)/*.lib $(@D)/*.lef
	touch $@

# Macro views at a corner: the SRAMs' only view, and the routed partition's
corner_macro_libs = $(if $(filter cts_group,$(1)),$(filter-out %/cts_channel_slow.lib,$(LEVEL_MACRO_LIBS_cts_group)) \
  $(ROUTED_CHANNEL_VIEWS_DIR)/cts_channel_$(2).lib,$(LEVEL_MACRO_LIBS_$(1)))

# Routed timing by clock, one corner a session, from the final SPEF
TIMING_CORNERS := slow:SS fast:FF
.PHONY: $(foreach level,$(LEVELS),timing-$(level))
define timing_rule
timing-$(1): $(BUILD)/$(1)/final/done $(PROJECT_FLOW)/common/final_timing.tcl
	$(foreach corner,$(TIMING_CORNERS),\
	  cd $(PROJECT_ROOT) && CORNER=$(word 1,$(subst :, ,$(corner))) \
	  CORNER_LIBS="$(call asap7_libs,L R SL,$(word 2,$(subst :, ,$(corner)))) $(call corner_macro_libs,$(1),$(word 1,$(subst :, ,$(corner))))" \
	  FINAL=$(BUILD)/$(1)/final OUT=$(BUILD)/$(1)/final SDC=$(LEVEL_SDC_$(1)) \
	  $(OPENROAD_EXE) -exit $(PROJECT_FLOW)/common/final_timing.tcl \
	    > $(BUILD)/$(1)/final/timing_$(word 1,$(subst :, ,$(corner))).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/final/timing_$(word 1,$(subst :, ,$(corner))).log; exit 1; };)
	cat $(BUILD)/$(1)/final/timing_slow.txt $(BUILD)/$(1)/final/timing_fast.txt
endef
$(foreach level,$(LEVELS),$(eval $(call timing_rule,$(level))))

# Routed layout pictures for the documents
.PHONY: $(foreach level,$(LEVELS),picture-routed-$(level))
define picture_routed_rule
picture-routed-$(1): $(BUILD)/$(1)/final/done
	rm -f $(BUILD)/$(1)/final/routed.png
	LEVEL=$(1) DEF=$(BUILD)/$(1)/final/final.def LEFS="$(LAYOUT_LEFS_$(1))" \
	  IMAGE=$(BUILD)/$(1)/final/routed.png WIDTH=$(PICTURE_WIDTH_$(1)) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -exit $(PROJECT_FLOW)/common/picture.tcl > $(BUILD)/$(1)/final/picture.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/final/picture.log; exit 1; }
	test -s $(BUILD)/$(1)/final/routed.png || { tail -5 $(BUILD)/$(1)/final/picture.log; exit 1; }
	cp $(BUILD)/$(1)/final/routed.png $(PROJECT_ROOT)/doc/images/$(1)_routed.png
	ls -l $(PROJECT_ROOT)/doc/images/$(1)_routed.png
endef
$(foreach level,$(LEVELS),$(eval $(call picture_routed_rule,$(level))))
