MUTANT_BUILD ?= build/mutants
MUTANT_SECONDS ?= 300

# surviving mutants of the sign-off draw that no output can show, each a patch
# on rtl/ and the module or harness over which the proof runs
MUTANT_PROOFS ?= slice_2 top_32

slice_2_TOP = window_load
slice_2_FILES = rtl/im2col_pkg.sv rtl/window_load.sv

top_32_TOP = slot_rows_harness
top_32_FILES = rtl/im2col_pkg.sv rtl/row_walk.sv rtl/slot_tags.sv rtl/tap_sequence.sv \
  formal/mutants/slot_rows_harness.sv

# a mutant that changes behaviour, for seeing the target fail:
# make mutant-proofs MUTANT_PROOFS=top_108
top_108_TOP = slot_tags
top_108_FILES = rtl/im2col_pkg.sv rtl/slot_tags.sv

# the fetch-done slots over the whole slice, its inputs held to the rules at
# its ports, with stand-ins for the line-buffer macros and the clock gates;
# neither is decided: make mutant-proofs MUTANT_PROOFS="slice_107 top_110"
SLICE_PROOF_FILES = rtl/im2col_pkg.sv rtl/clock_gate.sv rtl/fill_buffer.sv rtl/im2col_slice.sv rtl/layer_setup.sv \
  rtl/line_buffer.sv rtl/mbist_engine.sv rtl/pad_formatter.sv rtl/row_fetch.sv rtl/row_walk.sv rtl/slot_tags.sv \
  rtl/sram_256x64.sv rtl/tap_select.sv rtl/tap_sequence.sv rtl/window_array.sv rtl/window_load.sv \
  formal/mutants/slice_cells.sv formal/mutants/slice_port_harness.sv
slice_107_TOP = slice_port_harness
slice_107_FILES = $(SLICE_PROOF_FILES)
top_110_TOP = slice_port_harness
top_110_FILES = $(SLICE_PROOF_FILES)

# a difference found, or no answer in the time given, fails the target
mutant-proofs:
	@mkdir -p $(MUTANT_BUILD)
	@failed=0; \
	$(foreach p,$(MUTANT_PROOFS),$(PYTHON) formal/mutants/prove.py --top $($(p)_TOP) \
	  --patch formal/mutants/$(p).patch --files $($(p)_FILES) --out $(MUTANT_BUILD)/$(p) \
	  --seconds $(MUTANT_SECONDS) || failed=$$((failed + 1));) \
	echo "mutant proofs: $$failed of $(words $(MUTANT_PROOFS)) not proved"; test $$failed -eq 0

# the simulation check of the top_32 proof's assumption must refuse live rows
# of one group that agree in their low seven bits
slot-rows-check-faults:
	$(PYTHON) tests/slot_rows_faults.py --out $(MUTANT_BUILD)/slot_rows_faults

.PHONY: mutant-proofs slot-rows-check-faults
