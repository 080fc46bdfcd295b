# equivalence of the slice after scan stitching and global placement, with
# scan_en held low and the scan outputs taken off both sides
EQCHECK_BUDGET ?= 1800

# stitched netlists, for the equivalence check and the shift simulations
$(SLICE)/4_scan.v $(TOP)/4_scan.v: %/4_scan.v: %/4_scan.odb
	@printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $*/4_scan_netlist.tcl
	@$(LAYOUT_TOOL) -exit -no_splash $*/4_scan_netlist.tcl > $*/4_scan_netlist.log 2>&1 \
	  || { tail -5 $*/4_scan_netlist.log; exit 1; }

equivalence: $(SLICE)/4_scan.v $(SLICE)/1_synth.v
	$(PYTHON) tools/eqcheck_job.py --top $(SLICE_NAME) --netlist $(SLICE)/4_scan.v \
	  --stages $(SLICE)/1_synth_stages --out $(SLICE)/eqcheck --platform-dir $(PLATFORM_DIR) \
	  --macros $($(SLICE_NAME)_MACROS) --budget $(EQCHECK_BUDGET) --threads $(THREADS) $(RTL)

.PHONY: equivalence
