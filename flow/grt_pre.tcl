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
# Pin-access reserve on M2 to M4
# ----------------------------------------------------------------------------
# fastroute.tcl keeps the platform's quarter of M2 to M4 for pin access, and
# the placer's routability mode reads that setting from the floorplan. With
# it, run 29's global route had no overflow, yet its detailed route stopped
# at 13,542 violations, nearly all in two spots of 26 to 28 pins per um2
# (region W, clean, has 22 to 25), and there on M2 (3,763), M4 (2,195) and
# M3 (1,825), end-of-line keep-outs and shorts between pin-access stubs and
# wires that the global route had put beside them. The global route alone
# therefore keeps more of M2 and M3, and somewhat more of M4, for the pins,
# and sends the through traffic up to M5 to M7, which run 29 used at 31 to
# 51%. The placement is not changed by this.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
puts "grt_pre.tcl: pin-access reserve M2 0.45, M3 0.35, M4 0.30 for the global route"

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
