# ============================================================================
# check_floorplan.tcl: Quinebaug-CRF floorplan and scan targets
# ============================================================================

set failures 0
set checks 0

proc check {name pass detail} {
  global failures checks
  incr checks
  if {$pass} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# Area covered by a list of {x1 y1 x2 y2} rectangles, overlaps counted once
proc union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set total 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
          set total [expr {$total + ([lindex $xs $i+1] - [lindex $xs $i]) \
                             * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $total
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
foreach name {CRF_DB RESULTS_DIR MAX_ROUTING_LAYER MIN_ROUTING_LAYER MACRO_PLACE_HALO
              MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y DONT_USE_CELLS} {
  if {![info exists ::env($name)]} {
    puts "FAIL  settings: $name is not set"
    exit 1
  }
}
read_db $::env(CRF_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
puts "Checking $::env(CRF_DB)"

set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized [file join $::env(RESULTS_DIR) 1_synth.odb]
set synth_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] \
                            / $dbu / $dbu}]
  }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
check settings/max_routing_layer [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), planned M7"
check settings/min_routing_layer \
  [expr {[lsearch $layers $::env(MIN_ROUTING_LAYER)] in {0 1 2 3 4 5 6}}] \
  "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)"
check settings/macro_halo \
  [expr {[join $::env(MACRO_PLACE_HALO)] eq "2 2" && $::env(MACRO_ROWS_HALO_X) == 2 \
           && $::env(MACRO_ROWS_HALO_Y) == 2}] \
  "MACRO_PLACE_HALO $::env(MACRO_PLACE_HALO), row halos $::env(MACRO_ROWS_HALO_X)\
   $::env(MACRO_ROWS_HALO_Y), planned 2 um"
set barred {}
foreach cell {SDFHx1_ASAP7_75t_L ICGx1_ASAP7_75t_L DFFHQx4_ASAP7_75t_L} {
  set hit 0
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $cell]} {
      set hit 1
    }
  }
  dict set barred $cell $hit
}
check settings/dont_use \
  [expr {![dict get $barred SDFHx1_ASAP7_75t_L] && ![dict get $barred ICGx1_ASAP7_75t_L] \
           && [dict get $barred DFFHQx4_ASAP7_75t_L]}] \
  "scan flops and clock gates usable, DFFHQx4 barred (DONT_USE_CELLS $::env(DONT_USE_CELLS))"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Bank half, column and orientation, upper macro first in each column, by
# the column plan (CRF_COLUMN_PLAN): B and C back to back at the centre, or
# paired at the core's edges with one channel beside A and one beside D
if {![info exists ::env(CRF_COLUMN_PLAN)]} {
  puts "FAIL  settings: CRF_COLUMN_PLAN is not set"
  exit 1
}
set column_plan $::env(CRF_COLUMN_PLAN)
check settings/column_plan [expr {$column_plan in {centre paired}}] \
  "CRF_COLUMN_PLAN is $column_plan, planned centre or paired"
if {$column_plan eq "paired"} {
  set plan {
    bank0_lo {A MY upper} bank1_lo {A MY lower}
    bank2_lo {B MY upper} bank3_lo {B MY lower}
    bank0_hi {C R0 upper} bank1_hi {C R0 lower}
    bank2_hi {D R0 upper} bank3_hi {D R0 lower}
  }
} else {
  set plan {
    bank0_lo {A MY upper} bank1_lo {A MY lower}
    bank2_lo {B R0 upper} bank3_lo {B R0 lower}
    bank0_hi {C MY upper} bank1_hi {C MY lower}
    bank2_hi {D R0 upper} bank3_hi {D R0 lower}
  }
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  if {[regexp {bank([0-3])_(lo|hi)} [$inst getName] -> bank half]} {
    dict set srams bank${bank}_$half $inst
  } else {
    check macros/name 0 "[$inst getName] matches no bank half"
  }
}
check macros/count [expr {[dict size $srams] == 8}] "[dict size $srams] of 8 bank halves found"
if {[dict size $srams] != 8} {
  puts "check_floorplan: $failures of $checks checks failed"
  exit 1
}

