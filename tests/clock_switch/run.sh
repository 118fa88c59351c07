#!/bin/sh
# SIM holds the simulator command line and CELL_MODELS the folder of the kit cell models, both
# set by the make include, and for a timed run SDF_OPTIONS holds the simulator's options that
# annotate the SDF. Further arguments (plusargs) go to the simulation.
set -eu
: "${SIM:?SIM must hold the simulator command line}"
: "${CELL_MODELS:?CELL_MODELS must name the folder of the kit cell models}"
usage="usage: $0 rtl WORK_FOLDER [PLUSARG...] | $0 netlist WORK_FOLDER NETLIST [PLUSARG...]
       $0 timed WORK_FOLDER NETLIST LEAF_PIN_FILE [PLUSARG...]"
if [ $# -lt 2 ]; then
  echo "$usage" >&2
  exit 2
fi
kind=$1
work=$2
shift 2
here=$(dirname "$0")
root=$here/../..
rm -rf "$work"
mkdir -p "$work"

# design sources
case $kind in
  rtl)
    sources=""
    for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"); do
      sources="$sources $root/$file"
    done
    options=""
    design=rtl
    delays="zero delay: the kit cells in the rtl run their function only"
    ;;
  netlist)
    if [ $# -lt 1 ]; then
      echo "$usage" >&2
      exit 2
    fi
    # the flow can rewrite its netlist at any time, so the check reads a copy
    cp "$1" "$work/netlist.v"
    shift
    sources=$work/netlist.v
    options="-DNETLIST -nospecify"
    design=netlist
    delays="zero delay: kit cell functions with -nospecify and no sdf, so a glitch-free clk_es here is a property of the logic, not of the timing"
    ;;
  timed)
    if [ $# -lt 2 ]; then
      echo "$usage" >&2
      exit 2
    fi
    : "${SDF_OPTIONS:?SDF_OPTIONS must hold the options that annotate the SDF}"
    cp "$1" "$work/netlist.v"
    # leaf register clock pin, as the SDF writer names it (INSTANCE/PIN)
    leaf=$(tr -d '\\' < "$2")
    case $leaf in
      */*) ;;
      *)
        echo "no leaf pin in $2" >&2
        exit 2
        ;;
    esac
    {
      printf '`define LEAF_CLOCK dut.\\%s .%s\n' "${leaf%/*}" "${leaf##*/}"
      printf '`define LEAF_NAME "%s"\n' "$leaf"
    } > "$work/leaf.svh"
    shift 2
    sources=$work/netlist.v
    options="-DNETLIST -DTIMED $SDF_OPTIONS"
    design=netlist
    delays="cell and wire delays from the sdf, timing checks on"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac

if [ "$kind" = timed ]; then
  python3 "$here/timed_cells.py" --kit "$CELL_MODELS" --out "$work/cells.v" $sources
  sources="$sources $work/leaf.svh"
else
  python3 "$root/tests/scan/cell_shim.py" --kit "$CELL_MODELS" --out "$work/cells.v" $sources
fi

# simulation
log=$work/sim.log
status=0
timeout 600 $SIM $options "$root/sim/fakeram_256x128.v" "$root/sim/fakeregfile_128x64.v" "$work/cells.v" $sources \
  "$here/es_clock_switch_tb.sv" --top es_clock_switch_tb "$@" > "$log" 2>&1 || status=$?
echo "clock switch on the $design, delays: $delays"
grep -E "^(grade|shortest|probe|phases|switch gaps|timing checks|CLOCK SWITCH)|phases measured|ERROR|[Ee]rror" "$log" | head -40 || true
if [ "$status" -ne 0 ] || ! grep -q "^CLOCK SWITCH PASS" "$log"; then
  echo "clock switch simulation failed (status $status), see $log" >&2
  exit 1
fi
