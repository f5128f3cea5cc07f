# Clock of mjv_top: trunk and folded H-tree from the tile positions, then the band's leaf tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]
set_thread_count 6

define_corners slow fast
foreach corner {slow fast} {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $::env(TOP_VIEWS)/mjv_tile_$corner.lib
}
read_db $::env(TOP_BUILD)/place.odb
apply_dont_use
read_constraints
set_wire_parasitics
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M7

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Tile clock pins, columns and channels
# Each row's clock pins sit on the tiles' south edges, in the channel below the row.
set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set column_edges [lsort -unique -integer [lmap inst $tiles { [$inst getBBox] xMin }]]
set row_edges [lsort -unique -integer [lmap inst $tiles { [$inst getBBox] yMin }]]
foreach inst $tiles {
  set box [$inst getBBox]
  set column [lsearch -exact $column_edges [$box xMin]]
  set row [lsearch -exact $row_edges [$box yMin]]
  set tile_pin($column,$row) [$inst findITerm clk]
  lassign [$tile_pin($column,$row) getAvgXY] found x y
  set pin_x($column) [ord::dbu_to_microns $x]
  set left($column) [ord::dbu_to_microns [$box xMin]]
  set right($column) [ord::dbu_to_microns [$box xMax]]
  set bottom($row) [ord::dbu_to_microns [$box yMin]]
  set top($row) [ord::dbu_to_microns [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set band_top [ord::dbu_to_microns [[$blockage getBBox] yMin]]
  }
}
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set centre_x [expr {($right(1) + $left(2)) / 2}]
set west_x [expr {($right(0) + $left(1)) / 2}]
set east_x [expr {($right(2) + $left(3)) / 2}]
set channel_y(0) [expr {($band_top + $bottom(0)) / 2}]
for {set row 1} {$row < 4} {incr row} {
  set channel_y($row) [expr {($top([expr {$row - 1}]) + $bottom($row)) / 2}]
}
set north_y [expr {($top(3) + $die_top) / 2}]
set root_y [expr {($channel_y(0) + $channel_y(3)) / 2}]
set lower_y [expr {($channel_y(0) + $channel_y(1)) / 2}]
set upper_y [expr {($channel_y(2) + $channel_y(3)) / 2}]
set band_y [expr {$band_top / 2}]

# Buffer placement
# A buffer goes at a point and drives a new net. Detailed placement later moves it to
# the nearest legal site in the channel.
proc add_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $input setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# A wire along a path of points, with repeaters at most repeater_spacing apart and a
# node buffer at the end. Every branch of one level has the same length, so the
# repeater counts match and the tree stays balanced.
set tree_master BUFx12f_ASAP7_75t_SL
set repeater_spacing 150.0
proc add_branch {name points input} {
  global repeater_spacing tree_master
  set length 0.0
  set segments {}
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend segments [list $x0 $y0 $x1 $y1 $length $piece]
    set length [expr {$length + $piece}]
  }
  set repeaters [expr {max(0, int(ceil($length / $repeater_spacing)) - 1)}]
  set net $input
  for {set k 1} {$k <= $repeaters} {incr k} {
    set at [expr {$length * $k / ($repeaters + 1)}]
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1 start piece
      if {$at <= $start + $piece} {
        set fraction [expr {$piece > 0 ? ($at - $start) / $piece : 0}]
        set x [expr {$x0 + $fraction * ($x1 - $x0)}]
        set y [expr {$y0 + $fraction * ($y1 - $y0)}]
        set net [add_buffer ${name}_repeater$k $tree_master $x $y $net]
        break
      }
    }
  }
  lassign [lrange $points end-1 end] x y
  return [add_buffer $name $tree_master $x $y $net]
}

# Sinks leave the port net
set band_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend band_sinks $iterm
  }
  $iterm disconnect
}

# Trunk
# The port's own driver is weak, so a buffer stands right inside the pin. From there the
# trunk runs along the north margin and down the centre channel to the root.
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x_dbu pin_y_dbu
set clk_pin_x [ord::dbu_to_microns $pin_x_dbu]
set port_net [add_buffer clock_port $tree_master $clk_pin_x $north_y $clock_net]
set root [add_branch clock_root [list $clk_pin_x $north_y $centre_x $north_y $centre_x $root_y] $port_net]

