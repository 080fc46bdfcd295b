source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
lassign [scan_constraint_clock_ports] clock_ports tap_ports

# chain ports
set chains {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> k]} {
    lappend chains $k
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  error "scan stitch: no scan_in ports"
}
foreach k $chains {
  if {[$block findBTerm "scan_out\[$k\]"] eq "NULL"} {
    error "scan stitch: scan_in\[$k\] has no scan_out\[$k\]"
  }
}
set chain_count [llength $chains]

# scan flops by clock domain
array set domain_flops {}
array set domain_of {}
foreach inst [$block getInsts] {
  if {![scan_is_sequential $inst]} {
    continue
  }
  set domain [join [scan_clock_ports [[$inst findITerm CLK] getNet] $clock_ports] +]
  set domain_of([$inst getName]) $domain
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend domain_flops($domain) $inst
  }
}

if {[array size domain_flops] == 0} {
  error "scan stitch: no scan flops"
}

# muxed clocks (the apb registers) lead each chain, the core follows
set domains {}
foreach domain [lsort [array names domain_flops]] {
  if {[string match *+* $domain]} {
    lappend domains $domain
  }
}
foreach domain [lsort [array names domain_flops]] {
  if {![string match *+* $domain]} {
    lappend domains $domain
  }
}

# flops fed from another clock domain, among them the first stages of
# synchronizers, which must never feed a lockup latch. A synchronizer with a
# clear has a gate ahead of its first stage, so two levels of logic are
# searched.
array set first_stage {}
foreach domain $domains {
  foreach inst $domain_flops($domain) {
    foreach entry [scan_cone_sources [[$inst findITerm D] getNet] 2] {
      lassign $entry kind source
      if {$kind eq "pin" && [scan_is_sequential [$source getInst]]
          && [info exists domain_of([[$source getInst] getName])]
          && $domain_of([[$source getInst] getName]) ne $domain} {
        set first_stage([$inst getName]) 1
      }
    }
  }
}

# hardened blocks with chains of their own, west to east
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    lappend blocks [list $inst [lindex [scan_center $inst] 0]]
  }
}
set blocks [lmap entry [lsort -integer -index 1 $blocks] {lindex $entry 0}]

# a block's chain lengths count into the totals, so that the full chains
# stay balanced as well as the segments of this level
array set total {}
foreach k $chains {
  set total($k) 0
}
foreach inst $blocks {
  set chain_file [file join [file dirname $::env(BUILD_DIR)] [[$inst getMaster] getName] scan_chains.txt]
  if {![file exists $chain_file]} {
    puts "scan stitch: no chain file $chain_file, block chains taken as equal"
    continue
  }
  set file [open $chain_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^([0-9]+)\s+[0-9]+\s+(\S+)} $line -> k name] && [info exists total($k)]} {
      if {![string match scan_lockup* $name]} {
        incr total($k)
      }
    }
  }
  close $file
}

# this level's segments are balanced within one flop, the extra flops going
# to the chains whose blocks are shortest; each domain then fills its share
set own 0
foreach domain $domains {
  incr own [llength $domain_flops($domain)]
}
set base [expr {$own / $chain_count}]
set extra [expr {$own % $chain_count}]
array set own_size {}
array set assigned {}
foreach entry [lsort -integer -index 1 [lmap k $chains {list $k $total($k)}]] {
  set k [lindex $entry 0]
  set own_size($k) [expr {$base + ($extra > 0 ? 1 : 0)}]
  set assigned($k) 0
  incr extra -1
}
array set size {}
foreach domain $domains {
  set count [llength $domain_flops($domain)]
  if {$domain eq [lindex $domains end]} {
    foreach k $chains {
      set size($domain,$k) [expr {$own_size($k) - $assigned($k)}]
      if {$size($domain,$k) < 0} {
        error "scan stitch: domain $domain cannot fill chain $k"
      }
    }
    continue
  }
  set base [expr {$count / $chain_count}]
  set extra [expr {$count % $chain_count}]
  foreach entry [lsort -integer -decreasing -index 1 [lmap k $chains {list $k [expr {$own_size($k) - $assigned($k)}]}]] {
    set k [lindex $entry 0]
    set size($domain,$k) [expr {$base + ($extra > 0 ? 1 : 0)}]
    incr extra -1
    incr assigned($k) $size($domain,$k)
  }
}

