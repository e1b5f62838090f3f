#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh: scan shift simulation of a laid-out crf database
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/scan"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
netlist=""
seed=1
threads=4
start=$SECONDS

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

usage="usage: scan_shift.sh [--netlist FILE] [--build DIR] [--seed N] DATABASE"
database=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist|--build|--seed) [ $# -ge 2 ] || fail "$1 needs a value ($usage)" ;;
  esac
  case "$1" in
    --netlist) netlist="$2"; shift 2 ;;
    --build)   build="$2"; shift 2 ;;
    --seed)    seed="$2"; shift 2 ;;
    -*)        fail "unknown option $1 ($usage)" ;;
    *)         [ -z "$database" ] || fail "more than one database ($usage)"
               database="$1"; shift ;;
  esac
done
[ -n "$database" ] || fail "no database given ($usage)"
[ -f "$database" ] || fail "no database $database"
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
[[ "$seed" =~ ^[0-9]+$ ]] || fail "seed $seed is not a number"

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------
for tool in openroad yosys verilator make awk timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

icg_model="$root/rtl/model/ICGx1_ASAP7_75t_L.sv"
sram_model="$root/rtl/model/fakeram7_64x256.sv"
testbench="$root/scripts/scan_shift_tb.sv"
for file in "$icg_model" "$sram_model" "$testbench" "$root/scripts/scan_dump.tcl" \
            "$root/flow/config.mk"; do
  [ -f "$file" ] || fail "missing source $file"
done
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
fi

mkdir -p "$build" || fail "cannot create $build"
build=$(cd "$build" && pwd)
rm -rf "$build/obj"
for file in netlist.v chains.txt cells.v cells.ys dump.log libraries.log cells.log verilator.log \
            run.log; do
  rm -f "$build/$file"
done

# ----------------------------------------------------------------------------
# Netlist and chains from the database
# ----------------------------------------------------------------------------
step=$SECONDS
SCAN_DB="$database" SCAN_NETLIST="$build/netlist.v" SCAN_CHAINS="$build/chains.txt" \
  timeout 600 openroad -exit -no_init -threads "$threads" "$root/scripts/scan_dump.tcl" \
  > "$build/dump.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "netlist dump timed out ($build/dump.log)"
if [ $status -ne 0 ] || grep -q '^\[ERROR' "$build/dump.log"; then
  grep -m 5 -i 'error' "$build/dump.log"
  fail "netlist dump failed ($build/dump.log)"
fi
[ -s "$build/netlist.v" ] || fail "no netlist written from $database"
[ -s "$build/chains.txt" ] || fail "no chain list written from $database"
[ -n "$netlist" ] || netlist="$build/netlist.v"
dump_time=$((SECONDS - step))

# Every line of the chain list must parse, and every chain must be complete.
plusargs=$(awk -v chains=9 '
  $1 == "chain" && NF == 4 && $2 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ && $4 ~ /^[01]$/ {
    if ($2 in length_of) { print "chain " $2 " listed twice"; bad = 1; exit }
    length_of[$2] = $3; parity_of[$2] = $4; next
  }
  $1 == "flop" && NF == 5 && $2 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ {
    if ($3 != count[$2] + 0) { print "flop " $4 " out of order in chain " $2; bad = 1; exit }
    count[$2]++; flops++; next
  }
  $1 == "unchained" && NF == 2 && $2 ~ /^[0-9]+$/ { unchained = $2; seen_unchained = 1; next }
  $1 == "master" && NF == 3 && $3 ~ /^[0-9]+$/ { next }
  { print "unparsed line " NR ": " $0; bad = 1; exit }
  END {
    if (bad) { exit 1 }
    if (!seen_unchained) { print "no count of unchained flops"; exit 1 }
    if (unchained != 0) { print unchained " scan flops on no chain"; exit 1 }
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in length_of)) { print "chain " chain " missing"; exit 1 }
      if (length_of[chain] == 0) { print "chain " chain " holds no flop"; exit 1 }
      if (count[chain] + 0 != length_of[chain]) {
        print "chain " chain " lists " count[chain] + 0 " of " length_of[chain] " flops"; exit 1
      }
      printf "+length%d=%d +parity%d=%d ", chain, length_of[chain], chain, parity_of[chain]
    }
    for (chain in length_of) {
      if (chain + 0 >= chains) { print "chain " chain " has no scan port"; exit 1 }
    }
    printf "\n"
  }' "$build/chains.txt") || fail "chain list: $plusargs ($build/chains.txt)"
