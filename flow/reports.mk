# Flat timing across the hierarchy and the clock reports built on it, on
# OpenSTA's sta. Included by the top Makefile after flow/route.mk.
#
#   make flat-timing      setup and hold of the whole design, the PHY ports and
#                         the partition boundary, per mode and corner
#   make crossing-skew    skew of every clk_core / divided clock register pair
#   make clock-targets    insertion delay and skew against the targets
#   make timing-report-cases   each of them fails on the bad inputs in tests/cases
#
# One sta session per mode and corner (func, shift x slow, fast) links the
# top's and the partition's final netlists, reads each level's final SPEF
# into its scope and writes all three reports; the targets read those
# sessions' results, so asking for all three runs four sessions. Sessions
# are separate make targets: 'make -j4 flat-timing' runs them side by side,
# FLAT_THREADS threads each (at most 4 threads in all by default).
# See doc/timing_reports.rst.

FLAT_EXE ?= sta
FLAT_THREADS ?= 1
REPORTS_DIR := $(BUILD)/reports
FLAT_TOP := cts_group
FLAT_PARTITION := cts_channel
FLAT_MODES := func shift
# corner name : Liberty corner, as TIMING_CORNERS in flow/route.mk
FLAT_CORNERS := $(TIMING_CORNERS)
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(word 1,$(subst :, ,$(corner)))))
FLAT_REPORTS ?= timing crossing targets

# Limits from the specification (ps)
CROSSING_LEVEL_MAX ?= 60
CROSSING_ACROSS_MAX ?= 120
TARGET_CORE_INSERTION ?= 650
TARGET_DIVIDED_INSERTION ?= 765
TARGET_LEVEL_SKEW ?= 60
TARGET_ACROSS_SKEW ?= 120
# Driven nets (with loads) that may lack parasitics in the flat session.
# Unused outputs without loads (spare SRAM bits, tie cells) are not counted.
UNANNOTATED_MAX ?= 0
# In shift the clock gates' test pins are held at 0 so that the timer passes
# both clock edges through them (see doc/timing_reports.rst); 'as-read'
# leaves the SDC's constant, and the registers behind the gates go untimed.
FLAT_SHIFT_GATES ?= open

# Each level's final netlist and SPEF, and the SDC of a mode beside the level's func SDC
flat_final = $(BUILD)/$(1)/final/final.$(2)
flat_sdc = $(PROJECT_ROOT)/$(patsubst %/func.sdc,%/$(2).sdc,$(LEVEL_SDC_$(1)))
# Cells of the corner, and the SRAM views of both levels (typical only). The
# partition's timing view is left out: its real netlist is linked instead.
flat_libs = $(call asap7_libs,L R SL,$(2)) $(call corner_macro_libs,$(FLAT_PARTITION),$(1)) \
  $(filter-out $(ROUTED_CHANNEL_VIEWS_DIR)/%,$(call corner_macro_libs,$(FLAT_TOP),$(1)))
FLAT_SCRIPTS = $(addprefix $(PROJECT_FLOW)/common/,flat_session.tcl flat_timing.tcl crossing_skew.tcl clock_targets.tcl)
FLAT_INPUTS = $(foreach level,$(FLAT_TOP) $(FLAT_PARTITION),$(call flat_final,$(level),v) $(call flat_final,$(level),spef))
# Like timing-<level>, a run waits for both levels' final layout; empty it to
# report on the final files as they are without asking make about the flow.
FLAT_FINAL_DEPS ?= $(BUILD)/$(FLAT_TOP)/final/done $(BUILD)/$(FLAT_PARTITION)/final/done

# The session's environment: $(1) corner, $(2) Liberty corner, $(3) mode,
# $(4) output folder; FLAT_OVERRIDES may replace any input (the bad cases).
flat_env = MODE=$(3) CORNER=$(1) CORNER_LIBS="$(strip $(call flat_libs,$(1),$(2)))" \
  TOP=$(FLAT_TOP) PARTITION=$(FLAT_PARTITION) \
  TOP_NETLIST=$(call flat_final,$(FLAT_TOP),v) TOP_SPEF=$(call flat_final,$(FLAT_TOP),spef) \
  TOP_SDC=$(call flat_sdc,$(FLAT_TOP),$(3)) \
  PARTITION_NETLIST=$(call flat_final,$(FLAT_PARTITION),v) PARTITION_SPEF=$(call flat_final,$(FLAT_PARTITION),spef) \
  PARTITION_SDC=$(call flat_sdc,$(FLAT_PARTITION),$(3)) \
  UNANNOTATED_MAX=$(UNANNOTATED_MAX) CROSSING_LEVEL_MAX=$(CROSSING_LEVEL_MAX) \
  CROSSING_ACROSS_MAX=$(CROSSING_ACROSS_MAX) TARGET_CORE_INSERTION=$(TARGET_CORE_INSERTION) \
  TARGET_DIVIDED_INSERTION=$(TARGET_DIVIDED_INSERTION) TARGET_LEVEL_SKEW=$(TARGET_LEVEL_SKEW) \
  TARGET_ACROSS_SKEW=$(TARGET_ACROSS_SKEW) FLAT_SHIFT_GATES=$(FLAT_SHIFT_GATES) THREADS=$(FLAT_THREADS) OUT=$(4)

