# mjv_top through its Liberty views in a small chip: every corner and mode in one session

source [file join [file dirname [info script]] check_views_ports.tcl]
source $::env(VIEWS_CHECK_SCENES)

# Libraries, then the chip that holds the macro
foreach library $::env(VIEWS_CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(VIEWS_CHECK_WRAPPER)
link_design mjv_top_view
puts "check views: linked"

# One mode a scene, each with the SDC of its own corner
# The scenes are made before any constraint is read, because a load that set_load gives before
# its scene exists is lost (10 fF became 0 fF). set_mode does not switch to a mode that exists
# and set_scene fails in this release, so each SDC is read with its scene made current through
# sta::set_cmd_scene.
foreach scene $scenes {
  set_mode [lindex $scene 0]
}
foreach scene $scenes {
  lassign $scene name sdc early late
  define_scene $name -mode $name -liberty_min $early -liberty_max $late
}
foreach scene $scenes {
  lassign $scene name sdc
  sta::set_cmd_scene $name
  read_sdc $sdc
}
puts "check views: scenes [join [lmap scene $scenes {lindex $scene 0}]]"
set_cmd_units -time ps -capacitance fF

# Ports under each mode's constraints, or scan_en alone where its constraints replace the case
# analysis
set out [open $::env(VIEWS_CHECK_OUT) w]
if {$::env(VIEWS_CHECK_SCAN_ENABLE)} {
  set ports [get_ports scan_en]
} else {
  set ports [data_ports {clk pclk scan_en}]
}
foreach scene $scenes {
  set name [lindex $scene 0]
  time_ports $out $name $ports -scenes [get_scenes $name]
}
puts $out done
close $out
