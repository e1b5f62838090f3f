# ============================================================================
# grt_pre.tcl: Quinebaug-CRF global-route hook ahead of the first route
# ============================================================================

# With SKIP_INCREMENTAL_REPAIR = 1 and RECOVER_POWER = 0 the flow changes no
# net between its -start_incremental and -end_incremental, yet on a route
# that was allowed to keep overflow the closing call either stops on
# GRT-0116 or, given -allow_congestion, drops the routes that the parasitics
# are then estimated from (EST-0005). Both calls are skipped here, and only
# while nothing can change between them.
if {$::env(SKIP_INCREMENTAL_REPAIR) != 1 || $::env(RECOVER_POWER) != 0} {
  error "grt_pre.tcl: needs SKIP_INCREMENTAL_REPAIR = 1 and RECOVER_POWER = 0"
}

if {[info commands ::crf_stock_global_route] eq ""} {
  rename ::global_route ::crf_stock_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      puts "grt_pre.tcl: global_route $args skipped, no net has changed"
      return
    }
    uplevel 1 [list ::crf_stock_global_route {*}$args]
  }
}