set column_box {}
dict for {key entry} $plan {
  lassign $entry column orient level
  set inst [dict get $srams $key]
  check macros/$key/orientation [expr {[$inst getOrient] eq $orient}] \
    "[$inst getOrient], planned $orient in column $column"
  check macros/$key/fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$inst getPlacementStatus]"
  set box [$inst getBBox]
  dict lappend column_box $column [box_list $box]
  set pin [lindex [[[$inst findITerm clk] getMTerm] getMPins] 0]
  set pin_box [lindex [$pin getGeometry] 0]
  set transform [odb::dbTransform]
  set grid [$block findTrackGrid [$tech findLayer M4]]
  set tracks [$grid getGridY]
  set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set pin_y [expr {[lindex [$inst getOrigin] 1] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  check macros/$key/track [expr {($pin_y - [lindex $tracks 0]) % $step == 0}] \
    "clk pin centre at y [um $pin_y] on the M4 track grid"
}
set mid {}
dict for {column boxes} $column_box {
  lassign [lindex $boxes 0] ux1 uy1 ux2 uy2
  lassign [lindex $boxes 1] lx1 ly1 lx2 ly2
  set gap [um [expr {$uy1 - $ly2}]]
  check macros/column_$column/stack [expr {$ux1 == $lx1 && $gap > 0 && $gap < 4.0}] \
    "upper macro above the lower one, [format %.3f $gap] um apart within their halos"
  dict set mid $column [list $lx1 $ly1 $ux2 $uy2]
}
lassign [dict get $mid A] ax1 - ax2 -
lassign [dict get $mid B] bx1 - bx2 -
lassign [dict get $mid C] cx1 - cx2 -
lassign [dict get $mid D] dx1 - dx2 -
check macros/column_A/west_edge [expr {$ax1 == [$core xMin]}] \
  "column A at x [um $ax1], core edge [um [$core xMin]]"
check macros/column_D/east_edge [expr {$dx2 == [$core xMax]}] \
  "column D ends at x [um $dx2], core edge [um [$core xMax]]"
if {$column_plan eq "paired"} {
  # Each channel is 12.096 um from macro to macro, halos included
  set channel [expr {round(12.096 * $dbu)}]
  check macros/channel_AB [expr {abs($bx1 - $ax2 - $channel) <= 1}] \
    "A ends at [um $ax2], B starts at [um $bx1], planned 12.096 um apart"
  check macros/channel_CD [expr {abs($dx1 - $cx2 - $channel) <= 1}] \
    "C ends at [um $cx2], D starts at [um $dx1], planned 12.096 um apart"
} else {
  check macros/columns_BC/centre [expr {$bx2 == $cx1 && abs($bx2 - $centre) <= $dbu}] \
    "B ends at [um $bx2], C starts at [um $cx1], die centre [um $centre]"
}
set stack_low [tcl::mathfunc::min {*}[lmap column {A B C D} {lindex [dict get $mid $column] 1}]]
set stack_high [tcl::mathfunc::max {*}[lmap column {A B C D} {lindex [dict get $mid $column] 3}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo_dbu [expr {2 * $dbu}]
set keepouts {}
dict for {key inst} $srams {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    check keepout/$key/halo 0 "no halo"
    set sides {0 0 0 0}
  } else {
    set sides [box_list $halo]
    check keepout/$key/halo [expr {$sides eq [lrepeat 4 $halo_dbu]}] \
      "halo [lmap side $sides {um $side}] um, planned 2 um on every side"
  }
  lassign [box_list [$inst getBBox]] x1 y1 x2 y2
  lappend keepouts [list [expr {$x1 - $halo_dbu}] [expr {$y1 - $halo_dbu}] \
                      [expr {$x2 + $halo_dbu}] [expr {$y2 + $halo_dbu}]]
}
set rows_in 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [box_list [$row getBBox]] $keepout]} {
      incr rows_in
      break
    }
  }
}
check keepout/rows [expr {$rows_in == 0}] "$rows_in rows reach into an SRAM or its halo"
# Global placement leaves cells unlegalized, and the rows decide where the
# detailed placer puts them, so cells are held to the halos only once the
# placement is legal.
set legal [expr {![catch {tee -quiet -variable placement_report check_placement}]}]
set cells_in 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach keepout $keepouts {
    if {[overlaps [box_list [$inst getBBox]] $keepout]} {
      incr cells_in
      break
    }
  }
}
if {$legal} {
  check keepout/cells [expr {$cells_in == 0}] "$cells_in standard cells inside an SRAM halo"
} else {
  puts "INFO  keepout/cells: not judged before legalization ($cells_in cells over a halo)"
}
# In the paired plan with CRF_CHANNEL_ROWS = 0 (taps.tcl) no row and no cell
# stands in the channels beside columns A and D once the placement is legal;
# with rows kept, they hold rows.
if {$column_plan eq "paired"} {
  set channel_rows [expr {[info exists ::env(CRF_CHANNEL_ROWS)] ? $::env(CRF_CHANNEL_ROWS) : ""}]
  check settings/channel_rows [expr {$channel_rows in {0 1}}] \
    "CRF_CHANNEL_ROWS is '$channel_rows', planned 0 or 1"
  set channels [list [list $ax2 $stack_low $bx1 $stack_high] [list $cx2 $stack_low $dx1 $stack_high]]
  set rows_in_channels 0
  foreach row [$block getRows] {
    foreach channel $channels {
      if {[overlaps [box_list [$row getBBox]] $channel]} {
        incr rows_in_channels
        break
      }
    }
  }
  set cells_in_channels 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    foreach channel $channels {
      if {[overlaps [box_list [$inst getBBox]] $channel]} {
        incr cells_in_channels
        break
      }
    }
  }
  if {$channel_rows eq "0"} {
    check keepout/channel_rows [expr {$rows_in_channels == 0}] \
      "$rows_in_channels rows in the channels AB and CD, planned none"
    if {$legal} {
      check keepout/channel_cells [expr {$cells_in_channels == 0}] \
        "$cells_in_channels standard cells in the channels AB and CD, planned none"
    } else {
      puts "INFO  keepout/channel_cells: not judged before legalization\
            ($cells_in_channels cells over the channels)"
    }
  } else {
    check keepout/channel_rows [expr {$rows_in_channels > 0}] \
      "$rows_in_channels rows in the channels AB and CD, planned kept"
  }
}
# Pin-escape blockages: one beside each SRAM's pin edge, from 2.7 to 7.0 um
# beyond it, over the lowest 32.2 um of the macro, which hold its read-data
# and write-data bands. No cell stands in them once the placement is legal.
set expected {}
dict for {key inst} $srams {
  lassign [box_list [$inst getBBox]] x1 y1 x2 y2
  if {[$inst getOrient] eq "MY"} {
    set keepout [list [expr {[um $x2] + 2.7}] [um $y1] [expr {[um $x2] + 7.0}] [expr {[um $y1] + 32.2}]]
  } else {
    set keepout [list [expr {[um $x1] - 7.0}] [um $y1] [expr {[um $x1] - 2.7}] [expr {[um $y1] + 32.2}]]
  }
  lappend expected [lmap value $keepout {format %.3f $value}]
}
set found {}
foreach blockage [$block getBlockages] {
  lappend found [lmap value [box_list [$blockage getBBox]] {format %.3f [um $value]}]
}
check keepout/blockages [expr {[lsort $found] eq [lsort $expected]}] \
  "[llength $found] placement blockages, planned [llength $expected] pin-escape keep-outs\
   from 2.7 to 7.0 um beyond each pin edge"
