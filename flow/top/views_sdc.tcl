# Stand-alone SDC of mjv_top by mode: clock arrivals at one corner, or the SDC of one mode

source [file join [file dirname [info script]] common.tcl]

# Clock arrivals at one corner
# The working SDC counts port delays from the register nearest each clock's mean arrival,
# through -reference_pin. A -max delay then starts at that register's late clock arrival and a
# -min delay at its early one, so both are written down with the mean. The session reads the
# SDC as sign-off does, drivers included, with one corner loaded, so that it picks the same
# register. Both modes share the clock tree, so the functional SDC serves for both.
if {[info exists ::env(CORNER)]} {
  set_thread_count $::env(VIEWS_THREADS)
  set corner $::env(CORNER)
  read_corner_libraries $corner
  read_tile_library $corner
  read_db $::env(VIEWS_SOURCE)/final.odb
  read_spef $::env(VIEWS_SOURCE)/final.spef
  set ::clock_tree_built 1
  read_constraints $::env(VIEWS_SDC)

  set file $::env(VIEWS_WORK)/arrivals_$corner.txt
  set channel [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    set reference [lindex [at_mean_arrival $name] end]
    set late [get_property $reference arrival_max_rise]
    set early [get_property $reference arrival_min_rise]
    puts $channel [format "%s %.1f %.1f %.1f %s" $name $mean $late $early [get_full_name $reference]]
    puts [format "views: %s at the %s corner, mean arrival %.1f ps, %s late %.1f ps, early %.1f ps" \
      $name $corner $mean [get_full_name $reference] $late $early]
  }
  close $channel
  exit
}

# The SDC of one mode
# Delays become plain numbers at VIEWS_SDC_CORNER. An input delay adds the reference
# register's arrival, and an output delay, which sets the required time, subtracts it.
set corner $::env(VIEWS_SDC_CORNER)
set corners $::env(VIEWS_CORNERS)
foreach name $corners {
  set channel [open $::env(VIEWS_WORK)/arrivals_$name.txt]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line clock mean late early reference
    set arrival($clock,$name) [list $mean $late $early $reference]
  }
  close $channel
}

set working $::env(VIEWS_SDC)
set channel [open $working]
set lines [split [read $channel] "\n"]
close $channel

set output {}
set tree_guard 0
set dropped 0
foreach line $lines {
  if {[regexp {^source .*/sdc\.tcl$} $line]} {
    set dropped 1
    continue
  }
  if {$dropped && $line eq ""} {
    set dropped 0
    continue
  }
  set dropped 0

  # Clock tree
  if {[regexp {^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{$} $line]} {
    set tree_guard 1
    continue
  }
  if {$tree_guard} {
    if {$line eq "\}"} {
      set tree_guard 0
      lappend output "set_propagated_clock \[all_clocks\]"
    } elseif {![regexp {^\s*set_propagated_clock } $line]} {
      error "views: unexpected line in the clock-tree guard of $working: $line"
    }
    continue
  }

  # Reference of each clock
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    if {![info exists arrival($clock,$corner)]} {
      error "views: no arrival of $clock measured"
    }
    set clock_of($variable) $clock
    lassign $arrival($clock,$corner) mean late early reference
    lappend output \
      "# Delays on $clock count from its arrival at $reference," \
      "# the register nearest the clock's mean arrival, as sign-off counts them. At the $corner corner a" \
      "# -max delay adds its late arrival ([format %.1f $late] ps) and a -min delay its early one\
        ([format %.1f $early] ps)," \
      "# and output delays subtract them. The table gives the arrivals (ps) at every corner, each at" \
      "# the register that sign-off picks there, for timing at another corner." \
      [format "# arrival  %-5s %-8s %7s %7s %7s  %s" clock corner mean late early register]
    foreach name $corners {
      lassign $arrival($clock,$name) mean late early reference
      lappend output [format "# arrival  %-5s %-8s %7.1f %7.1f %7.1f  %s" $clock $name $mean $late $early $reference]
    }
    continue
  }

  # Port delays
  if {[regexp {^(\s*)set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (-?[0-9.]+) (.*)$} $line -> \
    indent direction variable side delay rest]} {
    if {![info exists clock_of($variable)]} {
      error "views: \$$variable in $working is not a clock reference"
    }
    set clock $clock_of($variable)
    lassign $arrival($clock,$corner) mean late early
    set shift [expr {$side eq "max" ? $late : $early}]
    set shift [expr {$direction eq "input" ? $shift : -$shift}]
    lappend output [format "%sset_%s_delay -clock %s -%s %.1f %s" $indent $direction $clock $side \
      [expr {$delay + $shift}] $rest]
    continue
  }

  lappend output $line
}

set text [join $output "\n"]
foreach leftover {at_mean_arrival mean_clock_arrival clock_tree_built /opt/signoff} {
  if {[string first $leftover $text] >= 0} {
    error "views: $leftover is left in the SDC written from $working"
  }
}
if {[regexp {\{\*\}\$\w+} $text leftover]} {
  error "views: $leftover is left in the SDC written from $working"
}

set header [list \
  "# Generated by flow/top/views_sdc.tcl from $working and the final layout of mjv_top" \
  "# Port delays are plain numbers for the $corner corner, counted from the clocks' arrival on that layout."]
set first [lindex $output 0]
set sdc $::env(VIEWS_OUT)/[file tail $working]
set channel [open $sdc w]
puts -nonewline $channel [join [concat [list $first] $header [lrange $output 1 end]] "\n"]
close $channel
puts "views: $sdc"
