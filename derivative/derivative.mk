# the 16-column derivative: the sources with the derivative's patch, in a
# copy that the levels of COLUMNS=16 build from
SOURCES_16 = build/im2col_16/src
SOURCES_16_DONE = build/im2col_16/src.done
PATCHES_16 = derivative/columns_16.patch
RTL_16_ADDED = $(shell sed -n 's|^+++ b/\(rtl/[a-z0-9_]*\.sv\)$$|\1|p' $(PATCHES_16))
RTL_16 = $(SOURCES_16)/rtl/im2col_pkg.sv \
  $(addprefix $(SOURCES_16)/,$(sort $(filter-out rtl/im2col_pkg.sv,$(wildcard rtl/*.sv) $(RTL_16_ADDED))))

build/im2col_16/src.stamp: FORCE
	@$(call stamp,sources 16) $(PATCHES_16) $(BASE_RTL) $(wildcard tb/*.sv) $(wildcard sim/*.sv) \
	  $(wildcard model/*.py)

$(SOURCES_16_DONE): build/im2col_16/src.stamp
	@rm -rf $(SOURCES_16)
	@mkdir -p $(SOURCES_16)
	@cp -r rtl tb sim model $(SOURCES_16)/
	@for patch in $(PATCHES_16); do patch -s --no-backup-if-mismatch -p1 -d $(SOURCES_16) < $$patch || exit 1; done
	@touch $@

sources-16: $(SOURCES_16_DONE)

# the bench's cases at 16 columns, which the model writes from the patched
# package; the check writes them again and compares
CASES_16 = tests/cases_16

cases-16: $(SOURCES_16_DONE)
	$(PYTHON) $(SOURCES_16)/model/make_cases.py --out $(CASES_16)

cases-16-check: $(SOURCES_16_DONE)
	@rm -rf build/im2col_16/cases
	@$(PYTHON) $(SOURCES_16)/model/make_cases.py --out build/im2col_16/cases > /dev/null
	@diff -r -q build/im2col_16/cases $(CASES_16) \
	  || { echo "$(CASES_16) differs from what the model writes at 16 columns: make cases-16"; exit 1; }
	@echo "$(CASES_16) is the model's at 16 columns"

# the testbench's runs on the derivative's RTL
BENCH_16_RUNS = workload groups stride dilation backpressure limits random core_reset other_resets arbitration \
  registers bist_fault bist_status

bench-16: $(SOURCES_16_DONE)
	@$(MAKE) --no-print-directory bench BENCH_BUILD=build/im2col_16/tb BENCH_DESIGN="$(RTL_16)" \
	  BENCH_SOURCES="$(addprefix $(SOURCES_16)/tb/,im2col_tb.sv peak_grants.sv bist_status_timing.sv)" \
	  BENCH_RUNS="$(BENCH_16_RUNS)"

.PHONY: sources-16 cases-16 cases-16-check bench-16
