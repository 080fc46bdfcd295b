THREADS ?= 4
SEED ?= 1

SYNTHESIS_TOOL = gatesyn
LAYOUT_TOOL = laypnr

# synthesis of top $(1) into folder $(2), with its settings in the environment
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl > $(2)/1_synth.log 2>&1

# layout script $(1) with log $(2)
# The run stops on a constraint that matches nothing and on any value that
# the tool would drop or guess. Four messages pass. STA-1556 is raised by
# the end checks, which time the first scene, the slow corner, as meant.
# STA-3793 is the top's tied scan inputs and position pins of the slices.
# STA-9764 counts an end that only a set_max_delay bounds, such as a reset
# synchronizer's first stage, as unconstrained, so the flow's own check
# judges each end that it names. DRT-9890 is the router's notice that no
# step holds the M5 and Pad density rules of the technology LEF; the kit has
# no metal fill, and the layout's DRC at sign-off judges density.
LAYOUT_ALLOW = STA-1556,STA-3793,STA-9764,DRT-9890
layout = LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) \
  --no-guess --allow $(LAYOUT_ALLOW)$(3) --run-record $(2:.log=.record.json) -log $(2) $(1) > /dev/null

# The floorplan also passes STA-3294. The scan swap makes every flop anew,
# which drops an exception that names one (the 16-column top's crossing of
# the BIST result), and the swap then reads the constraints again.
SCAN_SWAP_ALLOW = ,STA-3294

# Timing views also pass LPN-0006: a view leaves out the exceptions with
# -through or -to (the top's crossings), which only makes it stricter.
VIEW_ALLOW = ,LPN-0006

# The ECO's sizing of chain-end latches also passes STA-3192. A clock buffer
# that it adds joins a net whose extracted wires lack the new pin, and the
# timer estimates that net until the changed nets are routed and extracted
# again.
ECO_LATCH_ALLOW = ,STA-3192

tool_versions:
	@for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) eqcheck poppy; do $$tool --version | head -1; done

.PHONY: tool_versions
