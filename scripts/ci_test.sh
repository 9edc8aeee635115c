#!/bin/bash
# The project's test command: model, testbench with mutants, flow through placement, early sign-off and the
# floorplan check. Each step is run even when an earlier one fails; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS_FLOW=${THREADS_FLOW:-8}
THREADS_SIGNOFF=${THREADS_SIGNOFF:-6}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -20 "$LOGS/$name.log" | sed 's/^/    /'
    return 1
  fi
}

# FLOW IN THE BACKGROUND
make place FLOW_THREADS="$THREADS_FLOW" > "$LOGS/flow.log" 2>&1 &
flow_pid=$!

# MODEL AND CASES
step model python3 -m pytest -q tests

# TESTBENCH AND MUTANTS
step signoff-function signoff run signoff/einbeck.toml --only lock,design,bench,mutants -j "$THREADS_SIGNOFF" \
  --out build/signoff/ci-function

# FLOW THROUGH PLACEMENT
step flow wait "$flow_pid" || tail -30 "$LOGS/flow.log"
step flow-checks make flow-checks
step early make flow-early
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-fails
step scan-shift make scan-check
step scan-shift-bad-input make scan-check-fails

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
