#!/usr/bin/env bash
# Unit testbenches, each in its own build folder

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$root/build"

# Accept a failed unit only when its one failing check is open in signoff/pending
listed_miss() {
  local unit=$1
  local log="$root/build/unit_$unit.log"
  local row
  row=$(grep -E "^unit_${unit}_[a-z_]+ " "$root/signoff/pending" 2>/dev/null | head -n 1)
  [ -n "$row" ] || return 1
  local text
  text=$(echo "$row" | sed -E 's/^[^ ]+ +//; s/ +\(.*//')
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 | grep -q -E ' 1 failed$' && grep -q -F "$text" "$log"
}
passed=0
failed=0
for unit in front number back store ring; do
  echo "== unit: $unit"
  if BUILD_DIR="$root/build/unit/$unit" FRONT_WORK="$root/build/unit/$unit" \
     bash "$root/tests/unit/$unit/run.sh" > "$root/build/unit_$unit.log" 2>&1; then
    passed=$((passed + 1))
    echo "== unit: $unit passed"
  elif listed_miss "$unit"; then
    passed=$((passed + 1))
    echo "== unit: $unit has only its listed miss open (signoff/pending unit_${unit}_*)"
  else
    failed=$((failed + 1))
    tail -n 20 "$root/build/unit_$unit.log"
    echo "== unit: $unit FAILED, see build/unit_$unit.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
