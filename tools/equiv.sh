#!/bin/bash
# Equivalence of the routed netlist and the RTL

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${EQUIV_NETLIST:?EQUIV_NETLIST names the routed netlist}
stages=${EQUIV_STAGES:?EQUIV_STAGES names the folder of synthesis stages}
sources=${EQUIV_SOURCES:?EQUIV_SOURCES lists the RTL files}
work=${EQUIV_DIR:?EQUIV_DIR names the work folder}
fault=${EQUIV_FAULT:-}
wall=${EQUIV_WALL:-600}
threads=${THREADS:-4}
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
cd "$root"
mkdir -p "$work"
log=$work/equiv.log
: > "$log"

# Report a step, also into the log
say() {
  echo "equiv: $*" | tee -a "$log"
}

# Fail with a reason
fail() {
  say "FAIL: $*"
  exit 1
}

# Check the inputs
[ -s "$netlist" ] || fail "netlist $netlist is missing"
[ -s "$stages/ladder.txt" ] || fail "synthesis stages $stages are missing (synthesis must run with them)"

# Resolve every path, since the checker refuses links and inputs in its own folder.
# It runs in the folder above the work folder, and the stages must lie below that one too.
work=$(realpath "$work")
base=$(dirname "$work")
stages=$(realpath "$stages")
case "$stages/" in
  "$base"/*/*) ;;
  *) fail "stages $stages do not lie below $base" ;;
esac
stages_rel=${stages#"$base"/}
work_rel=$(basename "$work")

# Read the SS corner of every cell library, SRAM views last, as synthesis does
libraries=()
for vt in LVT RVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libraries+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | head -1)")
  done
  libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram_32x46 fakeram7_256x34; do
  libraries+=("$lib_dir/$macro.lib")
done
for library in "${libraries[@]}"; do
  [ -s "$library" ] || fail "library $library is missing"
done

# Write the reference from the RTL, without the scan outputs, which the layout drives
say "reference from $(wc -w <<< "$sources") RTL files"
scan_ports=(scan_out scan_ring_out)
lib_options=()
for library in "${libraries[@]}"; do lib_options+=(--lib "$library"); done
port_options=()
for port in "${scan_ports[@]}"; do port_options+=(--remove-port "$port"); done
$gatesyn ref --top cyanite_enc "${lib_options[@]}" "${port_options[@]}" --threads "$threads" \
  -o "$work/ref.v" --findings "$work/ref.findings" $sources > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; fail "reference not written"; }
grep -E '^(undriven|full_case|parallel_case|z|latch|stop) ' "$work/ref.findings" | sed 's/^/equiv: reference finding: /' | tee -a "$log"

# Copy the netlist without the scan outputs, and with the planted fault if one is asked for
say "netlist copy from $netlist"
copy_options=()
for port in "${scan_ports[@]}"; do copy_options+=(--remove-port "$port"); done
if [ -n "$fault" ]; then
  read -r -a fault_options <<< "$fault"
  copy_options+=("${fault_options[@]}")
fi
python3 tools/equiv.py "$netlist" "$work/net.v" "${copy_options[@]}" > "$work/copy.log" 2>&1
copied=$?
tee -a "$log" < "$work/copy.log"
[ $copied -eq 0 ] || fail "netlist copy not written"

# Fill in the job
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@GOLDEN@|$work_rel/ref.v|" \
    -e "s|@BOXES@|$work_rel/ref.v.boxes|" \
    -e "s|@CANDIDATE@|$work_rel/net.v|" \
    -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@STAGES@|$stages_rel|" \
    -e "s|@REPORT@|$work_rel/report.json|" \
    -e "s|@LOG@|$work_rel/eqcheck.log|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL@|$wall|" \
    tools/equiv.yaml > "$work/job.yaml"

# Run the check from the folder above the inputs
say "$eqcheck on $threads threads, wall budget $wall s, in $base"
start=$SECONDS
(cd "$base" && $eqcheck --config "$work_rel/job.yaml") 2>&1 | tee "$work/run.log" | grep --line-buffered -v '^\['
status=${PIPESTATUS[0]}
say "checker exit $status after $((SECONDS - start)) s"
grep -E 'Verdict:' "$work/run.log" | sed 's/^.*\] //' | sort -u | tee -a "$log"

# Name the differences
if [ -s "$work/report.json" ]; then
  python3 - "$work/report.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
for difference in report.get("comparison", {}).get("differences", []):
    print(f"equiv: difference at {difference.get('golden')} in frame {difference.get('frames')}")
print(f"equiv: {report.get('resources', {}).get('peak_rss_mb')} MB at most")
EOF
fi | tee -a "$log"

# Only a proof passes
case $status in
  0) say "PASS: routed netlist equal to the RTL" ;;
  1) fail "not equivalent" ;;
  2) fail "no answer (exit 2), which is not a proof" ;;
  *) fail "the check could not run (exit $status), see $work/run.log" ;;
esac
