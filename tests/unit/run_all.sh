#!/usr/bin/env bash
# Unit testbenches, each in its own build folder

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$root/build"
passed=0
failed=0
for unit in front number back store ring; do
  echo "== unit: $unit"
  if BUILD_DIR="$root/build/unit/$unit" FRONT_WORK="$root/build/unit/$unit" \
     bash "$root/tests/unit/$unit/run.sh" > "$root/build/unit_$unit.log" 2>&1; then
    passed=$((passed + 1))
    echo "== unit: $unit passed"
  else
    failed=$((failed + 1))
    tail -n 20 "$root/build/unit_$unit.log"
    echo "== unit: $unit FAILED, see build/unit_$unit.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
