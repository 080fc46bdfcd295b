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

# slack at every input of the used spares, the cells whose inputs changed
# and the flops after the new ones in the chains: setup at the slow corner,
# hold at the fast
set report [open $::env(ENDS_REPORT) w]
puts $report [format "%s %s %s worst %.1f ps" $::env(SIGNOFF_MODE) [expr {$corner eq "fast" ? "hold" : "setup"}] $corner [worst_slack -$delay -corner $corner]]
set changed {}
set roles [open $build/eco_changes.tsv]
gets $roles
while {[gets $roles line] >= 0} {
  lappend changed [get_cells [lindex [split $line "\t"] 0]]
}
close $roles
foreach name {u_regfile.apb_prdata[0]* u_regfile.apb_prdata[8]* u_regfile.apb_prdata[9]* u_jtag_tap.data_shift[28]* u_jtag_tap.data_shift[29]*
    u_mbist_controller.u_engine.chunk_error[13]* u_mbist_controller.done$* u_mbist_controller.fail[9]* u_regfile.layer_base[17]*
    u_regfile.layer_base[11]* u_regfile.apb_prdata[22]* u_regfile.apb_prdata[2]$*} {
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

# the new flops by their output nets, and the flops after them in the chains
set flops {}
foreach net_name {u_bist_report.done_delay_n u_bist_report.done_report_n u_bist_report.fail_report_n
    u_regfile.u_bist_done_sync.stage1_n u_regfile.u_bist_done_sync.stage2_n
    u_regfile.u_bist_fail_sync.stage1_n u_regfile.u_bist_fail_sync.stage2_n} {
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
  lappend flops [list $net_name [get_cells -of_objects $driver]]
}
foreach name {u_mbist_controller.u_engine.chunk_error[13]$_SDFF_PP0_ u_mbist_controller.done$_SDFFE_PP0P_
    u_mbist_controller.fail[9]$_SDFFE_PP0P_ u_regfile.layer_base[17]$_SDFFE_PP0P_ u_regfile.layer_base[11]$_SDFFE_PP0P_
    u_regfile.apb_prdata[22]$_SDFFE_PP0P_ u_regfile.apb_prdata[2]$_SDFFE_PP0P_} {
  lappend flops [list "next in chain: [lindex [split $name $] 0]" [get_cells $name]]
}

# clock arrival at each flop, and the worst path into its D and SI
set report [open $::env(FLOPS_REPORT) w]
puts $report [format "%-54s %-12s %-22s %10s %10s %10s" register cell clock_net arrival_ps d_slack_ps si_slack_ps]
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
  puts $report [format "%-54s %-12s %-22s %10.1f %10s %10s" $label [lindex [split [get_full_name $cell] $] 0] \
    [get_full_name [get_nets -of_objects $clock_pin]] $arrival {*}$slacks]
}
close $report
stage_checks 8_eco_check
