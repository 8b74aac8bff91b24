#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_lane.sh   Lane bench, program check and lint
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit-lane
threads=4

# The simulator command comes from the make include of the tool set
verilator_exe=${VERILATOR_EXE:-verilator}
simulate=$(make -s --no-print-directory -f "$root/tools/tools.mk" \
             -f <(printf 'print-simulate:\n\t@echo $(SIMULATE)\n') print-simulate)
if [ -z "$simulate" ]; then
  echo "run_lane: no simulator command in tools/tools.mk"
  echo "0 passed, 1 failed"
  exit 1
fi

# ============================================================================
# Sources
# ============================================================================

lane_rtl="rtl/mce_seq_pkg.sv rtl/mce_seq.sv rtl/mce_lane_ctrl.sv rtl/mce_lane.sv
  rtl/mce_clock_gate.sv rtl/mce_rng.sv rtl/mce_icdf.sv rtl/mce_icdf_table.sv
  rtl/mce_state.sv rtl/mce_sram_bank.sv rtl/mce_fma.sv rtl/mce_func.sv
  rtl/mce_func_table.sv rtl/mce_payoff.sv"
models="tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv"
bench_sources="model/mce_table_pkg.sv model/mce_num_pkg.sv model/mce_model_pkg.sv
  $lane_rtl $models tests/unit/lane_tb.sv"

tests="basic branches few_paths latency no_paths rate rate_exp"

declare -A lint_sources
lint_sources[mce_seq]="rtl/mce_seq_pkg.sv rtl/mce_seq.sv rtl/mce_clock_gate.sv
  tb/models/ICGx1_ASAP7_75t_R.sv"
lint_sources[mce_lane_ctrl]="rtl/mce_lane_ctrl.sv rtl/mce_clock_gate.sv
  tb/models/ICGx1_ASAP7_75t_R.sv"
lint_sources[mce_lane]="$lane_rtl $models"

passed=0
failed=0
failed_names=""

record() {
  local name=$1
  local outcome=$2
  if [ "$outcome" = pass ]; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $name"
    echo "FAIL  $name"
  fi
}

# verdict LOG: PASS or FAIL from the last BENCH line of the log, NONE without
verdict() {
  local line
  line=$(grep -E '^BENCH (PASS|FAIL)$' "$1" | tail -1)
  case "$line" in
    "BENCH PASS") echo PASS ;;
    "BENCH FAIL") echo FAIL ;;
    *)            echo NONE ;;
  esac
}

files_under() {
  local source_root=$1
  shift
  local file
  for file in "$@"; do
    printf '%s/%s\n' "$source_root" "$file"
  done
}