# chains take horizontal strips in the order of their scan outputs, where
# each segment ends
set pin_order {}
foreach k $chains {
  lappend pin_order [list $k [lindex [scan_pin_center [$block findBTerm "scan_out\[$k\]"]] 1]]
}
set pin_order [lmap entry [lsort -real -index 1 $pin_order] {lindex $entry 0}]

# this level's part of a chain starts at the last block's scan output, or at
# the scan input where there is no block, and ends at the scan output
array set chain_start {}
array set chain_end {}
foreach k $chains {
  if {[llength $blocks] > 0} {
    set chain_start($k) [scan_pin_center [[lindex $blocks end] findITerm "scan_out\[$k\]"]]
  } else {
    set chain_start($k) [scan_pin_center [$block findBTerm "scan_in\[$k\]"]]
  }
  set chain_end($k) [scan_pin_center [$block findBTerm "scan_out\[$k\]"]]
}

# placement walk: each strip is split into bands about 2 um high, walked
# east and west in turn from the side where the segment starts; an odd count
# ends on the other side, an even count on the same side
set band_pitch [expr {2 * [$block getDbUnitsPerMicron]}]
array set segment {}
foreach domain $domains {
  set places {}
  foreach inst $domain_flops($domain) {
    lappend places [list $inst {*}[scan_center $inst]]
  }
  set places [lsort -integer -index 2 [lsort -integer -index 1 $places]]
  foreach k $pin_order {
    set strip [lrange $places 0 [expr {$size($domain,$k) - 1}]]
    set places [lrange $places $size($domain,$k) end]
    if {[llength $strip] == 0} {
      set segment($domain,$k) {}
      continue
    }
    set xs [lmap place $strip {lindex $place 1}]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set start_east [expr {[lindex $chain_start($k) 0] > $middle}]
    set end_east [expr {[lindex $chain_end($k) 0] > $middle}]
    set height [expr {[lindex $strip end 2] - [lindex $strip 0 2]}]
    set bands [expr {max(1, round($height / double($band_pitch)))}]
    if {($bands % 2 == 0) != ($start_east == $end_east)} {
      incr bands
    }
    set walk {}
    for {set band 0} {$band < $bands} {incr band} {
      set first [expr {$band * [llength $strip] / $bands}]
      set last [expr {($band + 1) * [llength $strip] / $bands - 1}]
      set row [lsort -integer -index 1 [lrange $strip $first $last]]
      if {($band % 2 == 1) != $start_east} {
        set row [lreverse $row]
      }
      lappend walk {*}[lmap place $row {lindex $place 0}]
    }

    # a synchronizer's first stage moves off the segment's end
    for {set index [expr {[llength $walk] - 1}]} {$index >= 0} {incr index -1} {
      if {![info exists first_stage([[lindex $walk $index] getName])]} {
        break
      }
    }
    if {$index < 0} {
      error "scan stitch: segment $k of $domain holds only synchronizer first stages"
    }
    set walk [list {*}[lreplace $walk $index $index] [lindex $walk $index]]
    set segment($domain,$k) $walk
    set chain_start($k) [scan_center [lindex $walk end]]
  }
}

# latches and buffers take the threshold of most flops
array set thresholds {}
foreach domain $domains {
  foreach inst $domain_flops($domain) {
    incr thresholds([lindex [split [[$inst getMaster] getName] _] end])
  }
}
set vt [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get thresholds]] 0]
set latch_master [$db findMaster DLLx1_ASAP7_75t_$vt]

