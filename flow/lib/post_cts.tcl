# After the tree builder: macro clocks onto the register tree, port budgets on the built tree,
# then timing repair

set placement_args {}
if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
  set placement_args $::env(DETAIL_PLACEMENT_ARGS)
}

attach_macro_clocks 1
detailed_placement {*}$placement_args

# The port budgets count from the mean clock arrival at the registers, which the SDC reads off
# the built tree. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(GSU_SDC)
set_propagated_clock [all_clocks]

# level's own clock balance, ahead of timing repair
if {[info exists ::env(GSU_CLOCK_BALANCE_TCL)]} {
  estimate_parasitics -placement
  source $::env(GSU_CLOCK_BALANCE_TCL)
  detailed_placement {*}$placement_args
}

# slew and capacitance
# The clock gate clones join the enable and scan_en nets after placement repair, which left the
# store buffer's gates 795 ps of slew on scan_en in run r11.
estimate_parasitics -placement
repair_design_helper

# hold cells
# The platform's list bars the delay cells (HB1xp67 to HB4xp67). Hold repair at FF needs 20 to
# 40 ps on thousands of input paths, which took two to four BUFx2 (15 ps each) per path and
# crowded the rows along the pin edge. HB4xp67 gives 36 ps at FF in the area of a BUFx4.
if {[info exists ::env(GSU_HOLD_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(GSU_HOLD_CELLS)]
}

set repair_args {}
if {[info exists ::env(GSU_MAX_BUFFER_PERCENT)]} {
  set repair_args [list -max_buffer_percent $::env(GSU_MAX_BUFFER_PERCENT)]
}
repair_timing_helper {*}$repair_args

# Where a delay cell would break setup, a BUFx2 may still fit, so the endpoints left over get a
# second pass without the delay cells.
if {[info exists ::env(GSU_HOLD_CELLS)]} {
  set_dont_use [get_lib_cells $::env(GSU_HOLD_CELLS)]
  repair_timing_helper -hold {*}$repair_args
}

# scan shift
# The functional constraints hold scan_en at 0, and the resizer leaves a constant net alone, so
# scan_en reached the clock gates' test enables at 380 ps of slew in partition run 17 and at
# 6.4 ns in r14. The paths from the scan inputs into the first flops of the chains are timed in
# shift mode only as well (run 17: -6.5 ps of hold at FF). Under the shift constraints, with
# scan_en free, slew and capacitance are repaired again and hold once more.
if {[info exists ::env(GSU_SHIFT_SDC)]} {
  unset_case_analysis [get_ports scan_en]
  read_sdc $::env(GSU_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_design_helper
  repair_timing_helper -hold {*}$repair_args
  read_sdc $::env(GSU_SDC)
  set_propagated_clock [all_clocks]
}
detailed_placement {*}$placement_args

# repair on global-route parasitics
# Placement parasitics miss the wires into the SRAM pins: on partition run 14's global route the
# write data missed hold by 40 ps and setup by 23 ps where the tree step had met both. A repair
# after the route stage's own global route stalled in the incremental route that follows it
# (partition run 10 and trial grt-repair), so the route here is a throwaway: the route stage
# routes again from the repaired placement. The flow clears the route stage's settings in this
# stage, so the level names its routing set-up in GSU_REPAIR_ROUTE_TCL. No level sets it for now:
# trial tree-grt's detailed route ended nine rounds at 852 violations against run 15's 259.
if {[info exists ::env(GSU_REPAIR_ROUTE_TCL)]} {
  source $::env(GSU_REPAIR_ROUTE_TCL)
  global_route -congestion_iterations 30 -allow_congestion -verbose
  estimate_parasitics -global_routing
  if {[info exists ::env(GSU_HOLD_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(GSU_HOLD_CELLS)]
  }
  repair_timing_helper {*}$repair_args
  if {[info exists ::env(GSU_HOLD_CELLS)]} {
    set_dont_use [get_lib_cells $::env(GSU_HOLD_CELLS)]
  }
  detailed_placement {*}$placement_args
}

check_placement -verbose
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_tns
report_wns
report_worst_slack -min