set cells_in 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach keepout $expected {
    if {[overlaps [box_list [$inst getBBox]] [lmap value $keepout {expr {round($value * $dbu)}}]]} {
      incr cells_in
      break
    }
  }
}
if {$legal} {
  check keepout/pin_bands [expr {$cells_in == 0}] "$cells_in standard cells inside a pin-escape keep-out"
} else {
  puts "INFO  keepout/pin_bands: not judged before legalization ($cells_in cells over a keep-out)"
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set aspect [expr {$die_width / $die_height}]
check outline/aspect [expr {$aspect >= 1.8 && $aspect <= 2.2}] \
  [format "%.3f x %.3f um, width %.2f times the height" $die_width $die_height $aspect]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] \
               [um [expr {[$core yMin] - [$die yMin]}]] \
               [um [expr {[$die xMax] - [$core xMax]}]] \
               [um [expr {[$die yMax] - [$core yMax]}]]]
check outline/margin [expr {[tcl::mathfunc::min {*}$margins] >= 1.0 \
                              && [tcl::mathfunc::max {*}$margins] <= 1.1}] \
  "core margins $margins um, planned 1 um"

set clipped {}
foreach keepout $keepouts {
  lassign $keepout x1 y1 x2 y2
  lappend clipped [list [um [expr {max($x1, [$core xMin])}]] \
                     [um [expr {max($y1, [$core yMin])}]] \
                     [um [expr {min($x2, [$core xMax])}]] \
                     [um [expr {min($y2, [$core yMax])}]]]
}
set free [expr {[area $core] - [union_area $clipped]}]
set tap_area 0.0
set placed_area 0.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $cell}]
  } else {
    incr logic_cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt_cells
    }
  }
  set placed_area [expr {$placed_area + $cell}]
}
# The outline was sized at RTL freeze for 48% over the core less the SRAMs
# and the halo area of the plan of that time (floorplan.tcl), with B and C
# back to back. The paired plan keeps the outline, but the halos of B and C
# no longer overlap, so its own free area is about 390 um2 smaller. The
# outline is held to its rule, and the present plan's figure is reported.
source [file join [file dirname [info script]] .. flow plan.tcl]
lassign [crf::sram_size] sram_width sram_height
set sram_area [expr {[dict size $srams] * $sram_width * $sram_height}]
set outline_free [expr {[area $core] - $sram_area - [crf::keepout_area $sram_width $sram_height]}]
set start [expr {100.0 * ($synth_area + $tap_area) / $outline_free}]
check utilization/start [expr {abs($start - 48.0) <= 1.0}] \
  [format "%.2f %% by the outline's rule (synthesized %.1f um2 and taps %.1f um2 over %.1f um2),\
           planned 48 %%" $start $synth_area $tap_area $outline_free]
