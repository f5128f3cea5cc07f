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

# write_timing_model adds the load on its table's axis to an arrival that already holds the
# SDC's output load, so the outputs carry none here. A load set after the parasitics takes
# effect only once they are read or estimated again.
set_load 0 [all_outputs]
if {$routed} {
  read_spef $::env(BUILD)/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
set view $::env(VIEWS)/$::env(TOP)_$corner.lib
set data_slews $::env(VIEW_DATA_SLEWS)
set clock_slews $::env(VIEW_CLOCK_SLEWS)
set inputs [all_inputs -no_clocks]

# Clock-side arcs at each clock slew
# write_timing_model gives scalar arcs at one input slew. We write one model for each clock
# slew at the tile's clock pin and join them into tables below, because the internal tree's
# latency moves by about 10 ps between an ideal clock and the top's 45 ps.
set models {}
foreach slew $clock_slews {
  set_input_transition $slew [get_ports clk]
  set_input_transition [lindex $data_slews 0] $inputs
  set model $::env(VIEWS)/$::env(TOP)_${corner}_clock_$slew.lib
  write_timing_model -library_name mjv_tile_$corner -cell_name $::env(TOP) $model
  lappend models $model
}

# Setup and hold arcs of the inputs, derated
# write_timing_model leaves out the OCV derates and takes every input at its one slew, which
# made the view 69 ps optimistic against flat timing on a configuration input that arrives
# at 168 ps. Each arc is measured again here from the pin's worst slack, with the derates of
# the SDC, at every pair of data and clock slews. Without uncertainty and pessimism removal,
# and with the pin's arrival A set by its input delay,
# setup = data delay + setup time - capture clock delay = period - A - slack, and
# hold = capture clock delay + hold time - data delay = A - slack.
# Pessimism removal is off, because a path from a port shares no clock path with its capture.
# Every arc takes VIEW_MARGIN on top, for the tables' linear interpolation between slews.
set ::sta_crpr_enabled 0
set_clock_uncertainty 0 [all_clocks]
set period [get_property [get_clocks clk] period]

# Edges of each input that start a path, which case analysis leaves out for scan_en
set timed {}
foreach port $inputs {
  foreach side {max min} {
    foreach edge {rise fall} {
      if {[llength [sta::find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1]]} {
        lappend timed [list $port $side $edge]
      }
    }
  }
}

foreach data_slew $data_slews {
  set_input_transition $data_slew $inputs
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach arc $timed {
      lassign $arc port side edge
      set slack [get_property $port slack_${side}_$edge]
      set arrival [get_property [sta::get_port_pin_error port $port] arrival_${side}_$edge]
      set value [expr {$side eq "max" ? $period - $arrival - $slack : $arrival - $slack}]
      set type [expr {$side eq "max" ? "setup_rising" : "hold_rising"}]
      lappend arcs([get_full_name $port],$type,$edge) [format %.5f [expr {$value + $::env(VIEW_MARGIN)}]]
    }
  }
}

# Tables
# Every line of the clock-slew models is the same but for the values. Output arcs become
# tables over the clock slew, and each constraint takes the measured arcs, rows by data slew
# and columns by clock slew. The clock-tree arcs keep the middle clock slew's values. An arc
# of the model that was not measured stops the view.
set texts {}
foreach model $models {
  set channel [open $model]
  lappend texts [split [read $channel] "\n"]
  close $channel
  file delete $model
}
set middle [expr {[llength $clock_slews] / 2}]
set reference [lindex $texts $middle]
foreach text $texts {
  if {[llength $text] != [llength $reference]} {
    error "views: the clock-slew models of $corner differ in length"
  }
}

proc joined {values} {
  return [join $values ", "]
}

set output {}
set pin ""
set type ""
set table ""
set replaced 0
for {set index 0} {$index < [llength $reference]} {incr index} {
  set line [lindex $reference $index]
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type : (\w+);} $line -> type
  if {[regexp {^(\s*)(\w+)\((template_1|scalar)\) \{$} $line -> indent table template] && \
    $table ne "lu_table_template"} {
    if {$type in {setup_rising hold_rising}} {
      lappend output "${indent}${table}(model_constraint) \{"
    } elseif {$template eq "template_1"} {
      lappend output "${indent}${table}(model_clock_load) \{"
    } else {
      lappend output $line
    }
    continue
  }
  set table [expr {$table eq "lu_table_template" ? "" : $table}]
  if {[regexp {^(\s*)index_1\((.*)\);$} $line -> indent loads] && $table ne ""} {
    lappend output "${indent}index_1(\"[joined $clock_slews]\");" "${indent}index_2($loads);"
    continue
  }
  if {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values]} {
    if {$type in {setup_rising hold_rising}} {
      set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
      if {![info exists arcs($pin,$type,$edge)] || \
        [llength $arcs($pin,$type,$edge)] != [llength $data_slews] * [llength $clock_slews]} {
        error "views: no measured $type arc for a $edge at $pin"
      }
      set rows {}
      for {set row 0} {$row < [llength $data_slews]} {incr row} {
        set first [expr {$row * [llength $clock_slews]}]
        lappend rows "\"[joined [lrange $arcs($pin,$type,$edge) $first [expr {$first + [llength $clock_slews] - 1}]]]\""
      }
      lappend output "${indent}index_1(\"[joined $data_slews]\");" "${indent}index_2(\"[joined $clock_slews]\");" \
        "${indent}values([join $rows {, }]);"
      incr replaced
    } else {
      set rows {}
      foreach text $texts {
        regexp {values\("([^"]*)"\)} [lindex $text $index] -> row
        lappend rows "\"$row\""
      }
      if {[string first "," $values] < 0} {
        lappend output $line
      } else {
        lappend output "${indent}values([join $rows {, }]);"
      }
    }
    set table ""
    continue
  }
  foreach text $texts {
    if {[lindex $text $index] ne $line} {
      error "views: the clock-slew models of $corner differ at line [expr {$index + 1}]"
    }
  }
  lappend output $line
  if {[string match "*lu_table_template(template_1)*" $line]} {
    set template_start [llength $output]
  }
}

# Templates
set templates [list \
  "  lu_table_template(model_clock_load) \{" \
  "    variable_1 : input_net_transition;" \
  "    variable_2 : total_output_net_capacitance;" \
  "  \}" \
  "  lu_table_template(model_constraint) \{" \
  "    variable_1 : constrained_pin_transition;" \
  "    variable_2 : related_pin_transition;" \
  "  \}"]
set output [linsert $output [expr {$template_start - 1}] {*}$templates]
set measured [llength [array names arcs]]
if {$replaced != $measured} {
  error "views: $measured input arcs measured, $replaced in the model"
}
set channel [open $view w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "views: $view, $replaced constraint tables"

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
