#!/usr/bin/env bash
# ============================================================================
# figures.sh : layout figures of every level beyond sign-off's
# ============================================================================
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

stage=6_final
variant=base
levels="gyantse_grd grd_lane grd_kernel"
build=$root/build
out=$root/build/figures
slvt_limit=28
max_jobs=4

usage() {
  cat <<EOF
usage: scripts/figures.sh [--stage 6_final|4_cts|3_place|...] [--variant base|narrowed]
                          [--levels "gyantse_grd grd_lane grd_kernel"] [--build DIR] [--out DIR]
EOF
  exit 2
}

fail() {
  echo "FIGURES FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --stage)   stage=${2:-}; shift 2 ;;
    --variant) variant=${2:-}; shift 2 ;;
    --levels)  levels=${2:-}; shift 2 ;;
    --build)   build=$(realpath -m "${2:-}"); shift 2 ;;
    --out)     out=$(realpath -m "${2:-}"); shift 2 ;;
    *)         usage ;;
  esac
done
[ -n "$stage" ] && [ -n "$variant" ] && [ -n "$levels" ] || usage
for level in $levels; do
  case $level in gyantse_grd|grd_lane|grd_kernel) ;; *) fail "unknown level $level" ;; esac
done
[ -n "${FLOW_HOME:-}" ] || FLOW_HOME=/opt/orfs/flow
export FLOW_HOME
command -v openroad > /dev/null || fail "openroad not found"

partitions="grd_lane grd_kernel"
has() {
  [[ " $levels " == *" $1 "* ]]
}
results_of() {
  echo "$build/$1/results/asap7/$1/$variant"
}

# The sink-class arrivals read the assembled design, so they need every
# level. Hold cells exist from the clock tree on.
arrivals=0
has gyantse_grd && has grd_lane && has grd_kernel && arrivals=1
holds=0
[[ $stage =~ ^[4-6]_ ]] && holds=1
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
views=views
[ "$variant" = base ] || views=views_$variant
if has gyantse_grd; then
  for partition in $partitions; do
    echo "$build/$partition/$views/${partition}_WC.lib" >> "$out/libraries_top.txt"
  done
fi
while read -r library; do
  [ -f "$library" ] || fail "missing library $library"
done < "$out/libraries_top.txt"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if [ "$stage" = 6_final ]; then
  parasitics_note="extracted parasitics (6_final.spef)"
else
  parasitics_note="placement wire estimates, not extracted parasitics"
fi

for level in $levels; do
  results=$(results_of "$level")
  [ -f "$results/$stage.odb" ] || fail "missing database $results/$stage.odb"
  if [ "$stage" = 6_final ]; then
    [ -f "$results/6_final.spef" ] || fail "missing parasitics $results/6_final.spef"
    if [ $arrivals -eq 1 ]; then
      [ -f "$results/6_final.v" ] || fail "missing netlist $results/6_final.v"
    fi
  fi
  if [ $holds -eq 1 ]; then
    [ -f "$results/4_cts.odb" ] || fail "missing database $results/4_cts.odb"
  fi
  if [ "$level" != gyantse_grd ]; then
    [ -f "$results/3_place.odb" ] || fail "missing database $results/3_place.odb"
  fi