# H-tree: halves, rows, then the channels between column pairs
foreach {half half_y rows} [list lower $lower_y {0 1} upper $upper_y {2 3}] {
  set half_net [add_branch clock_$half [list $centre_x $root_y $centre_x $half_y] $root]
  foreach row $rows {
    set row_net [add_branch clock_row$row [list $centre_x $half_y $centre_x $channel_y($row)] $half_net]
    foreach {side side_x columns} [list west $west_x {0 1} east $east_x {2 3}] {
      set leaf_net [add_branch clock_row${row}_$side [list $centre_x $channel_y($row) $side_x $channel_y($row)] $row_net]
      foreach column $columns {
        $tile_pin($column,$row) connect $leaf_net
      }
    }
  }
}

# Band branch from the root down the centre channel
# It starts with a buffer of its own at the root, so the long way down to the band does
# not load the root net and slow the lower half of the H-tree.
set band_tap [add_buffer clock_band_tap $tree_master $centre_x $root_y $root]
set band_net [add_branch clock_band [list $centre_x $root_y $centre_x $band_y] $band_tap]
foreach iterm $band_sinks {
  $iterm connect $band_net
}

# Trunk and tree nets at double spacing and triple width on M6 and M7
# The kit's rules M6.W.3 and M7.W.3 forbid a width across the layer's direction that is
# an even multiple of the minimum, so double width is not drawable: in run top-9 its
# short stubs on M6 broke M6.W.3 at 19 places. Triple width is the nearest legal width
# at or above double.
create_ndr -name clock_trunk -spacing {M6:M7 *2} -width {M6:M7 *3}
foreach net [$block getNets] {
  if {[string match clock_* [$net getName]] && $net ne $band_net} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
assign_ndr -ndr clock_trunk -net [$clock_net getName]
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals "trunk and H-tree"

# Leaf trees of the band
# The tree builder gives a tree only to the nets it is given, so every gated net below
# the band branch and below pclk is listed as well.
proc gated_nets {net} {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[gated_nets $output]
      }
    }
  }
  return $nets
}

set pclk_net [[$block findBTerm pclk] getNet]
set leaf_nets [concat [gated_nets $band_net] [gated_nets $pclk_net]]
puts "leaf nets for the tree builder: [llength $leaf_nets]"

# The builder splits the list on spaces and looks each name up as it stands, so the
# names go in unquoted, with the escapes that the database keeps in them. Its own
# double-spacing rule stays off the band's nets: with clocks held to M6 and M7, those
# wider nets in the band kept the global route from clearing its overflow.
clock_tree_synthesis -clk_nets [join $leaf_nets] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -apply_ndr none
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals "band leaf trees"

# Band balance
# Flops straight on the band branch sit one gate delay ahead of the gated groups, and
# the two gates with hundreds of flops drive a deeper tree than the rest. So the direct
# flops get one delay stage ahead of their subtree, and a gated group that lands more
# than 40 ps after the band's mean takes its clock from the band branch's entry, ahead
# of its last buffer and the leaf tree's top level.
proc group_root {iterm} {
  global band_net
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list gate $inst]
    }
    set input [$inst findITerm A]
    if {[$input getNet] eq $band_net} {
      return [list direct $inst]
    }
    set iterm $input
  }
}

proc band_groups {} {
  set groups {}
  foreach pin [band_clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict lappend groups [group_root [$inst findITerm CLK]] [pin_latency $pin slow]
  }
  return $groups
}

set delay_master BUFx4_ASAP7_75t_R
set band_driver [$block findInst clock_band]
lassign [$band_driver getLocation] band_driver_x band_driver_y
set band_entry [[$band_driver findITerm A] getNet]

# A delay stage between a net and its driver, so the net keeps every load
set delay_stages 0
proc add_delay_stage {net x y} {
  global block delay_master delay_stages
  incr delay_stages
  set driver [$net getFirstOutput]
  $driver disconnect
  set feed [odb::dbNet_create $block clock_delay${delay_stages}_feed]
  $feed setSigType CLOCK
  $driver connect $feed
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] clock_delay$delay_stages]
  [$stage findITerm A] connect $feed
  [$stage findITerm Y] connect $net
  [$stage findITerm VDD] connect [$block findNet VDD]
  [$stage findITerm VSS] connect [$block findNet VSS]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
}

