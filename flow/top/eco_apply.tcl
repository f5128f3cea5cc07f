# The ECO's changes on the routed database, which keeps its wiring and patches
# Threshold swaps share every metal shape and need no routing. Buffers on nets that break a
# slew or capacitance limit are placed, legalized with every other cell held, and routed by
# an incremental global and detailed route of the two nets that each one touches. This runs
# in a session of its own: extraction drops the router's patches from a session's database,
# and an incremental route after it reported 1.9 million violations (run top-7).

source [file join [file dirname [info script]] common.tcl]

read_corner_libraries slow
read_tile_library slow
read_db $::env(TOP_BUILD)/route.odb
set_wire_parasitics
set block [ord::get_db_block]
set db [ord::get_db]

set channel [open $::env(TOP_BUILD)/eco_changes.txt]
set swapped 0
set buffers {}
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    swap {
      lassign $fields kind name original replacement
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $original} {
        error "eco: $name is not a $original in the routed database"
      }
      $inst swapMaster [$db findMaster $replacement]
      incr swapped
    }
    buffer {
      lappend buffers [lrange $fields 1 end]
    }
    default {
      error "eco: unread line in eco_changes.txt: $line"
    }
  }
}
close $channel
puts "eco: $swapped swaps applied"

if {[llength $buffers]} {
  set_routing_layers -signal M2-M7 -clock M6-M7
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set touched {}
  foreach buffer $buffers {
    lassign $buffer name x y master
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name in the routed database"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    # Without a buffer and net name the command crashes.
    insert_buffer -buffer_cell $master -net $name -location [list $x $y] \
      -buffer_name eco_buffer[llength $touched] -net_name eco_net[llength $touched]
    set new_net [[lindex $loads 0] getNet]
    set inst [[$new_net getFirstOutput] getInst]
    puts "eco: [$inst getName] ($master) on $name, its loads now on [$new_net getName]"
    lappend touched $net $new_net
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(TOP_BUILD)/reports/eco_route_drc.rpt -verbose 1
  set channel [open $::env(TOP_BUILD)/reports/eco_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  set antennas [check_antennas -report_file $::env(TOP_BUILD)/reports/eco_route_antennas.rpt]
  puts "eco: [llength $buffers] buffers routed, $violations router violations, $antennas antenna violations"
  if {$violations > 0} {
    error "eco: the incremental route left $violations violations"
  }
}

write_checkpoint eco
