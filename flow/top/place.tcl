# Placement of the band's cells, timing-driven at the slow corner

source [file join [file dirname [info script]] common.tcl]

read_corner_libraries slow
read_tile_library slow
read_db $::env(TOP_BUILD)/scan.odb
apply_dont_use
read_constraints
set_wire_parasitics
set_routing_layers -signal M2-M7 -clock M2-M7

# Port buffers
buffer_ports -inputs -outputs

# Tie cells
# Synthesis shares one tie cell among many pins, whose routed net then misses the slew
# limit, so every tied pin gets its own.
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1 [lindex [get_lib_pins */$port] 0]
}

# Global placement
# The band is filled to about a fifth, so a low target density spreads its cells over
# the band's length instead of packing them round the lane pins.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set band_top [[$blockage getBBox] yMin]
  }
}
set band_cells [lmap inst [$block getInsts] { expr {[$inst isFixed] ? [continue] : [$inst getName]} }]
global_placement -timing_driven -density 0.3 -pad_left 1 -pad_right 1

# Strays
# The placer stops with some overflow left, and a few percent of the band's cells stay
# in the soft blockage over the array. They go back to the band's top row, from where
# detailed placement spreads them. Only buffers that repair adds may stand in a channel.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strays 0
foreach name $band_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign [$inst getLocation] x y
  if {$y + [[$inst getMaster] getHeight] > $band_top} {
    $inst setLocation $x [expr {$band_top - 2 * $row_height}]
    incr strays
  }
}
puts "band cells moved back from the array: $strays"

# Scan chains
source [file join [file dirname [info script]] scan_chains.tcl]

estimate_parasitics -placement
puts "after global placement"
report_tns
report_wns

# Electrical repair
# Repeaters on the long wires over the array are legalized into the channels.
repair_design

# Band fence
# Detailed placement would put a stray in the nearest free channel row, and legalizes
# a region's cells apart from the rest. So every cell now in the band joins a region
# over the band for this step, and the repeaters in the channels stay outside it.
set core [$block getCoreArea]
set region [odb::dbRegion_create $block band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $band_top
set group [odb::dbGroup_create $region band]
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [lindex [$inst getLocation] 1] < $band_top} {
    $group addInst $inst
  }
}
detailed_placement
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Setup repair
# Pulling the strays back into the band lengthens the wires to the far tiles, so timing
# repair comes after the fence. Its new repeaters may stand in the channels.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
set strays 0
foreach name $band_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight] > $band_top} {
    incr strays
  }
}
if {$strays} {
  error "$strays of the band's own cells stand above the band"
}
estimate_parasitics -placement

# Timing of the top's own paths
proc report_group {title args} {
  puts "== $title"
  report_checks -path_delay max -group_path_count 1 -format end {*}$args
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 {*}$args
}
set tile_pins {}
foreach pattern {cl_data cl_valid ob_data ob_valid bx} {
  lappend tile_pins {*}[get_pins -quiet g_tile*/$pattern*]
}
report_group "broadcast to the tiles" -through $tile_pins
report_group "claims from the tiles" -through [get_pins -quiet g_tile*/claim_*]
report_group "winners to the tiles" -through [get_pins -quiet g_tile*/winner_*]
report_group "candidate masks and words from the tiles" -through [get_pins -quiet {g_tile*/cand_mask* g_tile*/word_data*}]
report_group "word requests to the tiles" -through [get_pins -quiet {g_tile*/word_req g_tile*/word_slot*}]
puts "== worst endpoints of each group"
report_checks -path_delay max -group_path_count 5 -format end
puts "after repair and detailed placement"
report_tns
report_wns
report_design_area

write_checkpoint place
