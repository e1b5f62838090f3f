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

if {$spef eq "" && $routed} {
  error "[ord::get_db_block] is routed: give its extracted SPEF in CRF_SPEF"
}
if {$spef eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  puts "NOTE: no SPEF, parasitics are placement estimates"
}

proc apply_parasitics {spef} {
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}

apply_parasitics $spef

# ----------------------------------------------------------------------------
# Liberty view of one corner
# ----------------------------------------------------------------------------
if {$view ne "abstract"} {
  set work $out/model_$view
  set python [expr {[info exists ::env(CRF_PYTHON)] ? $::env(CRF_PYTHON) : "python3"}]
  set arcs $root/scripts/view_arcs.py
  file delete -force $work $out/crf_$view.lib $out/crf_${view}_early.lib
  file mkdir $work

  read_sdc $root/constraints/crf_view.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name crf_$view -cell_name crf $work/crf_$view.lib

  # write_timing_model keeps only the latest arrival and tabulates the driving
  # cell without the port's wire, so every output is timed again at each load
  # of the model's axis, and the late and early views take those figures.
  set loads [exec $python $arcs loads $work/crf_$view.lib]
  set clock_pins {}
  foreach clock [all_clocks] {
    dict set clock_pins [get_name $clock] [get_full_name [get_property $clock sources]]
  }

  set sweep [open $work/sweep.txt w]
  foreach load $loads {
    # A set_load that follows the parasitics is timed without the port's
    # wire, so the parasitics are made again at every load.
    set_load $load [all_outputs]
    apply_parasitics $spef
    sta::worst_slack_cmd max

    foreach port [all_outputs] {
      set name [get_full_name $port]
      set pin [sta::find_pin $name]
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        foreach side {max min} {
          set slew [get_property $pin slew_${side}_$edge]
          set worst {}
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src} [$path tag] \
                    -> clock mark]} {
              error "$name: path tag not understood: [$path tag]"
            }
            set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set launch [[sta::find_clock $clock] time $clock_edge]
            set arrival [expr {([$path arrival] - $launch) * 1e12}]
            set key [list [dict get $clock_pins $clock] $clock_edge]
            if {![dict exists $worst $key]
                || ($side eq "max" && $arrival > [dict get $worst $key])
                || ($side eq "min" && $arrival < [dict get $worst $key])} {
              dict set worst $key $arrival
            }
          }
          $paths finish
          dict for {key arrival} $worst {
            puts $sweep [format "%s %s %s %s %s %s %.5f %.5f" $name {*}$key $edge $side \
                           $load $arrival $slew]
          }
        }
      }
    }
  }
  puts $sweep END
  close $sweep

  exec $python $arcs rewrite $work/crf_$view.lib $work/sweep.txt \
    $out/crf_$view.lib $out/crf_${view}_early.lib >@stdout
  exit
}

# ----------------------------------------------------------------------------
# Abstract, netlist and SDC
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $out/crf.lef

# The abstract names its generator in a header of comments.
set handle [open $out/crf.lef r]
set lef [read $handle]
close $handle
set handle [open $out/crf.lef w]
puts $handle "# crf.lef: LEF abstract of the crf macro. Generated file, written by"
puts $handle "# scripts/views.tcl (write_abstract_lef -bloat_occupied_layers on the final"
puts $handle "# database) from `make views`. Do not edit: rebuild it."
puts -nonewline $handle $lef
close $handle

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
