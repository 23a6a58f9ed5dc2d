#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing across the partitions, per mode and corner
# ============================================================================
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlists_from=final
placement_parasitics=0
clocks=propagated
require_met=0
modes="func shift"
corners="WC BC"
build=$root/build
revision=base
out=
threads=4

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh [--netlists-from final|place] [--placement-parasitics] [--ideal-clocks]
                              [--modes "func shift"] [--corners "WC BC"] [--require-met]
                              [--revision base|narrowed] [--build DIR] [--out DIR] [--threads N]
EOF
  exit 2
}

fail() {
  echo "FLAT FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --netlists-from)        netlists_from=${2:-}; shift 2 ;;
    --placement-parasitics) placement_parasitics=1; shift ;;
    --ideal-clocks)         clocks=ideal; shift ;;
    --modes)                modes=${2:-}; shift 2 ;;
    --corners)              corners=${2:-}; shift 2 ;;
    --require-met)          require_met=1; shift ;;
    --revision)             revision=${2:-}; shift 2 ;;
    --build)                build=$(realpath -m "${2:-}"); shift 2 ;;
    --out)                  out=$(realpath -m "${2:-}"); shift 2 ;;
    --threads)              threads=${2:-}; shift 2 ;;
    *)                      usage ;;
  esac
done

case $revision in
  base)     [ -n "$out" ] || out=$root/build/flat_timing ;;
  narrowed) [ -n "$out" ] || out=$root/build/flat_timing_narrowed ;;
  *)        fail "unknown revision $revision" ;;
esac

case $netlists_from in
  final) stage=6_final ;;
  place) stage=3_place ;;
  *)     usage ;;
esac
# A placed database has no extracted parasitics, and its wire estimates
# are used only when asked for by name.
if [ "$netlists_from" = place ] && [ $placement_parasitics -eq 0 ]; then
  fail "placed databases have no SPEF: add --placement-parasitics to time them on wire estimates"
fi
if [ "$netlists_from" = final ] && [ $placement_parasitics -eq 1 ]; then
  fail "--placement-parasitics applies to --netlists-from place only"
fi
for corner in $corners; do
  case $corner in WC|BC) ;; *) fail "unknown corner $corner" ;; esac
done
for mode in $modes; do
  [ -f "constraints/gyantse_grd_$mode.sdc" ] || fail "missing constraints/gyantse_grd_$mode.sdc"
done
[ -n "${FLOW_HOME:-}" ] || FLOW_HOME=/opt/orfs/flow
export FLOW_HOME
command -v sta > /dev/null || fail "sta not found"
command -v openroad > /dev/null || fail "openroad not found"

