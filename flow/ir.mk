# Static IR drop of the top with each partition's current fed along its M5
# straps (flow/common/ir_spread.tcl), included by the top Makefile.
#
#   make ir-spread         both rails of cts_group against the top's limit and
#                          the limit of both levels together
#   make ir-spread-cases   the check must fail on each bad input in tests/cases
#
# It reads sign-off's power report of the top and the partition's own whole
# sign-off (its report and current files), so it runs after 'make signoff'.
# The inputs may be given on the command line (IR_POWER=... and so on), and
# IR_FINAL_DEPS= judges the final files as they are without asking make
# about the flow. IR_DIR holds the results.

IR_DIR ?= $(BUILD)/ir_spread
IR_TOP_ODB ?= $(BUILD)/cts_group/final/final.odb
IR_TOP_DEF ?= $(BUILD)/cts_group/final/final.def
IR_PARTITION_LEF ?= $(BUILD)/cts_channel/views/cts_channel.lef
IR_POWER ?= $(BUILD)/signoff/cts_group/power/instances.tsv
IR_PARTITION_SIGNOFF ?= $(BUILD)/signoff/cts_channel
IR_FINAL_DEPS ?= $(BUILD)/cts_group/final/done
IR_CONFIG ?= $(PROJECT_ROOT)/signoff/cts_group.toml
IR_PARTITION = cts_channel
IR_NETS = VDD VSS
IR_THREADS ?= 1
# Sign-off's power corner is TT, whose Liberty supply is 0.7 V.
IR_VOLTS ?= 0.7
# spread: the partition's current at its own vias; lumped: at one terminal,
# as sign-off feeds it. Shares per via are the partition's own (vias) or equal
# (uniform).
IR_FEED ?= spread
IR_SHARES ?= vias

# The solver
# OpenROAD's solver is the one sign-off runs, and it reads the DEF. The
# router reads the database (IR_LAYOUT=odb), but on the lumped feed its
# solver put the partitions at 0.19% where sign-off's puts them at 2.72%
# (runs/ir-1.rst), so it is not the default.
IR_LAYOUT ?= def
IR_SOLVER_EXE ?= openroad
IR_LEFS = $(LAYOUT_LEFS) $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SRAM_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/fakeram7_128x64.lef $(ASAP7_LEF_DIR)/fakeram_256x64.lef \
  $(ASAP7_LEF_DIR)/fakeram_256x128.lef
ir_layout_env = $(if $(filter odb,$(IR_LAYOUT)),ODB=$(IR_TOP_ODB),DEF=$(IR_TOP_DEF) LEFS="$(IR_LEFS) $(1)")
ir_layout_exe = $(if $(filter odb,$(IR_LAYOUT)),$(OPENROAD_EXE),$(IR_SOLVER_EXE))
ir_layout_file = $(if $(filter odb,$(IR_LAYOUT)),$(IR_TOP_ODB),$(IR_TOP_DEF))

IR_PY = python3 $(PROJECT_FLOW)/common/ir_spread.py
IR_SCRIPTS = $(PROJECT_FLOW)/common/ir_spread.tcl $(PROJECT_FLOW)/common/ir_spread.py $(PROJECT_ROOT)/flow/ir.mk
IR_SIGNOFF_FILES = $(IR_CONFIG) $(PROJECT_ROOT)/signoff/cts_group.limits.toml \
  $(PROJECT_ROOT)/signoff/cts_channel.limits.toml

# One run: $(1) folder, $(2) power report, $(3) partition LEF. A step that
# fails stops it, and the verdict's exit is the run's.
define ir_spread_cmd
mkdir -p $(1) && \
$(IR_PY) settings --config $(IR_CONFIG) \
  --limits $(PROJECT_ROOT)/signoff/cts_group.limits.toml \
  --block-limits $(PROJECT_ROOT)/signoff/cts_channel.limits.toml --out $(1)/settings.txt && \
$(IR_PY) watts --instances $(2) --limits $(PROJECT_ROOT)/signoff/cts_group.limits.toml \
  --block $(IR_PARTITION)=$(IR_PARTITION_SIGNOFF)/report.json --out $(1)/watts.tsv && \
$(IR_PY) feeds --lef $(3) --master $(IR_PARTITION) --currents $(IR_PARTITION_SIGNOFF)/ir/NET.current.csv \
  $(if $(filter uniform,$(IR_SHARES)),--uniform) --out $(1)/feeds.txt --feed-lef $(1)/feed.lef && \
