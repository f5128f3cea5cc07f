# Timing model of mjv_top at one corner, and at the slow corner its abstract

source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(VIEWS_THREADS)

set corner $::env(CORNER)
set source $::env(VIEWS_SOURCE)
read_corner_libraries $corner
read_tile_library $corner
read_db $source/final.odb
read_spef $source/final.spef

# The model leaves out the port drivers, because write_timing_model would count a driver's
# delay into every arc of the view.
set ::clock_tree_built 1
set ::timing_model 1
read_constraints $::env(VIEWS_SDC)

# write_timing_model adds the load on its table's axis to an arrival that already holds the
# SDC's output load, so the outputs carry none here. The 10 fF of the SDC made every output arc
# of the slow view 23 to 28 ps too slow. A load set after the SPEF takes effect only once the
# SPEF is read again.
set_load 0 [all_outputs]
read_spef $source/final.spef

set inputs [all_inputs -no_clocks]
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $pin]]
  }
}
set data_slews $::env(VIEWS_DATA_SLEWS)
set clock_slews $::env(VIEWS_CLOCK_SLEWS)
set middle_clock_slew [lindex $clock_slews [expr {[llength $clock_slews] / 2}]]

# A driver left in by the SDC would show as a port slew other than the one set here.
set_input_transition [lindex $data_slews 0] $inputs
foreach port $inputs {
  set slew [get_property [sta::get_port_pin_error port $port] slew_max]
  if {abs($slew - [lindex $data_slews 0]) > 0.01} {
    error "views: [get_full_name $port] has a slew of $slew ps, so $::env(VIEWS_SDC) sets a driver\
      with timing_model set"
  }
}

# Models at each clock slew and at each data slew
# write_timing_model gives scalar arcs at one slew for every input. Both clocks take the same
# slew in each model, and each arc is related to one of them. Clock-to-output arcs become
# tables over the clock slew and combinational arcs, which the APB read data has, tables over
# the data slew.
proc write_model {data_slew clock_slew} {
  global inputs clock_ports corner
  set_input_transition $data_slew $inputs
  set_input_transition $clock_slew $clock_ports
  set model $::env(VIEWS_WORK)/mjv_top_${corner}_${data_slew}_$clock_slew.lib
  write_timing_model -library_name mjv_top_$corner -cell_name mjv_top $model
  return $model
}
set clock_models {}
foreach slew $clock_slews {
  lappend clock_models [write_model [lindex $data_slews 0] $slew]
}
set data_models {}
foreach slew $data_slews {
  lappend data_models [write_model $slew $middle_clock_slew]
}

# Setup and hold arcs of the inputs, derated
# As in the tile's view, each arc is measured again from the pin's worst slack with the
# derates of the SDC, at every pair of data and clock slews, with the pin's arrival A set by
# its input delay: setup = period - A - slack, hold = A - slack. Uncertainty and pessimism
# removal are off, and paths from an input straight to an output are cut, so that the slack is
# that of the input's registers. Every arc takes VIEWS_MARGIN on top.
set ::sta_crpr_enabled 0
set_clock_uncertainty 0 [all_clocks]
set_false_path -from $inputs -to [all_outputs]

# Edges of each input that start a clocked path, with the clock that captures it
# rst_n and presetn start no clocked path, since only a maximum delay that ignores clock
# latency bounds them. Liberty has no such arc, so they keep the arcs of write_timing_model.
set timed {}
set unclocked {}
foreach port $inputs {
  foreach side {max min} {
    foreach edge {rise fall} {
      set paths [sta::find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1]
      if {![llength $paths]} continue
      set path [lindex $paths 0]
      if {[get_property $path startpoint_clock] eq "NULL"} {
        if {[get_full_name $port] ni $unclocked} {
          lappend unclocked [get_full_name $port]
        }
        continue
      }
      set capture [get_property $path endpoint_clock]
      set clock [get_full_name [get_property $capture sources]]
      lappend timed [list $port $side $edge $clock [get_property $capture period]]
    }
  }
}

foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $inputs
    foreach arc $timed {
      lassign $arc port side edge clock period
      set slack [get_property $port slack_${side}_$edge]
      set arrival [get_property [sta::get_port_pin_error port $port] arrival_${side}_$edge]
      set value [expr {$side eq "max" ? $period - $arrival - $slack : $arrival - $slack}]
      set type [expr {$side eq "max" ? "setup_rising" : "hold_rising"}]
      set key [get_full_name $port],$type,$edge
      set related($key) $clock
      dict set measured($key) $data_slew $clock_slew [format %.5f [expr {$value + $::env(VIEWS_MARGIN)}]]
    }
  }
}

