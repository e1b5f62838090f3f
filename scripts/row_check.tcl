# ============================================================================
# row_check.tcl: two abutted crf instances timed from their views
# ============================================================================

set view    $::env(CRF_VIEW)
set views   $::env(CRF_VIEWS)
set liberty [expr {[info exists ::env(CRF_LIB)] ? $::env(CRF_LIB) : "$views/crf_$view.lib"}]
set early   [expr {[info exists ::env(CRF_LIB_EARLY)] ? $::env(CRF_LIB_EARLY)
                                                      : "$views/crf_${view}_early.lib"}]
set work    $views/row_[file rootname [file tail $liberty]]

if {$view ni {SS FF}} {
  puts "FAIL  row $view: the row is timed at SS and FF only"
  exit 1
}
foreach file [list $liberty $early] {
  if {![file readable $file]} {
    puts "FAIL  row $view: $file is missing"
    exit 1
  }
}
file delete -force $work
file mkdir $work

# ----------------------------------------------------------------------------
# Row netlist
# ----------------------------------------------------------------------------
# Setup is timed from the late view and hold from the early view. The pins
# are listed before the early view is read, since it holds the same cell.
read_liberty -max $liberty

set buses {}
foreach pin [get_lib_pins */crf/*] {
  set name [get_name $pin]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base [get_property $pin direction]
  } elseif {![dict exists $buses $name]} {
    dict set buses $name {}
    dict set directions $name [get_property $pin direction]
  }
}
dict for {base indices} $buses {
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  dict set ranges $base $range
}

# u_west's east outputs drive u_east's west inputs over link_* nets. Both
# instances share clk and ring_clk, and every other pin is a row port named
# after its instance.
set ports {clk ring_clk}
set declarations {}
set links {}
foreach instance {west east} {
  set connections {}
  foreach base [dict keys $buses] {
    set direction [dict get $directions $base]
    set range [dict get $ranges $base]
    if {$base in {clk ring_clk}} {
      set net $base
    } elseif {[regexp {^(pass|ring)_(in|out)_(.+)$} $base -> interface side field]} {
      set link link_${interface}_$field
      if {($instance eq "west" && $side eq "out") || ($instance eq "east" && $side eq "in")} {
        set net $link
        if {$link ni $links} {
          lappend links $link
          lappend declarations "  wire ${range}$link;"
        }
      } else {
        set net $base
        lappend ports $net
        lappend declarations "  $direction ${range}$net;"
      }
    } else {
      set net ${instance}_$base
      lappend ports $net
      lappend declarations "  $direction ${range}$net;"
    }
    lappend connections ".$base\($net\)"
  }
  dict set instances $instance $connections
}

set channel [open $work/crf_row.v w]
puts $channel "module crf_row ([join $ports {, }]);"
puts $channel "  input clk;"
puts $channel "  input ring_clk;"
puts $channel [join $declarations \n]
dict for {instance connections} $instances {
  puts $channel "  crf u_$instance ([join $connections {, }]);"
}
puts $channel "endmodule"
close $channel

read_liberty -min $early
read_verilog $work/crf_row.v
link_design crf_row

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 1250  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The views were written at a 20 ps input transition, and their input checks
# do not vary with it.
set_input_transition 20 [all_inputs]
set_load 10 [all_outputs]
set_load 3  [get_ports {pass_out_* ring_out_*}]

# ----------------------------------------------------------------------------
# Row ports
# ----------------------------------------------------------------------------
# These are constrained as in the functional SDC but from the row's clock
# ports, since the views carry no register arrival to count from. Only the
# links are judged.
set_input_delay  -clock clk -max 438 [get_ports pass_in_*]
set_input_delay  -clock clk -min 0   [get_ports pass_in_*]
set_output_delay -clock clk -max 438 [get_ports pass_out_*]
set_output_delay -clock clk -min 0   [get_ports pass_out_*]

set_input_delay  -clock ring_clk -max 3500 [get_ports ring_in_*]
set_input_delay  -clock ring_clk -min 0    [get_ports ring_in_*]
set_output_delay -clock ring_clk -max 3500 [get_ports ring_out_*]
set_output_delay -clock ring_clk -min 0    [get_ports ring_out_*]

foreach instance {west east} {
  set north_in [get_ports [list ${instance}_inst_valid ${instance}_inst_opcode* \
                             ${instance}_inst_warp* ${instance}_inst_dst* \
                             ${instance}_inst_src1* ${instance}_inst_src2* \
                             ${instance}_inst_mask*]]
  set_input_delay  -clock clk -max 563 $north_in
  set_input_delay  -clock clk -min 0   $north_in
  set_output_delay -clock clk -max 563 [get_ports ${instance}_inst_ready]
  set_output_delay -clock clk -min 0   [get_ports ${instance}_inst_ready]

  set core_scan_in  {}
  set core_scan_out {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend core_scan_in  [get_ports ${instance}_scan_in\[$chain\]]
    lappend core_scan_out [get_ports ${instance}_scan_out\[$chain\]]
  }
  set_input_delay  -clock clk -max 563 $core_scan_in
  set_input_delay  -clock clk -min 0   $core_scan_in
  set_output_delay -clock clk -max 563 $core_scan_out
  set_output_delay -clock clk -min 0   $core_scan_out
  set_input_delay  -clock ring_clk -max 563 [get_ports ${instance}_scan_in\[8\]]
  set_input_delay  -clock ring_clk -min 0   [get_ports ${instance}_scan_in\[8\]]
  set_output_delay -clock ring_clk -max 563 [get_ports ${instance}_scan_out\[8\]]
  set_output_delay -clock ring_clk -min 0   [get_ports ${instance}_scan_out\[8\]]

  set test [get_ports [list ${instance}_scan_en ${instance}_scan_mode]]
  set_input_delay -clock clk      -max 563 $test
  set_input_delay -clock clk      -min 0   $test
  set_input_delay -clock ring_clk -max 563 $test -add_delay
  set_input_delay -clock ring_clk -min 0   $test -add_delay

  set south_in [get_ports [list ${instance}_exp_ready ${instance}_wb_valid ${instance}_wb_data* \
                             ${instance}_wb_mask* ${instance}_wb_warp* ${instance}_wb_reg*]]
  set south_out [get_ports [list ${instance}_exp_valid ${instance}_exp_data* \
                              ${instance}_exp_mask* ${instance}_exp_warp* \
                              ${instance}_exp_reg* ${instance}_exp_kind* \
                              ${instance}_wb_ready]]
  set_input_delay  -clock clk -max 625 $south_in
  set_input_delay  -clock clk -min 0   $south_in
  set_output_delay -clock clk -max 625 $south_out
  set_output_delay -clock clk -min 0   $south_out

  set_input_delay -clock clk      0 [get_ports ${instance}_rst_n]
  set_input_delay -clock ring_clk 0 [get_ports ${instance}_ring_rst_n]
}

# Each reset is asynchronous and enters a two-flop synchronizer in its own
# domain, so its delay is bounded at one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {*_rst_n}]
# The synchronizers resolve any arrival of a reset, so resets have no hold check.
set_false_path -hold -from [get_ports {*_rst_n}]

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------
foreach interface {pass ring} {
  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -through [get_nets link_${interface}_*] \
      -format full_clock_expanded > $work/${interface}_$check.rpt
  }
}

set failures 0
puts ""
puts "Row of two crf instances at $view, setup from $liberty, hold from $early"
puts [format "%-20s %5s %12s %9s %12s %9s  %s" \
        Link Bits "Setup ps" Violators "Hold ps" Violators Result]
foreach link [lsort $links] {
  set bits 0
  set untimed 0
  set setup_worst inf
  set hold_worst inf
  set setup_violators 0
  set hold_violators 0
  regsub {^link_(pass|ring)_} $link {\1_in_} input
  foreach pin [get_pins u_east/$input*] {
    incr bits
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]
        || abs($setup) > 1e6 || abs($hold) > 1e6} {
      incr untimed
      continue
    }
    set setup_worst [expr {min($setup_worst, $setup)}]
    set hold_worst [expr {min($hold_worst, $hold)}]
    if {$setup < 0} {
      incr setup_violators
    }
    if {$hold < 0} {
      incr hold_violators
    }
  }
  set pass [expr {$bits > 0 && $untimed == 0 && $setup_violators == 0 && $hold_violators == 0}]
  if {!$pass} {
    incr failures
  }
  puts [format "%-20s %5d %12.1f %9d %12.1f %9d  %s%s" $link $bits $setup_worst \
          $setup_violators $hold_worst $hold_violators [expr {$pass ? "PASS" : "FAIL"}] \
          [expr {$untimed ? " ($untimed bits untimed)" : ""}]]
}

puts ""
if {$failures || ![llength $links]} {
  puts "FAIL  row $view: $failures of [llength $links] links fail"
  exit 1
}
puts "PASS  row $view: setup and hold met on every west-east link"
