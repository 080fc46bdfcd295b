source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set ::clock_tree_built 1
load_stage 8_eco
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
read_spef -corner $corner $build/8_eco.spef
read_constraints
set_propagated_clock [all_clocks]
set delay [expr {$corner eq "fast" ? "min" : "max"}]

# the new flops by their output nets, and the flops after them in the chains
set flops {}
foreach net_name {u_bist_report.done_delay_n u_bist_report.done_report_n u_bist_report.fail_report_n
    u_regfile.u_bist_done_sync.stage1_n u_regfile.u_bist_done_sync.stage2_n
    u_regfile.u_bist_fail_sync.stage1_n u_regfile.u_bist_fail_sync.stage2_n} {
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
  lappend flops [list $net_name [get_cells -of_objects $driver]]
}
lappend flops [list "chain after the core flops" [get_cells {u_mbist_controller.u_engine.fail[5]$_SDFFE_PP0P_}]]
lappend flops [list "chain after the apb flops" [get_cells {u_regfile.layer_base[17]$_SDFFE_PP0P_}]]

# clock arrival at each flop, and the worst path into its D and SI
set report [open $::env(REPORT) w]
puts $report [format "%-40s %-12s %-22s %10s %10s %10s" register cell clock_net arrival_ps d_slack_ps si_slack_ps]
foreach item $flops {
  lassign $item label cell
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$corner eq "fast"} {
    set arrival [get_property $clock_pin arrival_min_rise]
  }
  set slacks {}
  foreach pin_name {D SI} {
    set path [find_timing_paths -path_delay $delay -corner $corner -to [get_pins -of_objects $cell -filter "name == $pin_name"]]
    lappend slacks [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
  }
  puts $report [format "%-40s %-12s %-22s %10.1f %10s %10s" $label [get_full_name $cell] \
    [get_full_name [get_nets -of_objects $clock_pin]] $arrival {*}$slacks]
}
close $report
stage_checks 8_eco_check
