# ============================================================================
# cts_post.tcl: Quinebaug-CRF SRAM clock taps and timing repair
# ============================================================================

namespace eval crf_cts {

  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]

  proc um {value} {
    variable dbu
    return [expr {double($value) / $dbu}]
  }

  proc dbu {value} {
    variable dbu
    return [expr {round($value * $dbu)}]
  }

  proc clock_input {inst} {
    foreach name {CLK clk} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
    error "[$inst getName] has no clock pin"
  }

  proc sta_pin {iterm} {
    set pin [get_pins -quiet [$iterm getName /]]
    if {[llength $pin] != 1} {
      error "crf_cts: [$iterm getName /] is not a pin of the timing graph"
    }
    return $pin
  }

  # Latest rising arrival of the clock at a pin in ps, empty if none
  proc clock_arrival {pin clock} {
    set latest ""
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "\\m$clock \\^ \\(clock prop" [$path tag]]} {
          set time [sta::time_sta_ui [$path arrival]]
          if {$latest eq "" || $time > $latest} {
            set latest $time
          }
        }
      }
      $paths finish
    }
    return $latest
  }

  proc driver_inst {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  }

  # A tree net is gated if a clock gate lies between it and the port.
  proc gated {net} {
    while {[set inst [driver_inst $net]] ne "NULL"} {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        return 1
      }
      set net [[$inst findITerm A] getNet]
    }
    return 0
  }
}

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# Each SRAM reads from and writes to registers of the same tree. Its inputs
# need 50 ps of hold against those flops at FF, while its setup paths have
# over 500 ps to spare, so each SRAM is clocked sram_lead ahead of the mean
# register arrival. The lead is half the 80 ps skew limit, so the SRAMs stay
# inside it while the registers spread by 40 ps or less.
set sram_lead 40.0
set tap_cell  BUFx6f_ASAP7_75t_L
set tap_reach 80.0

estimate_parasitics -placement
worst_slack -max
set register_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] \
                     -filter "is_clock"]
set total 0.0
foreach pin $register_pins {
  set arrival [crf_cts::clock_arrival $pin clk]
  if {$arrival eq ""} {
    error "crf_cts: no propagated clk arrival at [get_full_name $pin]"
  }
  set total [expr {$total + $arrival}]
}
set register_mean [expr {$total / [llength $register_pins]}]
set target [expr {$register_mean - $sram_lead}]
puts [format "crf_cts: mean register arrival %.1f ps over %d pins, SRAM target %.1f ps" \
        $register_mean [llength $register_pins] $target]

# Candidate taps are outputs of tree buffers with no gate above them.
set taps {}
foreach inst [$crf_cts::block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [crf_cts::gated $net]} {
    continue
  }
  set pin [crf_cts::sta_pin $output]
  set arrival [crf_cts::clock_arrival $pin clk]
  if {$arrival eq ""} {
    continue
  }
  lassign [$output getAvgXY] found x y
  lappend taps [list $net $pin $arrival [crf_cts::um $x] [crf_cts::um $y]]
}

# One tap buffer beside each SRAM clock pin
set srams {}
foreach inst [$crf_cts::block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [crf_cts::clock_input $inst]
  if {[$clock_pin getNet] ne "NULL"} {
    error "crf_cts: [$inst getName] clock pin is already connected"
  }
  lassign [$clock_pin getAvgXY] found x y
  set x [crf_cts::um $x]
  set y [crf_cts::um $y]
  set name [string map {u_core.u_regfile.u_ {} .u_macro {} \\ {}} [$inst getName]]
  set buffer [odb::dbInst_create $crf_cts::block [[ord::get_db] findMaster $tap_cell] \
                clk_tap_$name]
  set net [odb::dbNet_create $crf_cts::block clk_tap_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  set side [expr {[$inst getOrient] eq "MY" ? 1.0 : -2.0}]
  $buffer setLocation [crf_cts::dbu [expr {$x + $side}]] [crf_cts::dbu $y]
  $buffer setPlacementStatus PLACED
  dict set srams $inst [dict create buffer $buffer x $x y $y offset 0.0 tap "" distance 0.0]
}
detailed_placement

# The delay through a tap buffer and its wire is taken as 25 ps plus
# 0.6 ps/um at first. Each later pass corrects that estimate by the delay
# measured on the tap chosen before.
for {set pass 1} {$pass <= 3} {incr pass} {
  dict for {inst sram} $srams {
    set best ""
    foreach tap $taps {
      lassign $tap net pin arrival x y
      set distance [expr {abs($x - [dict get $sram x]) + abs($y - [dict get $sram y])}]
      if {$distance > $tap_reach} {
        continue
      }
      set estimate [expr {25.0 + 0.6 * $distance + [dict get $sram offset]}]
      set cost [expr {abs($arrival + $estimate - $target)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $pin $distance]
      }
    }
    if {$best eq ""} {
      error "crf_cts: no clock buffer within $tap_reach um of [$inst getName]"
    }
    set input [[dict get $sram buffer] findITerm A]
    $input disconnect
    $input connect [lindex $best 1]
    dict set srams $inst tap [lindex $best 2]
    dict set srams $inst distance [lindex $best 3]
  }

  estimate_parasitics -placement
  worst_slack -max
  set settled 1
  dict for {inst sram} $srams {
    set pin [crf_cts::sta_pin [crf_cts::clock_input $inst]]
    set arrival [crf_cts::clock_arrival $pin clk]
    set tap_arrival [crf_cts::clock_arrival [dict get $sram tap] clk]
    dict set srams $inst offset \
      [expr {$arrival - $tap_arrival - 25.0 - 0.6 * [dict get $sram distance]}]
    if {abs($arrival - $target) > 10.0} {
      set settled 0
    }
    puts [format "crf_cts: pass %d %s from %s, arrival %.1f ps" $pass [get_full_name $pin] \
            [get_full_name [dict get $sram tap]] $arrival]
  }
  if {$settled} {
    break
  }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival, which exists only now,
# so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(CRF_SDC_FUNC)
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
