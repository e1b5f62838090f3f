# ============================================================================
# pdn_release.tcl: Quinebaug-CRF temporary M6 and M7 covers removed after pdngen
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

# two M6 obstructions over each SRAM, below and above its M6 window, and one
# M7 obstruction over each group of south M7 pins
set expected [expr {2 * [dict size [crf::srams $block]]}]
set removed 0
set removed_m7 0
foreach obstruction [$block getObstructions] {
  set layer [[[$obstruction getBBox] getTechLayer] getName]
  if {$layer eq "M6"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  } elseif {$layer eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr removed_m7
  }
}
if {$removed != $expected} {
  error "expected $expected temporary M6 obstructions over the SRAMs, found $removed"
}
if {$removed_m7 == 0} {
  error "expected temporary M7 obstructions over the south pins, found none"
}
puts "pdn_release.tcl: $removed M6 and $removed_m7 M7 temporary obstructions removed"