# Tables
# Every line of the models is the same but for the values. The reference is the model at the
# smallest data slew and the middle clock slew. Clock-tree arcs keep its values. An arc that
# was not measured, other than those of the raw resets, stops the view.
proc read_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

proc joined {values} {
  return [join $values ", "]
}

# One quoted row of a table, from the same line of every model
proc table_rows {texts index} {
  set rows {}
  foreach text $texts {
    regexp {values\("([^"]*)"\)} [lindex $text $index] -> row
    lappend rows "\"$row\""
  }
  return [join $rows ", "]
}

set clock_texts [lmap model $clock_models {read_lines $model}]
set data_texts [lmap model $data_models {read_lines $model}]
set reference [lindex $data_texts 0]
foreach text [concat $clock_texts $data_texts] {
  if {[llength $text] != [llength $reference]} {
    error "views: the models of $corner differ in length"
  }
}

set clock_names [lmap port $clock_ports {get_full_name $port}]
set output {}
set pin ""
set related_pin ""
set type ""
set table ""
set replaced 0
for {set index 0} {$index < [llength $reference]} {incr index} {
  set line [lindex $reference $index]
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set related_pin ""
    set type ""
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin : "([^"]+)";} $line -> related_pin
  regexp {^\s*timing_type : (\w+);} $line -> type
  if {[regexp {^\s*comment\s*:} $line]} {
    lappend output "  comment : \"Generated by flow/top/views.tcl from the final database of mjv_top, $corner corner\";"
    continue
  }
  if {[regexp {^(\s*)(\w+)\((template_1|scalar)\) \{$} $line -> indent table template] && \
    $table ne "lu_table_template"} {
    set clocked [expr {$related_pin in $clock_names}]
    if {$type in {setup_rising hold_rising} && $pin ni $unclocked} {
      lappend output "${indent}${table}(model_constraint) \{"
    } elseif {$template eq "template_1"} {
      lappend output "${indent}${table}(model_slew_load) \{"
    } else {
      lappend output $line
    }
    continue
  }
  set table [expr {$table eq "lu_table_template" ? "" : $table}]
  if {[regexp {^(\s*)index_1\((.*)\);$} $line -> indent loads] && $table ne ""} {
    set slews [expr {$clocked ? $clock_slews : $data_slews}]
    lappend output "${indent}index_1(\"[joined $slews]\");" "${indent}index_2($loads);"
    continue
  }
  if {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values]} {
    set edge [expr {[string match rise_* $table] ? "rise" : "fall"}]
    set key $pin,$type,$edge
    if {$type in {setup_rising hold_rising} && $pin ni $unclocked} {
      if {![info exists measured($key)] || $related($key) ne $related_pin} {
        error "views: no measured $type arc for a $edge at $pin against $related_pin"
      }
      set rows {}
      foreach data_slew $data_slews {
        set row [lmap clock_slew $clock_slews {dict get $measured($key) $data_slew $clock_slew}]
        lappend rows "\"[joined $row]\""
      }
      lappend output "${indent}index_1(\"[joined $data_slews]\");" "${indent}index_2(\"[joined $clock_slews]\");" \
        "${indent}values([join $rows {, }]);"
      incr replaced
    } elseif {[string first "," $values] < 0} {
      lappend output $line
    } elseif {$clocked} {
      lappend output "${indent}values([table_rows $clock_texts $index]);"
    } else {
      lappend output "${indent}values([table_rows $data_texts $index]);"
    }
    set table ""
    continue
  }
  foreach text [concat $clock_texts $data_texts] {
    if {[lindex $text $index] ne $line} {
      error "views: the models of $corner differ at line [expr {$index + 1}]"
    }
  }
  lappend output $line
  if {[string match "*lu_table_template(template_1)*" $line]} {
    set template_start [llength $output]
  }
}

set templates [list \
  "  lu_table_template(model_slew_load) \{" \
  "    variable_1 : input_net_transition;" \
  "    variable_2 : total_output_net_capacitance;" \
  "  \}" \
  "  lu_table_template(model_constraint) \{" \
  "    variable_1 : constrained_pin_transition;" \
  "    variable_2 : related_pin_transition;" \
  "  \}"]
set output [linsert $output [expr {$template_start - 1}] {*}$templates]
if {$replaced != [array size measured]} {
  error "views: [array size measured] input arcs measured, $replaced in the model"
}

