#!/usr/bin/env bash
# ============================================================================
# figures.sh : layout figures of every level beyond sign-off's
# ============================================================================
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

stage=6_final
build=$root/build
out=$root/build/figures
slvt_limit=28

usage() {
  echo "usage: scripts/figures.sh [--stage 6_final|3_place|...] [--build DIR] [--out DIR]"
  exit 2
}

fail() {
  echo "FIGURES FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --stage) stage=${2:-}; shift 2 ;;
    --build) build=$(realpath -m "${2:-}"); shift 2 ;;
    --out)   out=$(realpath -m "${2:-}"); shift 2 ;;
    *)       usage ;;
  esac
done
[ -n "$stage" ] || usage
[ -n "${FLOW_HOME:-}" ] || FLOW_HOME=/opt/orfs/flow
export FLOW_HOME
command -v openroad > /dev/null || fail "openroad not found"

levels="gyantse_grd grd_lane grd_kernel"
partitions="grd_lane grd_kernel"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Slow-corner libraries
# ----------------------------------------------------------------------------
# The SRAM macros have a typical view only; the top reads the partitions'
# slow views.
macro_libs=$(grep -ho 'fake[A-Za-z0-9_]*\.lib' flow/*/config.mk | sort -u)
[ -n "$macro_libs" ] || fail "no macro libraries named in flow/*/config.mk"
make -s -f - print > "$out/libraries.txt" <<EOF || fail "cannot list the slow-corner libraries"
PLATFORM_DIR := $FLOW_HOME/platforms/asap7
LIB_MODEL    := NLDM
ASAP7_USE_VT := RVT LVT SLVT
include \$(PLATFORM_DIR)/config.mk
print: ; @for file in \$(WC_NLDM_LIB_FILES); do echo \$\$file; done
EOF
for name in $macro_libs; do
  echo "$FLOW_HOME/platforms/asap7/lib/NLDM/$name" >> "$out/libraries.txt"
done
cp "$out/libraries.txt" "$out/libraries_top.txt"
for partition in $partitions; do
  echo "$build/$partition/views/${partition}_WC.lib" >> "$out/libraries_top.txt"
done
while read -r library; do
  [ -f "$library" ] || fail "missing library $library"
done < "$out/libraries_top.txt"

# ----------------------------------------------------------------------------
# One session per level
# ----------------------------------------------------------------------------
if [ "$stage" = 6_final ]; then
  parasitics_note="extracted parasitics (6_final.spef)"
else
  parasitics_note="placement wire estimates, not extracted parasitics"
fi

for level in $levels; do
  results=$build/$level/results/asap7/$level/base
  [ -f "$results/$stage.odb" ] || fail "missing database $results/$stage.odb"
  if [ "$stage" = 6_final ]; then
    [ -f "$results/6_final.spef" ] || fail "missing parasitics $results/6_final.spef"
  fi
done
rm -f "$out"/*.figures "$out"/*.log "$out"/figures.txt

pids=""
for level in $levels; do
  results=$build/$level/results/asap7/$level/base
  odb=$results/$stage.odb
  parasitics=placement
  [ "$stage" = 6_final ] && parasitics=$results/6_final.spef
  libraries=$out/libraries.txt
  [ "$level" = gyantse_grd ] && libraries=$out/libraries_top.txt
  layer_rc=""
  [ -f "flow/$level/parasitics.tcl" ] && layer_rc=$root/flow/$level/parasitics.tcl
  SIGNOFF_MODE=func SIGNOFF_CORNER=slow \
  FIGURES_LEVEL=$level FIGURES_ODB=$odb FIGURES_LIBS=$libraries \
  FIGURES_SDC=$root/constraints/${level}_func.sdc FIGURES_PARASITICS=$parasitics \
  FIGURES_LAYER_RC=$layer_rc FIGURES_PARTITIONS="$partitions" FIGURES_OUT=$out/$level.figures \
    openroad -exit -no_init -no_splash -threads 1 scripts/figures.tcl > "$out/$level.log" 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do
  wait "$pid"
done
for level in $levels; do
  if ! grep -q "^FIGURES DONE" "$out/$level.log"; then
    grep -E "FIGURES FAIL|^Error|ERROR" "$out/$level.log" | head -n 5
    fail "no figures for $level (log $out/$level.log)"
  fi
done

# ----------------------------------------------------------------------------
# Figure lookup
# ----------------------------------------------------------------------------
number='^-?[0-9]+(\.[0-9]+)?$'
value() {
  awk -v key="$2" '$1 == key { print $2 }' "$out/$1.figures"
}
require() {
  local level=$1
  shift
  for key in "$@"; do
    [[ $(value "$level" "$key") =~ $number ]] || fail "$level: unparsed figure $key '$(value "$level" "$key")'"
  done
}
for level in $levels; do
  require "$level" cells_all cells_logic cells_physical cells_slvt cell_area macro_area core_area free_area \
    utilization_cells utilization_macros clock_sinks_unclocked clock_clk_sinks clock_clk_min clock_clk_mean clock_clk_max clock_clk_skew
done
require gyantse_grd clock_pclk_sinks clock_pclk_min clock_pclk_mean clock_pclk_max clock_pclk_skew partitions
[ "$(value gyantse_grd partitions)" -eq 5 ] || fail "gyantse_grd: expected 5 partition instances, found $(value gyantse_grd partitions)"
channels=$(awk '$1 ~ /^channel_/ { print $1 }' "$out/gyantse_grd.figures")
[ -n "$channels" ] || fail "gyantse_grd: no channels between partitions"
for key in $channels; do
  require gyantse_grd "$key"
done

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# The top's free area is its core less the partition boxes.
copies() {
  case $1 in grd_lane) echo 4 ;; *) echo 1 ;; esac
}
share() {
  awk -v part="$1" -v whole="$2" 'BEGIN { printf "%.1f", 100.0 * part / whole }'
}
rule() {
  local line="|" spec dashes
  for spec in "$@"; do
    dashes=$(printf "%*s" $((${spec:1} + 1)) "" | tr " " -)
    case ${spec:0:1} in
      r) line="$line$dashes:|" ;;
      *) line="$line$dashes-|" ;;
    esac
  done
  echo "$line"
}

{
  echo "Figures of stage $stage: $parasitics_note"
  echo
  echo "Cells and utilization"
  echo
  printf "| %-11s | %6s | %12s | %12s | %9s | %7s | %11s | %11s | %11s | %10s | %11s |\n" \
    level copies "cells (all)" "cells (std)" "SLVT" "SLVT %" "cell um2" "macro um2" "free um2" "util cells" "util macros"
  rule l11 r6 r12 r12 r9 r7 r11 r11 r11 r10 r11
  total_all=0
  total_logic=0
  total_slvt=0
  for level in $levels; do
    count=$(copies "$level")
    printf "| %-11s | %6d | %12d | %12d | %9d | %7s | %11s | %11s | %11s | %9s%% | %10s%% |\n" \
      "$level" "$count" "$(value "$level" cells_all)" "$(value "$level" cells_logic)" \
      "$(value "$level" cells_slvt)" "$(share "$(value "$level" cells_slvt)" "$(value "$level" cells_logic)")" \
      "$(value "$level" cell_area)" "$(value "$level" macro_area)" "$(value "$level" free_area)" \
      "$(value "$level" utilization_cells)" "$(value "$level" utilization_macros)"
    total_all=$((total_all + count * $(value "$level" cells_all)))
    total_logic=$((total_logic + count * $(value "$level" cells_logic)))
    total_slvt=$((total_slvt + count * $(value "$level" cells_slvt)))
  done
  printf "| %-11s | %6s | %12d | %12d | %9d | %7s | %11s | %11s | %11s | %10s | %11s |\n" \
    total "" "$total_all" "$total_logic" "$total_slvt" "$(share "$total_slvt" "$total_logic")" "" "" "" "" ""
  echo
  echo "cells (all): standard cells with fill, tap and decap; cells (std): without them."
  echo "SLVT %: cells whose master ends in _SL over cells (std); limit ${slvt_limit}%."
  echo "total: top + 4 x lane + kernel. free um2: core area, less the partitions at the top."
  echo
  echo "Clock insertion delay at register and macro clock pins (slow corner, propagated, no derate, ps)"
  echo
  printf "| %-11s | %-5s | %6s | %8s | %8s | %8s | %8s |\n" level clock sinks min mean max skew
  rule l11 l5 r6 r8 r8 r8 r8
  for level in $levels; do
    clocks=clk
    [ "$level" = gyantse_grd ] && clocks="clk pclk"
    for clock in $clocks; do
      printf "| %-11s | %-5s | %6d | %8s | %8s | %8s | %8s |\n" "$level" "$clock" \
        "$(value "$level" clock_${clock}_sinks)" "$(value "$level" clock_${clock}_min)" \
        "$(value "$level" clock_${clock}_mean)" "$(value "$level" clock_${clock}_max)" \
        "$(value "$level" clock_${clock}_skew)"
    done
  done
  echo
  echo "skew: max - min over the clock's sinks. Clock pins that no clock reaches:" \
    "$(for level in $levels; do printf "%s %d, " "$level" "$(value "$level" clock_sinks_unclocked)"; done | sed 's/, $/./')"
  echo
  echo "Channels between partition instances at the top (um)"
  echo
  printf "| %-24s | %-4s | %8s |\n" "between" axis width
  rule l24 l4 r8
  for key in $channels; do
    axis=${key#channel_}
    axis=${axis%%_*}
    pair=${key#channel_?_}
    pair=$(echo "$pair" | sed -E 's/^(u_[a-z]+[0-9]*)_(u_.*)$/\1 - \2/')
    printf "| %-24s | %-4s | %8s |\n" "$pair" "$axis" "$(value gyantse_grd "$key")"
  done
} > "$out/figures.txt"
cat "$out/figures.txt"
echo "FIGURES DONE"
