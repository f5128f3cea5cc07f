# Port timing of mjv_top in one mode at one corner, for its early and late timing views

set corner $::env(CORNER)
set mode $::env(MODE)
set level $::env(VIEWS_LEVEL)
set source $::env(VIEWS_SOURCE)
set data_slews $::env(VIEWS_DATA_SLEWS)
set clock_slews $::env(VIEWS_CLOCK_SLEWS)
set loads $::env(VIEWS_LOADS)
set flat_ports $::env(VIEWS_FLAT_PORTS)

# Design
# The kit's clock gates carry a condition on their clock arc under which OpenSTA passes no edge
# while scan_en holds them open, so both levels read copies without it. The top level runs in OpenROAD on the final database with the tile's Liberty view, as
# sign-off reads it. The flat level runs in sta on the netlists and parasitics of both levels,
# because the tile's view is optimistic in shift mode on the scan inputs' paths, and measures
# only the ports whose paths start inside the tiles.
set channel [open $::env(VIEWS_LIBERTY)]
set libraries [split [string trim [read $channel]] "\n"]
close $channel
if {$level eq "top"} {
  source [file join [file dirname [info script]] common.tcl]
  set_thread_count $::env(VIEWS_THREADS)
  foreach library $libraries {
    read_liberty $library
  }
  read_tile_library $corner
  read_db $source/final.odb
  read_spef $source/final.spef
} else {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $::env(VIEWS_OUT)/mjv_top.v
  read_verilog $::env(VIEWS_OUT)/mjv_tile.v
  link_design mjv_top
  read_spef $::env(VIEWS_OUT)/mjv_top.spef
  foreach tile [get_cells -filter "ref_name == mjv_tile" *] {
    read_spef -path [get_full_name $tile] $::env(VIEWS_OUT)/mjv_tile.spef
  }
  proc read_constraints {file} {
    read_sdc $file
  }
}

# Constraints without the port drivers, since every arc would hold a driver's delay
set ::clock_tree_built 1
set ::timing_model 1
read_constraints $::env(VIEWS_SDC)

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $pin]]
    set clock_of([get_full_name $pin]) [get_name $clock]
  }
}
set_input_transition [lindex $data_slews 0] $inputs
set_input_transition [lindex $clock_slews 0] $clock_ports
foreach port $inputs {
  set slew [get_property [sta::get_port_pin_error port $port] slew_max]
  if {abs($slew - [lindex $data_slews 0]) > 0.01} {
    error "views: [get_full_name $port] has a slew of $slew ps, so $::env(VIEWS_SDC) sets a driver"
  }
}

set data_file [open $::env(VIEWS_DATA) w]
proc record {args} {
  puts $::data_file [join $args "\t"]
}
record level $level $mode $corner

# Skeleton of the library: ports, buses, pin capacitance, clock-tree arcs
if {$level eq "top"} {
  write_timing_model -library_name skeleton -cell_name mjv_top $::env(VIEWS_SKELETON)
}

# Ports measured at this level
proc flat_port {port} {
  foreach pattern $::flat_ports {
    if {[string match $pattern [get_full_name $port]]} {
      return 1
    }
  }
  return 0
}
set measured_inputs {}
foreach port $inputs {
  if {[flat_port $port] == ($level eq "flat")} {
    lappend measured_inputs $port
  }
}

# Setup and hold of the inputs
# Each table entry is measured from the port's worst slack with the SDC's derates, at every
# pair of data and clock slews, with the port's arrival A set by its input delay: setup =
# period - A - slack, hold = A - slack. Uncertainty and pessimism removal are off, and paths
# from an input straight to an output are cut, so that the slack is that of the registers.
# The raw resets are bounded by a maximum delay that ignores clock latency, so their setup
# is bound - A - slack against the clock of their synchronizer, for use with the same bound.
set ::sta_crpr_enabled 0
set_clock_uncertainty 0 [all_clocks]
set_false_path -from $inputs -to $outputs
set reset_bound $::env(VIEWS_RESET_BOUND)

# Edges and capture clocks of each port, by path group
proc timed_arcs {ports} {
  set arcs {}
  foreach port $ports {
    foreach side {max min} {
      foreach edge {rise fall} {
        set paths [sta::find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 \
          -endpoint_path_count 1]
        set clocks {}
        foreach path $paths {
          set capture [get_property $path endpoint_clock]
          if {$capture eq "NULL" || $capture eq ""} continue
          set launch [get_property $path startpoint_clock]
          set bound [expr {$launch eq "NULL" || $launch eq ""}]
          set clock [get_name $capture]
          if {$clock ni $clocks} {
            lappend clocks $clock
            lappend arcs [list $port $side $edge $clock [get_property $capture period] $bound]
          }
        }
        if {[llength $clocks] > 1} {
          error "views: [get_full_name $port] reaches registers of [join $clocks { and }]"
        }
      }
    }
  }
  return $arcs
}

proc measure_constraints {arcs {clock_name ""}} {
  global inputs clock_ports data_slews clock_slews reset_bound
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
      set_input_transition $data_slew $inputs
      foreach arc $arcs {
        lassign $arc port side edge clock period bound
        set slack [get_property $port slack_${side}_$edge]
        set arrival [get_property [sta::get_port_pin_error port $port] arrival_${side}_$edge]
        if {$bound} {
          if {$side ne "max"} continue
          set value [expr {$reset_bound - $arrival - $slack}]
        } elseif {$side eq "max"} {
          set value [expr {$period - $arrival - $slack}]
        } else {
          set value [expr {$arrival - $slack}]
        }
        record constraint [get_full_name $port] [expr {$side eq "max" ? "setup" : "hold"}] $edge $clock \
          $data_slew $clock_slew [format %.5f $value]
      }
    }
  }
}

