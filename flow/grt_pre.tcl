# ============================================================================
# grt_pre.tcl: Quinebaug-CRF global-route hook ahead of the first route
# ============================================================================

# With SKIP_INCREMENTAL_REPAIR = 1 and RECOVER_POWER = 0 the flow changes no
# net between its -start_incremental and -end_incremental, yet on a route
# that was allowed to keep overflow the closing call stops on
# GRT-0116. Both calls are skipped here, and only while nothing can change
# between them.
if {$::env(SKIP_INCREMENTAL_REPAIR) != 1 || $::env(RECOVER_POWER) != 0} {
  error "grt_pre.tcl: needs SKIP_INCREMENTAL_REPAIR = 1 and RECOVER_POWER = 0"
}

# The kit's technology LEF has no antenna rules and no diode cell, so the
# repair finds nothing to do (ANT-0002: 0 net violations), but on a route that
# kept overflow it leaves the stage without the routes that the parasitics
# are estimated from next (EST-0005).
set ::env(SKIP_ANTENNA_REPAIR) 1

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

# ----------------------------------------------------------------------------
# Pin-access reserves (trials, off)
# ----------------------------------------------------------------------------
# fastroute.tcl keeps the platform's quarter of M2 to M4 for pin access, and
# the placer's routability mode reads it from the floorplan. Run 29's
# detailed route failed on M2, M4 and M3 where that route had seen room, so
# two larger reserves were tried for the global route alone:
#   CRF_GRT_RESERVE = 1        M2, M3 and M4 at 0.45, 0.35 and 0.30 over the
#                              core (runs 31, 33 and 34: 446 to 1,433 overflow,
#                              over the columns)
#   CRF_GRT_STRIP_RESERVE = 1  M2 and M4 at 0.5 in the north strip over
#                              columns B and C only (run 37)
if {$::env(CRF_GRT_RESERVE)} {
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4 0.30
  puts "grt_pre.tcl: pin-access reserve M2 0.45, M3 0.35, M4 0.30"
}
if {$::env(CRF_GRT_STRIP_RESERVE)} {
  source [file join [file dirname [info script]] plan.tcl]
  set crf_plan [crf::layout [ord::get_db_block]]
  set crf_top [crf::um [ord::get_db_block] [[[ord::get_db_block] getCoreArea] yMax]]
  set crf_box [list [expr {[dict get $crf_plan x B] - $crf::halo}] [dict get $crf_plan north_low] \
                 [expr {[dict get $crf_plan x C] + [dict get $crf_plan width] + $crf::halo}] $crf_top]
  foreach crf_layer {M2 M4} {
    set_global_routing_region_adjustment $crf_box -layer $crf_layer -adjustment 0.5
  }
  puts "grt_pre.tcl: M2 and M4 at 0.5 in the north strip over $crf_box"
}

# ----------------------------------------------------------------------------
# Clock rules
# ----------------------------------------------------------------------------
# The tree builder gives the root nets of its subtrees double spacing. Where
# congestion is left, the global router takes such a rule off one net at a
# time and reruns all its iterations, each round about 25 minutes (runs 22,
# 23 and 27), so the rules are taken off here, ahead of the route.
set crf_ruled 0
foreach crf_net [[ord::get_db_block] getNets] {
  if {[$crf_net getNonDefaultRule] ne "NULL"} {
    $crf_net setNonDefaultRule NULL
    incr crf_ruled
  }
}
puts "grt_pre.tcl: double spacing taken off $crf_ruled clock nets"
