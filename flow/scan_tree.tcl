# ============================================================================
# scan_tree.tcl: Quinebaug-CRF scan enable distribution tree
# ============================================================================

namespace eval crf_scan_tree {

  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]

  variable leaf_sinks 24
  variable halo       2.0
  variable wire_cap   0.2
  variable pin_cap    0.6
  variable sizes {
    10.0 BUFx4f_ASAP7_75t_SL
    20.0 BUFx6f_ASAP7_75t_SL
    40.0 BUFx12f_ASAP7_75t_SL
  }
  variable largest BUFx16f_ASAP7_75t_SL

  proc um {value} {
    variable dbu
    return [expr {double($value) / $dbu}]
  }

  proc dbu {value} {
    variable dbu
    return [expr {round($value * $dbu)}]
  }

  proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {[string match BUF* [$master getName]] && ![$master isSequential]}]
  }

  proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    return [list [um $x] [um $y]]
  }

  # Every load below the port's own input buffer, and the buffers between
  proc collect {net sinks_var buffers_var} {
    upvar $sinks_var sinks $buffers_var buffers
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers $inst
        collect [[$inst getFirstOutput] getNet] sinks buffers
      } else {
        lappend sinks $iterm
      }
    }
  }

  variable srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend srams [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }

  proc inside_sram {x y} {
    variable srams
    variable halo
    foreach box $srams {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 - $halo && $x < $x2 + $halo && $y > $y1 - $halo && $y < $y2 + $halo} {
        return 1
      }
    }
    return 0
  }

  # The centroid of the loads, or the load nearest to it where the centroid
  # falls on an SRAM
  proc site {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / [llength $points]}]
    set cy [expr {$sum_y / [llength $points]}]
    if {![inside_sram $cx $cy]} {
      return [list $cx $cy]
    }
    set best ""
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    return [lrange $best 1 2]
  }

  proc split {items axis} {
    set sorted [lsort -real -index [expr {$axis + 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }

  proc choose_cell {x y points} {
    variable wire_cap
    variable pin_cap
    variable sizes
    variable largest
    set load 0.0
    foreach point $points {
      lassign $point px py
      set load [expr {$load + $pin_cap + $wire_cap * (abs($px - $x) + abs($py - $y))}]
    }
    foreach {limit cell} $sizes {
      if {$load < $limit} {
        return $cell
      }
    }
    return $largest
  }

  # One buffer for a group of loads. Items are {iterm x y}. A group larger
  # than a leaf is split at the median of x and then of y into four, and the
  # buffer drives the four buffers below.
  proc build {prefix items} {
    variable block
    variable leaf_sinks
    if {[llength $items] > $leaf_sinks} {
      set children {}
      set index 0
      foreach half [split $items 0] {
        foreach quarter [split $half 1] {
          if {[llength $quarter]} {
            lappend children [build ${prefix}_$index $quarter]
          }
          incr index
        }
      }
      set items $children
    }

    set points [lmap item $items { lrange $item 1 2 }]
    lassign [site $points] x y
    set cell   [choose_cell $x $y $points]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $prefix]
    set net    [odb::dbNet_create $block ${prefix}_net]
    [$buffer findITerm Y] connect $net
    foreach item $items {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    return [list [$buffer findITerm A] $x $y]
  }

  # The loads of a net and of the buffers below it get a new tree, whose top
  # buffer stands beside the driver. Clock-gate enables are checked at the
  # gate's own clock pin, which the clock tree reaches some 200 ps ahead of
  # the registers, so they get a tree of their own.
  proc rebuild {driver prefix} {
    set net     [$driver getNet]
    set sinks   {}
    set buffers {}
    collect $net sinks buffers

    set old_nets {}
    foreach buffer $buffers {
      lappend old_nets [[$buffer getFirstOutput] getNet]
      odb::dbInst_destroy $buffer
    }

    set gates     {}
    set registers {}
    foreach iterm $sinks {
      set item [list $iterm {*}[location $iterm]]
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $item
      } else {
        lappend registers $item
      }
    }
    lassign [location $driver] x y
    set tops {}
    foreach {name items} [list ${prefix}_gate $gates $prefix $registers] {
      if {[llength $items]} {
        lappend tops [top $name $items $x $y]
      }
    }
    foreach input $tops {
      $input connect $net
    }

    foreach old $old_nets {
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    return [list [llength $sinks] [llength $gates] [llength $buffers]]
  }

  # The top buffer of a tree, beside the driver
  proc top {prefix items x y} {
    variable block
    variable leaf_sinks
    set loads $items
    if {[llength $items] > $leaf_sinks} {
      set loads {}
      set index 0
      foreach half [split $items 0] {
        foreach quarter [split $half 1] {
          if {[llength $quarter]} {
            lappend loads [build ${prefix}_$index $quarter]
          }
          incr index
        }
      }
    }
    set points [lmap item $loads { lrange $item 1 2 }]
    set cell   [choose_cell $x $y $points]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $prefix]
    set output [odb::dbNet_create $block ${prefix}_net]
    [$buffer findITerm Y] connect $output
    foreach item $loads {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
  }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en reaches every scan flop and clock gate, about 8,800 pins across the
# core, within the north port's 563 ps. The placement's fanout repair left it
# a chain of long wires, 500 ps from the port to the latest pin at global
# route. Each tree splits its loads four ways at the medians of x and y until
# a group is small enough for one buffer, and every buffer stands at the
# centre of what it drives.
set port_buffers {}
foreach iterm [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_buffers [$iterm getInst]
  }
}
if {[llength $port_buffers] != 1 || ![crf_scan_tree::is_buffer [lindex $port_buffers 0]]} {
  error "crf_scan_tree: scan_en does not drive exactly one input buffer"
}
lassign [crf_scan_tree::rebuild [[lindex $port_buffers 0] getFirstOutput] scan_en_tree] \
  loads gates removed
puts "crf_scan_tree: scan_en drives $loads loads, $gates of them clock gates,\
      $removed buffers removed"
