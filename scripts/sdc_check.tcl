# One level's constraints in one mode, read on the routed level and written
# back by the timer with the timing that they give, so that the flat SDC can
# be compared with its source.
source [file join [file dirname [info script]] sdc_session.tcl]

set mode $::env(SDC_MODE)
set sdc_file $::env(CHECK_SDC)
set out $::env(CHECK_OUT)
set flat [expr {[info exists ::env(CHECK_FLAT)] && $::env(CHECK_FLAT) eq "1"}]

set sdc_commands {
  set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_ideal_network set_ideal_latency
  set_timing_derate set_case_analysis set_logic_zero set_logic_one set_logic_dc
  set_load set_driving_cell set_drive set_input_transition set_fanout_load set_port_fanout_number
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_data_check set_max_time_borrow set_min_pulse_width group_path
  set_max_transition set_max_capacitance set_max_fanout set_operating_conditions
  set_wire_load_model set_wire_load_mode set_resistance
}

if {$flat} {
  # plain SDC: constraints alone, no variable, file or environment of this
  # machine, and nothing that sourcing another file could bring
  set number 0
  foreach line [split [read [set handle [open $sdc_file]]] "\n"] {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string match "#*" $text] || $text eq "set sdc_version 2.1"} {
      continue
    }
    set command [lindex [split $text] 0]
    if {$command ni $sdc_commands} {
      puts "SDC FAIL $mode: $sdc_file line $number is not a constraint: $text"
      exit 1
    }
    if {[regexp {::env|/opt/|\$::|\[(expr|set|info|source)\M} $text]} {
      puts "SDC FAIL $mode: $sdc_file line $number needs this machine or Tcl: $text"
      exit 1
    }
  }
  close $handle
  rename source ::sdc_check_source
  proc source {args} {
    error "the flat SDC sources $args"
  }
  foreach name {SIGNOFF_MODE SDC_NO_DRIVERS} {
    if {[info exists ::env($name)]} {
      unset ::env($name)
    }
  }
  if {[catch {read_sdc $sdc_file} message]} {
    puts "SDC FAIL $mode: $sdc_file does not read: $message"
    exit 1
  }
} else {
  set ::env(SIGNOFF_MODE) $mode
  if {[info exists ::env(SDC_NO_DRIVERS)]} {
    unset ::env(SDC_NO_DRIVERS)
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $out.sdc

# timing that the constraints give, at every corner
set report [open $out.rpt w]
puts $report "mode $mode"
close $report
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
      -format end -digits 2 >> $out.rpt
  }
}
check_setup -verbose >> $out.rpt
report_tns -max -digits 2 >> $out.rpt
report_tns -min -digits 2 >> $out.rpt

# worst slack of the paths from each input bus and to each output bus
proc worst_slack_of {side corner args} {
  set paths [find_timing_paths {*}$args -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buses [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  regsub {\[[0-9]+\]$} $name {} bus
  dict lappend buses [list [get_property $port direction] $bus] $port
}
set table [open $out.ports w]
puts $table [format "%-6s %-24s %-8s %10s %10s" direction port corner setup_ps hold_ps]
dict for {key ports} $buses {
  lassign $key direction bus
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach corner $::env(CORNERS) {
    puts $table [format "%-6s %-24s %-8s %10s %10s" $direction $bus $corner \
      [worst_slack_of max $corner $option $ports] [worst_slack_of min $corner $option $ports]]
  }
}
close $table
set report [open $out.rpt a]
puts -nonewline $report [read [set handle [open $out.ports]]]
close $handle
close $report
puts "SDC READ $mode: $sdc_file"
