# Hand-off views of both levels for chip integration, and the integrator's
# check on them. Included by the top Makefile after flow/reports.mk.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CHECK_DIR := $(BUILD)/handoff-check
HANDOFF_MODES := func shift
# corner name : Liberty corner, as VIEW_CORNERS in flow/route.mk
HANDOFF_CORNERS := $(VIEW_CORNERS)
HANDOFF_CHECK_CORNERS := $(HANDOFF_CORNERS)
ASAP7_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
HANDOFF_LAYER_TABLE ?= $(ASAP7_PLATFORM_DIR)/KLayout/asap7.lyp
HANDOFF_RCX_RULES ?= $(ASAP7_PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_STA_EXE ?= sta
# OpenROAD, which sign-off runs, extracts the hand-off SPEF and writes the
# SDC from the DEF. The router's own extraction on the same rules gives
# about 15% more wire capacitance, and its SDC session picks other reference
# registers for the port budgets, which moves port paths by up to 8 ps.
HANDOFF_OPEN_EXE ?= openroad
# Largest difference allowed between the integrator's figures (worst setup
# and hold slack, mean clock arrival at the registers) and sign-off's on the
# same layout (ps)
HANDOFF_TOLERANCE_PS ?= 5
# Sign-off reports whose figures the integrator's check must reproduce
HANDOFF_SIGNOFF_cts_channel ?= $(BUILD)/signoff/cts_channel/report.json
HANDOFF_SIGNOFF_cts_group ?= $(BUILD)/signoff/cts_group/report.json
# Where the inputs that sign-off names (build/...) stand, and its name for
# each level's final DEF. The ECO's check (flow/eco_checks.mk) sets both.
HANDOFF_SIGNOFF_BUILD ?= $(BUILD)
HANDOFF_SIGNOFF_LAYOUT_cts_channel ?= build/cts_channel/final/final.def
HANDOFF_SIGNOFF_LAYOUT_cts_group ?= build/cts_group/final/final.def

corner_name = $(word 1,$(subst :, ,$(1)))
corner_lib = $(word 2,$(subst :, ,$(1)))
handoff_scripts = $(addprefix $(PROJECT_FLOW)/common/,$(1))
handoff_lefs_cts_channel = $(LAYOUT_LEFS) $(ASAP7_LEF_DIR)/fakeram7_128x64.lef
handoff_lefs_cts_group = $(LAYOUT_LEFS) $(ASAP7_LEF_DIR)/fakeram_256x128.lef $(ASAP7_LEF_DIR)/fakeram_256x64.lef \
  $(ROUTED_CHANNEL_VIEWS_DIR)/cts_channel.lef
# The top also reads the partition's routed views
handoff_views = $(BUILD)/$(1)/final/done $(BUILD)/$(1)/views/done \
  $(if $(filter cts_group,$(1)),$(BUILD)/cts_channel/views/done $(BUILD)/cts_channel/final/done)
handoff_log = $(BUILD)/$(1)/handoff

.PHONY: handoff handoff-check handoff-check-cases \
  $(foreach level,$(LEVELS),handoff-$(level) handoff-check-$(level))
handoff: $(addprefix handoff-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval handoff-$(level): $(HANDOFF_DIR)/$(level)/manifest.txt))

# Files of a level: $(1) level
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(call corner_name,$(corner)).sdc))
handoff_libs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(call corner_name,$(corner)).lib)
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .spef .v _physical.v) \
  $(call handoff_libs,$(1)) $(call handoff_sdcs,$(1)) \
  $(if $(filter cts_group,$(1)),$(patsubst $(REPORTS_DIR)/%,$(HANDOFF_DIR)/cts_group/%,$(CROSSING_RUN_REPORTS)))

define handoff_rule
# GDS: the flow's merge, without the DEF's region outlines
$(HANDOFF_DIR)/$(1)/$(1).gds: $(call handoff_views,$(1)) $(call handoff_scripts,handoff_gds.py)
	@mkdir -p $$(@D) $(call handoff_log,$(1))
	$(HANDOFF_PYTHON) $(PROJECT_FLOW)/common/handoff_gds.py write --level $(1) \
	  --gds $(BUILD)/$(1)/final/final.gds --def $(BUILD)/$(1)/final/final.def \
	  --layer-table $(HANDOFF_LAYER_TABLE) --out $$@.new > $(call handoff_log,$(1))/gds.log 2>&1 \
	  || { tail -5 $(call handoff_log,$(1))/gds.log; exit 1; }
	@cat $(call handoff_log,$(1))/gds.log
	@mv $$@.new $$@

