# ============================================================================
# view_check.tcl: Liberty view against the macro's own port timing
# ============================================================================

set root      [file normalize [file join [file dirname [info script]] ..]]
set view      $::env(CRF_VIEW)
set views     $::env(CRF_VIEWS)
set liberty   [expr {[info exists ::env(CRF_LIB)] ? $::env(CRF_LIB) : "$views/crf_$view.lib"}]
set early     [expr {[info exists ::env(CRF_LIB_EARLY)] ? $::env(CRF_LIB_EARLY)
                                                        : "$views/crf_${view}_early.lib"}]
set work      $views/check_[file rootname [file tail $liberty]]
set tolerance 10.0

# ----------------------------------------------------------------------------
# Port timing of the loaded design
# ----------------------------------------------------------------------------
# Keys are {port quantity edge clock clock_edge}, values in ps. Inputs follow
# write_timing_model: setup is the data delay less the clock delay plus the
# setup time, and hold the clock delay less the data delay plus the hold time,
# each the worst over the first registers. Outputs give the latest and the
# earliest arrival after the launching edge.
proc port_timing {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_inputs $port
    }
  }

  # Unclocked input delays launch from the default arrival clock, as in the generator.
  sta::set_use_default_arrival_clock 1
  set_input_delay 0 $data_inputs

  set timing {}
  foreach port $data_inputs {
    set name [get_full_name $port]
    set endpoints [get_fanout -from $port -endpoints_only -flat]
    if {![llength $endpoints]} {
      continue
    }
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -to $endpoints -path_delay min_max \
                  -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set clock_edge [$end target_clk_edge]
        if {$clock_edge eq "NULL"} {
          continue
        }
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
          set quantity setup
          set value [expr {($arrival - $latency + [$end margin]) * 1e12}]
        } else {
          set quantity hold
          set value [expr {($latency - $arrival + [$end margin]) * 1e12}]
        }
        set key [list $name $quantity $edge [get_name [$end target_clk]] \
                   [$clock_edge transition]]
        if {![dict exists $timing $key] || $value > [dict get $timing $key]} {
          dict set timing $key $value
        }
      }
    }
  }

  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach edge {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src} [$path tag] -> clock mark]} {
            set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
          } elseif {[regexp {^\S+ \S+ [v^](?:min|max) input port clock} [$path tag]]} {
            set clock input
            set mark ^
            set launch 0
          } else {
            error "$name: path tag not understood: [$path tag]"
          }
          set quantity [expr {$side eq "max" ? "out_max" : "out_min"}]
          set value [expr {([$path arrival] - $launch) * 1e12}]
          set key [list $name $quantity $edge $clock $mark]
          if {![dict exists $timing $key]} {
            dict set timing $key $value
          } elseif {$side eq "max"} {
            dict set timing $key [expr {max($value, [dict get $timing $key])}]
          } else {
            dict set timing $key [expr {min($value, [dict get $timing $key])}]
          }
        }
        $paths finish
      }
    }
  }
  return $timing
}

# Loads of the comparison, as in the functional SDC
proc set_port_loads {} {
  set_load 10 [all_outputs]
  set_load 3  [get_ports {pass_out_* ring_out_*}]
}

proc write_timing {timing file} {
  set channel [open $file w]
  dict for {key value} $timing {
    puts $channel [list $key $value]
  }
  puts $channel "END"
  close $channel
}

proc read_timing {file} {
  if {![file exists $file]} {
    error "$file was not written"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines end] ne "END"} {
    error "$file ends early"
  }
  set timing {}
  foreach line [lrange $lines 0 end-1] {
    if {[llength $line] != 2 || [llength [lindex $line 0]] != 5
        || ![string is double -strict [lindex $line 1]]} {
      error "$file: unreadable line: $line"
    }
    dict set timing {*}$line
  }
  return $timing
}

# ----------------------------------------------------------------------------
# View side, in sta
# ----------------------------------------------------------------------------
# The view is timed inside a wrapper whose ports carry the macro's own names,
# so that the view SDC applies to it unchanged. The late view serves setup and
# the latest output arrivals, the early view hold and the earliest.
if {[info commands ord::get_db] eq ""} {
  read_liberty -max $liberty
  read_liberty -min $early
  read_verilog $work/crf_view_top.v
  link_design crf_view_top
  read_sdc $root/constraints/crf_view.sdc
  set_port_loads
  set_propagated_clock [all_clocks]
  write_timing [port_timing] $work/view.txt
  exit
}

# ----------------------------------------------------------------------------
# Macro side, in openroad
# ----------------------------------------------------------------------------
set corner_libs [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $view]} {
  error "CRF_VIEW is $view, not one of [dict keys $corner_libs]"
}
foreach file [list $liberty $early] {
  if {![file readable $file]} {
    puts "FAIL  view $view: $file is missing"
    exit 1
  }
}
file delete -force $work
file mkdir $work

