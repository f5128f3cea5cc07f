# Flat timing of scan_in and scan_en of mjv_top at one corner in one mode, tiles linked in

source [file join [file dirname [info script]] check_views_ports.tcl]
suppress_msg 1212

# Design
foreach library $::env(VIEWS_CHECK_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(VIEWS_CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design mjv_top

# Parasitics
# The top's file ends at the tiles' pins, and each tile's file is read under its instance.
read_spef $::env(VIEWS_CHECK_TOP_SPEF)
set tiles [get_cells -filter "ref_name == mjv_tile" *]
if {[llength $tiles] != 16} {
  error "check views: [llength $tiles] tiles linked, not 16"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(VIEWS_CHECK_TILE_SPEF)
}

# Registers that the port delays count from
# With the tiles flat, their flops would join the mean clock arrival that picks the reference
# register, and the port delays would count from another register than sign-off's. The
# session that timed the top with the tile's views names sign-off's, and the arrival helper
# returns it here.
set references {}
foreach {clock pin} $::env(VIEWS_CHECK_REFERENCES) {
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} {
    error "check views: no single reference pin $pin for $clock"
  }
  dict set references $clock $found
}
proc pinned_arrival {clock} {
  if {![dict exists $::references $clock]} {
    error "check views: no reference register for $clock"
  }
  return [list -clock $clock -reference_pin [dict get $::references $clock]]
}
rename ::source ::check_views_source
proc ::source {args} {
  set result [uplevel 1 [list ::check_views_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl"} {
    proc ::at_mean_arrival {clock} {
      return [pinned_arrival $clock]
    }
  }
  return $result
}

# Constraints, with sign-off's analysis settings
set ::clock_tree_built 1
uplevel #0 [list source $::env(VIEWS_CHECK_SDC)]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps -capacitance fF

set out [open $::env(VIEWS_CHECK_OUT) w]
set label $::env(VIEWS_CHECK_LABEL)

# Scan inputs, with the mode's case analysis
time_ports $out $label [get_ports scan_in*]

# Scan enable
# The mode holds scan_en constant, so it is timed here without its case analysis. Its budget
# is the whole cycle of each clock: both edges may reach the pin at the reference register's
# edge (0 ps outside). Paths between the clocks are cut, so that each clock's rows hold only
# the flops and gates that it clocks.
unset_case_analysis [get_ports scan_en]
foreach clock {clk pclk} {
  set_input_delay {*}[pinned_arrival $clock] -max 0 -add_delay [get_ports scan_en]
  set_input_delay {*}[pinned_arrival $clock] -min 0 -add_delay [get_ports scan_en]
}
set_false_path -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -to [get_clocks clk]
time_ports $out $label [get_ports scan_en]

puts $out done
close $out
