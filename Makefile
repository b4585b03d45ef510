# Troctolite-CTS build and check targets
SHELL := /bin/bash
.DELETE_ON_ERROR:

LEVELS := cts_channel cts_group
BUILD := build

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include model/model.mk

.PHONY: all test bench mutants early equivalence check-floorplan check-layout scan-shift synth place signoff help

all: place

# Sign-off checks that need only the sources
bench: $(addprefix bench-,$(LEVELS))
bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff-bench-$*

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

# Whole sign-off, partition first
signoff: place
	signoff run signoff/cts_channel.toml --out $(BUILD)/signoff/cts_channel
	signoff run signoff/cts_group.toml --out $(BUILD)/signoff/cts_group

# Everything CI runs
test: bench mutants place early check-layout check-floorplan equivalence scan-shift

help:
	@echo "make bench | mutants | synth | place | early | check-layout | check-floorplan | equivalence | model | test"
