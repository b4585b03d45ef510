# Synthesis and place-and-route tools, included by the top Makefile

PROJECT_ROOT ?= $(CURDIR)
BUILD ?= build
# The flow's make runs in other folders, so build paths are made absolute
BUILD := $(abspath $(BUILD))
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

GATESYN ?= gatesyn
OPENROAD_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE
# The router's repair of a routed design, which the flow's routed ECO steps call
ROUTED_REPAIR_HOOK ?= $(PROJECT_ROOT)/tools/hooks/routed_repair.tcl
export ROUTED_REPAIR_HOOK

# Kit libraries at the slow corner
# LVT comes first because the first Vt gives the flops and clock buffers. The
# macros' views are read last, because the first Liberty sets the time unit.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
SYNTH_VT := L R SL
asap7_libs = $(foreach vt,$(1),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(2)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(2)_nldm_220123.lib)
SYNTH_LIBS := $(call asap7_libs,$(SYNTH_VT),SS)

SYNTH_EFFORT ?= high
SYNTH_GATE_MIN_BITS ?= 4
# The top's registers all stand behind its clock mux, which synthesis counts
# as a gate, so only the partition keeps the RTL's gates from a second one.
SYNTH_GATE_OPTIONS_cts_channel = -not_behind_gates
SYNTH_SDC_DIR ?= /opt/signoff

# Per-level inputs
# LEVEL_FILELIST_*, LEVEL_SDC_*, LEVEL_MACROS_* and DONT_USE_CELLS come from flow/flow.mk.
SYNTH_MACRO_LIBS_cts_channel = $(ASAP7_LIB_DIR)/fakeram7_128x64.lib
SYNTH_MACRO_LIBS_cts_group = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib \
  $(BUILD)/cts_channel/abstract/cts_channel_slow.lib
SYNTH_BLACKBOX_cts_group = cts_channel
# The functional ECO's patched top (flow/eco.mk) is synthesized as the top is
SYNTH_MACRO_LIBS_eco1 = $(SYNTH_MACRO_LIBS_cts_group)
SYNTH_BLACKBOX_eco1 = cts_channel
synth_top = $(or $(SYNTH_TOP_$(1)),$(1))

.PHONY: FORCE synth-cts_channel synth-cts_group
FORCE:
.NOTINTERMEDIATE: $(BUILD)/cts_channel/synth/inputs.sha $(BUILD)/cts_group/synth/inputs.sha

synth-cts_channel: $(BUILD)/cts_channel/synth/synth.v $(BUILD)/cts_channel/synth/counts.txt
synth-cts_group: $(BUILD)/cts_group/synth/synth.v $(BUILD)/cts_group/synth/counts.txt

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so make
# reruns a stage on changed content and never on a newer date alone. Each
# make writes its own scratch file: the own checks ask for the same stamps
# from several makes side by side, and with one shared scratch file a make
# found it taken by another and printed a change that did not happen.
define write_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(1); cat $(2); } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; \
	else mv $@.new.$$$$ $@ && echo "stamp: inputs of $(@D) changed"; fi
endef

rtl_sources = $(shell sed -e 's/\#.*//' -e 's://.*::' $(1) 2>/dev/null)

$(BUILD)/%/synth/inputs.sha: FORCE
	$(call write_stamp,'$(GATESYN) $(shell $(GATESYN) --version 2>/dev/null | tail -1)' \
	  '$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS_$*)' '$(DONT_USE_CELLS)' '$(SYNTH_BLACKBOX_$*)' \
	  '$(THREADS) $(SYNTH_EFFORT) $(SYNTH_GATE_MIN_BITS) $(SYNTH_GATE_OPTIONS_$*)',\
	  $(LEVEL_FILELIST_$*) $(call rtl_sources,$(LEVEL_FILELIST_$*)) $(LEVEL_SDC_$*) \
	  $(SYNTH_MACRO_LIBS_$*) $(PROJECT_ROOT)/tools/synth.tcl)

$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth/inputs.sha
	cd $(PROJECT_ROOT) && \
	SYNTH_TOP=$(call synth_top,$*) \
	SYNTH_OUT_DIR=$(@D) \
	SYNTH_FILELIST=$(LEVEL_FILELIST_$*) \
	SYNTH_SDC=$(LEVEL_SDC_$*) \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS_$*)" \
	SYNTH_TECH_LEF=$(ASAP7_TECH_LEF) \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_BLACKBOX="$(SYNTH_BLACKBOX_$*)" \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) \
	SYNTH_GATE_OPTIONS="$(SYNTH_GATE_OPTIONS_$*)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	/usr/bin/time -v -o $(@D)/synth.time \
	$(GATESYN) --run-record $(@D)/run_record.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E 'Elapsed|Maximum resident' $(@D)/synth.time

$(BUILD)/%/synth/counts.txt: $(BUILD)/%/synth/synth.v $(PROJECT_ROOT)/tools/cell_counts.py
	$(GATESYN) counts $(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS_$*),--lib $(lib)) \
	  --top $(call synth_top,$*) -o $(@D)/cells.txt $< > $(@D)/counts.log 2>&1 || { cat $(@D)/counts.log; exit 1; }
	python3 $(PROJECT_ROOT)/tools/cell_counts.py $(@D)/cells.txt > $@
	@cat $@

