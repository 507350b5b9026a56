# Floorplan and scan targets of a placed level, for openroad -exit
# Usage: LEVEL=gsu_bank DATABASE=path.odb CONFIG=flow/gsu_bank/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

set level $::env(LEVEL)
set database $::env(DATABASE)
set config $::env(CONFIG)
set failures 0

proc result {name ok text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# flow settings
proc setting {config name} {
  set handle [open $config]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

# level targets
# utilization: cells and macros over the level's own placeable area, at placement
# (the specification's starting figure, with room for the buffers that placement repair adds)
set targets [dict create \
  gsu_bank [dict create utilization 52.0 utilization_above 8.0 utilization_below 4.0 \
    top_layer M5 supply_layer M5 chain_limit 400 chains 8] \
  gsu [dict create utilization 48.0 utilization_above 8.0 utilization_below 4.0 \
    top_layer M7 supply_layer M9 chain_limit 400 chains 32 channel_limit 10.0]]
if {![dict exists $targets $level]} {
  puts "FAIL level: no targets for $level"
  exit 1
}
set target [dict get $targets $level]

if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# routing layers
set top_layer [setting $config MAX_ROUTING_LAYER]
result routing_layer [expr {$top_layer eq [dict get $target top_layer]}] \
  "MAX_ROUTING_LAYER is '$top_layer', specification [dict get $target top_layer]"

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above [dict get $target top_layer] [lrange $high_pins 0 4]"

# utilization of the placeable area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "gsu"} {
  # The partitions and the channels between them are not spine.
  set spine_area $core_area
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gsu_bank"} {
      set box [$inst getBBox]
      set spine_area [expr {$spine_area - [um [$box getDX]] * [um [$box getDY]]}]
      set macro_area [expr {$macro_area - [um [$box getDX]] * [um [$box getDY]]}]
    }
  }
  set core_area $spine_area
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low [expr {[dict get $target utilization] - [dict get $target utilization_below]}]
set high [expr {[dict get $target utilization] + [dict get $target utilization_above]}]
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), target %.0f%%, accepted %.0f to %.0f%%" \
    $utilization $core_area $cell_area $macro_area [dict get $target utilization] $low $high]

# macros: orientation, pairing and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match fakeregfile* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
set bad_orientation {}
set unpaired {}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend bad_orientation "[$inst getName]:$orient"
    continue
  }
  # An MY macro has its pins on its east side, and the R0 macro whose pins face it stands east of it.
  if {$orient eq "MY"} {
    set box [$inst getBBox]
    set partner 0
    foreach other $macros {
      if {[$other getOrient] ne "R0"} continue
      set other_box [$other getBBox]
      set gap [expr {[um [$other_box xMin]] - [um [$box xMax]]}]
      if {$gap > 0 && $gap <= 16.0 && [$other_box yMin] == [$box yMin]} {
        set partner 1
      }
    }
    if {!$partner} {
      lappend unpaired [$inst getName]
    }
  }
}
result macro_orientation [expr {[llength $bad_orientation] == 0}] \
  "[llength $macros] SRAMs, orientations other than R0 and MY: [llength $bad_orientation] $bad_orientation"
# An odd count leaves one macro standing alone (the top's fifth queue SRAM).
set alone [expr {[llength $macros] % 2}]
result macro_pairs [expr {[llength $unpaired] <= $alone && [llength $macros] > 0}] \
  "MY macros without an R0 partner facing them: [llength $unpaired] $unpaired, [llength $macros] SRAMs"

if {$level eq "gsu_bank"} {
  set far 0
  foreach inst $macros {
    if {abs([um [$core yMax]] - [um [[$inst getBBox] yMax]]) > 1.0} {
      incr far
    }
  }
  result macro_edge [expr {$far == 0}] "$far SRAMs not at the far (north) edge"
}

# No standard cell may overlap a macro or sit inside a pin channel.
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  # Only the partition keeps its pin channels clear; the top places the queue's own logic in them.
  if {$level eq "gsu_bank" && [$inst getOrient] eq "MY"} {
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin]
          && [$other_box xMin] > [$box xMax] && [um [expr {[$other_box xMin] - [$box xMax]}]] <= 16.0} {
        set margin [ord::microns_to_dbu 1.0]
        lappend keep_outs [list [expr {[$box xMax] + $margin}] [$box yMin] \
          [expr {[$other_box xMin] - $margin}] [$box yMax]]
      }
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      break
    }
  }
}
result keep_outs [expr {$intruders == 0}] "$intruders cells inside SRAMs or their pin channels"

