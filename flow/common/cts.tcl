source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source [file join [file dirname $::env(FLOW_DIR)] scripts clock_report.tcl]
load_stage 5_place

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a clock buffer of its own beside a sink, fed from a net of the tree
proc own_clock_buffer {pin net name {master BUFx4_ASAP7_75t_L}} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_clock_buffer]
  set out [odb::dbNet_create $block ${name}_clock]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $pin disconnect
  $pin connect $out
  $buffer setLocation {*}[pin_center $pin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# chain-end lockup latches beside their scan outputs
# Each launches scan_out on the falling edge, so in the 1 GHz modes it has
# half a period less the output budget. The rows beside the west pins are cut
# by the memory halo, so the latch is moved to the nearest row that reaches
# the die edge and is sized there by repair.
set end_latches {}
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} {
    continue
  }
  set latch {}
  set net [$port getNet]
  while {$latch eq {}} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      break
    }
    if {[string match DLL* [[$driver getMaster] getName]]} {
      set latch $driver
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$latch eq {}} {
    continue
  }
  lappend end_latches $latch
  set pin_y [[$port getBBox] yMin]
  set best_row {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [[$port getBBox] xMax]} {
      continue
    }
    if {$best_row eq {} || abs([$box yMin] - $pin_y) < abs([[$best_row getBBox] yMin] - $pin_y)} {
      set best_row $row
    }
  }
  $latch setPlacementStatus PLACED
  $latch setLocation [[$best_row getBBox] xMin] [[$best_row getBBox] yMin]
}
detailed_placement

# a buffer at every signal port that meets logic directly, so that the
# port's load and slew stay apart from the logic behind it
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
    continue
  }
  set input [expr {[$port getIoType] eq "INPUT"}]
  set master [[ord::get_db] findMaster [expr {$input ? "BUFx4_ASAP7_75t_L" : "BUFx4_ASAP7_75t_SL"}]]
  set buffer [odb::dbInst_create $block $master port_buffer_$port_buffers]
  set inner [odb::dbNet_create $block port_net_$port_buffers]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$input} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "port buffers: $port_buffers"

# Repairs that rebuild the reset gates would take the port's net again.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$port getSigType] eq "SIGNAL" && [$port getName] ni $clock_ports} {
    $net setDoNotTouch 1
  }
}
global_connect
detailed_placement

# The line-buffer clock pins leave the clock net while the tree is built.
# Left on it, they get a macro tree of their own that clocks them ahead of
# the registers, and every input of the memories then needs hold buffers.
set memory_clock_pins {}
foreach macro $::env(MACROS) {
  foreach memory [get_macros $macro] {
    set pin [$memory findITerm clk]
    lappend memory_clock_pins $pin
    $pin disconnect
  }
}
set block_clock_pins {}
foreach name $::env(BLOCKS) {
  foreach instance [get_macros $name] {
    set pin [$instance findITerm clk]
    lappend block_clock_pins $pin
    $pin disconnect
  }
}

# The spare flops are held against repair, and a held sink stops the tree
# builder, so they are released while the tree is built.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}

# tree from the north clock pin, trunks from M4 to the level's top layer
set_routing_layers -clock M4-[top_routing_layer]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable {*}[clock_tree_options]
set_propagated_clock [all_clocks]
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

# tree nets of the core clock by level: leaves drive register clock pins,
# branches drive leaf buffers and trunks drive branch buffers; clock gates
# start trees of their own
set leaves {}
foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne {} && [is_buffer $driver]} {
    dict set leaves [$net getName] $net
  }
}
proc upper_nets {nets} {
  set found {}
  dict for {name net} $nets {
    set upper [[[net_driver $net] findITerm A] getNet]
    if {$upper eq "NULL"} {
      continue
    }
    set driver [net_driver $upper]
    if {$driver ne {} && [is_buffer $driver]} {
      dict set found [$upper getName] $upper
    }
  }
  return $found
}
set branches [upper_nets $leaves]
set trunks [upper_nets $branches]

