#!/bin/sh
set -eu
: "${SIM:?SIM must hold the simulator command line}"
: "${CELL_MODELS:?CELL_MODELS must name the folder of the kit cell models}"
usage="usage: $0 rtl WORK_FOLDER [SED_SCRIPT] [PLUSARG...] | $0 netlist WORK_FOLDER NETLIST [PLUSARG...]"
if [ $# -lt 2 ]; then
  echo "$usage" >&2
  exit 2
fi
kind=$1
work=$2
here=$(dirname "$0")
root=$here/../..
rm -rf "$work"
mkdir -p "$work"

# design sources
case $kind in
  rtl)
    edit=""
    if [ $# -ge 3 ] && [ "${3#+}" = "$3" ]; then
      edit=$3
    fi
    shift 2
    if [ -n "$edit" ]; then
      shift
    fi
    sources=""
    changed=0
    mkdir -p "$work/rtl"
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
        echo "reset X: $edit changes no RTL file" >&2
        exit 1
      fi
      echo "reset X: $edit changed $changed RTL file(s)"
    fi
    ;;
  netlist)
    if [ $# -lt 3 ] || [ "${3#+}" != "$3" ]; then
      echo "$usage" >&2
      exit 2
    fi
    # The placement stage can rewrite its netlist at any time, so the check reads a copy.
    cp "$3" "$work/netlist.v"
    sources=$work/netlist.v
    shift 3
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac

python3 "$root/tests/scan/cell_shim.py" --kit "$CELL_MODELS" --out "$work/cells.v" $sources

# simulation
log=$work/sim.log
status=0
timeout 600 $SIM "$root/sim/fakeram_256x128.v" "$root/sim/fakeregfile_128x64.v" "$work/cells.v" $sources \
  "$here/es_reset_x_tb.sv" "$@" > "$log" 2>&1 || status=$?
grep -Ei "^[a-z_]+:? (known|last|at)|^reset x|error" "$log" || true
if [ "$status" -ne 0 ] || ! grep -q "^RESET X PASS" "$log"; then
  echo "reset X simulation failed (status $status), see $log" >&2
  exit 1
fi