# LEF and Liberty of the routed views, each corner written in a session of its own
$(HANDOFF_DIR)/$(1)/$(1).lef: $(call handoff_views,$(1))
	@mkdir -p $$(@D)
	@for part in 'MACRO $(1)' 'USE POWER' 'USE GROUND' OBS; do grep -q "^ *$$$$part" $(BUILD)/$(1)/views/$(1).lef \
	  || { echo "$(1).lef has no '$$$$part'"; exit 1; }; done
	cp $(BUILD)/$(1)/views/$(1).lef $$@
	@echo "$(1).lef: $$$$(grep -c '^ *PIN ' $$@) pins"
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(call handoff_views,$(1))
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/views/$(1)_$$*.lib $$@

# Parasitics of the one extraction corner that the kit's rules hold
$(HANDOFF_DIR)/$(1)/$(1).spef: $(call handoff_views,$(1)) $(call handoff_scripts,handoff_extract.tcl)
	@mkdir -p $$(@D) $(call handoff_log,$(1))
	cd $(PROJECT_ROOT) && LEFS="$(handoff_lefs_$(1))" DEF=$(BUILD)/$(1)/final/final.def \
	  CORNER_LIBS="$(call asap7_libs,L,TT)" PLATFORM_DIR=$(ASAP7_PLATFORM_DIR) \
	  RCX_RULES=$(HANDOFF_RCX_RULES) OUT=$$@.new \
	  $(HANDOFF_OPEN_EXE) -no_init -no_splash -threads $(THREADS) -exit \
	    $(PROJECT_FLOW)/common/handoff_extract.tcl > $(call handoff_log,$(1))/extract.log 2>&1 \
	  || { tail -20 $(call handoff_log,$(1))/extract.log; exit 1; }
	@grep -E '^cut|RCX-0045' $(call handoff_log,$(1))/extract.log
	@mv $$@.new $$@

# Netlists, without and with the physical-only cells
$(HANDOFF_DIR)/$(1)/$(1)_physical.v: $(HANDOFF_DIR)/$(1)/$(1).v
$(HANDOFF_DIR)/$(1)/$(1).v: $(call handoff_views,$(1)) $(call handoff_scripts,handoff_netlist.tcl)
	@mkdir -p $$(@D) $(call handoff_log,$(1))
	cd $(PROJECT_ROOT) && LEVEL=$(1) FINAL=$(BUILD)/$(1)/final OUT=$$(@D) \
	  $(OPENROAD_EXE) -exit $(PROJECT_FLOW)/common/handoff_netlist.tcl > $(call handoff_log,$(1))/netlist.log 2>&1 \
	  || { tail -20 $(call handoff_log,$(1))/netlist.log; exit 1; }
	@grep -E '^physical-only' $(call handoff_log,$(1))/netlist.log
	@test -s $$@ && test -s $(HANDOFF_DIR)/$(1)/$(1)_physical.v

# Where the level's hand-off comes from, and what it holds
$(HANDOFF_DIR)/$(1)/manifest.txt: $(call handoff_files,$(1))
	@{ echo "Hand-off of $(1) from the final layout $(BUILD)/$(1)/final/final.def," \
	    "written $$$$(date -u -r $(BUILD)/$(1)/final/final.def '+%Y-%m-%d %H:%M:%S') UTC."; \
	  $$(call source_stamp,$(BUILD)/$(1)/final/final.def $(call handoff_files,$(1))); \
	} > $$@.new
	@mv $$@.new $$@
	@cat $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

