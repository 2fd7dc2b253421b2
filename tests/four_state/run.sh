#!/bin/bash
# Four-state run of the top

set -u
cd "$(dirname "$0")/../.."

if [ -z "${SIM:-}" ]; then
  echo "four-state: FAIL (SIM is not set, so no simulator can run)"
  exit 2
fi

# These seeds start the miss tag generation at each of its four values
seeds="${SEEDS:-1 3 6 8}"
rtl_dir="${RTL_DIR:-rtl}"
build_dir="${BUILD_DIR:-build/four_state}"
mkdir -p "$build_dir"

# Collect the design files, the macro models and the testbench
file_list="$build_dir/files.f"
python3 -c '
import json
for path in json.load(open("designs/clb_top.json"))["files"]:
    print(path)
' | sed "s#^rtl/#$rtl_dir/#" > "$file_list" || { echo "four-state: FAIL (no file list)"; exit 1; }
ls tb/models/*.v >> "$file_list"
echo tests/four_state/four_state_tb.sv >> "$file_list"

passed=0
failed=0
cycles=0
violations=0
for seed in $seeds; do
  log="$build_dir/seed$seed.log"
  echo "four-state: seed $seed, RTL from $rtl_dir, log $log"
  start=$(date +%s)

  # Show the bench's progress lines as they come
  timeout 600 $SIM -f "$file_list" --top four_state_tb --seed "$seed" 2>&1 | tee "$log" |
    grep --line-buffered -E '^(start|phase|walk|violation|stop|counters|traffic|data|ports|summary|ERROR):? '
  status=${PIPESTATUS[0]}
  seconds=$(( $(date +%s) - start ))

  # Judge by the exit status, the verdict line and the summary together
  summary=$(grep -E '^summary: [0-9]+ cycles checked, [0-9]+ violations, [0-9]+ errors' "$log" | tail -n 1)
  if [ -z "$summary" ]; then
    tail -n 10 "$log"
    echo "seed $seed: FAIL, no summary line, exit status $status, $seconds s"
    failed=$((failed + 1))
    continue
  fi
  seed_cycles=$(echo "$summary" | sed -E 's/^summary: ([0-9]+) cycles.*/\1/')
  seed_violations=$(echo "$summary" | sed -E 's/.* ([0-9]+) violations.*/\1/')
  cycles=$((cycles + seed_cycles))
  violations=$((violations + seed_violations))
  if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] &&
      [ "$seed_violations" -eq 0 ] && ! grep -q '^ERROR' "$log"; then
    echo "seed $seed: PASS in $seconds s"
    passed=$((passed + 1))
  else
    echo "seed $seed: FAIL, exit status $status, $seconds s"
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ] && [ $passed -gt 0 ]; then
  echo "four-state: PASS ($passed seeds, $cycles cycles checked, 0 violations)"
  exit 0
fi
echo "four-state: FAIL ($passed seeds passed, $failed failed, $cycles cycles checked, $violations violations)"
exit 1
