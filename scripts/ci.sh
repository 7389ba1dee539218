#!/usr/bin/env bash
# Checks of a landing

set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "== ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

step model make model-test
step vectors bash -c 'python3 model/make_cases.py > /dev/null && git diff --quiet -- tests/cases model/pow10_table.hex'
step units make unit
step reset-x make reset-x
step signoff-function make signoff-function
step rate make rate
step flow make flow THREADS="$threads"
step floorplan-check-fails make check-fail THREADS="$threads"
step scan-shift make scan-shift THREADS="$threads"
step scan-shift-fails make scan-shift-fail THREADS="$threads"
step placed-slack make placed-slack
step slack-gate-fails bash -c 'printf "wns max -5.00\n" > build/bad_wns.rpt; ! python3 scripts/slack_gate.py build/bad_wns.rpt unlisted_slack_key'
step signoff-early make signoff-early
step route make gds THREADS="$threads"
step routed-slack make routed-slack
step router-violations make router-violations
step final-check make check-final THREADS="$threads"
step final-check-fails make check-final-fail THREADS="$threads"
step clock-check make clock-check THREADS="$threads"
step clock-check-fails make clock-check-fail THREADS="$threads"
step equiv make equiv THREADS="$threads"
step equiv-fails make equiv-fail THREADS="$threads"
step drc-gate-fails bash -c 'mkdir -p build/bad_route && printf "Number of violations = 3.\n" > build/bad_route/7_route.log && : > build/bad_route/route_drc.rpt && ! python3 scripts/drc_gate.py build/bad_route/route_drc.rpt unlisted_router_key'

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
