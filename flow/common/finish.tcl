source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source [file join [file dirname $::env(FLOW_DIR)] scripts clock_report.tcl]
set ::clock_tree_built 1
load_stage 8_eco
set_propagated_clock [all_clocks]

# fill every gap in the rows, as the decks expect
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# timing on extracted wires, the parasitics read at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/9_final.spef
}
read_constraints
set_propagated_clock [all_clocks]

report_clock_tree $build/9_final.clock
set report [open $build/9_final.rpt w]
foreach corner $::env(CORNERS) {
  puts $report [format "wns_%s_ps %.1f\ntns_%s_ps %.1f\nhold_wns_%s_ps %.1f" \
    $corner [worst_slack -max -corner $corner] \
    $corner [total_negative_slack -max -corner $corner] \
    $corner [worst_slack -min -corner $corner]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end > $build/9_final.endpoints
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format end > $build/9_final.hold
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $build/9_final.v

write_stage 9_final
