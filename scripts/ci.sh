#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks of every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=""

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name (log: $out/$name.log)"
    tail -n 20 "$out/$name.log"
  fi
}

# ----------------------------------------------------------------------------
# Background jobs: function checks per level and the lane's placement
# ----------------------------------------------------------------------------
for level in gyantse_grd grd_lane grd_kernel; do
  signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j 3 \
    --out "$out/function_$level" > "$out/function_$level.log" 2>&1 &
  eval "function_$level=$!"
done

{ make ci-place NUM_CORES=4 > "$out/place_grd_lane.log" 2>&1; echo $? > "$out/place_grd_lane.status"
  make place_views-grd_lane NUM_CORES=4 > "$out/views_grd_lane.log" 2>&1; } &
lane_job=$!
make place_views-grd_kernel NUM_CORES=4 > "$out/views_grd_kernel.log" 2>&1 &
kernel_job=$!

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
python3 model/test_model.py > "$out/model.log" 2>&1
record model $?

# ----------------------------------------------------------------------------
# Four-state reset check, and its failure without reset
# ----------------------------------------------------------------------------
scripts/check_four_state.sh > "$out/four_state.log" 2>&1
record four_state $?

scripts/check_four_state.sh --skip-reset --out build/four_state_skip > "$out/four_state_skip.log" 2>&1
skipped=$?
grep -q "four_state: FAIL" "$out/four_state_skip.log" && [ $skipped -ne 0 ]
record four_state_fails_without_reset $?

# ----------------------------------------------------------------------------
# One-line RTL faults that a testbench run must catch, and the check's failure
# on a fault that changes nothing
# ----------------------------------------------------------------------------
scripts/check_faults.sh --out build/faults > "$out/faults.log" 2>&1
record faults $?

scripts/check_faults.sh --out build/faults_equivalent \
  --fault 'rtl/grd_top_cache.v|212|if (!rst_q) begin|if (!rst_q)  begin|misses' > "$out/faults_equivalent.log" 2>&1
equivalent=$?
grep -q "^SURVIVED" "$out/faults_equivalent.log" && grep -q "faults: FAIL" "$out/faults_equivalent.log" && [ $equivalent -ne 0 ]
record faults_check_fails_on_equivalent_fault $?

# ----------------------------------------------------------------------------
# Placement and floorplan targets of the lane
# ----------------------------------------------------------------------------
until [ -f "$out/place_grd_lane.status" ]; do
  sleep 10
done
record place_grd_lane "$(cat "$out/place_grd_lane.status")"

lane_placed=build/grd_lane/results/asap7/grd_lane/base/3_3_place_gp.odb
LEVEL=grd_lane ODB=$lane_placed CONFIG=flow/grd_lane/config.mk STAGE=global \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > "$out/floorplan_grd_lane.log" 2>&1
record floorplan_grd_lane $?

# The same check must fail on a database with one macro turned R90.
openroad -exit -no_init -no_splash -python scripts/break_floorplan.py "$lane_placed" "$out/broken.odb" \
  > "$out/floorplan_broken.log" 2>&1
LEVEL=grd_lane ODB=$out/broken.odb CONFIG=flow/grd_lane/config.mk STAGE=global \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl >> "$out/floorplan_broken.log" 2>&1
broken=$?
grep -q "FAIL .*orientation R90" "$out/floorplan_broken.log" && [ $broken -ne 0 ]
record floorplan_check_fails_on_bad_input $?

# ----------------------------------------------------------------------------
# Early sign-off of the partitions on their placement, and of the top on its
# netlist
# ----------------------------------------------------------------------------
# The top's synthesis reads the partitions' views.
wait $kernel_job
record views_grd_kernel $?
wait $lane_job
record views_grd_lane $?

# The chains are stitched ahead of detailed placement, so the early checks
# read the placed databases, which the views' stage builds.
signoff run signoff/grd_lane.toml --early build/grd_lane/results/asap7/grd_lane/base/3_place.odb \
  --out "$out/early_grd_lane" > "$out/early_grd_lane.log" 2>&1
record early_grd_lane $?

signoff run signoff/grd_kernel.toml --early build/grd_kernel/results/asap7/grd_kernel/base/3_place.odb \
  --out "$out/early_grd_kernel" > "$out/early_grd_kernel.log" 2>&1
record early_grd_kernel $?

make synth-gyantse_grd NUM_CORES=4 > "$out/synth_gyantse_grd.log" 2>&1
record synth_gyantse_grd $?
signoff run signoff/gyantse_grd.toml --early build/gyantse_grd/results/asap7/gyantse_grd/base/1_2_yosys.v \
  --out "$out/early_gyantse_grd" > "$out/early_gyantse_grd.log" 2>&1
record early_gyantse_grd $?

# The top's floorplan, its targets, and the check's failure on a channel
# 0.01 um over the limit
make floorplan-gyantse_grd GRD_TOP_CORES=4 > "$out/floorplan_flow_gyantse_grd.log" 2>&1
record floorplan_flow_gyantse_grd $?
top_floorplan=build/gyantse_grd/results/asap7/gyantse_grd/base/2_floorplan.odb
LEVEL=gyantse_grd ODB=$top_floorplan CONFIG=flow/gyantse_grd/config.mk STAGE=global \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > "$out/floorplan_gyantse_grd.log" 2>&1
record floorplan_gyantse_grd $?
openroad -exit -no_init -no_splash -python scripts/break_floorplan.py --gap u_kernel u_lane1 12.01 \
  "$top_floorplan" "$out/wide_channel.odb" > "$out/floorplan_wide_channel.log" 2>&1
LEVEL=gyantse_grd ODB=$out/wide_channel.odb CONFIG=flow/gyantse_grd/config.mk STAGE=global \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl >> "$out/floorplan_wide_channel.log" 2>&1
wide=$?
grep -q "FAIL  channel u_kernel - u_lane1 (x) 12.01 um" "$out/floorplan_wide_channel.log" && [ $wide -ne 0 ]
record floorplan_check_fails_on_wide_channel $?

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
for level in gyantse_grd grd_lane grd_kernel; do
  eval "job=\$function_$level"
  wait "$job"
  record "function_$level" $?
done

echo
echo "ci: $passed passed, $failed failed"
[ -z "$failures" ] || echo "failed:$failures"
[ "$failed" -eq 0 ]
