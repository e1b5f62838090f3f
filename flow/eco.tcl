# ============================================================================
# eco.tcl: Quinebaug-CRF timing ECO on the routed database
# ============================================================================
# Sourced ahead of fill (PRE_FILLCELL_TCL) on the detailed-routed database,
# with the SDC that the flow wrote after global routing. One round:
#   1. extract the routed wires and time both corners with them;
#   2. swap the EX branch's clock buffers to their threshold twins, then trim
#      the SRAM taps and the EX branch with delay buffers, and repair slew,
#      capacitance, setup and hold with those parasitics (a net that the
#      repair changes is estimated from placement from then on);
#   3. legalize only the new and resized cells, every other cell locked;
#   4. drop the wires of each net whose pins changed or moved, route those
#      nets globally, drop the wires of each net that stops a probe route
#      with DRT-1231, route in detail, and repair antennas as the flow does.
# The detours are first repaired on global-route parasitics, ahead of the
# detailed router (grt_repair.tcl); this round is for the misses left after
# detailed routing. route.mk switches it on and off (CRF_ECO).

# ----------------------------------------------------------------------------
# Extraction session
# ----------------------------------------------------------------------------
# The ECO runs this file again in a session of its own to extract the routed
# wires, because extract_parasitics drops the detailed router's patches from
# the database that it reads.
if {[info exists ::env(CRF_EXTRACT_DB)]} {
  read_db $::env(CRF_EXTRACT_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(CRF_EXTRACT_SPEF)
  exit
}

# ----------------------------------------------------------------------------
# Probe session
# ----------------------------------------------------------------------------
# The ECO runs this file again in a session of its own to route the changed
# database through every iteration of the ECO's route (crf_eco_probe below).
# The nets named in CRF_PROBE_NETS lose their wires first, as in the ECO
# session.
if {[info exists ::env(CRF_PROBE_DB)]} {
  read_db $::env(CRF_PROBE_DB)
  set block [ord::get_db_block]
  foreach name $::env(CRF_PROBE_NETS) {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {[catch {detailed_route -verbose 1 \
                 -droute_end_iter [expr {$::env(CRF_ECO_ROUTE_ITERATIONS) - 1}]} message]} {
    puts "ECO probe: detailed route stopped: $message"
  } else {
    puts "ECO probe: detailed route ran through"
  }
  exit
}

# ----------------------------------------------------------------------------
# ECO round
# ----------------------------------------------------------------------------
if {!$::env(CRF_ECO)} {
  puts "eco.tcl: ECO on the routed database switched off (CRF_ECO = 0, route.mk)"
  return
}

source [file join [file dirname [info script]] tap_trim.tcl]
source [file join [file dirname [info script]] branch_trim.tcl]

# Changed nets are routed again as the global-route stage routed them.
proc crf_resistance_aware {} {
  if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
    return -resistance_aware
  }
  return {}
}

proc crf_eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Pins of every signal net with their cells' names, masters, places and
# orientations, so that a net whose routing no longer fits shows as changed.
proc crf_eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] \
                      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# The detailed router can stop on a routed net that the ECO did not touch,
