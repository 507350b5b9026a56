# Global routing capacity of the top

source flow/lib/global_route.tcl

# Over the partitions only long straight wires run on M6 and M7, so those layers keep less in
# reserve for detailed routing than the platform's quarter. The spine's lower layers keep it.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# The tree's non-default rules come off before the route, since the spine is congested.
clear_non_default_rules

# clock trunks on M6 and M7
# In r14 the wire from the spine centre to the two column buffers (138 um apart) took 343 um round
# the congested spine on M5, M6 and M7, and the routed taps came about 150 ps after the estimate.
# With its own layers the router takes the clock nets first, so the H-tree and the trunks of the
# spine's tree run straight on M6 and M7, while the leaf nets still reach their flops from below.
set_routing_layers -signal M2-M7 -clock M6-M7

# partition abstract
# The top reads the hand-off abstract, which obstructs every layer the partition routes on over
# its whole area, so the router needs no blockages of its own there.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bank_master NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gsu_bank"} {
    set bank_master [$inst getMaster]
    break
  }
}
if {$bank_master eq "NULL"} {
  utl::error FLW 40 "no gsu_bank instance in the design"
}
set top_obstructed 0
set top_whole 0
foreach box [$bank_master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  set top_obstructed [expr {max($top_obstructed, $level)}]
  if {[$box getDX] == [$bank_master getWidth] && [$box getDY] == [$bank_master getHeight]} {
    set top_whole [expr {max($top_whole, $level)}]
  }
}
if {$top_whole == 0 || $top_whole < $top_obstructed} {
  utl::error FLW 41 "the gsu_bank abstract leaves part of [[$tech findRoutingLayer $top_obstructed] getName] open"
}

# default vias
# The global router halves a layer over a block's obstruction of the layer below when the layer's
# default via is longer than 0.8 of its pitch, as VIA56 on M5 and VIA67 on M6 are (0.054 um
# against 0.048 and 0.064 um). That left M6 3 of its 9 tracks a gcell over the partitions and
# halved M5 over the queue SRAMs, although both vias are no wider than the wire. The router takes
# its default vias from the OR_DEFAULT property once any via has it, so the property goes on the
# router's own choice for every layer except those just above a block, which then report no
# line-to-via pitch. The detailed router picks its vias by its own rule.
set over_blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set top 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] eq "ROUTING"} {
      set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  if {$top > 0} {
    dict set over_blocks [[$tech findRoutingLayer [expr {$top + 1}]] getName] 1
  }
}

set named {}
foreach via [$tech getVias] {
  set bottom [$via getBottomLayer]
  if {$bottom eq "NULL" || [$bottom getType] ne "ROUTING"} continue
  if {[dict exists $over_blocks [$bottom getName]] || [dict exists $named [$bottom getName]]} continue
  odb::dbStringProperty_create $via OR_DEFAULT 1
  dict set named [$bottom getName] [$via getName]
}
utl::info FLW 42 "global router default vias [dict values $named], none up from [dict keys $over_blocks]"

source flow/gsu/htree_route.tcl
