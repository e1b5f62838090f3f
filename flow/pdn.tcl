# ============================================================================
# pdn.tcl: Quinebaug-CRF power grid from M1 to M7
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set plan [crf::layout $block]
set srams [crf::srams $block]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid geometry
# ----------------------------------------------------------------------------
# Each SRAM is fed through the M5 straps that cross its M4 pins. M6 pairs
# sit in the halo under each column, in the gap between its two SRAMs and in
# the halo above it, which sets the M6 pitch near 4.4 um. pdngen puts the
# centre of the first strap of a pair at the offset.
set core_low [crf::um $block [[$block getCoreArea] yMin]]
set span [expr {[dict get $plan height] + ($crf::stack_gap + $crf::halo) / 2.0}]
set m6_pitch [format %.3f [expr {$span / round($span / 4.4)}]]
set pair_centre [expr {[dict get $plan south_high] + $crf::halo / 2.0}]
set m6_offset [format %.3f [expr {fmod($pair_centre - 0.192 - $core_low, $m6_pitch)}]]

# ----------------------------------------------------------------------------
# M6 kept off the SRAMs but for one pair across each
# ----------------------------------------------------------------------------
# pdngen cuts its straps around obstructions, so temporary M6 obstructions
# over the SRAMs leave the M6 tracks there to the signals that cross the
# columns. One window in each SRAM lets one pair of the M6 lattice cross it,
# so that its M5 straps are fed at both ends and once between. The window
# stands at the pair nearest the space between the read-data and write-data
# pin bands (crf::m6_window, from the SRAM's lower edge), where fewer nets
# cross the column than beside the bands. pdn_release.tcl
# removes the obstructions once the flow has built the grid.
set m6 [[[ord::get_db] getTech] findLayer M6]
set first_centre [expr {$core_low + $m6_offset + 0.192}]
set window [expr {$crf::m6_pair_width / 2.0 + 0.16}]
dict for {key inst} $srams {
  set box [$inst getBBox]
  set low [crf::um $block [$box yMin]]
  set high [crf::um $block [$box yMax]]
  set k [expr {round(($low + $crf::m6_window - $first_centre) / $m6_pitch)}]
  set centre [expr {$first_centre + $k * $m6_pitch}]
  set below [crf::dbu $block [expr {$centre - $window}]]
  set above [crf::dbu $block [expr {$centre + $window}]]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] $below
  odb::dbObstruction_create $block $m6 [$box xMin] $above [$box xMax] [$box yMax]
  puts [format "  %-9s M6 pair across the SRAM at y %.3f" $key $centre]
}

# ----------------------------------------------------------------------------
# M7 straps kept off the writeback pin field
# ----------------------------------------------------------------------------
# The writeback pins stand on M7 at the south edge, some under the straps'
# own tracks. Straps cut just beside them left the pins' wires no way out on
# M7, and run 40's router kept 91 markers at the five strap pairs over the
# field. A temporary M7 obstruction over each group of those pins ends the
# straps crf::m7_pin_clear above the edge; pdn_release.tcl removes it.
set m7 [[[ord::get_db] getTech] findLayer M7]
set die_low [[$block getDieArea] yMin]
set pin_xs {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] == $die_low} {
        lappend pin_xs [$box xMin] [$box xMax]
      }
    }
  }
}
if {![llength $pin_xs]} {
  error "pdn.tcl: no M7 pin at the south edge"
}
set pin_xs [lsort -integer $pin_xs]
set gap [crf::dbu $block 5.0]
set reach [crf::dbu $block 1.0]
set top [expr {$die_low + [crf::dbu $block $crf::m7_pin_clear]}]
set group_low [lindex $pin_xs 0]
set previous $group_low
foreach x [concat [lrange $pin_xs 1 end] [expr {[lindex $pin_xs end] + 2 * $gap}]] {
  if {$x - $previous > $gap} {
    odb::dbObstruction_create $block $m7 [expr {$group_low - $reach}] $die_low \
      [expr {$previous + $reach}] $top
    puts [format "  M7 straps kept off the south pins from x %.3f to %.3f up to y %.3f" \
            [crf::um $block [expr {$group_low - $reach}]] [crf::um $block [expr {$previous + $reach}]] \
            $crf::m7_pin_clear]
    set group_low $x
  }
  set previous $x
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The standard cells draw their current from the M2 rails, which pdngen joins
# to every M5 strap by a V2, V3 and V4 stack at each crossing, and each stack
# blocks M3 and M4 tracks beside it. The M5 pitch is therefore the widest
# that keeps the SRAMs and the cells within the drop budget.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $crf::m5_pitch -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.88 -offset 2.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays break the kit's 45 nm V6 spacing, so the M6 to
# M7 vias get a wider cut pitch. The M7 straps are the block's supply pins.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $crf::sram_master \
  -halo [lrepeat 4 $crf::halo]
add_pdn_connect -grid sram -layers {M4 M5}