# with DRT-1231 (a pin without access point): run 42 stopped so at the SE pin
# of an unchanged scan flop, ten minutes in, and a second route in the same
# session began from no wires. In a session of its own, the same database
# routed to zero violations once that net's wires were dropped. So the
# changed database is routed in a probe session, each net that stops it loses
# its wires, and the probe runs again until it runs through. A probe routes
# as many iterations as the ECO's own route: run 50's one-iteration probe ran
# through, with the same 1,815 violations after iteration 0 as the ECO's
# route, which then stopped with DRT-1231 in iteration 1, at
# u_core.u_merge.gen_half[0].last_half[2]$_DFF_P_/D. Returns the names of
# those nets. A probe that stops in any other way, on a pin that names no
# net, or on a net that the ECO routes again anyway, stops the ECO.
proc crf_eco_probe {block} {
  set probe_db $::env(RESULTS_DIR)/5_2_route_eco_probe.odb
  write_db $probe_db
  set nets {}
  for {set probe 1} {$probe <= $::env(CRF_ECO_PROBES)} {incr probe} {
    set log $::env(LOG_DIR)/5_3_eco_probe_$probe.log
    set ::env(CRF_PROBE_DB)   $probe_db
    set ::env(CRF_PROBE_NETS) $nets
    puts "ECO: probe $probe, [llength $nets] nets without wires"
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      $::env(PRE_FILLCELL_TCL) >& $log
    unset ::env(CRF_PROBE_DB) ::env(CRF_PROBE_NETS)
    set fh [open $log]
    set text [read $fh]
    close $fh
    if {[regexp -line {^ECO probe: detailed route ran through$} $text]} {
      puts "ECO: probe $probe ran through ($log)"
      file delete $probe_db
      return $nets
    }
    if {![regexp -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "ECO: probe $probe stopped without DRT-1231, see $log"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: probe $probe stopped at $pin, which names no cell"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: probe $probe stopped at $pin, which names no connected pin"
    }
    set name [[$iterm getNet] getName]
    if {[[$iterm getNet] getWire] eq "NULL"} {
      error "ECO: probe $probe stopped at $pin, on net $name, whose wires the ECO has dropped\
             already, so dropping them cannot clear the stop"
    }
    if {$name in $nets} {
      error "ECO: probe $probe stopped at $pin again, with net $name already without wires"
    }
    puts "ECO: probe $probe stopped with DRT-1231 at $pin, net $name loses its wires"
    lappend nets $name
  }
  error "ECO: $::env(CRF_ECO_PROBES) probes, each stopped with DRT-1231"
}

proc crf_eco {} {
  set block [ord::get_db_block]
  set spef  $::env(RESULTS_DIR)/5_2_route_eco.spef

  # The flow's own layer settings, for the incremental global route.
  source $::env(FASTROUTE_TCL)

  # Placement estimates set the resizer's source for changed nets, and the
  # extracted wires then replace them on every routed net.
  set ::env(CRF_EXTRACT_DB)   $::env(RESULTS_DIR)/5_2_route.odb
  set ::env(CRF_EXTRACT_SPEF) $spef
  log_cmd exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PRE_FILLCELL_TCL) >@stdout 2>@stderr
  unset ::env(CRF_EXTRACT_DB) ::env(CRF_EXTRACT_SPEF)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  read_spef $spef
  crf_eco_report "before repair, extracted parasitics"

  # The EX branch's threshold swaps come first, while every net still has
  # its extracted parasitics (branch_trim.tcl). A swap keeps the footprint
  # and the pins, so the swapped cells count as unchanged below and their
  # nets keep their wires. The swaps leave the nets on their pins marked for
  # estimation, and the resizer's next edit then stops (EST-0104,
  # inconsistent parasitics state, run 47's first try), so the parasitics
  # are set up again as at the start: estimates, then the extracted wires,
  # which the swaps did not change.
  if {$::env(CRF_BRANCH_TRIM)} {
    crf_swap_branch $block ECO
    estimate_parasitics -placement
    read_spef $spef
    crf_eco_report "after the EX branch's threshold swaps, extracted parasitics"
  }

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set before [crf_eco_net_pins $block]

  # The route stage clears the flow's repair margins, so backend.mk passes
  # them under the project's own names.
  set_dont_use $::env(DONT_USE_CELLS)
  if {![grt::have_routes]} {
    error "ECO: the routed database holds no global routes to start from"
  }
  log_cmd global_route -start_incremental
  if {$::env(CRF_TAP_TRIM)} {
    crf_trim_taps $block ECO
  } else {
    puts "eco.tcl: SRAM tap trim switched off (CRF_TAP_TRIM = 0, route.mk)"
  }
  if {$::env(CRF_BRANCH_TRIM)} {
    crf_trim_branch $block ECO
  } else {
    puts "eco.tcl: EX branch trim switched off (CRF_BRANCH_TRIM = 0, route.mk)"
  }
  repair_design_helper

  # A buffer that the repair removes merges two nets inside the incremental
  # route, and the router stops (GRT-0703) where the removed buffer's pins
  # are no segment's end on the routed database, as on run 36. The repair
  # here only adds and resizes.
  log_cmd repair_timing -setup -setup_margin $::env(CRF_SETUP_MARGIN) \
    -repair_tns $::env(CRF_TNS_END_PERCENT) -skip_buffer_removal -verbose
  log_cmd repair_timing -hold -hold_margin $::env(CRF_HOLD_MARGIN) \
    -setup_margin $::env(CRF_SETUP_MARGIN) -skip_buffer_removal -verbose

  # Cells that the repair neither added nor resized stay where they are.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A buffer on a long wire over columns B and C can stand beyond the
  # legalizer's default reach (grt_repair.tcl), so a failed legalization is
  # run again with a reach of 80 by 40 um.
  if {[catch {log_cmd detailed_placement} message]} {
    puts "ECO: legalization failed ($message), run again with a reach of 80 by 40 um"
    log_cmd detailed_placement -max_displacement {80 40}
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set after [crf_eco_net_pins $block]
  set changed 0
  dict for {name list} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $list} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "ECO: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added,\
        [expr {[dict size $masters] - [llength $locked]}] existing cells resized or moved,\
        $changed nets to route again"

  log_cmd global_route -end_incremental -allow_congestion {*}[crf_resistance_aware] \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  set probed [crf_eco_probe $block]
  foreach name $probed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $probed] unchanged nets lose their wires after the probes: $probed"

  # The router's -droute_end_iter names its last iteration, counted from 0,
  # so CRF_ECO_ROUTE_ITERATIONS iterations end at the one before it.
  set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
                  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 \
                  -droute_end_iter [expr {$::env(CRF_ECO_ROUTE_ITERATIONS) - 1}]]
  log_cmd detailed_route {*}$drt_args

  set iterations 0
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$drt_args
    incr iterations
  }
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets after the ECO's detailed route"
  }

  # Extraction here would drop the router's patches before fill, so the
  # patched database is timed by the final report.
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
}

crf_eco