# One session: every report's status is written even when the design did not
# read; 'done' only when the session ended normally, so a crash reruns.
define flat_session
	@mkdir -p $(4)
	@rm -f $(4)/*.status $(4)/*.row $(4)/*.txt
	@echo "flat session $(3) $(1) -> $(4)"
	@cd $(PROJECT_ROOT) && $(call flat_env,$(1),$(2),$(3),$(4)) REPORTS="$(5)" $(6) \
	  /usr/bin/time -v -o $(4)/session.time \
	  $(FLAT_EXE) -no_init -no_splash -exit $(PROJECT_FLOW)/common/flat_timing.tcl > $(4)/session.log 2>&1; \
	  code=$$?; echo $$code > $(4)/session.exit; \
	  grep -E 'Elapsed|Maximum resident' $(4)/session.time | sed 's/^\s*/  /'; \
	  if [ $$code -ne 0 ]; then echo "  session exit $$code:"; grep -E '^(FAIL|Error|flat session failed)' $(4)/session.log | head -5; fi
endef

define flat_run_rule
$(REPORTS_DIR)/$(2)_$(1)/done: $(FLAT_FINAL_DEPS) $(FLAT_INPUTS) $(FLAT_SCRIPTS) $(call flat_sdc,$(FLAT_TOP),$(2)) \
  $(call flat_sdc,$(FLAT_PARTITION),$(2)) $(PROJECT_ROOT)/flow/reports.mk
	$$(call flat_session,$(1),$(3),$(2),$(REPORTS_DIR)/$(2)_$(1),$(FLAT_REPORTS))
	@if [ "$$$$(cat $$(@D)/session.exit)" = 0 ]; then touch $$@; fi
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_run_rule,$(word 1,$(subst :, ,$(corner))),$(mode),$(word 2,$(subst :, ,$(corner)))))))

FLAT_DONE = $(foreach run,$(FLAT_RUNS),$(REPORTS_DIR)/$(run)/done)

# A report's verdict over the runs: each run's status file must say PASS.
# $(1) report name (timing, crossing, targets)
define flat_verdict
	@status=0; for run in $(FLAT_RUNS); do \
	  file=$(REPORTS_DIR)/$$run/$(1).status; \
	  if [ ! -s $$file ]; then echo "$$run: no $(1) status (see $(REPORTS_DIR)/$$run/session.log)"; status=1; \
	  elif ! head -1 $$file | grep -q '^PASS'; then sed "s|^|$$run: |" $$file; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL"; else echo "$@: PASS"; fi; exit $$status
endef

.PHONY: flat-timing crossing-skew clock-targets timing-report-cases

flat-timing: $(FLAT_DONE)
	@{ printf '%-6s %-5s %9s %11s %5s %9s %11s %5s %9s %9s %9s %9s  %s\n' mode corner \
	    setup_WNS setup_TNS miss hold_WNS hold_TNS miss phy_setup phy_hold bnd_setup bnd_hold status; \
	  for run in $(FLAT_RUNS); do cat $(REPORTS_DIR)/$$run/timing.row 2>/dev/null || echo "$$run: no result"; done; \
	  echo "(ps; miss = endpoints below zero; phy = paths at the top's phyN_ ports; bnd = paths across the partition boundary)"; \
	} > $(REPORTS_DIR)/flat_timing.txt
	@cat $(REPORTS_DIR)/flat_timing.txt
	$(call flat_verdict,timing)

