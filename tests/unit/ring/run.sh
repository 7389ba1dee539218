#!/usr/bin/env bash
# Ring node unit tests
set -euo pipefail
trap 'echo "FAIL: ring unit tests stopped at line $LINENO"' ERR

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$(cd "$(dirname "$0")/../../.." && pwd)/build/unit/ring}
mkdir -p "$build"

rtl=(
  "$root/rtl/cyanite_pkg.sv"
  "$root/rtl/lib/sync_bit.sv"
  "$root/rtl/ring_fifo.sv"
  "$root/rtl/ring_snapshot.sv"
  "$root/rtl/ring_core.sv"
  "$root/rtl/ring_node.sv"
  "$root/rtl/ring.sv"
)

echo "== lint the ring RTL"
verilator --lint-only -Wall "$here/lint.vlt" "${rtl[@]}" --top-module ring

echo "== build the testbench"
# Allow the forced counter of the wrap test, which Verilator takes as an
# asynchronous load
verilator --binary --timing -Wall -Wno-SYNCASYNCNET --timescale 1ps/1ps -j 2 \
  --Mdir "$build/obj" -o tb_ring --top-module tb_ring \
  "$here/lint.vlt" "${rtl[@]}" "$here/tb_ring.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "FAIL: testbench build"
  exit 1
}

echo "== run the testbench"
seed=${SEED:-1}
"$build/obj/tb_ring" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$build/run.log"

if grep -q '^PASS:' "$build/run.log" && ! grep -q '^FAIL' "$build/run.log"; then
  exit 0
fi
echo "FAIL: see $build/run.log"
exit 1
