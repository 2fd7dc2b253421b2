#!/usr/bin/env bash
# Top-level testbench runs
# Usage: tb/run.sh verilator|sim [TEST ...], with the simulator command and its options in SIM,
# the output folder in BENCH_OUT (build/bench/runs by default), the RTL folder in RTL_DIR (rtl),
# the bench file list in BENCH_FILES (tb/files.f) and more plusargs for every run in BENCH_ARGS
# tb/files.f adds the bus monitor, which the design's own bench list leaves out, and +bus_monitor
# makes a run fail without it.

set -euo pipefail
cd "$(dirname "$0")/.."

mode=${1:-verilator}
shift || true
selected=("$@")
period_ns=0.909
out=${BENCH_OUT:-build/bench/runs}
rtl_dir=${RTL_DIR:-rtl}
bench_files=${BENCH_FILES:-tb/files.f}
extra=${BENCH_ARGS:-}
mkdir -p "$out"

# Collect the design, macro model and bench files
list=$out/files.f
python3 - designs/clb_top.json <<'EOF' | sed "s#^rtl/#$rtl_dir/#" > "$list"
import json, sys
design = json.load(open(sys.argv[1]))
for path in design["files"]:
    print(path)
EOF
ls tb/models/*.v >> "$list"
cat "$bench_files" >> "$list"

# Read the run list
mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("designs/clb_top.json"))["bench"]["plusargs"]:
    print(entry)
')

# Build once for Verilator
if [ "$mode" = verilator ]; then
  echo "building the bench with Verilator"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    --top-module clb_tb -f "$list" -Mdir "$out/verilator" -j 4 -o clb_tb \
    > "$out/build.log" 2>&1 || { echo "build failed, see $out/build.log"; exit 1; }
elif [ "$mode" = sim ]; then
  if [ -z "${SIM:-}" ]; then
    echo "SIM is not set; tools/ defines the simulator command"
    exit 1
  fi
else
  echo "unknown mode $mode"
  exit 1
fi

passed=0
failed=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$entry" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $test " ]]; then
    continue
  fi
  log="$out/$mode-$name.log"
  echo "run $name"
  start=$(date +%s.%N)

  # Run from the project root, the clock period last
  set +e
  if [ "$mode" = verilator ]; then
    # shellcheck disable=SC2086
    timeout 600 "$out/verilator/clb_tb" $entry +bus_monitor $extra +period_ns=$period_ns > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    timeout 3600 $SIM -f "$list" --top clb_tb $entry +bus_monitor $extra +period_ns=$period_ns > "$log" 2>&1
  fi
  status=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Judge by the last line and the error words; Verilator's own summary lines start with a dash
  last=$(grep -v -E '^\s*$|^- ' "$log" | tail -n 1 || true)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|^ERROR|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  printf '  %s in %.1f s %s\n' "$verdict" "$seconds" "$figures"
  if [ $verdict = FAIL ]; then
    grep -m 3 -E '^ERROR|BENCH FAIL|%Error' "$log" | sed 's/^/    /' || true
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
