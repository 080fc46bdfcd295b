SHELL = /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

# product: the slice's window columns, 12 for release 1.x and 16 for the
# derivative of release 2.0, whose levels and folders carry the suffix _16
COLUMNS ?= 12
BASE_RTL = rtl/im2col_pkg.sv $(filter-out rtl/im2col_pkg.sv,$(sort $(wildcard rtl/*.sv)))
include derivative/derivative.mk

ifeq ($(COLUMNS),12)
SUFFIX =
RTL = $(BASE_RTL)
RTL_SOURCES =
else ifeq ($(COLUMNS),16)
SUFFIX = _16
RTL = $(RTL_16)
RTL_SOURCES = $(SOURCES_16_DONE)
else
$(error COLUMNS is 12 or 16, not $(COLUMNS))
endif

SLICE_NAME = im2col_slice$(SUFFIX)
TOP_NAME = im2col_top$(SUFFIX)
LEVELS = $(SLICE_NAME) $(TOP_NAME)
SLICE = build/$(SLICE_NAME)
TOP = build/$(TOP_NAME)
SLICE_VIEWS = $(SLICE)/$(SLICE_NAME).lef $(foreach corner,slow typical fast,$(SLICE)/$(SLICE_NAME)_$(corner).lib)

include tools/flow.mk
-include tools/equivalence.mk
-include tests/floorplan.mk
-include formal/model.mk
-include formal/mutants.mk
-include tools/sim.mk
-include tests/targets.mk
-include tests/gate.mk

.DEFAULT_GOAL := all
all: place

# settings by level
$(SLICE_NAME)_MACROS = fakeram_256x64
$(SLICE_NAME)_FLOW = flow/im2col_slice
$(SLICE_NAME)_BLOCKS =
$(SLICE_NAME)_SDC = constraints/im2col_slice.sdc
$(SLICE_NAME)_VIEWS =
$(SLICE_NAME)_DENSITY = 0.62
$(SLICE_NAME)_CHAINS =
$(SLICE_NAME)_BLOCK_LAYOUTS =
$(SLICE_NAME)_SPARE_CLUSTERS = 22
# The tree's estimate places the slice's chain-end latches some 35 ps ahead
# of their extracted falling-edge arrival, and scan_out missed its budget by
# up to 21 ps, so the ECO sizes the latches' own buffers on the extracted
# wires and feeds a late latch from higher up the tree.
$(SLICE_NAME)_BALANCE_LATCHES = 1
# Sign-off read the slices' latches that the ECO fed from higher up 10 to 13
# ps further from the port registers' mean than the ECO did, over the port
# skew limit of 50 ps, so the ECO keeps them within 38 ps.
$(SLICE_NAME)_LATCH_SKEW_LIMIT = 38
# Hold repair on the extracted wires left the 16-column slice at +0.1 ps,
# so the slice's ECO repairs hold to 3 ps.
$(SLICE_NAME)_ECO_HOLD_MARGIN = 3

$(TOP_NAME)_MACROS = fakeram_256x128
$(TOP_NAME)_FLOW = flow/im2col_top
$(TOP_NAME)_BLOCKS = $(SLICE_NAME)
$(TOP_NAME)_SDC = constraints/im2col_top.sdc
$(TOP_NAME)_DENSITY = 0.45
$(TOP_NAME)_CHAINS = $(SLICE)/scan_chains.txt
$(TOP_NAME)_BLOCK_LAYOUTS = $(SLICE)/9_final.gds
$(TOP_NAME)_BLOCK_CLOCK = $(SLICE)/9_final.clock
$(TOP_NAME)_SPARE_CLUSTERS = 18
# With M8 and M9 pairs every 12.5 um the 16-column top dropped 2.21% on VDD,
# and the 12-column top 2.150% on the filled bump array, over the top's 2.1%
# share; pairs every 10 um carry a quarter more of the current from the
# bumps (1.36% at 16 columns).
$(TOP_NAME)_SUPPLY_PITCH = 10.0
# chain-end latches of the top clocked one root delay earlier, then trimmed
# by a small buffer
$(TOP_NAME)_LATCH_CLOCK_LEAD = 1
$(TOP_NAME)_LATCH_CLOCK_TRIM = BUFx2_ASAP7_75t_L
# The routed top's long scan-enable branches read up to 0.3207 ns of slew at
# sign-off where repair on global routes left them at the 0.32 ns limit, so
# the top repairs slew on global routes to 10% under the limit.
$(TOP_NAME)_REPAIR_SLEW_MARGIN = 10
# The top's chain-end latches are clocked by a chain of their own, whose
# estimate at the tree missed the routed arrival by up to 73 ps, so the ECO
# sizes their own buffers on the extracted wires, and adds one where a
# latch stays too early.
$(TOP_NAME)_BALANCE_LATCHES = 1
# Sign-off read the top's repaired hold end (shift, FF) 1.4 ps below the
# flow, so the top's ECO repairs hold to 4 ps.
$(TOP_NAME)_ECO_HOLD_MARGIN = 4
# The ECO reads the top's port registers' mean arrival 24 to 28 ps later
# than sign-off (378.0 against 353.9 ps at 12 columns, 382.0 against 353.8
# at 16) and its latches about 10 ps later, so latches it held 50 ps ahead
# of its own mean stood 53 to 63 ps ahead of sign-off's, over the port skew
# limit. The ECO keeps them within 64 ps of its own mean, about 45 ps of
# sign-off's.
$(TOP_NAME)_LATCH_SKEW_LIMIT = 64

# The top is floorplanned and placed against the views of the routed slice,
# so that its boundary timing sees the slice's own clock tree and wires.
$(TOP_NAME)_VIEWS = $(SLICE_VIEWS)

SCAN_SWAP_HOOK = flow/scan_swap.tcl
SCAN_STITCH_HOOK = flow/scan_stitch.tcl
SCAN_PROCS = flow/scan_procs.tcl
COMMON_SCRIPTS = flow/common/setup.tcl flow/common/checks.tcl tools/layout_hooks.tcl
ROUTE_SCRIPTS = $(COMMON_SCRIPTS) scripts/clock_report.tcl

# environment of every stage of level $(1)
level_env = LEVEL=$(1) BUILD_DIR=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
  MACROS="$($(1)_MACROS)" BLOCKS="$($(1)_BLOCKS)" BLOCK_DIR=$(SLICE) \
  SDC_FILE=build/$(1)/1_synth.sdc CORNERS="slow fast" SEED=$(SEED) THREADS=$(THREADS) \
  PLACE_DENSITY=$($(1)_DENSITY) VIEW_DIR=build/views BLOCK_CLOCK_REPORT=$($(1)_BLOCK_CLOCK) \
  SCAN_SWAP_HOOK=$(SCAN_SWAP_HOOK) SCAN_STITCH_HOOK=$(SCAN_STITCH_HOOK) SPARE_CLUSTERS=$($(1)_SPARE_CLUSTERS) \
  SUPPLY_STRAP_PITCH=$($(1)_SUPPLY_PITCH) LATCH_CLOCK_LEAD=$(or $($(1)_LATCH_CLOCK_LEAD),0) \
  LATCH_CLOCK_TRIM=$($(1)_LATCH_CLOCK_TRIM) REPAIR_SLEW_MARGIN=$(or $($(1)_REPAIR_SLEW_MARGIN),0) \
  LATCH_SKEW_LIMIT=$(or $($(1)_LATCH_SKEW_LIMIT),50)

stamp = STAMP_SETTINGS="$(1) threads $(THREADS) seed $(SEED) allow $(LAYOUT_ALLOW)" scripts/content_stamp.sh $@

# stages of one level: synthesis, floorplan, grid, first placement, scan,
# placement, clock tree, global route, detailed route, fill and extraction
define level_rules
build/$(1)/1_synth.stamp: FORCE | $(RTL_SOURCES)
	@$$(call stamp,$(1)) $$(RTL) tools/synth.tcl $$($(1)_SDC)

build/$(1)/1_synth.v build/$(1)/1_synth.sdc &: build/$(1)/1_synth.stamp
	@echo "synthesis of $(1)"
	@rm -rf build/$(1)/1_synth_stages
	@cp $$($(1)_SDC) build/$(1)/1_synth.sdc
	@env TOP=$(1) OUT_DIR=build/$(1) PLATFORM_DIR=$$(PLATFORM_DIR) THREADS=$$(THREADS) \
	  MACROS="$$($(1)_MACROS)" BLACKBOXES="$$($(1)_BLOCKS)" RTL_FILES="$$(RTL)" \
	  SDC_FILE=build/$(1)/1_synth.sdc \
	  $$(call synthesize,$(1),build/$(1)) || { tail -20 build/$(1)/1_synth.log; exit 1; }
	@head -3 build/$(1)/1_synth.results

build/$(1)/2_floorplan.stamp: FORCE | build/$(1)/1_synth.v $$($(1)_VIEWS) $$($(1)_MACROS:%=build/views/%_fast.lib)
	@$$(call stamp,$(1)) build/$(1)/1_synth.v build/$(1)/1_synth.sdc $$($(1)_VIEWS) \
	  $$(COMMON_SCRIPTS) $$($(1)_FLOW)/floorplan.tcl $$(SCAN_SWAP_HOOK) $$(SCAN_PROCS)

build/$(1)/3_pdn.stamp: FORCE | build/$(1)/2_floorplan.odb
	@$$(call stamp,$(1) supply pitch $$($(1)_SUPPLY_PITCH)) build/$(1)/2_floorplan.odb build/$(1)/1_synth.sdc $$(COMMON_SCRIPTS) $$($(1)_FLOW)/pdn.tcl

build/$(1)/4_gpl.stamp: FORCE | build/$(1)/3_pdn.odb
	@$$(call stamp,$(1)) build/$(1)/3_pdn.odb build/$(1)/1_synth.sdc $$(COMMON_SCRIPTS) flow/common/global_place.tcl

build/$(1)/4_scan.stamp: FORCE | build/$(1)/4_gpl.odb
	@$$(call stamp,$(1)) build/$(1)/4_gpl.odb build/$(1)/1_synth.sdc $$(COMMON_SCRIPTS) \
	  flow/common/scan_place.tcl $$(SCAN_STITCH_HOOK) $$(SCAN_PROCS) $$($(1)_CHAINS)

build/$(1)/5_place.stamp: FORCE | build/$(1)/4_scan.odb
	@$$(call stamp,$(1) spares $$($(1)_SPARE_CLUSTERS)) build/$(1)/4_scan.odb build/$(1)/1_synth.sdc $$(COMMON_SCRIPTS) \
	  flow/common/place.tcl flow/common/spares.tcl

build/$(1)/2_floorplan.odb build/$(1)/2_floorplan.def &: build/$(1)/2_floorplan.stamp
	$$(call run_stage,$(1),2_floorplan,$$($(1)_FLOW)/floorplan.tcl,$$(SCAN_SWAP_ALLOW))

build/$(1)/3_pdn.odb build/$(1)/3_pdn.def &: build/$(1)/3_pdn.stamp
	$$(call run_stage,$(1),3_pdn,$$($(1)_FLOW)/pdn.tcl)

build/$(1)/4_gpl.odb build/$(1)/4_gpl.def &: build/$(1)/4_gpl.stamp
	$$(call run_stage,$(1),4_gpl,flow/common/global_place.tcl)

build/$(1)/4_scan.odb build/$(1)/4_scan.def &: build/$(1)/4_scan.stamp
	$$(call run_stage,$(1),4_scan,flow/common/scan_place.tcl)

build/$(1)/5_place.odb build/$(1)/5_place.def &: build/$(1)/5_place.stamp
	$$(call run_stage,$(1),5_place,flow/common/place.tcl)

build/$(1)/6_cts.stamp: FORCE | build/$(1)/5_place.odb
	@$$(call stamp,$(1) latch lead $$($(1)_LATCH_CLOCK_LEAD) $$($(1)_LATCH_CLOCK_TRIM)) build/$(1)/5_place.odb build/$(1)/1_synth.sdc $$(ROUTE_SCRIPTS) flow/common/cts.tcl \
	  $$($(1)_BLOCK_CLOCK)

build/$(1)/7_grt.stamp: FORCE | build/$(1)/6_cts.odb
	@$$(call stamp,$(1)) build/$(1)/6_cts.odb build/$(1)/1_synth.sdc $$(ROUTE_SCRIPTS) flow/common/global_route.tcl

build/$(1)/8_route.stamp: FORCE | build/$(1)/7_grt.odb
	@$$(call stamp,$(1)) build/$(1)/7_grt.odb build/$(1)/1_synth.sdc $$(COMMON_SCRIPTS) flow/common/route.tcl

build/$(1)/8_eco.stamp: FORCE | build/$(1)/8_route.odb
	@$$(call stamp,$(1) modes $$(ECO_MODES) hold margin $$($(1)_ECO_HOLD_MARGIN) latches $$($(1)_BALANCE_LATCHES) $$($(1)_LATCH_SKEW_LIMIT)) build/$(1)/8_route.odb build/$(1)/8_route.def build/$(1)/1_synth.sdc \
	  $$(COMMON_SCRIPTS) flow/common/eco.tcl flow/common/latch_balance.tcl

build/$(1)/9_final.stamp: FORCE | build/$(1)/8_eco.odb
	@$$(call stamp,$(1)) build/$(1)/8_eco.odb build/$(1)/1_synth.sdc $$(ROUTE_SCRIPTS) flow/common/finish.tcl

build/$(1)/9_final_gds.stamp: FORCE | build/$(1)/9_final.def $$($(1)_BLOCK_LAYOUTS) $$($(1)_VIEWS)
	@$$(call stamp,$(1)) build/$(1)/9_final.def flow/common/stream_gds.py $$($(1)_BLOCK_LAYOUTS) \
	  $$(filter %.lef,$$($(1)_VIEWS))

build/$(1)/6_cts.odb build/$(1)/6_cts.def &: build/$(1)/6_cts.stamp
	$$(call run_stage,$(1),6_cts,flow/common/cts.tcl)

build/$(1)/7_grt.odb build/$(1)/7_grt.def &: build/$(1)/7_grt.stamp
	$$(call run_stage,$(1),7_grt,flow/common/global_route.tcl)

build/$(1)/8_route.odb build/$(1)/8_route.def &: build/$(1)/8_route.stamp
	$$(call run_stage,$(1),8_route,flow/common/route.tcl)

build/$(1)/8_eco.odb build/$(1)/8_eco.rpt &: build/$(1)/8_eco.stamp
	$$(call run_eco,$(1))

build/$(1)/9_final.odb build/$(1)/9_final.def build/$(1)/9_final.v build/$(1)/9_final.spef &: build/$(1)/9_final.stamp
	$$(call run_stage,$(1),9_final,flow/common/finish.tcl)

build/$(1)/9_final.gds: build/$(1)/9_final_gds.stamp
	$$(call stream_layout,$(1))
endef

# GDS of level $(1) from its final DEF, with the cells' and blocks' layouts
# in place of their LEF views; the memories have no layout
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
STREAM_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

define stream_layout
	@echo "stream of $(1)"
	@start=$$(date +%s); klayout -zz -rd tech=$(KLAYOUT_TECH) -rd layout_def=build/$(1)/9_final.def -rd top=$(1) \
	  -rd out=$@ -rd allow_empty='fakeram.*' \
	  -rd lefs="$(STREAM_LEFS) $($(1)_MACROS:%=$(PLATFORM_DIR)/lef/%.lef) $(filter %.lef,$($(1)_VIEWS))" \
	  -rd cells="$(STREAM_CELLS) $($(1)_BLOCK_LAYOUTS)" \
	  -r flow/common/stream_gds.py > build/$(1)/9_final_gds.log 2>&1 || { tail -20 build/$(1)/9_final_gds.log; exit 1; }; \
	  echo "stream of $(1): $$(( $$(date +%s) - start )) s"
endef

define run_stage
	@echo "$(2) of $(1)"
	@start=$$(date +%s); env $(call level_env,$(1)) $(call layout,$(3),build/$(1)/$(2).log,$(4)) \
	  || { tail -20 build/$(1)/$(2).log; exit 1; }; \
	  echo "$(2) of $(1): $$(( $$(date +%s) - start )) s"
endef

# timing ECO on the routed database: every mode is checked for setup at the
# slow corner and hold at the fast one, one corner a session as sign-off
# times them, and a mode with an end that misses is repaired in place; after
# a repair every mode is checked again. Without a miss the routed database
# goes on unchanged.
ECO_MODES = func shift capture mbist

define run_eco
	@echo "8_eco of $(1)"
	@start=$$(date +%s); dir=build/$(1); report=$$dir/8_eco.rpt; allow=; \
	rm -f $$dir/8_eco_*.ends $$dir/8_eco_*.changed $$dir/8_eco_latches.rpt $$dir/8_eco.spef $$report; \
	cp $$dir/8_route.odb $$dir/8_eco.odb; cp $$dir/8_route.def $$dir/8_eco.def; \
	eco() { \
	  env $(call level_env,$(1)) ECO_STEP=$$1 SIGNOFF_MODE=$$2 CORNERS="$$3" ECO_HOLD_MARGIN=$($(1)_ECO_HOLD_MARGIN) \
	    $(call layout,flow/common/eco.tcl,$$dir/8_eco_session.log,$$allow) \
	    || { tail -20 $$dir/8_eco_session.log; exit 1; }; \
	  mv $$dir/8_eco_session.log $$dir/8_eco_$$4.log; \
	  mv $$dir/8_eco_session.record.json $$dir/8_eco_$$4.record.json; \
	}; \
	eco extract func slow extract; \
	if [ "$($(1)_BALANCE_LATCHES)" = 1 ]; then \
	  allow=$(ECO_LATCH_ALLOW); eco latches func slow latches; allow=; \
	  cat $$dir/8_eco_latches.rpt >> $$report; \
	  if [ -f $$dir/8_eco_latches.changed ]; then \
	    echo "latches: $$(cat $$dir/8_eco_latches.changed)" >> $$report; \
	    eco extract func slow extract_latches; \
	  fi; \
	fi; \
	repaired=0; \
	for round in before after; do \
	  for mode in $(ECO_MODES); do \
	    for corner in slow fast; do \
	      eco check $$mode $$corner $${round}_$${mode}_$$corner; \
	      echo "$$round $$(head -1 $$dir/8_eco_$${mode}_$$corner.ends)" >> $$report; \
	    done; \
	    if [ $$round = before ] && [ $$(cat $$dir/8_eco_$${mode}_slow.ends $$dir/8_eco_$${mode}_fast.ends | wc -l) -gt 2 ]; then \
	      eco repair $$mode "slow fast" repair_$$mode; \
	      echo "repair $$mode: $$(cat $$dir/8_eco_$$mode.changed)" >> $$report; \
	      eco extract $$mode slow extract_$$mode; \
	      repaired=1; \
	    fi; \
	  done; \
	  [ $$repaired = 1 ] || break; \
	done; \
	if [ $$repaired = 0 ]; then echo "no end misses in any mode: the routed database goes on unchanged" >> $$report; fi; \
	cat $$report; \
	echo "8_eco of $(1): $$(( $$(date +%s) - start )) s"
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# views of a routed level, one corner a session, on its extracted wires and
# from constraints without driving cells; the top is built on the slice's
define view_rules
$(1)_VIEWS_OUT = build/$(1)/$(1).lef $(foreach corner,slow typical fast,build/$(1)/$(1)_$(corner).lib)

build/$(1)/views.stamp: FORCE | build/$(1)/9_final.odb
	@$$(call stamp,$(1)) build/$(1)/9_final.odb build/$(1)/9_final.spef build/$(1)/1_synth.sdc \
	  $$(COMMON_SCRIPTS) flow/common/views.tcl

$$($(1)_VIEWS_OUT) &: build/$(1)/views.stamp
	@echo "views of $(1)"
	@for corner in slow typical fast; do \
	  env $$(call level_env,$(1)) CORNERS=$$$$corner SDC_NO_DRIVERS=1 \
	    $$(call layout,flow/common/views.tcl,build/$(1)/views_$$$$corner.log,$$(VIEW_ALLOW)) \
	    || { tail -20 build/$(1)/views_$$$$corner.log; exit 1; }; \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# the memories' typical view, renamed for the fast corner
build/views/%_fast.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed -e 's/^library *( *$*)/library($*_fast)/' $< > $@

# feed points of the top's supplies under the bumps, written from its grid;
# the committed copy in signoff/ must match the grid that the flow builds
$(TOP)/bumps.toml: $(TOP)/3_pdn.def scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $< --out $@

bump-check: $(TOP)/bumps.toml
	@sed 1d $< | cmp -s - <(sed 1d signoff/$(TOP_NAME).bumps.toml) \
	  || { echo "signoff/$(TOP_NAME).bumps.toml differs from the grid: copy $<"; exit 1; }

include handoff.mk

# the whole sign-off of both products, one after the other; PRODUCTS can
# pick one (PRODUCTS=16), and any failure fails the target
PRODUCTS ?= 12 16
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=

signoff:
	@status=0; \
	for columns in $(PRODUCTS); do \
	  $(MAKE) --no-print-directory COLUMNS=$$columns signoff-product || status=1; \
	done; \
	exit $$status

# one product: both levels from their sources to GDS, the sign-off command
# on the slice, then on the top while the project's own checks run, and last
# the IR sum, which reads the runs' reports; every step runs, and any
# failure fails the target
signoff-product: route handoff
	@status=0; failures=""; \
	check() { \
	  name=$$1; shift; \
	  if "$$@" > build/signoff_$$name.log 2>&1; then echo "$$name: pass"; \
	  else status=1; failures="$$failures $$name"; echo "$$name: FAIL"; tail -8 build/signoff_$$name.log; fi; \
	}; \
	run() { \
	  signoff run signoff/$$1.toml -j $$2 $(SIGNOFF_FLAGS) > build/signoff_$$1.log 2>&1; \
	  tail -1 build/signoff_$$1.log; \
	}; \
	verdict() { \
	  tail -1 build/signoff_$$1.log | grep -q "^SIGNOFF PASS" || { status=1; failures="$$failures $$1"; }; \
	}; \
	run $(SLICE_NAME) $(SIGNOFF_CORES); verdict $(SLICE_NAME); \
	run $(TOP_NAME) $(SIGNOFF_CORES) & top=$$!; \
	check floorplan$(SUFFIX) $(MAKE) --no-print-directory target-check; \
	check bumps$(SUFFIX) $(MAKE) --no-print-directory bump-check; \
	check flat_timing$(SUFFIX) $(MAKE) --no-print-directory flat-timing; \
	check scan_shift$(SUFFIX) $(MAKE) --no-print-directory scan-shift-final scan-shift-final-top; \
	check chain_map$(SUFFIX) $(MAKE) --no-print-directory chain-map-check; \
	check bist$(SUFFIX) $(MAKE) --no-print-directory bist-svf; \
	check reset$(SUFFIX) $(MAKE) --no-print-directory reset-gate; \
	wait $$top; \
	verdict $(TOP_NAME); \
	check ir_sum$(SUFFIX) $(MAKE) --no-print-directory ir-sum; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	exit $$status

# stage targets
slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-gpl: $(SLICE)/4_gpl.odb
slice-scan: $(SLICE)/4_scan.odb
slice-place: $(SLICE)/5_place.odb
slice-cts: $(SLICE)/6_cts.odb
slice-grt: $(SLICE)/7_grt.odb
slice-detail-route: $(SLICE)/8_route.odb
slice-eco: $(SLICE)/8_eco.odb
slice-route: $(SLICE)/9_final.odb $(SLICE)/9_final.gds
slice-views: $(SLICE_VIEWS)
top-views: $($(TOP_NAME)_VIEWS_OUT)
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-gpl: $(TOP)/4_gpl.odb
top-scan: $(TOP)/4_scan.odb
top-place: $(TOP)/5_place.odb
top-cts: $(TOP)/6_cts.odb
top-grt: $(TOP)/7_grt.odb
top-detail-route: $(TOP)/8_route.odb
top-eco: $(TOP)/8_eco.odb
top-route: $(TOP)/9_final.odb $(TOP)/9_final.gds

synth: slice-synth top-synth
floorplan: slice-floorplan top-floorplan
pdn: slice-pdn top-pdn
place: slice-place top-place
route: slice-route top-route

# layout pictures of the routed levels: DEF, macro LEFs, width in pixels
layout_picture = QT_QPA_PLATFORM=offscreen PICTURE_WIRES=1 PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(1) MACRO_LEFS="$(2)" \
  PICTURE=$@ PICTURE_WIDTH=$(3) openroad -no_splash -exit scripts/layout_picture.tcl > $(dir $(1))picture.log 2>&1 \
  || { tail -5 $(dir $(1))picture.log; exit 1; }

picture: doc/$(SLICE_NAME)_routed.png doc/$(TOP_NAME)_routed.png

doc/$(SLICE_NAME)_routed.png: $(SLICE)/9_final.def scripts/layout_picture.tcl
	$(call layout_picture,$<,$(PLATFORM_DIR)/lef/fakeram_256x64.lef,700)

doc/$(TOP_NAME)_routed.png: $(TOP)/9_final.def $(SLICE)/$(SLICE_NAME).lef scripts/layout_picture.tcl
	$(call layout_picture,$<,$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(SLICE)/$(SLICE_NAME).lef,900)

# checks of every landing: each step runs whatever failed before it, and
# the two mutation checks run beside the others, five cores each; coverage
# is checked from the RTL freeze on
CI_OUT = build/ci
CI_MUTANT_CORES = 5

ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; failures=""; \
	step() { \
	  name=$$1; shift; start=$$(date +%s); \
	  if "$$@" > $(CI_OUT)/$$name.log 2>&1; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$name"; result=FAIL; \
	    tail -25 $(CI_OUT)/$$name.log; \
	  fi; \
	  echo "$$name: $$result, $$(( $$(date +%s) - start )) s"; \
	}; \
	background() { \
	  name=$$1; shift; \
	  ( start=$$(date +%s); "$$@" > $(CI_OUT)/$$name.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(CI_OUT)/$$name.status ) & \
	}; \
	collect() { \
	  name=$$1; status=1; seconds=0; \
	  [ -f $(CI_OUT)/$$name.status ] && read status seconds < $(CI_OUT)/$$name.status; \
	  if [ "$$status" = 0 ]; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$name"; result=FAIL; \
	    tail -25 $(CI_OUT)/$$name.log; \
	  fi; \
	  echo "$$name: $$result, $$seconds s"; \
	}; \
	rm -f $(CI_OUT)/*.status; \
	background slice_mutants signoff run signoff/im2col_slice.toml --only mutants -j $(CI_MUTANT_CORES) --out $(CI_OUT)/mutants_slice; \
	background top_mutants signoff run signoff/im2col_top.toml --only mutants -j $(CI_MUTANT_CORES) --out $(CI_OUT)/mutants_top; \
	step slice_bench signoff run signoff/im2col_slice.toml --only lock,design,bench,coverage --out $(CI_OUT)/signoff_slice; \
	step top_bench signoff run signoff/im2col_top.toml --only lock,design,bench,coverage --out $(CI_OUT)/signoff_top; \
	step derivative_cases $(MAKE) COLUMNS=16 cases-16-check; \
	step derivative_slice_bench signoff run signoff/im2col_slice_16.toml --only lock,design,bench --out $(CI_OUT)/signoff_slice_16; \
	step derivative_top_design signoff run signoff/im2col_top_16.toml --only lock,design --out $(CI_OUT)/signoff_top_16; \
	step slice_flow $(MAKE) slice-scan; \
	step slice_equivalence $(MAKE) equivalence; \
	step slice_early signoff run signoff/im2col_slice.toml --early $(SLICE)/4_scan.def --out $(CI_OUT)/early_slice; \
	step top_synthesis $(MAKE) top-synth; \
	step top_early signoff run signoff/im2col_top.toml --early $(TOP)/1_synth.v --out $(CI_OUT)/early_top; \
	step floorplan_check $(MAKE) floorplan-check; \
	step floorplan_faults $(MAKE) floorplan-faults floorplan-faults-layout; \
	step constrained_faults $(MAKE) constrained-faults; \
	step target_faults $(PYTHON) tests/target_faults.py targets --out $(CI_OUT)/target_faults; \
	step ir_sum_faults $(PYTHON) tests/target_faults.py ir --out $(CI_OUT)/target_faults; \
	step scan_shift $(MAKE) scan-shift; \
	step model_tests $(PYTHON) -m pytest -q tests; \
	wait; \
	collect slice_mutants; \
	collect top_mutants; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

FORCE:

.PHONY: all synth floorplan pdn place route picture ci bump-check handoff signoff signoff-product FORCE \
  slice-synth slice-floorplan slice-pdn slice-gpl slice-scan slice-place \
  slice-cts slice-grt slice-detail-route slice-eco slice-route slice-views \
  top-synth top-floorplan top-pdn top-gpl top-scan top-place \
  top-cts top-grt top-detail-route top-eco top-route top-views
