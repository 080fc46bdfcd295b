# The constraints of one level and mode as plain SDC: the source is read on
# the routed level as sign-off reads it, and every constraint that it sets
# is written again with its values, its objects and the comments above it.
source [file join [file dirname [info script]] sdc_session.tcl]

set mode $::env(SDC_MODE)
set source_sdc [file normalize $::env(SOURCE_SDC)]
set out_path $::env(OUT_SDC)
set source_name $::env(SOURCE_SDC)
set netlist_name $::env(NETLIST)

namespace eval flat {
  variable records {}
  variable queries
  array set queries {}
  variable source_file {}
}

# the line of the source that made this call, or -1 for a call from elsewhere
proc flat::source_line {depth} {
  variable source_file
  set frame [info frame [expr {-1 - $depth}]]
  if {[dict get $frame type] ne "source" || ![dict exists $frame file]
      || [file normalize [dict get $frame file]] ne $source_file} {
    return -1
  }
  return [dict get $frame line]
}

# constraints
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_ideal_network set_ideal_latency
  set_timing_derate set_case_analysis set_logic_zero set_logic_one set_logic_dc
  set_load set_driving_cell set_drive set_input_transition set_fanout_load set_port_fanout_number
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_data_check set_max_time_borrow set_min_pulse_width group_path
  set_max_transition set_max_capacitance set_max_fanout set_units set_operating_conditions
  set_wire_load_model set_wire_load_mode set_resistance
}
foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::flat::original_$command
  proc ::$command {args} [format {
    set line [::flat::source_line 1]
    if {$line >= 0} {
      lappend ::flat::records [list $line %1$s $args]
    }
    # OpenSTA reads the calling lines as lists, which {*} is not
    eval [linsert $args 0 ::flat::original_%1$s]
  } $command]
}

# queries; ports, clocks and library cells keep their patterns, pins, cells
# and nets are written out by name
set query_commands {get_ports get_clocks get_lib_cells get_pins get_cells get_nets all_inputs all_outputs all_clocks}
foreach command $query_commands {
  rename ::$command ::flat::original_$command
  proc ::$command {args} [format {
    set found [eval [linsert $args 0 ::flat::original_%1$s]]
    if {[::flat::source_line 1] >= 0 && $found ne ""} {
      set ::flat::queries($found) [::flat::query_text %1$s $args $found]
    }
    return $found
  } $command]
}

proc flat::query_text {command words found} {
  if {$command in {get_pins get_cells get_nets}} {
    return [objects_text $found]
  }
  foreach word $words {
    if {[string is list $word] && [object_kind [lindex $word 0]] ne ""} {
      return [objects_text $found]
    }
  }
  set text "\[$command"
  foreach word $words {
    append text " " [word_text $word]
  }
  return "$text\]"
}

