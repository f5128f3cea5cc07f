# Scan flop replacement in the band
# Each plain flop becomes the scan flop of the same drive and threshold, with its scan enable
# on scan_en. OpenROAD's scan_replace crashes on this kit, so we edit the database.

source [file join [file dirname [info script]] common.tcl]

read_db $::env(TOP_BUILD)/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}
global_connect

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan: $replaced flops replaced, $left plain flops left"
if {$left} {
  error "$left flops have no scan twin"
}

write_checkpoint scan
