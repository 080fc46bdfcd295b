proc get_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# every timing endpoint has a constraint
# An end that only a set_max_delay bounds, as behind a reset synchronizer,
# counts as constrained.
proc check_constrained {} {
  sta::with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
  set endpoints {}
  foreach line [split $report \n] {
    if {![string match "  *" $line]} {
      continue
    }
    set name [string trim $line]
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]

      # An input port with a reference pin on its delay is listed once the
      # tree is built, and an unread one has no path to find. Neither ends a
      # path. A register's data pin is an input too, so only ports pass here.
      if {[llength $pins] == 1 && [get_property $pins direction] eq "input"} {
        continue
      }
    }
    if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
      lappend endpoints $name
    }
  }
  if {[llength $endpoints] > 0} {
    error "[llength $endpoints] unconstrained endpoints, first [lrange $endpoints 0 9]"
  }
}

# every macro is placed inside the die, on the manufacturing grid, apart from the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# every supply net is joined, every instance on it
# Cells that are not yet legal stand off the rails, so until then the grid is
# checked alone.
proc check_supplies {{cells_legal 1}} {
  foreach net {VDD VSS} {
    if {$cells_legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

# rows that cross a hard placement blockage are cut at its edges
proc cut_rows_under_blockages {} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]
          || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
        continue
      }
      set site [$row getSite]
      set site_width [$site getWidth]
      set name [$row getName]
      set orient [$row getOrient]
      set x_start [$row_box xMin]
      set x_end [$row_box xMax]
      set y [$row_box yMin]
      odb::dbRow_destroy $row
      set left_sites [expr {([$box xMin] - $x_start) / $site_width}]
      if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x_start $y $orient HORIZONTAL $left_sites $site_width
      }
      set right_start [expr {$x_start + int(ceil(double([$box xMax] - $x_start) / $site_width)) * $site_width}]
      set right_sites [expr {($x_end - $right_start) / $site_width}]
      if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $site_width
      }
    }
  }
}

# figures of a placed stage
proc report_stage {stage} {
  global build
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set cells 0
  set cell_area 0.0
  set taps 0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # cells and their area leave out the taps, which are counted apart
  set report [open $build/$stage.rpt w]
  puts $report [format "cells %d\ncell_area_um2 %.1f\ntaps %d\nmacro_area_um2 %.1f\ncore_area_um2 %.1f" \
    $cells $cell_area $taps $macro_area $core_area]
  puts $report [format "utilization_pct %.1f\ncell_utilization_pct %.1f" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
    [expr {100 * $cell_area / ($core_area - $macro_area)}]]
  foreach corner $::env(CORNERS) {
    puts $report [format "wns_%s_ps %.1f\ntns_%s_ps %.1f\nhold_wns_%s_ps %.1f" \
      $corner [worst_slack -max -corner $corner] \
      $corner [total_negative_slack -max -corner $corner] \
      $corner [worst_slack -min -corner $corner]]
  }
  set routable [routability_report $build/$stage.congestion]
  puts $report "routable [expr {$routable eq {} ? {not checked} : $routable}]"
  close $report
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end > $build/$stage.endpoints
  report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} > $build/$stage.paths
  report_cell_usage -verbose > $build/$stage.cells
  routability_report $build/$stage.congestion
}

# spare cells by master, as "master count" pairs
proc spare_census {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  set census {}
  foreach master [lsort [dict keys $counts]] {
    lappend census $master [dict get $counts $master]
  }
  return $census
}

# the spares are all still there at their own size, inputs tied low, flops
# on a clock net, outputs free
proc check_spares {} {
  set block [ord::get_db_block]
  set expected [odb::dbIntProperty_find $block spare_cells]
  if {$expected eq "NULL"} {
    return
  }
  set census [spare_census]
  set count [tcl::mathop::+ 0 {*}[dict values $census]]
  if {$count != [$expected getValue]} {
    error "$count spare cells, [$expected getValue] were placed"
  }
  set placed [[odb::dbStringProperty_find $block spare_masters] getValue]
  if {$census ne $placed} {
    error "spare cells changed from {$placed} to {$census}"
  }
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      set pin [$inst getName]/[$mterm getName]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match *_tie [$inst getName]] != ($net ne "NULL")} {
          error "spare output $pin is [expr {$net eq {NULL} ? {free} : {connected}}]"
        }
      } elseif {$net eq "NULL"} {
        error "spare input $pin is free"
      } elseif {[$mterm getName] eq "CLK"} {
        if {[llength [get_property [get_pins $pin] clocks]] == 0} {
          error "spare clock pin $pin is on [$net getName], which carries no clock"
        }
      } elseif {![string match spare_*_low [$net getName]]} {
        error "spare input $pin is on [$net getName]"
      }
    }
  }
  puts "spares: $count cells checked"
}