puts [format "INFO  utilization/plan: %.2f %% over the free core of the %s plan (%.1f um2)" \
        [expr {100.0 * ($synth_area + $tap_area) / $free}] $column_plan $free]
puts [format "INFO  utilization/now: %.2f %% (%.1f um2 of cells in this database, fill excluded)" \
        [expr {100.0 * $placed_area / $free}] $placed_area]
if {$logic_cells == 0} {
  check cells/slvt 0 "no standard cells in this database"
} else {
  set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
  check cells/slvt [expr {$slvt_share <= 35.0}] \
    [format "%.2f %% SLVT (%d of %d cells, taps and fill excluded), at most 35 %%" \
       $slvt_share $slvt_cells $logic_cells]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc expected_side {name} {
  foreach {side patterns} {
    north {clk ring_clk rst_n ring_rst_n inst_* scan_*}
    south {exp_* wb_*}
    west  {pass_in_* ring_in_*}
    east  {pass_out_* ring_out_*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return unknown
}

set layer_rule {north {M5 M7} south {M5 M7} west {M4 M6} east {M4 M6}}
# Threads 0 to 7 export and write back under region W, threads 8 to 15
# under region E; with paired columns these are the two halves of the one
# logic region between B and C.
if {$column_plan eq "paired"} {
  set region_west [list [expr {$bx2 + $halo_dbu}] $centre]
  set region_east [list $centre [expr {$cx1 - $halo_dbu}]]
} else {
  set region_west [list [expr {$ax2 + $halo_dbu}] [expr {$bx1 - $halo_dbu}]]
  set region_east [list [expr {$cx2 + $halo_dbu}] [expr {$dx1 - $halo_dbu}]]
}
set pins {}
set misses {side 0 layer 0 strip 0 half 0 north 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    check pins/$name 0 "[llength $bpins] placed shapes"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  dict set pins $name [list $side $layer $x $y]
  if {$side ne [expected_side $name]} {
    dict incr misses side
    puts "      $name on the $side edge, planned [expected_side $name]"
  }
  if {[dict exists $layer_rule $side] && $layer ni [dict get $layer_rule $side]} {
    dict incr misses layer
    puts "      $name on $layer, planned [dict get $layer_rule $side]"
  }
  if {$side in {west east} && [$box yMin] < $stack_high + $halo_dbu} {
    dict incr misses strip
    puts "      $name at y [um $y] is below the north strip"
  }
  if {$side eq "north" && abs($x - $centre) > 0.25 * [$die dx]} {
    dict incr misses north
    puts "      $name at x [um $x] is outside the north centre"
  }
  if {[regexp {^(exp|wb)_(data|mask)\[(\d+)\]$} $name -> - kind bit]} {
    set thread [expr {$kind eq "data" ? $bit / 32 : $bit}]
    lassign [expr {$thread < 8 ? $region_west : $region_east}] low high
    if {$x < $low || $x > $high} {
      dict incr misses half
      puts "      $name at x [um $x] is not under the region of thread $thread"
    }
  }
}
check pins/sides [expr {[dict get $misses side] == 0}] \
  "[dict get $misses side] pins off their planned edge"
check pins/layers [expr {[dict get $misses layer] == 0}] \
  "[dict get $misses layer] pins off their planned layers"
check pins/north_strip [expr {[dict get $misses strip] == 0}] \
  "[dict get $misses strip] west or east pins below the north strip"
check pins/north_centre [expr {[dict get $misses north] == 0}] \
  "[dict get $misses north] north pins outside the centre half"
check pins/thread_halves [expr {[dict get $misses half] == 0}] \
  "[dict get $misses half] export or writeback pins outside their thread half"
if {[dict exists $pins clk]} {
  set clk_x [lindex [dict get $pins clk] 2]
  check pins/clk_middle [expr {abs($clk_x - $centre) <= 0.048 * $dbu}] \
    "clk at x [um $clk_x], die centre [um $centre]"
} else {
  check pins/clk_middle 0 "no clk pin"
}
set mismatched 0
set pairs 0
dict for {name entry} $pins {
  if {![regexp {^(pass|ring)_in_} $name]} {
    continue
  }
  incr pairs
  set partner [string map {_in_ _out_} $name]
  if {![dict exists $pins $partner]} {
    incr mismatched
    puts "      $name has no $partner"
    continue
  }
  lassign $entry - layer - y
  lassign [dict get $pins $partner] - partner_layer - partner_y
  if {$layer ne $partner_layer || $y != $partner_y} {
    incr mismatched
    puts "      $name $layer y [um $y] against $partner $partner_layer y [um $partner_y]"
  }
}
check pins/west_east_offsets [expr {$pairs > 0 && $mismatched == 0}] \
  "$mismatched of $pairs west inputs without their east output at the same offset and layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock port that reaches a clock net through repeaters and clock gates,
# remembered for each net
set clock_ports {}
proc clock_port {inst} {
  global clock_ports
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return none
  }
  set start [$net getName]
  if {[dict exists $clock_ports $start]} {
    return [dict get $clock_ports $start]
  }
  set port none
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match *dbBTerm* $driver]} {
      set port [$driver getName]
      break
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[repeater $source]} {
      set net NULL
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      set port "logic [$source getName]"
      break
    }
  }
  dict set clock_ports $start $port
  return $port
}

