#!/bin/bash
# Scan shift of the placed netlist in the simulator

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${SCAN_NETLIST:?SCAN_NETLIST names the placed netlist}
chains=${SCAN_CHAINS:?SCAN_CHAINS names the chain table}
build=${SCAN_BUILD:-$root/build/scan_shift}
broken=${SCAN_BREAK:-}
threads=${THREADS:-4}
cell_models=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
cd "$root"
mkdir -p "$build"

# Check the inputs
for file in "$netlist" "$chains"; do
  [ -s "$file" ] || { echo "scan_shift: $file is missing"; echo "0 passed, 1 failed"; exit 1; }
done

# Build the L and SL cell models from the R ones. All three go into one file, so the
# primitives' include guards keep each primitive to a single definition.
models=$build/cells.v
: > "$models"
for flavour in R L SL; do
  for group in SIMPLE INVBUF AO OA SEQ; do
    source_file=$(ls "$cell_models"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
    [ -n "$source_file" ] || { echo "scan_shift: no $group model in $cell_models"; echo "0 passed, 1 failed"; exit 1; }
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source_file" >> "$models"
  done
done
echo "scan_shift: $(grep -c '^module' "$models") cell models (R, L, SL) in $models"

# Tie one SI to 0 halfway along chain SCAN_BREAK, in a copy of the netlist
design=$netlist
log=$build/scan_shift.log
if [ -n "$broken" ]; then
  design=$build/broken_netlist.v
  log=$build/scan_shift_broken.log
  python3 - "$netlist" "$design" "$broken" <<'EOF' || { echo "0 passed, 1 failed"; exit 1; }
import re
import sys

source, target, chain = sys.argv[1:4]
port = "scan_ring_in" if chain == "ring" else f"scan_in[{chain}]"
text = open(source).read()
statements = text.split(";")

# Index every pin connection by net
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
head_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.S)
loads = {}
outputs = {}
where = {}
for index, statement in enumerate(statements):
    head = head_pattern.match(statement)
    if not head or head.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    cell, name = head.groups()
    pins = dict(pin_pattern.findall(statement[head.end():]))
    where[name] = (index, cell, pins)
    for pin, net in pins.items():
        if pin in ("Y", "QN"):
            outputs[name] = net
        else:
            loads.setdefault(net, []).append((name, cell, pin))

# Follow buffers and inverters from a net to the next SI pin. Repair puts inverter pairs on
# long chain links, so a flop's output can reach the next SI through either.
def next_flop(net):
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, cell, pin in loads.get(net, []):
            if pin == "SI":
                return name
            if cell.startswith(("BUF", "INV", "HB")) and pin == "A":
                pending.append(outputs[name])
    return None

# Walk the chain from its input port
flops = []
flop = next_flop(port)
while flop is not None and flop not in flops:
    flops.append(flop)
    flop = next_flop(outputs[flop])
if len(flops) < 3:
    sys.exit(f"scan_shift: chain {chain} traced to only {len(flops)} flops")
victim = flops[len(flops) // 2]
index, cell, pins = where[victim]
statements[index] = re.sub(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", statements[index], count=1)
open(target, "w").write(";".join(statements))
print(f"scan_shift: chain {chain} traced through {len(flops)} flops; "
      f"SI of flop {len(flops) // 2 + 1} ({victim}) tied to 0 in {target}")
EOF
fi

# List the models, the SRAM views, the netlist and the testbench
{
  echo "$models"
  ls tb/macros/*.sv
  echo "$design"
  echo tb/scan_shift_tb.sv
} > "$build/files.f"

# Simulate from an unknown start, with the cells' timing off
rm -f "$log"
echo "scan_shift: simulating $design with -nospecify, $threads threads"
start=$(date +%s)
poppy sim -f "$build/files.f" --top scan_shift_tb --seed 1 --threads "$threads" -nospecify \
  +chains="$chains" > "$log" 2>&1
status=$?
echo "scan_shift: simulator exit $status after $(( $(date +%s) - start )) s, log in $log"
grep -E '^scan_shift: (chain|[0-9]+ chains)|^SCAN SHIFT' "$log" || tail -n 20 "$log"

passed=$(grep -c '^scan_shift: chain .* PASS$' "$log")
failed=$(( 17 - passed ))
if [ $status -eq 0 ] && grep -q '^SCAN SHIFT PASS' "$log"; then
  echo "$passed passed, $failed failed"
  exit 0
fi
echo "$passed passed, $failed failed"
exit 1
