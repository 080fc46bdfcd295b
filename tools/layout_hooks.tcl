# checks by which each stage ends under --no-guess
# Unconstrained ends are left to the flow's own check, because this one takes
# an end that only a set_max_delay bounds for an untimed one. Antennas are
# left out, because the kit's LEF has no antenna rule to check against.
proc stage_checks {stage} {
  set checks {
    2_floorplan {clocked}
    3_pdn {clocked power_grid}
    4_gpl {clocked}
    4_scan {clocked}
    5_place {placement clocked power_grid}
    6_cts {placement clocked power_grid}
    7_grt {placement clocked}
    8_route {placement clocked routed route_violations}
    8_eco {placement clocked routed route_violations}
    8_eco_check {clocked}
    9_final {placement clocked routed route_violations power_grid}
    views {placement clocked routed}
    flat {clocked}
  }
  check_run [dict get $checks $stage]
}

proc routability_report {file} {
  check_routability -report_file $file
}

# The tree builder spends skew on data paths unless it is bounded, and the
# port budgets count from the registers' mean arrival.
proc clock_tree_options {} {
  return {-max_skew 30}
}

# An ECO's hold repair works on the ends that miss and no others. By default
# it also pads ends that meet hold narrowly, which took 678 buffers for 36
# ends that missed by 2 ps at most.
proc eco_hold_options {} {
  return {-hold_missed_only}
}
