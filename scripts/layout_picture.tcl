set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, macros and blockages; the grid, signal wires, taps and cell pins are
# left out, because at this scale they cover the cells
set options {}
foreach {control visible} {
  Nets/* false
  {Shape Types/Routing/*} false
  Instances/Physical/* false
  Misc/Instances/* false
  Misc/Instances/Blockages true
  {Misc/Scale bar} true
  {Misc/Detailed view} true
} {
  lappend options -display_option [list $control $visible]
}
# signal and clock wires of a routed level
if {[info exists ::env(PICTURE_WIRES)]} {
  foreach control {Nets/Signal Nets/Clock {Shape Types/Routing/*}} {
    lappend options -display_option [list $control true]
  }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
