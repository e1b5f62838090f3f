# ============================================================================
# taps.tcl: Quinebaug-CRF taps moved out of the pin-escape keep-outs
# ============================================================================
# Sourced after the platform's tapcell (POST_TAPCELL_TCL). The platform puts
# a tap every 25 um from each row segment's start and does not see placement
# blockages, so a tap can land inside a pin-escape keep-out beside an SRAM
# pin band (macros.tcl), where the detailed placer's check then fails
# (DPL-0004, 120 taps beside column C with the paired column plan). Each such
# tap moves along its row to the nearest free site outside the keep-out.

set block [ord::get_db_block]

proc crf_taps_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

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
