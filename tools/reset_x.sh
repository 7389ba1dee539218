#!/bin/bash
# Four-state reset check of the top level in the simulator

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${RESET_X_BUILD:-$root/build/reset_x}
cd "$root"
mkdir -p "$build"

# List the RTL as the bench does, then the models and the check
if [ -f design.json ]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$build/files.f"
else
  {
    for pkg in cyanite_pkg front_pkg number_pkg back_pkg; do echo "rtl/$pkg.sv"; done
    ls rtl/lib/*.sv
    ls rtl/*.sv | grep -v -e '_pkg\.sv$'
  } > "$build/files.f"
fi
{
  echo tb/cells/icg_model.sv
  echo tb/cells/gate_models.sv
  ls tb/macros/*.sv
  echo tb/reset_x_tb.sv
} >> "$build/files.f"

echo "reset_x: simulating $(wc -l < "$build/files.f") files"
poppy sim -f "$build/files.f" --top reset_x_tb --seed 1 --threads 2 > "$build/reset_x.log" 2>&1
status=$?
tail -n 15 "$build/reset_x.log"
if [ $status -eq 0 ] && grep -q '^RESET X PASS' "$build/reset_x.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "0 passed, 1 failed"
exit 1
