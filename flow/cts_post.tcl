# ============================================================================
# cts_post.tcl: Quinebaug-CRF clock balance and timing repair
# ============================================================================

namespace eval crf_cts {

  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]

  proc dbu {value} {
    variable dbu
    return [expr {round($value * $dbu)}]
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

  # Register clock pins below a net, through buffers and gates
  proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend found {*}[registers_below [[$inst findITerm GCLK] getNet]]
      } elseif {[$master isSequential]} {
        lappend found $iterm
      } elseif {[$master isBlock]} {
        continue
      } else {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_below [$output getNet]]
        }
      }
    }
    return $found
  }

  proc mean_arrival {iterms clock} {
    set total 0.0
    foreach iterm $iterms {
      set arrival [clock_arrival [sta_pin $iterm] $clock]
      if {$arrival eq ""} {
        error "crf_cts: no propagated $clock arrival at [$iterm getName /]"
      }
      set total [expr {$total + $arrival}]
    }
    return [expr {$total / [llength $iterms]}]
  }

  # One more buffer between a head and the net that drives it
  proc add_delay {head index cell} {
    variable block
    set input   [$head findITerm A]
    set name    [$head getName]_delay_$index
    set buffer  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $delayed
    $input disconnect
    $input connect $delayed
    lassign [$head getLocation] x y
    $buffer setLocation [expr {$x + [dbu [expr {0.6 * ($index + 1)}]]}] $y
    $buffer setPlacementStatus PLACED
  }

  # Take out the delay buffer next to a head
  proc remove_delay {head} {
    set input  [$head findITerm A]
    set net    [$input getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match [$head getName]_delay_* [$buffer getName]]} {
      error "crf_cts: no delay buffer in front of [$head getName]"
    }
    set upstream [[$buffer findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Subtree balance
# ----------------------------------------------------------------------------
# The builder balanced nothing above the gates and branches. Each feeder,
# branch buffer or SRAM tap is a head, and a head whose sinks arrive early on
# average gets whole delay buffers in front until it comes within one buffer
# of its target, or loses them when it is late. The rest is taken up by a
# weaker head cell.
#
# Registers aim at the latest register head of their clock. Each SRAM reads
# from and writes to registers of the same tree, and its inputs need 50 ps of
# hold against those flops at FF while its setup paths have over 500 ps to
# spare.
# Its tap therefore aims sram_lead ahead, half the 80 ps skew limit, so the
# SRAMs stay inside it while the registers spread by 40 ps or less.
set sram_lead  40.0
set delay_cell BUFx4_ASAP7_75t_L
set delay_step 23.0
set head_cells {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}

foreach clock {clk ring_clk} {
  set heads  [dict create]
  set leads  [dict create]
  set delays [dict create]
  foreach inst [$crf_cts::block getInsts] {
    set name [$inst getName]
    if {[string match ${clock}_feed_* $name] || [string match ${clock}_branch_* $name]} {
      dict set heads $inst [crf_cts::registers_below [[$inst getFirstOutput] getNet]]
      dict set leads $inst 0.0
    } elseif {[string match ${clock}_tap_* $name]} {
      set sram [[[$inst getFirstOutput] getNet] getITerms]
      dict set heads $inst [lsearch -all -inline -not -exact $sram [$inst getFirstOutput]]
      dict set leads $inst $sram_lead
    } else {
      continue
    }
    dict set delays $inst 0
  }
  if {![dict size $heads]} {
    error "crf_cts: no feeder or branch buffer of $clock"
  }

  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    worst_slack -max
    set means [dict map {inst iterms} $heads { crf_cts::mean_arrival $iterms $clock }]

    # A delay buffer loads the region net less than the head it stands in
    # front of, so every head gets earlier after a pass. The target is the
    # latest register head that has no delay buffer, taken again each pass,
    # and a head that is then late loses buffers.
    set free [dict filter $means script {inst mean} {
      expr {[dict get $leads $inst] == 0.0 && [dict get $delays $inst] == 0}
    }]
    if {![dict size $free]} {
      set free [dict filter $means script {inst mean} { expr {[dict get $leads $inst] == 0.0} }]
    }
    set target [tcl::mathfunc::max {*}[dict values $free]]

    set changed 0
    dict for {inst mean} $means {
      set aim [expr {$target - [dict get $leads $inst]}]
      if {$mean > $aim && [dict get $delays $inst] > 0} {
        set count [expr {min([dict get $delays $inst], int(ceil(($mean - $aim) / $delay_step)))}]
        for {set step 0} {$step < $count} {incr step} {
          crf_cts::remove_delay $inst
          dict incr delays $inst -1
          incr changed
        }
      } else {
        set count [expr {max(0, int(floor(($aim - $mean) / $delay_step)))}]
        for {set step 0} {$step < $count} {incr step} {
          crf_cts::add_delay $inst [dict get $delays $inst] $delay_cell
          dict incr delays $inst
          incr changed
        }
      }
      puts [format "crf_cts: pass %d %s mean %.1f ps, %d sinks, %d delay buffers" $pass \
              [$inst getName] $mean [llength [dict get $heads $inst]] [dict get $delays $inst]]
    }
    puts [format "crf_cts: %s pass %d, target %.1f ps, %d delay buffers added or removed" \
            $clock $pass $target $changed]
    if {!$changed} {
      break
    }
  }

  # Every head is tried in every cell, then each keeps the closest.
  set means_by_cell [dict create]
  foreach cell $head_cells {
    dict for {inst iterms} $heads {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
    estimate_parasitics -placement
    worst_slack -max
    dict for {inst iterms} $heads {
      dict set means_by_cell $inst $cell [crf_cts::mean_arrival $iterms $clock]
    }
  }
  dict for {inst iterms} $heads {
    set aim  [expr {$target - [dict get $leads $inst]}]
    set best [lindex $head_cells 0]
    dict for {cell mean} [dict get $means_by_cell $inst] {
      if {abs($aim - $mean) < abs($aim - [dict get $means_by_cell $inst $best])} {
        set best $cell
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts [format "crf_cts: %s as %s, mean %.1f ps against %.1f ps" [$inst getName] $best \
            [dict get $means_by_cell $inst $best] $aim]
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival, which exists only now,
# so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(CRF_SDC_FUNC)
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] scan_tree.tcl]
estimate_parasitics -placement

# The copies of each clock gate stand up to 150 um apart, so their shared
# enable net is long (an AND3x1 driving nine copies read 1,142 ps of slew at
# SS). Slew and capacitance are repaired before timing.
repair_design_helper
estimate_parasitics -placement
repair_timing_helper
detailed_placement
