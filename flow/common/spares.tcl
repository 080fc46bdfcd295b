set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# one cluster: scan flops, the common gates in two sizes, and a tie cell that
# holds every input low
set spare_cluster {
  SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_L
  INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
  AO22x1_ASAP7_75t_L OA22x2_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set clusters $::env(SPARE_CLUSTERS)

# room a cluster needs around its centre: three rows of about 8 um, with
# 3 um more so that no cell lands in a macro's 2 um halo
set half_width [expr {round(7.0 * $dbu)}]
set half_height [expr {round(3.6 * $dbu)}]

# obstacles: macros and hardened blocks, hard placement blockages, and the
# core's edge; the top's engine-port strip and the channels between slices
# are narrower than a cluster, so no cluster fits there
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]

proc cluster_fits {x y} {
  global obstacles core half_width half_height
  set x0 [expr {$x - $half_width}]
  set y0 [expr {$y - $half_height}]
  set x1 [expr {$x + $half_width}]
  set y1 [expr {$y + $half_height}]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# cluster centres spread evenly over the free area: a 2 um sample of the
# places where a cluster fits, the first centres each as far as can be from
# those before, then moved a few times to the middle of the sample points
# nearest to them, and each put back on the nearest point that fits
set step [expr {2 * $dbu}]
set points {}
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
    if {[cluster_fits $x $y]} {
      lappend points [list $x $y]
    }
  }
}
if {[llength $points] < $clusters} {
  error "room for [llength $points] spare clusters, $clusters wanted"
}

proc nearest {point centres} {
  lassign $point x y
  set best 0
  set best_distance {}
  set index 0
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set chosen [list [lindex $points [lindex [nearest $middle $points] 0]]]
set gaps [lmap point $points {nearest $point $chosen}]
while {[llength $chosen] < $clusters} {
  set far 0
  set index 0
  foreach gap $gaps {
    if {[lindex $gap 1] > [lindex $gaps $far 1]} {
      set far $index
    }
    incr index
  }
  set centre [lindex $points $far]
  lappend chosen $centre
  set gaps [lmap point $points gap $gaps {
    set distance [expr {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1])}]
    expr {$distance < [lindex $gap 1] ? [list [expr {[llength $chosen] - 1}] $distance] : $gap}
  }]
}
for {set round 0} {$round < 5} {incr round} {
  set sums [lrepeat $clusters {0 0 0}]
  foreach point $points {
    set index [lindex [nearest $point $chosen] 0]
    lassign [lindex $sums $index] sum_x sum_y count
    lset sums $index [list [expr {$sum_x + [lindex $point 0]}] [expr {$sum_y + [lindex $point 1]}] [incr count]]
  }
  set chosen [lmap sum $sums {
    lassign $sum sum_x sum_y count
    lindex $points [lindex [nearest [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $points] 0]
  }]
}
set pitch [expr {sqrt([llength $points] * double($step) * $step / $clusters)}]

# cells in three rows about the centre, held while the others make room
set clock_net [[$block findBTerm clk] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares 0
set cluster 0
foreach centre $chosen {
  lassign $centre centre_x centre_y
  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $tie_net
  set places {}
  set index 0
  foreach name $spare_cluster {
    set inst [odb::dbInst_create $block [$db findMaster $name] spare_${cluster}_$index]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    lappend places $inst
    incr index
  }
  lappend places $tie
  set x [expr {$centre_x - $half_width / 2}]
  set row 0
  foreach inst $places {
    if {$x + [[$inst getMaster] getWidth] > $centre_x + $half_width / 2} {
      set x [expr {$centre_x - $half_width / 2}]
      incr row
    }
    $inst setLocation $x [expr {$centre_y + ($row - 1) * $row_height}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }

  # Every spare keeps its size through repair, which would shrink the
  # unloaded flops. The tree build releases the flops for a while, because
  # it must move their clock pins to the leaves.
  foreach inst $places {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr spares [llength $places]
  incr cluster
}
global_connect

# the spare count and masters, which every later stage checks
odb::dbIntProperty_create $block spare_cells $spares
odb::dbStringProperty_create $block spare_masters [spare_census]
puts [format "spares: %d cells in %d clusters, %.1f um apart" $spares $clusters [expr {$pitch / $dbu}]]
