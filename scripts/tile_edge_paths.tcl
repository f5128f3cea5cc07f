# Worst paths across the tiles' edges, timed flat or through the tile's Liberty view

set out $::env(TERMS_OUT)
set kind $::env(TERMS_KIND)
set count $::env(TERMS_PATHS)

# Design
foreach library $::env(TERMS_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(TERMS_NETLISTS) {
  read_verilog $netlist
}
link_design mjv_top
set tiles [get_cells -filter "ref_name == mjv_tile" *]

# Parasitics, then constraints, as the mean-arrival helper needs loaded nets
read_spef $::env(TERMS_TOP_SPEF)
if {$kind eq "flat"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TERMS_TILE_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $::env(TERMS_SDC)

set fields {slew input_pin}
set inputs [get_pins -of_objects $tiles -filter "direction == input && name != clk"]
set outputs [get_pins -of_objects $tiles -filter "direction == output"]
set summary [open $out/summary.tsv w]

# Tile pin of a flat path: the port net at the first cell inside a tile, or at the last
# A path lists the cells' output pins, so the pin in front of the first cell is looked up.
proc crossed_pin {end direction} {
  set inside {}
  set pins [[$end path] pins]
  if {[lindex $pins 0] eq [$end pin]} {
    set pins [lreverse $pins]
  }
  foreach pin $pins {
    if {[regexp {^g_tile\[\d+\]\.u_tile/} [get_full_name $pin]]} {
      lappend inside $pin
    }
  }
  if {$direction eq "in"} {
    set pin [lindex $inside 0]
    set candidates [list $pin]
    if {[get_property $pin direction] eq "output"} {
      set candidates [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    }
  } else {
    set candidates [list [lindex $inside end]]
  }
  foreach candidate $candidates {
    set name [get_full_name [get_nets -of_objects $candidate]]
    if {[get_pins -quiet $name] ne ""} {
      return $name
    }
  }
  error "no tile pin next to [get_full_name [lindex $candidates 0]] on the path to [get_full_name [$end pin]]"
}

foreach side {max min} {
  foreach direction {in out} {
    set pins [expr {$direction eq "in" ? $inputs : $outputs}]
    set ends [sta::find_timing_paths -path_delay $side -through $pins -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack]
    set worst [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "none"}]
    puts $summary "$kind\t$side\t$direction\tworst\t$worst"

    # Flat: the worst paths, and their ends for the view
    if {$kind eq "flat"} {
      set list [open $out/paths_${side}_$direction.tsv w]
      foreach end $ends {
        set start [get_full_name [[[$end path] start_path] pin]]
        puts $list "$start\t[crossed_pin $end $direction]\t[get_full_name [$end pin]]"
      }
      close $list
      report_checks -path_delay $side -through $pins -group_path_count $count -endpoint_path_count 1 \
        -format full_clock_expanded -fields $fields -digits 2 > $out/paths_${side}_$direction.rpt
      continue
    }

    # View: the same start and tile pin, to the tile pin or from it
    set report $out/paths_${side}_$direction.rpt
    file delete $report
    set list [open $::env(TERMS_FLAT)/paths_${side}_$direction.tsv]
    foreach line [split [string trim [read $list]] "\n"] {
      lassign [split $line "\t"] start pin end
      set from [get_pins -quiet $start]
      if {$from eq ""} {
        set from [get_ports $start]
      }
      if {$direction eq "in"} {
        set span [list -from $from -through [get_pins $pin]]
      } else {
        set span [list -through [get_pins $pin] -to [get_pins $end]]
      }
      report_checks -path_delay $side {*}$span -format full_clock_expanded -fields $fields -digits 2 >> $report
    }
    close $list
  }
}
puts $summary "$kind\tdone\t1"
close $summary
