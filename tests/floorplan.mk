# floorplan and scan targets of the placed slice, and of the top once placed
floorplan-check: $(SLICE)/4_scan.def
	$(PYTHON) scripts/check_floorplan.py $(SLICE)/4_scan.def

floorplan-check-top: $(TOP)/4_scan.def
	$(PYTHON) scripts/check_floorplan.py $(TOP)/4_scan.def

# the check must refuse faulty layouts: a hand-written excerpt, and faults
# written into copies of the placed slice
floorplan-faults:
	$(PYTHON) tests/floorplan_faults.py --excerpt

floorplan-faults-layout: $(SLICE)/4_scan.def
	$(PYTHON) tests/floorplan_faults.py $(SLICE)/4_scan.def --out build/floorplan_faults$(SUFFIX)

# The check for unconstrained endpoints must pass the placed slice, and
# refuse it under a copy of its constraints that disables the clock-to-output
# arcs of one window column's front registers, so that the registers they
# feed end no timed path. The stage's own checks pass that copy.
CONSTRAINED_FAULTS = build/constrained_faults$(SUFFIX)
CONSTRAINED_CUT = set_disable_timing -from CLK -to QN [get_cells {u_window.g_column[5].front_word*}]

constrained-faults: $(SLICE)/4_scan.odb
	@mkdir -p $(CONSTRAINED_FAULTS); status=0; \
	cp $(SLICE)/1_synth.sdc $(CONSTRAINED_FAULTS)/source.sdc; \
	{ cat $(SLICE)/1_synth.sdc; echo '$(CONSTRAINED_CUT)'; } > $(CONSTRAINED_FAULTS)/launch_cut.sdc; \
	for case in source launch_cut; do \
	  env $(call level_env,$(SLICE_NAME)) SDC_FILE=$(CONSTRAINED_FAULTS)/$$case.sdc CHECK_STAGE=4_scan \
	    $(call layout,tests/constrained_check.tcl,$(CONSTRAINED_FAULTS)/$$case.log); \
	done; \
	if line=$$(grep -h "^CONSTRAINED PASS" $(CONSTRAINED_FAULTS)/source.log); then \
	  echo "passed as expected (source): $$line"; \
	else echo "BAD CASE source: the check did not pass"; tail -5 $(CONSTRAINED_FAULTS)/source.log; status=1; fi; \
	if line=$$(grep -h "^CONSTRAINED FAIL: [0-9]* unconstrained endpoints" $(CONSTRAINED_FAULTS)/launch_cut.log); then \
	  echo "refused as expected (launch cut): $$line"; \
	else echo "BAD CASE launch cut: the check passed"; tail -5 $(CONSTRAINED_FAULTS)/launch_cut.log; status=1; fi; \
	exit $$status

.PHONY: floorplan-check floorplan-check-top floorplan-faults floorplan-faults-layout constrained-faults

# shift through every chain of the stitched slice, and of the stitched top
# with the stitched slice in each of its four places. The netlists, chain
# files and output folders can be given, so that the same targets serve the
# routed netlists.
SCAN_SHIFT ?= tools/scan_shift.py
SCAN_SHIFT_NETLIST ?= $(SLICE)/4_scan.v
SCAN_SHIFT_CHAINS ?= $(SLICE)/scan_chains.txt
SCAN_SHIFT_OUT ?= $(SLICE)/scan_shift
SCAN_SHIFT_TOP_NETLIST ?= $(TOP)/4_scan.v
SCAN_SHIFT_TOP_CHAINS ?= $(TOP)/scan_chains.txt
SCAN_SHIFT_BLOCK_NETLIST ?= $(SLICE)/4_scan.v
SCAN_SHIFT_TOP_OUT ?= $(TOP)/scan_shift
SCAN_SHIFT_THREADS ?= 4

scan-shift: $(SCAN_SHIFT_NETLIST)
	$(PYTHON) $(SCAN_SHIFT) --top $(SLICE_NAME) --netlist $(SCAN_SHIFT_NETLIST) \
	  --chains $(SCAN_SHIFT_CHAINS) --models sim/fakeram_256x64.sv --out $(SCAN_SHIFT_OUT) \
	  --platform-dir $(PLATFORM_DIR) --threads $(SCAN_SHIFT_THREADS)

scan-shift-top: $(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_BLOCK_NETLIST)
	$(PYTHON) $(SCAN_SHIFT) --top $(TOP_NAME) --netlist $(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_BLOCK_NETLIST) \
	  --chains $(SCAN_SHIFT_TOP_CHAINS) --block $(foreach slice,0 1 2 3,u_slice$(slice)=$(SCAN_SHIFT_CHAINS)) \
	  --models sim/fakeram_256x128.sv sim/fakeram_256x64.sv --out $(SCAN_SHIFT_TOP_OUT) \
	  --platform-dir $(PLATFORM_DIR) --threads $(SCAN_SHIFT_THREADS)

.PHONY: scan-shift scan-shift-top
