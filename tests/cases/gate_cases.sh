#!/usr/bin/env bash
# Damages copies of the routed layout's reports and expects the CI gate to fail on each.
set -u
layout=${1:-build/layout}
work=$(mktemp -d)
status=0

expect_fail() {
  local name="$1"
  if python3 scripts/ci_gate.py "$work/$name" >"$work/$name.log" 2>&1; then
    echo "case $name: gate passed, expected a failure"
    status=1
  else
    echo "case $name: $(grep '^FAIL' "$work/$name.log" | head -1)"
  fi
}

for name in setup drc overflow missing; do
  mkdir -p "$work/$name"
  cp "$layout"/final_summary.rpt "$layout"/repair_summary.rpt "$layout"/global_route_summary.rpt \
     "$layout"/global_route_repaired_summary.rpt "$work/$name/"
done
sed -i -E '0,/^setup /s/^(setup\s+\S+\s+wns\s+)\S+/\1-0.123/' "$work/setup/final_summary.rpt"
sed -i -E 's/^router violations [0-9]+/router violations 7/' "$work/drc/repair_summary.rpt"
sed -i -E 's/^global route overflow [0-9]+/global route overflow 3/' "$work/overflow/global_route_summary.rpt"
rm "$work/missing/repair_summary.rpt"

for name in setup drc overflow missing; do
  expect_fail "$name"
done
rm -rf "$work"
exit $status
