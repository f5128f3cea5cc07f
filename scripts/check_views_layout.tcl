# Port timing of mjv_top on its final layout at one corner in one mode, read as sign-off reads it

source [file join [file dirname [info script]] check_views_ports.tcl]
set_thread_count $::env(VIEWS_CHECK_THREADS)
suppress_message STA 1212

# Design
foreach library $::env(VIEWS_CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_CHECK_DB)
read_spef $::env(VIEWS_CHECK_SPEF)

# Constraints
# The working SDC is sourced at global level, as sign-off does, and the analysis settings are
# sign-off's. The SPEF is read again afterwards, because the nets that the SDC's arrival helper
# has already reduced would not see the output load otherwise.
set ::clock_tree_built 1
uplevel #0 [list source $::env(VIEWS_CHECK_SDC)]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(VIEWS_CHECK_SPEF)
set_cmd_units -time ps -capacitance fF

set out [open $::env(VIEWS_CHECK_OUT) w]

# Registers that the port delays count from, for the flat sessions
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $out [join [list reference $clock $pin] "\t"]
}

# Ports
# Ports and buses named in VIEWS_CHECK_FLAT are timed flat instead.
set ports [data_ports [concat [lmap clock [all_clocks] {get_name $clock}] $::env(VIEWS_CHECK_FLAT)]]
time_ports $out $::env(VIEWS_CHECK_LABEL) $ports
puts $out done
close $out
