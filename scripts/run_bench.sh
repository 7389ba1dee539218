#!/bin/bash
# Build the top-level testbench in Verilator and play every run

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
period=${CORE_PERIOD_NS:-0.7407}
cd "$root"
mkdir -p "$build"

# List the RTL from design.json, else packages, library, then units
if [ -f design.json ]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$build/rtl.f"
else
  {
    for pkg in cyanite_pkg front_pkg number_pkg back_pkg; do echo "rtl/$pkg.sv"; done
    ls rtl/lib/*.sv
    ls rtl/*.sv | grep -v -e '_pkg\.sv$'
  } > "$build/rtl.f"
fi
echo "run_bench: $(wc -l < "$build/rtl.f") RTL files, building in $build"

# Build the bench without optimization: its C++ compiles in minutes at -O0 and in tens of
# minutes optimized, while every run takes under a minute either way
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --threads 1 --x-initial unique --x-assign unique \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module cyanite_tb -Mdir "$build/obj" -o cyanite_tb \
     -f "$build/rtl.f" -f tb/files.f > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "run_bench: build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Play each run as signoff does, with the core period appended
# Take the runs from design.json, or from BENCH_RUNS (one a line)
if [ -n "${BENCH_RUNS:-}" ]; then
  mapfile -t runs <<< "$BENCH_RUNS"
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
passed=0
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "${run//+/}" | tr ' ' ',')
  log="$build/$name.log"
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/cyanite_tb" "+verilator+seed+${BENCH_SEED:-1}" $run "+period_ns=$period" > "$log" 2>&1
  t1=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %s  %6.2f s  %s\n' "$name" "$result" "$(echo "$t1 - $t0" | bc)" \
    "$(grep -m1 '^FIGURE' "$log")"
  if [ "$result" = FAIL ]; then
    grep -m 5 -e '^ERROR' -e 'BENCH FAIL' "$log" | sed 's/^/    /'
  fi
done
echo "run_bench: all runs took $(echo "$(date +%s.%N) - $start" | bc) s, logs in $build"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
