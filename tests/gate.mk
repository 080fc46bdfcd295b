# simulations of the routed netlists: the top with the routed slice in its
# four places, from X
GATE_SIM ?= tools/gate_sim.py
RESET_CUT ?= tests/reset_cut.py
GATE_BUILD ?= build/gate$(SUFFIX)
GATE_TOP_NETLIST ?= $(TOP)/9_final.v
GATE_SLICE_NETLIST ?= $(SLICE)/9_final.v
GATE_TOP_CHAINS ?= $(TOP)/scan_chains.txt
GATE_THREADS ?= 4

# The derivative's benches are those of its patched sources, which name its
# top and expect its ID and IDCODE.
GATE_BENCHES ?= $(if $(SUFFIX),$(SOURCES_16)/tb,tb)
GATE_PACKAGE ?= $(filter %/im2col_pkg.sv,$(RTL))

# the hand-off's test files, those of the derivative in a folder of its own
HANDOFF_TEST = handoff/test$(if $(SUFFIX),/$(TOP_NAME))

gate_sim = $(PYTHON) $(GATE_SIM) --netlist $(1) $(GATE_SLICE_NETLIST) \
  --models sim/fakeram_256x128.sv sim/fakeram_256x64.sv --platform-dir $(PLATFORM_DIR) --threads $(GATE_THREADS)

# March C- through the TAP, replayed from the hand-off's SVF: clean, with one
# macro's read bit 0 inverted, with a fault that the bench is not told of,
# from a file laid out otherwise and from a file whose wait is too short.
# With a fault, the file's compare must fail on that macro's flag alone. The
# masks hold the 24 fail flags of MBIST_STATUS, bank 0 in bit 0.
BIST_SVF ?= $(HANDOFF_TEST)/mbist_march_c.svf
BIST_SVF_CASES = tests/cases/bist_svf$(if $(SUFFIX),/$(TOP_NAME))
BIST_SVF_SHORT ?= $(BIST_SVF_CASES)/mbist_short_wait.svf
BIST_SVF_HAND ?= $(BIST_SVF_CASES)/mbist_hand_written.svf
BIST_SVF_FLAGS ?= $(if $(SUFFIX),--idcode 0x30C2C001 --top $(TOP_NAME))
GATE_FAULT_SLICE ?= u_slice2.u_line.u_pair_b_low
GATE_FAULT_SLICE_MASK ?= 040000
GATE_FAULT_BANK ?= u_bank5
GATE_FAULT_BANK_MASK ?= 000020
bist_bench = $(call gate_sim,$(GATE_TOP_NETLIST)) --bench $(GATE_BENCHES)/bist_gate_tb.sv --out $(GATE_BUILD)/bist \
  --pass-line "BIST GATE PASS"

bist-gate: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) $(BIST_SVF) | $(RTL_SOURCES)
	@status=0; \
	$(bist_bench) --name clean --plusargs svf=$(BIST_SVF) || status=1; \
	$(bist_bench) --name slice_fault --plusargs svf=$(BIST_SVF) ram_fault=$(GATE_FAULT_SLICE) \
	  expect_fail=$(GATE_FAULT_SLICE_MASK) || status=1; \
	$(bist_bench) --name bank_fault --plusargs svf=$(BIST_SVF) ram_fault=$(GATE_FAULT_BANK) \
	  expect_fail=$(GATE_FAULT_BANK_MASK) || status=1; \
	$(bist_bench) --name unexpected_fault --plusargs svf=$(BIST_SVF) ram_fault=$(GATE_FAULT_SLICE) \
	  --expect-fail "^ERROR.*SDR bit 22 \(slice 2 pair_b_low fail flag\): TDO 1, expected 0" || status=1; \
	$(bist_bench) --name hand_written --plusargs svf=$(BIST_SVF_HAND) || status=1; \
	$(bist_bench) --name short_wait --plusargs svf=$(BIST_SVF_SHORT) \
	  --expect-fail "^ERROR.*SDR bit 0 \(DONE\): TDO 0, expected 1" || status=1; \
	exit $$status

# the committed SVF is the generator's, then its runs
bist-svf: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) | $(RTL_SOURCES)
	@mkdir -p $(GATE_BUILD)
	@$(PYTHON) scripts/bist_svf.py $(BIST_SVF_FLAGS) --out $(GATE_BUILD)/mbist_march_c.svf
	@cmp -s $(GATE_BUILD)/mbist_march_c.svf $(BIST_SVF) \
	  || { echo "$(BIST_SVF) differs from what scripts/bist_svf.py writes: make test-handoff"; exit 1; }
	@echo "$(BIST_SVF) is the generator's"
	@$(MAKE) --no-print-directory bist-gate