# The commit and the files a report comes from, as the build finds them:
# $(1) files to hash. Tracked files changed since the commit are listed, and
# so are untracked ones under the folders the flow reads.
define source_stamp
	  revision=$$(git -C $(PROJECT_ROOT) rev-parse HEAD) && \
	  described=$$(git -C $(PROJECT_ROOT) describe --always --tags) && \
	  changed=$$(git -C $(PROJECT_ROOT) diff-index --name-only HEAD --) && \
	  untracked=$$(git -C $(PROJECT_ROOT) ls-files --others --exclude-standard -- flow constraints rtl tools) && \
	  hashes=$$(sha256sum $(1)) || exit 1; \
	  echo "Built $$(date -u '+%Y-%m-%d %H:%M:%S') UTC at commit $$revision ($$described)."; \
	  if [ -n "$$changed$$untracked" ]; then \
	    echo "The working tree differs from that commit in:"; \
	    for file in $$changed; do echo "  $$file (changed)"; done; \
	    for file in $$untracked; do echo "  $$file (untracked)"; done; \
	  else echo "The working tree is as committed."; fi; \
	  echo "sha256:"; echo "$$hashes" | sed 's/^/  /'
endef

# Crossing-skew report of one run for the hand-off: where it comes from, the
# summary and every pair with its skew and target. The netlists, SPEFs and
# SDCs that the session read must still be on disk as they were then.
CROSSING_RUN_REPORTS := $(foreach run,$(FLAT_RUNS),$(REPORTS_DIR)/crossing_skew_$(run).txt)
CROSSING_LAYOUTS = $(foreach level,$(FLAT_TOP) $(FLAT_PARTITION),$(BUILD)/$(level)/final/final.def)

$(CROSSING_RUN_REPORTS): $(REPORTS_DIR)/crossing_skew_%.txt: $(REPORTS_DIR)/%/done
	@for file in crossing.txt crossing_pairs.txt; do test -s $(REPORTS_DIR)/$*/$$file \
	  || { echo "$*: no $$file (see $(REPORTS_DIR)/$*/session.log)"; exit 1; }; done
	@sed -nE 's/^  (netlist|spef|sdc) +([^ ]+) .* ([0-9-]+ [0-9:]+) UTC, ([0-9]+) bytes$$/\2 \3 \4/p' \
	  $(REPORTS_DIR)/$*/crossing.txt | sort -u > $@.read
	@test -s $@.read || { echo "$*: the report lists no file read"; exit 1; }
	@while read file day time size; do \
	  now="$$(date -u -r $$file '+%Y-%m-%d %H:%M:%S' 2>/dev/null) $$(stat -c %s $$file 2>/dev/null)"; \
	  if [ "$$now" != "$$day $$time $$size" ]; then echo "$*: $$file changed after the session read it"; exit 1; fi; \
	done < $@.read
	@{ echo "Crossing skew between clk_core and the divided clocks, $(word 1,$(subst _, ,$*)) mode, $(word 2,$(subst _, ,$*)) corner"; \
	  $(call source_stamp,$(CROSSING_LAYOUTS) $$(cut -d' ' -f1 $@.read)); \
	  for layout in $(CROSSING_LAYOUTS); do echo "Layout $$layout, written $$(date -u -r $$layout '+%Y-%m-%d %H:%M:%S') UTC"; done; \
	  echo "The session read the final netlist and SPEF of each."; echo; \
	  cat $(REPORTS_DIR)/$*/crossing.txt; echo; \
	  echo "Every crossing pair, with its skew and its target (limit, ps):"; \
	  cat $(REPORTS_DIR)/$*/crossing_pairs.txt; \
	} > $@.new
	@rm -f $@.read
	@mv $@.new $@
	@echo "$@: $$(grep -vc '^#' $(REPORTS_DIR)/$*/crossing_pairs.txt) pairs, $$(sed -n 's/^Result: //p' $@)"

crossing-skew: $(FLAT_DONE) $(CROSSING_RUN_REPORTS)
	@$(foreach corner,$(FLAT_CORNERS),{ \
	  for mode in $(FLAT_MODES); do cat $(REPORTS_DIR)/$${mode}_$(word 1,$(subst :, ,$(corner)))/crossing.txt 2>/dev/null \
	    || echo "$$mode: no crossing report"; echo; done; \
	} > $(REPORTS_DIR)/crossing_skew_$(word 1,$(subst :, ,$(corner))).txt;)
	@{ printf '%-6s %-5s %-11s %6s %8s %8s %6s %9s %6s  %s\n' mode corner scope pairs 'core>div' 'div>core' over worst_ps limit status; \
	  for run in $(FLAT_RUNS); do cat $(REPORTS_DIR)/$$run/crossing.row 2>/dev/null || echo "$$run: no result"; done; \
	} > $(REPORTS_DIR)/crossing_skew.txt
	@cat $(REPORTS_DIR)/crossing_skew.txt
	@echo "reports: $(foreach corner,$(FLAT_CORNERS),$(REPORTS_DIR)/crossing_skew_$(word 1,$(subst :, ,$(corner))).txt)"
	@echo "with every pair: $(CROSSING_RUN_REPORTS)"
	$(call flat_verdict,crossing)

