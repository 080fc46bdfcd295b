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

# a difference found, or no answer in the time given, fails the target
mutant-proofs:
	@mkdir -p $(MUTANT_BUILD)
	@failed=0; \
	$(foreach p,$(MUTANT_PROOFS),$(PYTHON) formal/mutants/prove.py --top $($(p)_TOP) \
	  --patch formal/mutants/$(p).patch --files $($(p)_FILES) --out $(MUTANT_BUILD)/$(p) \
	  --seconds $(MUTANT_SECONDS) || failed=$$((failed + 1));) \
	echo "mutant proofs: $$failed of $(words $(MUTANT_PROOFS)) not proved"; test $$failed -eq 0

.PHONY: mutant-proofs
