# Troctolite-CTS build and check targets
SHELL := /bin/bash
.DELETE_ON_ERROR:

LEVELS := cts_channel cts_group
BUILD := build

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include model/model.mk
include flow/metrics.mk
include flow/reports.mk
include flow/handoff.mk
include flow/ir.mk
include flow/eco.mk
include flow/eco_checks.mk
include flow/hashes.mk
include flow/divider.mk

.PHONY: all test bench mutants early routed equivalence check-floorplan check-layout scan-shift synth place signoff \
  own-checks own-checks-ci help

all: place

# Sign-off checks that need only the sources
bench: $(addprefix bench-,$(LEVELS))
bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage --out $(BUILD)/signoff-bench-$*

mutants: $(addprefix mutants-,$(LEVELS))
mutants-%:
	signoff run signoff/$*.toml --only mutants --out $(BUILD)/signoff-mutants-$*

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS)) check-floorplan-cases-cts_channel
check-layout: $(addprefix check-layout-,$(LEVELS)) check-layout-cases-cts_channel
equivalence: $(addprefix equivalence-,$(LEVELS))
scan-shift: $(addprefix scan-shift-,$(LEVELS)) scan-shift-case-cts_channel

# Constraints and taps on each placed level
early: $(addprefix early-,$(LEVELS))
early-%: place-%
	signoff run signoff/$*.toml --early $(BUILD)/$*/place/placed.def --out $(BUILD)/signoff-early-$*
early-cts_group: views-cts_channel

# Routed levels: placement, macros, supplies, connectivity and slack, with
# every miss that signoff/pending lists taken as open. Constraints are
# judged by the early runs on the same SDC.
ROUTED_CHECKS = placement,macros,grid,routing,slack
routed: $(addprefix routed-,$(LEVELS))
routed-%: final-%
	signoff run signoff/$*.toml --only $(ROUTED_CHECKS) --out $(BUILD)/signoff-routed-$*
routed-cts_group: views-cts_channel

# The project's own checks
# A check that misses passes only while signoff/pending lists its target's
# name as the key, with the figure and cause.
OWN_CHECKS_CI = scan-shift xsim metrics-slvt metrics-utilization metrics-channels divider-run
# ir-spread reads the whole sign-off's power and current reports.
OWN_CHECKS = $(OWN_CHECKS_CI) flat-timing crossing-skew clock-targets ir-spread ir-spread-cases
own-%:
	@$(MAKE) --no-print-directory $* || \
	  { grep -qE '^$*[[:space:]]' $(PROJECT_ROOT)/signoff/pending && echo "$*: open, listed in signoff/pending"; } || \
	  { echo "$*: FAIL, not listed in signoff/pending"; exit 1; }
own-checks-ci: $(addprefix own-,$(OWN_CHECKS_CI))
own-checks: $(addprefix own-,$(OWN_CHECKS))

# Whole sign-off of every level from its GDS, partition first, then the
# top, the functional ECO on it, the project's own checks on the released
# top and on the ECO's, the integrator's check of every hand-off, and the
# stage hashes. Every part runs, and the target fails at the end if any of
# them failed. The sign-off runs go one at a time, each beside the build of
# the next layout (two jobs); the own checks run SIGNOFF_JOBS at a time (four
# flat sessions of about 7 GB each). The flat sessions run first and alone:
# flat timing, crossing skew and clock targets all read them, and started
# side by side each of them ran the same sessions into the same folder.
SIGNOFF_JOBS ?= 4
SIGNOFF_RUNS := cts_channel cts_group cts_group-eco1
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures,
# after a change that moves them; its record check is then not compared
SIGNOFF_FLAGS ?=
signoff_config = signoff/$(subst -,_,$(1)).toml
$(BUILD)/signoff/cts_channel.exit: $(BUILD)/cts_channel/final/done $(BUILD)/cts_channel/views/done
$(BUILD)/signoff/cts_group.exit: $(BUILD)/cts_group/final/done $(BUILD)/signoff/cts_channel.exit
$(BUILD)/signoff/cts_group-eco1.exit: $(ECO_DIR)/final/done $(ECO_DIR)/synth/synth.v $(BUILD)/signoff/cts_group.exit
$(addprefix $(BUILD)/signoff/,$(addsuffix .exit,$(SIGNOFF_RUNS))): $(BUILD)/signoff/%.exit:
	@mkdir -p $(@D)
	signoff run $(call signoff_config,$*) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$* > $(BUILD)/signoff/$*.log 2>&1; echo $$? > $@
	@grep -E '^(SIGNOFF|FAIL|OPEN)' $(BUILD)/signoff/$*.log || true

.PHONY: signoff-runs
signoff-runs:
	rm -f $(addprefix $(BUILD)/signoff/,$(addsuffix .exit,$(SIGNOFF_RUNS)))
	$(MAKE) --no-print-directory -j2 $(addprefix $(BUILD)/signoff/,$(addsuffix .exit,$(SIGNOFF_RUNS)))

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	for run in $(SIGNOFF_RUNS); do \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$$run.log 2>/dev/null || { echo "signoff $$run: not SIGNOFF PASS"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) -k $(FLAT_DONE) || status=1; \
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) -k own-checks || status=1; \
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) eco-flat || status=1; \
	$(MAKE) --no-print-directory own-checks-eco1 || status=1; \
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) -k handoff-check || status=1; \
	$(MAKE) --no-print-directory handoff-check-eco1 || status=1; \
	$(MAKE) --no-print-directory stage-hashes || status=1; \
	exit $$status

# Everything CI runs
# The parts run side by side, TEST_JOBS at a time: the mutants and bench
# checks beside the flow, and the two levels' checks beside each other. The
# own checks run make again, so they wait for both final layouts (the ECO's
# equivalence for the ECO's), which the inner make would otherwise build a
# second time beside the outer one.
TEST_JOBS ?= 3
TEST_PARTS = bench mutants place early check-layout check-floorplan routed equivalence own-checks-ci \
  metrics-cases xsim-cases divider-run-cases eco-bench eco-routed eco-cases eco-change-cases own-equivalence-eco1
test:
	$(MAKE) --no-print-directory -j$(TEST_JOBS) --output-sync=target $(TEST_PARTS)
$(addprefix own-,$(OWN_CHECKS)): final-cts_channel views-cts_channel final-cts_group
own-equivalence-eco1: $(ECO_DIR)/final/done

help:
	@echo "make bench | mutants | synth | place | final-<level> | routed | early | check-layout | check-floorplan"
	@echo "     equivalence | own-checks | signoff | model | test"
	@echo "     eco | eco-bench | eco-routed | equivalence-eco1 | eco-handoff | own-checks-eco1 | handoff-check-eco1"
