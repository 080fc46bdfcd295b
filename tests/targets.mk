# Flat timing of the top, with the routed slice's netlist and wires in each
# of its four places, every mode at the slow and fast corners
FLAT_OUT ?= build/sta$(SUFFIX)
FLAT_MODES = func shift capture mbist
FLAT_SDC = constraints/im2col_top.sdc
FLAT_MACROS = fakeram_256x128 fakeram_256x64
FLAT_VIEWS = $(FLAT_MACROS:%=build/views/%_fast.lib)
FLAT_TOP_NETLIST = $(TOP)/9_final.v
FLAT_TOP_SPEF = $(TOP)/9_final.spef
FLAT_REPORTS = $(FLAT_OUT)
flat_session = $(call layout,$(1),$(2))

# a flat session: constraints $(1), report folder $(2), mode $(3), top wires $(4)
flat_env = LEVEL=$(TOP_NAME) SLICE_LEVEL=$(SLICE_NAME) BUILD_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
  MACROS="$(FLAT_MACROS)" BLOCKS= CORNERS="slow fast" VIEW_DIR=build/views \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(4) TOP_SDC=$(1) REPORT_DIR=$(2) FLAT_MODE=$(3) \
  SLICE_NETLIST=$(SLICE)/9_final.v SLICE_SPEF=$(SLICE)/9_final.spef

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(SLICE)/9_final.v $(SLICE)/9_final.spef $(FLAT_VIEWS) \
  $(FLAT_SDC) scripts/flat_timing.tcl

# Every mode runs before the verdict, each in a session of its own, with
# the hand-off's flat SDC of the mode. The source SDC counts the port
# budgets from the mean arrival of the session's registers, which in a flat
# session takes in the slices' registers and moved the reference 36 ps late;
# the flat SDC holds the reference register of the top's own mean.
FLAT_SDC_DIR = build/handoff/$(TOP_NAME)
FLAT_MODE_SDC = $(FLAT_SDC_DIR)/$(TOP_NAME)_$$mode.sdc

flat-timing: $(FLAT_INPUTS) $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_DIR)/$(TOP_NAME)_$(mode).sdc)
	@mkdir -p $(FLAT_REPORTS); status=0; \
	for mode in $(FLAT_MODES); do \
	  rm -f $(FLAT_REPORTS)/flat_$$mode.txt; \
	  env $(call flat_env,$(FLAT_MODE_SDC),$(FLAT_REPORTS),$$mode,$(FLAT_TOP_SPEF)) \
	    $(call flat_session,scripts/flat_timing.tcl,$(FLAT_REPORTS)/flat_$$mode.log) || status=1; \
	  grep -h "^FLAT" $(FLAT_REPORTS)/flat_$$mode.log \
	    || { echo "FLAT FAIL $$mode: no verdict"; tail -5 $(FLAT_REPORTS)/flat_$$mode.log; status=1; }; \
	  cat $(FLAT_REPORTS)/flat_$$mode.txt 2>/dev/null; \
	done; \
	cat $(foreach mode,$(FLAT_MODES),$(FLAT_REPORTS)/flat_$(mode).txt) > $(FLAT_REPORTS)/flat_timing.txt 2>/dev/null; \
	exit $$status

# The flat run must refuse a missing top SPEF, a copy of the top's
# constraints with the core clock at twice the rate, whose setup at the slow
# corner must then miss by more than 300 ps, and a copy whose false path in
# shift takes in the registers behind one of slice 0's clock gates, which the
# check for unconstrained endpoints does not see.
FLAT_FAULTS = $(FLAT_REPORTS)/faults
FLAT_GATED_FALSE = set_false_path -to [get_cells {u_slice0/u_window.g_column[5].front_word*}]

