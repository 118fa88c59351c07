#!/bin/sh
# SIM holds the simulator command line and CELL_MODELS the folder of the kit cell models, both set
# by the make include. A tree is a folder with its own design.json and the RTL files it lists.
set -eu
: "${SIM:?SIM must hold the simulator command line}"
: "${CELL_MODELS:?CELL_MODELS must name the folder of the kit cell models}"
usage="usage: $0 rtl WORK_FOLDER [SED_SCRIPT] [PLUSARG...] | $0 tree WORK_FOLDER TREE [PLUSARG...]"
if [ $# -lt 2 ]; then
  echo "$usage" >&2
  exit 2
fi
kind=$1
work=$2
shift 2
here=$(dirname "$0")
root=$here/../..
edit=""
case $kind in
  rtl)
    tree=$root
    if [ $# -ge 1 ] && [ "${1#+}" = "$1" ]; then
      edit=$1
      shift
    fi
    ;;
  tree)
    if [ $# -lt 1 ]; then
      echo "$usage" >&2
      exit 2
    fi
    tree=$1
    shift
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac
rm -rf "$work"
mkdir -p "$work/rtl"

# design sources, edited by the sed script if one is given
sources=""
changed=0
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$tree/design.json"); do
  copy=$work/rtl/$(basename "$file")
  if [ -n "$edit" ]; then
    sed -f "$edit" "$tree/$file" > "$copy"
    cmp -s "$tree/$file" "$copy" || changed=$((changed + 1))
  else
    cp "$tree/$file" "$copy"
  fi
  sources="$sources $copy"
done
if [ -n "$edit" ]; then
  if [ "$changed" -eq 0 ]; then
    echo "resets: $edit changes no RTL file" >&2
    exit 1
  fi
  echo "resets: $edit changed $changed RTL file(s)"
fi

python3 "$root/tests/scan/cell_shim.py" --kit "$CELL_MODELS" --out "$work/cells.v" $sources

# simulation
log=$work/sim.log
status=0
timeout 900 $SIM "$root/sim/fakeram_256x128.v" "$root/sim/fakeregfile_128x64.v" "$work/cells.v" $sources \
  "$here/es_resets_tb.sv" --top es_resets_tb "$@" > "$log" 2>&1 || status=$?
grep -E "^case [0-9].*: FAIL|^case [0-9] (done|APB)|^clk_es out of reset|^grade|^RESETS|ERROR|[Ee]rror" "$log" | head -80 || true
if [ "$status" -ne 0 ] || ! grep -q "^RESETS PASS" "$log"; then
  echo "resets simulation failed (status $status), see $log" >&2
  exit 1
fi
