# Worst path from or to each port of mjv_top, for the view check's sessions

# One row for each path group's worst path, from an input's edge or to an output's edge:
# label, port, edge, side (max or min), launch and capture clock, slack (ps), far end of the path
proc time_ports {channel label ports args} {
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    foreach edge {rise fall} {
      foreach side {max min} {
        set from_to [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
        set paths [sta::find_timing_paths $from_to $port -path_delay $side -group_path_count 1 \
          -endpoint_path_count 1 {*}$args]
        foreach path $paths {
          set slack [get_property $path slack]
          if {abs($slack) > 1e10} {
            continue
          }
          set clocks {}
          foreach property {startpoint_clock endpoint_clock} {
            set clock [get_property $path $property]
            lappend clocks [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
          }
          set far [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
          puts $channel [join [list $label $name $edge $side {*}$clocks [format %.4f $slack] [get_full_name $far]] "\t"]
        }
      }
    }
  }
  flush $channel
}

# Signal ports but for the ports and buses named in skip
proc data_ports {skip} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_property $port direction] in {input output} && \
      [regsub {\[\d+\]$} [get_full_name $port] {}] ni $skip} {
      lappend ports $port
    }
  }
  return $ports
}
