source $::env(FLOW_DIR)/common/setup.tcl
set ::clock_tree_built 1
load_stage 9_final
set_propagated_clock [all_clocks]

# one corner a session, on the wires of the routed database
set corner [lindex $::env(CORNERS) 0]
read_spef -corner $corner $build/9_final.spef
read_constraints
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

stage_checks views
