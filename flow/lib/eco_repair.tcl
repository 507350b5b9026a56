# Repair after routing, on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(GSU_SDC)
set_propagated_clock [all_clocks]

# The incremental global route must be open before the resizer changes a net of a routed
# database, or the router's net callback crashes. The extracted parasitics are read over the
# placement estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
global_route -start_incremental
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# slew, capacitance and hold
# Setup repair is left out: on a routed database it stops at RSZ-0074, where a net's tree built
# from the global route does not reach all its pins.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set placement_args {}
if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
  set placement_args $::env(DETAIL_PLACEMENT_ARGS)
}
detailed_placement {*}$placement_args
check_placement -verbose
global_route -end_incremental

# The router starts from the wires that the database holds.
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$::env(ECO_ROUTE_ARGS)
write_db $::env(ECO_OUTPUT)
