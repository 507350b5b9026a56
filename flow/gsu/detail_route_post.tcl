# H-tree nets back to ordinary nets
#
# htree_route.tcl held the H-tree's clock nets as special wiring and detached their wires. Each
# net gets its own wire back, unchanged, for extraction and sign-off.

set block [ord::get_db_block]
set released {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
  set property [odb::dbIntProperty_find $net htree_wire]
  if {$property eq "NULL"} {
    utl::error FLW 977 "held net [$net getName] has no saved wire"
  }
  set wire [odb::dbWire_getWire $block [$property getValue]]
  if {$wire eq "NULL" || [$wire getNet] ne "NULL"} {
    utl::error FLW 978 "the saved wire of [$net getName] is missing or taken"
  }

  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
  odb::dbProperty_destroy $property
  $net clearSpecial
  lappend released [$net getName]
}
if {[llength $released] != 13} {
  utl::error FLW 973 "expected 13 held H-tree nets, found [llength $released]"
}
utl::info FLW 974 "H-tree nets released with their own wires: [join $released {, }]"
