set sdc_version 2.1

# mode: func, shift, capture or mbist
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
  set sdc_mode func
}
if {$sdc_mode ni {func shift capture mbist}} {
  error "im2col_slice.sdc: unknown mode $sdc_mode"
}

# core clock
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the line-buffer macros have a typical view only, so they take twice the
# standard derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# test controls
if {$sdc_mode eq "func"} {
  # func: scan muxes pass functional data and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # func: test_mode is tied low in the application
  set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
  # shift: every scan mux selects the chain and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # shift: the tester holds test_mode high through the whole pattern
  set_case_analysis 1 [get_ports test_mode]
}
if {$sdc_mode eq "capture"} {
  # capture: scan muxes pass functional data for the at-speed pulse
  set_case_analysis 0 [get_ports scan_en]
  # capture: the tester holds test_mode high through the whole pattern
  set_case_analysis 1 [get_ports test_mode]
}
if {$sdc_mode eq "mbist"} {
  # mbist: scan muxes pass functional data and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # mbist: test_mode is low while the engine runs from the core clock
  set_case_analysis 0 [get_ports test_mode]
  # mbist: the engine's active flop drives every wrapper's bist_select, so
  # holding it at BIST times the engine into the macros and drops the
  # functional paths into them
  set_case_analysis 0 [get_pins {u_bist.active$*/QN}]
}

# drivers and loads
set_load 5 [all_outputs]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# port budgets, counted from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# read path, configuration and control (north edge)
set north_inputs [get_ports {rd_rsp_* cfg_* ctl_start rst_n}]
set_input_delay {*}$core -max 300 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set north_outputs [get_ports {rd_req_* ctl_busy}]
set_output_delay {*}$core -max 550 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# systolic engine port (south edge)
set_input_delay {*}$core -max 380 [get_ports eng_ready]
# The top drives eng_ready straight from its port, and its tree leads the
# slices' registers by up to 30 ps, so the slice keeps that much more hold.
set_input_delay {*}$core -min -35 [get_ports eng_ready]
set engine_outputs [get_ports {eng_valid eng_last eng_data*}]
set_output_delay {*}$core -max 380 $engine_outputs
set_output_delay {*}$core -min 0 $engine_outputs

# memory bist (west edge)
set_input_delay {*}$core -max 500 [get_ports mbist_start]
set_input_delay {*}$core -min 0 [get_ports mbist_start]
set bist_outputs [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$core -max 500 $bist_outputs
set_output_delay {*}$core -min 0 $bist_outputs

# scan (west edge), 40% of the clock period in every mode, so 4 ns in shift
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