# Earliest against latest path of each output arc
# A Liberty arc holds one delay for early and late, and write_timing_model writes the latest
# path, so a user of the view must take its arcs early at 0.95 x r instead of 0.95. r is the
# smallest ratio of earliest to latest path delay, found here without derates and without the
# SDC's exceptions: clock-to-output arcs at each clock slew, combinational arcs at each data
# slew. A clock-to-output delay counts from the clock's edge at its port.
unset_timing_derate
unset_path_exceptions -to [all_outputs]
foreach clock [all_clocks] {
  foreach source_pin [get_property $clock sources] {
    set clock_of([get_full_name $source_pin]) $clock
  }
}

set output_arcs {}
foreach line $output {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin : "([^"]+)";} $line -> related_pin
  if {[regexp {^\s*timing_type : (rising_edge|combinational);} $line -> type]} {
    lappend output_arcs [list $pin $related_pin $type]
  }
}

# Path delay to one edge of an output, or "" where no path ends on that edge. A combinational
# path counts from its input's arrival, a clocked one from the clock's edge at 0.
proc arc_delay {kind from to side edge} {
  set paths [sta::find_timing_paths -from $from -${edge}_to $to -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set points [get_property [lindex $paths 0] points]
  set delay [get_property [lindex $points end] arrival]
  if {$kind eq "combinational"} {
    set delay [expr {$delay - [get_property [lindex $points 0] arrival]}]
  }
  return $delay
}

# Smallest ratio over each output bus and over every arc, with where it was found
proc measure_arc {kind from to arc slew} {
  global smallest measured_arcs
  lassign $arc pin related_pin
  set source [expr {$kind eq "combinational" ? "inputs" : $related_pin}]
  set bus "[regsub {\[\d+\]$} $pin {}] from $source"
  foreach edge {rise fall} {
    set latest [arc_delay $kind $from $to max $edge]
    set earliest [arc_delay $kind $from $to min $edge]
    if {$latest eq "" && $earliest eq ""} continue
    if {$latest eq "" || $earliest eq "" || $latest <= 0} {
      error "views: the $edge of $arc has an earliest path of '$earliest' and a latest of '$latest' ps"
    }
    dict incr measured_arcs $arc
    set ratio [expr {$earliest / $latest}]
    foreach key [list $bus all] {
      if {![info exists smallest($key)] || $ratio < [lindex $smallest($key) 0]} {
        set smallest($key) [list $ratio "$pin $edge from $related_pin, $slew ps slew" $earliest $latest]
      }
    }
  }
}

# Paths from the inputs are cut for the clock-to-output arcs, and only they are timed for the
# combinational ones.
set measured_arcs {}
set_false_path -from $inputs -to [all_outputs]
set_input_transition [lindex $data_slews 0] $inputs
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach arc $output_arcs {
    lassign $arc pin related_pin type
    if {$type eq "rising_edge"} {
      measure_arc clock $clock_of($related_pin) [get_ports $pin] $arc $clock_slew
    }
  }
}
unset_path_exceptions -from $inputs -to [all_outputs]
set_input_transition $middle_clock_slew $clock_ports
foreach data_slew $data_slews {
  set_input_transition $data_slew $inputs
  foreach arc $output_arcs {
    lassign $arc pin related_pin type
    if {$type eq "combinational"} {
      measure_arc combinational [get_ports $related_pin] [get_ports $pin] $arc $data_slew
    }
  }
}
foreach arc $output_arcs {
  if {![dict exists $measured_arcs $arc]} {
    error "views: no path for the arc of [lindex $arc 0] from [lindex $arc 1]"
  }
}
foreach key [lsort [array names smallest]] {
  if {$key eq "all"} continue
  lassign $smallest($key) ratio where earliest latest
  puts [format "views: %s corner, %s, earliest/latest %.3f (%s, %.1f/%.1f ps), 0.95 x r = %.2f" $corner $key \
    $ratio $where $earliest $latest [expr {floor(95.0 * $ratio) / 100.0}]]
}
set ratio [lindex $smallest(all) 0]
puts [format "views: %s corner, r = %.3f over %d output arcs, early derate 0.95 x r = %.2f" $corner $ratio \
  [llength $output_arcs] [expr {floor(95.0 * $ratio) / 100.0}]]

# Wire from each output's last buffer to its pin
# write_timing_model charges a larger load through the last buffer alone and leaves out the
# resistance of the wire behind it, which made the view up to 9 ps optimistic for setup at
# 10 fF. Each output's delay tables take the difference measured at that load, in proportion
# to the load beyond the pin's own capacitance.
set probe_load 10
foreach port [all_outputs] {
  set pin [sta::get_port_pin_error port $port]
  foreach edge {rise fall} {
    set unloaded([get_full_name $port],$edge) [get_property $pin arrival_max_$edge]
  }
}
set_load $probe_load [all_outputs]
read_spef $source/final.spef

