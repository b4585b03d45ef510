# Four-state simulation with the checks that no control signal and no clock-gate
# enable is unknown after reset (doc/xsim.rst)
#
# Every run is four-state: no -initreg and no --x-initial, so every register
# and every sequential cell starts at X.

POPPY ?= poppy
XSIM_DIR = $(BUILD)/xsim
# Bench runs, each its own simulation: rst_n and rst_dec_n together three times
# in mid-traffic, and rst_n alone three times with a PHY queue full.
XSIM_TESTS ?= reset_both reset_core
XSIM_SEED ?= 1
# The check starts at clk_core rising edge XSIM_ARM_CYCLES + 1 after rst_n is
# first released, and runs to the end through any later reset
XSIM_ARM_CYCLES ?= 0
# A run still going after this many seconds is ended and fails
XSIM_TIMEOUT_S ?= 900
XSIM_FLAGS = --top cts_tb --threads $(THREADS) --seed $(XSIM_SEED) \
  +seed=$(XSIM_SEED) +xcheck_arm_cycles=$(XSIM_ARM_CYCLES)
# Netlists without timing: specify paths and timing checks off, and the
# cells' delayed_* nets follow their pins
XSIM_NETLIST_FLAGS = -nospecify

# Kit cell models. The kit ships Verilog models of the RVT cells only, and the
# netlists use LVT, RVT and SLVT cells of the same functions, so a run-time copy
# of the five model files is made for each Vt with the module names' suffix
# changed. The sequential file models ICGs, lockup latches (DLL) and the
# asynchronous-reset flops, so nothing else is added.
XSIM_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XSIM_KIT_FILES = $(addprefix $(XSIM_KIT_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
XSIM_VTS = R L SL
XSIM_CELLS = $(foreach vt,$(XSIM_VTS),$(XSIM_DIR)/cells/asap7_$(vt).v)

# File lists of the RTL and the bench; the ECO's checks (flow/eco_checks.mk)
# give lists of its patched copy.
XSIM_RTL_LISTS ?= $(PROJECT_ROOT)/tests/xsim/rtl.f
XSIM_BENCH_LISTS ?= $(PROJECT_ROOT)/tests/xsim/sram.f $(PROJECT_ROOT)/tests/xsim/bench.f
XSIM_RTL_FILES = $(addprefix -f ,$(XSIM_RTL_LISTS))
XSIM_NETLISTS = $(BUILD)/cts_group/final/final.v $(BUILD)/cts_channel/final/final.v
XSIM_BENCH_FILES = $(addprefix -f ,$(XSIM_BENCH_LISTS))
# Clock-gate enable check, bound into the RTL's gate wrapper, or into the kit's
# ICG cells wherever a netlist is run. In xsim-channel the cell bind also
# reaches the top's wrappers, each of which holds one ICG.
XSIM_GATE_CHECK = $(PROJECT_ROOT)/tests/xsim/gate_enable_check.sv
XSIM_GATE_RTL = $(XSIM_GATE_CHECK) $(PROJECT_ROOT)/tests/xsim/gate_enable_rtl.sv
XSIM_GATE_CELLS = $(XSIM_GATE_CHECK) $(PROJECT_ROOT)/tests/xsim/gate_enable_cells.sv
# The final netlists are brought up to date first; XSIM_NETLIST_DEPS= runs on
# the netlists as they are.
XSIM_NETLIST_DEPS ?= $(BUILD)/cts_group/final/done $(BUILD)/cts_channel/final/done

$(XSIM_DIR)/cells/asap7_%.v: $(XSIM_KIT_FILES)
	@mkdir -p $(@D)
	for file in $(XSIM_KIT_FILES); do test -s $$file || { echo "xsim: kit model $$file missing"; exit 1; }; done
	cat $(XSIM_KIT_FILES) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.new
	grep -q 'module DFFASRHQNx1_ASAP7_75t_$* ' $@.new && mv $@.new $@

# Bench runs: $(1) folder, $(2) design files and flags. Each test of
# XSIM_TESTS is its own simulation, and passes only when Poppy exits 0, the
# bench prints BENCH PASS and both checks print their PASS lines; a compile
# error, a missing model, a failed assertion, an $error or a time-out fails it.
define xsim_runs
	@mkdir -p $(1); cd $(PROJECT_ROOT); status=0; \
	for test in $(XSIM_TESTS); do \
	  /usr/bin/time -f '%e s, %M kB' -o $(1)/$$test.time \
	    timeout $(XSIM_TIMEOUT_S) $(POPPY) sim $(XSIM_FLAGS) $(2) $(XSIM_BENCH_FILES) +test=$$test > $(1)/$$test.log 2>&1; \
	  code=$$?; \
	  errors=$$(grep -c '^ERROR' $(1)/$$test.log); \
	  grep -E '^(run |xcheck: |gate_enable: |BENCH )' $(1)/$$test.log | sed 's/^/  /'; \
	  grep '^ERROR' $(1)/$$test.log | sort | uniq -c | sort -rn | head -8 | sed 's/^/  /'; \
	  grep -m 5 -E '(^|: )(error|fatal)' $(1)/$$test.log | sed 's/^/  /'; \
	  echo "  $$test: exit $$code, $$errors errors, $$(tail -1 $(1)/$$test.time 2>/dev/null)"; \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(1)/$$test.log && grep -q '^xcheck: PASS' $(1)/$$test.log \
	    && grep -q '^gate_enable: PASS' $(1)/$$test.log; then \
	    echo "  $$test: PASS"; \
	  else \
	    if [ $$code -eq 124 ]; then echo "  $$test: timed out after $(XSIM_TIMEOUT_S) s"; fi; \
	    echo "  $$test: FAIL, log in $(1)/$$test.log"; status=1; \
	  fi; \
	done; exit $$status
endef

.PHONY: xsim xsim-rtl xsim-netlist xsim-channel xsim-cases
xsim: xsim-rtl xsim-netlist

xsim-rtl: $(XSIM_CELLS)
	@echo "xsim-rtl: RTL of cts_group with its partitions, four-state, tests $(XSIM_TESTS), seed $(XSIM_SEED)"
	$(call xsim_runs,$(XSIM_DIR)/rtl,$(XSIM_CELLS) $(XSIM_RTL_FILES) $(XSIM_GATE_RTL))
	@echo "xsim-rtl: PASS"

xsim-netlist: $(XSIM_CELLS) $(XSIM_NETLIST_DEPS)
	@echo "xsim-netlist: final netlists of cts_group and cts_channel, four-state, no timing, tests $(XSIM_TESTS), seed $(XSIM_SEED)"
	$(call xsim_runs,$(XSIM_DIR)/netlist,$(XSIM_NETLIST_FLAGS) $(XSIM_CELLS) $(XSIM_NETLISTS) $(XSIM_GATE_CELLS))
	@echo "xsim-netlist: PASS"

# The partition's final netlist under the RTL of the top, a run that needs
# only cts_channel's layout. The RTL file list is used without cts_channel.sv.
xsim-channel: $(XSIM_CELLS) $(if $(XSIM_NETLIST_DEPS),$(BUILD)/cts_channel/final/done)
	@mkdir -p $(XSIM_DIR)/channel
	@sed -e 's://.*::' $(PROJECT_ROOT)/rtl/cts_group.f | grep -v '/cts_channel\.sv *$$' > $(XSIM_DIR)/channel/rtl_top.f
	@echo "xsim-channel: RTL of cts_group with the final netlist of cts_channel, four-state, no timing, tests $(XSIM_TESTS), seed $(XSIM_SEED)"
	$(call xsim_runs,$(XSIM_DIR)/channel,$(XSIM_NETLIST_FLAGS) $(XSIM_CELLS) -f $(XSIM_DIR)/channel/rtl_top.f $(BUILD)/cts_channel/final/final.v $(XSIM_GATE_CELLS))
	@echo "xsim-channel: PASS"

# Bad inputs: tests/cases/xsim_bad_NAME.LEVEL.sed edits LEVEL's final netlist,
# the other level's is used as it is, and the run must fail with the line
# given after "# expect: " in the case. The bench's watchdog is shortened, as
# a broken design can stall the bench.
XSIM_CASE_TEST ?= reset_core
XSIM_CASE_FLAGS = +watchdog_cycles=8000
xsim-cases: $(XSIM_CELLS) $(XSIM_NETLIST_DEPS)
	@mkdir -p $(XSIM_DIR)/cases
	@status=0; count=0; \
	for case in $(PROJECT_ROOT)/tests/cases/xsim_bad_*.sed; do \
	  [ -f $$case ] || { echo "xsim-cases: no case in tests/cases"; exit 1; }; \
	  count=$$((count + 1)); \
	  file=$$(basename $$case .sed); name=$${file%.*}; level=$${file##*.}; \
	  dir=$(XSIM_DIR)/cases/$$name; mkdir -p $$dir; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  case $$level in \
	    cts_group) top=$$dir/final.v; channel=$(BUILD)/cts_channel/final/final.v ;; \
	    cts_channel) top=$(BUILD)/cts_group/final/final.v; channel=$$dir/final.v ;; \
	    *) echo "$$name: unknown level $$level"; status=1; continue ;; \
	  esac; \
	  sed -f $$case $(BUILD)/$$level/final/final.v > $$dir/final.v; \
	  if [ -z "$$expect" ] || cmp -s $(BUILD)/$$level/final/final.v $$dir/final.v; then \
	    echo "$$name: the case changes nothing in $$level or has no expect line"; status=1; continue; \
	  fi; \
	  cd $(PROJECT_ROOT) && /usr/bin/time -f '%e s, %M kB' -o $$dir/run.time \
	    timeout $(XSIM_TIMEOUT_S) $(POPPY) sim $(XSIM_FLAGS) $(XSIM_NETLIST_FLAGS) $(XSIM_CELLS) $$top $$channel $(XSIM_BENCH_FILES) $(XSIM_GATE_CELLS) \
	    +test=$(XSIM_CASE_TEST) $(XSIM_CASE_FLAGS) > $$dir/sim.log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && [ $$code -ne 124 ] && grep -qF "$$expect" $$dir/sim.log; then \
	    echo "$$name: fails as it must (exit $$code, '$$expect', $$(tail -1 $$dir/run.time))"; \
	    grep -E "(xcheck|gate_enable): (FAIL|dut|cts_tb)" $$dir/sim.log | head -4 | sed 's/^/  /'; \
	  else \
	    echo "$$name: NOT caught (exit $$code), log in $$dir/sim.log"; status=1; \
	    grep -m 3 -E '(^|: )(error|fatal)' $$dir/sim.log | sed 's/^/  /'; \
	  fi; \
	done; \
	[ $$count -gt 0 ] || status=1; exit $$status