# a net whose way up to the clock port passes buffers only; the memories
# must not hang on a branch behind a clock gate, which would stop them
proc ungated {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      return 1
    }
    if {![is_buffer $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}
proc ungated_nets {nets} {
  set found {}
  dict for {name net} $nets {
    if {[ungated $net]} {
      dict set found $name $net
    }
  }
  return $found
}
set free_leaves [ungated_nets $leaves]
set free_branches [ungated_nets $branches]
set free_trunks [ungated_nets $trunks]

proc nearest_net {nets x y} {
  set best {}
  set best_distance {}
  dict for {name net} $nets {
    lassign [[net_driver $net] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Each memory gets a buffer of its own, fed from the nearest net of the
# level of the tree that clocks it closest to the registers' mean arrival at
# the slow corner. Hung straight on a branch, its far pin sees a slow edge.
proc hang_clock_pin {pin levels target} {
  global mean
  set name [[$pin getInst] getName]
  set best {}
  set best_offset {}
  foreach nets $levels {
    if {[dict size $nets] == 0} {
      continue
    }
    set net [nearest_net $nets {*}[pin_center $pin]]
    set buffer [own_clock_buffer $pin $net $name]
    estimate_parasitics -placement
    set arrival [clock_pin_arrival [get_pins $name/[[$pin getMTerm] getName]] slow]
    if {$arrival eq {}} {
      error "no clock arrival at $name"
    }
    lassign $arrival clock early late
    if {$clock ne "clk"} {
      error "$name would be clocked by $clock from [$net getName]"
    }
    set offset [expr {($early + $late) / 2 - $mean}]
    if {$best_offset eq {} || abs($offset - $target) < abs($best_offset - $target)} {
      set best $net
      set best_offset $offset
    }
    set out [[$buffer findITerm Y] getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
  own_clock_buffer $pin $best $name
  puts [format "%s clocked from %s, %.1f ps from the mean" $name [$best getName] $best_offset]
}

# the memories and slices run on the core clock
estimate_parasitics -placement
set mean [mean_register_arrival slow clk]
foreach pin $memory_clock_pins {
  hang_clock_pin $pin [list $free_leaves $free_branches $free_trunks] 0
}

# a chain of clock buffers from a point to a pin, one every step um along
# the way, first down or up and then across
proc clock_repeater_chain {net x y pin name step} {
  global block
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [pin_center $pin] end_x end_y
  set length [expr {(abs($end_y - $y) + abs($end_x - $x)) / double($dbu)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  $pin disconnect
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $length / $count * $dbu}]
    set vertical [expr {abs($end_y - $y)}]
    if {$along <= $vertical} {
      set at_x $x
      set at_y [expr {$y + ($end_y > $y ? 1 : -1) * $along}]
    } else {
      set at_x [expr {$x + ($end_x > $x ? 1 : -1) * ($along - $vertical)}]
      set at_y $end_y
    }
    set buffer [odb::dbInst_create $block $master ${name}_clock_repeater_$index]
    set out [odb::dbNet_create $block ${name}_clock_$index]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {round($at_x)}] [expr {round($at_y)}]
    $buffer setPlacementStatus PLACED
    set net $out
  }
  $pin connect $net
  return $count
}

proc pin_middle {pin corner} {
  lassign [clock_pin_arrival $pin $corner] clock early late
  expr {($early + $late) / 2}
}

# a buffer between a pin and its net, placed at x y
proc delay_buffer {pin x y name} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  set net [$pin getNet]
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $pin connect $out
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# A slice's registers lie its own insertion delay (the slow corner's mean
# from its clock report) behind its clock pin. A buffer at the clock port
# drives a chain of repeaters to each slice pin, and the nearer slices get
# delay buffers at the start of their chains while they lie more than 12 ps,
# about half a delay buffer, ahead of the farthest. At a 10 ps threshold a
# 12-column slice 10.4 ps ahead took a buffer and came 11.6 ps after the
# farthest, and its registers then lay 42.6 ps from the top's mean. The
# top's own tree hangs behind delay buffers on the same port buffer, until
# its registers' mean lies no more than 22 ps ahead of the latest slice's
# registers. The routed slices lag by 10 to 17 ps more than this estimate.
# Counted from the earliest slice (15 ps ahead, within 4 ps), a slice that
# a delay buffer put 6 to 13 ps after the others lagged the top's mean by
# 41.1 ps at 12 columns and 47.2 ps at 16. The slices should lag the top by 10 to 25 ps, inside the
# 30 ps between the engine ports' budgets at the two levels (380 and
# 350 ps), and the hold of those ports, whose nets pass straight from the
# slice pins to the top's, needs that lag.
if {[llength $block_clock_pins] > 0} {
  set report [open $::env(BLOCK_CLOCK_REPORT)]
  regexp {corner slow registers \d+\s+insertion_mean_ps ([0-9.]+)} [read $report] -> insertion
  close $report
  set clock_port [$block findBTerm clk]
  set port_net [$clock_port getNet]
  set roots [$port_net getITerms]
  set port_box [$clock_port getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_port_buffer]
  set spine [odb::dbNet_create $block clock_spine]
  $spine setSigType CLOCK
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm Y] connect $spine
  foreach load $roots {
    $load disconnect
    $load connect $spine
  }
  $port_buffer setLocation $port_x [expr {$port_y - 2000}]
  $port_buffer setPlacementStatus PLACED

  foreach pin $block_clock_pins {
    set name [[$pin getInst] getName]
    set count [clock_repeater_chain $spine $port_x $port_y $pin $name 80]
    estimate_parasitics -placement
    dict set slice_registers $name [expr {[pin_middle [get_pins $name/clk] slow] + $insertion}]
    puts [format "%s clocked through %d buffers, its registers at %.1f ps" $name $count \
      [dict get $slice_registers $name]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $slice_registers]]
  foreach pin $block_clock_pins {
    set name [[$pin getInst] getName]
    set first [[$block findInst ${name}_clock_repeater_1] findITerm A]
    set delays 0
    while {[dict get $slice_registers $name] < $latest - 12 && $delays < 8} {
      set first [delay_buffer $first $port_x [expr {$port_y - 2000}] ${name}_clock_delay_$delays]
      incr delays
      estimate_parasitics -placement
      dict set slice_registers $name [expr {[pin_middle [get_pins $name/clk] slow] + $insertion}]
    }
    puts [format "%s behind %d delay buffers, its registers at %.1f ps" $name $delays \
      [dict get $slice_registers $name]]
  }
  set earliest [tcl::mathfunc::min {*}[dict values $slice_registers]]
  set latest [tcl::mathfunc::max {*}[dict values $slice_registers]]

  estimate_parasitics -placement
  set mean [mean_register_arrival slow clk]
  set target [expr {$latest - 22}]
  set tree_loads $roots
  set delays 0
  while {$mean < $target} {
    if {$delays == 16} {
      error [format "the tree's mean stays at %.1f ps, short of %.1f ps" $mean $target]
    }
    set inputs {}
    foreach load $roots {
      lappend inputs [delay_buffer $load $port_x [expr {$port_y - 4000}] clock_root_delay_$delays]
      break
    }
    set delayed [[lindex $roots 0] getNet]
    foreach load [lrange $roots 1 end] {
      $load disconnect
      $load connect $delayed
    }
    set roots [concat $inputs]
    incr delays
    estimate_parasitics -placement
    set mean [mean_register_arrival slow clk]
  }
  puts [format "tree delayed by %d buffers at its root, registers' mean %.1f ps, slices' registers %.1f to %.1f ps" \
    $delays $mean $earliest [tcl::mathfunc::max {*}[dict values $slice_registers]]]

  # taken now, since the clock mux's input may be among these loads and is
  # hung elsewhere below
  set tree_net [[lindex $tree_loads 0] getNet]

  # In shift the APB flops take clk through the clock mux and the APB tree.
  # The tree builder hangs the mux's clk input on a leaf like a register,
  # which clocks the APB flops early against the core's, and shift then
  # misses hold between the domains. The input is hung again where the core
  # tree reaches the mux and APB tree's delay (from the mux's pclk input to
  # the APB flops) ahead of the mean.
  set levels [list $free_leaves]
  while {1} {
    set upper [ungated_nets [upper_nets [lindex $levels end]]]
    if {[dict size $upper] == 0} {
      break
    }
    lappend levels $upper
  }
  set mux_pins {}
  foreach nets $levels {
    dict for {name net} $nets {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]] && ![$master isSequential]
            && ![$master isBlock]} {
          lappend mux_pins $iterm
        }
      }
    }
  }
  # a net can stand in two levels, where a branch also drives registers
  set mux_pins [lsort -unique $mux_pins]
  set apb_arrivals {}
  foreach flop [flop_clock_pins] {
    set arrival [clock_pin_arrival $flop slow pclk]
    if {$arrival ne {}} {
      lappend apb_arrivals [expr {([lindex $arrival 1] + [lindex $arrival 2]) / 2}]
    }
  }
  set apb_insertion [lindex [clock_statistics $apb_arrivals] 3]
  foreach pin $mux_pins {
    set mux_delay $apb_insertion
    foreach other [[$pin getInst] getITerms] {
      if {![$other isInputSignal]} {
        continue
      }
      set arrival [clock_pin_arrival [get_pins [[$pin getInst] getName]/[[$other getMTerm] getName]] slow pclk]
      if {$arrival ne {}} {
        set mux_delay [expr {$apb_insertion - ([lindex $arrival 1] + [lindex $arrival 2]) / 2}]
      }
    }
    $pin disconnect
    hang_clock_pin $pin $levels [expr {-$mux_delay}]
    puts [format "%s: the mux and APB tree take %.1f ps" [[$pin getInst] getName] $mux_delay]
  }
  puts [format "APB tree insertion %.1f ps over %d flops, %d mux inputs hung on the core tree" \
    $apb_insertion [llength $apb_arrivals] [llength $mux_pins]]
}