worst_slack -max
set groups [band_groups]
set band_mean [lindex [statistics [concat {*}[dict values $groups]]] 1]
dict for {group latencies} $groups {
  lassign $group kind inst
  set mean [lindex [statistics $latencies] 1]
  if {$kind eq "direct"} {
    puts [format "direct flops under %s: mean %.1f ps, one stage added" [$inst getName] $mean]
    set input [$inst findITerm A]
    set feed [add_buffer [$inst getName]_delay $delay_master \
      {*}[lmap value [$inst getLocation] { ord::dbu_to_microns $value }] [$input getNet]]
    $input disconnect
    $input connect $feed
  } elseif {$mean > $band_mean + 40.0} {
    puts [format "gate %s: mean %.1f ps against %.1f, fed from the band entry" [$inst getName] $mean $band_mean]
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $band_entry
  }
}
detailed_placement
estimate_parasitics -placement
report_clock_arrivals "band balanced"

# A gate fed from the band entry skips the band buffer and the leaf tree's top level,
# and can come out early: in run top-9 the configuration group reached its flops some
# 45 ps before the band's mean and set the global skew (119 ps). Each gated group still
# more than 20 ps ahead of the band's mean gets a delay stage on its gate's clock pin,
# for up to four rounds.
for {set round 0} {$round < 4} {incr round} {
  worst_slack -max
  set groups [band_groups]
  set band_mean [lindex [statistics [concat {*}[dict values $groups]]] 1]
  set staged 0
  dict for {group latencies} $groups {
    lassign $group kind inst
    set mean [lindex [statistics $latencies] 1]
    if {$kind eq "gate" && $mean < $band_mean - 20.0} {
      puts [format "gate %s: mean %.1f ps against %.1f, one delay stage on its clock pin" \
        [$inst getName] $mean $band_mean]
      set clock_pin [$inst findITerm CLK]
      set feed [add_buffer [$inst getName]_clock_delay$round $delay_master \
        {*}[lmap value [$inst getLocation] { ord::dbu_to_microns $value }] [$clock_pin getNet]]
      $clock_pin disconnect
      $clock_pin connect $feed
      incr staged
    }
  }
  if {$staged == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
report_clock_arrivals "early groups delayed"

# Band delay
# The band's flops must meet the tiles' flops, which lie a whole tile tree below their
# clock pins. Stages go in ahead of the band entry, one first to learn its delay at the
# slow corner, then the rest one at a time while the band is early by over half a stage.
proc band_offset {} {
  worst_slack -max
  set internal [tile_internal_latency slow]
  set tile_latencies [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == mjv_tile" *] -filter "name == clk"] {
    pin_latency $pin slow
  }]
  set band_latencies [lmap pin [band_clock_pins] { pin_latency $pin slow }]
  set tile_mean [expr {[lindex [statistics $tile_latencies] 1] + ([dict get $internal min] + [dict get $internal max]) / 2.0}]
  return [expr {$tile_mean - [lindex [statistics $band_latencies] 1]}]
}

proc add_delay_stages {count} {
  global band_entry band_driver_x band_driver_y
  for {set k 0} {$k < $count} {incr k} {
    add_delay_stage $band_entry $band_driver_x $band_driver_y
  }
  detailed_placement
  estimate_parasitics -placement
}

set offset [band_offset]
add_delay_stages 1
set stage_delay [expr {$offset - [band_offset]}]
set stages [expr {max(0, int(($offset - $stage_delay) / $stage_delay))}]
puts [format "band offset %.1f ps, %.1f ps a stage, %d more stages" $offset $stage_delay $stages]
add_delay_stages $stages
for {set k 0} {$k < 4 && [band_offset] > $stage_delay / 2} {incr k} {
  add_delay_stages 1
}
puts [format "band offset left: %.1f ps after %d stages" [band_offset] $delay_stages]
foreach inst [$block getInsts] {
  if {[string match clock_*delay* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
report_clock_arrivals "band delayed"

# Timing repair
# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "after the tree, before repair"
report_tns
report_wns
report_worst_slack -min
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "after repair and detailed placement"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_clock_arrivals "after repair"
report_design_area

write_checkpoint cts
