#!/usr/bin/env bash
# Memory clock gate check

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage="usage: $0 --work DIR [--fault SED_SCRIPT] [--expect-fail] [--jobs N] [--design FILE] TEST..."
work=""
fault=""
expect_fail=0
jobs=4
design=design.json
tests=()
while [ $# -gt 0 ]; do
  case "$1" in
    --work) work=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    --jobs) jobs=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    -*) echo "$usage"; exit 2 ;;
    *) tests+=("$1"); shift ;;
  esac
done
if [ -z "$work" ] || [ ${#tests[@]} -eq 0 ]; then
  echo "$usage"
  exit 2
fi
mkdir -p "$work"
rm -f "$work"/bench/*.log

# Plant the fault in a copy of the RTL
design_args=(--design "$design")
if [ -n "$fault" ]; then
  echo "memory_gate: planting $fault"
  head -1 "$fault" | sed 's/^/  /'
  rm -rf "$work/design"
  mkdir -p "$work/design"
  cp -r rtl "$work/design/rtl"
  changed=0
  for file in "$work"/design/rtl/*.sv; do
    sed -f "$fault" "$file" > "$file.planted"
    if ! cmp -s "$file" "$file.planted"; then
      changed=$((changed + 1))
      diff "$file" "$file.planted" | sed -n 's/^[<>]/  &/p'
    fi
    mv "$file.planted" "$file"
  done
  if [ $changed -eq 0 ]; then
    echo "memory_gate: FAIL $fault changed no line of the RTL"
    exit 2
  fi
  design_args+=(--design-root "$work/design")
fi

# Build and run the bench with the monitor bound into the design
only_args=()
for test in "${tests[@]}"; do
  only_args+=(--only "test=$test")
done
echo "memory_gate: building and running ${tests[*]} in $work/bench"
tools/run_bench.sh --work "$work/bench" "${design_args[@]}" --add scripts/memory_gate_monitor.sv \
  "${only_args[@]}" --jobs "$jobs" > "$work/run_bench.log" 2>&1
grep -v "^ *MONITOR\|^ *FIGURE" "$work/run_bench.log" | sed 's/^/  /'

# Read each run's verdicts and the duty of every memory
runs=0
caught=0
passed=0
missing=0
for test in "${tests[@]}"; do
  logs=("$work"/bench/test_"$test"*.log)
  if [ ! -f "${logs[0]}" ]; then
    echo "memory_gate: FAIL no run of test=$test in the design's bench list"
    missing=$((missing + 1))
    continue
  fi
  for log in "${logs[@]}"; do
    runs=$((runs + 1))
    name=$(basename "$log" .log)
    bench=$(grep -a -m 1 -o "^BENCH PASS\|^BENCH FAIL" "$log" | sed 's/BENCH //')
    grep -a "^MONITOR memory_gate \(counted\|FAIL\|PASS\)" "$log" | sed "s/^MONITOR memory_gate/  $name:/"
    sed -n "s/^MONITOR memory_gate \(u_[^ ]*\) accessed [0-9]*, \(open .*\)$/memory_gate: ${name#test_} \1 \2/p" "$log"
    if grep -aq "^MONITOR memory_gate FAIL" "$log"; then
      monitor=FAIL
      caught=$((caught + 1))
    elif grep -aq "^MONITOR memory_gate PASS$" "$log"; then
      monitor=PASS
    else
      monitor=none
      missing=$((missing + 1))
    fi
    echo "memory_gate: $name bench ${bench:-none} monitor $monitor"
    if [ "$bench" = PASS ] && [ "$monitor" = PASS ]; then
      passed=$((passed + 1))
    fi
  done
done

# Verdict
if [ $missing -gt 0 ] || [ $runs -eq 0 ]; then
  echo "memory_gate: FAIL $missing of ${#tests[@]} tests gave no run or no monitor verdict"
  exit 2
fi
if [ $expect_fail -eq 1 ]; then
  if [ $caught -eq $runs ]; then
    echo "memory_gate: the monitor failed $fault in all $runs runs"
    exit 0
  fi
  echo "memory_gate: FAIL the monitor passed $fault in $((runs - caught)) of $runs runs"
  exit 1
fi
if [ $passed -eq $runs ]; then
  echo "memory_gate: PASS $runs runs"
  exit 0
fi
echo "memory_gate: FAIL $((runs - passed)) of $runs runs"
exit 1
