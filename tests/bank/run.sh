#!/bin/bash
# Bank testbench runner
#
# The simulator command comes from the environment variable SIM, either one
# that compiles and runs in one call with -f and --top (SIM="<simulator> sim")
# or SIM=verilator. Arguments are DECODE_WORDS values (default 8 4). A value
# other than 8 reaches the bench and the design through the define
# BANK_DECODE_WORDS, and 8 builds the bench exactly as sign-off does.
# SEED, PLUSARGS (more plusargs for every run), RTL_DIR (instead of rtl) and
# BUILD_DIR (logs) are optional.

set -u
cd "$(dirname "$0")/../.."

if [ -z "${SIM:-}" ]; then
  echo "run.sh: SIM is not set, so no simulator can run" >&2
  exit 2
fi

if [ $# -eq 0 ]; then
  set -- 8 4
fi

seed="${SEED:-1}"
plusargs="${PLUSARGS:-}"
rtl_dir="${RTL_DIR:-rtl}"
build_dir="${BUILD_DIR:-build/bank}"
mkdir -p "$build_dir"

passed=0
failed=0
for words in "$@"; do
  log="$build_dir/bench_dw${words}.log"
  echo "bank bench: DECODE_WORDS $words, seed $seed, RTL from $rtl_dir"

  # Point the file list at the RTL under test
  file_list="$build_dir/files_dw$words.f"
  if [ "$words" = 8 ]; then
    : > "$file_list"
  else
    echo "+define+BANK_DECODE_WORDS=$words" > "$file_list"
  fi
  sed "s#^rtl/#$rtl_dir/#" tests/bank/files.f >> "$file_list"

  # Build and run from the project root
  start=$(date +%s)
  if [ "$(basename "${SIM%% *}")" = verilator ]; then
    object_dir="$build_dir/verilator_dw$words"
    # shellcheck disable=SC2086
    $SIM --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps -f "$file_list" --top tb_clb_bank \
      -Mdir "$object_dir" -o bench > "$log" 2>&1 &&
      "$object_dir/bench" +seed="$seed" $plusargs >> "$log" 2>&1
  else
    # shellcheck disable=SC2086
    $SIM --timescale 1ns/1ps -f "$file_list" --top tb_clb_bank +seed="$seed" $plusargs > "$log" 2>&1
  fi
  status=$?
  seconds=$(( $(date +%s) - start ))

  # Judge by the last bench line, as sign-off does
  grep -E "^(bank bench|phase|  [0-9]+ reads|  stored image|coverage|ERROR)" "$log" | head -40
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "^BENCH FAIL|^ERROR" "$log"; then
    echo "DECODE_WORDS $words: PASS in $seconds s ($log)"
    passed=$((passed + 1))
  else
    echo "DECODE_WORDS $words: FAIL, exit status $status, in $seconds s ($log)"
    failed=$((failed + 1))
  fi
done

echo "bank: $passed passed, $failed failed"
[ $failed -eq 0 ]
