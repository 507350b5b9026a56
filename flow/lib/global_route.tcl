# Global routing that may end congested, for a pass that keeps its overflow on record

# After the first route the flow brackets power recovery (and repair, unless skipped) with an
# incremental route. Once the first route has ended congested, the closing incremental route
# drops every route even with -allow_congestion, and the stage then stops at parasitics
# (EST-0005). With repair skipped and no power recovery nothing changes between the two calls,
# so they are left out here.
if {[info commands gsu_stock_global_route] eq ""} {
  rename global_route gsu_stock_global_route
  proc global_route {args} {
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    if {$incremental && $::env(SKIP_INCREMENTAL_REPAIR) && $::env(RECOVER_POWER) == 0} {
      utl::info FLW 960 "incremental global route left out: nothing changed since the first route"
      return
    }
    gsu_stock_global_route {*}$args
  }
}

# Clock nets at default width and spacing. Once a route is congested the global router takes the
# tree's non-default rule off congested clock nets one batch at a time and starts its rounds again
# after each batch, which took the top's first route past 50 minutes (run r6).
proc clear_non_default_rules {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 961 "non-default rule taken off $cleared nets"
}