# pin sides
proc side_of {bterm die} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} {
        lappend sides south
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend sides north
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

if {$level eq "gsu_bank"} {
  set rules {{* south}}
} else {
  set rules {{req_* west} {st_* west} {res_* east} {* south}}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach rule $rules {
    lassign $rule pattern side
    if {[string match $pattern $name]} break
  }
  if {[side_of $bterm $die] ne $side} {
    lappend misplaced "$name:[side_of $bterm $die]"
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] ports off their side [lrange $misplaced 0 5]"

# The clock pin sits in the middle fifth of its edge.
set clock [$block findBTerm clk]
set clock_box [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
set clock_x [expr {([um [$clock_box xMin]] + [um [$clock_box xMax]]) / 2}]
set die_middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
result clock_pin [expr {abs($clock_x - $die_middle) <= 0.1 * [um [$die dx]]}] \
  [format "clk at x = %.2f um, middle %.2f um" $clock_x $die_middle]

# supply pins on the level's supply layer
set supply_layer [dict get $target supply_layer]
set wrong_supply 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr supply_pins
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        incr wrong_supply
      }
    }
  }
}
if {$level eq "gsu_bank"} {
  result supply_pins [expr {$supply_pins > 0 && $wrong_supply == 0}] \
    "$supply_pins supply pin shapes, $wrong_supply off $supply_layer"
} else {
  # The top is fed at its bumps, on straps of the top supply layer, and has no supply pins.
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] eq $supply_layer} {
          incr straps
        }
      }
    }
  }
  result supply_straps [expr {$straps > 0}] "$straps supply strap shapes on $supply_layer"
}

# scan: every flop is a scan flop, and each chain from a scan_in port holds at most the limit
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name] && ![string match *sync* [$inst getName]]} {
    incr plain
  }
}
result scan_flops [expr {$plain == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain plain flops outside synchronizers"

# Follow each chain from its port: a scan input pin (SI) and the flop's output net to the next SI.
set longest 0
set chains 0
set broken {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  set seen {}
  while {$net ne "NULL"} {
    set next "NULL"
    set repeater "NULL"
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set cell [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SI"} {
        set next [$iterm getInst]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $cell]} {
        set repeater [$iterm getInst]
      }
    }
    # Port buffers and hold buffers sit between chain flops.
    if {$next eq "NULL" && $repeater ne "NULL" && ![dict exists $seen [$repeater getName]]} {
      dict set seen [$repeater getName] 1
      set net [[$repeater findITerm Y] getNet]
      continue
    }
    if {$next eq "NULL" || [dict exists $seen [$next getName]]} break
    dict set seen [$next getName] 1
    incr length
    set output [$next findITerm QN]
    if {$output eq "NULL"} {
      set output [$next findITerm Q]
    }
    set net [$output getNet]
  }
  if {$length > 0} {
    incr chains
  } else {
    lappend broken [$bterm getName]
  }
  set longest [expr {max($longest, $length)}]
}
result chains [expr {$chains >= [dict get $target chains] && $longest <= [dict get $target chain_limit]}] \
  "$chains chains stitched (at least [dict get $target chains] expected), longest $longest flops, limit [dict get $target chain_limit]; unstitched inputs: [llength $broken]"

# top level: channels between the partition columns
if {$level eq "gsu"} {
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gsu_bank"} {
      lappend columns [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
    }
  }
  set columns [lsort -real -index 0 [lsort -unique $columns]]
  set widest 0.0
  for {set i 1} {$i < [llength $columns]} {incr i} {
    set gap [expr {[lindex $columns $i 0] - [lindex $columns [expr {$i - 1}] 1]}]
    if {$gap > 0} {
      set widest [expr {max($widest, $gap)}]
    }
  }
  result channels [expr {[llength $columns] >= 2 && $widest <= [dict get $target channel_limit]}] \
    [format "widest channel between partitions %.2f um, limit %.1f um" $widest [dict get $target channel_limit]]
}

puts "$level: $failures failed"
exit [expr {$failures > 0}]
