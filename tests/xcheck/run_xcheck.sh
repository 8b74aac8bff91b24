#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_xcheck.sh   Four-state reset check of lane and top
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/xcheck
threads=4
python=${PYTHON:-python3}
# The simulator is held to the first $threads cores that this run may use
cores=$("$python" -c 'import os, sys; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:int(sys.argv[1])])))' "$threads")

lane_netlist=${XCHECK_LANE_NETLIST:-$root/build/mce_lane/synth/mce_lane.v}
top_netlist=${XCHECK_TOP_NETLIST:-$root/build/mce_top/synth/mce_top.v}

# The simulator and its options come from the make includes of the tool set
tool_value() {
  make -s --no-print-directory -f "$root/tools/tools.mk" -f "$root/tools/sim_checks.mk" \
    -f <(printf 'print-value:\n\t@echo $(%s)\n' "$1") print-value 2>/dev/null
}
simulate=$(tool_value SIMULATE)
sim_timescale=$(tool_value SIM_TIMESCALE)
sim_top=$(tool_value SIM_TOP)
if [ -z "$simulate" ] || [ -z "$sim_top" ]; then
  echo "run_xcheck: no simulator command in tools/tools.mk and tools/sim_checks.mk"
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

verdict() {
  case "$(grep -E '^XCHECK (PASS|FAIL)$' "$1" 2>/dev/null | tail -1)" in
    "XCHECK PASS") echo PASS ;;
    "XCHECK FAIL") echo FAIL ;;
    *)             echo NONE ;;
  esac
}

# ============================================================================
# Sources
# ============================================================================

# design_files ROOT JSON: the RTL files a design description lists
design_files() {
  "$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1/$2"
}

# Every listed file must exist, or the run cannot say anything
check_files() {
  local file
  local missing=""
  for file in "$@"; do
    [ -f "$file" ] || missing="$missing $file"
  done
  if [ -n "$missing" ]; then
    echo "      missing:$missing"
    return 1
  fi
}