proc first_stage {inst} {
  if {![regexp {^(.*u_sync.*)stage} [$inst getName] -> prefix]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return 1
    }
    set source [$driver getInst]
    if {![repeater $source]} {
      return [expr {![string match ${prefix}stage* [$source getName]]}]
    }
    set net NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 1
}

# Scan inputs and scan outputs reached from a net through repeaters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[repeater $inst]} {
        lappend queue [output_net $inst]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    incr plain_flops
  }
}
check scan/replaced [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, $plain_flops flops without scan"

set chain_clock {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 ring_clk}
dict for {chain clock} $chain_clock {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check scan/chain_$chain 0 "scan_in\[$chain\] is missing or open"
    continue
  }
  set loads [scan_loads [$bterm getNet]]
  set length 0
  set domains {}
  set last NULL
  set problem ""
  while {1} {
    if {[llength $loads] != 1} {
      set problem "branches to [llength $loads] scan loads after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {![string match *dbInst* $load]} {
      if {$load ne "scan_out\[$chain\]"} {
        set problem "ends on port $load"
      }
      break
    }
    if {![dict exists $scan_flops [$load getName]] || [dict get $scan_flops [$load getName]]} {
      set problem "reaches [$load getName] twice or off the scan flops"
      break
    }
    dict set scan_flops [$load getName] 1
    dict incr domains [clock_port $load]
    incr length
    set last $load
    set loads [scan_loads [[$last findITerm QN] getNet]]
  }
  set detail "$length flops"
  if {$problem ne ""} {
    check scan/chain_$chain 0 "$detail, $problem"
    continue
  }
  check scan/chain_$chain [expr {$length > 0}] \
    "$detail from scan_in\[$chain\] to scan_out\[$chain\]"
  check scan/chain_${chain}_domain [expr {[dict keys $domains] eq [list $clock]}] \
    "clocks [join [dict keys $domains] {, }], planned $clock"
  if {$last ne "NULL"} {
    check scan/chain_${chain}_end [expr {![first_stage $last]}] \
      "ends on [$last getName]"
  }
}
set off_chain [llength [lsearch -all [dict values $scan_flops] 0]]
check scan/coverage [expr {$off_chain == 0}] "$off_chain scan flops on no chain"

