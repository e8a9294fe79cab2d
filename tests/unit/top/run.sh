#!/bin/bash
# Top-level unit test: segment descriptors against the interface formulas, in Verilator
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK_DIR:-$(mktemp -d)}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${THREADS:-4}
mkdir -p "$work"
cd "$root"

# lanes, seed
runs=${RUNS:-"64:1 32:2 16:3"}

passed=0
failed=0
for run in $runs; do
  IFS=: read -r lanes seed <<< "$run"
  name="lanes${lanes}_seed${seed}"

  # Copy the package with this lane count
  mkdir -p "$work/$name"
  sed -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" rtl/fb_pkg.sv > "$work/$name/fb_pkg.sv"
  grep -q "LANES = $lanes;" "$work/$name/fb_pkg.sv"

  echo "== $name: building the simulator"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_top -j "$threads" \
      -Mdir "$work/$name/obj" "$work/$name/fb_pkg.sv" -f "$here/files.f" \
      "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/$name/build.log" 2>&1; then
    echo "== $name: build failed, see $work/$name/build.log"
    failed=$((failed + 1))
    continue
  fi

  echo "== $name: simulating"
  "$work/$name/obj/Vtb_top" +seed="$seed" | tee "$work/$name/sim.log"
  if grep -qE "^[1-9][0-9]* passed, 0 failed$" "$work/$name/sim.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "top unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
