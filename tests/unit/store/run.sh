#!/usr/bin/env bash
# Store unit tests
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$(cd "$(dirname "$0")/../../.." && pwd)/build/unit/store}
mkdir -p "$build"

# Model the kit's clock gate for simulation
cat > "$build/ICGx1_ASAP7_75t_R.sv" <<'MODEL'
// Clock gate cell model
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA || SE;
    end
  end
  assign GCLK = CLK && enable_latch;
endmodule
MODEL

rtl=(
  "$root/rtl/cyanite_pkg.sv"
  "$root/rtl/lib/clock_gate.sv"
  "$root/rtl/lib/sram_256x128.sv"
  "$root/rtl/lib/sram_256x34.sv"
  "$root/tb/macros/fakeram_256x128.sv"
  "$root/tb/macros/fakeram7_256x34.sv"
  "$build/ICGx1_ASAP7_75t_R.sv"
  "$root/rtl/backfill_queue.sv"
  "$root/rtl/backfill_dispatch.sv"
  "$root/rtl/backfill_bank.sv"
  "$root/rtl/backfill_docs.sv"
  "$root/rtl/backfill_out.sv"
  "$root/rtl/backfill.sv"
  "$root/rtl/egress.sv"
)

for top in backfill egress; do
  echo "== lint $top"
  verilator --lint-only -Wall "$here/lint.vlt" "${rtl[@]}" --top-module "$top"
done

echo "== build the testbench"
verilator --binary --timing -Wall --timescale 1ns/1ps -j 2 \
  --Mdir "$build/obj" -o tb_store --top-module tb_store \
  "$here/lint.vlt" "${rtl[@]}" "$here/tb_store.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "FAIL: testbench build"
  exit 1
}

# Run a few seeds, each a random stream of documents
status=0
for seed in ${SEEDS:-1 2 3}; do
  echo "== run seed $seed"
  log="$build/run_$seed.log"
  if ! "$build/obj/tb_store" +seed="$seed" +docs="${DOCS:-400}" +verilator+seed+"$seed" | tee "$log"; then
    status=1
  fi
  if ! grep -q '^PASS:' "$log" || grep -q '^FAIL' "$log"; then
    echo "FAIL: seed $seed, see $log"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "PASS: store unit tests"
else
  echo "FAIL: store unit tests"
fi
exit "$status"
