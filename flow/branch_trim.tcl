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
#
# Ahead of the copies, crf_swap_branch swaps leaf drivers, and the buffers
# whose subtrees hold only such leaves, to their threshold twins: SLVT for a
# late subtree, RVT for an early one. A twin has the same footprint and pins
# (the kit's LEF views differ only in the implant layers), so the routed
# wires stay and the extracted parasitics stay valid. The swaps must come
# before any edit by the resizer in the session: once insert_buffer has run,
# a swap makes the timer estimate the nets on the swapped pins again. In run
# 43's ECO a parent net so lost its extracted wire (its loads read at the
# driver's output time), and 160 swaps read 28.0 ps; on run 44's routed
# database, with no edit before them, 37 swaps read 14.5 ps from 33.6 ps,
# and the same figure with the extracted parasitics read again.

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

  return [expr {$high - $low}]
}

proc crf_out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc crf_in_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getInst]
        }
      }
    }
  }
  return NULL
}

# Nodes of the branch: each leaf driver with its leaf net, then each buffer
# or inverter above whose loads are all nodes, with the leaf nets below it.
proc crf_branch_nodes {block leaves} {
  set nodes [dict create]
  dict for {net pins} $leaves {
    dict set nodes [[crf_leaf_driver [$block findNet $net]] getName] [list $net]
  }
  set level [dict keys $nodes]
  while {[llength $level]} {
    set next {}
    foreach name $level {
      set parent [crf_in_driver [$block findInst $name]]
      if {$parent eq "NULL" || [dict exists $nodes [$parent getName]]
          || ![regexp {^(BUF|INV|CKINV)} [[$parent getMaster] getName]]} {
        continue
      }
      set under {}
      foreach iterm [[crf_out_net $parent] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [[$iterm getInst] getName]
        if {![dict exists $nodes $load]} {
          set under {}
          break
        }
        lappend under {*}[dict get $nodes $load]
      }
      if {[llength $under]} {
        dict set nodes [$parent getName] [lsort -unique $under]
        lappend next [$parent getName]
      }
    }
    set level [lsort -unique $next]
  }
  return $nodes
}

proc crf_node_range {ranges nets} {
  set low ""
  set high ""
  foreach net $nets {
    lassign [dict get $ranges $net] min max
    if {$low eq "" || $min < $low} { set low $min }
    if {$high eq "" || $max > $high} { set high $max }
  }
  return [list $low $high]
}

# Each round takes the nodes from the largest subtree down, each leaf net
# at most once: a subtree whose latest leaf lies above the window's upper
# half gets the faster twin if its earliest leaf stays 7 ps above the low
# end, and one whose earliest leaf lies below the lower half the slower twin
# if its latest leaf stays 12 ps below the high end. A swap whose leaves
# then lie outside the round's ends is undone. Returns the spread.
proc crf_swap_branch {block label} {
  set window 15.0
  set faster {R L L SL SL {}}
  set slower {SL L L R R {}}
  set leaves [crf_branch_leaves $block]
  set nodes  [crf_branch_nodes $block $leaves]
  set order  [lsort -command [list apply {{nodes a b} {
    expr {[llength [dict get $nodes $b]] - [llength [dict get $nodes $a]]}}} $nodes] \
               [dict keys $nodes]]
  set ranges [crf_leaf_ranges $leaves]
  lassign [crf_branch_spread $ranges] low high
  puts [format "$label: EX branch %.1f to %.1f ps (%.1f ps), %d leaf nets, %d nodes for\
                threshold swaps" $low $high [expr {$high - $low}] [dict size $leaves] \
          [dict size $nodes]]
  set kept 0
  for {set round 1} {$round <= 12} {incr round} {
    set middle [expr {($low + $high) / 2.0}]
    set swapped {}
    set taken [dict create]
    foreach name $order {
      set nets [dict get $nodes $name]
      set free 1
      foreach net $nets {
        if {[dict exists $taken $net]} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set inst [$block findInst $name]
      if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> stem vt]} {
        continue
      }
      lassign [crf_node_range $ranges $nets] min max
      if {$max > $middle + $window / 2.0 && $min - 7.0 >= $low} {
        set to [dict get $faster $vt]
      } elseif {$min < $middle - $window / 2.0 && $max + 12.0 <= $high} {
        set to [dict get $slower $vt]
      } else {
        continue
      }
      if {$to eq ""} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster ${stem}${to}]
      lappend swapped $name ${stem}${vt}
      foreach net $nets {
        dict set taken $net 1
      }
    }
    if {![llength $swapped]} {
      break
    }
    set new [crf_leaf_ranges $leaves]
    set undone 0
    foreach {name master} $swapped {
      lassign [crf_node_range $new [dict get $nodes $name]] min max
      if {$min < $low - 0.05 || $max > $high + 0.05} {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
        incr undone
      }
    }
    if {$undone} {
      set new [crf_leaf_ranges $leaves]
    }
    set ranges $new
    lassign [crf_branch_spread $ranges] low high
    set count [expr {[llength $swapped] / 2}]
    incr kept [expr {$count - $undone}]
    puts [format "$label: EX branch swap round %d, %d swaps, %d undone, %.1f to %.1f ps (%.1f ps)" \
            $round $count $undone $low $high [expr {$high - $low}]]
    if {$count == $undone} {
      break
    }
  }
  puts [format "$label: EX branch %.1f ps after %d threshold swaps" [expr {$high - $low}] $kept]
  return [expr {$high - $low}]
}