clock-targets: $(FLAT_DONE)
	@{ echo "Per run: insertion (mode corner tree clocks max_ps (late) limit status register), then"; \
	  echo "skew (mode corner tree level regs min mean max (late) spread limit status); ps, func judged."; echo; \
	  for run in $(FLAT_RUNS); do cat $(REPORTS_DIR)/$$run/targets.row 2>/dev/null || echo "$$run: no result"; echo; done; \
	} > $(REPORTS_DIR)/clock_targets.txt
	@cat $(REPORTS_DIR)/clock_targets.txt
	$(call flat_verdict,targets)

# Bad inputs: each tests/cases/{flat_timing,crossing_skew,clock_targets}_bad_*.sed
# must make that target's report fail. Its head names the input it edits,
# the run, and words the report's status must hold:
#   # input: TOP_NETLIST | TOP_SPEF | PARTITION_NETLIST | PARTITION_SPEF | SPEF_<instance>
#   # run: func_slow
#   # expect: words
# The edited copy replaces that input (SPEF_<instance>: the partition SPEF
# for that instance alone) in one session that writes that report alone.
TIMING_REPORT_CASES := $(sort $(wildcard $(addprefix $(PROJECT_ROOT)/tests/cases/,\
  flat_timing_bad_*.sed crossing_skew_bad_*.sed clock_targets_bad_*.sed)))
case_field = $(shell sed -n 's/^# $(2): //p' $(1))
case_report = $(if $(filter flat_timing_%,$(1)),timing,$(if $(filter crossing_skew_%,$(1)),crossing,targets))
case_source = $(if $(filter SPEF_%,$(1)),$(call flat_final,$(FLAT_PARTITION),spef),\
  $(call flat_final,$(if $(filter TOP_%,$(1)),$(FLAT_TOP),$(FLAT_PARTITION)),$(if $(filter %SPEF,$(1)),spef,v)))
case_lib_corner = $(word 2,$(subst :, ,$(filter $(1):%,$(FLAT_CORNERS))))

# $(1) case file, $(2) name, $(3) input, $(4) mode, $(5) corner, $(6) report
define timing_case_rule
$(REPORTS_DIR)/cases/$(2)/verdict: $(1) $(FLAT_INPUTS) $(FLAT_SCRIPTS) $(PROJECT_ROOT)/flow/reports.mk
	@mkdir -p $$(@D)
	@sed -f $(1) $(call case_source,$(3)) > $$(@D)/input
	@if cmp -s $$(@D)/input $(call case_source,$(3)); then echo "$(2): the sed changed nothing" > $$@; exit 0; fi
	$$(call flat_session,$(5),$(call case_lib_corner,$(5)),$(4),$$(@D),$(6),$(3)=$$(@D)/input)
	@status=$$(@D)/$(6).status; expect='$(call case_field,$(1),expect)'; \
	  if [ -s $$$$status ] && ! head -1 $$$$status | grep -q '^PASS' && grep -qE "$$$$expect" $$$$status; then \
	    echo "$(2): fails as it must ($(6): '$$$$expect')" > $$@; \
	  else \
	    echo "$(2): NOT caught ($$$$(head -3 $$$$status 2>/dev/null | tr '\n' ' '))" > $$@; \
	  fi
endef
case_run = $(subst _, ,$(call case_field,$(1),run))
$(foreach case,$(TIMING_REPORT_CASES),$(eval $(call timing_case_rule,$(case),$(basename $(notdir $(case))),$(strip $(call case_field,$(case),input)),$(word 1,$(call case_run,$(case))),$(word 2,$(call case_run,$(case))),$(call case_report,$(notdir $(case))))))

timing-report-cases: $(foreach case,$(TIMING_REPORT_CASES),$(REPORTS_DIR)/cases/$(basename $(notdir $(case)))/verdict)
	@test -n "$(TIMING_REPORT_CASES)" || { echo "no bad-input cases in tests/cases"; exit 1; }
	@cat $^; ! grep -q 'NOT caught\|changed nothing' $^
