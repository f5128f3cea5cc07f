# Timing model of the tile at one corner, and its abstract

source [file dirname [info script]]/kit.tcl

read_db $::env(BUILD)/$::env(VIEW_SOURCE).odb
apply_dont_use
set routed [file exists $::env(BUILD)/$::env(VIEW_SOURCE).spef]
if {$routed} {
  read_spef $::env(BUILD)/$::env(VIEW_SOURCE).spef
} else {
  set_wire_values
  estimate_parasitics -placement
}

# The model leaves out the port drivers, because write_timing_model would count a driver's
# delay into every arc of the view, 25 ps on this kit. Only the routed tile has its tree.
set ::clock_tree_built $routed
set ::timing_model 1
read_constraints

set corner $::env(CORNERS)
set view $::env(VIEWS)/$::env(TOP)_$corner.lib
write_timing_model -library_name mjv_tile_$corner -cell_name $::env(TOP) $view
puts "views: $view"

# Before the tile has its tree, the model's clock-tree arcs hold the latency of the bare clock
# nets, several nanoseconds where a gate drives hundreds of flops, and the top takes it off
# every output arc. We drop them, so that the view is the ideal-clock model that its other
# arcs describe.
if {!$::clock_tree_built} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set removed [regsub -all {\n[ \t]*timing\(\) \{[^{}]*timing_type : (min|max)_clock_tree_path;[^{}]*(\{[^{}]*\}[^{}]*)*\}} \
    $text "" text]
  if {$removed != 2} {
    error "expected the two clock-tree arcs of the clock pin in $view, found $removed"
  }
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
  puts "views: clock-tree arcs dropped from the placed tile's model"
}

if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(TOP).lef
  puts "views: $::env(VIEWS)/$::env(TOP).lef"
}
