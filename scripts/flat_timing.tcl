# Flat timing of the top and its tiles at one corner in one mode

set out $::env(FLAT_OUT)
set summary [open $out/summary.tsv w]

proc record {key value} {
  puts $::summary "$key\t$value"
  flush $::summary
}

# Design
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

set tiles [get_cells -filter "ref_name == $::env(FLAT_TILE)" *]
record tiles [llength $tiles]

# Parasitics
# The top's file ends at the tiles' pins, and each tile's file is read under its instance.
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# Drivers without parasitics that load a net
# The report escapes names inside the tiles and not the ports. Dummy loads of the clock tree
# drive nothing and are left out.
set unannotated [open $out/unannotated.txt w]
set channel [open $out/annotation.rpt]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  if {$driver eq ""} {
    puts $unannotated "$name (not found)"
  } elseif {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts $unannotated $name
  }
}
close $channel
close $unannotated

# Constraints, after the parasitics, as the mean-arrival helper needs loaded nets
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Worst path of one kind as summary rows
proc worst_path {key side args} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    record ${key}_slack none
    return
  }
  record ${key}_slack [get_property $worst slack]
  record ${key}_start [get_full_name [get_property $worst startpoint]]
  record ${key}_end [get_full_name [get_property $worst endpoint]]
  foreach {field property} {launch startpoint_clock capture endpoint_clock} {
    set clock [get_property $worst $property]
    record ${key}_$field [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
  }
}

# Whole design
foreach {check side} {setup max hold min} {
  worst_path $check $side
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$check.rpt
}

# Tiles
# Paths that cross a tile's edge pass one of its pins. Paths inside are taken from and to
# the tiles' own registers.
set tile_pins [get_pins -of_objects $tiles -filter "name != clk"]
set tile_registers {}
foreach register [all_registers -cells] {
  foreach tile $tiles {
    if {[string first "[get_full_name $tile]/" [get_full_name $register]] == 0} {
      lappend tile_registers $register
      break
    }
  }
}
record registers [llength [all_registers -cells]]
record tile_registers [llength $tile_registers]
foreach {check side} {setup max hold min} {
  worst_path tile_edge_$check $side -through $tile_pins
  report_checks -path_delay $side -through $tile_pins -format full_clock_expanded -digits 1 > $out/tile_edge_$check.rpt
  worst_path tile_inside_$check $side -from $tile_registers -to $tile_registers
  report_checks -path_delay $side -from $tile_registers -to $tile_registers -format full_clock_expanded -digits 1 \
    > $out/tile_inside_$check.rpt
}

# Clock-tree slew
# Every pin that the clocks reach, buffers, gates and clock pins alike
set clock_slew -1
set clock_slew_pin none
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {$slew > $clock_slew} {
      set clock_slew $slew
      set clock_slew_pin [get_full_name $pin]
    }
  }
}
record clock_slew $clock_slew
record clock_slew_pin $clock_slew_pin

# Clock arrival at every flop
# The derates come off first, so that an arrival is the tree's own delay.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set arrivals [open $out/arrivals.tsv w]
set clocked 0
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    puts $arrivals "[get_full_name $pin]\t[get_name $clock]\t[get_property $pin arrival_max_rise]"
    incr clocked
  }
}
close $arrivals
record unclocked_registers [expr {[llength [all_registers -edge_triggered -clock_pins]] - $clocked}]

record done 1
close $summary
