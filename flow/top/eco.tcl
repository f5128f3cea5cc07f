# Post-route repair of mjv_top on its extracted parasitics, with the touched nets routed again

source [file join [file dirname [info script]] common.tcl]

define_corners slow fast
foreach corner {slow fast} {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $::env(TOP_VIEWS)/mjv_tile_$corner.lib
}
read_db $::env(TOP_BUILD)/route.odb
apply_dont_use
set_wire_parasitics
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# Extraction
# The SDC is read after the SPEF, so that the port budgets count from the routed mean
# clock arrival as sign-off counts them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
write_spef $::env(TOP_BUILD)/eco_input.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_BUILD)/eco_input.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

proc report_state {title} {
  puts "== $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
report_state "before repair"

# Pins and places of every net
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Repair
# Electrical repair first, then setup, then hold with a margin for the fast corner.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)

# Legalization moves only new and resized cells, so that few routed nets lose their wires
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires, so that the router takes them again
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/eco_congestion.rpt

# Route
detailed_route -output_drc $::env(TOP_BUILD)/reports/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set channel [open $::env(TOP_BUILD)/reports/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $::env(TOP_BUILD)/reports/eco_antennas.rpt]
puts "eco: $violations router violations, $antennas antenna violations"

write_checkpoint eco
