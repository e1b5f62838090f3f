#!/usr/bin/env bash
# ============================================================================
# bad_inputs.sh: the own checks run once each on a bad input, and must fail
# ============================================================================
# Needs the final database, the scan build of `make scan-sim` and the views of
# `make views`. Each bad input is made in build/bad from the good one:
#   xcheck     RTL whose export valid register has no reset
#   scan-sim   the scan netlist with one flop's scan input of chain 3 tied low
#   row-check  the FF early view with 200 ps more hold on pass_in_data[0]
# The script passes only if every check fails on its bad input.
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
bad="$root/build/bad"
database="$root/build/flow/results/asap7/crf/base/6_final.odb"
netlist="$root/build/scan/netlist.v"
chains="$root/build/scan/chains.txt"
views="$root/build/views/base"
python=${PYTHON:-/usr/bin/python3}
status=0

fail() {
  echo "bad_inputs: FAIL: $*"
  exit 1
}
for file in "$database" "$netlist" "$chains" "$views/crf_FF_early.lib"; do
  [ -f "$file" ] || fail "no $file"
done
rm -rf "$bad"
mkdir -p "$bad"

# expect NAME COMMAND...: the command must exit non-zero
expect() {
  local name=$1
  shift
  if "$@" > "$bad/$name.log" 2>&1; then
    echo "bad_inputs: FAIL  $name passed its bad input ($bad/$name.log)"
    status=1
  else
    echo "bad_inputs: PASS  $name failed its bad input: $(grep -E 'FAIL' "$bad/$name.log" | tail -1)"
  fi
}

# ----------------------------------------------------------------------------
# xcheck: the export valid register loses its reset
# ----------------------------------------------------------------------------
cp -r "$root/rtl" "$bad/rtl"
before='exp_valid <= !reset_early \&\& !reset \&\& ((exp_valid \&\& !pop) || out_load);'
after='exp_valid <= (exp_valid \&\& !pop) || out_load;'
sed -i "s/$before/$after/" "$bad/rtl/crf_export_buffer.sv"
cmp -s "$root/rtl/crf_export_buffer.sv" "$bad/rtl/crf_export_buffer.sv" \
  && fail "the export valid line was not found"
expect xcheck bash "$root/scripts/xcheck.sh" --rtl "$bad/rtl" --build "$bad/xcheck"

# ----------------------------------------------------------------------------
# scan-sim: the 500th flop of chain 3 takes a constant on its scan input
# ----------------------------------------------------------------------------
flop=$(awk '$1 == "flop" && $2 == 3 && $3 == 500 { print $4 }' "$chains")
[ -n "$flop" ] || fail "no flop 500 in chain 3"
"$python" - "$netlist" "$bad/netlist.v" "$flop" <<'EOF' || fail "scan input not cut"
import re, sys
source, target, flop = sys.argv[1:]
flop = flop.replace('\\', '')
text = open(source).read().split('\n')
for index, line in enumerate(text):
    if line.strip().split(' ')[1:2] == ['\\' + flop]:
        for k in range(index, index + 12):
            if '.SI(' in text[k]:
                text[k] = re.sub(r'\.SI\([^)]*\)', ".SI(1'b0)", text[k])
                open(target, 'w').write('\n'.join(text))
                sys.exit(0)
sys.exit(1)
EOF
expect scan-sim env FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" bash "$root/scripts/scan_shift.sh" \
  --netlist "$bad/netlist.v" --build "$bad/scan" "$database"

# ----------------------------------------------------------------------------
# row-check: 200 ps more hold on one pass-through input of the FF early view
# ----------------------------------------------------------------------------
cp -r "$views" "$bad/views"
"$python" - "$bad/views/crf_FF_early.lib" <<'EOF' || fail "hold arc not found"
import sys
path = sys.argv[1]
text = open(path).read()
pin = text.index('pin("pass_in_data[0]")')
arc = text.index('timing_type : hold_rising;', pin)
start = text.index('values("', arc) + len('values("')
end = text.index('"', start)
text = text[:start] + '%.5f' % (float(text[start:end]) + 200.0) + text[end:]
open(path, 'w').write(text)
EOF
expect row-check env CRF_VIEW=FF CRF_VIEWS="$bad/views" sta -no_splash -exit "$root/scripts/row_check.tcl"

exit $status
