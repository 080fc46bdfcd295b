source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set stage $::env(CHECK_STAGE)
load_stage $stage

if {[catch {check_constrained} message]} {
  puts "CONSTRAINED FAIL: $message"
  exit 1
}
puts "CONSTRAINED PASS"
stage_checks $stage