foreach lib [concat $::env([dict get $corner_libs $view]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(CRF_DB)
set block [ord::get_db_block]

# The loads go in ahead of the parasitics, because a set_load that follows
# them is timed without the port's wire.
read_sdc $root/constraints/crf_view.sdc
set_port_loads
set_propagated_clock [all_clocks]

set spef [expr {[info exists ::env(CRF_SPEF)] ? $::env(CRF_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
} else {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      error "$block is routed: give its extracted SPEF in CRF_SPEF"
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "NOTE: no SPEF, parasitics are placement estimates"
}

set macro [port_timing]
write_timing $macro $work/macro.txt

# ----------------------------------------------------------------------------
# Wrapper netlist
# ----------------------------------------------------------------------------
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}

set channel [open $work/crf_view_top.v w]
puts $channel "module crf_view_top ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $channel "  [dict get $directions $base] ${range}$base;"
}
set connections {}
foreach base [dict keys $buses] {
  lappend connections ".$base\($base\)"
}
puts $channel "  crf u_crf ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# ----------------------------------------------------------------------------
# View side
# ----------------------------------------------------------------------------
set env(CRF_LIB) $liberty
set env(CRF_LIB_EARLY) $early
if {[catch {exec sta -no_splash -exit [info script] > $work/view.log 2>@1} message]} {
  puts "FAIL  view $view: sta stopped on the view ($message), see $work/view.log"
  exit 1
}
if {[catch {read_timing $work/view.txt} message]} {
  puts "FAIL  view $view: $message, see $work/view.log"
  exit 1
}
set model [read_timing $work/view.txt]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
proc port_group {port} {
  regsub {\[\d+\]$} $port {} base
  if {[regexp {^(pass|ring)_(in|out)_} $base -> interface side]} {
    return ${interface}_$side
  }
  if {$base in {rst_n ring_rst_n}} {
    return reset
  }
  return [lindex [split $base _] 0]
}

set rows {}
set channel [open $work/diff.txt w]
foreach key [lsort -unique [concat [dict keys $macro] [dict keys $model]]] {
  lassign $key port quantity
  set row [list [port_group $port] $quantity]
  if {![dict exists $rows $row]} {
    dict set rows $row [list 0 0 0 0.0 -]
  }
  lassign [dict get $rows $row] arcs missing extra worst where

  if {![dict exists $model $key]} {
    incr missing
    puts $channel [format "MISSING %s  macro %.1f" $key [dict get $macro $key]]
  } elseif {![dict exists $macro $key]} {
    incr extra
    puts $channel [format "EXTRA   %s  view %.1f" $key [dict get $model $key]]
  } else {
    incr arcs
    set diff [expr {[dict get $model $key] - [dict get $macro $key]}]
    puts $channel [format "%-7s %s  macro %.1f  view %.1f  diff %.1f" \
                     [expr {abs($diff) > $tolerance ? "OVER" : "OK"}] $key \
                     [dict get $macro $key] [dict get $model $key] $diff]
    if {abs($diff) > abs($worst)} {
      set worst $diff
      set where $port
    }
  }
  dict set rows $row [list $arcs $missing $extra $worst $where]
}
close $channel

# Every port but the clocks must have timing on the macro side.
set timed {}
foreach key [dict keys $macro] {
  dict set timed [lindex $key 0] 1
}
set untimed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $timed $name]
      && ![sta::is_clock [sta::find_pin $name]]} {
    lappend untimed $name
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set failures 0
puts ""
puts "View $view against the macro at $view, [expr {$spef eq "" ? "placement estimate" : $spef}]"
puts "Late view $liberty for setup and out_max"
puts "Early view $early for hold and out_min"
puts "Inputs at the view SDC transition, outputs at the functional SDC loads, no derates"
puts [format "%-10s %-7s %6s %8s %6s %9s  %-24s %s" \
        Group Timing Arcs Missing Extra "Worst ps" Port Result]
set groups [lsort -unique [lmap row [dict keys $rows] {lindex $row 0}]]
foreach group $groups {
  foreach quantity {setup hold out_max out_min} {
    if {![dict exists $rows [list $group $quantity]]} {
      continue
    }
    lassign [dict get $rows [list $group $quantity]] arcs missing extra worst where
    set pass [expr {$missing == 0 && $extra == 0 && abs($worst) <= $tolerance}]
    if {!$pass} {
      incr failures
    }
    puts [format "%-10s %-7s %6d %8d %6d %9.1f  %-24s %s" $group $quantity $arcs $missing \
            $extra $worst $where [expr {$pass ? "PASS" : "FAIL"}]]
  }
}
if {[llength $untimed]} {
  incr failures
  puts "FAIL  [llength $untimed] ports without timing: [lrange $untimed 0 9]"
}

puts ""
if {$failures} {
  puts "FAIL  view $view: $failures groups outside $tolerance ps or incomplete, see $work/diff.txt"
  exit 1
}
puts "PASS  view $view: every arc within $tolerance ps"
