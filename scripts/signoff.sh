#!/usr/bin/env bash
# ============================================================================
# signoff.sh : whole sign-off runs and the project's own checks, for each
#              revision
# ============================================================================
# usage: scripts/signoff.sh            both revisions (REVISIONS="base narrowed")
#        REVISIONS=base scripts/signoff.sh
# The revisions run side by side; in each, the two partitions side by side
# (SIGNOFF_PARTITION_CORES threads each), then the top (SIGNOFF_CORES), then
# the own checks.
set -u
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-7}
partition_cores=${SIGNOFF_PARTITION_CORES:-4}
record=${SIGNOFF_RECORD:-0}
revisions=${REVISIONS:-base narrowed}
out=build/signoff_all
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
broken=0

# note LABEL TEXT [FILE]: a summary line, to the revision's own file
note() {
  printf '%-36s %s\n' "$1" "$2" | tee -a "${3:-$summary}"
}

# A check that exits non-zero fails (the revision's failures go to its own
# flag file). The summary shows its verdict: the last line that names PASS,
# FAIL or DONE, else its last line (openroad's Python prints its exit
# warnings after the verdict).
check() {
  local label=$1 log=$2
  shift 2
  "$@" > "$log" 2>&1
  local status=$?
  [ $status -eq 0 ] || echo "$label" >> "$failed"
  local verdict
  verdict=$(grep -E '(^|[[:space:]])(PASS|FAIL|DONE)([[:space:]]|$)' "$log" | tail -n 1)
  [ -n "$verdict" ] || verdict=$(tail -n 1 "$log")
  note "$label" "$verdict (exit $status)" "$part"
}

# One level's whole sign-off run
signoff_level() {
  local level=$1 suffix=$2 revision=$3 threads=$4
  local config="signoff/$level$suffix.toml"
  local log="$out/signoff_$level$suffix.log"
  local flags=()
  [ "$record" = 1 ] && flags+=(--record)
  signoff run "$config" -j "$threads" "${flags[@]}" > "$log" 2>&1
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$log" | tail -n 1)
  [ -n "$verdict" ] || { verdict="no verdict"; echo "signoff $level" >> "$failed"; }
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
    *) echo "signoff $level" >> "$failed" ;;
  esac
  note "signoff $level ($revision)" "$verdict" "$part"
}

run_revision() {
  local revision=$1 suffix gds_rev
  case $revision in
    base)     suffix="";          gds_rev=base ;;
    narrowed) suffix="_narrowed"; gds_rev=narrowed ;;
  esac
  part=$out/summary_$revision.txt
  failed=$out/failed_$revision.txt
  : > "$part"
  : > "$failed"

  # --------------------------------------------------------------------------
  # Sign-off command, partitions first: the top's levels check reads the
  # partitions' own whole runs.
  # --------------------------------------------------------------------------
  signoff_level grd_lane "$suffix" "$revision" "$partition_cores" &
  signoff_level grd_kernel "$suffix" "$revision" "$partition_cores" &
  wait
  signoff_level gyantse_grd "$suffix" "$revision" "$cores"

  # --------------------------------------------------------------------------
  # Own checks on the revision's final data
  # --------------------------------------------------------------------------
  for level in grd_lane grd_kernel gyantse_grd; do
    check "scan_shift $level ($revision)" "$out/scan_shift_$level$suffix.log" \
      python3 scripts/check_scan_shift.py --level "$level" --revision "$revision"
  done
  check "macro_ir ($revision)" "$out/macro_ir$suffix.log" \
    python3 scripts/check_macro_ir.py --revision "$revision"
  check "partition_wells ($revision)" "$out/partition_wells$suffix.log" \
    "${PYTHON_EXE:-python3}" scripts/check_partition_wells.py \
      --gds "build/gyantse_grd/results/asap7/gyantse_grd/$gds_rev/6_final.gds"
  check "flat_timing ($revision)" "$out/flat_timing$suffix.log" \
    scripts/flat_timing.sh --revision "$revision"
  check "figures ($revision)" "$out/figures$suffix.log" \
    scripts/figures.sh --variant "$revision" --out "build/figures$suffix"
}

for revision in $revisions; do
  case $revision in
    base|narrowed) ;;
    *) echo "signoff.sh: unknown revision $revision"; exit 2 ;;
  esac
done
for revision in $revisions; do
  run_revision "$revision" &
done
wait
for revision in $revisions; do
  [ -f "$out/summary_$revision.txt" ] || { broken=1; continue; }
  cat "$out/summary_$revision.txt" >> "$summary"
  [ -s "$out/failed_$revision.txt" ] && broken=1
done

part=$summary
failed=$out/failed_common.txt
: > "$failed"
# The RTL is the same in both revisions
check "four_state" "$out/four_state.log" scripts/check_four_state.sh

# West, east and south pins of the narrowed revision against the base
if [[ " $revisions " == *" narrowed "* ]]; then
  check "compare_pins" "$out/compare_pins.log" \
    openroad -exit -no_init -no_splash -python scripts/compare_pins.py
fi

[ -s "$failed" ] && broken=1

echo
cat "$summary"
exit $broken
