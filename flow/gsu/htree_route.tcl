# H-tree wiring, routed alone and held before the signal route
#
# In r15 the global router's rip-up rounds moved the west arm round the congested spine (408 um
# for a 138 um span), and its partition pins came 100 ps after the east arm's. Here the H-tree
# nets get straight guides on M6 and M7 and the detailed router routes them while no other net
# has a guide. The nets are then marked special, so the global router leaves them out and the
# detailed router takes their wires as fixed shapes. POST_DETAIL_ROUTE_TCL makes them ordinary
# nets again, with the same wires, for extraction and sign-off.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::htree_gcell 570
set layer_m6 [$tech findLayer M6]
set layer_m7 [$tech findLayer M7]

# nets
# Every net that an H-tree buffer drives, and clk from the port to the root buffer. The spine
# roots at the quarter points drive the quarter trees, which the signal route takes.
set htree_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match htree_* $name] || [string match htree_spine_* $name]} continue
  lappend htree_nets [[$inst findITerm Y] getNet]
}
lappend htree_nets [$block findNet clk]
if {[llength $htree_nets] != 13} {
  utl::error FLW 970 "expected 13 H-tree nets, found [llength $htree_nets]"
}

proc gcell_floor {value} {
  return [expr {($value / $::htree_gcell) * $::htree_gcell}]
}

proc add_guide {net layer x_min y_min x_max y_max} {
  set box [odb::new_Rect [gcell_floor $x_min] [gcell_floor $y_min] \
    [expr {[gcell_floor $x_max] + $::htree_gcell}] [expr {[gcell_floor $y_max] + $::htree_gcell}]]
  odb::dbGuide_create $net $layer $layer $box 0
}

# guides
# A bar on M6 along a horizontal net and on M7 along a vertical one, over the gcells of the
# pins' box, and a stack on every routing layer at each pin.
foreach net $htree_nets {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  add_guide $net $layer_m6 $x_min $y_min $x_max $y_max
  add_guide $net $layer_m7 $x_min $y_min $x_max $y_max
  foreach point $points {
    lassign $point x y
    for {set level 2} {$level <= 5} {incr level} {
      add_guide $net [$tech findRoutingLayer $level] $x $y $x $y
    }
  }
}

# route
detailed_route -droute_end_iter 20 -verbose 0

# hold
foreach net $htree_nets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 971 "H-tree net [$net getName] was not routed"
  }
  $net clearGuides
  $net setSpecial
}
utl::info FLW 972 "H-tree wires held: [join [lmap net $htree_nets {$net getName}] {, }]"
