# Global routing capacity of the partition

source flow/lib/global_route.tcl

# With the platform's quarter in reserve on every layer, run 9 ended two gcells over by one track
# on M4, where the SRAM read data of six macros crosses the middle of the partition, and the
# incremental route after power recovery then dropped every route (EST-0005). M4 keeps a little
# less in reserve.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.22
set_global_routing_layer_adjustment M5 0.25

# After repair the incremental route of run 10 met congestion and began taking the tree's rules
# off the store data clock nets in batches, so they come off before the first route.
clear_non_default_rules

# The kit has no antenna rules and no diode cell. After a route that ends congested, the antenna
# repair's own incremental route drops every route even when it finds nothing to repair, and the
# stage stops at parasitics (EST-0005, the full run at aa7db65 with 252 overflowed edges). The
# flow reads this setting after the hook, as the top's configuration sets it for the same reason.
set ::env(SKIP_ANTENNA_REPAIR) 1
