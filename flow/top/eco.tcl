# ECO on the routed top: threshold swaps on the failing paths, with the routing kept, and a
# buffer on each net that breaks a slew or capacitance limit
# This session extracts the route and decides; eco_apply.tcl applies the changes to the
# routed database in a session of its own. The flavours of one cell share every metal shape.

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
set block [ord::get_db_block]

# Extraction
# The SDC is read after the SPEF, so that the port budgets count from the routed mean clock
# arrival as sign-off counts them. The functional constraints are sign-off's main mode.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
write_spef $::env(TOP_BUILD)/eco_input.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_BUILD)/eco_input.spef
}
set ::clock_tree_built 1
read_constraints constraints/mjv_top_func.sdc
set_propagated_clock [all_clocks]
set setup_margin [expr {$::env(TOP_ECO_SETUP_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(TOP_ECO_HOLD_MARGIN) * 1e-12}]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]
report_check_types -max_slew -max_capacitance -violators

# A cell's next faster flavour with the same footprint, or nothing
proc faster_flavour {master_name} {
  set flavours $::env(TOP_ECO_VT_ORDER)
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master_name -> stem flavour]} {
    return ""
  }
  set index [lsearch -exact $flavours $flavour]
  if {$index < 0 || $index == [llength $flavours] - 1} {
    return ""
  }
  set faster $stem[lindex $flavours [expr {$index + 1}]]
  set old [[ord::get_db] findMaster $master_name]
  set new [[ord::get_db] findMaster $faster]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth]} {
    return ""
  }
  return $faster
}

proc endpoint_slack {pin min_max} {
  set ends [sta::find_timing_paths -to $pin -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}

# Worst hold slack of any path through a cell's outputs
proc hold_through {inst} {
  set worst 1.0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach end [sta::find_timing_paths -through $pin -path_delay min -group_path_count 1] {
      set worst [expr {min($worst, [$end slack])}]
    }
  }
  return $worst
}

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}

# Failing endpoints
set failing {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(TOP_ECO_SETUP_MARGIN) -sort_by_slack] {
  lappend failing [get_full_name [$end pin]]
}
puts "eco: [llength $failing] endpoints under $::env(TOP_ECO_SETUP_MARGIN) ps of setup slack"

# Swaps
# Each round takes the endpoint's worst path and makes the one swap on it that gains most,
# among those that keep hold through the cell at or above the hold margin (or where it was,
# if it was already lower), until the endpoint meets the margin. The launching register, the
# tiles and the clock tree keep their cells; the capturing register may swap for its shorter
# setup time.
set swaps [dict create]
foreach endpoint $failing {
  set pin [get_pins $endpoint]
  set slack [endpoint_slack $pin max]
  while {$slack < $setup_margin} {
    set path [[lindex [sta::find_timing_paths -to $pin -path_delay max -group_path_count 1 \
      -endpoint_path_count 1] 0] path]
    set cells {}
    foreach path_pin [lrange [$path pins] 1 end] {
      if {[$path_pin is_top_level_port]} {
        break
      }
      if {[dict exists $clock_pins [get_full_name $path_pin]]} {
        set cells [lrange $cells 0 end-1]
        break
      }
      if {[$path_pin is_driver]} {
        lappend cells [$path_pin instance]
      }
    }
    lappend cells [$pin instance]
    set best ""
    set best_slack $slack
    foreach inst $cells {
      set original [[$inst liberty_cell] name]
      set faster [faster_flavour $original]
      if {$faster eq ""} {
        continue
      }
      set hold_floor [expr {min($hold_margin, [hold_through $inst])}]
      replace_cell $inst $faster
      set trial [endpoint_slack $pin max]
      if {$trial > $best_slack && [hold_through $inst] >= $hold_floor} {
        set best $inst
        set best_slack $trial
        set best_master $faster
      }
      replace_cell $inst $original
    }
    if {$best eq ""} {
      puts [format "eco: %s stops at %.1f ps, no swap on its path gains" $endpoint [expr {$slack * 1e12}]]
      break
    }
    set name [get_full_name $best]
    if {![dict exists $swaps $name]} {
      dict set swaps $name [list $best [[$best liberty_cell] name]]
    }
    replace_cell $best $best_master
    set slack $best_slack
    puts [format "eco: %s to %s, %s at %.1f ps" $name $best_master $endpoint [expr {$slack * 1e12}]]
  }
}
puts "eco: [dict size $swaps] cells changed"

# Slew and capacitance
# A net whose routed wire breaks the library's slew or capacitance limit gets a buffer
# halfway between its driver and its loads, which eco_apply.tcl inserts and routes. The
# limits are read at both corners; a violating load pin names its net, and so does a
# violating driver pin.
set electrical_nets [dict create]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical_report [sta::redirect_string_end]
foreach line [split $electrical_report \n] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+) \(VIOLATED\)} $line -> pin_name slack]} {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    dict set electrical_nets [[sta::sta_to_db_net $net] getName] $net
  } elseif {[regexp {VIOLATED} $line]} {
    error "eco: unread line in the slew and capacitance report: $line"
  }
}
set buffers {}
dict for {name net} $electrical_nets {
  set db_net [sta::sta_to_db_net $net]
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: net $name breaks a slew or capacitance limit and has no driving cell"
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set load_x 0.0
  set load_y 0.0
  set loads 0
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set load_x [expr {$load_x + $x}]
      set load_y [expr {$load_y + $y}]
      incr loads
    }
  }
  set x [ord::dbu_to_microns [expr {round(($driver_x + $load_x / $loads) / 2.0)}]]
  set y [ord::dbu_to_microns [expr {round(($driver_y + $load_y / $loads) / 2.0)}]]
  lappend buffers [list $name $x $y]
  puts [format "eco: net %s breaks a slew or capacitance limit, a buffer at (%.1f, %.1f) um" $name $x $y]
}

set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: after, setup WNS %.1f ps, hold WNS %.1f ps" $setup_after $hold_after]

# Record of the change
# Extraction dropped the router's patches from this session's database, so the swaps are
# applied to the routed database in a session of their own (eco_apply.tcl).
set channel [open $::env(TOP_BUILD)/eco_changes.txt w]
dict for {name swap} $swaps {
  lassign $swap inst original
  puts $channel "swap [[sta::sta_to_db_inst $inst] getName] $original [[$inst liberty_cell] name]"
}
foreach buffer $buffers {
  lassign $buffer name x y
  puts $channel "buffer $name $x $y $::env(TOP_ECO_BUFFER)"
}
close $channel
