#!/usr/bin/env bash
# Unit tests of the hold queue and the number converter
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE="$ROOT/tests/unit/number"
BUILD=${BUILD_DIR:-$ROOT/build/unit/number}
COUNT=${COUNT:-10000}
SEED=${SEED:-1}
POWERUP_SEEDS=${POWERUP_SEEDS:-1 2 3}
JOBS=${JOBS:-2}
mkdir -p "$BUILD"

# Pick the revision whose results are expected
GEN_ECO=()
BENCH_ECO=()
case "${NUMBER_ECO:-}" in
  "" | 0) ;;
  2)
    echo "run: ECO 2 expectations"
    GEN_ECO=(--eco2)
    BENCH_ECO=(+eco=2)
    ;;
  *)
    echo "run: NUMBER_ECO=$NUMBER_ECO has no expectations, use 2 or leave it unset"
    echo "number: 0 passed, 1 failed"
    exit 1
    ;;
esac

# Behavioural model of the kit's clock gate, for simulation only
cat > "$BUILD/ICGx1_ASAP7_75t_R.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

# The shared packages hold constants of other units
cat > "$BUILD/waivers.vlt" <<'WAIVERS'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*/cyanite_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/back_pkg.sv"
WAIVERS

SOURCES=(
  "$ROOT/rtl/cyanite_pkg.sv"
  "$ROOT/rtl/number_pkg.sv"
  "$ROOT/rtl/back_pkg.sv"
  "$ROOT/rtl/lib/clock_gate.sv"
  "$ROOT/rtl/lib/sram_256x128.sv"
  "$ROOT/tb/macros/fakeram_256x128.sv"
  "$BUILD/ICGx1_ASAP7_75t_R.sv"
  "$ROOT/rtl/number_prefix.sv"
  "$ROOT/rtl/number_compress.sv"
  "$ROOT/rtl/number_lzc.sv"
  "$ROOT/rtl/number_scan.sv"
  "$ROOT/rtl/number_window.sv"
  "$ROOT/rtl/number_digits.sv"
  "$ROOT/rtl/number_lane.sv"
  "$ROOT/rtl/number_multiply.sv"
  "$ROOT/rtl/number.sv"
  "$ROOT/rtl/hold_long.sv"
  "$ROOT/rtl/hold.sv"
)

# Lint each unit on its own
for top in number hold; do
  echo "run: lint $top"
  verilator --lint-only -Wall "$BUILD/waivers.vlt" --top-module "$top" "${SOURCES[@]}"
done

# Build the testbench
echo "run: build testbench in $BUILD"
verilator --cc --exe --build -j "$JOBS" -O2 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --Mdir "$BUILD/obj" --top-module tb_number \
  "${SOURCES[@]}" "$HERE/tb_number.sv" "$HERE/tb_number.cpp" > "$BUILD/build.log" 2>&1 \
  || { tail -30 "$BUILD/build.log"; echo "number: 0 passed, 1 failed"; exit 1; }

TABLE="$ROOT/model/pow10_table.hex"
if [ ! -f "$TABLE" ]; then
  echo "run: $TABLE is missing"
  echo "number: 0 passed, 1 failed"
  exit 1
fi

status=0

# Every class of number, random offers and output stalls
mkdir -p "$BUILD/random"
echo "run: random stream, $COUNT numbers of each class, seed $SEED"
python3 "$HERE/gen.py" --mode random --count "$COUNT" --seed "$SEED" --out "$BUILD/random" "${GEN_ECO[@]}"
# Replay it from several power-up states, since unknown values take a random value in each
for powerup in $POWERUP_SEEDS; do
  echo "run: random stream, power-up state $powerup"
  "$BUILD/obj/Vtb_number" "$TABLE" "$BUILD/random/pieces.txt" "$BUILD/random/expect.txt" random "$SEED" \
    +verilator+seed+"$powerup" +verilator+rand+reset+2 "${BENCH_ECO[@]}" \
    | tee "$BUILD/random/run_$powerup.log" || status=1
done

# One binary64 number in every eight tokens, two tokens a cycle
mkdir -p "$BUILD/stream"
echo "run: steady stream, latency and stalls"
python3 "$HERE/gen.py" --mode stream --count 2000 --seed "$SEED" --out "$BUILD/stream" "${GEN_ECO[@]}"
"$BUILD/obj/Vtb_number" "$TABLE" "$BUILD/stream/pieces.txt" "$BUILD/stream/expect.txt" stream "$SEED" \
  +verilator+seed+"$SEED" +verilator+rand+reset+2 "${BENCH_ECO[@]}" \
  | tee "$BUILD/stream/run.log" || status=1

# Two binary64 numbers taken together in every eight tokens, stalls allowed
mkdir -p "$BUILD/pairs"
echo "run: binary64 pairs, latency"
python3 "$HERE/gen.py" --mode pairs --count 2000 --seed "$SEED" --out "$BUILD/pairs" "${GEN_ECO[@]}"
"$BUILD/obj/Vtb_number" "$TABLE" "$BUILD/pairs/pieces.txt" "$BUILD/pairs/expect.txt" pairs "$SEED" \
  +verilator+seed+"$SEED" +verilator+rand+reset+2 "${BENCH_ECO[@]}" \
  | tee "$BUILD/pairs/run.log" || status=1

# Three pieces a cycle: a one-digit integer and a two-piece string in turn, output always ready
mkdir -p "$BUILD/rate"
echo "run: three-lane rate"
python3 "$HERE/gen.py" --mode rate --count 500 --seed "$SEED" --out "$BUILD/rate" "${GEN_ECO[@]}"
"$BUILD/obj/Vtb_number" "$TABLE" "$BUILD/rate/pieces.txt" "$BUILD/rate/expect.txt" rate "$SEED" \
  +verilator+seed+"$SEED" +verilator+rand+reset+2 "${BENCH_ECO[@]}" \
  | tee "$BUILD/rate/run.log" || status=1

exit $status