# every row of the fail-bit map: a fault in that macro alone sets its flag
# alone; a map with two macros swapped must fail both of its rows
MBIST_FAIL_MAP ?= $(HANDOFF_TEST)/mbist_fail_map.csv
MBIST_FAIL_MAP_SWAPPED = tests/cases/bist_svf/mbist_fail_map_swapped.csv

# rows of map $(1), runs named $(2), options $(3), rows expected $(4)
define fail_map_runs
	@mkdir -p $(GATE_BUILD)/bist
	@status=0; rows=0; \
	for row in $$(grep '^[0-9]' $(1) | cut -d, -f2,4); do \
	  flag=$${row%%,*}; instance=$${row#*,}; rows=$$((rows + 1)); \
	  $(bist_bench) --name $(2)_$$flag --plusargs svf=$(BIST_SVF) ram_fault=$${instance//\//.} \
	    expect_fail=$$(printf '%06x' $$((1 << flag))) $(3) > $(GATE_BUILD)/bist/$(2)_$$flag.out 2>&1 \
	    || { status=1; cat $(GATE_BUILD)/bist/$(2)_$$flag.out; }; \
	  echo "flag $$flag, $$instance: $$(tail -1 $(GATE_BUILD)/bist/$(2)_$$flag.out)"; \
	done; \
	[ $$rows -eq $(4) ] || { echo "$(1) has $$rows macros, expected $(4)"; status=1; }; \
	exit $$status
endef

bist-fail-map: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) $(MBIST_FAIL_MAP) $(BIST_SVF) | $(RTL_SOURCES)
	$(call fail_map_runs,$(MBIST_FAIL_MAP),flag,,24)

bist-fail-map-fault: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) $(BIST_SVF) | $(RTL_SOURCES)
	$(call fail_map_runs,$(MBIST_FAIL_MAP_SWAPPED),swapped,--expect-fail "fault injected. but TDO met",2)

# no control output unknown after each reset, on the netlist and on a copy
# in which one flop behind net_wr_ready keeps no reset
GATE_RESET_CUT ?= u_net_write_port.count[0]
GATE_RESET_CUT_OUTPUT ?= net_wr_ready
reset_bench = --bench $(GATE_BENCHES)/reset_gate_tb.sv --out $(GATE_BUILD)/reset --pass-line "RESET GATE PASS"

reset-gate: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) | $(RTL_SOURCES)
	@mkdir -p $(GATE_BUILD)/reset
	@status=0; \
	$(call gate_sim,$(GATE_TOP_NETLIST)) $(reset_bench) --name netlist || status=1; \
	$(PYTHON) $(RESET_CUT) $(GATE_TOP_NETLIST) --flop '$(GATE_RESET_CUT)' --out $(GATE_BUILD)/reset/reset_cut.v \
	  && $(call gate_sim,$(GATE_BUILD)/reset/reset_cut.v) $(reset_bench) --name reset_cut \
	    --expect-fail "^unknown: $(GATE_RESET_CUT_OUTPUT) " || status=1; \
	exit $$status

# scan shift through every chain of the routed netlists
scan-shift-final: $(GATE_SLICE_NETLIST)
	@$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(GATE_SLICE_NETLIST) \
	  SCAN_SHIFT_OUT=$(GATE_BUILD)/scan_shift_slice

scan-shift-final-top: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST)
	@$(MAKE) --no-print-directory scan-shift-top SCAN_SHIFT_TOP_NETLIST=$(GATE_TOP_NETLIST) \
	  SCAN_SHIFT_BLOCK_NETLIST=$(GATE_SLICE_NETLIST) SCAN_SHIFT_TOP_CHAINS=$(GATE_TOP_CHAINS) \
	  SCAN_SHIFT_TOP_OUT=$(GATE_BUILD)/scan_shift_top

# the testbench's scan power runs on the routed netlists of both levels, in
# which scan_out must be known once every chain has flushed. The bench
# shifts for release 1.x's longest top chain, so the derivative's runs take
# the longest chain of its committed map.
SCAN_POWER_MAP = $(if $(SUFFIX),$(HANDOFF_TEST)/$(TOP_NAME)_chains.csv)
SCAN_POWER_FLAGS = $(if $(SUFFIX),scan_cycles=$$(awk -F, '$$3 == "scan_out" { print $$7 }' $(SCAN_POWER_MAP) | sort -n | tail -1))

