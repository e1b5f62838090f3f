# ============================================================================
# scan_reorder.tcl: Quinebaug-CRF scan chains reordered by clock arrival
# ============================================================================

# Chains are stitched by placement before the tree exists, so neighbours in a
# chain can sit on branches 80 ps apart, and hold repair on the scan inputs
# ran out of buffers. Each chain keeps its flops, its last flop (never a
# synchronizer's first stage) and its length, and the flops before the last
# are ordered from the latest clock arrival to the earliest, so that every
# shift path but the last launches no earlier than it captures. Flops on one
# leaf net stay together in placement order.

namespace eval crf_scan {

  proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
  }

  proc is_scan_flop {inst} {
    return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
  }

  # Scan flops whose SI a net reaches, through repeaters
  proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[scan_loads [$output getNet]]
          }
        }
      }
    }
    return $found
  }

  proc chain {block port} {
    set net [[$block findBTerm scan_in\[$port\]] getNet]
    set flops {}
    while {1} {
      set next [scan_loads $net]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        error "scan chain $port branches after [llength $flops] flops"
      }
      set flop [lindex $next 0]
      if {[lsearch -exact $flops $flop] >= 0} {
        error "scan chain $port loops at [$flop getName]"
      }
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    return $flops
  }

  proc leaf_net {flop} {
    return [[[$flop findITerm CLK] getNet] getName]
  }

  # Arrival at a flop's clock pin, or failing that at the nearest pin up
  # the tree that has one
  proc arrival {flop clock} {
    variable upstream
    set iterm [$flop findITerm CLK]
    while {1} {
      set time [crf_cts::clock_arrival [crf_cts::sta_pin $iterm] $clock]
      if {$time ne ""} {
        return $time
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "no $clock arrival at or above [$flop getName]"
      }
      set inst [$driver getInst]
      set iterm NULL
      foreach pin {A CLK} {
        if {[$inst findITerm $pin] ne "NULL"} {
          set iterm [$inst findITerm $pin]
          break
        }
      }
      if {$iterm eq "NULL"} {
        error "clock of [$flop getName] comes from [$inst getName], no buffer or gate"
      }
      incr upstream
    }
  }
}
set crf_scan::upstream 0

# Arrivals are read from the timing graph, which the SDC just read again has
# left out of date.
worst_slack -max

set block [ord::get_db_block]
set moved 0
puts "Scan chains by clock arrival"
foreach {port clock} {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 ring_clk} {
  set flops [crf_scan::chain $block $port]
  if {[llength $flops] < 3} {
    error "scan chain $port has [llength $flops] flops"
  }

  # Leaf nets by their latest arrival
  set groups [dict create]
  set arrival [dict create]
  foreach flop [lrange $flops 0 end-1] {
    set leaf [crf_scan::leaf_net $flop]
    set time [crf_scan::arrival $flop $clock]
    dict lappend groups $leaf $flop
    if {![dict exists $arrival $leaf] || $time > [dict get $arrival $leaf]} {
      dict set arrival $leaf $time
    }
  }
  set ranked {}
  dict for {leaf time} $arrival {
    lappend ranked [list $leaf $time]
  }
  set leaves {}
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    lappend leaves [lindex $entry 0]
  }
  set order {}
  foreach leaf $leaves {
    lappend order {*}[dict get $groups $leaf]
  }
  lappend order [lindex $flops end]

  # Restitch, each SI on its predecessor's own QN net
  set net [[[lindex $flops 0] findITerm SI] getNet]
  foreach flop $order {
    set input [$flop findITerm SI]
    if {[$input getNet] ne $net} {
      $input connect $net
      incr moved
    }
    set net [[$flop findITerm QN] getNet]
  }

  # Repeaters left driving nothing
  foreach inst [$block getInsts] {
    if {![crf_scan::is_repeater $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" \
            && [llength [[$output getNet] getITerms]] == 1 \
            && [llength [[$output getNet] getBTerms]] == 0} {
        set dead [$output getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $dead
        break
      }
    }
  }

  set first [dict get $arrival [lindex $leaves 0]]
  set last [dict get $arrival [lindex $leaves end]]
  puts [format "  chain %d  %-8s %5d flops, %4d leaf nets, arrivals %.1f down to %.1f ps" \
          $port $clock [llength $order] [llength $leaves] $first $last]
}
puts "  $moved scan inputs moved, $crf_scan::upstream arrivals read above a pin without one"
