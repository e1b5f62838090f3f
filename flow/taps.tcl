# ============================================================================
# taps.tcl: Quinebaug-CRF channel rows and taps out of the pin-escape keep-outs
# ============================================================================
# Sourced after the platform's tapcell (POST_TAPCELL_TCL), before the power
# grid. Two edits of the rows that tapcell leaves:
#   1. In the paired column plan with CRF_CHANNEL_ROWS = 0, the row segments
#      in the channels beside columns A and D are removed with their taps and
#      end caps.
#   2. The platform puts a tap every 25 um from each row segment's start and
#      does not see placement blockages, so a tap can land inside a pin-escape
#      keep-out beside an SRAM pin band (macros.tcl), where the detailed
#      placer's check then fails (DPL-0004, 120 taps beside column C with the
#      paired column plan). Each such tap moves along its row to the nearest
#      free site outside the keep-out.

set block [ord::get_db_block]

proc crf_taps_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# ----------------------------------------------------------------------------
# Channel rows
# ----------------------------------------------------------------------------
# In the paired column plan (plan.tcl) columns A and D face channels of their
# own, between A and B and between C and D, which carry the pin escape of A
# and D. With CRF_CHANNEL_ROWS = 0 the row segments that lie inside those
# channels are removed with their taps and end caps, so that no cell is
# placed there and the escape keeps the channel's tracks (run 38, which kept
# them, left 2,966 router violations after seven iterations against run 39's
# 560 without them). A row segment counts as a channel's when it lies wholly
# between the two columns' SRAM edges; the strips above and below the stacks
# span the core and are kept.
set crf_channel_rows [expr {[info exists ::env(CRF_CHANNEL_ROWS)] ? $::env(CRF_CHANNEL_ROWS) : 1}]
set crf_column_plan [expr {[info exists ::env(CRF_COLUMN_PLAN)] ? $::env(CRF_COLUMN_PLAN) : "paired"}]
if {$crf_column_plan eq "paired" && !$crf_channel_rows} {
  set crf_columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend crf_columns [list [$box xMin] [$box xMax]]
    }
  }
  set crf_columns [lsort -unique -integer -index 0 $crf_columns]
  if {[llength $crf_columns] != 4} {
    error "taps.tcl: SRAMs stand in [llength $crf_columns] columns, 4 expected"
  }
  set crf_channels [list \
    [list [lindex $crf_columns 0 1] [lindex $crf_columns 1 0]] \
    [list [lindex $crf_columns 2 1] [lindex $crf_columns 3 0]]]
  set crf_removed_rows {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    foreach channel $crf_channels {
      if {[$rbox xMin] >= [lindex $channel 0] && [$rbox xMax] <= [lindex $channel 1]} {
        lappend crf_removed_rows [list [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax]]
        odb::dbRow_destroy $row
        break
      }
    }
  }
  set crf_removed_cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
      continue
    }
    set box [$inst getBBox]
    foreach rbox $crf_removed_rows {
      if {[$box xMin] >= [lindex $rbox 0] && [$box xMax] <= [lindex $rbox 2]
          && [$box yMin] >= [lindex $rbox 1] && [$box yMax] <= [lindex $rbox 3]} {
        odb::dbInst_destroy $inst
        incr crf_removed_cells
        break
      }
    }
  }
  if {[llength $crf_removed_rows] == 0} {
    error "taps.tcl: CRF_CHANNEL_ROWS = 0, but no row lies in a channel"
  }
  puts "taps.tcl: [llength $crf_removed_rows] channel rows removed with\
        $crf_removed_cells taps and end caps (CRF_CHANNEL_ROWS = 0)"
} else {
  puts "taps.tcl: channel rows kept (CRF_COLUMN_PLAN = $crf_column_plan,\
        CRF_CHANNEL_ROWS = $crf_channel_rows)"
}

# ----------------------------------------------------------------------------
# Taps in the keep-outs
# ----------------------------------------------------------------------------
set crf_keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0.0} {
    set box [$blockage getBBox]
    lappend crf_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set crf_moved 0
foreach inst [$block getInsts] {
  if {![string match TAP_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set tap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keepout $crf_keepouts {
    if {![crf_taps_overlap $tap $keepout]} {
      continue
    }
    set row ""
    foreach candidate [$block getRows] {
      set rbox [$candidate getBBox]
      if {[$rbox yMin] == [$box yMin] && [$rbox xMin] <= [$box xMin] && [$box xMax] <= [$rbox xMax]} {
        set row $candidate
        break
      }
    }
    if {$row eq ""} {
      error "taps.tcl: [$inst getName] stands in no row"
    }
    set rbox [$row getBBox]
    set site [$row getSpacing]
    set width [expr {[$box xMax] - [$box xMin]}]
    set origin [$rbox xMin]
    set left [expr {$origin + (([lindex $keepout 0] - $width - $origin) / $site) * $site}]
    set right [expr {$origin + (([lindex $keepout 2] - $origin + $site - 1) / $site) * $site}]
    if {$left >= $origin} {
      set x $left
    } elseif {$right + $width <= [$rbox xMax]} {
      set x $right
    } else {
      error "taps.tcl: no site outside the keep-out for [$inst getName]"
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr crf_moved
    break
  }
}
puts "taps.tcl: $crf_moved taps moved out of the pin-escape keep-outs"
