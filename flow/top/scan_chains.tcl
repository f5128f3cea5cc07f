# Band scan chains, stitched by location after global placement
# Chains 0 to 15 come in from the tiles: chain c leaves the top tile of column c / 4 on its
# chain c % 4 and then threads a share of the band's clk flops, the shares cut in order
# along the band from west to east. The pclk flops form chain 16 from scan_in[16]. SDFH has
# only QN, so every flop inverts the shifted data.

set block [ord::get_db_block]
set chain_buffer BUFx2_ASAP7_75t_R
set sync_first_stage {*stage1*}

# Clock port behind a flop, through clock gates and buffers
proc clock_root {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

set domain_flops(clk) {}
set domain_flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists domain_flops($root)]} {
    error "flop [$inst getName] is clocked from '$root', neither clk nor pclk"
  }
  lappend domain_flops($root) $inst
}

# Serpentine order along the band
# Strips 10 um wide run west to east, and the flops within a strip alternate south to
# north and north to south.
set strip [ord::microns_to_dbu 10.0]
proc serpentine {flops} {
  global strip
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {$x / $strip}]
    lappend placed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] { lindex $entry 2 }]
}

# A chain never ends on a synchronizer's first stage, which would shift out a metastable value
proc safe_end {members} {
  global sync_first_stage
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [string match $sync_first_stage [[lindex $members $end] getName]]} {
    incr end -1
  }
  if {$end < [llength $members] - 1} {
    set members [concat [lrange $members 0 $end-1] [lrange $members $end+1 end] [list [lindex $members $end]]]
  }
  if {[string match $sync_first_stage [[lindex $members end] getName]]} {
    error "a chain can only end on a synchronizer's first stage"
  }
  return $members
}

# Shares of the clk flops
set clk_order [serpentine $domain_flops(clk)]
set clk_count [llength $clk_order]
set shares {}
for {set c 0} {$c < 16} {incr c} {
  lappend shares [safe_end [lrange $clk_order [expr {$c * $clk_count / 16}] [expr {($c + 1) * $clk_count / 16 - 1}]]]
}
lappend shares [safe_end [serpentine $domain_flops(pclk)]]

# Chain ends
# The tiles' chain outputs reach scan_out[c] through the port buffer, whose input becomes
# the band's last flop. Chain 16's input has no loads yet and so no port buffer.
proc port_buffer_input {bterm} {
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "[$bterm getName] is not driven by a port buffer"
  }
  return [[$driver getInst] findITerm A]
}

proc connect_chain {c head members} {
  global block report
  set net $head
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${c}_$position"]
      [$inst findITerm QN] connect $net
    }
    puts $report "$c $position [$inst getName]"
    incr position
  }
  return $net
}

set report [open $::env(TOP_BUILD)/scan_chains.txt w]
puts $report "# chain position instance (band flops only; chains 0 to 15 start in the tiles; every flop inverts)"
for {set c 0} {$c < 16} {incr c} {
  set buffer_input [port_buffer_input [$block findBTerm "scan_out\[$c\]"]]
  set head [$buffer_input getNet]
  set tail [connect_chain $c $head [lindex $shares $c]]
  $buffer_input disconnect
  $buffer_input connect $tail
}

# Chain 16
# scan_out[16] was held low through a buffer, which now takes the chain's last flop.
set scan_in_16 [$block findBTerm "scan_in\[16\]"]
set head [$scan_in_16 getNet]
if {$head eq "NULL"} {
  set head [odb::dbNet_create $block "scan_in\[16\]"]
  $scan_in_16 connect $head
}
set buffer_input [port_buffer_input [$block findBTerm "scan_out\[16\]"]]
set tie [$buffer_input getNet]
set tail [connect_chain 16 $head [lindex $shares 16]]
$buffer_input disconnect
$buffer_input connect $tail
close $report

# The tie cell goes too, unless it holds other pins low
if {$tie ne "NULL"} {
  set loads 0
  foreach iterm [$tie getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {!$loads && ![llength [$tie getBTerms]]} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }
}

# scan_in[16] had no loads, so its port buffer goes in here, by hand: the timer does not see
# the new net yet.
lassign [$scan_in_16 getFirstPinLocation] found pin_x pin_y
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chain_buffer] scan_in16_input]
set buffered [odb::dbNet_create $block scan_in16_buffered]
foreach iterm [$head getITerms] {
  $iterm disconnect
  $iterm connect $buffered
}
[$buffer findITerm A] connect $head
[$buffer findITerm Y] connect $buffered
$buffer setLocation $pin_x $pin_y
$buffer setPlacementStatus PLACED
global_connect

puts "scan chains: [llength $domain_flops(clk)] clk flops in 16 shares of\
  [join [lmap share [lrange $shares 0 15] { llength $share }] {, }],\
  [llength $domain_flops(pclk)] pclk flops in chain 16"
