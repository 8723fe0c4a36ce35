#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: scripts/scan_shift.sh [--out DIR] NETLIST CHAIN_REPORT" >&2
  echo "       scripts/scan_shift.sh --bad NETLIST CHAIN_REPORT" >&2
  echo "NETLIST is a gate-level Verilog netlist or an .odb from which one is written." >&2
  exit 2
}

fail() {
  echo "scan_shift: $*" >&2
  echo "SCAN SHIFT FAIL"
  exit 1
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
bench_tool="$root/scripts/scan_shift_tb.py"
bad=0
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) bad=1; shift ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] || usage
netlist=$1
report=$2

for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
liberty="${FLOW_HOME:-}/platforms/asap7/lib/NLDM"
[ -d "$liberty" ] || fail "no liberty folder at $liberty (FLOW_HOME is '${FLOW_HOME:-}')"
for file in "$netlist" "$report"; do
  [ -f "$file" ] || fail "$file not found"
done
netlist=$(realpath "$netlist")
report=$(realpath "$report")
stem=$(basename "${netlist%.*}")
[ -n "$out" ] || out="$root/build/scan/$stem"
[ "$bad" -eq 0 ] || out="$root/build/scan/bad"
mkdir -p "$out"
out=$(realpath "$out")

# verilog from a database
# Physical-only masters (fillers, decaps, taps) are left out, as the flow's
# final report does when it writes 6_final.v.
if [[ "$netlist" == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad not found"
  cat > "$out/write_netlist.tcl" <<'EOF'
read_db $::env(SCAN_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set keep 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set keep 1
      }
    }
    foreach type {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
      if {[string match $type [$master getType]]} {
        set keep 0
      }
    }
    if {!$keep} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_VERILOG)
puts "NETLIST WRITTEN"
EOF
  SCAN_ODB=$netlist SCAN_VERILOG="$out/$stem.v" timeout 600 openroad -no_init -no_splash -threads 1 -exit \
    "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
  grep -q '^NETLIST WRITTEN' "$out/write_netlist.log" || { tail -5 "$out/write_netlist.log" >&2; fail "cannot write a netlist from $netlist"; }
  netlist="$out/$stem.v"
fi

simulate() {
  local netlist=$1 report=$2 run=$3
  shift 3
  rm -rf "$run"
  mkdir -p "$run"
  echo "netlist $netlist"
  echo "report  $report"

  python3 "$bench_tool" prepare "$netlist" "$report" "$liberty" TT "$run" "$@" || fail "cannot prepare the simulation"

  local start=$SECONDS
  iverilog -g2012 -o "$run/scan_shift.vvp" -s scan_shift_tb "$run/scan_shift_tb.sv" "$netlist" "$run/cells.v" \
    > "$run/build.log" 2>&1 || { tail -20 "$run/build.log" >&2; fail "iverilog failed"; }
  echo "build: $((SECONDS - start)) s"

  start=$SECONDS
  timeout 1800 vvp -n "$run/scan_shift.vvp" > "$run/simulation.log" 2>&1
  local status=$?
  [ "$status" -eq 0 ] || { tail -20 "$run/simulation.log" >&2; fail "vvp ended with status $status"; }
  echo "simulation: $((SECONDS - start)) s"

  python3 "$bench_tool" check "$run"
  status=$?
  [ "$status" -le 1 ] || fail "the check did not run"
  return "$status"
}

if [ "$bad" -eq 0 ]; then
  simulate "$netlist" "$report" "$out/run"
  exit $?
fi

# bad inputs
# Each copy must be rejected by the chain it was made on, with every other
# chain still passing, so a crash or a check that fails everything does not count.
# The late stimulus changes scan_en 8 ns after a core_clk edge, 2 ns before the
# next one, and must fail the scan_en rule alone.
middle=$(awk '$1 == "chain" && $2 == 7 { print int($6 / 2) }' "$report")
[ -n "$middle" ] || fail "chain 7 not in $report"
python3 "$bench_tool" cut "$netlist" "$report" 7 "$middle" "$out/cut.v" || fail "cannot cut chain 7"
python3 "$bench_tool" cut "$netlist" "$report" 3 "$middle" "$out/crossed.v" --from 12 || fail "cannot cross chain 3"
python3 "$bench_tool" bump "$report" 15 "$out/longer.rpt" || fail "cannot change the report"

declare -A expect=([cut]=7 [crossed]=3 [longer]=15)
( simulate "$out/cut.v" "$report" "$out/cut" > "$out/cut.log" 2>&1 ) &
( simulate "$out/crossed.v" "$report" "$out/crossed" > "$out/crossed.log" 2>&1 ) &
( simulate "$netlist" "$out/longer.rpt" "$out/longer" > "$out/longer.log" 2>&1 ) &
( simulate "$netlist" "$report" "$out/late" --scan-en-at 8000 > "$out/late.log" 2>&1 ) &
wait

rejected=0
log="$out/late.log"
grep -E '^(scan_en|FAIL|SCAN SHIFT)' "$log" | sed "s/^/late: /"
if tail -1 "$log" | grep -qx "SCAN SHIFT FAIL" && [ "$(grep -cE '^chain +[0-9]+ +[a-z_]+ +PASS' "$log")" -eq "$(grep -c '^chain ' "$report")" ] \
    && [ "$(grep -c '^FAIL scan_en to' "$log")" -eq 2 ] && [ "$(grep -c '^FAIL' "$log")" -eq 2 ]; then
  echo "late: rejected by the scan_en rule as expected"
  rejected=$((rejected + 1))
else
  echo "late: NOT rejected as expected, see $log"
fi
for case in cut crossed longer; do
  log="$out/$case.log"
  grep -E '^(chain|scan flip-flops|FAIL|SCAN SHIFT)' "$log" | sed "s/^/$case: /"
  failing=$(grep -cE '^chain +[0-9]+ +[a-z_]+ +FAIL' "$log")
  counted=1
  [ "$case" != longer ] || grep -q '^FAIL the netlist has' "$log" || counted=0
  if tail -1 "$log" | grep -qx "SCAN SHIFT FAIL" && [ "$failing" -eq 1 ] && [ "$counted" -eq 1 ] \
      && grep -qE "^chain +${expect[$case]} +[a-z_]+ +FAIL" "$log"; then
    echo "$case: rejected at chain ${expect[$case]} as expected"
    rejected=$((rejected + 1))
  else
    echo "$case: NOT rejected as expected, see $log"
  fi
done
if [ "$rejected" -eq 4 ]; then
  echo "SCAN SHIFT BAD INPUTS REJECTED"
  exit 0
fi
echo "SCAN SHIFT BAD INPUTS NOT ALL REJECTED"
exit 1
