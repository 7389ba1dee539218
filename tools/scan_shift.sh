#!/bin/bash
# Scan shift of the routed netlist in the simulator

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${SCAN_NETLIST:?SCAN_NETLIST names the gate-level netlist}
chains=${SCAN_CHAINS:?SCAN_CHAINS names the chain table}
build=${SCAN_BUILD:-$root/build/scan_shift}
broken=${SCAN_BREAK:-}
threads=${THREADS:-4}
cell_models=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
cd "$root"
mkdir -p "$build"

# Clear this run's log first, so that a run stopped early leaves no old log to be read
design=$netlist
log=$build/scan_shift.log
if [ -n "$broken" ]; then
  design=$build/broken_netlist.v
  log=$build/scan_shift_broken.log
fi
rm -f "$log"

# Check the inputs
for file in "$netlist" "$chains"; do
  [ -s "$file" ] || { echo "scan_shift: $file is missing"; echo "0 passed, 1 failed"; exit 1; }
done

# Build the L and SL cell models from the R ones. All three go into one file, so the
# primitives' include guards keep each primitive to a single definition.
# The clock tree is zero-delay here, so a flop deeper in the tree could sample its neighbour's
# new output in the same time step. Every flop and latch output gets 10 ps (one step of the
# models' precision) and the clock paths none, so every edge samples before any output moves.
models=$build/cells.v
: > "$models"
for flavour in R L SL; do
  for group in SIMPLE INVBUF AO OA SEQ; do
    source_file=$(ls "$cell_models"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
    [ -n "$source_file" ] || { echo "scan_shift: no $group model in $cell_models"; echo "0 passed, 1 failed"; exit 1; }
    output_delay=""
    [ $group = SEQ ] && output_delay='s/^\([[:space:]]*buf\) (\(QN\?\), /\1 #(0.01) (\2, /'
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e "$output_delay" "$source_file" >> "$models"
  done
done

# Check that every register output got its delay
registers=$(grep -cE '^module \w+ \(QN?,' "$models")
delayed=$(grep -cE '^[[:space:]]*buf #\(0\.01\) \(QN?,' "$models")
echo "scan_shift: $(grep -c '^module' "$models") cell models (R, L, SL) in $models, $delayed of $registers register outputs delayed 10 ps"
if [ "$registers" -eq 0 ] || [ "$delayed" -ne "$registers" ]; then
  echo "scan_shift: the register outputs in $models are not all delayed"
  echo "0 passed, 1 failed"
  exit 1
fi

# Trace every chain, and for SCAN_BREAK tie one SI to 0 halfway along that chain in a copy
echo "scan_shift: tracing the chains of $netlist"
python3 - "$netlist" "$chains" "$broken" "$design" <<'EOF' || { echo "0 passed, 1 failed"; exit 1; }
import re
import sys

source, table, broken, target = sys.argv[1:5]
text = open(source).read()
statements = text.split(";")

# Read the chain table
lengths = {}
ports = {}
for line in open(table).read().splitlines()[1:]:
    fields = line.split()
    if len(fields) == 5:
        ports[fields[0]] = fields[1]
        lengths[fields[0]] = int(fields[3])

# Index every pin connection by net
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
head_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.S)
loads = {}
outputs = {}
drivers = {}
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
            drivers[net] = name
        else:
            loads.setdefault(net, []).append((name, cell, pin))

# A chain link can pass through the inverter pairs of repair, the delay cells of hold repair,
# and a clock inverter that repair used as a buffer.
link_cells = ("BUF", "INV", "HB", "CKINV")

# Follow link cells from a net to the next SI pin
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
            if cell.startswith(link_cells) and pin == "A":
                pending.append(outputs[name])
    return None

# Walk back from an SI through link cells to the flop or port that feeds it
def feeder(net):
    while net in drivers and where[drivers[net]][1].startswith(link_cells):
        net = where[drivers[net]][2]["A"]
    return drivers.get(net, net)

# Name the flops that shift their own output back in
self_fed = [name for name, (index, cell, pins) in where.items() if "SI" in pins and feeder(pins["SI"]) == name]
if self_fed:
    print(f"scan_shift: {len(self_fed)} flops take SI from their own QN, the first {self_fed[0]}")

# Walk each chain from its input port
traced = {}
for chain, port in ports.items():
    flops = []
    flop = next_flop(port)
    while flop is not None and flop not in flops:
        flops.append(flop)
        flop = next_flop(outputs[flop])
    traced[chain] = flops
    if len(flops) != lengths[chain]:
        print(f"scan_shift: chain {chain} traces through {len(flops)} flops from {port}, "
              f"the chain table gives {lengths[chain]}")
whole = sum(len(traced[chain]) == lengths[chain] for chain in ports)
print(f"scan_shift: {whole} of {len(ports)} chains trace to their length in the chain table")
if not broken:
    sys.exit(0)

# Tie the middle SI low, on a chain that traces whole
flops = traced.get(broken, [])
if len(flops) < 3 or len(flops) != lengths.get(broken):
    sys.exit(f"scan_shift: chain {broken} does not trace whole, so no SI is tied low")
victim = flops[len(flops) // 2]
index, cell, pins = where[victim]
statements[index] = re.sub(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", statements[index], count=1)
open(target, "w").write(";".join(statements))
print(f"scan_shift: chain {broken} traced through {len(flops)} flops; "
      f"SI of flop {len(flops) // 2 + 1} ({victim}) tied to 0 in {target}")
EOF

# List the models, the SRAM views, the netlist and the testbench
{
  echo "$models"
  ls tb/macros/*.sv
  echo "$design"
  echo tb/scan_shift_tb.sv
} > "$build/files.f"

# Simulate from an unknown start, with the cells' timing checks and specify delays off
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
