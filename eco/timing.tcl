source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set ::clock_tree_built 1
load_stage 8_eco
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
read_spef -corner $corner $build/8_eco.spef
read_constraints
set_propagated_clock [all_clocks]

# slack at every input of the used spares, the cells whose inputs changed
# and the flops after the new ones in the chains, in one mode at one corner: setup at the slow one, hold at the fast
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set report [open $::env(REPORT) w]
puts $report [format "%s %s %s worst %.1f ps" $::env(SIGNOFF_MODE) [expr {$corner eq "fast" ? "hold" : "setup"}] $corner [worst_slack -$delay -corner $corner]]
set changed {}
set roles [open $build/eco_changes.tsv]
gets $roles
while {[gets $roles line] >= 0} {
  lappend changed [get_cells [lindex [split $line "\t"] 0]]
}
close $roles
foreach name {u_regfile.apb_prdata[0]* u_regfile.apb_prdata[8]* u_regfile.apb_prdata[9]* u_jtag_tap.data_shift[28]* u_jtag_tap.data_shift[29]* u_mbist_controller.u_engine.fail[5]* u_regfile.layer_base[17]*} {
  lappend changed [get_cells $name]
}
foreach cell $changed {
  foreach end [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -through $end -group_path_count 1] {
      puts $report [format "%-60s %8.1f" [get_full_name $end] [get_property $path slack]]
    }
  }
}
close $report
stage_checks 8_eco_check
