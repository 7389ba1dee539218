#!/usr/bin/env bash
# Scope stack and packer unit tests
set -euo pipefail
trap 'echo "FAIL: back unit tests stopped at line $LINENO"' ERR

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$(cd "$(dirname "$0")/../../.." && pwd)/build/unit/back}
mkdir -p "$build/cases"

rtl=(
  "$root/rtl/cyanite_pkg.sv"
  "$root/rtl/back_pkg.sv"
  "$root/rtl/lib/clock_gate.sv"
  "$root/rtl/lib/sram_32x46.sv"
  "$root/rtl/scope_emit.sv"
  "$root/rtl/scope.sv"
  "$root/rtl/packer_fragment.sv"
  "$root/rtl/packer_store.sv"
  "$root/rtl/packer.sv"
)

# Model the kit's clock gate cell: a latch open while the clock is low, then an AND
cat > "$build/ICGx1_ASAP7_75t_R.sv" <<'CELL'
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end
  assign GCLK = CLK && enable_latched;
endmodule
CELL
models=("$build/ICGx1_ASAP7_75t_R.sv" "$root/tb/macros/fakeram_32x46.sv")

echo "== lint scope and packer"
for top in scope packer; do
  verilator --lint-only -Wall "$here/lint.vlt" "${rtl[@]}" "${models[@]}" --top-module "$top"
  echo "lint $top: clean"
done

echo "== build the testbench"
verilator --binary --timing -Wall -Wno-fatal --timescale 1ns/1ps -j 2 \
  --Mdir "$build/obj" -o tb_back --top-module tb_back \
  "$here/tb.vlt" "${rtl[@]}" "${models[@]}" "$here/tb_back.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "FAIL: testbench build"
  exit 1
}

passed=0
failed=0
run_set() {
  local set=$1 stall=$2 extra=${3:-}
  local pieces="$build/cases/$set.pieces.hex"
  local expected="$build/cases/$set.expected"
  local log="$build/$set.stall$stall.log"
  echo "== run $set, stall $stall"
  python3 "$here/back_cases.py" "$set" "$build/cases" --seed "${SEED:-1}"
  local count docs
  count=$(wc -l < "$pieces")
  docs=$(wc -l < "$expected")
  "$build/obj/tb_back" +pieces="$pieces" +count="$count" +docs="$docs" +log="$log" \
    +stall="$stall" +seed="${SEED:-1}" +verilator+seed+"${SEED:-1}" | grep '^tb_back\|FAIL' 
  # shellcheck disable=SC2086
  if python3 "$here/back_check.py" "$log" "$expected" $extra; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

for set in basic faults random mutants deep size; do
  run_set "$set" 0
  run_set "$set" 1
done
run_set bench 0 --bench
run_set bench 1

run_set pairs 0
run_set pairs 1

# Hold the rows of the throughput rule to their bound, with full lane groups and the store always ready
run_set rates 0
echo "== check lane rate"
if python3 "$here/lane_rate.py" "$build/rates.stall0.log" "$build/cases/rates.plan"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# Hold the scope stack alone to one cycle a pair at every depth, with every emit taken at once
echo "== check scope pair rate"
"$build/obj/tb_back" +pieces="$build/cases/pairs.pieces.hex" +count="$(wc -l < "$build/cases/pairs.pieces.hex")" \
  +docs="$(wc -l < "$build/cases/pairs.expected")" +log="$build/pairs.rate.log" +rate=1 +free_emit=1 | tail -n 3
if python3 "$here/pair_rate.py" "$build/pairs.rate.log" "$build/cases/pairs.plan"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

if [ "$failed" -ne 0 ]; then
  echo "FAIL: $failed of $((passed + failed)) back unit checks failed"
  echo "$passed passed, $failed failed"
  exit 1
fi
echo "PASS: back unit tests"
echo "$passed passed, $failed failed"
