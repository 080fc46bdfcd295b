proc scan_signal_pins {inst direction} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ne "SIGNAL" && [$pin getSigType] ne "CLOCK"} {
      continue
    }
    if {($direction eq "in" && [$pin isInputSignal]) || ($direction eq "out" && [$pin isOutputSignal])} {
      lappend pins $pin
    }
  }
  return $pins
}

proc scan_is_pass_through {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    return 0
  }
  expr {[llength [scan_signal_pins $inst in]] == 1 && [llength [scan_signal_pins $inst out]] == 1}
}

# the port or output pin that drives a net, looking through buffers and inverters
proc scan_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port $port]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {![scan_is_pass_through $inst]} {
      return [list pin $driver]
    }
    set net [[lindex [scan_signal_pins $inst in] 0] getNet]
  }
  return {none {}}
}

# the ports and sequential or block outputs that reach a net through at most
# depth levels of logic, buffers and inverters not counted
proc scan_cone_sources {net depth} {
  lassign [scan_source $net] kind source
  if {$kind ne "pin"} {
    return [list [list $kind $source]]
  }
  set inst [$source getInst]
  if {[scan_is_sequential $inst] || [[$inst getMaster] isBlock] || $depth == 0} {
    return [list [list pin $source]]
  }
  set sources {}
  foreach pin [scan_signal_pins $inst in] {
    lappend sources {*}[scan_cone_sources [$pin getNet] [expr {$depth - 1}]]
  }
  return $sources
}

# input pins that a net reaches, looking through buffers and inverters; with
# even set, only those behind an even number of inverters
proc scan_sinks {net {even 0}} {
  set sinks {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[scan_is_pass_through $inst]} {
        set next [[lindex [scan_signal_pins $inst out] 0] getNet]
        lappend nets [list $next [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]]
      } elseif {!$even || !$inverted} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# clock ports behind a clock pin, through buffers, clock gates and muxes
proc scan_clock_ports {net clock_ports {depth 0}} {
  if {$net eq "NULL" || $depth > 24} {
    return {}
  }
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getName] in $clock_ports} {
      lappend found [$port getName]
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      continue
    }
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inputs [scan_signal_pins $inst in]
    }
    foreach input $inputs {
      lappend found {*}[scan_clock_ports [$input getNet] $clock_ports [expr {$depth + 1}]]
    }
  }
  lsort -unique $found
}

# clock ports of the constraints, and those of the tap clock
proc scan_constraint_clock_ports {} {
  set clock_ports {}
  set tap_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
      if {[get_name $clock] eq "tck"} {
        lappend tap_ports [get_full_name $source]
      }
    }
  }
  list [lsort -unique $clock_ports] [lsort -unique $tap_ports]
}

proc scan_is_sequential {inst} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the net on an output pin, made if the pin has none
proc scan_output_net {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set block [[$pin getInst] getBlock]
    set net [odb::dbNet_create $block "[[$pin getInst] getName]_[[$pin getMTerm] getName]"]
    $pin connect $net
  }
  return $net
}

# remove the buffers and ties left driving nothing once a port or pin is taken off a net
proc scan_sweep {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        return
      }
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set inputs [scan_signal_pins $inst in]
    if {[llength [scan_signal_pins $inst out]] != 1 || [llength $inputs] > 1 || [scan_is_sequential $inst]} {
      return
    }
    set next "NULL"
    if {[llength $inputs] == 1} {
      set next [[lindex $inputs 0] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# join a new cell to the supply nets, where the grid has made them already
proc scan_connect_supplies {inst} {
  foreach pin [$inst getITerms] {
    set type [$pin getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    foreach net [[$inst getBlock] getNets] {
      if {[$net getSigType] eq $type && [$net isSpecial]} {
        $pin connect $net
        break
      }
    }
  }
}

proc scan_pin_center {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the free site nearest to a point, clear of the given fixed boxes
proc scan_free_site {block master x y fixed_boxes} {
  set width [$master getWidth]
  set window [expr {50 * [$block getDbUnitsPerMicron]}]
  set nearby {}
  foreach fixed $fixed_boxes {
    lassign $fixed x0 y0 x1 y1
    if {$x1 > $x - $window && $x0 < $x + $window && $y1 > $y - $window && $y0 < $y + $window} {
      lappend nearby $fixed
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
  }
  set best {}
  set best_cost $window
  foreach entry [lsort -integer -index 1 $rows] {
    lassign $entry row row_distance
    if {$row_distance >= $best_cost} {
      break
    }
    set box [$row getBBox]
    set step [$row getSpacing]
    set sites [expr {([$box xMax] - $width - [$box xMin]) / $step}]
    if {$sites < 0} {
      continue
    }
    set blocking {}
    foreach fixed $nearby {
      lassign $fixed x0 y0 x1 y1
      if {$y0 < [$box yMax] && [$box yMin] < $y1} {
        lappend blocking [list $x0 $x1]
      }
    }
    set nearest [expr {round(($x - $width / 2.0 - [$box xMin]) / double($step))}]
    set nearest [expr {min(max($nearest, 0), $sites)}]
    for {set offset 0} {$offset <= $sites} {incr offset} {
      set found 0
      foreach index [lsort -unique [list [expr {$nearest - $offset}] [expr {$nearest + $offset}]]] {
        if {$index < 0 || $index > $sites} {
          continue
        }
        set left [expr {[$box xMin] + $index * $step}]
        set cost [expr {$row_distance + abs($left + $width / 2 - $x)}]
        if {$cost >= $best_cost} {
          continue
        }
        set free 1
        foreach span $blocking {
          if {[lindex $span 0] < $left + $width && $left < [lindex $span 1]} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $left [$box yMin] [$row getOrient]]
          set best_cost $cost
          set found 1
        }
      }
      if {$found || $row_distance + $offset * $step >= $best_cost} {
        break
      }
    }
  }
  if {$best eq {}} {
    error "scan stitch: no free site near ($x, $y)"
  }
  return $best
}
