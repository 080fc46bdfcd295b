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

.PHONY: floorplan-check floorplan-check-top floorplan-faults floorplan-faults-layout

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
