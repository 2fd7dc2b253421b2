#!/bin/bash
# Bank testbench runner
#
# The simulator command comes from the environment variable SIM, either one
# that compiles and runs in one call with -f, --top and -G (SIM="<simulator>
# sim") or SIM=verilator. Arguments are DECODE_WORDS values (default 8 4).
# SEED, RTL_DIR (instead of rtl) and BUILD_DIR (logs) are optional.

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
rtl_dir="${RTL_DIR:-rtl}"
build_dir="${BUILD_DIR:-build/bank}"
mkdir -p "$build_dir"

# Point the file list at the RTL under test
file_list="$build_dir/files.f"
sed "s#^rtl/#$rtl_dir/#" tests/bank/files.f > "$file_list"

passed=0
failed=0
for words in "$@"; do
  log="$build_dir/bench_dw${words}.log"
  echo "bank bench: DECODE_WORDS $words, seed $seed, RTL from $rtl_dir"

  if [ "$(basename "${SIM%% *}")" = verilator ]; then
    object_dir="$build_dir/verilator_dw$words"
    $SIM --binary --timing -Wno-fatal -j 4 -f "$file_list" --top tb_clb_bank \
      -GDECODE_WORDS="$words" -Mdir "$object_dir" -o bench > "$log" 2>&1 &&
      "$object_dir/bench" +seed="$seed" >> "$log" 2>&1
  else
    $SIM -f "$file_list" --top tb_clb_bank -GDECODE_WORDS="$words" +seed="$seed" > "$log" 2>&1
  fi
  status=$?

  grep -E "^(phase|  [0-9]+ reads|coverage|ERROR)" "$log" | head -40
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
    echo "DECODE_WORDS $words: PASS ($log)"
    passed=$((passed + 1))
  else
    echo "DECODE_WORDS $words: FAIL, exit status $status ($log)"
    failed=$((failed + 1))
  fi
done

echo "bank: $passed passed, $failed failed"
[ $failed -eq 0 ]
