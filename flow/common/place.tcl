source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
load_stage 4_scan

# spare cells for metal-only changes; the other cells make room around the
# clusters, which are then legalised with them
source $::env(FLOW_DIR)/common/spares.tcl
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(SEED)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
repair_design

detailed_placement
improve_placement -random_seed $::env(SEED)

# The last lockup latch of each chain stays fixed beside its scan output
# through legalization. It is released on its site before repair, which may
# size it for the output's load.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_lockup_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 5_place

write_stage 5_place