# SDC of a mode, resolved at a corner: $(1) level, $(2) mode, $(3) corner:lib
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(call corner_name,$(3)).sdc: $(HANDOFF_DIR)/$(1)/$(1).spef \
  $(call handoff_views,$(1)) $(call handoff_scripts,handoff_sdc.tcl) $(PROJECT_ROOT)/constraints/$(1)/$(2).sdc
	@mkdir -p $(call handoff_log,$(1))
	cd $(PROJECT_ROOT) && LEVEL=$(1) MODE=$(2) CORNER=$(call corner_name,$(3)) \
	  CORNER_LIBS="$(call asap7_libs,L R SL,$(call corner_lib,$(3))) $(call corner_macro_libs,$(1),$(call corner_name,$(3)))" \
	  LEFS="$(handoff_lefs_$(1))" DEF=$(BUILD)/$(1)/final/final.def SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  SDC=constraints/$(1)/$(2).sdc OUT=$$@.new \
	  $(HANDOFF_OPEN_EXE) -no_init -no_splash -threads 1 -exit $(PROJECT_FLOW)/common/handoff_sdc.tcl \
	    > $(call handoff_log,$(1))/sdc_$(2)_$(call corner_name,$(3)).log 2>&1 \
	  || { tail -20 $(call handoff_log,$(1))/sdc_$(2)_$(call corner_name,$(3)).log; exit 1; }
	@mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# Crossing-skew reports of the whole group, one per mode and corner
$(HANDOFF_DIR)/cts_group/crossing_skew_%.txt: $(REPORTS_DIR)/crossing_skew_%.txt
	@mkdir -p $(@D)
	cp $< $@

# Integrator's check: one sta session of a level in a mode at a corner, from
# the hand-off files alone. $(1) level, $(2) mode, $(3) corner:lib
handoff_check_libs = $(call asap7_libs,L R SL,$(call corner_lib,$(2))) \
  $(if $(filter cts_group,$(1)),$(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib \
  $(HANDOFF_DIR)/cts_channel/cts_channel_$(call corner_name,$(2)).lib,$(ASAP7_LIB_DIR)/fakeram7_128x64.lib)

# $(1) level, $(2) mode, $(3) corner:lib, $(4) result file, $(5) input overrides
define handoff_session
	@mkdir -p $(dir $(4))
	@rm -f $(4)
	cd $(PROJECT_ROOT) && LEVEL=$(1) MODE=$(2) CORNER=$(call corner_name,$(3)) LIBERTY_CORNER=$(call corner_lib,$(3)) \
	  LIBS="$(strip $(call handoff_check_libs,$(1),$(3)))" NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(call corner_name,$(3)).sdc \
	  OUT=$(4).new $(5) $(HANDOFF_STA_EXE) -no_init -no_splash -exit $(PROJECT_FLOW)/common/handoff_check.tcl \
	  > $(basename $(4)).log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ]; then echo "fault sta exit $$code, see $(basename $(4)).log" >> $(4).new; fi
	@echo "liberty_corner $(call corner_lib,$(3))" >> $(4).new
	@mv $(4).new $(4)
endef

define handoff_check_rule
$(HANDOFF_CHECK_DIR)/$(1)/$(2)_$(call corner_name,$(3)).result: $(HANDOFF_DIR)/$(1)/manifest.txt \
  $(if $(filter cts_group,$(1)),$(HANDOFF_DIR)/cts_channel/manifest.txt) $(call handoff_scripts,handoff_check.tcl)
	$$(call handoff_session,$(1),$(2),$(3),$$@)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
  $(eval $(call handoff_check_rule,$(level),$(mode),$(corner))))))

handoff_results = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
  $(HANDOFF_CHECK_DIR)/$(1)/$(mode)_$(call corner_name,$(corner)).result))
handoff_gds_check = $(HANDOFF_PYTHON) $(PROJECT_FLOW)/common/handoff_gds.py check --level $(1) --gds $(2) \
  --layer-table $(HANDOFF_LAYER_TABLE) --allow-empty 'fakeram*' \
  $(if $(filter cts_group,$(1)),--same-cell cts_channel=$(HANDOFF_DIR)/cts_channel/cts_channel.gds)

# Each level's figures against sign-off's, then its GDS. Both parts run, and
# the target fails if either does.
handoff-check: $(addprefix handoff-check-,$(LEVELS))
define handoff_verdict_rule
handoff-check-$(1): $(call handoff_results,$(1)) $(call handoff_scripts,handoff_compare.py handoff_gds.py)
	@status=0; \
	$(HANDOFF_PYTHON) $(PROJECT_FLOW)/common/handoff_compare.py --level $(1) --build $(BUILD) \
	  --signoff $(HANDOFF_SIGNOFF_$(1)) --signoff-build $(HANDOFF_SIGNOFF_BUILD) \
	  --signoff-layout $(HANDOFF_SIGNOFF_LAYOUT_$(1)) --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	  $(call handoff_results,$(1)) | tee $(HANDOFF_CHECK_DIR)/$(1)/timing.txt; \
	  test $$$${PIPESTATUS[0]} -eq 0 || status=1; \
	$(call handoff_gds_check,$(1),$(HANDOFF_DIR)/$(1)/$(1).gds) > $(HANDOFF_CHECK_DIR)/$(1)/gds.txt 2>&1 || status=1; \
	cat $(HANDOFF_CHECK_DIR)/$(1)/gds.txt; \
	if [ $$$$status -ne 0 ]; then echo "handoff-check-$(1): FAIL"; else echo "handoff-check-$(1): PASS"; fi; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_verdict_rule,$(level))))

