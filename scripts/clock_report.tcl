# A register's arrival is the middle of its early and late rise, as the port
# budgets take it. The tree's figures are those of the core clock.
proc clock_pin_arrival {pin corner {clock_name {}}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  # a falling-edge register reads "---" for the rising edge; a pin that two
  # clocks reach lists both
  foreach {match clock early late} [regexp -all -inline {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    if {[string is double -strict $early] && [string is double -strict $late]
        && ($clock_name eq {} || $clock eq $clock_name)} {
      return [list $clock $early $late]
    }
  }
  return {}
}

proc clock_statistics {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 0 0 0}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count [lindex $sorted 0] [lindex $sorted end] $mean]
}

# clock pins of the flops, without the memories and blocks that the timer
# also counts as registers
proc flop_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_register_arrival {corner {clock_name {}}} {
  set middles {}
  foreach pin [flop_clock_pins] {
    set arrival [clock_pin_arrival $pin $corner]
    if {$arrival ne {}} {
      lassign $arrival clock early late
      if {$clock_name ne {} && $clock ne $clock_name} {
        continue
      }
      lappend middles [expr {($early + $late) / 2}]
    }
  }
  return [lindex [clock_statistics $middles] 3]
}

proc port_register_cells {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
      dict set cells [get_full_name [get_cells -of_objects $end]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    dict set cells [get_full_name [get_cells -of_objects $start]] 1
  }
  return $cells
}

proc report_clock_tree {file} {
  set out [open $file w]
  set flops [flop_clock_pins]
  set memories {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[llength [get_property $pin clocks]] > 0} {
        lappend memories $pin
      }
    }
  }
  set port_cells [port_register_cells]

  foreach corner $::env(CORNERS) {
    set middles {}
    set lates {}
    set middle_of {}
    foreach pin $flops {
      set arrival [clock_pin_arrival $pin $corner]
      if {$arrival eq {}} {
        continue
      }
      lassign $arrival clock early late
      if {$clock ne "clk"} {
        continue
      }
      set middle [expr {($early + $late) / 2}]
      lappend middles $middle
      lappend lates $late
      dict set middle_of [get_full_name $pin] $middle
    }
    lassign [clock_statistics $middles] count least most mean
    lassign [clock_statistics $lates] - - latest -
    puts $out [format "corner %s registers %d" $corner $count]
    puts $out [format "  insertion_mean_ps %.1f\n  insertion_min_ps %.1f\n  insertion_max_late_ps %.1f" \
      $mean $least $latest]
    puts $out [format "  spread_ps %.1f" [expr {$most - $least}]]

    foreach pin $memories {
      set arrival [clock_pin_arrival $pin $corner]
      if {$arrival eq {}} {
        puts $out "  memory [get_full_name $pin] unclocked"
        continue
      }
      lassign $arrival clock early late
      puts $out [format "  memory %s %.1f ps from the mean" [get_full_name $pin] \
        [expr {($early + $late) / 2 - $mean}]]
    }

    set worst 0.0
    set worst_name {}
    set port_count 0
    foreach pin $flops {
      set name [get_full_name $pin]
      if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]
          || ![dict exists $middle_of $name]} {
        continue
      }
      incr port_count
      set offset [expr {[dict get $middle_of $name] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    puts $out [format "  port_registers %d, farthest %.1f ps from the mean (%s)" $port_count $worst $worst_name]
  }

  set slew 0.0
  set slew_pin {}
  foreach pin [concat $flops $memories] {
    set pin_slew [get_property $pin actual_rise_transition_max]
    if {$pin_slew > $slew} {
      set slew $pin_slew
      set slew_pin [get_full_name $pin]
    }
  }
  puts $out [format "clock_pin_slew_max_ps %.1f (%s)" $slew $slew_pin]

  foreach corner $::env(CORNERS) {
    puts $out "skew $corner"
    with_output_to_variable text [list report_clock_skew -corner $corner -digits 1]
    puts $out $text
    with_output_to_variable text [list report_clock_skew -hold -corner $corner -digits 1]
    puts $out $text
  }
  close $out
}
