# H-tree of clk, built above the spine's own tree once the tree builder has run
#
# From clk at mid-south a root buffer drives the trunk north through the column channel to a
# buffer at the spine centre. Its two arms run along the spine to a buffer at each column centre,
# under the partitions' clock pins. Each column buffer drives three equal leaves: one to the north
# partition's clock pin, one to the south one, and a spine tap whose wire and load copy theirs.
# The tap feeds that half of the tree that the tree builder made for the spine's own registers.

# ORFS sources this inside a procedure, so the values that the procedures share are global.
set block [ord::get_db_block]
set ::htree_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set ::row_height 0.27
set ::site_width 0.054
set row_height $::row_height
set site_width $::site_width

# A buffer at the free site nearest to (x, y), fixed so that legalization keeps the tree's
# geometry. Rows are cut around the macros, and a site is free when no fixed cell (tap, endcap or
# an earlier tree buffer) overlaps it.
proc place_clock_buffer {name x y} {
  set block [ord::get_db_block]
  set width [$::htree_buffer getWidth]
  set want_x [ord::microns_to_dbu $x]
  set want_y [ord::microns_to_dbu $y]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_y [$box yMin]
    if {abs($row_y - $want_y) > [ord::microns_to_dbu 20]} continue
    set fixed {}
    foreach span $::htree_fixed {
      lassign $span x_min y_min x_max y_max
      if {$y_max <= $row_y || $y_min >= [$box yMax]} continue
      lappend fixed [list $x_min $x_max]
    }
    set start [expr {max([$box xMin], min($want_x, [$box xMax] - $width))}]
    set start [expr {[$box xMin] + (($start - [$box xMin]) / $site_width) * $site_width}]
    foreach direction {1 -1} {
      set free 0
      for {set site_x $start} {$site_x >= [$box xMin] && $site_x + $width <= [$box xMax]} \
        {incr site_x [expr {$direction * $site_width}]} {
        set free 1
        foreach span $fixed {
          if {$site_x < [lindex $span 1] && $site_x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} break
      }
      if {!$free || $site_x < [$box xMin] || $site_x + $width > [$box xMax]} continue
      set distance [expr {abs($site_x - $want_x) + abs($row_y - $want_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $site_x $row_y [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 957 "no free site for $name near [format {%.2f %.2f} $x $y] um"
  }
  lassign $best distance site_x row_y orientation
  set inst [odb::dbInst_create $block $::htree_buffer $name]
  $inst setOrient $orientation
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus FIRM
  set inst_box [$inst getBBox]
  lappend ::htree_fixed [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
  return $inst
}

# fixed standard cells (taps and endcaps), which the tree buffers must not overlap
set ::htree_fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set inst_box [$inst getBBox]
  lappend ::htree_fixed [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
}

# A net never takes the name of a tree buffer, because Verilog gives nets and instances one
# namespace and the final netlist would not compile (run r6).
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# geometry
set core [$block getCoreArea]
set core_ly [ord::dbu_to_microns [$core yMin]]
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set root_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

set partition_pins [dict create]
foreach name $::gsu_partitions {
  dict set partition_pins $name [pin_xy [[$block findInst $name] findITerm clk]]
}
lassign [dict get $partition_pins u_bank0] west_x north_y
lassign [dict get $partition_pins u_bank2] west_x_south south_y
lassign [dict get $partition_pins u_bank1] east_x
set spine_middle [expr {($north_y + $south_y) / 2}]
set leaf_length [expr {$north_y - $spine_middle}]
utl::info FLW 952 [format "column centres at %.3f and %.3f um, spine middle at %.3f um, leaves %.2f um" \
  $west_x $east_x $spine_middle $leaf_length]

# spine tree roots
# The tree builder's top buffers on clk are removed, down to the first level that has branches on
# both sides of the die centre, and each branch goes to the tap of its own half.
proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

set clock_net [$block findNet clk]
set branches {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend branches $iterm
  }
}
set middle_x [expr {($west_x + $east_x) / 2}]
set removed {}
for {set level 0} {$level < 6} {incr level} {
  set sides {}
  foreach iterm $branches {
    lassign [pin_xy $iterm] x y
    lappend sides [expr {$x < $middle_x ? "west" : "east"}]
  }
  if {[llength [lsort -unique $sides]] == 2} break
  set deeper {}
  foreach iterm $branches {
    set inst [$iterm getInst]
    if {![is_clock_buffer $inst]} {
      lappend deeper $iterm
      continue
    }
    lappend removed $inst
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend deeper $load
      }
    }
  }
  set branches $deeper
}
if {[llength [lsort -unique $sides]] != 2} {
  utl::error FLW 953 "the spine tree has no level with branches on both sides: [llength $branches] branches"
}
set halves {west {} east {}}
foreach iterm $branches side $sides {
  dict lappend halves $side $iterm
}
utl::info FLW 954 "spine tree: [llength [dict get $halves west]] west and [llength [dict get $halves east]] east branches, [llength $removed] top buffers removed"
foreach iterm $branches {
  $iterm disconnect
}
foreach inst $removed {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# trunk and arms
set root [place_clock_buffer htree_root $root_x [expr {$core_ly + $row_height}]]
[$root findITerm A] connect $clock_net
set trunk [new_net htree_trunk]
[$root findITerm Y] connect $trunk

set centre [place_clock_buffer htree_centre $root_x $spine_middle]
[$centre findITerm A] connect $trunk
set arms [new_net htree_arms]
[$centre findITerm Y] connect $arms

# columns, leaves and taps
foreach side {west east} column_x [list $west_x $east_x] north {u_bank0 u_bank1} south {u_bank2 u_bank3} \
  inward {1 -1} {
  set column [place_clock_buffer htree_column_$side $column_x $spine_middle]
  [$column findITerm A] connect $arms
  set column_net [new_net htree_column_${side}_clk]
  [$column findITerm Y] connect $column_net

  foreach partition [list $north $south] offset {1 -1} {
    set leaf [place_clock_buffer htree_leaf_$partition $column_x [expr {$spine_middle + $offset * $row_height}]]
    [$leaf findITerm A] connect $column_net
    set leaf_net [new_net htree_$partition]
    [$leaf findITerm Y] connect $leaf_net
    [[$block findInst $partition] findITerm clk] connect $leaf_net
  }

  # The tap drives the same wire length into the same buffer as a partition leaf.
  set tap [place_clock_buffer htree_tap_$side [expr {$column_x + $inward * 1.5}] $spine_middle]
  [$tap findITerm A] connect $column_net
  set tap_net [new_net htree_tap_${side}_clk]
  [$tap findITerm Y] connect $tap_net
  set spine_root [place_clock_buffer htree_spine_$side [expr {$column_x + $inward * $leaf_length}] $spine_middle]
  [$spine_root findITerm A] connect $tap_net
  set spine_net [new_net htree_spine_${side}_clk]
  [$spine_root findITerm Y] connect $spine_net
  foreach iterm [dict get $halves $side] {
    $iterm connect $spine_net
  }
}

foreach net_name {clk htree_trunk htree_arms htree_column_west_clk htree_column_east_clk htree_tap_west_clk \
  htree_tap_east_clk htree_spine_west_clk htree_spine_east_clk htree_u_bank0 htree_u_bank1 htree_u_bank2 htree_u_bank3} {
  [$block findNet $net_name] setSigType CLOCK
}

source flow/lib/post_cts.tcl

# tap arrivals
foreach pin {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk htree_spine_west/A htree_spine_east/A} {
  if {[catch {get_property [get_pins $pin] arrival_max_rise} arrival]} {
    utl::warn FLW 956 "no arrival at $pin: $arrival"
  } else {
    utl::info FLW 955 "tap $pin arrival $arrival"
  }
}
