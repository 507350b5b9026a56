# H-tree wiring, routed alone and held before the signal route
#
# In r15 the global router's rip-up rounds moved the west arm round the congested spine (408 um
# for a 138 um span), and its partition pins came 100 ps after the east arm's. Here the H-tree
# nets get straight guides on M6 and M7 and the detailed router routes them while no other net
# has a guide. The nets are then marked special, which the global router leaves out, and their
# wires are laid again as special wiring, which the detailed router keeps as fixed shapes.
# POST_DETAIL_ROUTE_TCL gives each net its own wire back and makes it an ordinary net again, for
# extraction and sign-off.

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
# The detailed router reads a special net's routing only from its special wiring, and when it
# writes its result it deletes the ordinary wire of every net that is not fixed, special nets
# included. Each H-tree wire is therefore copied into special wiring and detached
# from its net, and the net keeps the wire's id for detail_route_post.tcl. The path iterator gives
# the segments and vias with their extensions but skips the router's patches, so those are read
# from the raw encoding (offsets from the last point, in the decoder's order).
proc hold_wire {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set shapes 0

  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via [$point getX] [$point getY] COREWIRE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
      incr shapes
    }
  }

  # patches
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set patch 0
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 4} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == 5} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == 8} {
      lassign [lindex $offsets $patch] x_low y_low x_high y_high
      odb::dbSBox_create $special [$decoder getLayer] \
        [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}] COREWIRE
      incr patch
    }
  }
  if {$patch != [llength $offsets]} {
    utl::error FLW 975 "[$net getName]: $patch patches decoded, [llength $offsets] in the wire"
  }

  odb::dbIntProperty_create $net htree_wire [$wire getId]
  $wire detach
  return [expr {$shapes + $patch}]
}

foreach net $htree_nets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 971 "H-tree net [$net getName] was not routed"
  }
  $net clearGuides
  $net setSpecial
  set shapes [hold_wire $net]
  utl::info FLW 976 "[$net getName]: $shapes shapes held"
}
utl::info FLW 972 "H-tree wires held: [join [lmap net $htree_nets {$net getName}] {, }]"
