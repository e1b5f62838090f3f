# ============================================================================
# place_pre.tcl: Quinebaug-CRF constraints for the global placement only
# ============================================================================
# Sourced ahead of the global placement (PRE_GLOBAL_PLACE_TCL). Two trials
# stand here behind switches, both off in the flow (config.mk), so that the
# runs that judged them can be built again from this checkout:
#   CRF_DENSITY_CAPS = 1  partial blockages over the north strip at column C
#                         and region E's west edge (plan.tcl, crf::density_caps;
#                         run 32)
#   CRF_LANE_REGIONS = 1  lanes 0 to 3 bound to a band of region W and lanes 4
#                         to 7 to a band of region E (crf::lane_cones and
#                         crf::ex_band; runs 34 and 35)
# scan_stitch.tcl undoes both once the global placement is done.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

if {$::env(CRF_DENSITY_CAPS)} {
  dict for {name cap} [crf::density_caps $block] {
    lassign $cap x1 y1 x2 y2 percent
    set blockage [odb::dbBlockage_create $block [crf::dbu $block $x1] [crf::dbu $block $y1] \
                    [crf::dbu $block $x2] [crf::dbu $block $y2]]
    $blockage setMaxDensity $percent
    puts [format "place_pre.tcl: density cap %-9s %.3f %.3f %.3f %.3f at most %d%%" \
            $name $x1 $y1 $x2 $y2 $percent]
  }
} else {
  puts "place_pre.tcl: no density caps (CRF_DENSITY_CAPS = 0)"
}

if {$::env(CRF_LANE_REGIONS)} {
  set cones [crf::lane_cones $block]
  foreach {name lanes} [list ex_west $crf::lanes_west ex_east $crf::lanes_east] {
    set cells {}
    set area 0.0
    foreach lane $lanes {
      foreach inst [dict get $cones $lane] {
        lappend cells $inst
        set master [$inst getMaster]
        set area [expr {$area + [crf::um $block [$master getWidth]] \
                          * [crf::um $block [$master getHeight]]}]
      }
    }
    lassign [crf::ex_band $block $name $area] x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [crf::dbu $block $x1] [crf::dbu $block $y1] \
      [crf::dbu $block $x2] [crf::dbu $block $y2]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
      $group addInst $inst
    }
    puts [format "place_pre.tcl: %s lanes %s, %d cells, %.1f um2 in %.3f %.3f %.3f %.3f" \
            $name [join $lanes ,] [llength $cells] $area $x1 $y1 $x2 $y2]
  }
  # The placer counts every placement blockage of the core as fixed area
  # inside each region (GPL-0301 at 192% with the 1,138 um2 of keep-outs), so
  # the keep-outs are taken out here and put back by scan_stitch.tcl.
  set count 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0.0} {
      odb::dbBlockage_destroy $blockage
      incr count
    }
  }
  puts "place_pre.tcl: $count pin-escape keep-outs taken out for the global placement"
} else {
  puts "place_pre.tcl: no lane regions (CRF_LANE_REGIONS = 0)"
}
