#!/bin/sh
# SIM holds the simulator command line, set by the make include under tools/, and the
# arguments are the source files.
set -eu
: "${SIM:?SIM must hold the simulator command line}"
log=${CLOCK_SWITCH_LOG:-build/clock_switch/run.log}
mkdir -p "$(dirname "$log")"
status=0
$SIM "$@" > "$log" 2>&1 || status=$?
cat "$log"
if [ "$status" -ne 0 ] || ! grep -q '^CLOCK SWITCH PASS' "$log"; then
  echo "clock switch simulation failed, see $log" >&2
  exit 1
fi
