# Functional ECO 1 on the released top: requests for a disabled channel are
# rejected at the ingress. The frozen sources stay as they are. The patches in
# eco/ are applied to a copy, the copy's RTL is synthesized, and its changed
# cones are copied into the released routed top by flow/eco/cone_patch.py.
# The partition is not touched.

ECO_NAME := eco1
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))
ECO_COPIED := rtl tb model doc designs
ECO_FROZEN_FILES := $(shell cd $(PROJECT_ROOT) && git ls-files $(ECO_COPIED) 2>/dev/null)

.PHONY: eco eco-src eco-synth eco-patch
eco: $(ECO_DIR)/final/done
eco-src: $(ECO_DIR)/src/done
eco-synth: $(ECO_DIR)/synth/synth.v
eco-patch: $(ECO_DIR)/patch/patch.tcl

# Patched copy of the sources
# The file list names every patched RTL file by its absolute path and ends
# with the hash of their contents, so that synthesis reruns on any change.
$(ECO_DIR)/src/done: $(ECO_PATCHES) $(addprefix $(PROJECT_ROOT)/,$(ECO_FROZEN_FILES)) $(PROJECT_FLOW)/eco/design_json.py
	rm -rf $(@D) && mkdir -p $(@D)
	cd $(PROJECT_ROOT) && tar cf - $(ECO_COPIED) | tar xf - -C $(@D)
	for patch in $(ECO_PATCHES); do patch -d $(@D) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' -e 's|^|$(@D)/|' $(@D)/rtl/cts_group.f > $(@D)/cts_group.f
	echo "# sources $$(cat $$(cat $(@D)/cts_group.f) | sha256sum | cut -c1-16)" >> $(@D)/cts_group.f
	python3 $(PROJECT_FLOW)/eco/design_json.py --prefix build/$(ECO_NAME)/src \
	  $(@D)/designs/cts_group.json > $(@D)/cts_group_$(ECO_NAME).json
	touch $@

# Synthesis of the patched RTL, as the top's (tools/tools.mk)
LEVEL_FILELIST_$(ECO_NAME) = $(ECO_DIR)/src/cts_group.f
LEVEL_SDC_$(ECO_NAME) = $(LEVEL_SDC_cts_group)
SYNTH_TOP_$(ECO_NAME) = cts_group
$(ECO_DIR)/synth/inputs.sha: $(ECO_DIR)/src/done $(BUILD)/cts_channel/abstract/done

# Cone patch against the released routed top
# scan_en and test_mode are held at 0, and the scan outputs and the
# partitions' scan inputs are left out, because the chains are stitched in the
# layout and the RTL ties them low.
ECO_LIBS = $(SYNTH_LIBS) $(LEVEL_MACRO_LIBS_cts_group)
$(ECO_DIR)/patch/patch.tcl: $(ECO_DIR)/synth/synth.v $(BUILD)/cts_group/final/done $(PROJECT_FLOW)/eco/cone_patch.py
	mkdir -p $(@D)
	python3 $(PROJECT_FLOW)/eco/cone_patch.py $(ECO_PATCH_ARGS) --new $(ECO_DIR)/synth/synth.v \
	  --tcl $@.new --report $(@D)/patch.txt
	mv $@.new $@
	cat $(@D)/patch.txt | head -40

# The patch script must fail on the bad inputs in tests/cases: a case names
# the netlist it edits (new: the patched top's, frozen: the frozen top's in
# its place) and the message it must give.
ECO_PATCH_ARGS = $(foreach lib,$(ECO_LIBS),--lib $(lib)) --top cts_group \
  --routed $(BUILD)/cts_group/final/final.v --routed-def $(BUILD)/cts_group/final/final.def \
  --hold scan_en=0 --hold test_mode=0 --ignore 'port:scan_out*' --ignore 'macro:u_channel*/scan_in*' \
  --prefix $(ECO_NAME)_
