# H-tree nets back to ordinary nets
#
# htree_route.tcl marked the H-tree's clock nets special so that neither router would move them.
# Their wires are unchanged, and extraction and sign-off need them as ordinary nets.

set block [ord::get_db_block]
set released {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
  $net clearSpecial
  lappend released [$net getName]
}
if {[llength $released] != 13} {
  utl::error FLW 973 "expected 13 held H-tree nets, found [llength $released]"
}
utl::info FLW 974 "H-tree nets released: [join $released {, }]"
