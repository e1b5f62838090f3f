# ============================================================================
# branch_trim.tcl: Quinebaug-CRF EX clock branch trimmed in the ECO
# ============================================================================
# Needs crf_clock_arrival from tap_trim.tcl.

# The collector and lane result registers share the EX path, and their
# skew must stay under 20 ps. The tree builder balances each operand gate's
# subtree on its own, so whole subtrees arrive early (run 41 at global route:
# 290.4 to 319.8 ps, each leaf net within 1.7 ps). An early leaf gets a copy
# of its driver in front of the driver, which loads the parent net as the
# driver did. A BUFx2 there, or a smaller driver, unloaded the parent and
# made the siblings earlier, so the spread grew (run 41's repaired global
# route, placement parasitics). Leaves short by less than half a buffer's
# delay are left, so the spread can end at the window plus half a buffer.

proc crf_branch_leaves {block} {
  set leaves [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {![string match {u_core.u_collector.*} $name]
        && ![string match {u_core.u_execute.lane_result*} $name]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [$net getName] $pin
  }
  return $leaves
}

proc crf_leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "tap_trim.tcl: clock net [$net getName] has no driver"
}

proc crf_leaf_ranges {leaves} {
  # The arrivals are read from the timing graph, which a worst-slack query
  # brings up to date after the changes of a round.
  sta::worst_slack_cmd max
  set ranges [dict create]
  dict for {net pins} $leaves {
    set times {}
    foreach pin $pins {
      lappend times [crf_clock_arrival $pin]
    }
    dict set ranges $net [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $ranges
}

proc crf_branch_spread {ranges} {
  set low ""
  set high ""
  dict for {net range} $ranges {
    lassign $range min max
    if {$low eq "" || $min < $low} { set low $min }
    if {$high eq "" || $max > $high} { set high $max }
  }
  return [list $low $high]
}

proc crf_trim_branch {block label} {
  set window 15.0
  set step   25.0
  set leaves [crf_branch_leaves $block]
  set ranges [crf_leaf_ranges $leaves]
  lassign [crf_branch_spread $ranges] low high
  puts [format "$label: EX branch %.1f to %.1f ps (%.1f ps) over %d leaf nets, window %.0f ps" \
          $low $high [expr {$high - $low}] [dict size $leaves] $window]
  set added 0
  for {set round 1} {$round <= 6} {incr round} {
    if {$high - $low <= $window} {
      break
    }
    set aim [expr {$high - $window}]
    set inserted {}
    dict for {net range} $ranges {
      lassign $range min max
      if {$min >= $aim || $aim - $min < $step / 2.0 || $max + 1.2 * $step > $high} {
        continue
      }
      set driver [crf_leaf_driver [$block findNet $net]]
      set name [$driver getName]_ex_trim_$round
      lassign [$driver getLocation] x y
      insert_buffer -buffer_cell [[$driver getMaster] getName] \
        -load_pins [get_pins [$driver getName]/A] \
        -buffer_name $name -net_name ${name}_net \
        -location [list [expr {($x - 600) / 1000.0}] [expr {$y / 1000.0}]]
      lappend inserted $net $min
      incr added
    }
    if {![llength $inserted]} {
      break
    }
    set ranges [crf_leaf_ranges $leaves]
    set total 0.0
    foreach {net before} $inserted {
      set total [expr {$total + [lindex [dict get $ranges $net] 0] - $before}]
    }
    set step [expr {max($step, $total / ([llength $inserted] / 2))}]
    lassign [crf_branch_spread $ranges] low high
    puts [format "$label: EX branch round %d, %d delay buffers, %.1f to %.1f ps (%.1f ps),\
                  buffer step %.1f ps" $round [expr {[llength $inserted] / 2}] $low $high \
            [expr {$high - $low}] $step]
  }
  puts [format "$label: EX branch %.1f ps after %d delay buffers" [expr {$high - $low}] $added]

  # Leaf drivers swapped to their SLVT (late leaves) and RVT (early leaves)
  # twins by swapMaster read 28.0 ps after 160 swaps in run 43's ECO, against
  # 27.4 ps without, and the earliest leaf fell 14 ps below any before. The
  # cause is not traced (a swap that drops the leaf net's extracted
  # parasitics in this session would give it), so the arrivals that would
  # steer a swap are not trusted, and no swap is made.

  return [expr {$high - $low}]
}
