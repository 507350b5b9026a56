# Repair after routing, on the routed database

source $::env(SCRIPTS_DIR)/load.tcl

# A retry of the detailed route starts from the database written just before it.
set checkpoint 5_5_eco_unrouted.odb
if {[file exists $::env(RESULTS_DIR)/$checkpoint]} {
  load_design $checkpoint 5_1_grt.sdc
  set block [ord::get_db_block]
} else {
  load_design $::env(ECO_INPUT) 5_1_grt.sdc

  set ::clock_tree_built 1
  read_sdc $::env(GSU_SDC)
  set_propagated_clock [all_clocks]

  set block [ord::get_db_block]
  remove_fillers

  # Both global route calls need -allow_congestion. The flag is read again on every call, and
  # without it the incremental route takes every net through an overflowed gcell as dirty and
  # destroys its detailed wires: on the bank partition that was 8,073 untouched nets, which the
  # detailed router then routed again from scratch.
  global_route -start_incremental -allow_congestion

  # routed parasitics
  # The placement estimate only serves the nets that repair creates or changes.
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }

  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators

  # pins of every net before repair
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$iterm getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }

  set nets_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # slew, capacitance, setup, hold
  # The resizer judges the nets that it works on by its own estimate, not by the routed
  # parasitics. On partition run 17 it found 6 slew misses where the routed wires had 116, and
  # setup at -14 ps where they gave -37 ps, so this stage cannot yet close what it is for.
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  if {[info exists ::env(GSU_HOLD_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(GSU_HOLD_CELLS)]
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # Scan shift has hold paths of its own (scan inputs into the first flops of the chains), which the
  # functional constraints hold off. They are repaired under the shift constraints, and the
  # functional ones are read again for what follows.
  if {[info exists ::env(ECO_SHIFT_SDC)]} {
    read_sdc $::env(ECO_SHIFT_SDC)
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    read_sdc $::env(GSU_SDC)
    set_propagated_clock [all_clocks]
  }

  # legalize new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set placement_args {}
  if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
    set placement_args $::env(DETAIL_PLACEMENT_ARGS)
  }
  detailed_placement {*}$placement_args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of changed nets
  # A net is routed again when a pin was added or removed, or its cell was resized or moved.
  set changed 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  utl::info FLW 970 "[llength $locked] cells unchanged, $changed nets changed, wires of $unrouted removed"

  global_route -end_incremental -allow_congestion

  # The detailed router keeps every net that still has its wires and routes the others, so the
  # global route must not have taken more.
  set open 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  if {$open > $changed} {
    utl::error FLW 971 "$open nets without wires after the incremental global route, $changed expected"
  }
  utl::info FLW 972 "$open nets to route"

  write_db $::env(RESULTS_DIR)/$checkpoint
}

# The router computes pin access again for every cell, and an untouched wire can end on a pin
# away from all of its access points (bank partition: net6055 on rsp_data[159]/SE, an M2 end at
# x 59.850, which is also a worker edge). The router then stops with DRT-1231. The wires of that
# net are removed in the saved database, and the next session routes it with the others.
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt] $::env(ECO_ROUTE_ARGS)]
if {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    set net [[$block findITerm $pin] getNet]
    odb::dbWire_destroy [$net getWire]
    write_db $::env(RESULTS_DIR)/$checkpoint
    utl::error FLW 973 "Wires of [$net getName] removed for $pin, route again"
  }
  error $message
}
write_db $::env(ECO_OUTPUT)
file delete $::env(RESULTS_DIR)/$checkpoint
