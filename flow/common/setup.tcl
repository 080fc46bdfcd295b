set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# corners, slow for repair and fast for hold, and one a session for views
define_corners {*}$::env(CORNERS)
set corner_tag {slow SS typical TT fast FF}

proc read_cell_libraries {} {
  global lib_dir corner_tag
  foreach corner $::env(CORNERS) {
    set tag [dict get $corner_tag $corner]
    foreach vt {LVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # The memories have a typical view only, taken at every corner. Corners
    # after the first read a copy under another library name, as a session
    # takes one library of a name.
    foreach macro $::env(MACROS) {
      if {$corner eq [lindex $::env(CORNERS) 0]} {
        read_liberty -corner $corner $lib_dir/$macro.lib
      } else {
        read_liberty -corner $corner $::env(VIEW_DIR)/${macro}_$corner.lib
      }
    }
    # a hardened block gives a view for each corner
    foreach block $::env(BLOCKS) {
      read_liberty -corner $corner $::env(BLOCK_DIR)/${block}_$corner.lib
    }
  }
}

proc read_physical_libraries {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $::env(BLOCKS) {
    read_lef $::env(BLOCK_DIR)/$block.lef
  }
}

proc set_cell_rules {} {
  # platform bars, flops without a scan twin, and new clock gates
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl

  # the platform takes clock wires at 51 ohm/um, while the tree will be routed on M5
  set_wire_rc -clock -layer M5

  # M8 and M9 carry only power, and the platform gives them no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
}

# a saved stage: libraries, database, constraints, wire values
proc load_stage {stage} {
  global build
  read_cell_libraries
  read_db $build/$stage.odb
  read_constraints
  set_wire_values
  set_cell_rules
}

proc write_stage {stage} {
  global build
  check_constrained
  check_spares
  stage_checks $stage
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# the level's highest routing layer, as its floorplan set it
proc top_routing_layer {} {
  [[ord::get_db_tech] findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]] getName
}

# stage checks, routability report, bounds on the clock tree and the reach
# of an ECO's hold repair, which the layout tool's hooks fill in
proc stage_checks {stage} {}
proc routability_report {file} {}
proc clock_tree_options {} {}
proc eco_hold_options {} {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# scan insertion hooks, without which a stage stops
proc run_hook {path} {
  if {![file exists $path]} {
    error "hook $path is missing"
  }
  source $path
}
