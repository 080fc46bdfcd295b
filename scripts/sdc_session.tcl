# A routed level in OpenSTA at the slow, typical and fast corners: the kit's
# cells as the flow reads them, the memories' typical view at every corner,
# the slice's Liberty views under the top, and the extracted wires.
foreach name {LEVEL NETLIST SPEF PLATFORM_DIR FLOW_DIR VIEW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SDC FAIL: $name is not set"
    exit 1
  }
}
foreach name {NETLIST SPEF} {
  if {![file readable $::env($name)]} {
    puts "SDC FAIL: $name $::env($name) is missing"
    exit 1
  }
}
set ::env(CORNERS) "slow typical fast"
set ::env(BUILD_DIR) [file dirname $::env(NETLIST)]
foreach name {MACROS BLOCKS BLOCK_DIR} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}

source $::env(FLOW_DIR)/common/setup.tcl
read_cell_libraries
read_verilog $::env(NETLIST)
if {![link_design $::env(LEVEL)]} {
  puts "SDC FAIL: $::env(LEVEL) does not link"
  exit 1
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}
