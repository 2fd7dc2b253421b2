#!/usr/bin/env bash
# Self-tests of the bus latency and reset edge checks
# Usage: tb/selftest.sh verilator|sim [CASE ...], with SIM as tb/run.sh takes it and the output folder in
# SELFTEST_OUT (build/bench_selftest_checks by default)
# Each case breaks one RTL file, the bus monitor, the bench file list or the planned latency, runs one bench
# run through tb/run.sh and passes only when that run fails with the expected error.

set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-verilator}
shift || true
selected=("$@")
out=${SELFTEST_OUT:-build/bench_selftest_checks}
mkdir -p "$out"

passed=0
failed=0

# Run one case: NAME FILE EDIT RUN PLUSARGS EXPECTED
# FILE is an RTL file, tb/clb_bus_monitor.sv, tb/files.f or none; EDIT is a sed script for it.
selftest() {
  local name=$1 file=$2 edit=$3 run=$4 plusargs=$5 expected=$6
  local dir=$out/$name
  local rtl_dir=rtl
  local files=tb/files.f
  local edited=none
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    return
  fi
  echo "selftest: $name"
  rm -rf "$dir"
  mkdir -p "$dir"

  # Break the named file in a copy
  case $file in
    none) ;;
    rtl/*)
      cp -r rtl "$dir/rtl"
      sed -e "$edit" "$file" > "$dir/$file"
      rtl_dir=$dir/rtl
      edited=$dir/$file
      ;;
    tb/clb_bus_monitor.sv)
      sed -e "$edit" "$file" > "$dir/clb_bus_monitor.sv"
      sed "s#^tb/clb_bus_monitor.sv#$dir/clb_bus_monitor.sv#" tb/files.f > "$dir/bench_files.f"
      files=$dir/bench_files.f
      edited=$dir/clb_bus_monitor.sv
      ;;
    tb/files.f)
      sed -e "$edit" "$file" > "$dir/bench_files.f"
      files=$dir/bench_files.f
      edited=$files
      ;;
  esac
  if [ "$file" != none ] && cmp -s "$file" "$edited"; then
    echo "  FAIL: the edit left $file unchanged"
    failed=$((failed + 1))
    return
  fi

  # Run the bench, which must fail with the expected error
  if RTL_DIR=$rtl_dir BENCH_FILES=$files BENCH_ARGS=$plusargs BENCH_OUT=$dir tb/run.sh "$mode" "$run" > "$dir/run.out" 2>&1; then
    echo "  FAIL: run $run passed"
    failed=$((failed + 1))
  elif ! grep -q -E "^ERROR .*$expected" "$dir/$mode-test=$run.log" 2>/dev/null; then
    echo "  FAIL: run $run failed without the error: $expected"
    grep -m 3 -E '^ERROR|BENCH FAIL|%Error|build failed' "$dir/run.out" "$dir/$mode-test=$run.log" 2>/dev/null | sed 's/^/    /'
    failed=$((failed + 1))
  else
    grep -m 1 -E "^ERROR .*$expected" "$dir/$mode-test=$run.log" | sed 's/^/  refused: /'
    passed=$((passed + 1))
  fi
}

# Planned latencies that the RTL does not meet
selftest plan_request none "" latency "+planned_request_cycles=6" \
  "l2_request took 5 to 5 cycles without contention, planned 6"
selftest plan_response none "" latency "+planned_response_cycles=4" \
  "l2_response took 3 to 3 cycles without contention, planned 4"

# Figures that a run never measures
selftest never_request tb/clb_bus_monitor.sv "s/\.cmd_valid          (cmd_valid),/.cmd_valid          (4'b0000),/" latency "" \
  "l2_request latency never measured"
selftest never_evict tb/clb_bus_monitor.sv "s/\.sch_evict_valid    (sch_evict_valid),/.sch_evict_valid    (1'b0),/" latency "" \
  "sch_evict latency never measured"
selftest no_monitor tb/files.f "/clb_bus_monitor/d" latency "" \
  "bus monitor is not built in"

# Buses that lose track of their requests
selftest command_tag rtl/tag_pipe.v "s/{2'b00, s4_id}/{2'b00, s4_id ^ 8'd1}/" latency "" \
  "bus monitor: bank [0-3] command tag"
selftest hits_uncounted rtl/tag_pipe.v "s/s4_request & s4_hit & s4_write, s4_request & s4_hit & ~s4_write}/1'b0, 1'b0}/" latency "" \
  "bus monitor: bank [0-3] command with no hit looked up"
selftest misses_uncounted rtl/tag_pipe.v "s/count_q <= {s4_miss & s4_write, s4_miss & ~s4_write,/count_q <= {1'b0, 1'b0,/" latency "" \
  "bus monitor: sch_miss for sector [0-9a-f]* with no miss looked up"
selftest alloc_counted rtl/tag_pipe.v "s/s4_miss & ~s4_write, s4_request/s4_valid \& ~s4_hit \& ~s4_write, s4_request/" latency "" \
  "bus monitor: lookup counted with no request accepted"
selftest hit_kinds_swapped rtl/tag_pipe.v \
  "s/s4_request & s4_hit & s4_write, s4_request & s4_hit & ~s4_write}/s4_request \& s4_hit \& ~s4_write, s4_request \& s4_hit \& s4_write}/" latency "" \
  "bus monitor: lookup of a write counted for the read"
selftest miss_address rtl/sch_port.v "s/({miss_push_tag, miss_push_addr})/({miss_push_tag, miss_push_addr ^ 35'd4})/" latency "" \
  "bus monitor: sch_miss for sector [0-9a-f]*, the oldest miss looked up is"
selftest claim_lost rtl/alloc.v "s/assign evict_reserve = op_grant & op_evict_q;/assign evict_reserve = 1'b0;/" latency "" \
  "bus monitor: sch_evict for sector [0-9a-f]* with no eviction buffer entry claimed"
selftest evict_address rtl/sch_port.v "s/port_addr <= entry_addr\[35\*issue +: 35\];/port_addr <= entry_addr[35*issue +: 35] ^ 35'd4;/" latency "" \
  "bus monitor: sch_evict for sector [0-9a-f]*, the oldest claim is"

# Ports that take transfers at or around a reset
selftest fill_ready_in_reset rtl/sch_port.v \
  "s/assign sch_fill_ready = fill_ready & port_reset_n;/assign sch_fill_ready = (fill_ready \& port_reset_n) | sch_fill_valid;/" reset_edges "" \
  "sch_fill took a transfer while rst_n was low"
selftest read_in_walk rtl/axil_regs.v "s/read_ready <= read_idle & regs_open & s_axil_arvalid;/read_ready <= read_idle \& s_axil_arvalid;/" reset_edges "" \
  "the AXI4-Lite read channel took a transfer [0-9]* edges after rst_n rose, during the tag walk"
selftest write_at_reset_edge rtl/axil_regs.v "s/write_strobe <= 1'b0;/write_strobe <= write_ready;/" reset_edges "" \
  "CTRL reads [0-9a-f]* after axil_rst_n, so the write at its edge was taken"
selftest ctrl_kept_by_reset rtl/axil_regs.v "s/enable_q <= 1'b0;/enable_q <= enable_q;/" reset_edges "" \
  "CTRL reads [0-9a-f]* as the first access after rst_n"

echo "selftest: $passed refused as expected, $failed not"
[ $failed -eq 0 ]