.PHONY: eco-cases
eco-cases: $(ECO_DIR)/synth/synth.v $(BUILD)/cts_group/final/done $(BUILD)/cts_group/synth/synth.v
	@mkdir -p $(ECO_DIR)/cases
	@status=0; \
	for case in $(PROJECT_ROOT)/tests/cases/eco_patch_bad_*.sed; do \
	  name=$$(basename $$case .sed); \
	  input=$$(sed -n 's/^# input: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  netlist=$(ECO_DIR)/cases/$$name.v; log=$(ECO_DIR)/cases/$$name.log; \
	  case $$input in \
	    new) sed -f $$case $(ECO_DIR)/synth/synth.v > $$netlist; \
	      if cmp -s $(ECO_DIR)/synth/synth.v $$netlist; then echo "$$name: NOT caught (the edit changes nothing)"; status=1; continue; fi ;; \
	    frozen) sed -f $$case $(BUILD)/cts_group/synth/synth.v > $$netlist ;; \
	    *) echo "$$name: no '# input: new|frozen' line"; status=1; continue ;; \
	  esac; \
	  python3 $(PROJECT_FLOW)/eco/cone_patch.py $(ECO_PATCH_ARGS) --new $$netlist \
	    --tcl $(ECO_DIR)/cases/$$name.tcl --report $(ECO_DIR)/cases/$$name.txt > $$log 2>&1; \
	  code=$$?; rm -f $$netlist; \
	  if [ $$code -ne 0 ] && grep -qF "$$expect" $$log; then \
	    echo "$$name: fails as it must (exit $$code, $$(grep -F "$$expect" $$log | head -1))"; \
	  else \
	    echo "$$name: NOT caught (exit $$code)"; tail -3 $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# The patched layout is a flow variant of the top: the released routed
# database is its start, the patch and its placement and routing make its
# 5_route.odb, and the flow's finish and GDS merge follow.
ECO_RESULTS = $(BUILD)/cts_group/orfs/results/asap7/cts_group/$(ECO_NAME)
ECO_ORFS = $(call route_orfs,cts_group) FLOW_VARIANT=$(ECO_NAME) ECO_PATCH_TCL=$(ECO_DIR)/patch/patch.tcl \
  ECO_REPORT=$(ECO_DIR)/route/eco_report.txt ECO_PREFIX=$(ECO_NAME)_
$(ECO_DIR)/route/done: $(ECO_DIR)/patch/patch.tcl $(PROJECT_FLOW)/eco/eco_route.tcl $(call route_scripts,cts_group)
	mkdir -p $(@D) $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/*
	cp $(call level_results,cts_group)/5_route.odb $(ECO_RESULTS)/eco_start.odb
	cp $(call level_results,cts_group)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	/usr/bin/time -v -o $(@D)/route.time \
	  $(ORFS_MAKE) $(ECO_ORFS) RUN_SCRIPT=$(PROJECT_FLOW)/eco/eco_route.tcl RUN_LOG_NAME_STEM=eco_route run \
	  > $(@D)/route.log 2>&1 || { tail -40 $(@D)/route.log; exit 1; }
	@grep -E 'Elapsed|Maximum resident' $(@D)/route.time
	test -f $(ECO_RESULTS)/5_route.odb
	grep -E '^eco:' $(@D)/route.log
	touch $@

$(ECO_DIR)/final/done: $(ECO_DIR)/route/done
	mkdir -p $(@D)
	/usr/bin/time -v -o $(@D)/final.time \
	  $(ORFS_MAKE) $(ECO_ORFS) do-finish do-gds > $(@D)/final.log 2>&1 \
	  || { tail -40 $(@D)/final.log; exit 1; }
	@grep -E 'Elapsed|Maximum resident' $(@D)/final.time
	$(foreach ext,def gds odb v spef sdc,cp $(ECO_RESULTS)/6_final.$(ext) $(@D)/final.$(ext);)
	touch $@

# Sign-off of the ECO: its bench in CI beside the levels', and its routed
# checks with the frozen table once its layout exists
.PHONY: eco-bench eco-routed
eco-bench: $(ECO_DIR)/src/done
	signoff run signoff/cts_group_eco1.toml --only lock,design,bench --out $(BUILD)/signoff-bench-eco1
eco-routed: $(ECO_DIR)/final/done
	signoff run signoff/cts_group_eco1.toml --only $(ROUTED_CHECKS),frozen --out $(BUILD)/signoff-routed-eco1

# A script of one's own on the patched layout, with the flow's settings
ECO_RUN_SCRIPT ?=
.PHONY: eco-run
eco-run:
	$(ORFS_MAKE) $(ECO_ORFS) RUN_SCRIPT=$(ECO_RUN_SCRIPT) RUN_LOG_NAME_STEM=$(basename $(notdir $(ECO_RUN_SCRIPT))) run

# Hand-off views of the patched top
# The top's hand-off rules read build/cts_group/final and its views, so they
# run again in a folder of their own, in which cts_group/final is the ECO's
# final layout and cts_channel the released partition. The views are written
# there from the ECO's layout, each time from scratch; nothing is rebuilt in
# the released folders. The own checks of flow/eco_checks.mk run in the same
# folder, so only the views and the hand-off are removed.
ECO_VIEW_BUILD = $(ECO_DIR)/view_build
ECO_HANDOFF = $(ECO_VIEW_BUILD)/handoff/cts_group
ECO_HANDOFF_FILES = $(addprefix $(ECO_HANDOFF)/cts_group,.gds .lef .spef .v _slow.lib _typical.lib _fast.lib) \
  $(foreach mode,func shift,$(foreach corner,slow typical fast,$(ECO_HANDOFF)/cts_group_$(mode)_$(corner).sdc))
ECO_VIEW_MAKE_ARGS = --no-print-directory BUILD=$(ECO_VIEW_BUILD) -o $(ECO_VIEW_BUILD)/cts_group/final/done \
  -o $(ECO_VIEW_BUILD)/cts_channel/views/done -o $(ECO_VIEW_BUILD)/cts_channel/final/done
.PHONY: eco-view eco-handoff
eco-view: $(ECO_DIR)/final/done views-cts_channel
	mkdir -p $(ECO_VIEW_BUILD)/cts_group
	ln -sfn $(realpath $(BUILD))/cts_channel $(ECO_VIEW_BUILD)/cts_channel
	ln -sfn $(realpath $(ECO_DIR))/final $(ECO_VIEW_BUILD)/cts_group/final

eco-handoff: eco-view
	rm -rf $(ECO_VIEW_BUILD)/cts_group/views $(ECO_HANDOFF)
	$(MAKE) $(ECO_VIEW_MAKE_ARGS) $(ECO_HANDOFF_FILES)
	cd $(ECO_HANDOFF) && sha256sum $(notdir $(ECO_HANDOFF_FILES)) > manifest.txt
	cat $(ECO_HANDOFF)/manifest.txt