# Linear interpolation in one row of a table
proc row_value {loads values load} {
  for {set index 1} {$index < [llength $loads] - 1 && [lindex $loads $index] < $load} {incr index} {}
  set x0 [lindex $loads [expr {$index - 1}]]
  set x1 [lindex $loads $index]
  set y0 [lindex $values [expr {$index - 1}]]
  set y1 [lindex $values $index]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set pin ""
set table ""
foreach line $output {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*capacitance : ([\d.]+);} $line -> own_load($pin)
  regexp {^\s*(cell_rise|cell_fall)\(} $line -> table
  if {[regexp {^\s*index_2\("([^"]+)"\);} $line -> loads] && [info exists unloaded($pin,rise)]} {
    set table_loads($pin) [split [string map {" " ""} $loads] ","]
  }
  if {$table ne "" && [info exists unloaded($pin,rise)] && [regexp {^\s*values\("([^"]+)"} $line -> row] && \
    ![info exists missing($pin,$table)]} {
    set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    set port_pin [sta::get_port_pin_error port [get_ports $pin]]
    set loaded [get_property $port_pin arrival_max_$edge]
    set values [split [string map {" " ""} $row] ","]
    if {![info exists table_loads($pin)] || [llength $values] != [llength $table_loads($pin)]} {
      error "views: the $table table of $pin is not over the load"
    }
    set own $own_load($pin)
    set modelled [expr {[row_value $table_loads($pin) $values [expr {$own + $probe_load}]] - \
      [row_value $table_loads($pin) $values $own]}]
    set missing($pin,$table) [expr {($loaded - $unloaded($pin,$edge) - $modelled) / $probe_load}]
  }
  if {[regexp {^\s*values\(} $line]} {
    set table ""
  }
}

set corrected {}
set largest {0 ""}
set pin ""
set table ""
foreach line $output {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*(cell_rise|cell_fall)\(} $line -> table
  if {$table ne "" && [info exists unloaded($pin,rise)] && [regexp {^(\s*)values\((.*)\);$} $line -> indent rows]} {
    set slope $missing($pin,$table)
    set own $own_load($pin)
    set rows [lmap row [regexp -all -inline {"[^"]*"} $rows] {
      set values [split [string map {"\"" "" " " ""} $row] ","]
      set values [lmap load $table_loads($pin) value $values {
        format %.5f [expr {$value + $slope * ($load - $own)}]
      }]
      string cat "\"" [joined $values] "\""
    }]
    lappend corrected "${indent}values([join $rows {, }]);"
    if {abs($slope * $probe_load) > abs([lindex $largest 0])} {
      set largest [list [expr {$slope * $probe_load}] "$pin $table"]
    }
    set table ""
    continue
  }
  if {[regexp {^\s*values\(} $line]} {
    set table ""
  }
  lappend corrected $line
}
set output $corrected
puts [format "views: %s corner, output wires, largest change %.1f ps at %.0f fF (%s)" $corner \
  [lindex $largest 0] $probe_load [lindex $largest 1]]

set view $::env(VIEWS_OUT)/mjv_top_$corner.lib
set channel [open $view w]
puts -nonewline $channel [join $output "\n"]
close $channel
file delete {*}$clock_models {*}$data_models
puts "views: $view, $replaced constraint tables, the tool's own arcs kept on $unclocked"

# Abstract
# Signal and clock wiring stays on M1 to M7, which the abstract blocks whole. M8 and M9 carry
# only the supply mesh, which becomes the VDD and VSS pins. The database has pin shapes on M9
# alone, so the M8 stripes are added to the pins here, in this session only.
if {$::env(WRITE_LEF)} {
  set block [ord::get_db_block]
  set supply_layers {M8 M9}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set bterm [lindex [$net getBTerms] 0]
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
        odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      }
    }
    $bpin setPlacementStatus FIRM
  }
  set abstract $::env(VIEWS_OUT)/mjv_top.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  set channel [open $abstract]
  set text [read $channel]
  close $channel
  foreach layer $supply_layers {
    if {![regsub "\n    LAYER $layer ;\n     RECT \[^\n\]*;" $text "" text]} {
      error "views: no $layer blockage in $abstract to remove"
    }
  }
  foreach name {VDD VSS} {
    if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $text -> body]} {
      error "views: no pin $name in $abstract"
    }
    foreach layer $supply_layers {
      if {![regexp "LAYER $layer ;\n\\s+RECT " $body]} {
        error "views: pin $name has no shape on $layer in $abstract"
      }
    }
  }
  set channel [open $abstract w]
  puts $channel "# Generated by flow/top/views.tcl from the final database of mjv_top"
  puts -nonewline $channel $text
  close $channel
  puts "views: $abstract"
}
