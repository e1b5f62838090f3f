# ============================================================================
# views.tcl: Quinebaug-CRF Liberty, LEF, netlist and SDC views
# ============================================================================

set root  [file normalize [file join [file dirname [info script]] ..]]
set view  $::env(CRF_VIEW)
set out   $::env(CRF_VIEWS)
set spef  [expr {[info exists ::env(CRF_SPEF)] ? $::env(CRF_SPEF) : ""}]

# The abstract session needs timing only to read the functional SDC.
set corner_libs [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES \
                             abstract WC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $view]} {
  error "CRF_VIEW is $view, not one of [dict keys $corner_libs]"
}
file mkdir $out

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
foreach lib [concat $::env([dict get $corner_libs $view]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(CRF_DB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$spef ne ""} {
  read_spef $spef
} elseif {$routed} {
  error "[ord::get_db_block] is routed: give its extracted SPEF in CRF_SPEF"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "NOTE: no SPEF, parasitics are placement estimates"
}

# ----------------------------------------------------------------------------
# Liberty view of one corner
# ----------------------------------------------------------------------------
if {$view ne "abstract"} {
  read_sdc $root/constraints/crf_view.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name crf_$view -cell_name crf $out/crf_$view.lib
  exit
}

# ----------------------------------------------------------------------------
# Abstract, netlist and SDC
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $out/crf.lef

# Fillers, taps and decaps have no Liberty cell and no signal pin.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[sta::find_liberty_cell [$master getName]] ne "NULL"} {
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/crf.v

set ::clock_tree_built 1
read_sdc $root/constraints/crf_func.sdc
write_sdc -no_timestamp $out/crf.sdc
