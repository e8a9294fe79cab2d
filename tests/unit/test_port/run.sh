#!/usr/bin/env bash
# Test port unit benches

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
work=build/unit/test_port
mkdir -p "$work"

# Build the bench once, with unknown values drawn at random
echo "test_port: building the bench in $work"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --top-module tb_test_port -f tests/unit/test_port/files.f \
    -Mdir "$work/obj" -o tb_test_port > "$work/build.log" 2>&1; then
  tail -30 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# Run one group and add its closing line to the totals
run_group() {
  local name=$1
  shift
  echo "test_port: running $name $*"
  "$work/obj/tb_test_port" "$@" > "$work/$name.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|  )' "$work/$name.log"
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$name.log" | tail -1)
  if [ -z "$line" ]; then
    echo "test_port: $name ended without a result (exit $status)"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  if [ "$status" -ne 0 ] && [ "$(echo "$line" | cut -d' ' -f3)" = 0 ]; then
    echo "test_port: $name exited with $status"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Run the groups, two start states each where the start state matters
for seed in 1 2; do
  run_group "main_seed$seed" +group=main +verilator+seed+$seed +verilator+rand+reset+2
done

# The memories' enable check is off here, because rst_n aborts a run in the middle of an access
for seed in 1 2; do
  run_group "resets_seed$seed" +group=resets +sram_skip_enable_check +verilator+seed+$seed +verilator+rand+reset+2
done

# Inject stuck-at faults in both geometries, in both halves of the address range
run_group fault_pair +group=fault +sram_fault=u_gather0.u_bank1:300:17:1,u_warp_bank0:5:31:0 +expect_fail=10002
run_group fault_edges +group=fault +sram_fault=u_gather0.u_bank0:0:63:0,u_warp_bank1:0xff:0:1 +expect_fail=20001

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