scan-power-gate: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) $(SCAN_POWER_MAP) | $(RTL_SOURCES)
	@mkdir -p $(GATE_BUILD)/scan_power
	@status=0; \
	for run in scan_shift_power capture_power; do \
	  $(call gate_sim,$(GATE_PACKAGE) $(GATE_TOP_NETLIST)) --bench $(GATE_BENCHES)/im2col_tb.sv --out $(GATE_BUILD)/scan_power \
	    --name $$run --plusargs test=$$run period_ns=1.0 $(SCAN_POWER_FLAGS) --pass-line "BENCH PASS" || status=1; \
	done; \
	exit $$status

# scan chain maps: the committed maps against the routed netlists, and two
# faulty maps, which the check must refuse
CHAIN_MAP = scripts/chain_map.py
GATE_SLICE_CHAINS ?= $(SLICE)/scan_chains.txt
GATE_TOP_DEF ?= $(TOP)/9_final.def
GATE_SLICE_DEF ?= $(SLICE)/9_final.def

chain-map-check: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST)
	@status=0; \
	$(PYTHON) $(CHAIN_MAP) --check $(HANDOFF_TEST)/$(SLICE_NAME)_chains.csv $(GATE_SLICE_NETLIST) \
	  --platform-dir $(PLATFORM_DIR) || status=1; \
	$(PYTHON) $(CHAIN_MAP) --check $(HANDOFF_TEST)/$(TOP_NAME)_chains.csv $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) \
	  --platform-dir $(PLATFORM_DIR) || status=1; \
	$(PYTHON) tests/faulty_chain_maps.py --slice-map $(HANDOFF_TEST)/$(SLICE_NAME)_chains.csv \
	  --top-map $(HANDOFF_TEST)/$(TOP_NAME)_chains.csv --out $(GATE_BUILD)/chain_map || status=1; \
	$(PYTHON) $(CHAIN_MAP) --check $(GATE_BUILD)/chain_map/$(SLICE_NAME)_length.csv $(GATE_SLICE_NETLIST) \
	  --platform-dir $(PLATFORM_DIR) --expect-fail "chain 5, position 1 .*flops [0-9]+ in the map, [0-9]+ in the netlist" || status=1; \
	$(PYTHON) $(CHAIN_MAP) --check $(GATE_BUILD)/chain_map/$(TOP_NAME)_swapped.csv $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) \
	  --platform-dir $(PLATFORM_DIR) --expect-fail "chain 3, position 3 .*partition u_slice2 in the map, u_slice1 in the netlist" || status=1; \
	exit $$status

# the hand-off's test files, written from the routed netlists and layouts
test-handoff: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) $(GATE_TOP_DEF) $(GATE_SLICE_DEF)
	@mkdir -p $(HANDOFF_TEST)
	$(PYTHON) $(CHAIN_MAP) $(GATE_SLICE_NETLIST) --chains $(GATE_SLICE_CHAINS) --platform-dir $(PLATFORM_DIR) \
	  --csv $(HANDOFF_TEST)/$(SLICE_NAME)_chains.csv --rst $(HANDOFF_TEST)/$(SLICE_NAME)_chains.rst
	$(PYTHON) $(CHAIN_MAP) $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) --chains $(GATE_TOP_CHAINS) \
	  --platform-dir $(PLATFORM_DIR) --csv $(HANDOFF_TEST)/$(TOP_NAME)_chains.csv --rst $(HANDOFF_TEST)/$(TOP_NAME)_chains.rst
	$(PYTHON) scripts/mbist_map.py --top-def $(GATE_TOP_DEF) --block-def $(GATE_SLICE_DEF) --platform-dir $(PLATFORM_DIR) \
	  --csv $(HANDOFF_TEST)/mbist_fail_map.csv --rst $(HANDOFF_TEST)/mbist_fail_map.rst
	$(PYTHON) scripts/bist_svf.py $(BIST_SVF_FLAGS) --out $(HANDOFF_TEST)/mbist_march_c.svf

.PHONY: bist-gate bist-svf bist-fail-map bist-fail-map-fault reset-gate scan-shift-final scan-shift-final-top \
  scan-power-gate chain-map-check test-handoff
