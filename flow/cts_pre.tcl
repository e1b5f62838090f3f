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

  # Verilog keeps nets and instances in one name space, so a net never takes
  # the name of its buffer.
  proc add_buffer {cell name net_name input_net iterms x y} {
    variable block
    if {$net_name eq $name} {
      error "crf_cts: net and buffer are both named $name"
    }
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

# ----------------------------------------------------------------------------
# Trunk, feeders and branches
# ----------------------------------------------------------------------------
# Each clock enters at the north centre and drives a root buffer there. The
# root drives one region buffer in the north strip for each third of the core
# that holds sinks. A region buffer drives a feeder of its own for every gate
# and every SRAM in its third, and one branch buffer for the ungated
# registers there. The builder grows trees only below the gates and the
# branch buffers, and the POST hook evens out their arrivals.
set sram_tops [lmap box [crf_cts::sram_boxes 2.5] { lindex $box 3 }]
set north_y   [expr {[tcl::mathfunc::max {*}$sram_tops] + 4.0}]
set tree_nets {}

foreach clock {clk ring_clk} {
  set port     [$crf_cts::block findBTerm $clock]
  set port_net [$port getNet]
  set pin_box  [$port getBBox]
  set pin_x    [crf_cts::um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set root_x   [expr {$clock eq "clk" ? $pin_x : $pin_x + 3.0}]

  set gates     [dict create]
  set srams     [dict create]
  set registers [dict create]
  foreach iterm [crf_cts::loads $port_net] {
    lassign [$iterm getAvgXY] found x y
    set index  [expr {min(2, max(0, int(([crf_cts::um $x] - $core_left) / $third)))}]
    set region [lindex $regions $index]
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      dict lappend gates $region $iterm
    } elseif {[$master isBlock]} {
      dict lappend srams $region $iterm
    } else {
      dict lappend registers $region $iterm
    }
  }

  set trunk_net [crf_cts::add_buffer BUFx16f_ASAP7_75t_L ${clock}_root ${clock}_trunk $port_net \
                   [crf_cts::loads $port_net] $root_x [expr {$north_y + 6.0}]]

  set feeder 0
  foreach region $regions {
    set region_gates     [expr {[dict exists $gates $region] ? [dict get $gates $region] : {}}]
    set region_srams     [expr {[dict exists $srams $region] ? [dict get $srams $region] : {}}]
    set region_registers [expr {[dict exists $registers $region] \
                                  ? [dict get $registers $region] : {}}]
    set region_loads     [concat $region_gates $region_srams $region_registers]
    if {![llength $region_loads]} {
      continue
    }
    set region_x   [lindex [crf_cts::centroid $region_loads] 0]
    set region_net [crf_cts::add_buffer BUFx16f_ASAP7_75t_L ${clock}_region_$region \
                      ${clock}_$region $trunk_net $region_loads $region_x $north_y]

    # Feeders stand in a row beside the region buffer, one wire down to each gate
    set offset 1.5
    foreach iterm $region_gates {
      crf_cts::add_buffer BUFx12f_ASAP7_75t_L ${clock}_feed_$feeder ${clock}_feed_${feeder}_net \
        $region_net [list $iterm] [expr {$region_x + $offset}] [expr {$north_y - 2.0}]
      lappend tree_nets [[[$iterm getInst] findITerm GCLK] getNet]
      puts [format "crf_cts: %s_feed_%d drives %s" $clock $feeder [[$iterm getInst] getName]]
      incr feeder
      set offset [expr {$offset > 0 ? -$offset : 1.5 - $offset}]
    }

    # An SRAM tap is a feeder too, with a net of one sink that the builder
    # leaves alone. The macro tree that it would build is balanced coarsely.
    foreach iterm $region_srams {
      set name [string map {u_core.u_regfile.u_ {} .u_macro {} \\ {}} [[$iterm getInst] getName]]
      crf_cts::add_buffer BUFx12f_ASAP7_75t_L ${clock}_tap_$name ${clock}_tap_${name}_net \
        $region_net [list $iterm] [expr {$region_x + $offset}] [expr {$north_y - 2.0}]
      set offset [expr {$offset > 0 ? -$offset : 1.5 - $offset}]
    }

    if {[llength $region_registers]} {
      lappend tree_nets [crf_cts::add_buffer BUFx12f_ASAP7_75t_L ${clock}_branch_$region \
                           ${clock}_branch_${region}_net $region_net $region_registers \
                           $region_x [expr {$north_y + 2.0}]]
    }
    puts [format "crf_cts: %s region %s at %.1f, %d gates, %d SRAMs, %d registers" $clock \
            $region $region_x [llength $region_gates] [llength $region_srams] \
            [llength $region_registers]]
  }
}
detailed_placement

# The builder would buffer the trunk and feeders again and pad every branch
# to the slowest. It is given only the nets below the gates and branches,
# which exist only now, so they are added to its arguments here.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [lmap net $tree_nets { $net getName }] { }]}"
