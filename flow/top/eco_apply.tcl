# The ECO's threshold swaps on the routed database, which keeps its wiring and patches

source [file join [file dirname [info script]] common.tcl]

read_db $::env(TOP_BUILD)/route.odb
set block [ord::get_db_block]
set db [ord::get_db]

set channel [open $::env(TOP_BUILD)/eco_changes.txt]
set swapped 0
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  lassign [split $line " "] name original replacement
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $original} {
    error "eco: $name is not a $original in the routed database"
  }
  $inst swapMaster [$db findMaster $replacement]
  incr swapped
}
close $channel
puts "eco: $swapped swaps applied"

write_checkpoint eco
