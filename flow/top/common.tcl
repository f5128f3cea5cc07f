# Kit files and common settings for the mjv_top stages

set_thread_count 8

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

source $platform_dir/liberty_suppressions.tcl

# Liberty by corner
set corner_tag(slow) SS
set corner_tag(typical) TT
set corner_tag(fast) FF

proc corner_libraries {corner} {
  global platform_dir corner_tag
  set tag $corner_tag($corner)
  set files {}
  foreach vt {LVT RVT SLVT} {
    set lib $platform_dir/lib/NLDM
    lappend files $lib/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $lib/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

proc read_corner_libraries {corner} {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

# The tile's timing view of one corner, written by the tile flow's views stage
proc read_tile_library {corner} {
  read_liberty $::env(TOP_VIEWS)/mjv_tile_$corner.lib
}

# Weak drives, scan flops and clock gates are never picked by the tools
proc apply_dont_use {} {
  foreach pattern $::env(TOP_DONT_USE) {
    set_dont_use [get_lib_cells $pattern]
  }
}

# The flow's constraints; a name in them that matches nothing stops the stage
proc read_constraints {{file constraints/mjv_top_flow.sdc}} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} result]
  set messages [utl::teeStringEnd]
  if {$failed} {
    error $result
  }
  set misses [regexp -all -inline -line {^.*STA-\d+\].* not found\.$} $messages]
  if {[llength $misses]} {
    error "constraints name [llength $misses] objects that do not exist"
  }
}

# Wire parasitics of the platform, plus M8 and M9, which it leaves without resistance
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Checkpoint with the stage's run time
proc write_checkpoint {name} {
  write_db $::env(TOP_BUILD)/$name.odb
  puts "checkpoint $name written after [expr {[clock seconds] - $::stage_start}] s"
}

set stage_start [clock seconds]
