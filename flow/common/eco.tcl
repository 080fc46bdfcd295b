source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set ::clock_tree_built 1
set step $::env(ECO_STEP)
set mode $::env(SIGNOFF_MODE)
load_stage 8_eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ends that miss: setup at the slow corner, hold at the fast one, where the
# level may ask for a margin
set hold_margin $::env(ECO_HOLD_MARGIN)
proc missed_ends {corner} {
  set delay [expr {$corner eq "fast" ? "min" : "max"}]
  set limit [expr {$corner eq "fast" ? $::hold_margin : 0}]
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $limit \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

# wires of the routed database, as sign-off extracts them
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/8_eco.spef
  exit
}

# The port budgets count from a register picked by its arrival, so the
# constraints are read again on the extracted wires.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/8_eco.spef
}
read_constraints
set_propagated_clock [all_clocks]

# a check in one corner: a line for the report, then the ends that miss
if {$step eq "check"} {
  set corner [lindex $::env(CORNERS) 0]
  set kind [expr {$corner eq "fast" ? "hold" : "setup"}]
  set ends [missed_ends $corner]
  set worst [worst_slack -[expr {$corner eq "fast" ? "min" : "max"}] -corner $corner]
  set file [open $build/8_eco_${mode}_$corner.ends w]
  puts $file [format "%s %s %s: %d ends miss, worst %.1f ps" $mode $kind $corner [expr {[llength $ends] / 2}] $worst]
  foreach {end slack} $ends {
    puts $file [format "%s %.1f" $end $slack]
  }
  close $file
  check_constrained
  stage_checks 8_eco_check
  exit
}

set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

set top_layer [top_routing_layer]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

set ::latch_moved {}
set ::latch_left_nets {}
if {$step eq "latches"} {
  source $::env(FLOW_DIR)/common/latch_balance.tcl
  global_route -start_incremental
  if {![balance_end_latches $build/8_eco_latches.rpt]} {
    puts "eco latches: no change"
    exit
  }
} else {
  # repair of one mode, on both corners so that a hold fix does not cost setup
  set misses {}
  foreach corner $::env(CORNERS) {
    set file [open $build/8_eco_${mode}_$corner.ends]
    gets $file
    if {[gets $file line] >= 0} {
      lappend misses $corner
    }
    close $file
  }
  if {[llength $misses] == 0} {
    error "repair of $mode without a miss"
  }
  global_route -start_incremental

  # Repair aims at zero slack, so that only the ends that miss are worked on.
  if {"slow" in $misses} {
    repair_timing -setup -setup_margin 0 -skip_last_gasp
  }
  if {"fast" in $misses} {
    repair_timing -hold -hold_margin $hold_margin {*}[eco_hold_options]
  }
}

# new and resized cells are legalised around the others, which stay put;
# a latch buffer fed from another net counts as changed, so its nets are
# routed again
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
      || $name in $::latch_moved} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net on a new, resized or moved cell is routed again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $changed $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $::latch_left_nets {
  dict set nets $name [$block findNet $name]
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build/8_eco.drc -top_routing_layer $top_layer -or_seed $::env(SEED) -verbose 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
set tag [expr {$step eq "latches" ? "latches" : $mode}]
puts [format "eco %s: %d cells new or resized, %d nets routed again" $tag [dict size $changed] [dict size $nets]]
set file [open $build/8_eco_$tag.changed w]
puts $file [format "%d cells new or resized, %d nets routed again" [dict size $changed] [dict size $nets]]
close $file
write_stage 8_eco
