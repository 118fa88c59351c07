#!/bin/sh
# SIM holds the simulator command line and CELL_MODELS the folder of the kit cell models, both
# set by the make include. BENCH_TESTS can name the tests to run, by their +test= value; every
# plusargs entry of design.json runs without it. BENCH_TIMEOUT limits each run, 900 s unless
# set. Further arguments are plusargs placed ahead of the grade's +period_ns, which the bench
# reads by its first match.
set -eu
: "${SIM:?SIM must hold the simulator command line}"
: "${CELL_MODELS:?CELL_MODELS must name the folder of the kit cell models}"
usage="usage: $0 rtl WORK_FOLDER GRADE_MHZ PERIOD_PS [PLUSARG...]
       $0 netlist WORK_FOLDER NETLIST GRADE_MHZ PERIOD_PS [PLUSARG...]"
if [ $# -lt 4 ]; then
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
    design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
    sources=""
    for file in $design; do
      sources="$sources $root/$file"
    done
    ;;
  netlist)
    if [ $# -lt 3 ]; then
      echo "$usage" >&2
      exit 2
    fi
    # the flow can rewrite its netlist at any time, so the runs read a copy
    cp "$1" "$work/netlist.v"
    shift
    design=""
    sources=$work/netlist.v
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac
grade=$1
period_ps=$2
shift 2
case $period_ps in
  *[!0-9]* | "")
    echo "$usage" >&2
    exit 2
    ;;
esac
limit=${BENCH_TIMEOUT:-900}
period_ns=$(printf '%d.%03d' $((period_ps / 1000)) $((period_ps % 1000)))

# bench sources that the design does not already give
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$root/design.json"); do
  case " $design " in
    *" $file "*) ;;
    *) sources="$sources $root/$file" ;;
  esac
done

# Macro models as the sign-off configuration lists them. They carry no time unit, so they are
# given the bench's, as the sign-off command does.
python3 - "$root" "$work/macros.v" <<'EOF'
import json, os, sys, tomllib
root, out = sys.argv[1], sys.argv[2]
with open(os.path.join(root, "signoff/eutin_es.common.toml"), "rb") as handle:
    macros = tomllib.load(handle).get("macro", [])
if not macros:
    sys.exit("no [[macro]] entries in signoff/eutin_es.common.toml")
timescale = json.load(open(os.path.join(root, "design.json")))["bench"]["timescale"]
with open(out, "w") as handle:
    for macro in macros:
        for model in macro["model"]:
            handle.write(f"`timescale {timescale}\n")
            handle.write(open(os.path.join(root, model)).read() + "\n")
EOF
python3 "$root/tests/scan/cell_shim.py" --kit "$CELL_MODELS" --out "$work/cells.v" $sources > /dev/null

# one simulation a plusargs entry
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/design.json" \
  > "$work/entries.txt"
runs=0
failed=""
while read -r entry; do
  name=$(echo "$entry" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  name=${name:-workload}
  if [ -n "${BENCH_TESTS:-}" ]; then
    case " $BENCH_TESTS " in
      *" $name "*) ;;
      *) continue ;;
    esac
  fi
  runs=$((runs + 1))
  log=$work/$name.log
  status=0
  start=$(date +%s)
  timeout "$limit" $SIM "$work/macros.v" "$work/cells.v" $sources "$here/es_period_probe.sv" --top eutin_es_tb \
    "$@" +period_ns="$period_ns" $entry +probe_period_ps="$period_ps" < /dev/null > "$log" 2>&1 || status=$?

  measured=$(sed -n 's/^probe clk_sys period \([0-9]* to [0-9]*\) ps.*/\1 ps/p' "$log")
  figures=$(sed -n 's/^FIGURE \([a-z_]*\) \(.*\)/\1 \2/p' "$log" | paste -sd, - | sed 's/,/, /g')
  verdict=PASS
  if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS$" "$log" || [ -z "$measured" ] \
    || grep -Eiq "BENCH FAIL|error|fatal|assertion" "$log"; then
    verdict=FAIL
    failed="$failed $name"
  fi
  echo "$name: $verdict in $(( $(date +%s) - start )) s, clk_sys ${measured:-not measured}, ${figures:-no figures}"
  if [ "$verdict" = FAIL ]; then
    grep -Ei "BENCH FAIL|error|fatal|assertion" "$log" | head -5 | sed 's/^/  /'
    if [ "$status" -eq 124 ]; then
      echo "  timed out after $limit s, see $log"
    else
      echo "  status $status, see $log"
    fi
  fi
done < "$work/entries.txt"

if [ "$runs" -eq 0 ]; then
  echo "BENCH $grade FAIL: no plusargs entry selected"
  exit 1
fi
if [ -n "$failed" ]; then
  echo "BENCH $grade FAIL: $(echo "$failed" | wc -w) of $runs runs failed ($(echo $failed | sed 's/ /, /g'))"
  exit 1
fi
echo "BENCH $grade PASS: $runs of $runs runs"
