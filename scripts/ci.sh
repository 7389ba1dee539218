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
step signoff-early make signoff-early

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