# Place and route
# The flow's own make is run on laypnr. Stages are called by their do- targets,
# because flow/flow.mk decides by content stamps what is out of date. The
# do- targets of one call have no order among themselves, so the flow's make
# runs one job at a time: under 'make -j3' in CI it started the floorplan
# before do-1_synth had written 1_synth.odb (ORD-0007, runs/ci-4.rst).
ORFS_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Equivalence of the final netlist with the RTL
# At the top the partitions' scan_in pins are compared as outputs of the
# black boxes. They carry the chains, which the RTL ties low, so the copy of
# the netlist ties them low again, as scan_out is left out.
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder behind build/ with its inputs one folder down.
# The scan flops are held in capture by scan_en = 0, and scan_out is left out
# on both sides until the chains are stitched. Every level has a clock made
# by a divider beside clk_core, so the pulse rule is off and crossings and
# glitches go unchecked here.
EQCHECK ?= eqcheck
EQUIV_BUDGET_S ?= 900
EQUIV_CLOCKS_cts_channel = clk_core
EQUIV_CLOCKS_cts_group = clk_core, scan_clk
# The stage files of the top name cts_channel without defining it, so the
# black boxes' ports are added to each copy, or eqcheck leaves the hints out.
# Both levels hold the netlist to every value of an x in the reference. The
# top's reference has x in two kinds of place that no input reaches: the
# default arm of two priority muxes (findings: x Const), which the hold mux
# around each never selects, and reads of the five-entry source arrays of
# cts_ftl_response by a 3-bit pick (x Index), which only takes 0 to 4. The
# ring read in cts_reassembly that passed its 96 entries, and first needed
# golden_x dont_care here, reads a padded array since the RTL's fix.
EQUIV_GOLDEN_X_cts_channel = free
EQUIV_GOLDEN_X_cts_group = free
EQUIV_CLOCKS_eco1 = $(EQUIV_CLOCKS_cts_group)
EQUIV_GOLDEN_X_eco1 = $(EQUIV_GOLDEN_X_cts_group)
EQUIV_LIBS_eco1 = $(EQUIV_LIBS_cts_group)
EQUIV_LIBS_cts_channel = $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS_cts_channel)
EQUIV_LIBS_cts_group = $(SYNTH_LIBS) $(filter-out %/cts_channel_slow.lib,$(SYNTH_MACRO_LIBS_cts_group))
comma := ,
space := $(empty) $(empty)

.PHONY: $(foreach level,cts_channel cts_group eco1,equivalence-$(level))
equivalence-cts_channel equivalence-cts_group equivalence-eco1: equivalence-%: $(BUILD)/%/final/done
	$(eval equiv_dir := $(realpath $(BUILD))/$*/equivalence)
	rm -rf $(equiv_dir) && mkdir -p $(equiv_dir)/in
	cp -r $(BUILD)/$*/synth/stages $(equiv_dir)/in/stages
	cd $(PROJECT_ROOT) && $(GATESYN) ref --top $(call synth_top,$*) $(foreach lib,$(EQUIV_LIBS_$*),--lib $(lib)) \
	  $(foreach box,$(SYNTH_BLACKBOX_$*),--blackbox $(box)) --remove-port scan_out \
	  --findings $(equiv_dir)/findings.txt -o $(equiv_dir)/in/ref.v \
	  $(call rtl_sources,$(LEVEL_FILELIST_$*)) > $(equiv_dir)/ref.log 2>&1 \
	  || { tail -20 $(equiv_dir)/ref.log; exit 1; }
	$(if $(SYNTH_BLACKBOX_$*),for stage in $(equiv_dir)/in/stages/*.v; do cat $(equiv_dir)/in/ref.v.boxes >> $$stage; done)
	python3 $(PROJECT_ROOT)/flow/common/drop_ports.py --top $(call synth_top,$*) --port scan_out \
	  $(BUILD)/$*/final/final.v $(if $(SYNTH_BLACKBOX_$*),| perl -0pe "s/\.scan_in\(\{[^}]*\}\)/.scan_in(8'd0)/g") \
	  > $(equiv_dir)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(call synth_top,$*)'" \
	  "verilog_design2_top: '$(call synth_top,$*)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS_$*)))]" \
	  "mode: replace" \
	  "golden_x: $(EQUIV_GOLDEN_X_$*)" \
	  "coarse_cells: true" \
	  "clock: [$(EQUIV_CLOCKS_$*)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "ignored_cells: [TAPCELL_ASAP7_75t_L]" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(equiv_dir)/job.yaml
	cd $(equiv_dir) && /usr/bin/time -v -o equivalence.time \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -15 run.log; grep -E 'Elapsed|Maximum resident' equivalence.time; \
	  if [ $$status -ne 0 ]; then echo "equivalence-$*: FAIL (eqcheck exit $$status)"; exit 1; fi
	@echo "equivalence-$*: PASS"
include $(PROJECT_ROOT)/tools/scan_shift.mk
include $(PROJECT_ROOT)/tools/xsim.mk
