source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

lassign [scan_constraint_clock_ports] clock_ports tap_ports

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# flops and other sequential cells
set flops {}
set others {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[1-4]_} $name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    lappend others $inst
  }
}

# the tap's flops, and the tck side of the bist handshake
set tap_flops {}
set candidates {}
foreach inst $flops {
  set ports [scan_clock_ports [[$inst findITerm CLK] getNet] $clock_ports]
  if {[llength $ports] == 0} {
    error "scan swap: no clock port found behind [$inst getName]"
  }
  set on_tap 0
  foreach port $ports {
    if {$port in $tap_ports} {
      set on_tap 1
    }
  }
  if {$on_tap} {
    lappend tap_flops $inst
  } else {
    lappend candidates $inst
  }
}

# reset synchronizers: a port into two flops in a row whose output meets the
# same port again at the test-mode bypass
set reset_flops {}
foreach first $candidates {
  lassign [scan_source [[$first findITerm D] getNet]] kind port
  if {$kind ne "port" || [$port getName] in $clock_ports} {
    continue
  }
  foreach pin [scan_sinks [[$first findITerm QN] getNet]] {
    set second [$pin getInst]
    if {[$pin getMTerm] eq "NULL" || [[$pin getMTerm] getName] ne "D" || $second ni $candidates} {
      continue
    }
    foreach bypass [scan_sinks [[$second findITerm QN] getNet]] {
      foreach input [scan_signal_pins [$bypass getInst] in] {
        lassign [scan_source [$input getNet]] other_kind other_port
        if {$other_kind eq "port" && $other_port eq $port} {
          lappend reset_flops $first $second
        }
      }
    }
  }
}
set reset_flops [lsort -unique $reset_flops]

# swap to the scan flop of the same drive and threshold
set swapped 0
array set by_master {}
foreach inst $candidates {
  if {$inst in $reset_flops} {
    continue
  }
  regsub {^DFFHQNx} [[$inst getMaster] getName] SDFHx scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: no $scan_name for [$inst getName]"
  }

  # the scan flop has two pins more, so the instance is made anew under its name
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}.scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net

  # the scan input shares the data net until stitching, which keeps the flop's
  # function and gives the pin an arrival, so that it is no unconstrained end
  set data [[$scan_flop findITerm D] getNet]
  if {$data ne "NULL"} {
    [$scan_flop findITerm SI] connect $data
  }
  scan_connect_supplies $scan_flop
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
  incr by_master($scan_name)
}

puts "scan swap: $swapped flops swapped"
foreach name [lsort [array names by_master]] {
  puts "scan swap:   $name $by_master($name)"
}
puts "scan swap: [llength $tap_flops] flops on the tap clock left off the chains"
puts "scan swap: [llength $reset_flops] reset synchronizer flops left off the chains"
foreach inst $reset_flops {
  puts "scan swap:   [$inst getName]"
}
puts "scan swap: [llength $others] other sequential cells left off the chains"
foreach inst $others {
  puts "scan swap:   [$inst getName] [[$inst getMaster] getName]"
}

# The flops are made anew, so the constraints are read again, and an
# exception that names a swapped flop then finds the new one.
read_constraints
