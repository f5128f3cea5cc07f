# Boxes of the die, macros and cells of a checkpoint, in database units, for the layout picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set channel [open $::env(PICTURE_BOXES) w]
puts $channel "units [$block getDefUnits]"

# Cells named in an optional list are drawn as the ECO's
set highlight [dict create]
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  set names [open $::env(PICTURE_HIGHLIGHT)]
  foreach name [split [read $names] \n] {
    dict set highlight $name 1
  }
  close $names
}

set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $highlight [$inst getName]]} {
    set kind eco
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[string match "*clock*" [$inst getName]] || [string match "ICG*" [$master getName]]} {
    set kind clock
  } elseif {[string match "DFF*" [$master getName]] || [string match "SDF*" [$master getName]]} {
    set kind flop
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
