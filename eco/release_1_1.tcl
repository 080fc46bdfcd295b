source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set ::clock_tree_built 1
read_cell_libraries
read_db $::env(ECO_START)
read_constraints
set_wire_values
set_cell_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Metal-only change of release 1.1: every cell that the change needs is a
# spare, which keeps its place and its name, so that no cell is added,
# removed or moved. The new nets are named after the logic, and
# eco_changes.tsv gives what each spare became. Inputs that a spare no
# longer needs stay on its cluster's tie net.

proc net {name} {
  set found [[ord::get_db_block] findNet $name]
  if {$found eq "NULL"} {
    error "net $name is missing"
  }
  return $found
}

proc pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "instance $inst_name is missing"
  }
  return [$inst findITerm $pin_name]
}

proc pin_net {inst_name pin_name} {
  [pin $inst_name $pin_name] getNet
}

# centre of the cells and ports on a net, in database units
proc net_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
    incr count
  }
  if {$count == 0} {
    error "net [$net getName] has no cell"
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc centre_of {nets} {
  set x 0
  set y 0
  foreach item $nets {
    lassign [net_centre $item] nx ny
    incr x $nx
    incr y $ny
  }
  list [expr {$x / [llength $nets]}] [expr {$y / [llength $nets]}]
}

# nets that the change connects, cut or rewires, routed again at the end
set touched {}
proc touch {args} {
  foreach item $args {
    dict set ::touched [$item getName] $item
  }
}

# the nearest unused spare of one of the kinds (NAND2, SDFH, ...)
set used {}
proc take_spare {kinds place} {
  global used
  lassign $place x y
  set best NULL
  set best_distance {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name] || [dict exists $used $name]} {
      continue
    }
    set kind [lindex [split [[$inst getMaster] getName] x] 0]
    if {$kind ni $kinds} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no spare of kind $kinds is left"
  }
  dict set used [$best getName] [$best getName]
  $best setDoNotTouch 0
  return $best
}