# Each chain-end latch takes a buffer of its own from two levels above its
# leaf, which clocks it a little ahead of the registers. It launches
# scan_out on the falling edge against an output budget of 40% of the
# period, and the half period leaves no room for the tree's derates.
# Where that net is a clock gate's output, the buffer is fed from the gate's
# input instead. On the gate's output the latch was clocked some 60 ps late
# and scan_out missed its budget, and the gate passes every edge in shift,
# where the latch does its work.
# At the top, whose latches stand together at the west edge far from the
# tree, a chain from the end of the tree's root delay reaches them, and each
# takes a buffer of its own on its last net. The chain is shorter than the
# tree's way to its registers, which clocks the latches 15 to 45 ps ahead.
# A level can start the chain ahead of some of the root's delay buffers
# (LATCH_CLOCK_LEAD). From the end of the root delay, flat timing missed
# scan_out by 9.7 ps at 16 columns and 8.2 ps at 12. One root delay ahead,
# the latches came 59 ps ahead at sign-off, over the port skew limit of
# 50 ps, so they also take a small trim buffer.
if {[llength $block_clock_pins] > 0 && [llength $end_latches] > 0} {
  set first [[lindex $end_latches 0] findITerm CLK]
  set latch_source $tree_net
  for {set lead 1} {$lead <= $::env(LATCH_CLOCK_LEAD) && $lead <= $delays} {incr lead} {
    set root_delay [$block findInst clock_root_delay_[expr {$delays - $lead}]]
    set latch_source [[$root_delay findITerm A] getNet]
  }
  clock_repeater_chain $latch_source $port_x $port_y $first scan_lockups 80
  set latch_net [$first getNet]
  $first disconnect
  foreach latch $end_latches {
    own_clock_buffer [$latch findITerm CLK] $latch_net [$latch getName]
  }
} else {
  foreach latch $end_latches {
    set pin [$latch findITerm CLK]
    set net [$pin getNet]
    foreach level {1 2} {
      set driver [net_driver $net]
      if {$driver eq {} || ![is_buffer $driver]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set driver [net_driver $net]
    if {$driver ne {} && [string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    }
    own_clock_buffer $pin $net [$latch getName]
  }
}

# A latch clocked more than 40 ps ahead of the registers' mean breaks the
# port skew limit of 50 ps at its scan_out, so it takes one more buffer in
# series, about 30 ps. One level down the tree a slice's latch came 21 ps
# after the mean, and scan_out missed its budget by 3.7 ps; at the top two
# such buffers put scan_out 28 ps past its budget. The estimate here runs up
# to 30 ps earlier than sign-off's at the top, so it is not followed further.
if {[llength $end_latches] > 0} {
  estimate_parasitics -placement
  set mean [mean_register_arrival slow clk]
  foreach latch $end_latches {
    set name [$latch getName]
    set pin [$latch findITerm CLK]
    set offset [expr {[pin_middle [get_pins $name/CLK] slow] - $mean}]
    foreach stage {1} {
      if {$offset >= -40} {
        break
      }
      own_clock_buffer $pin [$pin getNet] ${name}_delay_$stage
      estimate_parasitics -placement
      set offset [expr {[pin_middle [get_pins $name/CLK] slow] - $mean}]
    }
    # a level may trim its latches later by a small buffer (LATCH_CLOCK_TRIM)
    if {$::env(LATCH_CLOCK_TRIM) ne ""} {
      own_clock_buffer $pin [$pin getNet] ${name}_trim $::env(LATCH_CLOCK_TRIM)
      estimate_parasitics -placement
      set offset [expr {[pin_middle [get_pins $name/CLK] slow] - $mean}]
    }
    puts [format "%s clocked %.1f ps from the mean" $name $offset]
  }
}
global_connect
detailed_placement

# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_tree $build/6_cts_built.clock

# setup at the slow corner, hold at both, with a margin for sign-off's
# extracted wires at the fast corner
set hold_margin 5
repair_design
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# the repairs move registers, so the port budgets are taken again
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_tree $build/6_cts.clock
report_stage 6_cts

write_stage 6_cts
