# ============================================================================
# prove_last_load.tcl: equivalence proof of the last-row load mutant
# ============================================================================
#
# Run from the project's root:  yosys -c scripts/prove_last_load.tcl
#
# The mutant holds write_enable[3] at 1 where it enters the load enable of the last-written
# row in crf_issue, so the hi half of that row also loads in cycles without a write. The
# collector selects that row only in the cycle after its write, when both versions have just
# loaded it, so no port can tell them apart and no test can catch the mutant. The proof
# compares crf_core with and without it: a bounded check from a start of zeros, then induction
# over every port and flop but that half. PROOF_MODE=const0 (or inv) plants a mutant that
# drops a real load instead, and the proof must then fail. PROOF_OUT names the output folder.

set out build/proof/last_load
if {[info exists ::env(PROOF_OUT)]} {
  set out $::env(PROOF_OUT)
}
set mode const1
if {[info exists ::env(PROOF_MODE)]} {
  set mode $::env(PROOF_MODE)
}
set depth 4
file mkdir $out

# ----------------------------------------------------------------------------
# Core, with the SRAM macros cut out
# ----------------------------------------------------------------------------

set sources {
  rtl/crf_pkg.sv
  rtl/model/ICGx1_ASAP7_75t_L.sv
  rtl/model/fakeram7_64x256.sv
  rtl/crf_clock_gate.sv
  rtl/crf_sram.sv
  rtl/crf_inst_buffer.sv
  rtl/crf_issue.sv
  rtl/crf_regfile.sv
  rtl/crf_collector.sv
  rtl/crf_crossbar.sv
  rtl/crf_lane.sv
  rtl/crf_execute.sv
  rtl/crf_merge.sv
  rtl/crf_export_buffer.sv
  rtl/crf_wb_buffer.sv
  rtl/crf_core.sv
}

yosys read_slang --blackboxed-module fakeram7_64x256 {*}$sources --top crf_core
yosys hierarchy -top crf_core
yosys proc
yosys flatten

# The macros' pins become ports, so both copies see the same read data and every write is
# compared.
yosys expose -evert t:fakeram7_64x256
yosys opt_clean

# Clock gates become enables. Every flop must then be on clk.
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys select -assert-none t:\$dff t:\$dffe %u %ci1:+\[CLK\] t:* %d w:clk %d
yosys memory_map
yosys opt_clean

# ----------------------------------------------------------------------------
# Mutant
# ----------------------------------------------------------------------------

set expression {last_load[m % 2] = last_load[m % 2] || write_enable[m];}
set number 0
set line 0
set file [open rtl/crf_issue.sv]
while {[gets $file text] >= 0} {
  incr number
  if {[string first $expression $text] >= 0} {
    set line $number
  }
}
close $file
if {$line == 0} {
  error "the last-row load enable is not in rtl/crf_issue.sv"
}

yosys tee -q -o $out/enable.il dump a:src=rtl/crf_issue.sv:$line.*
set file [open $out/enable.il]
set found {}
set cell {}
while {[gets $file text] >= 0} {
  if {[regexp {^\s*cell \$logic_or (\S+)} $text -> name]} {
    set cell $name
  } elseif {[string trim $text] eq {connect \B \u_issue.write_enable [3]} && $cell ne {}} {
    lappend found $cell
  } elseif {[string trim $text] eq {end}} {
    set cell {}
  }
}
close $file
if {[llength $found] != 1} {
  error "expected one OR taking write_enable\[3\] on line $line, found [llength $found]"
}
set target [lindex $found 0]

# Only ports and flop outputs are compared, so every internal net gets a private name and
# every flop output a public one.
yosys rename -hide w:* x:* %d t:\$dff t:\$dffe %u %co1:+\[Q\] %d
yosys rename -enumerate -pattern state_% t:\$dff t:\$dffe %u %co1:+\[Q\] w:* %i

yosys rename crf_core gold
yosys copy gold gate
yosys mutate -mode $mode -module gate -cell $target -port B -portbit 0
yosys opt_clean

# The mutant reaches exactly one flop, the hi half of the last-written row, whose contents may
# differ while no operand selects it. That flop is left unmatched. Every port and every other
# flop must be proved equal.
yosys select -set enable gate/c:$target %co*:-\$dff,\$dffe
yosys select -set changed @enable %co1 t:\$dff t:\$dffe %u %i
yosys select -assert-count 1 @changed
yosys select -set unmatched @changed %co1:+\[Q\] w:* %i
yosys select -assert-none @unmatched x:* %i
yosys tee -q -o $out/unmatched.txt select -list @unmatched
set file [open $out/unmatched.txt]
set names [string map {gate/ {}} [read $file]]
close $file
if {[llength $names] != 1} {
  error "expected one unmatched flop output, found: $names"
}
set file [open $out/blacklist.txt w]
puts $file $names
close $file

# ----------------------------------------------------------------------------
# Base: equal for the first cycles from a start of zeros
# ----------------------------------------------------------------------------

yosys equiv_make -blacklist $out/blacklist.txt -make_assert gold gate base
yosys sat -verify -prove-asserts -set-init-zero -seq $depth -timeout 3600 base
yosys delete base

# ----------------------------------------------------------------------------
# Step: equal for depth cycles implies equal in the next
# ----------------------------------------------------------------------------

yosys equiv_make -blacklist $out/blacklist.txt gold gate equiv
yosys equiv_struct equiv
yosys equiv_simple equiv
yosys equiv_induct -seq $depth equiv
yosys tee -o $out/status.txt equiv_status equiv
yosys equiv_status -assert equiv