flat-timing-faults: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_FAULTS); rm -f $(FLAT_FAULTS)/missing.spef; status=0; \
	env $(call flat_env,$(FLAT_SDC),$(FLAT_FAULTS),func,$(FLAT_FAULTS)/missing.spef) \
	  $(call flat_session,scripts/flat_timing.tcl,$(FLAT_FAULTS)/missing_spef.log) \
	  && { echo "BAD CASE missing SPEF: the run passed"; status=1; }; \
	if line=$$(grep -h "^FLAT FAIL func: input TOP_SPEF" $(FLAT_FAULTS)/missing_spef.log); then \
	  echo "refused as expected (missing SPEF): $$line"; \
	else echo "BAD CASE missing SPEF: not refused for the SPEF"; status=1; fi; \
	sed -e 's/^\( *set clk_period\) 1000$$/\1 500/' $(FLAT_SDC) > $(FLAT_FAULTS)/half_period.sdc; \
	grep -q "set clk_period 500" $(FLAT_FAULTS)/half_period.sdc || { echo "BAD CASE half period: no period to halve"; status=1; }; \
	env $(call flat_env,$(FLAT_FAULTS)/half_period.sdc,$(FLAT_FAULTS),func,$(FLAT_TOP_SPEF)) \
	  $(call flat_session,scripts/flat_timing.tcl,$(FLAT_FAULTS)/half_period.log) \
	  && { echo "BAD CASE half period: the run passed"; status=1; }; \
	slack=$$(grep -ho "^FLAT FAIL func: setup slow -[0-9.]*" $(FLAT_FAULTS)/half_period.log | grep -o "[-0-9.]*$$"); \
	if [ -n "$$slack" ] && awk "BEGIN { exit !($$slack < -300) }"; then \
	  echo "refused as expected (half period): setup at slow $$slack ps"; \
	else echo "BAD CASE half period: setup at slow '$$slack' ps, expected below -300"; status=1; fi; \
	{ cat $(FLAT_SDC); echo '$(FLAT_GATED_FALSE)'; } > $(FLAT_FAULTS)/gated_false.sdc; \
	env $(call flat_env,$(FLAT_FAULTS)/gated_false.sdc,$(FLAT_FAULTS),shift,$(FLAT_TOP_SPEF)) \
	  $(call flat_session,scripts/flat_timing.tcl,$(FLAT_FAULTS)/gated_false.log) \
	  && { echo "BAD CASE gated false path: the run passed"; status=1; }; \
	if line=$$(grep -ho "[0-9]* registers behind clock gates end no timed path" $(FLAT_FAULTS)/gated_false.log); then \
	  echo "refused as expected (gated false path): $$line"; \
	else echo "BAD CASE gated false path: no register behind a gate was found untimed"; status=1; fi; \
	exit $$status

# static drop of both levels added up per rail, from their sign-off reports
IR_TOP_OUT ?= build/signoff/$(TOP_NAME)
IR_SLICE_OUT ?= build/signoff/$(SLICE_NAME)

ir-sum:
	$(PYTHON) scripts/ir_sum.py --top $(IR_TOP_OUT) --slice $(IR_SLICE_OUT) --levels $(TOP_NAME) $(SLICE_NAME)

ir-sum-faults:
	$(PYTHON) tests/target_faults.py ir --out $(FLAT_OUT)/faults

# targets that sign-off does not measure, on both final layouts: the
# floorplan and scan items, then the Vt mix and the clock trees
TARGET_TOP_DEF = $(TOP)/9_final.def
TARGET_TOP_CLOCK = $(TOP)/9_final.clock
TARGET_INPUTS = $(SLICE)/9_final.def $(TARGET_TOP_DEF)

target-check: $(TARGET_INPUTS)
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py $(SLICE)/9_final.def || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(TARGET_TOP_DEF) --lef $(SLICE)/$(SLICE_NAME).lef || status=1; \
	$(PYTHON) scripts/check_targets.py $(SLICE)/9_final.def --clock $(SLICE)/9_final.clock || status=1; \
	$(PYTHON) scripts/check_targets.py $(TARGET_TOP_DEF) --clock $(TARGET_TOP_CLOCK) \
	  --block-clock $(SLICE)/9_final.clock || status=1; \
	exit $$status

# each target item must refuse a faulty input: the Vt mix and clock cases,
# and the top's floorplan and chain cases on its placed layout
TARGET_FAULT_INPUTS = $(TOP)/4_scan.def $(SLICE)/$(SLICE_NAME).lef

target-check-faults: $(TARGET_FAULT_INPUTS)
	@status=0; \
	$(PYTHON) tests/target_faults.py targets --out $(FLAT_OUT)/faults || status=1; \
	$(PYTHON) tests/floorplan_faults.py --top $(TOP)/4_scan.def --lef $(SLICE)/$(SLICE_NAME).lef \
	  --out $(FLAT_OUT)/faults/floorplan_top || status=1; \
	exit $$status

.PHONY: flat-timing flat-timing-faults ir-sum ir-sum-faults target-check target-check-faults
