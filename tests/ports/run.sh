#!/bin/bash
# Port units bench runner

set -u
cd "$(dirname "$0")/../.."

if [ -z "${SIM:-}" ]; then
  echo "run.sh: SIM is not set, so no simulator can run" >&2
  exit 2
fi

# Sections and seeds to run
tests="${TESTS:-skid l2 sch axil pass sram}"
seeds="${SEEDS:-1 2}"
rtl_dir="${RTL_DIR:-rtl}"
build_dir="${BUILD_DIR:-build/ports}"
mkdir -p "$build_dir"

# Write the file list for the RTL under test
file_list="$build_dir/files.f"
sed "s#^rtl/#$rtl_dir/#" tests/ports/files.f > "$file_list"

# Build once for Verilator, which runs a compiled model instead
if [ "$(basename "${SIM%% *}")" = verilator ]; then
  object_dir="$build_dir/verilator"
  echo "ports bench: building with $SIM, RTL from $rtl_dir"
  if ! $SIM --binary --timing -Wno-fatal -j 4 -f "$file_list" --top ports_tb \
      -Mdir "$object_dir" -o bench > "$build_dir/build.log" 2>&1; then
    echo "ports bench: build failed ($build_dir/build.log)"
    echo "ports: 0 passed, 1 failed"
    exit 1
  fi
fi

passed=0
failed=0
for test in $tests; do
  for seed in $seeds; do
    log="$build_dir/${test}_seed${seed}.log"
    echo "ports bench: $test, seed $seed, RTL from $rtl_dir"

    if [ "$(basename "${SIM%% *}")" = verilator ]; then
      "$object_dir/bench" +test="$test" +seed="$seed" > "$log" 2>&1
    else
      $SIM -f "$file_list" --top ports_tb +test="$test" +seed="$seed" > "$log" 2>&1
    fi
    status=$?

    grep -E '^[a-z0-9]+: |^ERROR' "$log" | head -30
    if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] &&
        ! grep -q "^ERROR" "$log"; then
      echo "$test seed $seed: PASS ($log)"
      passed=$((passed + 1))
    else
      echo "$test seed $seed: FAIL, exit status $status ($log)"
      failed=$((failed + 1))
    fi
  done
done

echo "ports: $passed passed, $failed failed"
[ $failed -eq 0 ]
