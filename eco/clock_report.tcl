source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source [file join [file dirname $::env(FLOW_DIR)] scripts clock_report.tcl]
set ::clock_tree_built 1
load_stage 9_final
set_propagated_clock [all_clocks]

# the clock trees of the changed top, on its extracted wires, as the final
# stage of the flow reports them
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/9_final.spef
}
read_constraints
set_propagated_clock [all_clocks]
report_clock_tree $build/9_final.clock
stage_checks 8_eco_check
