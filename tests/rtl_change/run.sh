#!/bin/sh
# The page allocator and the egress of the current RTL against release 2.0's, by proof. The
# allocator keeps its registers, so they are paired by name and proved by induction. The egress
# registers its data selects in place of forward_valid and data_pair, so its outputs are
# compared in a miter by temporal induction from a reset. An optional sed script damages the
# current RTL first, for the failing case.
set -eu
usage="usage: $0 WORK_FOLDER RELEASE_COMMIT [SED_SCRIPT]"
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "$usage" >&2
  exit 2
fi
work=$1
release=$2
edit=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../..
rm -rf "$work"
mkdir -p "$work"

# both sides are read with the current package, so it must be the release's
if ! git -C "$root" show "$release:rtl/es_pkg.sv" | cmp -s - "$root/rtl/es_pkg.sv"; then
  echo "RTL CHANGE PROOF FAIL: rtl/es_pkg.sv differs from release $release"
  exit 1
fi

status=0
for unit in page_alloc egress; do
  mkdir -p "$work/$unit"
  cp "$root/rtl/es_pkg.sv" "$work/$unit/"
  git -C "$root" show "$release:rtl/es_$unit.sv" | sed "s/^module es_$unit\$/module es_${unit}_release/" > "$work/$unit/release.sv"
  grep -q "^module es_${unit}_release\$" "$work/$unit/release.sv" || { echo "RTL CHANGE PROOF FAIL: no module es_$unit in release $release"; exit 1; }
  if [ -n "$edit" ]; then
    sed -f "$edit" "$root/rtl/es_$unit.sv" > "$work/$unit/current.sv"
  else
    cp "$root/rtl/es_$unit.sv" "$work/$unit/current.sv"
  fi
  if (cd "$work/$unit" && yosys -q -l proof.log "$here/$unit.ys" > /dev/null 2>&1); then
    echo "es_$unit: proven equal to release $release ($(grep -E 'Equivalence successfully proven|Induction step proven' "$work/$unit/status.txt" | head -1 | sed 's/^ *//'))"
  else
    echo "es_$unit: NOT proven equal to release $release:"
    grep -E "unproven|FAIL|ERROR" "$work/$unit/proof.log" | head -3
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "RTL CHANGE PROOF PASS"
else
  echo "RTL CHANGE PROOF FAIL"
fi
exit $status
