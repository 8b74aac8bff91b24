#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_scan_check.sh   Shift simulation of the stitched scan chains
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/scan
threads=4
python=${PYTHON:-python3}
# The simulator is held to the first $threads cores that this run may use
cores=$("$python" -c 'import os, sys; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:int(sys.argv[1])])))' "$threads")
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

lane_def=${SCAN_LANE_DEF:-$root/build/mce_lane/layout/mce_lane_placed.def}
top_def=${SCAN_TOP_DEF:-$root/build/mce_top/layout/mce_top_placed.def}

# The simulator and its options come from the make includes of the tool set
tool_value() {
  make -s --no-print-directory -f "$root/tools/tools.mk" -f "$root/tools/sim_checks.mk" \
    -f <(printf 'print-value:\n\t@echo $(%s)\n' "$1") print-value 2>/dev/null
}
simulate=$(tool_value SIMULATE)
sim_timescale=$(tool_value SIM_TIMESCALE)
sim_top=$(tool_value SIM_TOP)
sim_define=$(tool_value SIM_DEFINE)
if [ -z "$simulate" ] || [ -z "$sim_top" ]; then
  echo "run_scan_check: no simulator command in tools/tools.mk and tools/sim_checks.mk"
  echo "0 passed, 1 failed"
  exit 1
fi

cell_libs=("$root"/build/lib/SS/*.lib)
libs=("${cell_libs[@]}" "$kit/lib/NLDM/fakeram_256x64.lib")
if [ ! -f "${cell_libs[0]}" ]; then
  echo "run_scan_check: no Liberty in build/lib/SS, run make lib first"
  echo "0 passed, 1 failed"
  exit 1
fi

# ============================================================================
# Results
# ============================================================================

passed=0
failed=0
failed_names=""

record() {
  if [ "$2" = yes ]; then
    passed=$((passed + 1))
    echo "PASS  $1"
  else
    failed=$((failed + 1))
    failed_names="$failed_names [$1]"
    echo "FAIL  $1"
  fi
}

# ============================================================================
# One netlist
# ============================================================================

# shift_check LEVEL DEF WORK [BLOCK_DEF]: sets result to PASS, FAIL (a chain
# found broken, by the trace or in the simulation) or NONE (nothing checked)
shift_check() {
  local level=$1
  local def=$2
  local work=$3
  local block_def=${4:-}
  local blocks=()
  local netlists=("$work/$level.v")
  local define=()
  result=NONE
  rm -rf "$work"
  mkdir -p "$work"

  if [ ! -f "$def" ]; then
    echo "      no placed netlist at $def"
    return
  fi
  if [ "$level" = top ]; then
    if [ ! -f "$block_def" ]; then
      echo "      no placed lane at $block_def"
      return
    fi
    blocks=(--block "$block_def")
    define=("${sim_define}SCAN_TOP")
    "$python" "$root/tests/scan/scan_netlist.py" --def "$block_def" "${libs[@]/#/--lib=}" \
      --verilog "$work/mce_lane.v" > "$work/lane_netlist.log" 2>&1 \
      || { sed 's/^/      /' "$work/lane_netlist.log"; return; }
    netlists+=("$work/mce_lane.v")
  fi

  # Chains from the netlist: exit 1 is a broken chain, anything else no answer
  "$python" "$root/tests/scan/scan_netlist.py" --def "$def" "${libs[@]/#/--lib=}" "${blocks[@]}" \
    --verilog "$work/$level.v" --chains "$work/chains.json" --plusargs "$work/plusargs.f" \
    > "$work/trace.log" 2>&1
  local status=$?
  sed 's/^/      /' "$work/trace.log"
  if [ "$status" -eq 1 ]; then
    result=FAIL
    return
  elif [ "$status" -ne 0 ]; then
    return
  fi

  "$python" "$root/tests/xcheck/cell_models.py" "${cell_libs[@]/#/--lib=}" \
    "${netlists[@]/#/--netlist=}" --external=fakeram_256x64 -o "$work/cells.v" \
    > "$work/cells.log" 2>&1 || { sed 's/^/      /' "$work/cells.log"; return; }

  local plusargs=()
  mapfile -t plusargs < "$work/plusargs.f"
  # shellcheck disable=SC2086
  (cd "$work" && taskset -c "$cores" timeout 1800 $simulate $sim_timescale \
     "${define[@]}" $sim_top scan_shift_tb "${netlists[@]}" "$work/cells.v" \
     "$root/tb/models/fakeram_256x64.sv" "$root/tests/scan/scan_shift_tb.sv" "${plusargs[@]}") \
    > "$work/simulation.log" 2>&1
  grep -E '^SCAN chain' "$work/simulation.log" | head -40 | sed 's/^/      /'
  case "$(grep -E '^SCAN (PASS|FAIL)$' "$work/simulation.log" | tail -1)" in
    "SCAN PASS") result=PASS ;;
    "SCAN FAIL") result=FAIL ;;
    *)
      echo "      no verdict, see $work/simulation.log"
      tail -5 "$work/simulation.log" | sed 's/^/      /'
      ;;
  esac
}

# ============================================================================
# Main
# ============================================================================

mode=normal
if [ "${1:-}" = "--faults" ]; then
  mode=faults
  shift
fi
levels=${*:-lane top}

for level in $levels; do
  case "$level" in
    lane) def=$lane_def ;;
    top)  def=$top_def ;;
    *)
      echo "run_scan_check: no level named $level"
      exit 2
      ;;
  esac

  if [ "$mode" = normal ]; then
    shift_check "$level" "$def" "$build/$level" "$lane_def"
    record "$level shift" "$([ "$result" = PASS ] && echo yes || echo no)"
    continue
  fi

  # Each case is made from the good netlist and must be found broken
  shift_check "$level" "$def" "$build/$level" "$lane_def"
  if [ "$result" != PASS ]; then
    record "$level good netlist for the cases" no
    continue
  fi
  for case_mode in cut hold spare; do
    case_name=$level-chain1-$case_mode
    mkdir -p "$build/cases"
    if ! "$python" "$root/tests/scan/break_chain.py" --def "$def" --chains "$build/$level/chains.json" \
         --chain 1 --mode "$case_mode" -o "$build/cases/$case_name.def"; then
      record "$case_name made" no
      continue
    fi
    shift_check "$level" "$build/cases/$case_name.def" "$build/cases/$case_name" "$lane_def"
    record "$case_name caught" "$([ "$result" = FAIL ] && echo yes || echo no)"
  done
done

if [ -n "$failed_names" ]; then
  echo "failed:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
