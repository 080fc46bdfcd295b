
# bist result into pclk (release 1.1's STATUS bits, synthesized with the top)
# The fail summary settles a core cycle before the reported done rises and
# changes a cycle after it falls, so a read that sees done also sees the
# summary of that run, if the two paths into the first synchronizer stages
# differ by less than a core cycle. Both are bounded to half of one, which
# also leaves the synchronizers most of the pclk period to resolve.
if {$sdc_mode ne "shift"} {
  set_max_delay -ignore_clock_latency [expr {$clk_period / 2}] \
    -from [get_cells {u_bist_report.done_report$_* u_bist_report.fail_report$_*}] \
    -to [get_cells {u_regfile.u_bist_done_sync.stage1$_* u_regfile.u_bist_fail_sync.stage1$_*}]
}
