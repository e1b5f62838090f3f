# ============================================================================
# scan_dump.tcl: netlist and traced scan chains of a database
# ============================================================================

foreach name {SCAN_DB SCAN_NETLIST SCAN_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(SCAN_DB) holds no block"
}

# Taps, fillers and decaps have no signal pin and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
# A net named like an instance is illegal Verilog, and older clock-tree
# hooks made such pairs. The copy written here renames those nets, and the
# count is printed, since the database itself keeps the clash.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "scan_dump: $renamed nets named like an instance, renamed in the simulated netlist"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

# ----------------------------------------------------------------------------
# Link tracing
# ----------------------------------------------------------------------------
proc is_repeater {inst} {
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

# Scan inputs and scan outputs that a net reaches through repeaters, each
# with the number of inverters passed on the way
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverters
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
        lappend found [list $inst $inverters]
      } elseif {[is_repeater $inst]} {
        set step [string match *INV* [[$inst getMaster] getName]]
        lappend queue [list [output_net $inst] [expr {$inverters + $step}]]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list [$bterm getName] $inverters]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
if {![dict size $scan_flops]} {
  error "no scan flop in $::env(SCAN_DB)"
}

set out [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < 9} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_in\[$chain\] is missing or open"
  }

  set order {}
  set parity 0
  set loads [scan_loads [$bterm getNet]]
  while {1} {
    if {![llength $loads]} {
      error "chain $chain is open after [llength $order] flops"
    }
    if {[llength $loads] > 1} {
      error "chain $chain branches to [llength $loads] scan loads after [llength $order] flops"
    }
    lassign [lindex $loads 0] load inverters
    set parity [expr {($parity + $inverters) % 2}]
    if {![string match *dbInst* $load]} {
      if {$load ne "scan_out\[$chain\]"} {
        error "chain $chain ends on $load"
      }
      break
    }
    set name [$load getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      error "chain $chain reaches $name twice or off the scan flops"
    }
    dict set scan_flops $name 1

    # ASAP7 scan flops have only QN, so every flop inverts the shifted bit.
    set output [$load findITerm QN]
    if {$output eq "NULL"} {
      set output [$load findITerm Q]
    } else {
      set parity [expr {!$parity}]
    }
    if {$output eq "NULL"} {
      error "$name has neither Q nor QN"
    }
    lappend order [list $name [[$load getMaster] getName]]
    set loads [scan_loads [$output getNet]]
  }

  puts $out "chain $chain [llength $order] $parity"
  set position 0
  foreach entry $order {
    puts $out "flop $chain $position [lindex $entry 0] [lindex $entry 1]"
    incr position
  }
}

set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
puts $out "unchained $unchained"

# ----------------------------------------------------------------------------
# Masters for the cell models
# ----------------------------------------------------------------------------
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $physical} {
    dict incr masters $master
  }
}
foreach master [lsort [dict keys $masters]] {
  puts $out "master $master [dict get $masters $master]"
}
close $out
