# release 1.1: a metal-only change of the routed 1.0 top. The change of
# the RTL and the benches is a patch applied to a copy of the sources; the
# layout's change is a script on the 1.0 database.
ECO = build/im2col_top_eco
ECO_SOURCES = $(ECO)/src
ECO_PATCH = eco/release_1_1.patch
ECO_RTL = $(ECO_SOURCES)/rtl/im2col_pkg.sv $(filter-out $(ECO_SOURCES)/rtl/im2col_pkg.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)))
ECO_SDC = $(ECO)/eco.sdc
# a Python with the klayout module, for the picture
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# the 1.0 sources and benches with the patch applied
$(ECO)/src.stamp: FORCE
	@$(call stamp,eco sources) $(ECO_PATCH) $(RTL) $(wildcard tb/*.sv) $(wildcard sim/*.sv)

$(ECO)/src.done: $(ECO)/src.stamp
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb sim $(ECO_SOURCES)/
	@patch -s --no-backup-if-mismatch -p1 -d $(ECO_SOURCES) < $(ECO_PATCH)
	@touch $@

# the patched RTL synthesized as the 1.0 top was, for the equivalence of
# the changed netlist
$(ECO)/1_synth.stamp: FORCE | $(ECO)/src.done
	@$(call stamp,eco synthesis) $(ECO)/src.stamp tools/synth.tcl $(im2col_top_SDC)

$(ECO)/1_synth.v: $(ECO)/1_synth.stamp
	@echo "synthesis of the patched top"
	@rm -rf $(ECO)/1_synth_stages
	@cp $(im2col_top_SDC) $(ECO)/1_synth.sdc
	@env TOP=im2col_top OUT_DIR=$(ECO) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  MACROS="$(im2col_top_MACROS)" BLACKBOXES="$(im2col_top_BLOCKS)" RTL_FILES="$(ECO_RTL)" \
	  SDC_FILE=$(ECO)/1_synth.sdc \
	  $(call synthesize,im2col_top,$(ECO)) || { tail -20 $(ECO)/1_synth.log; exit 1; }

# constraints of the changed top: those of 1.0 and the new crossing
$(ECO_SDC): $(im2col_top_SDC) constraints/im2col_top_eco.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# the change on the routed 1.0 database
$(ECO)/eco.stamp: FORCE | $(TOP)/9_final.odb
	@$(call stamp,eco layout) $(TOP)/9_final.odb $(TOP)/1_synth.sdc $(TOP)/scan_chains.txt $(COMMON_SCRIPTS) eco/release_1_1.tcl

$(ECO)/9_final.odb $(ECO)/9_final.def $(ECO)/9_final.v $(ECO)/9_final.spef $(ECO)/scan_chains.txt &: $(ECO)/eco.stamp
	@echo "eco of im2col_top"
	@start=$$(date +%s); env $(call level_env,im2col_top) BUILD_DIR=$(ECO) ECO_START=$(TOP)/9_final.odb ECO_CHAINS=$(TOP)/scan_chains.txt \
	  $(call layout,eco/release_1_1.tcl,$(ECO)/eco.log) || { tail -20 $(ECO)/eco.log; exit 1; }; \
	  echo "eco of im2col_top: $$(( $$(date +%s) - start )) s"

eco-layout: $(ECO)/9_final.odb
eco-synth: $(ECO)/1_synth.v
eco-sources: $(ECO)/src.done

.PHONY: eco-layout eco-synth eco-sources

# timing of every mode of the changed top by the flow's ECO check, setup
# at the slow corner and hold at the fast one, one corner a session; the
# check reads the database and wires under the ECO stage's names
ECO_TIMING = $(foreach mode,$(ECO_MODES),$(foreach corner,slow fast,$(ECO)/8_eco_$(mode)_$(corner).ends))

$(ECO)/8_eco.odb: $(ECO)/9_final.odb
	cp $< $@

$(ECO)/8_eco.spef: $(ECO)/9_final.spef
	cp $< $@

$(ECO)/8_eco_%.ends: $(ECO)/8_eco.odb $(ECO)/8_eco.spef $(ECO_SDC) flow/common/eco.tcl
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	env $(call level_env,im2col_top) BUILD_DIR=$(ECO) SDC_FILE=$(ECO_SDC) ECO_STEP=check SIGNOFF_MODE=$$mode \
	  CORNERS=$$corner ECO_HOLD_MARGIN=$(im2col_top_ECO_HOLD_MARGIN) \
	  $(call layout,flow/common/eco.tcl,$(ECO)/8_eco_check_$*.log) || { tail -20 $(ECO)/8_eco_check_$*.log; exit 1; }
	@head -1 $@

eco-timing: $(ECO_TIMING)

.PHONY: eco-timing

# GDS of the changed top, streamed as the 1.0 top is
$(ECO)/9_final.gds: $(ECO)/9_final.def flow/common/stream_gds.py $(im2col_top_BLOCK_LAYOUTS) $(filter %.lef,$(im2col_top_VIEWS))
	@echo "stream of the changed top"
	@klayout -zz -rd tech=$(KLAYOUT_TECH) -rd layout_def=$< -rd top=im2col_top \
	  -rd out=$@ -rd allow_empty='fakeram.*' \
	  -rd lefs="$(STREAM_LEFS) $(im2col_top_MACROS:%=$(PLATFORM_DIR)/lef/%.lef) $(filter %.lef,$(im2col_top_VIEWS))" \
	  -rd cells="$(STREAM_CELLS) $(im2col_top_BLOCK_LAYOUTS)" \
	  -r flow/common/stream_gds.py > $(ECO)/9_final_gds.log 2>&1 || { tail -20 $(ECO)/9_final_gds.log; exit 1; }

eco: $(ECO)/9_final.gds $(ECO)/1_synth.v eco-timing

.PHONY: eco

# slack at the inputs of the used spares and of the cells they feed, and
# the new flops' clock arrival and worst paths, in one mode at one corner
$(ECO)/ends_%.rpt $(ECO)/flops_%.rpt: $(ECO)/8_eco.odb $(ECO)/8_eco.spef $(ECO_SDC) eco/report.tcl
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	env $(call level_env,im2col_top) BUILD_DIR=$(ECO) SDC_FILE=$(ECO_SDC) SIGNOFF_MODE=$$mode CORNERS=$$corner \
	  ENDS_REPORT=$(ECO)/ends_$*.rpt FLOPS_REPORT=$(ECO)/flops_$*.rpt \
	  $(call layout,eco/report.tcl,$(ECO)/report_$*.log) || { tail -20 $(ECO)/report_$*.log; exit 1; }

# wire length by layer of the nets routed again
$(ECO)/nets_by_layer.txt: $(ECO)/9_final.def $(ECO)/9_final.odb eco/nets_by_layer.py
	$(PYTHON) eco/nets_by_layer.py $< $(ECO)/eco_nets.txt > $@

eco-report: $(foreach mode,$(ECO_MODES),$(foreach corner,slow fast,$(ECO)/flops_$(mode)_$(corner).rpt)) $(ECO)/nets_by_layer.txt

.PHONY: eco-report

# picture of the changed area: cells grey, the spares used red, the wires of
# the nets routed again coloured by layer (M2 blue, M3 green, M4 orange, M5
# purple, M6 cyan, M7 olive)
doc/im2col_top_eco_changes.png: $(ECO)/9_final.def $(ECO)/9_final.odb eco/picture.py $(SLICE)/im2col_slice.lef
	$(KLAYOUT_PYTHON) eco/picture.py $< --nets $(ECO)/eco_nets.txt --changes $(ECO)/eco_changes.tsv \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(im2col_top_MACROS:%=$(PLATFORM_DIR)/lef/%.lef) $(SLICE)/im2col_slice.lef \
	  --area 110 90 370 230 --width 1000 --out $@

include eco/checks.mk

# the testbench's runs on the patched RTL, with the RTL-only check of the
# BIST result's timing at the synchronizers
ECO_BENCH_RUNS = $(BENCH_RUNS) bist_status

eco-bench: $(ECO)/src.done
	@$(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO)/tb BENCH_DESIGN="$(ECO_RTL)" \
	  BENCH_SOURCES="$(addprefix $(ECO_SOURCES)/tb/,im2col_tb.sv peak_grants.sv bist_status_timing.sv)" \
	  BENCH_RUNS="$(ECO_BENCH_RUNS)" BENCH_FAULT_NEXT_NS=100000

.PHONY: eco-bench
