# Clock gate cloning ahead of the tree builder

# Each clock gate is split into clones with the same clock, enable and test enable, one for each
# group of nearby registers. The registers are cut in two across the longer side of their box,
# at the median, until a group has at most group_size registers and its box is at most max_span
# um wide and tall together. A clone goes to the centre of its group. Every gate and clone takes
# the given master, which drives its group without a tree of its own. Legalization follows in the
# caller. Cutting by strips of x, as before, left groups of r12's spine spread over 43 um at the
# median and 150 um at worst, and its gated registers came 59 to 98 ps after their gates.
proc register_groups {members group_size max_span} {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $members]
  if {$count == 1 || ($count <= $group_size && $width + $height <= $max_span)} {
    return [list $members]
  }
  set members [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
  set half [expr {($count + 1) / 2}]
  return [concat [register_groups [lrange $members 0 [expr {$half - 1}]] $group_size $max_span] \
    [register_groups [lrange $members $half end] $group_size $max_span]]
}

proc clone_clock_gates {group_size gate_master {max_span 20}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_master]
  if {$master eq "NULL"} {
    utl::error FLW 941 "no clock gate cell $gate_master"
  }
  set clones 0
  set gates {}
  foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
      lappend gates $gate
    }
  }
  set max_span_dbu [ord::microns_to_dbu $max_span]
  foreach gate $gates {
    $gate swapMaster $master
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] == 0} continue
    set groups [register_groups $sinks $group_size $max_span_dbu]

    # clones
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    set index 0
    foreach members $groups {
      if {$index == 0} {
        set target $gate
      } else {
        set name "[$gate getName]_clone$index"
        set target [odb::dbInst_create $block $master $name]
        [$target findITerm CLK] connect $clock
        [$target findITerm ENA] connect $enable
        [$target findITerm SE] connect $test_enable
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$target findITerm GCLK] connect $net
        foreach member $members {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      set x_sum 0
      set y_sum 0
      foreach member $members {
        incr x_sum [lindex $member 0]
        incr y_sum [lindex $member 1]
      }
      $target setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
      $target setPlacementStatus PLACED
      incr index
    }
  }
  utl::info FLW 940 "$clones clock gate clones for groups of at most $group_size registers within $max_span um"
}