done
rm -f "$out"/*.figures "$out"/*.log "$out"/*.v "$out"/*.spef "$out"/figures.txt "$out"/arrival.txt

# ----------------------------------------------------------------------------
# Sessions, at most max_jobs at once with one thread each
# ----------------------------------------------------------------------------
pids=""
launch() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge $max_jobs ]; do
    wait -n
  done
  "$@" > "$out/$name.log" 2>&1 &
  pids="$pids $!"
}

# One session per level on the stage's database
for level in $levels; do
  results=$(results_of "$level")
  parasitics=placement
  [ "$stage" = 6_final ] && parasitics=$results/6_final.spef
  libraries=$out/libraries.txt
  [ "$level" = gyantse_grd ] && libraries=$out/libraries_top.txt
  layer_rc=""
  [ -f "flow/$level/parasitics.tcl" ] && layer_rc=$root/flow/$level/parasitics.tcl
  netlist_out=()
  if [ $arrivals -eq 1 ] && [ "$stage" != 6_final ]; then
    netlist_out=(FIGURES_NETLIST_OUT="$out/$level.v" FIGURES_SPEF_OUT="$out/$level.spef")
  fi
  launch "$level" env SIGNOFF_MODE=func SIGNOFF_CORNER=slow \
    FIGURES_LEVEL="$level" FIGURES_ODB="$results/$stage.odb" FIGURES_LIBS="$libraries" \
    FIGURES_SDC="$root/constraints/${level}_func.sdc" FIGURES_PARASITICS="$parasitics" \
    FIGURES_LAYER_RC="$layer_rc" FIGURES_PARTITIONS="$partitions" FIGURES_OUT="$out/$level.figures" \
    "${netlist_out[@]}" \
    openroad -exit -no_init -no_splash -threads 1 scripts/figures.tcl
done

# Start utilization of the partitions, hold cells after the tree
database() {
  launch "$1_$2" env FIGURES_STEP=database FIGURES_LEVEL="$1" FIGURES_VARIANT="$variant" \
    FIGURES_ODB="$(results_of "$1")/$2.odb" FIGURES_OUT="$out/$1_$2.figures" \
    openroad -exit -no_init -no_splash -threads 1 scripts/figures.tcl
}
sessions=$levels
for level in $levels; do
  if [ "$level" != gyantse_grd ]; then
    database "$level" 3_place
    sessions="$sessions ${level}_3_place"
  fi
  if [ $holds -eq 1 ]; then
    database "$level" 4_cts
    sessions="$sessions ${level}_4_cts"
  fi
done

for pid in $pids; do
  wait "$pid"
done
for session in $sessions; do
  if ! grep -q "^FIGURES DONE" "$out/$session.log"; then
    grep -E "FIGURES FAIL|^Error|ERROR" "$out/$session.log" | head -n 5
    fail "no figures for $session (log $out/$session.log)"
  fi
done

# ----------------------------------------------------------------------------
# Clock arrival by sink class, assembled design
# ----------------------------------------------------------------------------
if [ $arrivals -eq 1 ]; then
  command -v sta > /dev/null || fail "sta not found"
  declare -A netlist spef
  for level in gyantse_grd grd_lane grd_kernel; do
    if [ "$stage" = 6_final ]; then
      netlist[$level]=$(results_of "$level")/6_final.v
      spef[$level]=$(results_of "$level")/6_final.spef
    else
      netlist[$level]=$out/$level.v
      spef[$level]=$out/$level.spef
    fi
    [ -f "${netlist[$level]}" ] || fail "missing netlist ${netlist[$level]}"
    [ -f "${spef[$level]}" ] || fail "missing parasitics ${spef[$level]}"
  done
  SIGNOFF_MODE=func SIGNOFF_CORNER=slow \
  ARRIVAL_LIBS=$out/libraries.txt ARRIVAL_SDC=$root/constraints/gyantse_grd_func.sdc \
  ARRIVAL_TOP_NETLIST=${netlist[gyantse_grd]} ARRIVAL_LANE_NETLIST=${netlist[grd_lane]} \
  ARRIVAL_KERNEL_NETLIST=${netlist[grd_kernel]} ARRIVAL_TOP_SPEF=${spef[gyantse_grd]} \
  ARRIVAL_LANE_SPEF=${spef[grd_lane]} ARRIVAL_KERNEL_SPEF=${spef[grd_kernel]} \
  ARRIVAL_TABLE=$out/arrival.txt ARRIVAL_FIGURES=$out/arrival.figures ARRIVAL_THREADS=$max_jobs \
    sta -no_splash -exit scripts/clock_arrival.tcl > "$out/arrival.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^ARRIVAL DONE" "$out/arrival.log"; then
    grep -E "ARRIVAL FAIL|^Error" "$out/arrival.log" | head -n 5
    fail "no sink-class arrivals (status $status, log $out/arrival.log)"
  fi
fi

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

hold_keys="hold_repair hold_port hold_block hold_total hold_drive hold_hb"
for level in $levels; do
  require "$level" cells_all cells_logic cells_physical cells_slvt cell_area macro_area core_area free_area \
    utilization_cells utilization_macros clock_sinks_unclocked clock_clk_sinks clock_clk_min clock_clk_mean \
    clock_clk_max clock_clk_skew $hold_keys
  if [ "$level" != gyantse_grd ]; then
    require "${level}_3_place" utilization utilization_goal utilization_tolerance utilization_pass \
      utilization_taps cell_area tap_area macro_area core_area
    case $(value "${level}_3_place" utilization_rule) in
      target|ceiling) ;;
      *) fail "${level}_3_place: unknown utilization rule '$(value "${level}_3_place" utilization_rule)'" ;;
    esac
  fi
  if [ $holds -eq 1 ]; then
    require "${level}_4_cts" $hold_keys
  fi
done

channels=""
if has gyantse_grd; then
  require gyantse_grd clock_pclk_sinks clock_pclk_min clock_pclk_mean clock_pclk_max clock_pclk_skew partitions \
    channels channels_planned channels_over channel_limit
  [ "$(value gyantse_grd partitions)" -eq 5 ] || fail "gyantse_grd: expected 5 partition instances, found $(value gyantse_grd partitions)"
  channels=$(awk '$1 ~ /^channel_[xy]_/ { print $1 }' "$out/gyantse_grd.figures")
  for key in $channels; do
    require gyantse_grd "$key"
  done
fi

if [ $arrivals -eq 1 ]; then
  awk 'NF != 2 || $2 !~ /^-?[0-9]+(\.[0-9]+)?$/ { bad = 1 } END { exit bad }' "$out/arrival.figures" \
    || fail "unparsed line in $out/arrival.figures"
  for partition in u_lane0 u_lane1 u_lane2 u_lane3 u_kernel; do
    [[ $(value arrival "arrival_pin_$partition") =~ $number ]] || fail "no clock pin arrival of $partition"
  done
  [ -s "$out/arrival.txt" ] || fail "empty arrival table $out/arrival.txt"
fi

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

misses=""
{
  echo "Figures of stage $stage, variant $variant: $parasitics_note"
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
    if [ $((100 * $(value "$level" cells_slvt))) -gt $((slvt_limit * $(value "$level" cells_logic))) ]; then
      misses="$misses, $level SLVT $(share "$(value "$level" cells_slvt)" "$(value "$level" cells_logic)")% over ${slvt_limit}%"
    fi
    total_all=$((total_all + count * $(value "$level" cells_all)))
    total_logic=$((total_logic + count * $(value "$level" cells_logic)))
    total_slvt=$((total_slvt + count * $(value "$level" cells_slvt)))
  done
  printf "| %-11s | %6s | %12d | %12d | %9d | %7s | %11s | %11s | %11s | %10s | %11s |\n" \
    total "" "$total_all" "$total_logic" "$total_slvt" "$(share "$total_slvt" "$total_logic")" "" "" "" "" ""
  if [ $((100 * total_slvt)) -gt $((slvt_limit * total_logic)) ]; then
    misses="$misses, block SLVT $(share "$total_slvt" "$total_logic")% over ${slvt_limit}%"
  fi
  echo
  echo "cells (all): standard cells with fill, tap and decap; cells (std): without them."
  echo "SLVT %: cells whose master ends in _SL over cells (std); limit ${slvt_limit}%."
  echo "total: the levels listed, lanes counted 4 times. free um2: core area, less the partitions at the top."

  # Start utilization
  if has grd_lane || has grd_kernel; then
    echo
    echo "Start utilization: scan-stitched netlist placed, before the clock tree (3_place.odb)"
    echo
    printf "| %-11s | %10s | %10s | %10s | %11s | %-16s | %8s | %-7s | %9s | %10s |\n" \
      level "cell um2" "macro um2" "core um2" utilization goal points verdict "tap um2" "with taps"
    rule l11 r10 r10 r10 r11 l16 r8 l7 r9 r10
    for level in $partitions; do
      has "$level" || continue
      figures=${level}_3_place
      utilization=$(value "$figures" utilization)
      goal=$(value "$figures" utilization_goal)
      case $(value "$figures" utilization_rule) in
        target)  goal_text="$goal% +/- $(value "$figures" utilization_tolerance)" ;;
        *)       goal_text="at most $goal%" ;;
      esac
      verdict=pass
      if [ "$(value "$figures" utilization_pass)" != 1 ]; then
        verdict=FAIL
        misses="$misses, $level start utilization $utilization%"
      fi
      printf "| %-11s | %10.1f | %10.1f | %10.1f | %10.2f%% | %-16s | %+8.2f | %-7s | %9.1f | %9.1f%% |\n" "$level" \
        "$(value "$figures" cell_area)" "$(value "$figures" macro_area)" "$(value "$figures" core_area)" \
        "$utilization" "$goal_text" "$(awk -v u="$utilization" -v g="$goal" 'BEGIN { printf "%.2f", u - g }')" \
        "$verdict" "$(value "$figures" tap_area)" "$(value "$figures" utilization_taps)"
    done
    echo
    echo "utilization: standard cells and macros over the core area, taps left out (variant $variant);"
    echo "with taps: the same with the tap cells added, for comparison only."
  fi

  # Clock insertion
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

  # Sink classes
  echo
  if [ $arrivals -eq 1 ]; then
    echo "Clock arrival by sink class, assembled design (slow corner, latest rising, propagated, no derate, ps)"
    echo
    cat "$out/arrival.txt"
    echo
    echo "Each sink is counted once among a partition's registers and macros, the FIFO macro, the registers"
    echo "below each top clock gate and the other top registers. Port registers (top registers that take or"
    echo "drive a data port through logic alone) are counted again on their own row, gated or not."
    echo "Clock pins that no clock reaches: $(value arrival sinks_unclocked)."
  else
    echo "NOTE: clock arrival by sink class needs every level; not run for levels: $levels"
  fi

  # Hold cells
  echo
  if [ $holds -eq 1 ]; then
    echo "Hold cells per level: after the clock tree (4_cts) and at stage $stage"
    echo
    printf "| %-11s | %-7s | %8s | %9s | %10s | %7s | %7s | %8s |\n" level stage "hold<N>" "port_hold" "block_hold" \
      total drivers "HB cells"
    rule l11 l7 r8 r9 r10 r7 r7 r8
    for level in $levels; do
      rows="${level}_4_cts"
      [ "$stage" = 4_cts ] || rows="$rows $level"
      for figures in $rows; do
        shown=4_cts
        [ "$figures" = "$level" ] && shown=$stage
        printf "| %-11s | %-7s | %8d | %9d | %10d | %7d | %7d | %8d |\n" "$level" "$shown" \
          "$(value "$figures" hold_repair)" "$(value "$figures" hold_port)" "$(value "$figures" hold_block)" \
          "$(value "$figures" hold_total)" "$(value "$figures" hold_drive)" "$(value "$figures" hold_hb)"
      done
    done
    echo
    echo "hold<N>: the stock repair's buffers; port_hold and block_hold: the top's delay cells at input-pin"
    echo "registers and partition outputs; drivers: buffers after block_hold cells, not in the total."
    echo "HB cells: instances of HB delay masters, whatever their name."
  else
    echo "NOTE: hold cells are counted from the clock tree on; stage $stage has none"
  fi

  # Channels
  if has gyantse_grd; then
    echo
    echo "Channels between partition instances at the top (um), at most $(value gyantse_grd channel_limit) um"
    echo
    printf "| %-24s | %-4s | %8s | %-7s |\n" "between" axis width verdict
    rule l24 l4 r8 l7
    for key in $channels; do
      axis=${key#channel_}
      axis=${axis%%_*}
      pair=${key#channel_?_}
      pair=$(echo "$pair" | sed -E 's/^(u_[a-z]+[0-9]*)_(u_.*)$/\1 - \2/')
      verdict=pass
      if awk -v width="$(value gyantse_grd "$key")" -v limit="$(value gyantse_grd channel_limit)" \
           'BEGIN { exit !(width > limit) }'; then
        verdict=FAIL
      fi
      printf "| %-24s | %-4s | %8s | %-7s |\n" "$pair" "$axis" "$(value gyantse_grd "$key")" "$verdict"
    done
    if [ "$(value gyantse_grd channels)" -ne "$(value gyantse_grd channels_planned)" ]; then
      misses="$misses, $(value gyantse_grd channels) channels between partitions, $(value gyantse_grd channels_planned) planned"
    fi
    if [ "$(value gyantse_grd channels_over)" -gt 0 ]; then
      misses="$misses, channels over $(value gyantse_grd channel_limit) um: $(value gyantse_grd channels_over)"
    fi
  fi
} > "$out/figures.txt"
cat "$out/figures.txt"

[ -z "$misses" ] || fail "${misses#, }"
echo "FIGURES DONE"