proc flat::word_text {word} {
  if {[regexp {^[-+A-Za-z0-9_.:/*]+$} $word]} {
    return $word
  }
  return "{$word}"
}

proc flat::object_kind {word} {
  if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $word -> kind]} {
    return $kind
  }
  return ""
}

# object handles as a query of their names; the names are written in braces,
# where the hierarchy's dots, brackets and dollar signs stay literal
proc flat::objects_text {handles} {
  set kind [object_kind [lindex $handles 0]]
  set names {}
  foreach handle $handles {
    if {[object_kind $handle] ne $kind} {
      error "flat_sdc: a list mixes [object_kind $handle] with $kind"
    }
    if {$kind eq "LibertyCell"} {
      lappend names "[get_name [$handle liberty_library]]/[get_name $handle]"
    } elseif {$kind eq "Clock"} {
      lappend names [get_name $handle]
    } else {
      lappend names [get_full_name $handle]
    }
  }
  set query [dict get {Pin get_pins Port get_ports Clock get_clocks Instance get_cells Net get_nets
    LibertyCell get_lib_cells} $kind]
  return "\[$query {[join [lsort -unique $names] { }]}\]"
}

proc flat::argument_text {word} {
  variable queries
  if {[info exists queries($word)]} {
    return $queries($word)
  }
  if {$word ne "" && [string is list $word] && [object_kind [lindex $word 0]] ne ""} {
    return [objects_text $word]
  }
  if {$word eq ""} {
    return "{}"
  }
  return [word_text $word]
}

# the source as sign-off reads it after the clock tree
set ::env(SIGNOFF_MODE) $mode
if {[info exists ::env(SDC_NO_DRIVERS)]} {
  unset ::env(SDC_NO_DRIVERS)
}
set ::clock_tree_built 1
set flat::source_file $source_sdc
set sdc_mode $mode
if {[catch {source $source_sdc} message]} {
  puts "SDC FAIL $mode: $source_sdc does not read: $message"
  puts $::errorInfo
  exit 1
}
set_propagated_clock [all_clocks]

# comments of the source: the label that opens a paragraph, and the comment
# nearest above each constraint within its paragraph
set lines [split [read [set handle [open $source_sdc]]] "\n"]
close $handle

proc comment_lines {lines first} {
  set block {}
  foreach text [lrange $lines $first end] {
    set text [string trim $text]
    if {![string match "#*" $text]} {
      break
    }
    lappend block $text
  }
  return $block
}

# first lines of the comment blocks to write above the constraint at line
proc comments_above {lines line} {
  set nearest ""
  set opening ""
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {$text eq ""} {
      break
    }
    if {[string match "#*" $text]} {
      while {$index > 0 && [string match "#*" [string trim [lindex $lines [expr {$index - 1}]]]]} {
        incr index -1
      }
      if {$nearest eq ""} {
        set nearest $index
      }
      set opening $index
    }
  }
  set blocks {}
  if {$opening ne "" && $opening != $nearest
      && ($opening == 0 || [string trim [lindex $lines [expr {$opening - 1}]]] eq "")} {
    lappend blocks $opening
  }
  if {$nearest ne ""} {
    lappend blocks $nearest
  }
  return $blocks
}

# budgets that count from a reference pin name the clock's mean arrival
proc reference_note {clock} {
  set times {}
  foreach corner $::env(CORNERS) {
    lappend times "$corner [format %.1f [mean_clock_arrival $clock $corner]]"
  }
  return "# the registers' mean arrival of $clock, ps: [join $times {, }]"
}

set out [open $out_path w]
puts $out "# generated by scripts/flat_sdc.tcl from $source_name, mode $mode, on $netlist_name"
puts $out "set sdc_version 2.1"
puts $out "set_units -time ps -capacitance fF"
set written {}
set noted {}
set propagated 0
set clocked 0
set clock_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition}
foreach record $flat::records {
  lassign $record line command words
  if {!$propagated && $clocked && $command ni $clock_commands} {
    puts $out ""
    puts $out "# clocks are timed through the routed trees"
    puts $out "set_propagated_clock \[all_clocks\]"
    set propagated 1
  }
  if {$command in {create_clock create_generated_clock}} {
    set clocked 1
  }
  set blocks [comments_above $lines $line]
  set fresh {}
  foreach first $blocks {
    if {$first ni $written} {
      lappend fresh $first
    }
  }
  if {[llength $fresh] > 0 && [lindex $fresh 0] == [lindex $blocks 0]} {
    puts $out ""
  }
  foreach first $fresh {
    puts $out [join [comment_lines $lines $first] "\n"]
    lappend written $first
  }
  set text $command
  foreach word $words {
    append text " " [flat::argument_text $word]
  }
  if {[regexp -- {-reference_pin} $text] && [regexp -- {-clock (\S+)} $text -> clock] && $clock ni $noted
      && [info commands mean_clock_arrival] ne ""} {
    puts $out [reference_note $clock]
    lappend noted $clock
  }
  puts $out $text
}
close $out
puts "SDC WRITTEN $out_path: [llength $flat::records] constraints"
