set sdc_version 2.1

# mode: func, shift, capture or mbist
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
  set sdc_mode func
}
if {$sdc_mode ni {func shift capture mbist}} {
  error "im2col_top.sdc: unknown mode $sdc_mode"
}

# core clock
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]

# apb clock; in shift the apb flops take clk through the clock mux and pclk
# is stopped
set pclk_period 5000
if {$sdc_mode ne "shift"} {
  create_clock -name pclk -period $pclk_period [get_ports pclk]
}

# tap clock
set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the tile banks have a typical view only, so they take twice the standard
# derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# test controls
if {$sdc_mode eq "func"} {
  # func: scan muxes pass functional data, the apb flops run on pclk and the
  # reset synchronizers are in the reset paths
  set_case_analysis 0 [get_ports scan_en]
  # func: test_mode is tied low in the application
  set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
  # shift: every scan mux selects the chain, every clock gate is open and the
  # apb flops take clk through the clock mux
  set_case_analysis 1 [get_ports scan_en]
  # shift: the resets bypass their synchronizers, so the tester holds them
  set_case_analysis 1 [get_ports test_mode]
  # shift: the tester leaves pclk stopped low while clk shifts every chain
  set_case_analysis 0 [get_ports pclk]
}
if {$sdc_mode eq "capture"} {
  # capture: scan muxes pass functional data and the apb flops run on pclk
  set_case_analysis 0 [get_ports scan_en]
  # capture: the resets bypass their synchronizers, so the tester holds them
  set_case_analysis 1 [get_ports test_mode]
}
if {$sdc_mode eq "mbist"} {
  # mbist: scan muxes pass functional data and the apb flops run on pclk
  set_case_analysis 0 [get_ports scan_en]
  # mbist: test_mode is low while the engine runs from the core clock
  set_case_analysis 0 [get_ports test_mode]
  # mbist: the engine's active flop drives every bank's bist_select, so
  # holding it at BIST times the engine into the banks and drops the
  # functional paths into them
  set_case_analysis 0 [get_pins {u_mbist_controller.u_engine.active$*/QN}]
}

# drivers and loads
set_load 10 [all_outputs]
set_load 5 [get_ports eng*]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# port budgets, counted from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap [at_mean_arrival tck]
if {$sdc_mode eq "shift"} {
  set apb $core
} else {
  set apb [at_mean_arrival pclk]
}

# network write port
set network_inputs [get_ports {net_wr_valid net_wr_addr* net_wr_data*}]
set_input_delay {*}$core -max 450 $network_inputs
set_input_delay {*}$core -min 0 $network_inputs
set_output_delay {*}$core -max 450 [get_ports net_wr_ready]
set_output_delay {*}$core -min 0 [get_ports net_wr_ready]

# systolic engine ports; the slices drive and receive them directly
set engine_inputs [get_ports eng*_ready]
set_input_delay {*}$core -max 350 $engine_inputs
set_input_delay {*}$core -min 0 $engine_inputs
set engine_outputs [get_ports {eng*_valid eng*_last eng*_data*}]
set_output_delay {*}$core -max 350 $engine_outputs
set_output_delay {*}$core -min 0 $engine_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 2500 $apb_inputs
# In shift the apb flops take clk through the clock mux, later than the
# core's mean, and the flow repairs hold in func alone. The other modes
# therefore keep 20 ps more hold on the apb inputs than pclk needs.
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$apb -min 0 $apb_inputs
} else {
  set_input_delay {*}$apb -min -20 $apb_inputs
}
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# jtag; tdo and its enable change on the falling edge of tck and are sampled
# on the next rising edge
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap -max 8000 $jtag_inputs
set_input_delay {*}$tap -min 0 $jtag_inputs
set jtag_outputs [get_ports {jtag_tdo jtag_tdo_en}]
set_output_delay {*}$tap -max 8000 $jtag_outputs
set_output_delay {*}$tap -min 0 $jtag_outputs

# scan, 40% of the clock period in every mode, so 4 ns in shift
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# clock crossings
if {$sdc_mode ne "shift"} {
  # layer start and configuration cross by a four-phase handshake through
  # two-flop synchronizers, with the shadow data held stable, so one clk
  # period bounds every path and hold is not checked
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
  # as above, no hold check between unrelated clocks
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  # acknowledge, outcome and busy return by synchronizer with the code held
  # stable, so one pclk period bounds every path and hold is not checked
  set_max_delay -ignore_clock_latency $pclk_period -from [get_clocks clk] -to [get_clocks pclk]
  # as above, no hold check between unrelated clocks
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
# bist start crosses from tck by the same handshake, so one clk period
# bounds every path and hold is not checked
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
# as above, no hold check between unrelated clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# bist acknowledge and status return by synchronizer with the result held
# stable, so one tck period bounds every path and hold is not checked
set_max_delay -ignore_clock_latency $tck_period -from [get_clocks clk] -to [get_clocks tck]
# as above, no hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# reset inputs
# rst_n is asserted asynchronously and enters through its synchronizer (in
# test modes it reaches the flops directly), so one clk period bounds it
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# as above, the pin has no clock to check hold against
set_false_path -hold -from [get_ports rst_n]
# presetn is asserted asynchronously and enters through its synchronizer, so
# one period of the apb flops' clock bounds it (clk in shift)
if {$sdc_mode eq "shift"} {
  set_max_delay -ignore_clock_latency $clk_period -from [get_ports presetn]
} else {
  set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
}
# as above, the pin has no clock to check hold against
set_false_path -hold -from [get_ports presetn]
# trst_n clears the tap at once and is released with tms high, so one tck
# period bounds it
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
# as above, the pin has no clock to check hold against
set_false_path -hold -from [get_ports trst_n]

# bist result into pclk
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
