# ============================================================================
# plan.tcl: Quinebaug-CRF floorplan geometry shared by the hooks
# ============================================================================

namespace eval crf {

  # --------------------------------------------------------------------------
  # Targets
  # --------------------------------------------------------------------------
  # The 1 um core margin is rounded up to whole rows and sites. The gap
  # between the two SRAMs of a column is 23 M4 tracks, so that both keep
  # their pins on track and an M6 supply pair fits between them.
  variable sram_master   fakeram7_64x256
  variable utilization   0.48
  variable aspect        2.0
  variable halo          2.0
  variable margin        1.08
  variable row_height    0.27
  variable site_width    0.054
  variable track_m4      0.048
  variable stack_gap     1.104
  variable edge_step     0.048
  variable strip_gap     1.0
  variable pin_length    0.192

  # Power grid: the M5 strap pitch, the width of an M6 pair (two 0.288 um
  # straps 0.096 um apart), and the height above each SRAM's lower edge at
  # which one pair crosses it, between the read-data and write-data pin bands
  variable m5_pitch      5.4
  variable m6_pair_width 0.672
  variable m6_window     15.9
  variable m7_pin_clear  2.16

  # Pin-escape keep-outs beside each SRAM's data pin bands: placement
  # blockages from keepout_from to keepout_to um beyond the pin edge, over
  # the lowest keepout_span um of the macro. The rows' end caps stand in the
  # first 0.7 um beyond the halo, so the blockage starts there.
  variable keepout_from  2.7
  variable keepout_to    7.0
  variable keepout_span  32.2

  # --------------------------------------------------------------------------
  # Columns
  # --------------------------------------------------------------------------
  # Bank halves by column, upper macro first, with the orientation that puts
  # the pin edge towards the region that uses it.
  #
  # Two column plans, chosen by CRF_COLUMN_PLAN:
  #   centre  columns B and C back to back at the core's centre, region W
  #           between A and B, region E between C and D. Every signal between
  #           the two regions crosses 70 um of SRAM, where M6 is the only
  #           horizontal layer (about 1,800 nets in runs 29 to 37).
  #   paired  columns A and B at the west edge and C and D at the east edge.
  #           B and C face one logic region between them, and A and D face a
  #           channel of their own (channel_gap from macro to macro, halos
  #           included), so only the nets of A and D cross an SRAM column.
  variable column_plan [expr {[info exists ::env(CRF_COLUMN_PLAN)] \
                                ? $::env(CRF_COLUMN_PLAN) : "paired"}]
  variable channel_gap 12.096
  if {$column_plan eq "centre"} {
    variable columns {
      A {bank0_lo bank1_lo MY}
      B {bank2_lo bank3_lo R0}
      C {bank0_hi bank1_hi MY}
      D {bank2_hi bank3_hi R0}
    }
  } elseif {$column_plan eq "paired"} {
    variable columns {
      A {bank0_lo bank1_lo MY}
      B {bank2_lo bank3_lo MY}
      C {bank0_hi bank1_hi R0}
      D {bank2_hi bank3_hi R0}
    }
  } else {
    error "CRF_COLUMN_PLAN is $column_plan, not centre or paired"
  }

  proc um {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
  }

  proc dbu {block value} {
    return [expr {round($value * [$block getDbUnitsPerMicron])}]
  }

  proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
  }

  # Each bank half by its key (bank0_lo), found by master and instance name
  proc srams {block} {
    variable sram_master
    variable columns
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $sram_master} {
        continue
      }
      set name [$inst getName]
      if {![regexp {bank([0-3])_(lo|hi)} $name -> bank half]} {
        error "SRAM $name matches no bank half"
      }
      set key bank${bank}_$half
      if {[dict exists $found $key]} {
        error "SRAMs [[dict get $found $key] getName] and $name are both $key"
      }
      dict set found $key $inst
    }
    dict for {column entry} $columns {
      foreach key [lrange $entry 0 1] {
        if {![dict exists $found $key]} {
          error "no $sram_master instance matches *${key}*"
        }
      }
    }
    return $found
  }

  proc sram_size {} {
    variable sram_master
    set master [[ord::get_db] findMaster $sram_master]
    if {$master eq "NULL"} {
      error "$sram_master is not in the libraries"
    }
    set block [ord::get_db_block]
    return [list [um $block [$master getWidth]] [um $block [$master getHeight]]]
  }

  # Halo area left inside the core: A and D sit on the core edge, B and C
  # abut at the centre, and the two macros of a column stand stack_gap apart
  # for an M6 supply pair between them.
  proc keepout_area {width height} {
    variable halo
    variable stack_gap
    set stack [expr {2.0 * $height + $stack_gap}]
    set macros [expr {2.0 * $width * $height}]
    set outer [expr {($width + $halo) * ($stack + 2.0 * $halo) - $macros}]
    set centre [expr {(2.0 * $width + 2.0 * $halo) * ($stack + 2.0 * $halo) - 2.0 * $macros}]
    return [expr {2.0 * $outer + $centre}]
  }

  # Pin-escape keep-outs of the placed SRAMs, by bank half: {x1 y1 x2 y2} in
  # um. A mirrored (MY) macro has its pins on its east edge.
  proc pin_keepouts {block srams} {
    variable keepout_from
    variable keepout_to
    variable keepout_span
    set found {}
    dict for {key inst} $srams {
      set box [$inst getBBox]
      set x1 [um $block [$box xMin]]
      set x2 [um $block [$box xMax]]
      set y1 [um $block [$box yMin]]
      if {[$inst getOrient] eq "MY"} {
        set keepout [list [expr {$x2 + $keepout_from}] $y1 [expr {$x2 + $keepout_to}] \
                       [expr {$y1 + $keepout_span}]]
      } else {
        set keepout [list [expr {$x1 - $keepout_to}] $y1 [expr {$x1 - $keepout_from}] \
                       [expr {$y1 + $keepout_span}]]
      }
      dict set found $key [lmap value $keepout {snap $value 0.001}]
    }
    return $found
  }

  # --------------------------------------------------------------------------
  # Layout from the core box
  # --------------------------------------------------------------------------
  proc layout {block} {
    variable halo
    variable track_m4
    variable edge_step
    variable strip_gap
    variable stack_gap
    lassign [sram_size] width height
    set core [$block getCoreArea]
    set core_lx [um $block [$core xMin]]
    set core_ly [um $block [$core yMin]]
    set core_ux [um $block [$core xMax]]
    set core_uy [um $block [$core yMax]]

    set edge_pins 0
    foreach bterm [$block getBTerms] {
      if {[string match pass_in_* [$bterm getName]] || [string match ring_in_* [$bterm getName]]} {
        incr edge_pins
      }
    }
    set north_need [expr {$edge_pins * $edge_step + 2.0 * $strip_gap}]
    set spare [expr {$core_uy - $core_ly - 2.0 * $height - $stack_gap - 2.0 * $halo}]
    set north [expr {max($north_need, $spare / 2.0)}]
    set south [expr {$spare - $north}]
    if {$south < 2.0 * $strip_gap} {
      error [format "core height %.3f leaves %.3f um for the south strip" \
               [expr {$core_uy - $core_ly}] $south]
    }

    set bottom [expr {floor(($core_ly + $south + $halo) / $track_m4) * $track_m4}]
    set centre [snap [expr {($core_lx + $core_ux) / 2.0}] 0.054]
    variable column_plan
    variable channel_gap
    if {$column_plan eq "paired"} {
      set x [dict create \
               A $core_lx \
               B [expr {$core_lx + $width + $channel_gap}] \
               C [expr {$core_ux - 2.0 * $width - $channel_gap}] \
               D [expr {$core_ux - $width}]]
      set west [list [expr {[dict get $x B] + $width + $halo}] $centre]
      set east [list $centre [expr {[dict get $x C] - $halo}]]
    } else {
      set x [dict create \
               A $core_lx \
               B [expr {$centre - $width}] \
               C $centre \
               D [expr {$core_ux - $width}]]
      set west [list [expr {$core_lx + $width + $halo}] [expr {$centre - $width - $halo}]]
      set east [list [expr {$centre + $width + $halo}] [expr {$core_ux - $width - $halo}]]
    }
    set top [expr {$bottom + 2.0 * $height + $stack_gap}]

    return [dict create \
              width $width height $height centre $centre \
              x $x bottom $bottom top $top \
              upper [expr {$bottom + $height + $stack_gap}] \
              north_low [expr {$top + $halo}] \
              south_high [expr {$bottom - $halo}] \
              west $west east $east]
  }
}

