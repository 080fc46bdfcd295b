# Chain-end lockup latches launch scan_out on the falling edge, so each must
# be clocked far enough ahead of the register that the port budgets count
# from to meet scan_out's budget, and no more than the port skew limit ahead
# of the port registers' mean. At the top the two bounds lie about 10 ps
# apart, and the tree's estimate placed the latches up to 73 ps off the
# extracted arrival, so the latches' own clock buffers are sized here on
# the routed wires, one latch at a time.

set latch_skew_limit $::env(LATCH_SKEW_LIMIT)
set latch_margin 4.0

proc latch_buffer_masters {} {
  set found {}
  foreach size {2 3 4 6f 8 12f} {
    foreach vt {L SL} {
      set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$vt]
      if {$master ne "NULL"} {
        lappend found $master
      }
    }
  }
  return $found
}

# mean clock arrival of the registers with a path from an input or to an
# output, other than the clocks
proc port_register_mean {clock_name} {
  set inputs {}
  foreach port [all_inputs] {
    if {[llength [get_property $port clocks]] == 0 && [get_full_name $port] ni {clk pclk tck}} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    if {![get_property $pin is_port]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set sum 0.0
  set count 0
  foreach cell [dict keys $cells] {
    set clock_pin [get_pins -quiet $cell/CLK]
    if {$clock_pin eq "" || $clock_name ni [get_property [get_property $clock_pin clocks] name]} {
      continue
    }
    set sum [expr {$sum + [get_property $clock_pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no port registers on $clock_name"
  }
  return [list [expr {$sum / $count}] $count]
}

proc latch_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# the latch's own clock buffers, nearest first
proc latch_own_buffers {latch} {
  set own {}
  set net [[$latch findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [latch_net_driver $net]
    if {$driver eq {} || ![string match "[$latch getName]_*" [$driver getName]]} {
      break
    }
    lappend own $driver
    set net [[$driver findITerm A] getNet]
  }
  return $own
}

# A negative latch opens on the falling edge, which sign-off's port skew
# takes as its arrival, half a period on. Rise and fall arrivals differ by
# some 20 ps along the latches' chain.
proc latch_state {latch port half_period} {
  set pin [get_pins [$latch getName]/CLK]
  set arrival [expr {[get_property $pin arrival_max_fall] - $half_period}]
  return [list $arrival [get_property $port slack_max]]
}

# The net one level up the tree from the one that feeds the latch's own
# buffers: the input of the clock buffer that drives it, or of a clock gate,
# which passes every edge in shift, where the latch does its work.
proc latch_upper_net {latch} {
  set top [lindex [latch_own_buffers $latch] end]
  set driver [latch_net_driver [[$top findITerm A] getNet]]
  if {$driver eq {}} {
    return {}
  }
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master]} {
    return [[$driver findITerm A] getNet]
  }
  if {[string match ICG* $master]} {
    return [[$driver findITerm CLK] getNet]
  }
  return {}
}

proc latch_chain {latch} {
  lmap buffer [latch_own_buffers $latch] {list [$buffer getName] [[$buffer getMaster] getName]}
}

# every combination of masters on the latch's own buffers; the best keeps
# the most room on both bounds
proc size_latch_buffers {latch port own masters earliest half_period} {
  lassign [latch_state $latch $port $half_period] arrival slack
  set best_score [expr {min($slack, $arrival - $earliest)}]
  set best [lmap buffer $own {$buffer getMaster}]
  set combinations [list {}]
  foreach buffer $own {
    set next {}
    foreach combination $combinations {
      foreach master $masters {
        lappend next [concat $combination [list $master]]
      }
    }
    set combinations $next
  }
  foreach combination $combinations {
    foreach buffer $own master $combination {
      replace_cell [$buffer getName] [$master getName]
    }
    lassign [latch_state $latch $port $half_period] arrival slack
    set score [expr {min($slack, $arrival - $earliest)}]
    if {$score > $best_score} {
      set best_score $score
      set best $combination
    }
  }
  foreach buffer $own master $best {
    replace_cell [$buffer getName] [$master getName]
  }
  return [list $best $best_score]
}

proc balance_end_latches {report} {
  global latch_skew_limit latch_margin
  set block [ord::get_db_block]
  set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
  lassign [port_register_mean clk] mean count
  set earliest [expr {$mean - $latch_skew_limit}]
  set masters [latch_buffer_masters]
  set out [open $report w]
  puts $out [format "port registers on clk: %d, mean arrival %.1f ps, latches no earlier than %.1f ps" \
    $count $mean $earliest]
  set changes 0
  foreach port [get_ports scan_out*] {
    set latch {}
    foreach pin [get_fanin -to $port -startpoints_only] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [string match DLL* [[$inst getMaster] getName]]} {
        set latch $inst
      }
    }
    if {$latch eq {}} {
      continue
    }
    # up to three own buffers nearest the latch are sized together
    set own [lrange [latch_own_buffers $latch] 0 2]
    if {[llength $own] == 0} {
      continue
    }
    set before [lmap buffer $own {$buffer getMaster}]
    set chain [latch_chain $latch]
    lassign [latch_state $latch $port $half_period] arrival slack
    set best_score [expr {min($slack, $arrival - $earliest)}]
    set best $before
    puts $out [format "%s (%s): clocked at %.1f ps, scan_out slack %.1f ps, %s" [$latch getName] \
      [get_full_name $port] $arrival $slack [join [lmap master $before {$master getName}] " "]]
    if {$best_score >= $latch_margin} {
      continue
    }
    lassign [size_latch_buffers $latch $port $own $masters $earliest $half_period] best best_score

    # A latch that stays late, with room to be clocked earlier, is fed from
    # one level further up the tree, at most twice, and its own buffers are
    # sized again. The tree's estimate placed the slices' latches some 35 ps
    # ahead of their extracted falling-edge arrival.
    lassign [latch_state $latch $port $half_period] arrival slack
    set moves 0
    while {$best_score < $latch_margin && $slack < $latch_margin && $arrival - $earliest > $latch_margin
           && $moves < 2} {
      set upper [latch_upper_net $latch]
      if {$upper eq {}} {
        break
      }
      set input [[lindex [latch_own_buffers $latch] end] findITerm A]
      lappend ::latch_left_nets [[$input getNet] getName]
      $input disconnect
      $input connect $upper
      lappend ::latch_moved [[$input getInst] getName]
      incr moves
      set own [lrange [latch_own_buffers $latch] 0 2]
      lassign [size_latch_buffers $latch $port $own $masters $earliest $half_period] best best_score
      lassign [latch_state $latch $port $half_period] arrival slack
    }

    # A latch that stays too early, with the slack to be clocked later,
    # takes one more buffer of its own, and the three nearest are sized again.
    lassign [latch_state $latch $port $half_period] arrival slack
    if {$best_score < $latch_margin && $arrival < $earliest && $slack + $arrival - $earliest > 0} {
      set pin [$latch findITerm CLK]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
        [$latch getName]_late_clock_buffer]
      set net [odb::dbNet_create $block [$latch getName]_late_clock]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$pin getNet]
      [$buffer findITerm Y] connect $net
      $pin disconnect
      $pin connect $net
      set box [$pin getBBox]
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      set own [lrange [latch_own_buffers $latch] 0 2]
      lassign [size_latch_buffers $latch $port $own $masters $earliest $half_period] best best_score
    }
    lassign [latch_state $latch $port $half_period] arrival slack
    puts $out [format "  buffers %s: clocked at %.1f ps, scan_out slack %.1f ps" \
      [join [lmap buffer $own {format %s:%s [$buffer getName] [[$buffer getMaster] getName]}] " "] $arrival $slack]
    if {[latch_chain $latch] ne $chain || $moves > 0} {
      incr changes
    }
  }
  close $out
  return $changes
}
