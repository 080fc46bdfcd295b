source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
load_stage 2_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, the slice's M5 and M6 straps, then M7 over the slices
# and wide M8 and M9 straps that the bumps feed
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0 -extend_to_boundary
# M8 and M9 pairs at the layers' widest strap (2 um), one pair centred
# under each row and column of the 50 um bump array, so that every bump pad
# covers a strap of its own supply; the level sets the pitch, a whole
# fraction of the bump pitch. The array fills the die: as many columns and
# rows as hold a whole 16 um pad, centred on the die (scripts/bump_sources.py
# places the bumps by the same rule). A stripe's offset is its first
# centre line, counted from the core's lower left corner.
set supply_pitch $::env(SUPPLY_STRAP_PITCH)
proc bump_origin {low high} {
  set pitch 50.0
  set pad 16.0
  set count [expr {int(floor(($high - $low - $pad) / $pitch)) + 1}]
  return [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2.0}]
}
proc strap_offset {bump core_low pitch} {
  # the pair's two centre lines lie 1.5 um either side of the bump's centre
  set offset [expr {fmod($bump - 1.5 - $core_low, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_x [bump_origin [expr {[$die xMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}]]
set bump_y [bump_origin [expr {[$die yMin] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set m9_offset [strap_offset $bump_x [expr {[$core xMin] / double($dbu)}] $supply_pitch]
set m8_offset [strap_offset $bump_y [expr {[$core yMin] / double($dbu)}] $supply_pitch]
puts [format "bump array from (%.3f, %.3f) um; M9 offset %.3f, M8 offset %.3f um" $bump_x $bump_y $m9_offset $m8_offset]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $supply_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $supply_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants wider spacing between cuts than the default arrays give
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks: supply pins along M4, joined by the M5 straps across them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}

# slices: supply pins on M6, joined by the M7 straps across them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $::env(BLOCKS) -halo {1 1 1 1}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
check_supplies

write_stage 3_pdn
