#!/bin/bash
# Continuous integration run
# Runs the model's self-tests, the bench, mutants and coverage at both levels,
# the flow at full size through detailed routing at both levels, the early
# sign-off of each placed level, the floorplan, scan and target checks with their fault
# cases, the router's violations and the global route's physical tracks on the
# final layouts, the routed slack against the pending list,
# the equivalence of each routed netlist, the four-state reset check, the scan
# shift through every chain and the memory BIST on the routed netlists.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
failures=()
start=$(date +%s)

# Record a step's result
step() {
  local name=$1
  shift
  local began=$(date +%s)
  echo "ci: $name"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "ci: $name passed in $(( $(date +%s) - began )) s"
  else
    echo "ci: $name FAILED in $(( $(date +%s) - began )) s; last lines of $LOGS/$name.log:"
    tail -25 "$LOGS/$name.log"
    failures+=("$name")
  fi
}

# Collect a background step
collect() {
  local name=$1
  local pid=$2
  if wait "$pid"; then
    echo "ci: $name passed"
  else
    echo "ci: $name FAILED; last lines of $LOGS/$name.log:"
    tail -25 "$LOGS/$name.log"
    failures+=("$name")
  fi
}

# Start the bench, mutants and coverage of both levels
echo "ci: bench, mutants and coverage of both levels, in the background"
signoff run signoff/aurochs_fb.toml --only lock,design,bench,mutants,coverage -j 3 \
  --out build/signoff/ci_aurochs_fb > "$LOGS/function_aurochs_fb.log" 2>&1 &
top_function=$!
signoff run signoff/fb_gather.toml --only lock,design,bench,mutants,coverage -j 2 \
  --out build/signoff/ci_fb_gather > "$LOGS/function_fb_gather.log" 2>&1 &
gather_function=$!

# Check the model
step model_selftest python3 -m unittest discover -s tests/unit/model

# Synthesize, place and route both levels
step synth make synth cell-counts
step route_fb_gather make place-fb_gather route-fb_gather abstract-fb_gather
step route_aurochs_fb make route-aurochs_fb

# Time both routed levels in the background
echo "ci: slack of both routed levels, in the background"
signoff run signoff/fb_gather.toml --only slack -j 2 \
  --out build/signoff/ci_slack_fb_gather > "$LOGS/slack_fb_gather.log" 2>&1 &
gather_slack=$!
signoff run signoff/aurochs_fb.toml --only slack -j 2 \
  --out build/signoff/ci_slack_aurochs_fb > "$LOGS/slack_aurochs_fb.log" 2>&1 &
top_slack=$!

# Judge the placed levels
step early_fb_gather signoff run signoff/fb_gather.toml --early build/fb_gather/fb_gather_placed.def \
  --out build/signoff/ci_early_fb_gather
step early_aurochs_fb signoff run signoff/aurochs_fb.toml --early build/aurochs_fb/placed.def \
  --out build/signoff/ci_early_aurochs_fb
step placed_fb_gather make check-placed-fb_gather
step placed_aurochs_fb make check-placed-aurochs_fb
step floorplan_fb_gather make check-floorplan-fb_gather
step floorplan_aurochs_fb make check-floorplan-aurochs_fb
step floorplan_faults make check-floorplan-faults
step target_faults make targets-faults
step placed_slack_fb_gather scripts/check_placed_slack.sh fb_gather build/fb_gather/place_timing.log
step route_drc_fb_gather scripts/check_route.sh fb_gather \
  build/fb_gather/results/ihp-sg13g2/fb_gather/eco/eco.log build/fb_gather/results/ihp-sg13g2/fb_gather/eco/eco_drc.rpt \
  build/fb_gather/logs/ihp-sg13g2/fb_gather/base/5_1_grt.log
step route_drc_aurochs_fb scripts/check_route.sh aurochs_fb \
  build/aurochs_fb/results/ihp-sg13g2/aurochs_fb/eco/eco.log build/aurochs_fb/results/ihp-sg13g2/aurochs_fb/eco/eco_drc.rpt \
  build/aurochs_fb/logs/ihp-sg13g2/aurochs_fb/base/5_1_grt.log
# The fault probes run under a level name of their own, so that no pending
# row of a real level can hide the fault they plant.
step route_drc_fault bash -c '! scripts/check_route.sh fault tests/faults/route_drc.log tests/faults/route_drc.rpt'
step route_tracks_fault bash -c 'if out=$(scripts/check_route.sh fault \
  build/aurochs_fb/results/ihp-sg13g2/aurochs_fb/eco/eco.log build/aurochs_fb/results/ihp-sg13g2/aurochs_fb/eco/eco_drc.rpt \
  tools/faults/global_route_short.log 2>&1); then echo "$out"; exit 1; fi; echo "$out"
  echo "$out" | grep -q "edges short of physical tracks that signoff/pending does not list"'
step sram_lead_fault bash -c '! python3 scripts/check_sram_lead.py tests/faults/clock_lead_slow.txt /dev/null'
step equivalence_fb_gather make equivalence-fb_gather
step equivalence_aurochs_fb make equivalence-aurochs_fb
step eco_status_clear make eco-status-clear
step eco_status_clear_skew make eco-status-clear-skew
step route_drc_eco_status_clear scripts/check_route.sh aurochs_fb-status_clear \
  build/eco/status_clear/layout/4_route.log build/eco/status_clear/layout/route_drc.rpt \
  build/eco/status_clear/layout/4_route.log
step equivalence_eco_status_clear make equivalence-eco-status-clear
step reset_xcheck make xcheck
step sim_routed make sim-routed
step simulation_faults make sim-faults
step bench_lanes16 make bench-lanes16

# Wait for the slack, bench, mutants and coverage
# A routed level's slack passes only as PASS, or as OPEN with the miss on the
# pending list.
collect slack_fb_gather $gather_slack
collect slack_aurochs_fb $top_slack
collect function_aurochs_fb $top_function
collect function_fb_gather $gather_function
grep -hE "^(PASS|FAIL|ERROR|OPEN|SIGNOFF)|figures:" "$LOGS"/slack_*.log "$LOGS"/function_*.log

echo "ci: $(( $(date +%s) - start )) s in all"
if [ ${#failures[@]} -gt 0 ]; then
  echo "ci: FAILED: ${failures[*]}"
  exit 1
fi
echo "ci: PASSED"
