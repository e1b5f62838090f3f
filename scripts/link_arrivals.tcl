# ============================================================================
# link_arrivals.tcl: clock arrival at the west-east link registers
# ============================================================================

foreach name {CRF_DB CRF_CORNER} {
  if {![info exists ::env($name)]} {
    puts "FAIL  link_arrivals: $name is not set"
    exit 1
  }
}
set corner $::env(CRF_CORNER)
set corner_libs [dict create SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $corner]} {
  puts "FAIL  link_arrivals: CRF_CORNER is $corner, not SS or FF"
  exit 1
}

# One corner a session
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(CRF_DB)
if {[info exists ::env(CRF_SPEF)] && $::env(CRF_SPEF) ne ""} {
  read_spef $::env(CRF_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "note: no SPEF, parasitics are placement estimates"
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints crf_func.sdc]
set_propagated_clock [all_clocks]

# Latest and earliest rising arrival of a clock at a pin in ps
proc arrival {pin clock side} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "\\m$clock \\^ \\(clock prop" [$path tag]]} {
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
          set found $time
        }
      }
    }
    $paths finish
  }
  return $found
}

# Register groups
set groups {
  "pass-through west (capture)"  clk      {u_pass.west_*}
  "pass-through east (launch)"   clk      {u_pass.pass_out_*}
  "ring node, every register"    ring_clk {u_ring.*}
  "every clk sink, SRAMs too"    clk      {*}
}
sta::worst_slack_cmd max
puts [format "%-30s %7s %18s %18s  (%s, ps)" group count latest earliest $corner]
set failures 0
foreach {label clock pattern} $groups {
  set latest {}
  set earliest {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $pattern $name]} {
      continue
    }
    set late [arrival $pin $clock max]
    set early [arrival $pin $clock min]
    if {$late eq "" || $early eq ""} {
      puts "FAIL  link_arrivals: no $clock arrival at $name"
      incr failures
      continue
    }
    lappend latest $late
    lappend earliest $early
  }
  if {![llength $latest]} {
    puts "FAIL  link_arrivals: no register matches $pattern on $clock"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$latest] / double([llength $latest])}]
  puts [format "%-30s %7d %8.1f to %6.1f %8.1f to %6.1f  mean latest %.1f" $label [llength $latest] \
          [tcl::mathfunc::min {*}$latest] [tcl::mathfunc::max {*}$latest] \
          [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$earliest] $mean]
}
exit [expr {$failures > 0}]
