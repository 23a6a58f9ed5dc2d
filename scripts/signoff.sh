#!/usr/bin/env bash
# ============================================================================
# signoff.sh : whole sign-off runs and the project's own checks
# ============================================================================
set -u
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
record=${SIGNOFF_RECORD:-0}
out=build/signoff_all
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
broken=0

note() {
  printf '%-28s %s\n' "$1" "$2" | tee -a "$summary"
}

# ----------------------------------------------------------------------------
# Sign-off command, partitions first
# ----------------------------------------------------------------------------
# The top's levels check reads the partitions' own whole runs.
for level in grd_lane grd_kernel gyantse_grd; do
  flags=()
  [ "$record" = 1 ] && flags+=(--record)
  signoff run "signoff/$level.toml" -j "$cores" "${flags[@]}" > "$out/signoff_$level.log" 2>&1
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$out/signoff_$level.log" | tail -n 1)
  [ -n "$verdict" ] || { verdict="no verdict"; broken=1; }
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
    *) broken=1 ;;
  esac
  note "signoff $level" "$verdict"
done

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
for level in grd_lane grd_kernel gyantse_grd; do
  python3 scripts/check_scan_shift.py --level "$level" > "$out/scan_shift_$level.log" 2>&1
  status=$?
  [ $status -eq 0 ] || broken=1
  note "scan_shift $level" "$(tail -n 1 "$out/scan_shift_$level.log")"
done

scripts/check_four_state.sh > "$out/four_state.log" 2>&1
[ $? -eq 0 ] || broken=1
note "four_state" "$(tail -n 1 "$out/four_state.log")"

python3 scripts/check_macro_ir.py > "$out/macro_ir.log" 2>&1
[ $? -eq 0 ] || broken=1
note "macro_ir" "$(tail -n 1 "$out/macro_ir.log")"

"${PYTHON_EXE:-python3}" scripts/check_partition_wells.py > "$out/partition_wells.log" 2>&1
[ $? -eq 0 ] || broken=1
note "partition_wells" "$(tail -n 1 "$out/partition_wells.log")"

scripts/flat_timing.sh > "$out/flat_timing.log" 2>&1
[ $? -eq 0 ] || broken=1
note "flat_timing" "$(tail -n 1 "$out/flat_timing.log")"

scripts/figures.sh > "$out/figures.log" 2>&1
[ $? -eq 0 ] || broken=1
note "figures" "$(tail -n 1 "$out/figures.log")"

echo
cat "$summary"
exit $broken
