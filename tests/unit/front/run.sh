#!/bin/sh
# Front-end unit test: build the testbench, play packets, compare the pieces
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${FRONT_WORK:-$(cd "$(dirname "$0")/../../.." && pwd)/build/unit/front}
mkdir -p "$work"

# Write the behavioural clock gate cell for the simulator
cat > "$work/icg_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

echo "front: lint"
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  "$root/rtl/cyanite_pkg.sv" "$root/rtl/front_pkg.sv" "$root"/rtl/lib/*.sv "$root"/tb/macros/*.sv \
  "$work/icg_model.sv" "$root/rtl/front_skid.sv" "$root/rtl/ingress.sv" "$root/rtl/classify.sv" \
  "$root/rtl/scan.sv" "$root/rtl/align_escape.sv" "$root/rtl/align.sv" "$here/front_tb.sv" --top-module front_tb

echo "front: build"
verilator --cc --exe --build -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" \
  "$root/rtl/cyanite_pkg.sv" "$root/rtl/front_pkg.sv" "$root"/rtl/lib/*.sv "$root"/tb/macros/*.sv \
  "$work/icg_model.sv" "$root/rtl/front_skid.sv" "$root/rtl/ingress.sv" "$root/rtl/classify.sv" \
  "$root/rtl/scan.sv" "$root/rtl/align_escape.sv" "$root/rtl/align.sv" "$here/front_tb.sv" \
  "$here/front_tb.cpp" --top-module front_tb -o front_tb > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

echo "front: simulate"
python3 "$here/front_check.py" "$work/obj/front_tb" "$work"
