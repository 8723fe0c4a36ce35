#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: scripts/xcheck.sh [--rtl DIR] [--out DIR]" >&2
  exit 2
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
rtl=""
out="$root/build/xcheck"
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) [ $# -ge 2 ] || usage; rtl=$(cd "$2" && pwd); shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    *) usage ;;
  esac
done
cd "$root"

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "xcheck: $tool not found" >&2; exit 1; }
done
: "${FLOW_HOME:?is not set}"

# icarus rejects the edge-sensitive path in the kit models' specify block under -g2012,
# so each model is copied without that block, which holds only zero delays and timing checks
mkdir -p "$out/models"
models=()
for macro in fakeram_256x64 fakeram7_256x32 fakeram_256x128; do
  model="$FLOW_HOME/platforms/asap7/verilog/$macro.v"
  [ -f "$model" ] || { echo "xcheck: $model not found" >&2; exit 1; }
  sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$model" > "$out/models/$macro.v"
  grep -q "module $macro" "$out/models/$macro.v" || { echo "xcheck: cannot copy $model" >&2; exit 1; }
  models+=("$out/models/$macro.v")
done

# --rtl takes the same file names from another folder
mapfile -t files < <(python3 - "$rtl" <<'EOF'
import json
import sys
from pathlib import Path

folder = sys.argv[1]
for name in json.load(open("design.json"))["files"]:
    print(Path(folder) / Path(name).name if folder else name)
EOF
)
[ ${#files[@]} -gt 0 ] || { echo "xcheck: design.json lists no files" >&2; exit 1; }
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "xcheck: $file not found" >&2; exit 1; }
done

iverilog -g2012 -o "$out/xcheck.vvp" -s sce_xcheck_tb tb/sce_xcheck_tb.sv "${files[@]}" "${models[@]}" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log" >&2; echo "xcheck: iverilog failed" >&2; exit 1; }
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
grep -v "^warning: ce_in=1" "$out/xcheck.log" || true

if ! grep -qx "XCHECK PASS" "$out/xcheck.log"; then
  echo "xcheck: failed, see $out/xcheck.log" >&2
  exit 1
fi
