# ============================================================================
# scan_stitch.tcl: Quinebaug-CRF scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global-placement trials undone (place_pre.tcl)
# ----------------------------------------------------------------------------
# Density caps are partial blockages, which the detailed placer would take
# as full ones (DPL-0036). Lane regions bind the global placement only: the
# buffers that repair and the clock tree add later join no group. The
# pin-escape keep-outs, taken out with the lane regions, are put back from
# the plan, as macros.tcl made them, ahead of legalization.
set crf_undone 0
foreach crf_blockage [$block getBlockages] {
  if {[$crf_blockage getMaxDensity] > 0.0 && [$crf_blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $crf_blockage
    incr crf_undone
  }
}
foreach crf_group [$block getGroups] {
  odb::dbGroup_destroy $crf_group
  incr crf_undone
}
foreach crf_region [$block getRegions] {
  odb::dbRegion_destroy $crf_region
}
if {$::env(CRF_LANE_REGIONS)} {
  source [file join [file dirname [info script]] plan.tcl]
  dict for {crf_key crf_keepout} [crf::pin_keepouts $block [crf::srams $block]] {
    lassign $crf_keepout crf_x1 crf_y1 crf_x2 crf_y2
    odb::dbBlockage_create $block [crf::dbu $block $crf_x1] [crf::dbu $block $crf_y1] \
      [crf::dbu $block $crf_x2] [crf::dbu $block $crf_y2]
    incr crf_undone
  }
}
puts "scan_stitch.tcl: $crf_undone density caps, lane groups and keep-outs undone or put back"

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
proc crf_driver {net} {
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

proc crf_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc crf_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Clock port and polarity that reach a clock net through buffers,
# inverters and clock gates
proc crf_clock_of {net} {
  set inverted 0
  set start [$net getName]
  while {1} {
    if {$net eq "NULL"} {
      error "clock net $start is open"
    }
    set driver [crf_driver $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    if {[string match *dbBTerm* $driver]} {
      return [list [$driver getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[crf_is_repeater $inst]} {
      if {[string match *INV* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[crf_input_pin $inst] getNet]
    } else {
      error "clock net $start comes from $master [$inst getName]"
    }
  }
}

# The first stage of a synchronizer is one whose D does not come from a
# stage of the same synchronizer.
proc crf_first_stage {inst} {
  set name [$inst getName]
  if {![regexp {^(.*u_sync.*)stage} $name -> prefix]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [crf_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return 1
    }
    set source [$driver getInst]
    if {[crf_is_repeater $source]} {
      set net [[crf_input_pin $source] getNet]
      continue
    }
    return [expr {![string match ${prefix}stage* [$source getName]]}]
  }
  return 1
}

proc crf_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------
# Serpentine in bins of bin_height: down the western half of a band and back
# up the eastern half, so that each chain starts and ends at the north edge.
proc crf_serpentine {entries bin_height downward} {
  set bins {}
  foreach entry $entries {
    dict lappend bins [expr {[lindex $entry 2] / $bin_height}] $entry
  }
  set keys [lsort -integer [dict keys $bins]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bins $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc crf_chains {entries count bin_height} {
  set sorted [lsort -integer -index 1 $entries]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $sorted [expr {$chain * $total / $count}] \
                [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [crf_serpentine [lrange $band 0 [expr {$half - 1}]] $bin_height 1]
    lappend order {*}[crf_serpentine [lrange $band $half end] $bin_height 0]
    lappend chains $order
  }
  return $chains
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
# Flops are grouped by clock net first, so that each net is traced once.
set by_net {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has an open clock pin"
  }
  dict lappend by_net [$net getName] $inst
}
set domains {}
dict for {name insts} $by_net {
  lassign [crf_clock_of [$block findNet $name]] port inverted
  foreach inst $insts {
    set falling [expr {$inverted != [string match SDFL* [[$inst getMaster] getName]]}]
    lassign [crf_centre $inst] x y
    dict lappend domains [list $port [expr {$falling ? "fall" : "rise"}]] \
      [list $inst $x $y [crf_first_stage $inst]]
  }
}
foreach clock [dict keys $domains] {
  if {$clock ni {{clk rise} {ring_clk rise}}} {
    error "[llength [dict get $domains $clock]] scan flops on [join $clock { }], which has no chain"
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has only QN, so the shifted data inverts at every flop of a chain.
proc crf_output_net {inst index} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_$index"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# A port buffer at the pin, from net to a new net that is returned. The
# flow buffers ports before stitching, when scan_in has no load and scan_out
# is tied, so the scan ports get their buffers here.
proc crf_port_buffer {block bterm net} {
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
                ${name}_buffer]
  set output [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set pin [$bterm getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] \
                      [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $output
}

# The net that scan_in reaches, past a port buffer
proc crf_scan_input {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [crf_is_repeater [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  if {[llength $loads]} {
    error "$name already drives [llength $loads] pins"
  }
  return [crf_port_buffer $block $bterm $net]
}

# scan_out is tied low in the RTL: the tie, found past any port buffer, gives
# way to the chain's last flop.
proc crf_scan_output {block name net} {
  set bterm [$block findBTerm $name]
  set load $bterm
  set tied [$bterm getNet]
  while {1} {
    set driver [crf_driver $tied]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      error "$name has no tie to replace"
    }
    set inst [$driver getInst]
    if {[crf_is_repeater $inst]} {
      set load [crf_input_pin $inst]
      set tied [$load getNet]
      continue
    }
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "$name is driven by [$inst getName], not a tie"
    }
    break
  }
  if {$load eq $bterm} {
    $bterm disconnect
    set buffered [crf_port_buffer $block $bterm $net]
    $bterm connect $buffered
  } else {
    $load connect $net
  }
  if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tied
  }
}

set bin_height [expr {5 * [$block getDbUnitsPerMicron]}]
set link 0
puts "Scan chains"
foreach {clock ports count} {{clk rise} {0 1 2 3 4 5 6 7} 8 {ring_clk rise} {8} 1} {
  if {![dict exists $domains $clock]} {
    error "no scan flop on [lindex $clock 0]"
  }
  foreach port $ports order [crf_chains [dict get $domains $clock] $count $bin_height] {
    if {![llength $order]} {
      error "chain $port is empty"
    }
    # No chain may end on a synchronizer's first stage.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [lindex $order $last 3]} {
      incr last -1
    }
    if {$last < 0} {
      error "chain $port holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set net [crf_scan_input $block scan_in\[$port\]]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set net [crf_output_net $inst [incr link]]
    }
    crf_scan_output $block scan_out\[$port\] $net
    puts [format "  chain %d  %-8s %6d flops, ends on %s" $port [lindex $clock 0] \
            [llength $order] [[lindex $order end 0] getName]]
  }
}

# ----------------------------------------------------------------------------
# Supplies of the port buffers
# ----------------------------------------------------------------------------
# ORFS connects supplies again only in its final report, so the port buffers
# that this stage adds would stay unconnected until then.
global_connect
