# Global routing capacity of the top

source flow/lib/global_route.tcl

# Over the partitions only long straight wires run on M6 and M7, so those layers keep less in
# reserve for detailed routing than the platform's quarter. The spine's lower layers keep it.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# The tree's non-default rules come off before the route, since the spine is congested.
clear_non_default_rules