levels="gyantse_grd grd_lane grd_kernel"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Libraries per corner
# ----------------------------------------------------------------------------
# The SRAM macros have a typical view only, which both corners read.
macro_libs=$(grep -ho 'fake[A-Za-z0-9_]*\.lib' flow/*/config.mk | sort -u)
[ -n "$macro_libs" ] || fail "no macro libraries named in flow/*/config.mk"
for corner in WC BC; do
  make -s -f - print > "$out/libraries_$corner.txt" <<EOF || fail "cannot list the $corner libraries"
PLATFORM_DIR := $FLOW_HOME/platforms/asap7
LIB_MODEL    := NLDM
ASAP7_USE_VT := RVT LVT SLVT
include \$(PLATFORM_DIR)/config.mk
print: ; @for file in \$(${corner}_NLDM_LIB_FILES); do echo \$\$file; done
EOF
  for name in $macro_libs; do
    echo "$FLOW_HOME/platforms/asap7/lib/NLDM/$name" >> "$out/libraries_$corner.txt"
  done
  while read -r library; do
    [ -f "$library" ] || fail "missing library $library"
  done < "$out/libraries_$corner.txt"
done

# An ICG held open by ENA or SE passes no rising edge in OpenSTA, which would
# leave the registers behind the top's clock gates untimed in shift mode (the
# enable held at 1): the libraries with ICG cells are read from a copy whose
# falling-only arc drops that condition, as the routed ECO reads them
# (flow/lib/hold_eco.py). A copy in which nothing changed fails.
for corner in WC BC; do
  python3 - "$out/libraries_$corner.txt" "$out/liberty_$corner" <<'PYTHON' || fail "cannot copy the $corner ICG libraries"
import re, sys
from pathlib import Path
listing, folder = Path(sys.argv[1]), Path(sys.argv[2])
condition = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')
lines, patched = [], 0
for name in listing.read_text().split():
    path = Path(name)
    if path.suffix == ".lib" and "ICGx" in path.read_text(errors="replace"):
        text, count = condition.subn(r"\1", path.read_text(errors="replace"))
        if not count:
            sys.exit(f"{path}: ICG cells without the enable condition to drop")
        folder.mkdir(parents=True, exist_ok=True)
        path = folder / path.name
        path.write_text(text)
        patched += 1
    lines.append(str(path))
if not patched:
    sys.exit("no library with ICG cells")
listing.write_text("\n".join(lines) + "\n")
PYTHON
done

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
declare -A netlist spef
if [ "$netlists_from" = final ]; then
  parasitics=extracted
  for level in $levels; do
    results=$build/$level/results/asap7/$level/$revision
    netlist[$level]=$results/6_final.v
    spef[$level]=$results/6_final.spef
    [ -f "${netlist[$level]}" ] || fail "missing netlist ${netlist[$level]}"
    [ -f "${spef[$level]}" ] || fail "missing parasitics ${spef[$level]}"
  done
else
  parasitics=placement
  mkdir -p "$out/place"
  echo "NOTE: netlists from 3_place.odb, parasitics from placement wire estimates (not extracted)"
  pids=""
  for level in $levels; do
    odb=$build/$level/results/asap7/$level/$revision/3_place.odb
    [ -f "$odb" ] || fail "missing database $odb"
    netlist[$level]=$out/place/$level.v
    spef[$level]=$out/place/$level.spef
    rm -f "${netlist[$level]}" "${spef[$level]}"
    layer_rc=""
    [ -f "flow/$level/parasitics.tcl" ] && layer_rc=$root/flow/$level/parasitics.tcl
    FLAT_STEP=extract FLAT_LIBS=$out/libraries_WC.txt FLAT_ODB=$odb FLAT_LAYER_RC=$layer_rc \
      FLAT_NETLIST=${netlist[$level]} FLAT_SPEF=${spef[$level]} \
      openroad -exit -no_init -no_splash -threads 1 scripts/flat_timing.tcl > "$out/place/$level.log" 2>&1 &
    pids="$pids $!"
  done
  for pid in $pids; do
    wait "$pid"
  done
  for level in $levels; do
    if ! grep -q "^FLAT EXTRACT" "$out/place/$level.log"; then
      grep -E "FLAT FAIL|^Error|ERROR" "$out/place/$level.log" | head -n 5
      fail "no placement netlist of $level (log $out/place/$level.log)"
    fi
  done
fi

# ----------------------------------------------------------------------------
# One session per mode and corner
# ----------------------------------------------------------------------------
rm -f "$out"/*.rpt "$out"/*.figures "$out"/*.log "$out"/summary.txt
sections=("Setup and hold" "iss_hold per lane" "Between partitions" "Into and out of each partition"
          "Worst setup and hold paths")
for mode in $modes; do
  for corner in $corners; do
    name=${mode}_$corner
    case $corner in WC) signoff_corner=slow ;; BC) signoff_corner=fast ;; esac
    begin=$(date +%s)
    SIGNOFF_MODE=$mode SIGNOFF_CORNER=$signoff_corner \
    FLAT_STEP=time FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS=$out/libraries_$corner.txt \
    FLAT_SDC=$root/constraints/gyantse_grd_$mode.sdc \
    FLAT_TOP_NETLIST=${netlist[gyantse_grd]} FLAT_LANE_NETLIST=${netlist[grd_lane]} \
    FLAT_KERNEL_NETLIST=${netlist[grd_kernel]} \
    FLAT_TOP_SPEF=${spef[gyantse_grd]} FLAT_LANE_SPEF=${spef[grd_lane]} FLAT_KERNEL_SPEF=${spef[grd_kernel]} \
    FLAT_PARASITICS=$parasitics FLAT_CLOCKS=$clocks FLAT_THREADS=$threads \
    FLAT_REPORT=$out/$name.rpt FLAT_FIGURES=$out/$name.figures \
      sta -no_splash -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -q "^FLAT DONE" "$out/$name.log"; then
      grep -E "FLAT FAIL|^Error" "$out/$name.log" | head -n 5
      fail "$name: sta stopped (status $status, log $out/$name.log)"
    fi
    for section in "${sections[@]}"; do
      grep -q "^$section" "$out/$name.rpt" || fail "$name: report has no section '$section'"
    done
    grep -q "^Startpoint" "$out/$name.rpt" || fail "$name: report has no path detail"
    echo "$name: $(( $(date +%s) - begin )) s, report $out/$name.rpt"
  done
done

# ----------------------------------------------------------------------------
# Summary table
# ----------------------------------------------------------------------------
lanes="u_lane0 u_lane1 u_lane2 u_lane3"
figure() {
  awk -v key="$2" '$1 == key { print $2 }' "$out/$1.figures"
}

keys="setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations"
for lane in $lanes; do
  keys="$keys iss_hold_setup_$lane iss_hold_hold_$lane"
done
for mode in $modes; do
  for corner in $corners; do
    for key in $keys; do
      value=$(figure "${mode}_$corner" "$key")
      [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || fail "${mode}_$corner: unparsed figure $key '$value'"
    done
  done
done

{
  echo "Flat timing, netlists from $stage, $parasitics parasitics, $clocks clocks (ps)"
  [ "$parasitics" = extracted ] || echo "NOTE: placement wire estimates, not extracted parasitics"
  [ "$clocks" = propagated ] || echo "NOTE: ideal clocks, for development before the clock tree"
  echo
  header="| mode  | corner | setup WNS |     setup TNS |  hold WNS |      hold THS | violating setup/hold |"
  rule="|-------|--------|----------:|--------------:|----------:|--------------:|---------------------:|"
  for lane in $lanes; do
    header="$header iss_hold $lane setup/hold |"
    rule="$rule----------------------------:|"
  done
  echo "$header"
  echo "$rule"
  for mode in $modes; do
    for corner in $corners; do
      name=${mode}_$corner
      row=$(printf "| %-5s | %-6s | %9s | %13s | %9s | %13s | %20s |" "$mode" "$corner" \
        "$(figure "$name" setup_wns)" "$(figure "$name" setup_tns)" \
        "$(figure "$name" hold_wns)" "$(figure "$name" hold_tns)" \
        "$(figure "$name" setup_violations)/$(figure "$name" hold_violations)")
      for lane in $lanes; do
        cell="$(figure "$name" "iss_hold_setup_$lane")/$(figure "$name" "iss_hold_hold_$lane")"
        row="$row $(printf "%27s" "$cell") |"
      done
      echo "$row"
    done
  done
} > "$out/summary.txt"
cat "$out/summary.txt"

# ----------------------------------------------------------------------------
# Optional verdict
# ----------------------------------------------------------------------------
if [ $require_met -eq 1 ]; then
  missed=0
  for mode in $modes; do
    for corner in $corners; do
      for check in setup hold; do
        value=$(figure "${mode}_$corner" ${check}_wns)
        if awk -v slack="$value" 'BEGIN { exit !(slack < 0) }'; then
          echo "MISSED ${mode} $corner $check WNS $value ps"
          missed=1
        fi
      done
    done
  done
  [ $missed -eq 0 ] || fail "timing not met"
  echo "FLAT MET"
fi
echo "FLAT DONE"
