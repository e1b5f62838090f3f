# ============================================================================
# grt_repair.tcl: Quinebaug-CRF timing repair on global-route parasitics
# ============================================================================
# Sourced ahead of the detailed router (PRE_DETAIL_ROUTE_TCL) on the global
# route, with the SDC that the flow wrote after it. One round, in the order of
# the flow's own repair after global routing:
#   1. time both corners with parasitics estimated from the global routes;
#   2. repair slew and capacitance, legalize, route the changed nets again;
#   3. trim the SRAM clock taps (tap_trim.tcl), legalize, route again;
#   4. repair setup and hold, legalize, route the changed nets again.
# Its margins (route.mk) aim past the losses that run 39 showed between this
# repair and sign-off's extracted timing.
# Only new and resized cells move in each legalization. The global-route
# stage keeps its overflow (backend.mk), so each incremental route is allowed
# to keep it too. The detailed router then routes the repaired netlist.
#
# The global-route stage runs no repair (SKIP_INCREMENTAL_REPAIR = 1, see
# grt_pre.tcl), so that a change here reruns the flow from detailed routing
# and not the 30-minute global route.

if {!$::env(CRF_GRT_REPAIR)} {
  puts "grt_repair.tcl: repair on global-route parasitics switched off (CRF_GRT_REPAIR = 0)"
  return
}

source [file join [file dirname [info script]] tap_trim.tcl]

# Changed nets are routed again as the global-route stage routed them.
proc crf_resistance_aware {} {
  if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
    return -resistance_aware
  }
  return {}
}

proc crf_grt_report {label} {
  puts "GRT repair $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Legalize the new and resized cells with every other cell locked, and route
# the nets that this changed.
proc crf_grt_legalize {block masters label} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd global_route -start_incremental
  # With every other cell locked, run 24's hold buffers found no free sites
  # near their pins (DPL-0036), so a failed legalization is run again with
  # all cells free. A buffer that repair_design puts on a long wire over
  # columns B and C can stand 35 um from the nearest row, beyond the
  # legalizer's default reach of 500 sites (27 um; run 36, wire23164), so
  # the second and third tries reach max_reach um.
  set max_reach {80 40}
  if {[catch {log_cmd detailed_placement} message]} {
    puts "GRT repair $label: legalization with unchanged cells locked failed ($message),\
          run again with a reach of $max_reach um"
    if {[catch {log_cmd detailed_placement -max_displacement $max_reach} message]} {
      puts "GRT repair $label: legalization with unchanged cells locked failed ($message),\
            run again with every cell free"
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      set locked {}
      log_cmd detailed_placement -max_displacement $max_reach
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  log_cmd global_route -end_incremental -allow_congestion {*}[crf_resistance_aware] \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_$label.rpt
  puts "GRT repair $label: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells\
        added, [llength [$block getInsts]] in all"
}

proc crf_grt_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc crf_grt_repair {} {
  set block [ord::get_db_block]
  if {![grt::have_routes]} {
    error "grt_repair.tcl: the database holds no global routes"
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)

  log_cmd estimate_parasitics -global_routing
  crf_grt_report "before repair, global-route parasitics"

  set masters [crf_grt_masters $block]
  set ::env(SLEW_MARGIN) $::env(CRF_GRT_SLEW_MARGIN)
  repair_design_helper
  unset ::env(SLEW_MARGIN)
  crf_grt_legalize $block $masters design

  # The SRAM clock taps, trimmed towards the tree's lead on the registers'
  # mean arrival (tap_trim.tcl), before setup and hold are repaired on them.
  if {$::env(CRF_GRT_TAP_TRIM)} {
    log_cmd estimate_parasitics -global_routing
    set masters [crf_grt_masters $block]
    crf_trim_taps $block "GRT repair"
    crf_grt_legalize $block $masters taps
  } else {
    puts "grt_repair.tcl: SRAM tap trim switched off (CRF_GRT_TAP_TRIM = 0, route.mk)"
  }

  log_cmd estimate_parasitics -global_routing
  crf_grt_report "after repair_design and the tap trim, global-route parasitics"

  set masters [crf_grt_masters $block]
  log_cmd repair_timing -setup -setup_margin $::env(CRF_GRT_SETUP_MARGIN) \
    -repair_tns $::env(CRF_TNS_END_PERCENT) -verbose
  # Hold buffers may spend the setup margin down to the flow's own, so that
  # no hold repair is refused for a margin that setup repair could not reach.
  log_cmd repair_timing -hold -hold_margin $::env(CRF_GRT_HOLD_MARGIN) \
    -setup_margin $::env(CRF_SETUP_MARGIN) -verbose
  crf_grt_legalize $block $masters timing

  log_cmd estimate_parasitics -global_routing
  crf_grt_report "after repair, global-route parasitics"
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
}

crf_grt_repair
