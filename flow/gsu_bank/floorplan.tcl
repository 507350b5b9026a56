# SRAM columns, pin channels and spine-edge pins of gsu_bank

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
set master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]

# Four pairs stand along the north edge with their pin sides facing a shared channel, MY on the
# west and R0 on the east. Neighbouring pairs touch back to back, so the width that the macros
# leave over goes into the channels. The channels carry the pin wiring of both macros and get no
# rows, because the row halo around the macros is half a channel wide.
set pairs [expr {[llength $srams] / 2}]
set channel [expr {($core_right - $core_left) / $pairs - 2 * $sram_width}]
set pair_pitch [expr {2 * $sram_width + $channel}]
if {$channel > 2 * $::env(MACRO_ROWS_HALO_X)} {
  utl::error FLW 904 "channels of [format %.3f $channel] um keep rows inside a row halo of $::env(MACRO_ROWS_HALO_X) um"
}

# The bottom edge sits on the 48 nm M4 grid, so that the macro pins lie on M4 tracks.
set sram_bottom [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]

for {set pair 0} {$pair < $pairs} {incr pair} {
  set west [expr {$core_left + $pair * $pair_pitch}]
  set east [expr {$west + $sram_width + $channel}]
  place_macro -macro_name [lindex $srams [expr {2 * $pair}]] \
    -location [list $west $sram_bottom] -orientation MY -exact
  place_macro -macro_name [lindex $srams [expr {2 * $pair + 1}]] \
    -location [list $east $sram_bottom] -orientation R0 -exact
}
utl::info FLW 901 "SRAM pairs at [format %.3f $pair_pitch] um, channels [format %.3f $channel] um wide, bottom at [format %.3f $sram_bottom] um"

# Pins on the spine edge
# Every pin sits on the south edge. Pins take every second track of M3 and M5, skipping the M5
# tracks under the supply straps, and the slots are shared out evenly in the given order.
proc track_slots {layer_name left right skip} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set slots {}
  set count 0
  foreach x [$grid getGridX] {
    set x [ord::dbu_to_microns $x]
    if {$x < $left || $x > $right} continue
    if {[incr count] % 2} continue
    set free 1
    foreach band $skip {
      if {$x >= [lindex $band 0] && $x <= [lindex $band 1]} {
        set free 0
      }
    }
    if {$free} {
      lappend slots [list $x $layer_name]
    }
  }
  return $slots
}

proc place_edge_pins {names left right strap_bands} {
  set slots [concat [track_slots M3 $left $right {}] [track_slots M5 $left $right $strap_bands]]
  set slots [lsort -real -index 0 $slots]
  set step [expr {double([llength $slots]) / [llength $names]}]
  if {$step < 1.0} {
    utl::error FLW 902 "[llength $names] pins need more than the [llength $slots] slots between $left and $right um"
  }
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] x layer
    set width [dict get {M3 0.018 M5 0.024} $layer]
    place_pin -pin_name $name -layer $layer -location [list $x 0.1] -pin_size [list $width 0.2]
    incr index
  }
}

# M5 supply straps as pdn.tcl lays them: a pair of 0.12 um straps 0.072 um apart, the first centred
# on the offset. A pin keeps a free track between itself and a strap.
set strap_bands {}
set strap_pitch $::env(SUPPLY_STRAP_PITCH)
for {set x [expr {$core_left + $::env(SUPPLY_STRAP_OFFSET)}]} {$x < $core_right} {set x [expr {$x + $strap_pitch}]} {
  lappend strap_bands [list [expr {$x - 0.132}] [expr {$x + 0.324}]]
}

# The clock comes down from the top's tree onto M5 at the middle of the edge.
set middle [expr {floor(($core_left + $core_right) / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $middle 0.1] -pin_size {0.024 0.2}

# port widths, from the netlist
proc bus_width {name} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "${name}\\\[*" [$bterm getName]]} {
      incr count
    }
  }
  return $count
}
set lanes [bus_width cmd_lanes]
set element_bits [expr {[bus_width cmd_wdata] / $lanes}]
set offset_bits [expr {[bus_width cmd_offset] / $lanes}]

# Data pins go by bit rather than by lane. Bit b of every lane of cmd_wdata sits together, then
# bit b of rsp_data, so that the write select and the read scatter of one bit stay local.
proc data_pins {first last lanes element_bits} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    foreach bus {cmd_wdata rsp_data} {
      for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend names "$bus\[[expr {$element_bits * $lane + $bit}]\]"
      }
    }
  }
  return $names
}

# Control pins flank the clock, the command side to the west and the response side to the east,
# with each lane's mask bit and offset together.
proc lane_pins {first last offset_bits} {
  set names {}
  for {set lane $first} {$lane <= $last} {incr lane} {
    lappend names "cmd_lanes\[$lane\]"
    for {set bit 0} {$bit < $offset_bits} {incr bit} {
      lappend names "cmd_offset\[[expr {$offset_bits * $lane + $bit}]\]"
    }
    lappend names "rsp_lanes\[$lane\]"
  }
  return $names
}

proc bus_pins {name} {
  set names {}
  for {set bit 0} {$bit < [bus_width $name]} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set half_lanes [expr {$lanes / 2}]
set half_bits [expr {$element_bits / 2}]
set west [concat [data_pins 0 [expr {$half_bits - 1}] $lanes $element_bits] \
  scan_en rst_n cmd_valid cmd_write [bus_pins scan_in] [bus_pins cmd_line] \
  [lane_pins 0 [expr {$half_lanes - 1}] $offset_bits]]
set east [concat [lane_pins $half_lanes [expr {$lanes - 1}] $offset_bits] \
  rsp_valid [bus_pins scan_out] \
  [data_pins $half_bits [expr {$element_bits - 1}] $lanes $element_bits]]
place_edge_pins $west $core_left [expr {$middle - 0.3}] $strap_bands
place_edge_pins $east [expr {$middle + 0.3}] $core_right $strap_bands

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 903 "$unplaced ports have no pin"
}