# build_verilator SOURCE_ROOT WORK_DIR [PARAMETER=VALUE]: 0 when the bench built
build_verilator() {
  local source_root=$1
  local work=$2
  local parameters=()
  [ $# -ge 3 ] && parameters=("-G$3")
  mkdir -p "$work"
  # shellcheck disable=SC2086
  "$verilator_exe" --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal \
    --top-module lane_tb "${parameters[@]}" -Mdir "$work/verilator" \
    $(files_under "$source_root" $bench_sources) > "$work/verilator_build.log" 2>&1
}

# run_tests SOURCE_ROOT WORK_DIR: one log per test and simulator
run_tests() {
  local source_root=$1
  local work=$2
  local test
  local built=no
  build_verilator "$source_root" "$work" && built=yes
  for test in $tests; do
    if [ "$built" = yes ]; then
      "$work/verilator/Vlane_tb" "+test=$test" > "$work/verilator_$test.log" 2>&1
    else
      echo "verilator build failed, see $work/verilator_build.log" > "$work/verilator_$test.log"
    fi
    # shellcheck disable=SC2086
    (cd "$work" && $simulate --timescale 1ns/1ps --top lane_tb --cache "$work/simulator_cache" \
       $(files_under "$source_root" $bench_sources) "+test=$test") \
      > "$work/simulator_$test.log" 2>&1
  done
}

# ============================================================================
# Main
# ============================================================================

# With --faults each tests/unit/faults/lane_tb-*.patch is applied to a copy
# under build/unit-lane/faults/, and some test of the bench must then fail.
mode=normal
if [ "${1:-}" = "--faults" ]; then
  mode=faults
fi

if [ "$mode" = faults ]; then
  for patch_file in "$root"/tests/unit/faults/lane_tb-*.patch; do
    fault=$(basename "$patch_file" .patch)
    copy=$build/faults/$fault
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$root/rtl" "$root/model" "$root/tb" "$root/tests" "$copy/"
    if ! patch -s -p1 -d "$copy" < "$patch_file"; then
      record "$fault does not apply" fail
      continue
    fi
    run_tests "$copy" "$copy/work"
    for simulator in verilator simulator; do
      caught=no
      for test in $tests; do
        [ "$(verdict "$copy/work/${simulator}_$test.log")" = FAIL ] && caught=yes
      done
      [ "$caught" = yes ] && outcome=pass || outcome=fail
      record "$fault caught in $simulator" "$outcome"
    done
  done
else
  # Step program table
  mkdir -p "$build"
  if python3 "$root/tests/unit/seq_program_check.py" > "$build/program_check.log" 2>&1; then
    record "step program" pass
  else
    record "step program" fail
  fi

  # Lint with every warning on, the sequencer at each pipe count
  mkdir -p "$build/lint"
  for unit in mce_seq mce_lane_ctrl mce_lane; do
    for pipes in 1 2 3; do
      [ "$unit" != mce_seq ] && [ "$pipes" != 2 ] && continue
      parameters=()
      [ "$unit" = mce_seq ] && parameters=("-GFMA_PIPES=$pipes")
      log=$build/lint/$unit-$pipes.log
      name="$unit lint"
      [ "$unit" = mce_seq ] && name="$unit lint, $pipes pipes"
      # shellcheck disable=SC2086
      if "$verilator_exe" --lint-only -Wall --top-module "$unit" "${parameters[@]}" \
           $(files_under "$root" ${lint_sources[$unit]}) > "$log" 2>&1 \
         && ! grep -q '%Warning' "$log"; then
        record "$name" pass
      else
        record "$name" fail
      fi
    done
  done

  # Bench in both simulators
  run_tests "$root" "$build/bench"
  for test in $tests; do
    for simulator in verilator simulator; do
      [ "$(verdict "$build/bench/${simulator}_$test.log")" = PASS ] && outcome=pass || outcome=fail
      record "$test in $simulator" "$outcome"
    done
  done
  grep -h '^FIGURE' "$build/bench/verilator_rate.log" "$build/bench/verilator_rate_exp.log" \
    "$build/bench/verilator_latency.log"

  # Rates at one and three pipes, for the record only
  for pipes in 1 3; do
    work=$build/pipes$pipes
    copy=$work/source
    rm -rf "$copy"
    mkdir -p "$copy"
    # shellcheck disable=SC2086
    (cd "$root" && cp --parents $bench_sources "$copy")
    sed -i 's/^  mce_lane dut (/  mce_lane #(.FMA_PIPES(FMA_PIPES)) dut (/' "$copy/tests/unit/lane_tb.sv"
    if build_verilator "$copy" "$work" "FMA_PIPES=$pipes"; then
      "$work/verilator/Vlane_tb" +test=rate > "$work/rate.log" 2>&1
      sed -n "s/^FIGURE \(.*\)/FIGURE \1 (FMA_PIPES=$pipes)/p" "$work/rate.log" | head -1
    else
      echo "FMA_PIPES=$pipes: build failed, see $work/verilator_build.log"
    fi
  done
fi

if [ -n "$failed_names" ]; then
  echo "failed:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
