#!/usr/bin/env bash
# ============================================================================
# check_faults.sh : one-line RTL faults that a testbench run must catch
# ============================================================================
# Each fault is one record "file|line|old|new|run": the text old on that line of
# the file is replaced by new in a scratch copy of the RTL, the testbench and
# the cases, and the named run is built and run there. A fault is caught when
# that run ends in BENCH FAIL. The check fails when a fault survives, when the
# old text is not on its line, when the bench does not build, or when the run
# ends in neither BENCH PASS nor BENCH FAIL.
#
#   scripts/check_faults.sh [--list FILE] [--fault RECORD] [--out DIR]
#
# The default list is tests/faults.txt.
set -u
cd "$(dirname "$0")/.."

list=tests/faults.txt
single=""
out=build/faults
while [ $# -gt 0 ]; do
  case $1 in
    --list)  list=$2;   shift 2 ;;
    --fault) single=$2; shift 2 ;;
    --out)   out=$2;    shift 2 ;;
    *) echo "faults: FAIL (unknown argument $1)"; exit 2 ;;
  esac
done

if [ -n "$single" ]; then
  records=$single
elif [ -f "$list" ]; then
  records=$(grep -v -E '^[[:space:]]*(#|$)' "$list")
else
  echo "faults: FAIL (no fault list $list)"
  exit 2
fi
if [ -z "$records" ]; then
  echo "faults: FAIL (no fault in $list)"
  exit 2
fi

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
total=0
caught=0
bad=0
while IFS= read -r record; do
  total=$((total + 1))
  IFS='|' read -r file line old new run extra <<< "$record"
  name="fault$total"
  label="$file:$line ($run)"
  if [ -n "${extra:-}" ] || [ -z "$file" ] || [ -z "$line" ] || [ -z "$old" ] || [ -z "$new" ] || [ -z "$run" ]; then
    echo "ERROR    $name: record not of the form file|line|old|new|run: $record"
    bad=$((bad + 1))
    continue
  fi

  # Scratch copy with the fault applied
  scratch=$out/$name
  mkdir -p "$scratch"
  cp -r rtl tb tests "$scratch/"
  if ! python3 - "$scratch/$file" "$line" "$old" "$new" <<'EOF'
import sys
path, number, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
if not 1 <= number <= len(lines) or old not in lines[number - 1]:
    sys.exit(1)
lines[number - 1] = lines[number - 1].replace(old, new, 1)
open(path, "w").write("\n".join(lines))
EOF
  then
    echo "ERROR    $name: '$old' is not on $file line $line"
    bad=$((bad + 1))
    continue
  fi
  diff "$file" "$scratch/$file" > "$scratch/fault.diff"

  # The named run on the faulty copy
  BENCH_BUILD="$scratch/obj" BENCH_TESTS="$run" BENCH_JOBS="${FAULT_JOBS:-3}" \
    "$scratch/tb/run_bench.sh" > "$scratch/bench.log" 2>&1
  status=$?
  log=$scratch/obj/logs/$run.log
  if [ $status -ne 0 ] && grep -q -E "^$run +FAIL" "$scratch/bench.log" && [ -f "$log" ] && grep -q "BENCH FAIL" "$log"; then
    caught=$((caught + 1))
    echo "CAUGHT   $name: $label: $(grep -m 1 'BENCH FAIL' "$log")"
  elif [ $status -eq 0 ] && grep -q -E "^$run +PASS" "$scratch/bench.log"; then
    echo "SURVIVED $name: $label: '$old' -> '$new' passes"
  else
    echo "ERROR    $name: $label: the run did not end in BENCH PASS or BENCH FAIL (log: $scratch/bench.log)"
    tail -n 5 "$scratch/bench.log"
    bad=$((bad + 1))
  fi
done <<< "$records"

if [ $caught -eq $total ]; then
  echo "faults: PASS ($caught of $total caught)"
  exit 0
fi
echo "faults: FAIL ($caught of $total caught, $bad not run)"
exit 1
