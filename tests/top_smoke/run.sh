#!/bin/bash
# Top-level smoke test runner
#
# The simulator command comes from the environment variable SIM, either one
# that compiles and runs in one call with -f and --top (SIM="<simulator> sim")
# or SIM=verilator. SEED, RTL_DIR (instead of rtl) and BUILD_DIR (logs) are
# optional.

set -u
cd "$(dirname "$0")/../.."

if [ -z "${SIM:-}" ]; then
  echo "run.sh: SIM is not set, so no simulator can run" >&2
  exit 2
fi

seed="${SEED:-1}"
rtl_dir="${RTL_DIR:-rtl}"
build_dir="${BUILD_DIR:-build/top_smoke}"
mkdir -p "$build_dir"
log="$build_dir/smoke.log"

# Point the file list at the RTL under test
file_list="$build_dir/files.f"
sed "s#^rtl/#$rtl_dir/#" tests/top_smoke/files.f > "$file_list"

echo "top smoke test: seed $seed, RTL from $rtl_dir, log $log"
if [ "$(basename "${SIM%% *}")" = verilator ]; then
  object_dir="$build_dir/verilator"
  $SIM --binary --timing -Wno-fatal -j 4 -f "$file_list" --top tb_top_smoke \
    -Mdir "$object_dir" -o smoke > "$log" 2>&1 &&
    "$object_dir/smoke" +seed="$seed" +verilator+seed+"$seed" >> "$log" 2>&1
else
  $SIM -f "$file_list" --top tb_top_smoke --seed "$seed" > "$log" 2>&1
fi
status=$?

grep -E "^(phase|measure|check|coverage|counters|summary|ERROR)" "$log" | head -60
if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
  echo "top smoke: 1 passed, 0 failed"
  exit 0
fi
echo "top smoke: 0 passed, 1 failed (exit status $status, $log)"
exit 1