namespace eval crf {
  # --------------------------------------------------------------------------
  # Density caps for global placement
  # --------------------------------------------------------------------------
  # Partial placement blockages that the global placer fills to at most the
  # given share, by name: {x1 y1 x2 y2 percent} in um. Run 29's detailed route
  # left 8,490 of 14,229 violations in the north strip over column C and the
  # west end of region E, and 4,617 along region E's west edge beside column
  # C's pin edge. Region W beside column B's pin edge routed clean at 22.5
  # pins per um2 and 0.68 of its area under cells; region E's west 20 um held
  # 28.4 pins per um2 at the same cell density, and the strip over column C
  # 26.3 at 0.54. Each cap scales the cell share by the ratio of the pin
  # densities, to 22.5 pins per um2, and rounds it to 5%. The detailed placer
  # takes a partial blockage as a full one, so the caps are removed once the
  # global placement is done (scan_stitch.tcl). Run 32 tried them and they
  # are off (CRF_DENSITY_CAPS = 0): region W then overflowed.
  proc density_caps {block} {
    set plan [layout $block]
    set core [$block getCoreArea]
    set core_uy [um $block [$core yMax]]
    set east_low [lindex [dict get $plan east] 0]
    set c_x [dict get $plan x C]
    set pin_edge [expr {$c_x + [dict get $plan width]}]
    variable keepout_to
    set band_low [expr {$pin_edge + $keepout_to}]
    set band_high [expr {$band_low + 20.0}]
    return [dict create \
              north_c [list $c_x [dict get $plan north_low] $band_high $core_uy 45] \
              east_west [list $band_low [dict get $plan bottom] $band_high [dict get $plan top] 55]]
  }
}

namespace eval crf {
  # --------------------------------------------------------------------------
  # Execution lanes by region
  # --------------------------------------------------------------------------
  # Lanes 0 to 3 (crossbar slots, bypass and ALU) go to region W and lanes 4
  # to 7 to region E, each into a band across its region from the core's top
  # edge down, which takes in the north strip above the region, where the
  # selects come from. Each band is as tall as its cells need at ex_density.
  # Left free, the timing-driven placer put 8,942 of the 16,361 cells of the
  # lanes' cones in region E and 3,720 over the columns (run 31), and 1,836
  # nets then crossed the centre line against the plan's 1,100 or so. Runs
  # 34 and 35 tried the bands and they are off (CRF_LANE_REGIONS = 0): the
  # operands then crossed instead, and the global route was more crowded.
  variable lane_width   32
  variable lanes_west   {0 1 2 3}
  variable lanes_east   {4 5 6 7}
  variable ex_density   0.55

  # Band of a region for cells of the given area in um2
  proc ex_band {block name area} {
    variable ex_density
    set plan [layout $block]
    set core [$block getCoreArea]
    set core_uy [um $block [$core yMax]]
    lassign [dict get $plan [expr {$name eq "ex_west" ? "west" : "east"}]] x1 x2
    set height [expr {ceil($area / $ex_density / ($x2 - $x1) / 0.27) * 0.27}]
    return [list $x1 [expr {$core_uy - $height}] $x2 $core_uy]
  }

  # Combinational cells in the fan-in of a lane's result registers, back to
  # registers, ports and macros, by lane. A cell in the cones of several
  # lanes goes with the lowest of them.
  proc lane_cones {block} {
    variable lane_width
    set starts [dict create]
    foreach inst [$block getInsts] {
      if {[regexp {^u_core\.u_execute\.lane_result\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
        dict lappend starts [expr {$bit / $lane_width}] $inst
      }
    }
    set seen [dict create]
    set cones [dict create]
    foreach lane [lsort -integer [dict keys $starts]] {
      set front [dict get $starts $lane]
      set cone {}
      while {[llength $front]} {
        set next {}
        foreach inst $front {
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
              continue
            }
            foreach driver [$net getITerms] {
              if {![$driver isOutputSignal]} {
                continue
              }
              set cell [$driver getInst]
              set name [$cell getName]
              if {[dict exists $seen $name]} {
                continue
              }
              dict set seen $name 1
              set master [$cell getMaster]
              if {[$master isSequential] || [$master isBlock]} {
                continue
              }
              lappend cone $cell
              lappend next $cell
            }
          }
        }
        set front $next
      }
      dict set cones $lane $cone
    }
    return $cones
  }
}
