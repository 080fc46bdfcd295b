
# bist result into pclk (release 1.1)
# The fail summary settles a core cycle before the reported done rises and
# changes a cycle after it falls, so a read that sees done also sees the
# summary of that run, if the two paths into the first synchronizer stages
# differ by less than a core cycle. Both are bounded to half of one, which
# also leaves the synchronizers most of the pclk period to resolve. The
# flops are spares, found by their output nets.
proc flops_driving {nets} {
  get_cells -of_objects [get_pins -of_objects [get_nets $nets] -filter "direction == output"]
}
if {$sdc_mode ne "shift"} {
  set_max_delay -ignore_clock_latency [expr {$clk_period / 2}] \
    -from [flops_driving {u_bist_report.done_report_n u_bist_report.fail_report_n}] \
    -to [flops_driving {u_regfile.u_bist_done_sync.stage1_n u_regfile.u_bist_fail_sync.stage1_n}]
}
