# Detailed route of mjv_top, once the global route has no overflow and setup is close to met

source [file join [file dirname [info script]] common.tcl]

# Entry check
set summary [open $::env(TOP_BUILD)/groute.summary]
set figures [dict create {*}[read $summary]]
close $summary
set overflow [dict get $figures overflow]
set setup [dict get $figures setup_wns_ps]
if {$overflow > 0 || $setup < $::env(TOP_ROUTE_SETUP_LIMIT)} {
  error [format "global route not ready for detailed route: overflow %d, setup WNS %.1f ps (limit %s ps)" \
    $overflow $setup $::env(TOP_ROUTE_SETUP_LIMIT)]
}
puts [format "detail route: global route has overflow %d, setup WNS %.1f ps" $overflow $setup]

read_corner_libraries slow
read_tile_library slow
read_db $::env(TOP_BUILD)/groute.odb
set_routing_layers -signal M2-M7 -clock M6-M7

# Route
detailed_route -output_drc $::env(TOP_BUILD)/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Router violations and antennas
set channel [open $::env(TOP_BUILD)/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $::env(TOP_BUILD)/reports/route_antennas.rpt]
puts "detail route: $violations router violations, $antennas antenna violations"

write_checkpoint route