# fixed cells, which the last lockup latches keep clear of
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# stitch: scan_in, the blocks' chains west to east, this level's segments
# with a lockup latch after each, scan_out
set chain_lines {}
set lockups 0
set wire 0
array set length {}
foreach k $chains {
  unset -nocomplain last_x last_y
  set order 0
  set length($k) 0
  set latch_index 0
  set port [$block findBTerm "scan_in\[$k\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $port connect $net
  }

  foreach inst $blocks {
    set scan_in [$inst findITerm "scan_in\[$k\]"]
    set old [$scan_in getNet]
    if {$old ne "NULL"} {
      $scan_in disconnect
      if {$old ne $net} {
        scan_sweep $old
      }
    }
    $scan_in connect $net
    set scan_out [$inst findITerm "scan_out\[$k\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      scan_sweep $old
    }
    set net [odb::dbNet_create $block "scan_chain${k}_[$inst getName]"]
    $scan_out connect $net
    lappend chain_lines [list $k $order [$inst getName]]
    incr order
  }

  set own_domains {}
  foreach domain $domains {
    if {[llength $segment($domain,$k)] > 0} {
      lappend own_domains $domain
    }
  }
  foreach domain $own_domains {
    set walk $segment($domain,$k)
    foreach inst $walk {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $net
      set net [scan_output_net [$inst findITerm QN]]
      lassign [scan_center $inst] x y
      if {[info exists last_x]} {
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last_x $x
      set last_y $y
      lappend chain_lines [list $k $order [$inst getName]]
      incr order
      incr length($k)
    }

    # lockup latch, open while the clock is low, on the last flop's clock
    set last [lindex $walk end]
    set latch [odb::dbInst_create $block $latch_master scan_lockup_${k}_$latch_index]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set net [odb::dbNet_create $block "scan_chain${k}_lockup$latch_index"]
    [$latch findITerm Q] connect $net
    scan_connect_supplies $latch
    if {$domain eq [lindex $own_domains end]} {
      # The last latch opens on the falling edge, so at 1 GHz it leaves about
      # 70 ps before the scan output's budget. It stands fixed on a free site
      # beside its scan output, and the long wire runs into its D input,
      # which has the rest of the cycle.
      lassign [scan_free_site $block $latch_master {*}$chain_end($k) $fixed_boxes] x y orient
      $latch setOrient $orient
      $latch setLocation $x $y
      $latch setPlacementStatus FIRM
      set box [$latch getBBox]
      lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign [scan_center $last] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
    }
    lappend chain_lines [list $k $order [$latch getName]]
    incr order
    incr latch_index
    incr lockups
  }

  set port [$block findBTerm "scan_out\[$k\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    scan_sweep $old
  }
  $port connect $net
}

# scan enable tree over the scan pins, grouped in chain order so that each
# buffer drives a compact cluster; buffers that placement put on the net are
# taken out once they drive nothing else
set fanout 24
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$vt]
set enable_net [[$block findBTerm scan_en] getNet]
array set walk_index {}
set index 0
foreach line $chain_lines {
  set walk_index([lindex $line 2]) [incr index]
}
set loads {}
set old_nets {}
foreach pin [scan_sinks $enable_net 1] {
  if {[[$pin getMTerm] getName] ne "SE"} {
    continue
  }
  set inst [$pin getInst]
  set key [expr {[info exists walk_index([$inst getName])] ? $walk_index([$inst getName]) : $index + [lindex [scan_center $inst] 0]}]
  lappend loads [list $pin $key]
  if {[$pin getNet] ne $enable_net} {
    lappend old_nets [$pin getNet]
  }
  $pin disconnect
}
foreach net [lsort -unique $old_nets] {
  scan_sweep $net
}
set loads [lmap entry [lsort -real -index 1 $loads] {lindex $entry 0}]
set level 0
set buffers 0
while {[llength $loads] > $fanout} {
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set name ${level}_[llength $drivers]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_$name]
    set net [odb::dbNet_create $block scan_en_$name]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      $pin disconnect
      $pin connect $net
      lassign [scan_center [$pin getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    scan_connect_supplies $buffer
    lappend drivers [$buffer findITerm A]
    incr buffers
  }
  set loads $drivers
  incr level
}
foreach pin $loads {
  if {[$pin getNet] eq "NULL"} {
    $pin connect $enable_net
  }
}

# chain file for the shift simulation and the floorplan check
set file [open [file join $::env(BUILD_DIR) scan_chains.txt] w]
puts $file "chain order instance"
foreach line $chain_lines {
  puts $file [join $line " "]
}
close $file

set lengths [lmap k $chains {set length($k)}]
puts "scan stitch: [llength $chains] chains, [tcl::mathop::+ {*}$lengths] flops, lengths $lengths"
puts [format "scan stitch: %.0f um between neighbouring flops in all" [expr {$wire / double([$block getDbUnitsPerMicron])}]]
puts "scan stitch: [llength $domains] clock domains ([join $domains {, }]), $lockups lockup latches"
puts "scan stitch: [array size first_stage] flops fed from another clock domain kept off segment ends"
puts "scan stitch: scan_en tree of $buffers buffers in $level levels"
