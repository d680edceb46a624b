#!/usr/bin/env bash
# Runs every CI step in order, keeps going after a failure, and ends with a
# count of passed and failed steps.
set -uo pipefail

passed=0
failed=0
failed_steps=""
mkdir -p build/ci

step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start
  start=$(date +%s)
  echo "=== ${name}: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- ${name}: PASS ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failed_steps="${failed_steps} ${name}"
    echo "--- ${name}: FAIL ($(( $(date +%s) - start )) s), last lines of ${log}:"
    tail -n 25 "$log"
  fi
}

# SOURCES AND BENCH
step lint make lint
step function signoff run signoff/dinard_mps.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" --out build/signoff/ci_function
step resets make sim-resets
step gates make sim-gates sim-gates-cases
step ring_resets make sim-ring-reset sim-ring-reset-case
step proofs make prove-reads prove-reads-case prove-lane prove-lane-case prove-cordic prove-cordic-case

# FLOW AT FULL SIZE
# The base and the tall derivative are laid out side by side, each in its own build folder
layouts() {
  local status=0
  make finish >build/ci/layout_base.log 2>&1 &
  local base=$!
  make LAYOUT=tall finish >build/ci/layout_tall.log 2>&1 &
  local tall=$!
  wait "$base" || { echo "base layout failed:"; tail -n 25 build/ci/layout_base.log; status=1; }
  wait "$tall" || { echo "tall layout failed:"; tail -n 25 build/ci/layout_tall.log; status=1; }
  return "$status"
}

step synth make synth
step synth_tall make LAYOUT=tall synth
step layouts layouts
step early signoff run signoff/dinard_mps.toml --early build/layout/place.def --out build/signoff/ci_early
step early_tall signoff run signoff/dinard_mps_tall.toml --early build_tall/layout/place.def --out build_tall/signoff/ci_early
step floorplan make check-floorplan
step floorplan_tall make LAYOUT=tall check-floorplan
step route_gate python3 scripts/ci_gate.py build/layout
step route_gate_tall python3 scripts/ci_gate.py build_tall/layout
step slews make report-slews
step slews_tall make LAYOUT=tall report-slews
step scan_enable make check-scan-enable
step equivalence make equivalence
step equivalence_tall make LAYOUT=tall equivalence
step sram_pins make check-sram-pins
step sram_pin_cases make check-sram-pins-cases

# HAND-OFF VIEWS
step handoff make handoff check-handoff check-handoff-cases

# OWN SIMULATIONS ON THE FINAL NETLIST
step scan_shift make sim-scan
step capture make sim-capture
step four_state make sim-xprop

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps:${failed_steps}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
