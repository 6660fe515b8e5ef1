#!/usr/bin/env bash
# Build the top-level testbench and run every bench run

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulator=verilator
only=()
work=""
design_root=""
design=design.json
added=""
extra_run=""
defines=""
jobs=2
build_only=0
while [ $# -gt 0 ]; do
  case "$1" in
    --simulator) simulator=$2; shift 2 ;;
    --only) only+=("$2"); shift 2 ;;
    --work) work=$2; shift 2 ;;
    --design-root) design_root=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --add) added="$added $2"; shift 2 ;;
    --run) extra_run=$2; shift 2 ;;
    --define) defines="$defines $2"; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --build-only) build_only=1; shift ;;
    *) echo "usage: $0 [--simulator verilator|poppy] [--only NAME] [--run PLUSARGS] [--define NAME] [--jobs N] [--build-only]"
       echo "       [--work DIR] [--design FILE] [--design-root DIR] [--add FILE]"; exit 2 ;;
  esac
done

# Core clock period of the design list's grade
period_ns=$(python3 -c 'import json, sys; print([clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk_core"][0])' "$design") || {
  echo "cannot read the core clock period from $design"
  exit 1
}
if [ -z "$work" ]; then
  work=build/bench/$simulator
  if [ -n "$defines" ]; then
    work=build/bench/${simulator}$(echo $defines | tr ' ' '_' | tr 'A-Z' 'a-z' | sed 's/^/_/')
  fi
fi
mkdir -p "$work"

# Runs, one plusargs entry each, as the design's bench lists them, or the one
# run given; the clock period goes last
if [ -n "$extra_run" ]; then
  runs=("$extra_run")
else
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "cannot read the bench runs from $design"
  exit 1
fi

# Sources: the design's own list, the macro models and the bench, then any
# added monitors; a changed copy of the design can stand under another root
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [ -n "$design_root" ]; then
  rtl_files=$(for file in $rtl_files; do echo "$design_root/$file"; done)
fi
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
if [ -z "$rtl_files" ] || [ -z "$bench_files" ]; then
  echo "cannot read the file lists from $design"
  exit 1
fi

# The clock gate is a kit cell; its model comes from tb/models when one is there
cell_library=""
if ! grep -qs "module ICGx1_ASAP7_75t_R" tb/models/*.sv tb/models/*.v; then
  cell_library="-v ${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
fi

model_files=$(ls tb/models/*.sv)
printf '%s\n' $rtl_files $model_files $bench_files $added > "$work/files.f"

echo "building the bench with $simulator"
start=$(date +%s)
case "$simulator" in
  verilator)
    verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      $(for name in $defines; do echo "+define+$name"; done) \
      --x-initial unique --x-assign unique \
      --top-module sfs_tb -f "$work/files.f" $cell_library -Mdir "$work/obj" -o sfs_tb \
      > "$work/build.log" 2>&1
    status=$?
    ;;
  poppy)
    if [ -n "$defines" ]; then
      echo "defines are given to the simulator's elaboration only with verilator"
      exit 2
    fi
    poppy elab --timescale 1ns/1ps --top sfs_tb -f "$work/files.f" $cell_library > "$work/build.log" 2>&1
    status=$?
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 2
    ;;
esac
if [ $status -ne 0 ]; then
  echo "build failed after $(( $(date +%s) - start )) s; see $work/build.log"
  grep -a "%Error" "$work/build.log" | head -20
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"
if [ $build_only -eq 1 ]; then
  exit 0
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed -e 's/+verilator+[^ ]*//g' -e 's/^+//' -e 's/ *+/,/g' -e 's/ *$//')
  if [ ${#only[@]} -gt 0 ]; then
    selected=0
    for pattern in "${only[@]}"; do
      [[ "$name" == *"$pattern"* ]] && selected=1
    done
    [ $selected -eq 1 ] || continue
  fi
  log="$work/${name//[=,]/_}.log"
  echo "run $name"
  run_start=$(date +%s.%N)
  case "$simulator" in
    verilator)
      "$work/obj/sfs_tb" +verilator+seed+1 $entry +period_ns=$period_ns > "$log" 2>&1
      ;;
    poppy)
      seed=$(echo "$entry" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
      poppy sim --timescale 1ns/1ps --top sfs_tb -f "$work/files.f" $cell_library --seed "${seed:-1}" \
        $(echo "$entry" | sed 's/+verilator+[^ ]*//g') +period_ns=$period_ns > "$log" 2>&1
      ;;
  esac
  code=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  # An added monitor reports after the bench's verdict, on lines of its own
  last=$(grep -av "^- \|^MONITOR \|^ *$" "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -aq "BENCH FAIL\|%Error\|Assertion failed\|Error:\|^MONITOR [^ ]* FAIL" "$log"; then
    passed=$((passed + 1))
    printf '  PASS %-40s %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '  FAIL %-40s %6.2f s (exit %d)\n' "$name" "$seconds" "$code"
    grep -a -m 3 "BENCH FAIL\|%Error\|Assertion failed\|Error:\|^MONITOR [^ ]* FAIL" "$log" | cut -c1-400 | sed 's/^/       /'
  fi
  grep -a "^FIGURE\|^MONITOR" "$log" | sed 's/^/       /'
done
echo "all runs took $(echo "$(date +%s.%N) - $total_start" | bc) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