flop_count=$(awk '$1 == "flop"' "$build/chains.txt" | wc -l)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The Liberty list comes from the flow itself, so the models follow its
# threshold voltages and corner. The SRAM and clock gate take the project's
# own models instead.
step=$SECONDS
libraries=$(make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" \
              WORK_HOME="$build" print-LIB_FILES 2> "$build/libraries.log" \
              | sed -n 's/^LIB_FILES: *//p')
[ -n "$libraries" ] || fail "cannot read LIB_FILES from the flow ($build/libraries.log)"

masters=$(awk '$1 == "master" && $2 !~ /^fakeram7_64x256$|^ICGx[0-9]+_ASAP7_75t_[A-Z]+$/ { print $2 }' \
            "$build/chains.txt")

# Every clock-gate size that the resizer chose shares the x1 model.
awk '$1 == "master" && $2 ~ /^ICGx[0-9]+_ASAP7_75t_[A-Z]+$/ && $2 != "ICGx1_ASAP7_75t_L" {
  printf "module %s (input CLK, input ENA, input SE, output GCLK);\n", $2
  printf "  ICGx1_ASAP7_75t_L u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
  printf "endmodule\n"
}' "$build/chains.txt" > "$build/icg_sizes.v"
for library in $libraries; do
  [ -f "$library" ] || fail "missing Liberty file $library"
done
{
  for library in $libraries; do
    case "$(basename "$library")" in
      fakeram7_*) ;;
      *)          echo "read_liberty -ignore_miss_func $library" ;;
    esac
  done
  echo "select" $masters
  echo "write_verilog -noattr -selected $build/cells.v"
} > "$build/cells.ys"

timeout 300 yosys -q -l "$build/cells.log" -s "$build/cells.ys" > /dev/null 2>&1
status=$?
[ $status -ne 124 ] || fail "cell models timed out ($build/cells.log)"
[ $status -eq 0 ] || fail "cell models failed ($build/cells.log)"

# A cell that read_liberty skipped has no module, so every master is looked up.
missing=$(awk '
  FNR == NR && $1 == "module" { sub(/\(.*/, "", $2); defined[$2] = 1; next }
  FNR != NR && $1 == "master" && !($2 in defined) && $2 !~ /^fakeram7_64x256$|^ICGx[0-9]+_ASAP7_75t_[A-Z]+$/ {
    print $2
  }' "$build/cells.v" "$build/chains.txt")
[ -z "$missing" ] || fail "no model for $(echo $missing)"
model_time=$((SECONDS - step))

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# C++ optimization is off because compiling the flat netlist costs far more
# than the few thousand cycles that run.
step=$SECONDS
timeout 1800 verilator --binary --timing -j "$threads" --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Mdir "$build/obj" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$build/cells.v" "$build/icg_sizes.v" "$icg_model" "$sram_model" "$netlist" "$testbench" \
  > "$build/verilator.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "Verilator build timed out ($build/verilator.log)"
if [ $status -ne 0 ] || [ ! -x "$build/obj/Vscan_shift_tb" ]; then
  grep -m 10 '%Error' "$build/verilator.log"
  fail "Verilator build failed ($build/verilator.log)"
fi
build_time=$((SECONDS - step))

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
step=$SECONDS
timeout 300 "$build/obj/Vscan_shift_tb" +seed="$seed" $plusargs > "$build/run.log" 2>&1
status=$?
run_time=$((SECONDS - step))
[ $status -ne 124 ] || fail "simulation timed out ($build/run.log)"
[ $status -eq 0 ] || fail "simulation exited with status $status ($build/run.log)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Lines from the testbench start with "scan:", and Verilator's own report
# lines with "- ". Anything else is a failure.
report=$(awk -v chains=9 '
  BEGIN {
    printf "%-6s %-9s %7s %7s %9s %7s %9s %7s  %s\n", "chain", "clock", "traced", "parity",
           "measured", "parity", "compared", "errors", "verdict"
  }
  /^scan: chain / && NF == 13 && $5 == "traced" && $7 == "measured" && $9 == "compared" \
    && $11 == "errors" && $13 ~ /^(pass|fail)$/ {
    if ($3 in verdict) { problem = "chain " $3 " reported twice"; next }
    split($6, traced, "/")
    measured_length = $8
    measured_parity = "-"
    if ($8 != "none") {
      split($8, measured, "/")
      measured_length = measured[1]
      measured_parity = measured[2]
    }
    verdict[$3] = toupper($13)
    printf "%-6s %-9s %7s %7s %9s %7s %9s %7s  %s\n", $3, $4, traced[1], traced[2],
           measured_length, measured_parity, $10, $12, verdict[$3]
    if ($13 != "pass") { failed++ }
    next
  }
  /^scan: result (pass|fail)$/ && NF == 3 { result = $3; next }
  /^scan: error: / { problem = substr($0, 14); next }
  /^- / { next }
  { problem = "unparsed line " NR ": " $0 }
  END {
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in verdict)) { print "MISSING chain " chain; failed++ }
    }
    if (problem != "") { print "ERROR " problem; exit 1 }
    if (result == "") { print "ERROR no result line"; exit 1 }
    if (failed || result != "pass") { exit 1 }
  }' "$build/run.log")
status=$?
printf '%s\n' "$report" | sed 's/^/scan_shift: /'

summary="database $database, netlist $netlist"
echo "scan_shift: dump $dump_time s, models $model_time s, build $build_time s," \
     "run $run_time s, total $((SECONDS - start)) s"
[ $status -eq 0 ] || fail "$summary ($build/run.log)"
echo "scan_shift: PASS (9 chains, $flop_count flops, $summary)"