# a pin moved to another net; both nets are routed again, since the old
# one keeps a wire to the pin
proc wire_input {inst pin_name signal} {
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  foreach item [list $inst $old $signal] {
    $item setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $signal
  touch $old $signal
}

# a spare gate: the kinds it may be, its role, input pins and nets; returns
# the new output net
set gate_count 0
proc spare_gate {kinds name inputs {place {}}} {
  global gate_count
  if {$place eq {}} {
    set place [centre_of [dict values $inputs]]
  }
  set inst [take_spare $kinds $place]
  set kind [lindex [split [[$inst getMaster] getName] x] 0]
  dict for {pin_name signal} $inputs {
    wire_input $inst $pin_name $signal
  }
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  [$inst findITerm Y] connect $output
  dict set ::roles [$inst getName] $name
  incr gate_count
  return $output
}

# two-input OR of two signals of one polarity (p true, n inverted), by
# whichever nearby gate suits: NAND2 or OA22 on inverted inputs, NOR2 or
# AO22 on true ones; the AO22 and OA22 take each signal on both pins of a
# pair. Returns the output net and its polarity.
proc or_pair {name a b polarity} {
  set place [centre_of [list $a $b]]
  if {$polarity eq "n"} {
    set inst [take_spare {NAND2 OA22} $place]
  } else {
    set inst [take_spare {NOR2 AO22} $place]
  }
  set kind [lindex [split [[$inst getMaster] getName] x] 0]
  dict unset ::used [$inst getName]
  if {$kind in {NAND2 NOR2}} {
    set output [spare_gate $kind $name [dict create A $a B $b]]
  } else {
    set output [spare_gate $kind $name [dict create A1 $a A2 $a B1 $b B2 $b]]
  }
  set polarity [dict get {NAND2 p OA22 n NOR2 n AO22 p} $kind]
  list $output $polarity
}

proc invert {name signal} {
  spare_gate INV $name [dict create A $signal]
}

# a spare flop for a register of the patched RTL, clocked by the given net, or
# left on the core clock
proc spare_flop {name data place {clock {}}} {
  set inst [take_spare SDFH $place]
  if {$data ne {}} {
    wire_input $inst D $data
  }
  if {$clock ne {}} {
    wire_input $inst CLK $clock
  }
  set output [odb::dbNet_create [ord::get_db_block] [lindex [split $name $] 0]_n]
  [$inst findITerm QN] connect $output
  dict set ::roles [$inst getName] $name
  return $inst
}

# the apb clock's leaf nearest to a cell
proc apb_leaf {place} {
  lassign $place x y
  set best NULL
  set best_distance {}
  foreach candidate [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_*__04407_ [$candidate getName]]} {
      continue
    }
    lassign [net_centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set top_layer [top_routing_layer]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -start_incremental

# existing nets that the change reads
set done_q_n [pin_net {u_mbist_controller.done$_SDFFE_PP0P_} QN]
set done_next [pin_net {u_mbist_controller.done$_SDFFE_PP0P_} D]
# true done, which the TAP's done synchronizer also takes
set done_true [pin_net {u_jtag_tap.u_done_sync.stage1$_DFF_P_} D]
# the apb domain's reset, inverted
set apb_reset [net net6454]
# read of STATUS: setup phase, psel, read, out of reset; and the
# inverted word decode of STATUS
set read_enable [net _10439_]
set not_status [net net12747]
# read of ID: setup phase or reset, psel, read, word 0
set id_enable [net _10423_]
set id_read [net _10478_]
# TAP: Capture-DR with IDCODE selected
set capture_idcode [net _11052_]

# Spares are taken in order of need: the core flops beside the done flop,
# the IDCODE gate beside the TAP, whose capture term is a long net with
# seven loads already, the synchronizers beside the read-data registers,
# the OR of the flags at 1 GHz, and last the read terms, which have most of
# a pclk period. With the IDCODE gate taken last, 140 um away, that term's
# slew reached 0.342 ns at SS against 0.32; the read terms' longest wire now
# gives 0.284 ns in the flow's timer, which read 0.326 ns for that term.
set core_place [net_centre $done_q_n]
set done_delay [spare_flop {u_bist_report.done_delay$_DFF_P_} $done_true $core_place]
set done_report [spare_flop {u_bist_report.done_report$_SDFF_PP0_} {} $core_place]
set fail_report [spare_flop {u_bist_report.fail_report$_DFF_P_} {} $core_place]
touch $done_true

# IDCODE version 2: Capture-DR with IDCODE loads 0 into bit 28 and 1 into
# bit 29; bit 28's capture term goes to a spare tie, bit 29's input takes it
set capture_pin [pin _19072_ C]
set tie_net NULL
set best_distance {}
lassign [net_centre $capture_idcode] x y
foreach inst [$block getInsts] {
  if {[string match spare_*_tie [$inst getName]]} {
    lassign [$inst getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set tie_net [[$inst findITerm L] getNet]
      set best_distance $distance
    }
  }
}
$tie_net setDoNotTouch 0
$capture_pin disconnect
$capture_pin connect $tie_net
set flop {u_jtag_tap.data_shift[29]$_DFFE_PN0P_}
set old [pin_net $flop D]
set new [spare_gate AO22 eco_idcode_bit29_or [dict create A1 $old A2 $old B1 $capture_idcode B2 $capture_idcode]]
[pin $flop D] disconnect
[pin $flop D] connect $new
touch $capture_idcode $tie_net $old

# apb side: two synchronizers, each stage cleared by the apb reset, each
# with its gates in one cluster beside the read-data register of its bit
proc flop_place {name} {
  [[ord::get_db_block] findInst $name] getLocation
}
set sync_outputs {}
set apb_flops {}
foreach {kind source register} [list done $done_report {u_regfile.apb_prdata[9]$_SDFFE_PP0P_} \
    fail $fail_report {u_regfile.apb_prdata[8]$_DFFE_PP_}] {
  set place [flop_place $register]
  set data [spare_gate NOR2 eco_bist_${kind}_sync_clear1 [dict create A [pin_net [$source getName] QN] B $apb_reset] $place]
  set stage1 [spare_flop "u_regfile.u_bist_${kind}_sync.stage1\$_SDFF_PP0_" $data $place]
  set data [spare_gate NOR2 eco_bist_${kind}_sync_clear2 [dict create A [pin_net [$stage1 getName] QN] B $apb_reset] $place]
  set stage2 [spare_flop "u_regfile.u_bist_${kind}_sync.stage2\$_SDFF_PP0_" $data $place]
  lappend apb_flops $stage1 $stage2
  foreach flop [list $stage1 $stage2] {
    set leaf [apb_leaf [list {*}[$flop getLocation]]]
    wire_input $flop CLK $leaf
  }
  lappend sync_outputs [pin_net [$stage2 getName] QN]
}
touch $apb_reset

# the reported done: the delayed done and the done flop's next value
set done_next_n [invert eco_done_next_inv $done_next]
set done_report_d [spare_gate NOR2 eco_done_report_and [dict create A [pin_net [$done_delay getName] QN] B $done_next_n]]
wire_input $done_report D $done_report_d
touch $done_next

# the OR of the fail flags, registered a cycle before done is reported
set flags {}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend flags [pin_net "u_mbist_controller.fail\[$bit\]\$_SDFFE_PP0P_" QN]
}
# neighbours first, so that each gate joins flags that lie together
set flags [lsort -command {apply {{a b} {
  lassign [net_centre $a] ax ay
  lassign [net_centre $b] bx by
  expr {$ay - $by != 0 ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $flags]
set level [lmap flag $flags {list $flag n}]
set stage 0
while {[llength $level] > 1} {
  set next {}
  set index 0
  while {[llength $level] > 1} {
    lassign [lindex $level 0] a polarity_a
    lassign [lindex $level 1] b polarity_b
    set level [lrange $level 2 end]
    if {$polarity_a ne $polarity_b} {
      set b [invert eco_fail_or_${stage}_${index}_inv $b]
    }
    lappend next [or_pair eco_fail_or_${stage}_$index $a $b $polarity_a]
    incr index
  }
  set level [concat $next $level]
  incr stage
}
lassign [lindex $level 0] fail_any polarity
if {$polarity eq "n"} {
  set fail_any [invert eco_fail_or_out $fail_any]
}
touch {*}$flags
wire_input $fail_report D $fail_any

# STATUS bits 8 and 9: the read value is ORed into the read-data register's
# input, which reads 0 in those bits for STATUS in release 1.0
set status [invert eco_status_decode $not_status]
set status_read_n [spare_gate NAND2 eco_status_read [dict create A $read_enable B $status]]
foreach flop {{u_regfile.apb_prdata[8]$_DFFE_PP_} {u_regfile.apb_prdata[9]$_SDFFE_PP0P_}} bit {8 9} sync_n $sync_outputs {
  set old [pin_net $flop D]
  set term [spare_gate NOR2 eco_status_bit${bit}_term [dict create A $status_read_n B $sync_n]]
  set new [spare_gate {AO22} eco_status_bit${bit}_or [dict create A1 $term A2 $term B1 $old B2 $old]]
  [pin $flop D] disconnect
  [pin $flop D] connect $new
  touch $old
}
touch $read_enable $not_status

# ID bit 0 reads 1: ID's read term is ORed into bit 0's input
set flop {u_regfile.apb_prdata[0]$_SDFFE_PP0P_}
set old [pin_net $flop D]
set new [spare_gate AO22 eco_id_bit0_or [dict create A1 $id_enable A2 $id_read B1 $old B2 $old]]
[pin $flop D] disconnect
[pin $flop D] connect $new
touch $old $id_enable $id_read

# scan: each new flop joins a different chain between two flops of its own
# domain that are linked directly, so that no lockup latch is needed and the
# chains stay within one flop of each other (chain 3 held one flop more than
# the others in 1.0); the pairs are the nearest such, one chain each
proc stitch {flop before after} {
  set link [pin_net $after SI]
  set driver [lindex [lmap iterm [$link getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}] 0]
  if {[string map {\\ {}} $driver] ne $before} {
    error "$after takes its scan input from $driver, not $before"
  }
  wire_input $flop SI $link
  wire_input $flop SE [pin_net $after SE]
  wire_input [[pin $after SI] getInst] SI [pin_net [$flop getName] QN]
}
lassign $apb_flops done_stage1 done_stage2 fail_stage1 fail_stage2
set stitches [list \
  $done_delay {u_mbist_controller.u_engine.chunk_error[15]$_SDFF_PP0_} {u_mbist_controller.u_engine.chunk_error[13]$_SDFF_PP0_} \
  $done_report {u_mbist_controller.running$_SDFFE_PP0P_} {u_mbist_controller.done$_SDFFE_PP0P_} \
  $fail_report {u_mbist_controller.fail[6]$_SDFFE_PP0P_} {u_mbist_controller.fail[9]$_SDFFE_PP0P_} \
  $done_stage1 {u_regfile.layer_shape[17]$_SDFFE_PP0P_} {u_regfile.layer_base[17]$_SDFFE_PP0P_} \
  $done_stage2 {u_regfile.apb_prdata[14]$_SDFFE_PP0P_} {u_regfile.layer_base[11]$_SDFFE_PP0P_} \
  $fail_stage1 {u_regfile.apb_prdata[4]$_SDFFE_PP0P_} {u_regfile.apb_prdata[22]$_SDFFE_PP0P_} \
  $fail_stage2 {u_regfile.apb_prdata[18]$_DFFE_PP_} {u_regfile.apb_prdata[2]$_SDFFE_PP0P_}]
foreach {flop before after} $stitches {
  stitch $flop $before $after
}

# the chains' order with the new flops, in the 1.0 list's form
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}
set inserted {}
foreach {flop before after} $stitches {
  dict set inserted [escaped $before] [escaped [$flop getName]]
}
set input [open $::env(ECO_CHAINS)]
set output [open $build/scan_chains.txt w]
puts $output [gets $input]
set last_chain {}
while {[gets $input line] >= 0} {
  lassign [split $line " "] chain order name
  if {$chain ne $last_chain} {
    set position 0
    set last_chain $chain
  }
  puts $output "$chain $position $name"
  incr position
  if {[dict exists $inserted $name]} {
    puts $output "$chain $position [dict get $inserted $name]"
    incr position
  }
}
close $input
close $output

# every net of a used spare is routed again
foreach name [dict keys $roles] {
  foreach iterm [[$block findInst $name] getITerms] {
    set item [$iterm getNet]
    if {$item ne "NULL" && [$item getSigType] in {SIGNAL CLOCK}} {
      touch $item
    }
  }
}
dict for {name item} $touched {
  set wire [$item getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
detailed_route -output_drc $build/eco.drc -top_routing_layer $top_layer -or_seed $::env(SEED) -verbose 1

# record of the change
set record [open $build/eco_changes.tsv w]
puts $record "spare\tbecame\tmaster\tx_um\ty_um"
dict for {spare name} $roles {
  set inst [$block findInst $spare]
  lassign [$inst getLocation] x y
  puts $record [format "%s\t%s\t%s\t%.3f\t%.3f" $spare $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $record
set record [open $build/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $record $name
}
close $record
puts [format "eco: %d spares used, %d nets routed again" [dict size $roles] [dict size $touched]]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $build/9_final.v
write_db $build/9_final.odb
write_def $build/9_final.def
