source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl

read_physical_libraries
read_cell_libraries
read_verilog $build/1_synth.v
link_design $level
read_constraints
set_wire_values
set_cell_rules

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc sort_by_name {insts} {
  set names [lsort -dictionary [lmap inst $insts {$inst getName}]]
  return [lmap name $names {[ord::get_db_block] findInst $name}]
}

proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# slices west to east, banks 0 to 7
set slices [sort_by_name [get_macros $::env(BLOCKS)]]
set banks [sort_by_name [get_macros fakeram_256x128]]
if {[llength $slices] != 4 || [llength $banks] != 8} {
  error "expected four slices and eight banks, found [llength $slices] and [llength $banks]"
}
lassign [master_size [lindex $slices 0]] slice_width slice_height
lassign [master_size [lindex $banks 0]] bank_width bank_height

# die: the slice row with its channels, at most 12 um each, and the planned height
# The slices stand on a 0.108 um grid, a whole number of M3 tracks and of
# sites, so that their north pins meet the top's M3 tracks.
set slice_grid 0.108
set west_channel [expr {floor(12.0 / $slice_grid) * $slice_grid}]
set slice_pitch [expr {ceil(($slice_width + 9.9) / $slice_grid) * $slice_grid}]
set slice_gap [expr {$slice_pitch - $slice_width}]
set east_channel 12.0
set die_height 230.0
set width [expr {$west_channel + 4 * $slice_width + 3 * $slice_gap + $east_channel}]
set width [expr {floor($width / $site_width) * $site_width}]
set east_channel [expr {$width - $west_channel - 4 * $slice_width - 3 * $slice_gap}]
set height [expr {ceil($die_height / $row_height) * $row_height}]
puts [format "outline: %.3f x %.3f um, slices %.3f x %.3f um, east channel %.3f um" \
  $width $height $slice_width $slice_height $east_channel]

# The core keeps one row height free along the north and south edges, where
# the outer rails get their vias.
set margin $row_height
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $margin $width [expr {$height - $margin}]" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# slices in a row above a strip of 16 rows along the south edge, which
# holds a buffer for each systolic port between the die edge and the slice
# pin above it; each port needs a buffer of its own level, and a net with
# no wire has no parasitics to time it by
set strip [expr {16 * $row_height}]
foreach slice $slices {
  set index [lsearch $slices $slice]
  set x [expr {$west_channel + $index * $slice_pitch}]
  $slice setOrient R0
  $slice setLocation [expr {round($x * $dbu)}] [expr {round($strip * $dbu)}]
  $slice setPlacementStatus FIRM
}

# banks in pairs above the slices, pins facing the pair's shared channel, the
# even bank mirrored and the odd one as drawn
set bank_channel 24.0
set band_bottom [expr {$strip + $slice_height}]
set bank_y [expr {$band_bottom + ($height - $band_bottom - $bank_height) / 2}]
# on a whole number of rows and of M4 tracks (2.16 um), so that the banks'
# M4 pins meet the tracks
set bank_grid 2.16
set bank_y [expr {round($bank_y / $bank_grid) * $bank_grid}]
foreach bank $banks {
  set index [lsearch $banks $bank]
  set pair [expr {$index / 2}]
  set pair_centre [expr {$west_channel + $pair * $slice_pitch + $slice_width / 2}]
  if {$index % 2 == 0} {
    set x [expr {$pair_centre - $bank_channel / 2 - $bank_width}]
    set orient MY
  } else {
    set x [expr {$pair_centre + $bank_channel / 2}]
    set orient R0
  }
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation $orient -exact
  $bank setPlacementStatus FIRM
}

# rows cut around the slices and banks, with a tap at both ends of every row
# piece and the usual checkerboard between
# The pieces in the channels beside the slices (6 um) and between the banks
# of a pair (20 um) are shorter than the checkerboard's step, so without the
# end taps they get none.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance 25 \
  -halo_width_x 2 -halo_width_y 2

# systolic ports on the die edge straight below the slices' own pins, each
# of the slice pin's width and layer
set block [ord::get_db_block]
foreach slice $slices {
  set index [lsearch $slices $slice]
  foreach iterm [$slice getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match eng_* $pin]} {
      continue
    }
    set bterm [$block findBTerm eng${index}_[string range $pin 4 end]]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set shape [$iterm getBBox]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [$shape xMin] 0 [$shape xMax] [expr {[$shape yMax] - [$shape yMin]}]
    $bpin setPlacementStatus FIRM
  }
}

# network write port and apb north, jtag and test west
set_io_pin_constraint -pin_names [port_names {clk rst_n pclk presetn net_wr_* apb_*}] -region top:*
set_io_pin_constraint -pin_names [port_names {tck trst_n jtag_* test_mode scan_en scan_in* scan_out*}] \
  -region left:[expr {$slice_height + 2}]-[expr {$height - 2}]
# M3 and M4 only, because the M5, M6 and M7 straps of the grid reach the die
# edge and would cover pins there
place_pins -hor_layers M4 -ver_layers M3 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

check_macros
run_hook $::env(SCAN_SWAP_HOOK)

write_stage 2_floorplan
