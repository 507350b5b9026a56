# Global routing capacity of the top

source flow/lib/global_route.tcl

# Over the partitions only long straight wires run on M6 and M7, so those layers keep less in
# reserve for detailed routing than the platform's quarter. The spine's lower layers keep it.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# The tree's non-default rules come off before the route, since the spine is congested.
clear_non_default_rules

# M5 over the partitions
# The flow's copy of the partition abstract obstructs M5 only along the pin edge, so M5 is blocked
# here over the rest of each partition. The blockages stop exactly at the partition's M5 supply
# straps, which the M6 straps above reach by vias, so that no top wire fits beside a strap.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set pin_strip [ord::microns_to_dbu 0.54]
set blocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "gsu_bank"} continue
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  switch $orientation {
    R0 { set low [expr {[$box yMin] + $pin_strip}]; set high [$box yMax] }
    MX { set low [$box yMin]; set high [expr {[$box yMax] - $pin_strip}] }
    default { utl::error FLW 40 "[$inst getName] is $orientation, expected R0 or MX" }
  }

  set straps {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m5} {
          lappend straps [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]]
        }
      }
    }
  }
  if {[llength $straps] == 0} {
    utl::error FLW 41 "no M5 supply straps on [$inst getName]"
  }

  set x [$box xMin]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap strap_low strap_high
    if {$strap_low > $x} {
      odb::dbObstruction_create $block $m5 $x $low $strap_low $high
      incr blocked
    }
    set x [expr {max($x, $strap_high)}]
  }
  if {$x < [$box xMax]} {
    odb::dbObstruction_create $block $m5 $x $low [$box xMax] $high
    incr blocked
  }
}
utl::info FLW 42 "$blocked M5 blockages over the partitions"