for net in $(IR_NETS); do \
  rm -f $(1)/$$net.voltage.csv $(1)/$$net.partitions.txt; \
  echo "ir-spread: solving $$net ($(IR_FEED), $(IR_LAYOUT)) -> $(1)/$$net.log"; \
  $(call ir_layout_env,$(3)) NET=$$net VOLTS=$(IR_VOLTS) FEED=$(IR_FEED) MASTER=$(IR_PARTITION) \
    WATTS=$(1)/watts.tsv SETTINGS=$(1)/settings.txt FEEDS=$(1)/feeds.txt FEED_LEF=$(1)/feed.lef \
    RC_FILE=$(FLOW_HOME)/platforms/asap7/setRC.tcl THREADS=$(IR_THREADS) OUT=$(1) \
    $(call ir_layout_exe) -no_splash -no_init -exit $(PROJECT_FLOW)/common/ir_spread.tcl > $(1)/$$net.log 2>&1; \
  code=$$?; \
  if [ $$code -ne 0 ] || ! grep -q "^ir-spread: solved $$net" $(1)/$$net.log; then \
    grep -E '^(ir-spread|Error)' $(1)/$$net.log | head -5; \
    echo "ir-spread: cannot judge: $$net did not solve (exit $$code)"; exit 2; \
  fi; \
  if grep -qE 'PSM-007[123]' $(1)/$$net.log; then \
    echo "ir-spread: cannot judge: the solver found no node under the sources of $$net"; exit 2; \
  fi; \
  grep -E '^(power|sources|feeds|Percentage drop)' $(1)/$$net.log | sed 's/^/  /'; \
done && \
$(IR_PY) verdict --settings $(1)/settings.txt --block-report $(IR_PARTITION_SIGNOFF)/report.json \
  --volts $(IR_VOLTS) $(foreach net,$(IR_NETS),--voltages $(net)=$(1)/$(net).voltage.csv) > $(1)/verdict.txt; \
code=$$?; cat $(1)/verdict.txt; exit $$code
endef

IR_INPUTS = $(call ir_layout_file) $(IR_PARTITION_LEF) $(IR_POWER) $(IR_PARTITION_SIGNOFF)/report.json \
  $(foreach net,$(IR_NETS),$(IR_PARTITION_SIGNOFF)/ir/$(net).current.csv) $(IR_SIGNOFF_FILES)

.PHONY: ir-spread ir-spread-cases

ir-spread: $(IR_FINAL_DEPS) $(IR_INPUTS) $(IR_SCRIPTS)
	@$(call ir_spread_cmd,$(IR_DIR),$(IR_POWER),$(IR_PARTITION_LEF))

# Bad inputs: each tests/cases/ir_spread_bad_*.sed edits one input, named in
# its head with the words that the failing check must print:
#   # input: power | lef
#   # expect: words
IR_CASES := $(sort $(wildcard $(PROJECT_ROOT)/tests/cases/ir_spread_bad_*.sed))

$(IR_DIR)/cases/%/verdict: $(PROJECT_ROOT)/tests/cases/%.sed $(IR_FINAL_DEPS) $(IR_INPUTS) $(IR_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@input=$$(sed -n 's/^# input: //p' $<); expect=$$(sed -n 's/^# expect: //p' $<); \
	power=$(IR_POWER); lef=$(IR_PARTITION_LEF); \
	case $$input in \
	  power) source=$$power; power=$(@D)/input ;; \
	  lef) source=$$lef; lef=$(@D)/input ;; \
	  *) echo "$*: NOT caught (no '# input: power|lef' line)" > $@; exit 0 ;; \
	esac; \
	sed -f $< $$source > $(@D)/input; \
	if cmp -s $(@D)/input $$source; then echo "$*: NOT caught (the sed changed nothing)" > $@; exit 0; fi; \
	( $(call ir_spread_cmd,$(@D),$$power,$$lef) ) > $(@D)/run.log 2>&1; \
	code=$$?; \
	if [ $$code -ne 0 ] && [ -n "$$expect" ] && grep -qF "$$expect" $(@D)/run.log; then \
	  echo "$*: fails as it must (exit $$code, '$$expect')" > $@; \
	else \
	  echo "$*: NOT caught (exit $$code; $$(grep '^ir-spread' $(@D)/run.log | tail -1))" > $@; \
	fi

ir-spread-cases: $(foreach case,$(IR_CASES),$(IR_DIR)/cases/$(basename $(notdir $(case)))/verdict)
	@test -n "$(IR_CASES)" || { echo "no ir_spread_bad_* cases in tests/cases"; exit 1; }
	@cat $^; ! grep -q 'NOT caught' $^