# ----------------------------------------------------------------------------
# Netlist names
# ----------------------------------------------------------------------------
# Verilog keeps nets and instances in one name space, so a net named like an
# instance makes the written netlist unreadable.
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
check netlist/names [expr {[llength $clashes] == 0}] \
  "[llength $clashes] nets named like an instance[expr {[llength $clashes] ? \
   " (first [lindex $clashes 0])" : ""}]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set high_pins 0
set supply_top {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        incr high_pins
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_top [$bterm getName] $layer 1
      }
    }
  }
}
check routing/pins [expr {$high_pins == 0}] "$high_pins pin shapes on M8 or M9"
foreach net {VDD VSS} {
  set found [expr {[dict exists $supply_top $net] ? [dict keys [dict get $supply_top $net]] : {}}]
  check routing/${net}_pins [expr {$found eq "M7"}] \
    "supply pins of $net on [expr {[llength $found] ? [join $found {, }] : {no layer}}], planned M7"
}
set high_supply 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
        incr high_supply
      }
    }
  }
}
check routing/supply_wires [expr {$high_supply == 0}] "$high_supply supply shapes on M8 or M9"
# The M7 straps end 2.16 um above the south edge over the writeback pins
# (pdn.tcl), so that the pins' wires can leave on M7.
set clear [expr {round(2.16 * $dbu)}]
set reach [expr {round(1.0 * $dbu)}]
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] == [$die yMin]} {
        lappend south_pins [list [expr {[$box xMin] - $reach}] [$die yMin] [expr {[$box xMax] + $reach}] \
                              [expr {[$die yMin] + $clear}]]
      }
    }
  }
}
set strap_hits 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      set shape [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      foreach pin $south_pins {
        if {[overlaps $shape $pin]} {
          incr strap_hits
          break
        }
      }
    }
  }
}
check routing/south_pin_clear [expr {[llength $south_pins] > 0 && $strap_hits == 0}] \
  "$strap_hits M7 strap shapes within 1 um of a south M7 pin and 2.16 um of the edge,\
   [llength $south_pins] such pins"
set high_guides 0
set guided 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    incr guided
    if {[[$guide getLayer] getName] in {M8 M9}} {
      incr high_guides
    }
  }
}
check routing/signal_guides [expr {$high_guides == 0}] \
  "$high_guides of $guided route guides on M8 or M9"

puts "check_floorplan: $failures of $checks checks failed"
if {$failures} {
  exit 1
}
