# Power of one netlist under each activity file of a list, at the typical corner

set_thread_count $::env(POWER_THREADS)

# Views
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_lef $::env(POWER_TECH_LEF)
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

# Ports as in the functional constraints
# We define no clock. A defined clock would give every pin of its network two edges a period,
# whatever the activity file says, and so hide the clock gating that the simulation saw.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Instances that count
# In the band's session the tiles are black boxes with a timing model and no power.
set counted {}
set skipped_pins 0
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] ni $::env(POWER_SKIP_CELLS)} {
    lappend counted $instance
  } else {
    incr skipped_pins [llength [get_pins -of_objects $instance]]
  }
}
puts "POWER instances [llength $counted] of [llength [get_cells *]], $skipped_pins pins of black boxes"

# One activity file after another
# Every file of a list covers the same pins, so each one replaces the last one's activity.
set scene [sta::cmd_scene]
set results [open $::env(POWER_RESULTS) w]
set listing [open $::env(POWER_ACTIVITY_LIST)]
while {[gets $listing line] >= 0} {
  lassign $line label scope saif
  read_saif -scope $scope $saif

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]

  set internal 0.0
  set switching 0.0
  set leakage 0.0
  foreach instance $counted {
    lassign [sta::instance_power $instance $scene] cell_internal cell_switching cell_leakage
    set internal [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set leakage [expr {$leakage + $cell_leakage}]
  }
  puts $results [list $label $internal $switching $leakage $skipped_pins [string map {"\n" " "} $annotation]]
  flush $results
}
close $listing
close $results
puts "POWER done"