measure_constraints [timed_arcs $measured_inputs]

# Clock insertion to every flop, flat, for the clock-tree arcs
# The falling edge counts from the clock's fall at its port, half a period in.
if {$level eq "flat"} {
  set_input_transition [lindex $clock_slews [expr {[llength $clock_slews] / 2}]] $clock_ports
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set half [expr {[get_property $clock period] / 2.0}]
    set flops 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      incr flops
      foreach side {max min} {
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_${side}_$edge]
          if {$edge eq "fall"} {
            set arrival [expr {$arrival - $half}]
          }
          if {![info exists insertion($name,$side,$edge)] ||
            ($side eq "max" ? $arrival > $insertion($name,$side,$edge) : $arrival < $insertion($name,$side,$edge))} {
            set insertion($name,$side,$edge) $arrival
          }
        }
      }
    }
    if {!$flops} {
      error "views: no flop on $name"
    }
    foreach side {max min} {
      foreach edge {rise fall} {
        record clock_tree [get_full_name [lindex [get_property $clock sources] 0]] $side $edge \
          [format %.5f $insertion($name,$side,$edge)] $flops
      }
    }
  }
}

# scan_en without its case analysis
# The SDC holds scan_en constant, so it has no arcs. Here it launches from each clock in turn
# at that clock's edge, with paths to the other clock's registers cut, and reaches the scan
# enable of every flop and the test enable of every clock gate.
set scan_enable [get_ports -quiet scan_en]
if {$level eq "flat" && [llength $scan_enable]} {
  unset_case_analysis $scan_enable
  foreach clock [all_clocks] {
    set others [lsearch -all -inline -not -exact [lmap item [all_clocks] {get_name $item}] [get_name $clock]]
    set_input_delay 0 -clock $clock $scan_enable
    set_false_path -from $scan_enable -to [get_clocks $others]
    set arcs [timed_arcs $scan_enable]
    if {![llength $arcs]} {
      error "views: scan_en reaches no register of [get_name $clock]"
    }
    measure_constraints $arcs
    unset_path_exceptions -from $scan_enable -to [get_clocks $others]
    unset_input_delay -clock $clock $scan_enable
  }
}

# Output arcs
# Each entry is the path to the pin at a load on the pin, from the clock's edge at its port
# or from an input's arrival, with the SDC's derates: latest for the late view, earliest for
# the early view. A load set after the SPEF takes effect only once the SPEF is read again, and
# the wire from the last buffer to the pin is in every entry that way.
proc endpoint_arrival {path} {
  set points [get_property $path points]
  return [list [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]]
}

if {$level eq "top"} {
  set middle_clock_slew [lindex $clock_slews [expr {[llength $clock_slews] / 2}]]

  # Inputs with a combinational path to an output
  unset_path_exceptions -from $inputs -to $outputs
  set through_inputs {}
  foreach port $inputs {
    if {[llength [sta::find_timing_paths -from $port -to $outputs -path_delay max -group_path_count 1 \
      -endpoint_path_count 1]]} {
      lappend through_inputs $port
    }
  }
  record through [join [lmap port $through_inputs {get_full_name $port}] " "]

  foreach load $loads {
    set_load $load $outputs
    read_spef $source/final.spef

    # Clocked
    set_false_path -from $inputs -to $outputs
    set_input_transition [lindex $data_slews 0] $inputs
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_ports
      foreach side {max min} {
        foreach edge {rise fall} {
          set paths [sta::find_timing_paths -${edge}_to $outputs -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1]
          foreach path $paths {
            set launch [get_property $path startpoint_clock]
            if {$launch eq "NULL" || $launch eq ""} {
              error "views: an unclocked path ends at [get_full_name [get_property $path endpoint]]"
            }
            set pin [get_property $path endpoint]
            lassign [endpoint_arrival $path] start arrival
            set slew [get_property $pin slew_${side}_$edge]
            record output [get_full_name $pin] [get_name $launch] $side $edge $clock_slew $load \
              [format %.5f $arrival] [format %.5f $slew]
          }
        }
      }
    }

    # Combinational, from each input's arrival
    unset_path_exceptions -from $inputs -to $outputs
    set_input_transition $middle_clock_slew $clock_ports
    foreach data_slew $data_slews {
      set_input_transition $data_slew $inputs
      foreach port $through_inputs {
        foreach side {max min} {
          foreach edge {rise fall} {
            set paths [sta::find_timing_paths -from $port -${edge}_to $outputs -path_delay $side \
              -group_path_count 100000 -endpoint_path_count 1]
            foreach path $paths {
              set pin [get_property $path endpoint]
              lassign [endpoint_arrival $path] start arrival
              set slew [get_property $pin slew_${side}_$edge]
              record through_arc [get_full_name $pin] [get_full_name $port] $side $edge $data_slew $load \
                [format %.5f [expr {$arrival - $start}]] [format %.5f $slew]
            }
          }
        }
      }
    }
  }
}

record done
close $data_file
puts "views: $level $mode $corner measured into $::env(VIEWS_DATA)"
