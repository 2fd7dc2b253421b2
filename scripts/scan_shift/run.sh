#!/usr/bin/env bash
# Scan shift check of a netlist

set -uo pipefail
cd "$(dirname "$0")/../.."
here=scripts/scan_shift
started=$(date +%s)

fail() {
  echo "scan: FAIL, $*"
  exit 1
}

usage="usage: run.sh --out DIR --top MODULE [--stitch-log MODULE=LOG]... [--hold PORT=VALUE]... NETLIST..."
out=""
top=""
stitch_logs=()
holds=()
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --stitch-log) stitch_logs+=(--stitch-log "$2"); shift 2 ;;
    --hold) holds+=(--hold "$2"); shift 2 ;;
    -*) echo "$usage"; fail "unknown option $1" ;;
    *) netlists+=("$1"); shift ;;
  esac
done
[ -n "$out" ] && [ -n "$top" ] && [ ${#netlists[@]} -gt 0 ] || { echo "$usage"; fail "missing arguments"; }

# Check the inputs before any work
[ -n "${SIM:-}" ] || fail "SIM is not set, so no simulator can run (make passes SIMULATE_NETLIST from tools/tools.mk)"
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "no cell models in $kit (FLOW_HOME is '${FLOW_HOME:-}')"
for file in "${netlists[@]}"; do
  [ -f "$file" ] || fail "no netlist $file"
done
for entry in "${stitch_logs[@]}"; do
  case "$entry" in
    *=*) [ -f "${entry#*=}" ] || fail "no layout log ${entry#*=}" ;;
  esac
done
models=(tb/models/*.v)
[ -f "${models[0]}" ] || fail "no macro and clock gate models in tb/models"
mkdir -p "$out"
echo "scan: $top from ${netlists[*]}"

# Collect the cell models that the netlists use
python3 $here/cell_models.py --kit "$kit" --models "${models[@]}" --out "$out/cells.v" "${netlists[@]}" ||
  fail "no cell library for the netlists"

# Trace the chains, which prints its own FAIL line
timeout 900 python3 $here/trace_chains.py --top "$top" --models "$out/cells.v" "${models[@]}" \
  "${stitch_logs[@]}" --json "$out/chains.json" --report "$out/chains.txt" "${netlists[@]}" | tee "$out/trace.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  grep -q "^scan: FAIL" "$out/trace.log" || echo "scan: FAIL, the tracer stopped with status $status"
  exit 1
fi

# Write the testbench and its file list
python3 $here/make_bench.py --chains "$out/chains.json" "${holds[@]}" --out "$out/scan_shift_tb.sv" ||
  fail "no testbench"
{
  echo "$out/cells.v"
  printf '%s\n' "${models[@]}"
  printf '%s\n' "${netlists[@]}"
  echo "$out/scan_shift_tb.sv"
} > "$out/files.f"

# Shift the pattern through the netlist
echo "scan: simulating, log in $out/sim.log"
simulated=$(date +%s)
# shellcheck disable=SC2086
timeout 1200 $SIM --timescale 1ns/1ps -f "$out/files.f" --top scan_shift_tb 2>&1 |
  tee "$out/sim.log" | grep --line-buffered -E "^(shift|SHIFT)"
status=${PIPESTATUS[0]}
echo "scan: simulation took $(( $(date +%s) - simulated )) s, status $status"

# Judge by the exit status and the last line of the testbench
last=$(grep -E "^SHIFT (PASS|FAIL)" "$out/sim.log" | tail -n 1)
read -r chains flops < <(python3 -c '
import json, sys
chains = json.load(open(sys.argv[1]))["chains"]
print(len(chains), sum(chain["length"] for chain in chains))
' "$out/chains.json")
if [ "$status" -eq 124 ]; then
  fail "the simulation timed out"
fi
if [ "$status" -ne 0 ] || [ "$last" != "SHIFT PASS" ] || grep -q -E "^SHIFT FAIL|^ERROR|%Error" "$out/sim.log"; then
  wrong=$(grep -E "^shift: chain [0-9]+, .*, [1-9][0-9]* wrong" "$out/sim.log" | head -n 3 | sed 's/^shift: //' | paste -sd ';' -)
  if [ -n "$wrong" ]; then
    fail "the simulated stream differs from the traced chains ($wrong)"
  fi
  fail "the simulation ended with status $status and no SHIFT PASS line, see $out/sim.log"
fi
echo "scan: done in $(( $(date +%s) - started )) s"
echo "scan: $chains chains, $flops flops, PASS"