# Bad inputs: each tests/cases/handoff_bad_* must make its check fail. Its
# head names the hand-off file it edits (a .sed on a text file, a .py with
# KLayout on a GDS), the run for a timing case, and words the failure holds:
#   # input: cts_channel/cts_channel_func_slow.sdc
#   # run: cts_channel func slow
#   # expect: words
HANDOFF_CASES := $(sort $(wildcard $(PROJECT_ROOT)/tests/cases/handoff_bad_*))

# $(1) case file, $(2) name, $(3) input, $(4) level, $(5) mode, $(6) corner
define handoff_case_rule
$(HANDOFF_CHECK_DIR)/cases/$(2)/verdict: $(1) $(HANDOFF_DIR)/$(4)/manifest.txt \
  $(call handoff_scripts,handoff_check.tcl handoff_compare.py handoff_gds.py)
	@rm -rf $$(@D) && mkdir -p $$(@D)
ifeq ($(suffix $(1)),.py)
	@$(HANDOFF_PYTHON) $(PROJECT_FLOW)/common/handoff_gds.py edit --gds $(HANDOFF_DIR)/$(3) --case $(1) \
	  --out $$(@D)/input.gds > $$(@D)/edit.log 2>&1 || { cat $$(@D)/edit.log; exit 1; }
	@$(call handoff_gds_check,$(4),$$(@D)/input.gds) > $$(@D)/check.txt 2>&1; echo $$$$? > $$(@D)/exit
else
	@sed -f $(1) $(HANDOFF_DIR)/$(3) > $$(@D)/input
	@if cmp -s $$(@D)/input $(HANDOFF_DIR)/$(3); then echo "$(2): the sed changed nothing" > $$@; exit 0; fi
	$$(call handoff_session,$(4),$(5),$(filter $(6):%,$(HANDOFF_CORNERS)),$$(@D)/run.result,$(if $(filter %.sdc,$(3)),SDC,$(if $(filter %.spef,$(3)),SPEF,NETLIST))=$$(@D)/input)
	@$(HANDOFF_PYTHON) $(PROJECT_FLOW)/common/handoff_compare.py --level $(4) --build $(BUILD) \
	  --signoff $(HANDOFF_SIGNOFF_$(4)) --signoff-build $(HANDOFF_SIGNOFF_BUILD) \
	  --signoff-layout $(HANDOFF_SIGNOFF_LAYOUT_$(4)) --tolerance-ps $(HANDOFF_TOLERANCE_PS) $$(@D)/run.result \
	  > $$(@D)/check.txt 2>&1; echo $$$$? > $$(@D)/exit
endif
	@if [ -f $$(@D)/exit ] && [ "$$$$(cat $$(@D)/exit)" != 0 ] && grep -qE '$(call case_field,$(1),expect)' $$(@D)/check.txt; then \
	  echo "$(2): fails as it must ('$(call case_field,$(1),expect)')" > $$@; \
	elif [ ! -f $$@ ]; then \
	  echo "$(2): NOT caught (exit $$$$(cat $$(@D)/exit 2>/dev/null), see $$(@D)/check.txt)" > $$@; \
	fi
endef
handoff_case_run = $(call case_field,$(1),run)
$(foreach case,$(HANDOFF_CASES),$(eval $(call handoff_case_rule,$(case),$(basename $(notdir $(case))),$(strip \
  $(call case_field,$(case),input)),$(firstword $(subst /, ,$(call case_field,$(case),input))),$(word 2,$(call handoff_case_run,$(case))),$(word 3,$(call handoff_case_run,$(case))))))

handoff-check-cases: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_CHECK_DIR)/cases/$(basename $(notdir $(case)))/verdict)
	@test -n "$(HANDOFF_CASES)" || { echo "no handoff_bad_* cases in tests/cases"; exit 1; }
	@cat $^; ! grep -q 'NOT caught\|changed nothing' $^
