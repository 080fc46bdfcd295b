source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source [file join [file dirname $::env(FLOW_DIR)] scripts clock_report.tcl]
set ::clock_tree_built 1
load_stage 6_cts
set_propagated_clock [all_clocks]

# signals from M2 above the cells' M1 pins, clock trunks from M4, both up
# to the level's top layer
set top_layer [top_routing_layer]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# M2 carries the rails and most pin access, M3 the rest of it
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_layer 0.2

global_route -congestion_report_file $build/7_grt.overflow

# repair on global routes, with the port budgets taken from the routed tree
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
set hold_margin 5
# the level may repair slew and capacitance to a margin under the limits,
# in percent, where its extracted wires read more than the global routes
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN)
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_grt.overflow
check_placement

estimate_parasitics -global_routing
report_clock_tree $build/7_grt.clock
report_stage 7_grt

write_stage 7_grt
