#!/bin/sh
set -eu
: "${SIM:?SIM must hold the simulator command line}"
: "${CELL_MODELS:?CELL_MODELS must name the folder of the kit cell models}"
usage="usage: $0 rtl WORK_FOLDER [SED_SCRIPT]"
if [ $# -lt 2 ] || [ $# -gt 3 ] || [ "$1" != rtl ]; then
  echo "$usage" >&2
  exit 2
fi
work=$2
edit=${3:-}
here=$(dirname "$0")
root=$here/../..
rm -rf "$work"
mkdir -p "$work/rtl"

# design sources, edited by the sed script of a failing case
sources=""
changed=0
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"); do
  copy=$work/rtl/$(basename "$file")
  if [ -n "$edit" ]; then
    sed -f "$edit" "$root/$file" > "$copy"
    cmp -s "$root/$file" "$copy" || changed=$((changed + 1))
  else
    cp "$root/$file" "$copy"
  fi
  sources="$sources $copy"
done
if [ -n "$edit" ]; then
  if [ "$changed" -eq 0 ]; then
    echo "gate activity: $edit changes no RTL file" >&2
    exit 1
  fi
  echo "gate activity: $edit changed $changed RTL file(s)"
fi

python3 "$root/tests/scan/cell_shim.py" --kit "$CELL_MODELS" --out "$work/cells.v" $sources

# simulation
log=$work/sim.log
status=0
timeout 600 $SIM "$root/sim/fakeram_256x128.v" "$root/sim/fakeregfile_128x64.v" "$work/cells.v" $sources \
  "$here/es_gate_activity_tb.sv" --top es_gate_activity_tb > "$log" 2>&1 || status=$?
grep -E "^(gates watched|clock-mux gates|reset|idle|selective|commands|GATE ACTIVITY)" "$log" || true
grep -E "ERROR|[Ee]rror" "$log" | grep -v "^GATE ACTIVITY" | head -40 || true
if [ "$status" -ne 0 ] || ! grep -q "^GATE ACTIVITY PASS" "$log"; then
  echo "gate activity simulation failed (status $status), see $log" >&2
  exit 1
fi
