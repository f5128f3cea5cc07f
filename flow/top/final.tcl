# Fill, the final database, netlist and DEF, extracted parasitics and timing of mjv_top

source [file join [file dirname [info script]] common.tcl]

define_corners slow fast
foreach corner {slow fast} {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $::env(TOP_VIEWS)/mjv_tile_$corner.lib
}
read_db $::env(TOP_BUILD)/eco.odb
set block [ord::get_db_block]

# Fill
# Every gap in every row gets a filler of its neighbours' threshold implant.
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
global_connect
report_design_area

# Final views
# The database and DEF are written ahead of extraction, which drops the router's patches.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog -remove_cells $physical $::env(TOP_BUILD)/final.v

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
write_spef $::env(TOP_BUILD)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_BUILD)/final.spef
}

# Timing on the extracted top
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set report $::env(TOP_BUILD)/reports/final_timing.rpt
file delete $report
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -corner $corner -path_delay min -format full_clock_expanded -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [sta::redirect_string_end]
set channel [open $report a]
puts $channel $electrical
close $channel
set electrical_violations [regexp -all -line {\(VIOLATED\)\s*$} $electrical]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "final: setup WNS %.1f ps, hold WNS %.1f ps, %d slew, capacitance or fanout violations" \
  $setup $hold $electrical_violations]
set summary [open $::env(TOP_BUILD)/final.summary w]
puts $summary [format "setup_wns_ps %.1f" $setup]
puts $summary [format "hold_wns_ps %.1f" $hold]
puts $summary "slew_capacitance_fanout_violations $electrical_violations"
close $summary
