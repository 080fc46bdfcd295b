# testbench runs in Verilator, as the sign-off bench check builds them

VERILATOR ?= verilator
BENCH_BUILD ?= build/tb
BENCH_TOP := im2col_tb
BENCH_PERIOD_NS ?= 1.0
BENCH_DESIGN ?= rtl/im2col_pkg.sv $(filter-out rtl/im2col_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard sim/*.sv))
BENCH_SOURCES ?= tb/im2col_tb.sv tb/peak_grants.sv tb/bist_status_timing.sv
BENCH_RUNS ?= workload groups stride dilation backpressure limits random core_reset other_resets arbitration registers bist_fault \
  bist_status scan_shift_power capture_power
BENCH_SEED ?= 1
# The second fault of bist_fault starts after the first run and its STATUS
# read.
BENCH_FAULT_NEXT_NS ?= 100000
BENCH_FLAGS ?=

$(BENCH_BUILD)/V$(BENCH_TOP): $(BENCH_DESIGN) $(BENCH_MODELS) $(BENCH_SOURCES) tb/scan_power.svh
	mkdir -p $(BENCH_BUILD)
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  $(BENCH_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD) -o V$(BENCH_TOP) \
	  $(BENCH_DESIGN) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || (tail -40 $(BENCH_BUILD)/build.log; exit 1)

.PHONY: bench-build bench
bench-build: $(BENCH_BUILD)/V$(BENCH_TOP)

# each run must end with BENCH PASS; every run is tried before the result
bench: $(BENCH_BUILD)/V$(BENCH_TOP)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args="+test=$$run"; \
	  if [ $$run = backpressure ]; then args="$$args +seed=$(BENCH_SEED)"; fi; \
	  if [ $$run = bist_fault ]; then args="$$args +ram_fault=u_slice1.*u_pair_b_high +ram_fault_next=u_slice0.*u_pair_a_low +ram_fault_next_ns=$(BENCH_FAULT_NEXT_NS)"; fi; \
	  start=$$(date +%s%N); \
	  $(BENCH_BUILD)/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$run.log 2>&1; \
	  end=$$(date +%s%N); \
	  last=$$(grep -v '^- ' $(BENCH_BUILD)/$$run.log | tail -n 1); \
	  printf '%-14s %6.2f s  %s\n' $$run $$(awk "BEGIN { print ($$end - $$start) / 1e9 }") "$$last"; \
	  grep -h '^FIGURE' $(BENCH_BUILD)/$$run.log | sed 's/^/               /'; \
	  if [ "$$last" != "BENCH PASS" ]; then status=1; grep -h -m 12 -E 'ERROR|%Error' $(BENCH_BUILD)/$$run.log; fi; \
	done; \
	exit $$status

# the same runs in Poppy, four-state, as a cross-check of the Verilator runs
POPPY ?= poppy

$(BENCH_BUILD)/poppy.f: $(BENCH_DESIGN) $(BENCH_MODELS) $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(BENCH_DESIGN) $(BENCH_MODELS) $(BENCH_SOURCES) > $@

.PHONY: bench-poppy
bench-poppy: $(BENCH_BUILD)/poppy.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args="+test=$$run"; \
	  if [ $$run = backpressure ]; then args="$$args +seed=$(BENCH_SEED)"; fi; \
	  if [ $$run = bist_fault ]; then args="$$args +ram_fault=u_slice1.*u_pair_b_high +ram_fault_next=u_slice0.*u_pair_a_low +ram_fault_next_ns=$(BENCH_FAULT_NEXT_NS)"; fi; \
	  $(POPPY) sim -f $(BENCH_BUILD)/poppy.f --top $(BENCH_TOP) --timescale 1ns/1ps --threads 2 --build-threads 2 \
	    $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$run.poppy.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_BUILD)/$$run.poppy.log | tail -n 1); \
	  printf '%-14s %s\n' $$run "$$last"; \
	  if [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status
