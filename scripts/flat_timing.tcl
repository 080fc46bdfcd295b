set mode $::env(FLAT_MODE)
set report_dir $::env(REPORT_DIR)
set slice_count 4
file mkdir $report_dir

# every input is there before anything is read
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF TOP_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FLAT FAIL $mode: input $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}]) is missing"
    exit 1
  }
}
foreach name {LEVEL SLICE_LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT FAIL $mode: the level names are not given ($name)"
    exit 1
  }
}

# libraries at the slow and fast corners, the memories' typical view at both
source $::env(FLOW_DIR)/common/setup.tcl
read_cell_libraries

# both levels' netlists, the slice resolved from its own netlist
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -hier -no_black_boxes $::env(LEVEL)]} {
  puts "FLAT FAIL $mode: the netlists leave cells without a model"
  exit 1
}
set slices [get_cells -quiet -filter "ref_name == $::env(SLICE_LEVEL)" *]
if {[llength $slices] != $slice_count} {
  puts "FLAT FAIL $mode: [llength $slices] slices in the top netlist, expected $slice_count"
  exit 1
}

# each level's extracted wires at each corner; a net across the boundary
# takes both parts. The top is read last, because the other order leaves the
# slices' tied position inputs without a driver in their wires.
foreach corner $::env(CORNERS) {
  foreach slice $slices {
    read_spef -corner $corner -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
  read_spef -corner $corner $::env(TOP_SPEF)
}
report_parasitic_annotation

# The top's constraints in this mode, after the tree as at sign-off. They
# do not hold the slices' BIST select, so in mbist the slices' functional
# paths into their macros are timed beside the BIST ones.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# on-chip variation, and the line-buffer macros' own derate, which the top's
# constraints leave at the standard one because only the slice's name them
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

proc path_line {end} {
  format "%9.1f  %s -> %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set table [open $report_dir/flat_$mode.txt w]
set paths [open $report_dir/flat_${mode}_paths.txt w]
set failures {}
puts $table "mode $mode"
puts $table [format "%-6s %12s %12s %12s %12s" corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps]
foreach corner $::env(CORNERS) {
  set setup_wns [worst_slack -max -corner $corner]
  set setup_tns [total_negative_slack -max -corner $corner]
  set hold_wns [worst_slack -min -corner $corner]
  set hold_tns [total_negative_slack -min -corner $corner]
  if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
    lappend failures "no timed path at $corner"
    continue
  }
  puts $table [format "%-6s %12.1f %12.1f %12.1f %12.1f" $corner [expr {$setup_wns + 0.0}] [expr {$setup_tns + 0.0}] \
    [expr {$hold_wns + 0.0}] [expr {$hold_tns + 0.0}]]
  if {$setup_wns < 0} {
    lappend failures "setup $corner [format %.1f $setup_wns] ps"
  }
  if {$hold_wns < 0} {
    lappend failures "hold $corner [format %.1f $hold_wns] ps"
  }
}

# worst paths across each slice's boundary, in either direction; the clock
# pin is left out, since no data path passes it
proc boundary_pins {pattern} {
  set pins {}
  foreach pin [get_pins $pattern] {
    if {[get_property $pin name] ne "clk"} {
      lappend pins $pin
    }
  }
  return $pins
}

puts $table "worst paths, and worst paths across the slice boundary (slack in ps)"
foreach corner $::env(CORNERS) {
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $ends] > 0} {
      puts $table [format "%-6s %-8s %-5s %s" $corner all $check [path_line [lindex $ends 0]]]
    }
  }
  foreach slice $slices {
    set name [get_full_name $slice]
    foreach side {max min} check {setup hold} {
      set ends [find_timing_paths -through [boundary_pins $name/*] -path_delay $side -corner $corner \
        -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        lappend failures "no $check path across $name at $corner"
        continue
      }
      puts $table [format "%-6s %-8s %-5s %s" $corner $name $check [path_line [lindex $ends 0]]]
    }
  }
  foreach side {max min} check {setup hold} {
    puts $paths "$check at $corner, worst paths across the slice boundary"
    with_output_to_variable text [list report_checks -through [boundary_pins u_slice*/*] -path_delay $side \
      -corner $corner -group_path_count 5 -sort_by_slack -format full_clock]
    puts $paths $text
  }
}
close $paths

# ends timed in this mode, and the registers behind the clock gates, each of
# which must end a timed path
set registers {}
foreach inst [all_registers] {
  dict set registers [get_full_name $inst] 1
}
set gated {}
set gate_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "direction == output"]
foreach inst [get_fanout -from $gate_outputs -only_cells -endpoints_only -trace_arcs all] {
  if {[dict exists $registers [get_full_name $inst]]} {
    dict set gated [get_full_name $inst] 0
  }
}
foreach side {max min} {
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    dict set ends [get_full_name $pin] 1
    set inst [get_cells -quiet -of_objects $pin]
    if {[llength $inst] == 1 && [dict exists $gated [get_full_name $inst]]} {
      dict set gated [get_full_name $inst] 1
    }
  }
  dict set timed $side [dict size $ends]
}
set untimed {}
dict for {name found} $gated {
  if {!$found} {
    lappend untimed $name
  }
}
puts $table [format "ends timed: %d setup, %d hold; registers behind clock gates: %d, %d without a timed end" \
  [dict get $timed max] [dict get $timed min] [dict size $gated] [llength $untimed]]
if {[llength $untimed] > 0} {
  lappend failures "[llength $untimed] registers behind clock gates end no timed path, first [lrange $untimed 0 4]"
}
close $table

# nothing left unconstrained, as in every stage of the flow
source $::env(FLOW_DIR)/common/checks.tcl
if {[catch {check_constrained} message]} {
  lappend failures $message
}

if {[llength $failures] > 0} {
  puts "FLAT FAIL $mode: [join $failures {; }]"
  exit 1
}
stage_checks flat
puts "FLAT PASS $mode"
