#!/bin/bash
# The project's test command: model, testbench with mutants and coverage, flow through placement, early sign-off,
# the floorplan and scan checks. Every step runs even when an earlier one fails, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS_FLOW=${THREADS_FLOW:-8}
THREADS_SIGNOFF=${THREADS_SIGNOFF:-6}
# Every flow stage's stamp holds its thread count, so the checks that need the placed database must see the same
# count as the step that placed it; without it they placed the design a second time at the default count.
export FLOW_THREADS=$THREADS_FLOW
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$LOGS/results"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$LOGS/results"
    tail -20 "$LOGS/$name.log" | sed 's/^/    /'
    return 1
  fi
}

# FLOW AND ITS CHECKS
# The flow and the checks that need its placed database run beside the testbench.
(
  step flow make place
  step flow-checks make flow-checks
  step early make flow-early
  step floorplan make check-floorplan
  step floorplan-bad-input make check-floorplan-fails
  step scan-shift make scan-check
  step scan-shift-bad-input make scan-check-fails
) &
flow_pid=$!

# MODEL AND TESTBENCH
step model python3 -m pytest -q tests
step macro-power-bad-input make metrics-macro-power-fails METRICS_BUILD=build/ci/metrics
step topmetal2-cases make drc-topmetal2-cases
step signoff-function signoff run signoff/einbeck.toml --only lock,design,bench,mutants,coverage \
  -j "$THREADS_SIGNOFF" --out build/signoff/ci-function

wait "$flow_pid"

passed=$(grep -c '^PASS' "$LOGS/results")
failed=$(grep -c '^FAIL' "$LOGS/results")
if [ "$passed" -ne 11 ] && [ "$failed" -eq 0 ]; then
  echo "FAIL ci: only $passed of 11 steps reported"
  failed=1
fi
grep '^FAIL' "$LOGS/results" | sed 's/^/failed: /'
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
