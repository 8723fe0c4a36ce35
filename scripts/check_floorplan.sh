#!/bin/sh
# usage: scripts/check_floorplan.sh DESIGN [SETTINGS]
# DESIGN is a placed .odb, or a .def read with the kit's LEF files.
# SETTINGS defaults to the flow's own flow/config.mk.

root=$(cd "$(dirname "$0")/.." && pwd)
design=$1
settings=${2:-$root/flow/config.mk}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef

if [ -z "$design" ] || [ ! -f "$design" ] || [ ! -f "$settings" ]; then
    echo "FAIL check_floorplan: missing design or settings file ($design, $settings)"
    exit 1
fi
if ! command -v openroad > /dev/null; then
    echo "FAIL check_floorplan: openroad is not installed"
    exit 1
fi

log=$(mktemp)
SCE_CHECK_DESIGN=$design SCE_CHECK_SETTINGS=$settings \
SCE_CHECK_LEFS="$kit/asap7_tech_1x_201209.lef $kit/asap7sc7p5t_28_L_1x_220121a.lef $kit/asap7sc7p5t_28_R_1x_220121a.lef $kit/asap7sc7p5t_28_SL_1x_220121a.lef $kit/fakeram_256x64.lef $kit/fakeram7_256x32.lef $kit/fakeram_256x128.lef" \
    timeout 900 openroad -no_init -no_splash -threads 4 -exit "$root/scripts/check_floorplan.tcl" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|NOT CHECKED) |^utilization:|^scan flip-flops:' "$log"
if ! grep -q '^CHECKS DONE' "$log"; then
    echo "FAIL check_floorplan: the check did not finish (exit $status)"
    tail -5 "$log"
    rm -f "$log"
    exit 1
fi
rm -f "$log"
exit $status