# Library cells of a netlist, modelled from the Liberty of the restricted set
cell_models() {
  local output=$1
  shift
  local libs=("$root"/build/lib/SS/*.lib)
  if [ ! -f "${libs[0]}" ]; then
    echo "      no Liberty in build/lib/SS, run make lib first"
    return 1
  fi
  "$python" "$root/tests/xcheck/cell_models.py" "${libs[@]/#/--lib=}" "$@" -o "$output" \
    > "$output.log" 2>&1 || { sed 's/^/      /' "$output.log"; return 1; }
}

# A top netlist may carry empty views of the lanes, which the lane sources replace
strip_module() {
  awk -v name="$2" '
    $1 == "module" && ($2 == name || index($2, name "(") == 1) { skipping = 1 }
    !skipping { print }
    skipping && $1 == "endmodule" { skipping = 0 }
  ' "$1"
}

# ============================================================================
# One run
# ============================================================================

# run_level LEVEL WORK RTL_ROOT FILES...: sets result to PASS, FAIL or NONE
run_level() {
  local level=$1
  local work=$2
  local rtl_root=$3
  shift 3
  local files=("$@")

  result=NONE
  check_files "${files[@]}" || return

  # shellcheck disable=SC2086
  (cd "$work" && taskset -c "$cores" timeout 1800 $simulate $sim_timescale \
     $sim_top "xcheck_${level}_tb" "${files[@]}" "+vcd=$work/after_reset.vcd") \
    > "$work/simulation.log" 2>&1
  result=$(verdict "$work/simulation.log")
  grep -E '^XCHECK ' "$work/simulation.log" | grep -vE '^XCHECK (PASS|FAIL)$' | sed 's/^/      /'

  # Registers still unknown at the end of the idle run. The cell models keep
  # their state in IQ or IQN, and the SRAM model in rd_out.
  local listing=()
  if [ "$rtl_root" = netlist ]; then
    listing=(--state IQN --state IQ --state rd_out)
  else
    listing=(--rtl "$rtl_root"/rtl/*.sv "$root/tb/models/fakeram_256x64.sv" --top "mce_$level")
  fi
  if [ "$result" != NONE ]; then
    "$python" "$root/tests/xcheck/x_registers.py" --vcd "$work/after_reset.vcd" \
      "${listing[@]}" -o "$work/x_registers.txt" > "$work/x_registers.log" 2>&1 || result=NONE
    sed 's/^/      /' "$work/x_registers.log"
  fi
  if [ "$result" = NONE ]; then
    echo "      no verdict, see $work/simulation.log"
    tail -5 "$work/simulation.log" | sed 's/^/      /'
  fi
}

run_rtl() {
  local level=$1
  local source_root=$2
  local work=$3
  local json=design.json
  [ "$level" = lane ] && json=designs/mce_lane.json
  local files=()
  local file
  for file in $(design_files "$source_root" "$json"); do
    files+=("$source_root/$file")
  done
  files+=("$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tb/models/fakeram_256x64.sv"
          "$source_root/tests/xcheck/xcheck_${level}_tb.sv")
  rm -rf "$work"
  mkdir -p "$work"
  run_level "$level" "$work" "$source_root" "${files[@]}"
}

# run_netlist LEVEL WORK LANE_NETLIST
run_netlist() {
  local level=$1
  local work=$2
  local lane_netlist=$3
  rm -rf "$work"
  mkdir -p "$work"
  result=NONE

  check_files "$lane_netlist" || return
  local netlists=("$lane_netlist")
  if [ "$level" = top ]; then
    check_files "$top_netlist" || return
    strip_module "$top_netlist" mce_lane > "$work/mce_top.v"
    netlists=("$work/mce_top.v" "$lane_netlist")
    echo "      top netlist of $(date -r "$top_netlist" '+%F %T')"
  fi
  echo "      lane netlist of $(date -r "$lane_netlist" '+%F %T')"

  cell_models "$work/cells.v" "${netlists[@]/#/--netlist=}" --external=fakeram_256x64 || return
  run_level "$level" "$work" netlist "${netlists[@]}" "$work/cells.v" \
    "$root/tb/models/fakeram_256x64.sv" "$root/tests/xcheck/xcheck_${level}_tb.sv"
}

# ============================================================================
# Main
# ============================================================================

mode=normal
if [ "${1:-}" = "--faults" ]; then
  mode=faults
  shift
fi
runs=${*:-lane-rtl top-rtl lane-netlist top-netlist}

if [ "$mode" = normal ]; then
  for run in $runs; do
    case "$run" in
      lane-rtl|top-rtl)
        run_rtl "${run%-rtl}" "$root" "$build/$run"
        record "${run%-rtl} RTL" "$([ "$result" = PASS ] && echo yes || echo no)"
        ;;
      lane-netlist|top-netlist)
        run_netlist "${run%-netlist}" "$build/$run" "$lane_netlist"
        record "${run%-netlist} netlist" "$([ "$result" = PASS ] && echo yes || echo no)"
        ;;
      *)
        echo "run_xcheck: no run named $run"
        exit 2
        ;;
    esac
  done
else
  patches=("$root"/tests/xcheck/*.patch)
  [ -e "${patches[0]}" ] || record "fault cases in tests/xcheck" no

  # Each patch NAME.patch, for the level before the first dash of NAME, goes
  # onto a copy of the sources, and the bench must run to its end and fail.
  for patch_file in "${patches[@]}"; do
    [ -e "$patch_file" ] || continue
    fault=$(basename "$patch_file" .patch)
    level=${fault%%-*}
    copy=$build/faults/$fault
    rm -rf "$copy"
    mkdir -p "$copy/tests"
    cp -r "$root/rtl" "$root/designs" "$root/design.json" "$copy/"
    cp -r "$root/tests/xcheck" "$copy/tests/"
    if ! patch -s -p1 -d "$copy" < "$patch_file"; then
      record "$fault applies" no
      continue
    fi
    run_rtl "$level" "$copy" "$copy/work"
    record "$fault caught" "$([ "$result" = FAIL ] && echo yes || echo no)"
  done

  # The gate-level path must show X as well: lane_busy is fed from its own
  # output in a copy of the lane netlist, so it never leaves X.
  fault=lane-netlist-busy_loop
  mkdir -p "$build/faults/$fault"
  if [ -f "$lane_netlist" ]; then
    awk '
      /^ *[A-Za-z0-9_]+ +lane_busy\$[^ ]* *\(/ { inside = 1 }
      inside && match($0, /\.QN\([^)]*\)/) { own = substr($0, RSTART + 4, RLENGTH - 5) }
      inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(" own ")"); changed++ }
      inside && /\);/ { inside = 0 }
      { print }
      END { if (changed != 1) exit 1 }
    ' "$lane_netlist" > "$build/faults/$fault/mce_lane.v" || rm -f "$build/faults/$fault/mce_lane.v"
  fi
  if [ -f "$build/faults/$fault/mce_lane.v" ]; then
    run_netlist lane "$build/faults/$fault/work" "$build/faults/$fault/mce_lane.v"
    record "$fault caught" "$([ "$result" = FAIL ] && echo yes || echo no)"
  else
    record "$fault made" no
  fi
fi

if [ -n "$failed_names" ]; then
  echo "failed:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
