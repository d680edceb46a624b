#!/usr/bin/env bash
# Runs the equivalence check on a copy of the sources, then again with the report FIFO's pointer mend undone.
set -u
repo=$(git rev-parse --show-toplevel)
work=$(mktemp -d)
status=0

cd "$repo"
git ls-files -z | xargs -0 cp --parents -t "$work"
cd "$work"

check() {
  make synth equivalence NETLIST=build/synth/dinard_mps.v >"$1.log" 2>&1
}

# The sources as they stand must pass, or the failure below would prove nothing
if ! check clean; then
  echo "case clean: equivalence failed on the sources as they stand, see $work/clean.log"
  exit 1
fi
echo "case clean: passed"

if ! patch -p1 --quiet <"$repo/tests/cases/fifo_past_store.patch"; then
  echo "case fifo_past_store: the patch does not apply"
  exit 1
fi
if check fifo_past_store; then
  echo "case fifo_past_store: equivalence passed, expected a failure"
  status=1
else
  echo "case fifo_past_store: $(grep -v '^make' fifo_past_store.log | tail -n 1)"
fi
echo "logs in $work"
exit $status
