# ============================================================================
# tap_trim.tcl: Quinebaug-CRF SRAM clock taps trimmed in the ECO
# ============================================================================

# Each SRAM tap is balanced on placement estimates, and a tap whose long wire
# down the column comes out shorter than estimated clocks its SRAM early (run
# 29 at global route: bank3_lo at 242.8 ps against 279.4 to 297.2 ps for the
# rest, which set the skew). A tap is trimmed with delay buffers in front of
# it towards the same 40 ps lead on the registers' mean arrival that the tree
# aims at. The ECO times the design first, calls this inside its incremental
# global route, and legalizes and routes after. The buffers go in through the
# resizer, which keeps the new nets' parasitics consistent for the repair
# (buffers made directly in the database stopped repair_design with EST-0104).

proc crf_clock_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\mclk \^ \(clock prop} [$path tag]]} {
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "tap_trim.tcl: no propagated clk arrival at [get_full_name $pin]"
  }
  return $latest
}

proc crf_trim_taps {block label} {
  set lead  40.0
  set step  25.0
  set cell  BUFx4_ASAP7_75t_L
  report_worst_slack -max -digits 1
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [crf_clock_arrival $pin]}]
    incr count
  }
  set aim [expr {$total / $count - $lead}]
  puts [format "$label: clk registers' mean arrival %.1f ps over %d, SRAM aim %.1f ps" \
          [expr {$total / $count}] $count $aim]

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock   [$inst findITerm clk]
    set arrival [crf_clock_arrival [get_pins [$clock getName /]]]
    set tap ""
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap [$iterm getInst]
      }
    }
    if {$tap eq "" || ![string match clk_tap_* [$tap getName]]} {
      error "tap_trim.tcl: the clock pin of [$inst getName] is not driven by a tap"
    }
    set added [expr {max(0, int(round(($aim - $arrival) / $step)))}]
    puts [format "$label: %s at %.1f ps, %d trim buffers" [$tap getName] $arrival $added]
    lassign [$tap getLocation] x y
    for {set index 0} {$index < $added} {incr index} {
      set name [$tap getName]_trim_$index
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$tap getName]/A] \
        -buffer_name $name -net_name ${name}_net \
        -location [list [expr {($x - 600 * ($index + 1)) / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
}
