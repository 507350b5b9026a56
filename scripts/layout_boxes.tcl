# Instance and pin boxes of a placed level, grouped by unit, for scripts/layout_picture.py
# Usage: PICTURE_DB=x.odb PICTURE_BOXES=x.boxes openroad -exit -no_init scripts/layout_boxes.tcl

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "gsu_bank" ? "partition" : "sram"}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set kind tap
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    set kind $unit
  } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    set kind flop
  } else {
    set kind other
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
