# ============================================================================
# routing_budget.tcl: Quinebaug-CRF routing supply and demand by region
# ============================================================================
# Reads a database that holds global routes (CRF_DB, normally 5_1_grt.odb)
# and reports, for each floorplan region and each layer M2 to M7:
#   tracks   routing tracks that cross the region on the layer
#   supply   track length in um left after the SRAMs' obstructions and the
#            power grid's straps and via landings
#   reserve  the share of supply that global routing keeps back on the layer
#            (fastroute.tcl), and the supply after it
#   demand   global-route wire length on the layer in the region, counted as
#            one track over each global-route cell edge that a route crosses
#   usage    demand over the supply after the reserve
# and, for each region, the standard-cell area, the cell pins and the
# global-route wire length per um2.
#
# Regions follow the specification's floorplan. Paired plan: columns A and B
# at the west edge with channel AB between them, the logic region L, columns
# C and D at the east edge with channel CD, over the height of the SRAM
# stacks. Centre plan: columns A, B and C (one region, back to back at the
# centre) and D, regions W and E between them. Both: the north and south
# strips over the full width above and below the stacks.

foreach name {CRF_DB} {
  if {![info exists ::env($name)]} {
    puts "FAIL  routing_budget: $name is not set"
    exit 1
  }
}
read_db $::env(CRF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layers {M2 M3 M4 M5 M6 M7}
set reserve [dict create M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.05 M7 0.05]
if {[info exists ::env(CRF_RESERVE)] && $::env(CRF_RESERVE) ne ""} {
  set reserve [dict merge $reserve $::env(CRF_RESERVE)]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  puts "FAIL  routing_budget: [llength $srams] SRAMs found, 8 expected"
  exit 1
}
set core [$block getCoreArea]
set xs {}
set stack_low 1e12
set stack_high -1e12
foreach inst $srams {
  set box [$inst getBBox]
  lappend xs [list [$box xMin] [$box xMax]]
  set stack_low [expr {min($stack_low, [$box yMin])}]
  set stack_high [expr {max($stack_high, [$box yMax])}]
}
set xs [lsort -unique -integer -index 0 $xs]
if {[llength $xs] != 4} {
  puts "FAIL  routing_budget: SRAMs stand in [llength $xs] columns, 4 expected"
  exit 1
}
lassign $xs a b c d
set stack_low [expr {int($stack_low)}]
set stack_high [expr {int($stack_high)}]
# The column plan is read from the SRAMs' places: in the centre plan columns
# B and C stand back to back (less than 20 um apart), in the paired plan the
# logic region lies between them.
if {[lindex $c 0] - [lindex $b 1] < 20 * $dbu} {
  set plan centre
  set regions [dict create \
    A  [list [$core xMin] $stack_low [lindex $a 1] $stack_high] \
    W  [list [lindex $a 1] $stack_low [lindex $b 0] $stack_high] \
    BC [list [lindex $b 0] $stack_low [lindex $c 1] $stack_high] \
    E  [list [lindex $c 1] $stack_low [lindex $d 0] $stack_high] \
    D  [list [lindex $d 0] $stack_low [$core xMax] $stack_high] \
    N  [list [$core xMin] $stack_high [$core xMax] [$core yMax]] \
    S  [list [$core xMin] [$core yMin] [$core xMax] $stack_low]]
} else {
  set plan paired
  set regions [dict create \
    A  [list [$core xMin] $stack_low [lindex $a 1] $stack_high] \
    AB [list [lindex $a 1] $stack_low [lindex $b 0] $stack_high] \
    B  [list [lindex $b 0] $stack_low [lindex $b 1] $stack_high] \
    L  [list [lindex $b 1] $stack_low [lindex $c 0] $stack_high] \
    C  [list [lindex $c 0] $stack_low [lindex $c 1] $stack_high] \
    CD [list [lindex $c 1] $stack_low [lindex $d 0] $stack_high] \
    D  [list [lindex $d 0] $stack_low [$core xMax] $stack_high] \
    N  [list [$core xMin] $stack_high [$core xMax] [$core yMax]] \
    S  [list [$core xMin] [$core yMin] [$core xMax] $stack_low]]
}
puts "routing_budget: $plan column plan"

# Overlap of two intervals
proc overlap {a1 a2 b1 b2} {
  return [expr {max(0, min($a2, $b2) - max($a1, $b1))}]
}

# Tracks of a layer: the coordinates across its direction, sorted
foreach l $layers {
  set layer [$tech findLayer $l]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    puts "FAIL  routing_budget: no track grid on $l"
    exit 1
  }
  set dir($l) [$layer getDirection]
  set pitch($l) [$layer getPitch]
  set space($l) [$layer getSpacing]
  if {$dir($l) eq "HORIZONTAL"} {
    set tracks($l) [lsort -integer [$grid getGridY]]
  } else {
    set tracks($l) [lsort -integer [$grid getGridX]]
  }
}

# Number of tracks of layer l whose centre lies in [lo, hi)
proc count_tracks {l lo hi} {
  global tracks
  set first [lsearch -bisect -integer $tracks($l) [expr {$lo - 1}]]
  set last [lsearch -bisect -integer $tracks($l) [expr {$hi - 1}]]
  return [expr {$last - $first}]
}

