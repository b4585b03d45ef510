# The project's own checks and the integrator's check on the ECO's top, by
# the released levels' rules, run again in the ECO's view folder
# (ECO_VIEW_BUILD, flow/eco.mk). Included by the top Makefile after flow/eco.mk.

ECO_SIGNOFF_DIR = $(BUILD)/signoff/cts_group-$(ECO_NAME)
ECO_CHECK_DIR = $(ECO_VIEW_BUILD)/checks
ECO_SRC = $(ECO_DIR)/src
ECO_FLAT_DONE = $(foreach run,$(FLAT_RUNS),$(ECO_VIEW_BUILD)/reports/$(run)/done)
ECO_CROSSING_REPORTS = $(foreach run,$(FLAT_RUNS),$(ECO_VIEW_BUILD)/reports/crossing_skew_$(run).txt)

# Every check in the view folder reads the final layouts as they are. The
# flat sessions run once, before the checks that read them.
ECO_CHECK_MAKE_ARGS = $(ECO_VIEW_MAKE_ARGS) FLAT_FINAL_DEPS= XSIM_NETLIST_DEPS= IR_FINAL_DEPS=
ECO_CHECK_SESSIONS = $(addprefix -o ,$(ECO_FLAT_DONE))

.PHONY: eco-check-view eco-flat own-checks-eco1 handoff-check-eco1

# The released top's scan chains stand for the ECO's, since the patch moves
# and removes no register.
eco-check-view: eco-view
	ln -sfn $(realpath $(BUILD))/cts_group/place $(ECO_VIEW_BUILD)/cts_group/place

# Flat sessions and the crossing-skew reports of the hand-off
# A session that fails leaves no done file and no report; the checks that
# read them then fail and say why, so make goes on here.
eco-flat: eco-check-view
	@$(MAKE) $(ECO_CHECK_MAKE_ARGS) -k $(ECO_FLAT_DONE) $(ECO_CROSSING_REPORTS) \
	  || echo "eco-flat: a flat session or its crossing-skew report failed (see $(ECO_VIEW_BUILD)/reports)"

# File lists for the four-state runs
# The ECO changes the bench as well as the RTL, so every file of the frozen
# bench lists is taken from the patched copy where the copy holds it.
ECO_XSIM_LISTS = $(addprefix $(ECO_CHECK_DIR)/,rtl.f sram.f bench.f)
$(ECO_CHECK_DIR)/rtl.f: $(ECO_SRC)/done
	@mkdir -p $(@D)
	sed -e 's://.*::' -e 's/#.*//' -e '/^[[:space:]]*$$/d' -e 's|^|$(ECO_SRC)/|' $(ECO_SRC)/rtl/cts_group.f > $@.new
	@mv $@.new $@
$(ECO_CHECK_DIR)/sram.f $(ECO_CHECK_DIR)/bench.f: $(ECO_CHECK_DIR)/%.f: $(PROJECT_ROOT)/tests/xsim/%.f $(ECO_SRC)/done
	@mkdir -p $(@D)
	sed -e 's://.*::' -e '/^[[:space:]]*$$/d' $< | while read -r file; do \
	  if [ -f $(ECO_SRC)/$$file ]; then echo $(ECO_SRC)/$$file; \
	  elif [ -f $(PROJECT_ROOT)/$$file ]; then echo $(PROJECT_ROOT)/$$file; \
	  else echo "$<: no $$file" >&2; exit 1; fi; \
	done > $@.new
	@mv $@.new $@

# Own checks
# The partition is the released one, so its own scan-shift runs are not
# repeated here. ir-spread reads the ECO's sign-off power report and the
# released partition's sign-off.
ECO_OWN_CHECKS = flat-timing crossing-skew clock-targets scan-shift-cts_group xsim-rtl xsim-netlist \
  metrics-slvt metrics-utilization metrics-channels ir-spread ir-spread-cases
ECO_OWN_ARGS = XSIM_RTL_LISTS=$(ECO_CHECK_DIR)/rtl.f \
  XSIM_BENCH_LISTS="$(ECO_CHECK_DIR)/sram.f $(ECO_CHECK_DIR)/bench.f" \
  IR_POWER=$(ECO_SIGNOFF_DIR)/power/instances.tsv IR_PARTITION_SIGNOFF=$(BUILD)/signoff/cts_channel \
  IR_CONFIG=$(PROJECT_ROOT)/signoff/cts_group_$(ECO_NAME).toml

# The checks run one after the other, each in a make of its own, so that
# their threads do not add up; a failing check does not stop the others.
own-checks-eco1: eco-flat $(ECO_XSIM_LISTS)
	@mkdir -p $(ECO_CHECK_DIR); rm -f $(ECO_CHECK_DIR)/own-checks.txt; status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "== $$check on the ECO's top"; \
	  $(MAKE) $(ECO_CHECK_MAKE_ARGS) $(ECO_CHECK_SESSIONS) $(ECO_OWN_ARGS) $$check 2>&1 | tee $(ECO_CHECK_DIR)/$$check.log; \
	  if [ $${PIPESTATUS[0]} -eq 0 ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$check: $$verdict" >> $(ECO_CHECK_DIR)/own-checks.txt; \
	done; \
	echo; echo "Own checks of the ECO's top (logs in $(ECO_CHECK_DIR)):"; cat $(ECO_CHECK_DIR)/own-checks.txt; \
	if [ $$status -eq 0 ]; then echo "own-checks-eco1: PASS"; else echo "own-checks-eco1: FAIL"; fi; \
	exit $$status

# Integrator's check
# The ECO's top against its own sign-off, which names its layout
# build/eco1/final/final.def and whose inputs stand in this build folder.
# The top's session reads the released partition's hand-off.
handoff-check-eco1: eco-flat $(HANDOFF_DIR)/cts_channel/manifest.txt
	@mkdir -p $(ECO_VIEW_BUILD)/handoff
	ln -sfn $(realpath $(BUILD))/handoff/cts_channel $(ECO_VIEW_BUILD)/handoff/cts_channel
	@$(MAKE) $(ECO_CHECK_MAKE_ARGS) $(ECO_CHECK_SESSIONS) \
	  HANDOFF_SIGNOFF_cts_group=$(ECO_SIGNOFF_DIR)/report.json HANDOFF_SIGNOFF_BUILD=$(BUILD) \
	  HANDOFF_SIGNOFF_LAYOUT_cts_group=build/$(ECO_NAME)/final/final.def handoff-check-cts_group; \
	if [ $$? -eq 0 ]; then echo "handoff-check-eco1: PASS"; else echo "handoff-check-eco1: FAIL"; exit 1; fi
