# simulations of the routed netlists: the top with the routed slice in its
# four places, from X
GATE_SIM ?= tools/gate_sim.py
RESET_CUT ?= tests/reset_cut.py
GATE_BUILD ?= build/gate
GATE_TOP_NETLIST ?= $(TOP)/9_final.v
GATE_SLICE_NETLIST ?= $(SLICE)/9_final.v
GATE_TOP_CHAINS ?= $(TOP)/scan_chains.txt
GATE_THREADS ?= 4

gate_sim = $(PYTHON) $(GATE_SIM) --netlist $(1) $(GATE_SLICE_NETLIST) \
  --models sim/fakeram_256x128.sv sim/fakeram_256x64.sv --platform-dir $(PLATFORM_DIR) --threads $(GATE_THREADS)

# March C- through the TAP, clean and with one macro's read bit 0 inverted.
# A fault that the bench is not told of must fail it. The masks hold the 24
# fail flags of MBIST_STATUS, bank 0 in bit 0.
GATE_FAULT_SLICE ?= u_slice2.u_line.u_pair_b_low
GATE_FAULT_SLICE_MASK ?= 040000
GATE_FAULT_BANK ?= u_bank5
GATE_FAULT_BANK_MASK ?= 000020
bist_bench = $(call gate_sim,$(GATE_TOP_NETLIST)) --bench tb/bist_gate_tb.sv --out $(GATE_BUILD)/bist \
  --pass-line "BIST GATE PASS"

bist-gate: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST)
	@status=0; \
	$(bist_bench) --name clean || status=1; \
	$(bist_bench) --name slice_fault --plusargs ram_fault=$(GATE_FAULT_SLICE) expect_fail=$(GATE_FAULT_SLICE_MASK) || status=1; \
	$(bist_bench) --name bank_fault --plusargs ram_fault=$(GATE_FAULT_BANK) expect_fail=$(GATE_FAULT_BANK_MASK) || status=1; \
	$(bist_bench) --name unexpected_fault --plusargs ram_fault=$(GATE_FAULT_SLICE) \
	  --expect-fail "^ERROR.*fail flag 1, expected 0" || status=1; \
	exit $$status

# no control output unknown after each reset, on the netlist and on a copy
# in which one flop behind net_wr_ready keeps no reset
GATE_RESET_CUT ?= u_net_write_port.count[0]
GATE_RESET_CUT_OUTPUT ?= net_wr_ready
reset_bench = --bench tb/reset_gate_tb.sv --out $(GATE_BUILD)/reset --pass-line "RESET GATE PASS"

reset-gate: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST)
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

.PHONY: bist-gate reset-gate scan-shift-final scan-shift-final-top
