#!/bin/sh
set -eu
: "${SIM:?SIM must hold the simulator command line}"
: "${CELL_MODELS:?CELL_MODELS must name the folder of the kit cell models}"
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 NETLIST WORK_FOLDER [CUT_LIST]" >&2
  exit 2
fi
netlist=$1
work=$2
cuts=${3:-}
here=$(dirname "$0")
root=$here/../..

# The placement stage can rewrite its netlist at any time, so the check reads a copy.
rm -rf "$work"
mkdir -p "$work"
cp "$netlist" "$work/netlist.v"
if [ -n "$cuts" ]; then
  python3 "$here/cut_link.py" "$work/netlist.v" "$cuts" "$work/cut.v"
  mv "$work/cut.v" "$work/netlist.v"
fi

# cell models and chains
python3 "$here/cell_shim.py" --kit "$CELL_MODELS" --out "$work/cells.v" "$work/netlist.v"
status=0
python3 "$here/scan_chains.py" "$work/netlist.v" --chains 8 --plusargs "$work/chains.args" \
  | tee "$work/chains.log" || status=1
grep -q "FAIL" "$work/chains.log" && status=1
if [ ! -s "$work/chains.args" ]; then
  echo "scan shift: no chain lengths, nothing simulated" >&2
  exit 1
fi

# A broken chain is still simulated at its intended length, to show what comes out of it.
log=$work/sim.log
sim_status=0
timeout 600 $SIM "$root/sim/fakeram_256x128.v" "$root/sim/fakeregfile_128x64.v" "$work/cells.v" \
  "$work/netlist.v" "$here/es_scan_tb.sv" $(cat "$work/chains.args") > "$log" 2>&1 || sim_status=$?
grep -Ei "^(chain|scan shift)|error" "$log" || true
if [ "$sim_status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$log"; then
  echo "scan shift simulation failed (status $sim_status), see $log" >&2
  status=1
fi
exit $status
