# ============================================================================
# cts_pre.tcl: Quinebaug-CRF clock trunk and branches before CTS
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

  proc sram_boxes {halo} {
    variable block
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
                            [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
      }
    }
    return $boxes
  }

  # A point inside an SRAM or its halo moves to the nearest point on an
  # edge that lies in no other SRAM, since columns B and C abut.
  proc clear_of_srams {x y} {
    set boxes [sram_boxes 2.5]
    set candidates [list [list 0.0 $x $y]]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      foreach point [list [list $x1 $y] [list $x2 $y] [list $x $y1] [list $x $y2]] {
        lassign $point px py
        lappend candidates [list [expr {abs($px - $x) + abs($py - $y)}] $px $py]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance px py
      set free 1
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$px > $x1 && $px < $x2 && $py > $y1 && $py < $y2} {
          set free 0
        }
      }
      if {$free} {
        return [list $px $py]
      }
    }
    error "no free point near $x $y"
  }

  proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + [um $x]}]
      set sum_y [expr {$sum_y + [um $y]}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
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

  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
    return $found
  }

  proc find_gates {pattern} {
    variable block
    set found {}
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] \
          && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend found $inst
      }
    }
    return $found
  }

  proc add_buffer {cell name net_name input_net iterms x y} {
    variable block
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    return $net
  }

  # A copy of a gate with the same clock, enable and test enable, which
  # takes over the given registers
  proc clone_gate {gate region iterms} {
    variable block
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$region]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_$region]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setPlacementStatus PLACED
    return $copy
  }
}

# ----------------------------------------------------------------------------
# Clock wire estimate
# ----------------------------------------------------------------------------
# The platform's clock estimate is 51 ohm/um. Trunks and branches route on
# M5 and M6, so M5 (19 ohm/um) is taken instead.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The builder puts macros on a tree of their own and balances it coarsely.
# The pins are freed here and tapped from the register tree afterwards.
foreach inst [$crf_cts::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [crf_cts::clock_input $inst] disconnect
    puts "crf_cts: [$inst getName] clock pin freed"
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Placement leaves a gate near its enable logic, up to 150 um from its
# registers. Every gate is sized up, split into one copy for each third of
# the core that holds at least min_share of its registers, and moved to the
# centre of them. A single export or writeback gate would otherwise drive
# a tree across the whole south edge, about 100 ps slower than the others.
set core       [$crf_cts::block getCoreArea]
set core_left  [crf_cts::um [$core xMin]]
set core_width [crf_cts::um [expr {[$core xMax] - [$core xMin]}]]
set third      [expr {$core_width / 3.0}]
set regions    {west centre east}
set gate_cell  [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set min_share  64

foreach gate [crf_cts::find_gates *] {
  $gate swapMaster $gate_cell
  set by_region [dict create]
  foreach iterm [crf_cts::loads [[$gate findITerm GCLK] getNet]] {
    lassign [$iterm getAvgXY] found x y
    set index [expr {min(2, max(0, int(([crf_cts::um $x] - $core_left) / $third)))}]
    dict lappend by_region [lindex $regions $index] $iterm
  }
  set counts  [dict map {region iterms} $by_region { llength $iterms }]
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  set kept    {}
  dict for {region iterms} $by_region {
    if {$region eq $largest || [llength $iterms] < $min_share} {
      lappend kept {*}$iterms
      continue
    }
    set copy [crf_cts::clone_gate $gate $region $iterms]
    lassign [crf_cts::clear_of_srams {*}[crf_cts::centroid $iterms]] x y
    $copy setLocation [crf_cts::dbu $x] [crf_cts::dbu $y]
    puts [format "crf_cts: %s at %.1f %.1f, %d registers" [$copy getName] $x $y [llength $iterms]]
  }
  lassign [crf_cts::clear_of_srams {*}[crf_cts::centroid $kept]] x y
  $gate setLocation [crf_cts::dbu $x] [crf_cts::dbu $y]
  puts [format "crf_cts: %s at %.1f %.1f, %d registers" [$gate getName] $x $y [llength $kept]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Trunk and branches
# ----------------------------------------------------------------------------
# clk enters at the north centre, with one root buffer below the pin. Five
# branch buffers sit beside it. Their cell is left out of the builder's own
# list, so the builder treats each like a gate, grows a tree below it and
# balances the branches against each other:
#   execute  the collector and lane result gates, which launch and capture
#            the one-cycle EX path
#   gates    every other gate, so that gated subtrees start early
#   west, centre, east  the ungated registers by third of the core
set clock_net [[$crf_cts::block findBTerm clk] getNet]
set root_x    [expr {$core_left + 1.5 * $third}]
set north_y   [expr {[tcl::mathfunc::max {*}[lmap box [crf_cts::sram_boxes 2.5] { lindex $box 3 }]] + 4.0}]
set trunk_net [crf_cts::add_buffer BUFx16f_ASAP7_75t_L clk_root clk_trunk $clock_net \
                 [crf_cts::loads $clock_net] $root_x [expr {$north_y + 6.0}]]

set branches [dict create execute {} gates {} west {} centre {} east {}]
foreach iterm [crf_cts::loads $trunk_net] {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    if {[string match u_core.u_collector.* $name] || [string match u_core.u_execute.* $name]} {
      dict lappend branches execute $iterm
    } else {
      dict lappend branches gates $iterm
    }
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set index [expr {min(2, max(0, int(([crf_cts::um $x] - $core_left) / $third)))}]
  dict lappend branches [lindex $regions $index] $iterm
}

set offset -8.0
dict for {branch iterms} $branches {
  if {![llength $iterms]} {
    error "crf_cts: branch $branch has no sinks"
  }
  crf_cts::add_buffer BUFx12f_ASAP7_75t_L clk_branch_$branch clk_$branch $trunk_net $iterms \
    [expr {$root_x + $offset}] $north_y
  puts [format "crf_cts: branch %s, %d sinks" $branch [llength $iterms]]
  set offset [expr {$offset + 4.0}]
}
