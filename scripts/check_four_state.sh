#!/usr/bin/env bash
# ============================================================================
# check_four_state.sh : four-state reset check of the RTL in Icarus
# ============================================================================
set -u
cd "$(dirname "$0")/.."

out=build/four_state
rtl_dir=rtl
run_args=()

usage() {
  echo "usage: scripts/check_four_state.sh [--skip-reset] [--rtl-dir DIR] [--out DIR]" >&2
  exit 2
}

fail() {
  echo "four_state: $*" >&2
  echo "four_state: FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --skip-reset) run_args+=(+skip_reset) ;;
    --rtl-dir)    [ $# -ge 2 ] || usage; rtl_dir=${2%/}; shift ;;
    --out)        [ $# -ge 2 ] || usage; out=${2%/}; shift ;;
    *)            usage ;;
  esac
  shift
done

case $out in
  build/*) ;;
  *) fail "output folder $out is not under build/" ;;
esac

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# The design list names rtl/ files; --rtl-dir swaps that folder for another.
mapfile -t sources < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(name)
') || fail "cannot read the file list of design.json"
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no source"
for i in "${!sources[@]}"; do
  sources[$i]=${sources[$i]/#rtl\//$rtl_dir/}
done
sources+=(tb/models/*.v tb/four_state_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

# Clock periods in ps, as the functional constraints give them
sdc=constraints/gyantse_grd_func.sdc
[ -f "$sdc" ] || fail "missing $sdc"
core_period=$(sed -nE 's/^set[[:space:]]+core_period[[:space:]]+([0-9]+).*/\1/p' "$sdc")
apb_period=$(sed -nE 's/^set[[:space:]]+apb_period[[:space:]]+([0-9]+).*/\1/p' "$sdc")
[ -n "$core_period" ] && [ -n "$apb_period" ] || fail "no core_period or apb_period in $sdc"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
mkdir -p "$out"
image=$out/four_state_tb.vvp
rm -f "$image"
if ! iverilog -g2012 -s four_state_tb -o "$image" "${sources[@]}" > "$out/compile.log" 2>&1; then
  grep -i "error" "$out/compile.log" | awk '!seen[$0]++' | head -n 20
  fail "compile failed (log: $out/compile.log)"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
echo "four_state: $(iverilog -V 2>&1 | head -n 1)"
echo "four_state: clk ${core_period} ps, pclk ${apb_period} ps, ${#sources[@]} sources from $rtl_dir"
timeout 600 vvp -n "$image" "+core_period_ps=$core_period" "+apb_period_ps=$apb_period" "${run_args[@]}" \
  > "$out/run.log" 2>&1
status=$?
grep -E "^(four_state|  )" "$out/run.log"
[ $status -eq 0 ] || fail "simulator exit status $status (log: $out/run.log)"

if grep -q "^four_state_tb: PASS$" "$out/run.log"; then
  echo "four_state: PASS"
  exit 0
fi
grep -q "^four_state_tb: FAIL" "$out/run.log" || fail "no verdict from the bench (log: $out/run.log)"
echo "four_state: FAIL"
exit 1