# A box {x1 y1 x2 y2} on layer l: its extent along and across the layer
proc along_across {l box} {
  global dir
  lassign $box x1 y1 x2 y2
  if {$dir($l) eq "HORIZONTAL"} {
    return [list $x1 $x2 $y1 $y2]
  }
  return [list $y1 $y2 $x1 $x2]
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
foreach key [dict keys $regions] {
  foreach l $layers {
    set r [along_across $l [dict get $regions $key]]
    lassign $r s1 s2 t1 t2
    set n [count_tracks $l $t1 $t2]
    set track_count($key,$l) $n
    set supply($key,$l) [expr {double($n) * ($s2 - $s1)}]
    set blocked($key,$l) 0.0
  }
}

# Blocked track length of a shape: the tracks whose wires would come within
# the layer's spacing of it, over its length plus that spacing
proc block_shape {l box} {
  global regions blocked space
  lassign [along_across $l $box] s1 s2 t1 t2
  set margin [expr {$space($l) + [[[ord::get_db_tech] findLayer $l] getWidth] / 2}]
  dict for {key region} $regions {
    lassign [along_across $l $region] r1 r2 q1 q2
    set length [overlap [expr {$s1 - $space($l)}] [expr {$s2 + $space($l)}] $r1 $r2]
    if {$length <= 0} { continue }
    set lo [expr {max($q1, $t1 - $margin)}]
    set hi [expr {min($q2, $t2 + $margin)}]
    if {$hi <= $lo} { continue }
    set n [count_tracks $l $lo $hi]
    set blocked($key,$l) [expr {$blocked($key,$l) + double($n) * $length}]
  }
}

# SRAM obstructions on M2 to M4
foreach inst $srams {
  set box [$inst getBBox]
  foreach l {M2 M3 M4} {
    block_shape $l [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Power grid straps and via landings
set grid_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        lassign [$sbox getViaXY] vx vy
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni $layers} { continue }
          block_shape [$layer getName] [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
                                            [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
          incr grid_shapes
        }
        continue
      }
      set l [[$sbox getTechLayer] getName]
      if {$l ni $layers} { continue }
      block_shape $l [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      incr grid_shapes
    }
  }
}

# ----------------------------------------------------------------------------
# Demand
# ----------------------------------------------------------------------------
set gcell_grid [$block getGCellGrid]
set gx [$gcell_grid getGridX]
set gcell [expr {[lindex $gx 1] - [lindex $gx 0]}]
foreach key [dict keys $regions] {
  foreach l $layers { set demand($key,$l) 0.0 }
  set wire($key) 0.0
}
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  foreach guide [$net getGuides] {
    set l [[$guide getLayer] getName]
    if {$l ni $layers} { continue }
    set box [$guide getBox]
    lassign [along_across $l [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] s1 s2 t1 t2
    # A guide spans the global-route cells of a segment; the route crosses
    # one cell edge fewer than the cells it spans, along the cells' centres.
    set s1 [expr {$s1 + $gcell / 2}]
    set s2 [expr {$s2 - $gcell / 2}]
    if {$s2 <= $s1} { continue }
    set tc [expr {($t1 + $t2) / 2}]
    dict for {key region} $regions {
      lassign [along_across $l $region] r1 r2 q1 q2
      if {$tc < $q1 || $tc >= $q2} { continue }
      set length [overlap $s1 $s2 $r1 $r2]
      if {$length > 0} {
        set demand($key,$l) [expr {$demand($key,$l) + $length}]
        set wire($key) [expr {$wire($key) + $length}]
      }
    }
    incr guides
  }
}
if {$guides == 0} {
  puts "FAIL  routing_budget: $::env(CRF_DB) holds no global routes"
  exit 1
}

# ----------------------------------------------------------------------------
# Cells and pins
# ----------------------------------------------------------------------------
foreach key [dict keys $regions] {
  set cell_area($key) 0.0
  set pins($key) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} { continue }
  lassign [$inst getLocation] x y
  set cx [expr {$x + [$master getWidth] / 2}]
  set cy [expr {$y + [$master getHeight] / 2}]
  dict for {key region} $regions {
    lassign $region x1 y1 x2 y2
    if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
      set cell_area($key) [expr {$cell_area($key) + double([$master getWidth]) * [$master getHeight]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { incr pins($key) }
      }
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "routing_budget: $::env(CRF_DB)"
puts "routing_budget: $guides global-route guides, $grid_shapes grid shapes,\
      global-route cell [format %.3f [um $gcell]] um"
puts [format "%-6s %-4s %8s %11s %11s %7s %11s %11s %7s" region layer tracks \
        "supply um" "blocked %" reserve "after um" "demand um" usage]
foreach key [dict keys $regions] {
  foreach l $layers {
    set raw [um $supply($key,$l)]
    set left [expr {$raw - [um $blocked($key,$l)]}]
    set left [expr {max(0.0, $left)}]
    set after [expr {$left * (1.0 - [dict get $reserve $l])}]
    set use [expr {$after > 0 ? 100.0 * [um $demand($key,$l)] / $after : 0.0}]
    puts [format "%-6s %-4s %8d %11.0f %10.1f%% %6.0f%% %11.0f %11.0f %6.1f%%" $key $l \
            $track_count($key,$l) $raw [expr {$raw > 0 ? 100.0 * (1.0 - $left / $raw) : 0.0}] \
            [expr {100.0 * [dict get $reserve $l]}] $after [um $demand($key,$l)] $use]
  }
}
puts ""
puts [format "%-6s %9s %10s %10s %9s %12s %10s" region "area um2" "cells um2" "cell pins" "pins/um2" \
        "wire um" "wire/um2"]
dict for {key region} $regions {
  lassign $region x1 y1 x2 y2
  set area [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
  set cells [expr {$cell_area($key) / $dbu / $dbu}]
  puts [format "%-6s %9.1f %10.1f %10d %9.2f %12.0f %10.2f" $key $area $cells $pins($key) \
          [expr {$pins($key) / $area}] [um $wire($key)] [expr {[um $wire($key)] / $area}]]
}
