#!/bin/bash
# Partition unit test: golden slices from gen_cases.py against the RTL in Verilator
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK_DIR:-$(mktemp -d)}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${THREADS:-4}
mkdir -p "$work"

sources=(
  "$root/rtl/fb_pkg.sv"
  "$root/rtl/fb_clock_gate.sv"
  "$root/rtl/fb_sram_512x64.sv"
  "$root/rtl/fb_strip_stage.sv"
  "$root/rtl/fb_lane_address.sv"
  "$root/rtl/fb_lane_offsets.sv"
  "$root/rtl/fb_gather_align.sv"
  "$root/rtl/fb_gather_select.sv"
  "$root/rtl/fb_gather_bist.sv"
  "$root/rtl/fb_gather.sv"
  "$here/sg13g2_slgcp_1.sv"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$here/tb_fb_gather.sv"
)

# lanes, partition, seed
runs=${RUNS:-"64:0:1 64:3:2 64:2:5 32:1:3 32:0:6 16:2:4 16:3:7"}

passed=0
failed=0
for run in $runs; do
  IFS=: read -r lanes part seed <<< "$run"
  name="lanes${lanes}_part${part}_seed${seed}"
  echo "== $name: generating cases"
  python3 "$here/gen_cases.py" --lanes "$lanes" --part "$part" --seed "$seed" \
    --stimulus "$work/$name.stim" --expected "$work/$name.expect"

  echo "== $name: building the simulator"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      -GLANES="$lanes" --top-module tb_fb_gather -j "$threads" \
      -Mdir "$work/obj_$lanes" "${sources[@]}" > "$work/$name.build.log" 2>&1; then
    echo "== $name: build failed, see $work/$name.build.log"
    failed=$((failed + 1))
    continue
  fi

  echo "== $name: simulating"
  "$work/obj_$lanes/Vtb_fb_gather" +stimulus="$work/$name.stim" +expected="$work/$name.expect" \
    +cycles="$(wc -l < "$work/$name.stim")" +slices="$(wc -l < "$work/$name.expect")" \
    | tee "$work/$name.log"
  if grep -q "^1 passed, 0 failed" "$work/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "fb_gather unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
