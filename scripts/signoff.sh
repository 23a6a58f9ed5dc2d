#!/usr/bin/env bash
# ============================================================================
# signoff.sh : whole sign-off runs and the project's own checks, for each
#              revision
# ============================================================================
# usage: scripts/signoff.sh            both revisions (REVISIONS="base narrowed")
#        REVISIONS=base scripts/signoff.sh
set -u
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
record=${SIGNOFF_RECORD:-0}
revisions=${REVISIONS:-base narrowed}
out=build/signoff_all
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
broken=0

note() {
  printf '%-36s %s\n' "$1" "$2" | tee -a "$summary"
}

# A check whose last line is not its verdict, or that exits non-zero, fails
check() {
  local label=$1 log=$2
  shift 2
  "$@" > "$log" 2>&1
  local status=$?
  [ $status -eq 0 ] || broken=1
  note "$label" "$(tail -n 1 "$log") (exit $status)"
}

for revision in $revisions; do
  case $revision in
    base)     suffix="";          gds_rev=base ;;
    narrowed) suffix="_narrowed"; gds_rev=narrowed ;;
    *)        echo "signoff.sh: unknown revision $revision"; exit 2 ;;
  esac

  # --------------------------------------------------------------------------
  # Sign-off command, partitions first: the top's levels check reads the
  # partitions' own whole runs.
  # --------------------------------------------------------------------------
  for level in grd_lane grd_kernel gyantse_grd; do
    config="signoff/$level$suffix.toml"
    log="$out/signoff_$level$suffix.log"
    flags=()
    [ "$record" = 1 ] && flags+=(--record)
    signoff run "$config" -j "$cores" "${flags[@]}" > "$log" 2>&1
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$log" | tail -n 1)
    [ -n "$verdict" ] || { verdict="no verdict"; broken=1; }
    case "$verdict" in
      "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
      *) broken=1 ;;
    esac
    note "signoff $level ($revision)" "$verdict"
  done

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
done

# The RTL is the same in both revisions
check "four_state" "$out/four_state.log" scripts/check_four_state.sh

# West, east and south pins of the narrowed revision against the base
if [[ " $revisions " == *" narrowed "* ]]; then
  check "compare_pins" "$out/compare_pins.log" \
    openroad -exit -no_init -no_splash -python scripts/compare_pins.py
fi

echo
cat "$summary"
exit $broken
