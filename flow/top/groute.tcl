# Global route of mjv_top with its clock tree, repair on the routed estimate, antennas

source [file join [file dirname [info script]] common.tcl]

define_corners slow fast
foreach corner {slow fast} {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $::env(TOP_VIEWS)/mjv_tile_$corner.lib
}
read_db $::env(TOP_BUILD)/cts.odb
apply_dont_use
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_propagated_clock [all_clocks]

# Global route
# Clock nets stay on M6 and M7, where the trunk and H-tree carry their triple-width,
# double-spacing rule.
file mkdir $::env(TOP_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M6-M7
pin_access
utl::teeStringBegin
global_route -congestion_report_file $::env(TOP_BUILD)/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
puts "after global route"
report_tns
report_wns
report_worst_slack -min

# Repair on the routed estimate
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/congestion.rpt
check_placement -verbose
set messages [utl::teeStringEnd]

set totals [regexp -all -inline -line {^Total\s.*\s\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $messages]
if {![llength $totals]} {
  error "no congestion total in the global route's report"
}
set overflow [lindex $totals end]

# Antennas
set antennas [check_antennas -report_file $::env(TOP_BUILD)/reports/groute_antennas.rpt]
if {$antennas} {
  repair_antennas -iterations 5
  check_placement -verbose
  set antennas [check_antennas -report_file $::env(TOP_BUILD)/reports/groute_antennas.rpt]
}

# Timing on the global route
estimate_parasitics -global_routing
puts "after repair"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
set summary [open $::env(TOP_BUILD)/groute.summary w]
puts $summary "overflow $overflow"
puts $summary "antenna_violations $antennas"
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
puts "global route: overflow $overflow, antenna violations $antennas"

write_checkpoint groute

# Band's north edge
# The band ends where the soft blockage over the array begins.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set edge [[$blockage getBBox] yMin]
  }
}
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set below 0
  set above 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set y [lindex [[$iterm getInst] getLocation] 1]
    }
    if {$y < $edge} { set below 1 } else { set above 1 }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$y < $edge} { set below 1 } else { set above 1 }
  }
  incr crossing [expr {$below && $above}]
}
puts [format "band north edge at y = %.3f um: %d nets cross it" [ord::dbu_to_microns $edge] $crossing]

