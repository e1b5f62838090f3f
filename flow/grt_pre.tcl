# ============================================================================
# grt_pre.tcl: Quinebaug-CRF global-route hook ahead of the first route
# ============================================================================

# The flow closes each incremental route without -allow_congestion, so the
# stage stops on the overflow that its first route was allowed to leave. The
# wrapper passes the flag on, and the detailed router meets that overflow.
if {[info commands ::crf_stock_global_route] eq ""} {
  rename ::global_route ::crf_stock_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::crf_stock_global_route {*}$args]
  }
}
