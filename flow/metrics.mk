# Layout targets that sign-off does not measure (doc/layout_metrics.rst):
# SLVT share, partition utilization and channel widths, included by the top
# Makefile. Each check reads the routed DEFs of flow/route.mk; a DEF given on
# the command line (METRICS_PARTITION_DEF=..., METRICS_TOP_DEF=...,
# METRICS_PLACED_DEF=..., METRICS_PARTITION_LEF=...) is read as it is, and
# that level is not built.

METRICS_DIR = $(BUILD)/metrics
METRICS_PY = python3 $(PROJECT_FLOW)/layout_metrics.py
METRICS_PARTITION_DEF ?= $(BUILD)/cts_channel/final/final.def
METRICS_PLACED_DEF ?= $(BUILD)/cts_channel/place/placed.def
METRICS_TOP_DEF ?= $(BUILD)/cts_group/final/final.def
METRICS_PARTITION_LEF ?= $(ROUTED_CHANNEL_VIEWS_DIR)/cts_channel.lef
METRICS_LEFS = $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram7_128x64 fakeram_256x64 fakeram_256x128,$(ASAP7_LEF_DIR)/$(ram).lef) \
  $(METRICS_PARTITION_LEF)
# The east column (doc/spec.rst, Floorplan: x 352.2 to 394.2 um) starts with top
# logic, and its only macro stands at its east edge, so its west edge is taken
# from the table. The centre column's edge is its SRAMs.
METRICS_REGIONS = east=352.2:394.2

metrics_cmd_slvt = $(METRICS_PY) $(addprefix --lef ,$(METRICS_LEFS)) slvt --partition $(1) --top $(2)
metrics_cmd_utilization = $(METRICS_PY) $(addprefix --lef ,$(METRICS_LEFS)) utilization --def $(1) \
  --config $(PROJECT_FLOW)/cts_channel/config.mk
metrics_cmd_channels = $(METRICS_PY) $(addprefix --lef ,$(METRICS_LEFS)) channels --def $(2) \
  --partition-master cts_channel $(addprefix --region ,$(METRICS_REGIONS))
# A level's final/done, unless its DEF was given
metrics_after = $(if $(filter file,$(origin $(1))),$(BUILD)/$(2)/final/done)
METRICS_AFTER_PARTITION = $(call metrics_after,METRICS_PARTITION_DEF,cts_channel)
METRICS_AFTER_TOP = $(call metrics_after,METRICS_TOP_DEF,cts_group)

.PHONY: metrics metrics-slvt metrics-utilization metrics-channels metrics-cases

# Each check's log is kept in $(METRICS_DIR)
metrics_run_slvt = $(call metrics_cmd_slvt,$(METRICS_PARTITION_DEF),$(METRICS_TOP_DEF))
metrics_run_utilization = $(call metrics_cmd_utilization,$(METRICS_PARTITION_DEF)) --compare $(METRICS_PLACED_DEF)
metrics_run_channels = $(call metrics_cmd_channels,,$(METRICS_TOP_DEF))
metrics_run = set -o pipefail; $(metrics_run_$(1)) | tee $(METRICS_DIR)/$(1).log

metrics-slvt: $(METRICS_AFTER_PARTITION) $(METRICS_AFTER_TOP)
metrics-utilization: $(METRICS_AFTER_PARTITION)
metrics-channels: $(METRICS_AFTER_TOP)
metrics-slvt metrics-utilization metrics-channels:
	@mkdir -p $(METRICS_DIR)
	@$(call metrics_run,$(@:metrics-%=%))

# All three, one after the other; a miss in one does not hide the others
metrics: $(METRICS_AFTER_PARTITION) $(METRICS_AFTER_TOP)
	@mkdir -p $(METRICS_DIR)
	@status=0; \
	( $(call metrics_run,slvt) ) || status=1; \
	( $(call metrics_run,utilization) ) || status=1; \
	( $(call metrics_run,channels) ) || status=1; \
	exit $$status

# Every check must fail on the bad inputs in tests/cases. A case names its
# check, the DEF it edits (partition or top) and the text the failure prints.
metrics-cases: $(METRICS_AFTER_PARTITION) $(METRICS_AFTER_TOP)
	@mkdir -p $(METRICS_DIR)/cases
	@status=0; \
	for case in $(PROJECT_ROOT)/tests/cases/metrics_bad_*.sed; do \
	  name=$$(basename $$case .sed); \
	  check=$$(sed -n 's/^# check: //p' $$case); \
	  input=$$(sed -n 's/^# input: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  part=$(METRICS_PARTITION_DEF); top=$(METRICS_TOP_DEF); def=$(METRICS_DIR)/cases/$$name.def; \
	  log=$(METRICS_DIR)/cases/$$name.log; \
	  case $$input in \
	    partition) sed -f $$case $$part > $$def; orig=$$part; part=$$def ;; \
	    top) sed -f $$case $$top > $$def; orig=$$top; top=$$def ;; \
	    *) echo "$$name: no '# input: partition|top' line"; status=1; continue ;; \
	  esac; \
	  if cmp -s $$orig $$def; then echo "$$name: NOT caught (the edit changes nothing)"; rm -f $$def; status=1; continue; fi; \
	  case $$check in \
	    slvt) $(call metrics_cmd_slvt,$$part,$$top) ;; \
	    utilization) $(call metrics_cmd_utilization,$$part) ;; \
	    channels) $(call metrics_cmd_channels,$$part,$$top) ;; \
	    *) echo "metrics: no '# check:' line in $$case"; false ;; \
	  esac > $$log 2>&1; \
	  code=$$?; rm -f $$def; \
	  if [ $$code -ne 0 ] && grep -qF "$$expect" $$log; then \
	    echo "$$name: fails as it must (exit $$code, $$(grep -F "$$expect" $$log | head -1))"; \
	  else \
	    echo "$$name: NOT caught (exit $$code)"; tail -3 $$log; status=1; \
	  fi; \
	done; exit $$status
