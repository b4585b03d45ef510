# Clock divider run check (doc/design_review.rst, D4): each divider's state
# register takes run from a register without asynchronous set or clear, on the
# same clock root, in the synthesized and final netlists of both levels.
# Included by the top Makefile.

DIVIDER_RUN_DIR = $(BUILD)/divider-run
DIVIDER_RUN_PY = python3 $(PROJECT_FLOW)/check_divider_run.py
DIVIDER_RUN_NETLISTS = $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/synth.v $(BUILD)/$(level)/final/final.v)

.PHONY: divider-run divider-run-cases

divider-run: $(BUILD)/cts_channel/final/done $(BUILD)/cts_group/final/done
	@mkdir -p $(DIVIDER_RUN_DIR)
	@set -o pipefail; $(DIVIDER_RUN_PY) $(DIVIDER_RUN_NETLISTS) | tee $(DIVIDER_RUN_DIR)/check.log

# Every bad netlist in tests/cases must fail with the text that its
# '# expect:' line gives. A case names the level whose final netlist it edits.
divider-run-cases: $(BUILD)/cts_channel/final/done $(BUILD)/cts_group/final/done
	@mkdir -p $(DIVIDER_RUN_DIR)/cases
	@status=0; \
	for case in $(PROJECT_ROOT)/tests/cases/divider_run_bad_*.sed; do \
	  name=$$(basename $$case .sed); \
	  level=$$(sed -n 's/^# input: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  netlist=$(BUILD)/$$level/final/final.v; bad=$(DIVIDER_RUN_DIR)/cases/$$name.v; log=$(DIVIDER_RUN_DIR)/cases/$$name.log; \
	  if [ -z "$$level" ] || [ ! -s $$netlist ]; then echo "$$name: no final netlist for input '$$level'"; status=1; continue; fi; \
	  sed -f $$case $$netlist > $$bad; \
	  if cmp -s $$netlist $$bad; then echo "$$name: NOT caught (the edit changes nothing)"; rm -f $$bad; status=1; continue; fi; \
	  $(DIVIDER_RUN_PY) $$bad > $$log 2>&1; code=$$?; rm -f $$bad; \
	  if [ $$code -ne 0 ] && grep -qF "$$expect" $$log; then \
	    echo "$$name: fails as it must (exit $$code, $$(grep -F "$$expect" $$log | head -1 | cut -c1-160))"; \
	  else \
	    echo "$$name: NOT caught (exit $$code)"; tail -3 $$log; status=1; \
	  fi; \
	done; exit $$status
