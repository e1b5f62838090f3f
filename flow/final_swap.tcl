# ============================================================================
# final_swap.tcl: Quinebaug-CRF electrical check and slew repair, routed
#                 database
# ============================================================================
# Sourced by ORFS's final report ahead of its own writes and extraction
# (PRE_FINAL_REPORT_TCL, which the top Makefile sets), on the filled,
# routed database. The ECO (eco.tcl) repairs slew, capacitance and fanout
# before its own route, and that route changes wires: run 50's left one scan
# input at 321.88 ps against 320 ps. Here the routed wires are extracted in a
# session of their own and every net of the design is judged against its
# max slew, max capacitance and max fanout limits at every corner. Each cell
# that drives a pin over its slew limit takes its faster threshold twin (R to
# L to SL). A twin has the same footprint and pins, so every wire stays and
# nothing needs routing again. The final report then extracts and times the
# result as before. A pin over its capacitance or fanout limit, a pin still
# over its slew limit once its driver is SLVT, or one whose driver has no
# twin, stops the stage.

# ----------------------------------------------------------------------------
# Extraction session
# ----------------------------------------------------------------------------
# extract_parasitics drops the detailed router's patches from the database
# that it reads, so the routed database is extracted in a session of its own.
if {[info exists ::env(CRF_EXTRACT_DB)]} {
  read_db $::env(CRF_EXTRACT_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(CRF_EXTRACT_SPEF)
  exit
}

# ----------------------------------------------------------------------------
# Electrical misses on the extracted wires
# ----------------------------------------------------------------------------
# Pins over their max slew, max capacitance or max fanout limit at any
# corner, from the timer's own report, as a dict from the check (slew,
# capacitance, fanout) to its pins. The fanout section prints no slack. A
# line that is neither a section title, a column head, a rule nor a pin of a
# section stops the stage.
proc crf_final_electrical {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set misses [dict create slew {} capacitance {} fanout {}]
  set check {}
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> name]} {
      set check $name
    } elseif {[regexp {^\s*$} $line] || [regexp {^-+$} $line]
              || [regexp {^Pin\s+Limit\s+\S+\s+Slack\s*$} $line]} {
      continue
    } elseif {$check ne {}
              && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+\s+)?\(VIOLATED\)$} $line -> pin]} {
      if {$pin ni [dict get $misses $check]} {
        dict lappend misses $check $pin
      }
    } else {
      error "final_swap.tcl: unread line of the electrical report: $line"
    }
  }
  return $misses
}

# The instance that drives the net on a pin named as the timer reports it.
proc crf_final_driver {block pin} {
  set slash [string last / $pin]
  set name  [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} {
    error "final_swap.tcl: $pin names no cell"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "final_swap.tcl: $pin names no connected pin"
  }
  set drivers {}
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    }
  }
  if {[llength $drivers] != 1} {
    error "final_swap.tcl: the net on $pin has [llength $drivers] cell drivers"
  }
  return [lindex $drivers 0]
}

proc crf_final_timing {spef} {
  estimate_parasitics -placement
  read_spef $spef
}

proc crf_final_swap {} {
  set block [ord::get_db_block]
  set spef  $::env(RESULTS_DIR)/6_1_fill_swap.spef
  set ::env(CRF_EXTRACT_DB)   $::env(RESULTS_DIR)/6_1_fill.odb
  set ::env(CRF_EXTRACT_SPEF) $spef
  set exe [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
  log_cmd exec $exe -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [info script] >@stdout 2>@stderr
  unset ::env(CRF_EXTRACT_DB) ::env(CRF_EXTRACT_SPEF)

  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  crf_final_timing $spef
  set faster {R L L SL}
  set swaps 0
  for {set round 1} {1} {incr round} {
    set misses [crf_final_electrical]
    # A threshold twin has the driver's pins, so it cannot mend a load over
    # the capacitance limit or a fanout; those would need new wires.
    foreach check {capacitance fanout} {
      set over [dict get $misses $check]
      if {[llength $over]} {
        error "final_swap.tcl: [llength $over] pins over their max $check limit\
               on the routed wires, which a threshold swap does not mend; the\
               first [expr {min(20, [llength $over])}]: [lrange $over 0 19]"
      }
    }
    set pins [dict get $misses slew]
    puts "final_swap: round $round, no pin over its capacitance or fanout limit,\
          [llength $pins] pins over their slew limit: $pins"
    if {![llength $pins]} {
      break
    }
    set done {}
    foreach pin $pins {
      set inst [crf_final_driver $block $pin]
      set name [$inst getName]
      if {$name in $done} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt] || ![dict exists $faster $vt]} {
        error "final_swap.tcl: $pin is over its slew limit, and its driver $name ($master)\
               has no faster threshold twin"
      }
      set twin ${stem}[dict get $faster $vt]
      set twin_master [[ord::get_db] findMaster $twin]
      if {$twin_master eq "NULL"} {
        error "final_swap.tcl: $pin is over its slew limit, and the library has no $twin\
               for its driver $name"
      }
      $inst swapMaster $twin_master
      puts "final_swap: $name $master to $twin, for $pin"
      lappend done $name
      incr swaps
    }
    # The swaps keep every wire, so the same extraction times them.
    crf_final_timing $spef
  }
  file delete $spef
  puts "final_swap: $swaps threshold swaps"
}

crf_final_swap
