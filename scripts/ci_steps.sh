#!/usr/bin/env bash
# CI steps, each run to the end; the run fails if any step fails
set -u

THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -30 "$LOGS/$name.log"
    echo "--- $name FAILED in $((SECONDS - started)) s, log in $LOGS/$name.log"
  fi
}

step project-checks make check
step unit-resets make unit-resets
step carry-cases make carry-cases
step carry-cases-selftest make carry-cases-selftest
step signoff-function signoff run signoff/cherbourg_vo.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step synthesis make synth THREADS="$THREADS"
step layout make final THREADS="$THREADS"
step flow-result make flow-check
step congestion make congestion
step congestion-selftest make congestion-selftest
step channel-wires-selftest make channel-wires-selftest
step correlation-selftest make correlation-selftest
step clock-report-selftest make clock-report-selftest
step clock-lead make clock-lead
step clock-reports-selftest make clock-reports-selftest
step flow-drop-selftest make flow-drop-selftest
step early make early EARLY_INPUT="$(make -s print-PLACED_DEF)"
step floorplan-scan make floorplan-check
step edge make edge-check
step spare-check make spare-check
step spare-check-final make spare-check-final
step no-512x64 make no-512x64
step checks-selftest make checks-selftest
step check-xprop make check-xprop
step check-scan make check-scan
step check-pending make check-pending
step views make views THREADS="$THREADS"
step abstract-check make abstract-check THREADS="$THREADS"
step abstract-selftest make abstract-selftest THREADS="$THREADS"
step equivalence make equivalence THREADS="$THREADS"
step equivalence-layout make equivalence-layout THREADS="$THREADS"

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
