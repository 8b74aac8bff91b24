#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh   Build and run the engine testbench
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

build=build/tb
threads=4
mkdir -p "$build/logs"

# ==========================================================================
# Runs
# ==========================================================================

# With --faults the bench runs against tests/tb/fault_shell.sv, and each run
# passes when the bench reports the fault it was given.
faults=0
if [ "${1:-}" = "--faults" ]; then
  faults=1
  shift
fi

runs=(
  "+test=registers"
  "+test=rejects"
  "+test=branches"
  "+test=index"
  "+test=backpressure +seed=3"
  "+test=core_reset +seed=4"
  "+test=reg_reset +seed=5"
  "+test=both_resets +seed=6"
  "+test=access_resets +seed=7"
  "+test=random +seed=1"
  "+test=workload"
)
fault_runs=(
  "+fault=1 +test=registers"
  "+fault=2 +test=registers"
  "+fault=3 +test=branches"
  "+fault=4 +test=backpressure +seed=3"
  "+fault=5 +test=registers"
  "+fault=6 +test=core_reset +seed=4"
  "+fault=7 +test=registers"
  "+fault=8 +test=registers"
  "+fault=9 +test=rejects"
  "+fault=10 +test=core_reset +seed=4"
  "+fault=11 +test=branches"
  "+fault=12 +test=branches"
  "+fault=13 +test=branches"
)
if [ "$faults" -eq 1 ]; then
  runs=("${fault_runs[@]}")
  build=build/tb/faults
  mkdir -p "$build/logs"
fi
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# ==========================================================================
# Sources
# ==========================================================================

# RTL_FILES replaces the design's sources, for a bench check against a stand-in
if [ -n "${RTL_FILES:-}" ]; then
  rtl=($RTL_FILES)
else
  rtl=($(ls rtl/*_pkg.sv 2>/dev/null) $(ls rtl/*.sv | grep -v '_pkg\.sv$') tb/models/*.sv)
fi
if [ "$faults" -eq 1 ]; then
  sed 's/^module mce_top\b/module mce_top_real/' rtl/mce_top.sv > "$build/mce_top_real.sv"
  rtl=($(printf '%s\n' "${rtl[@]}" | grep -v '^rtl/mce_top\.sv$') "$build/mce_top_real.sv" tests/tb/fault_shell.sv)
fi
model=(model/mce_table_pkg.sv model/mce_num_pkg.sv model/mce_model_pkg.sv)
bench=(tb/mce_tb_pkg.sv tb/mce_top_tb.sv)
printf '%s\n' "${model[@]}" "${rtl[@]}" "${bench[@]}" > "$build/files.f"

passed=0
failed=0

# A run passes on a last line of BENCH PASS, no failure line and exit code 0.
# A fault run passes when the bench fails.
judge() {
  local name=$1 log=$2 status=$3 clean=0
  # Verilator's closing statistics start with '- ' and are skipped
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|^ERROR' "$log"; then
    clean=1
  fi
  if [ "$clean" -ne "$faults" ]; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($log)"
  fi
}

log_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_]/_/g'
}

# ==========================================================================
# Verilator
# ==========================================================================

start=$(date +%s.%N)
if verilator --binary --timing -Wno-fatal --top-module mce_top_tb -j "$threads" \
     --Mdir "$build/verilator" -o mce_top_tb -f "$build/files.f" \
     > "$build/logs/verilator_build.log" 2>&1; then
  echo "verilator build: $(awk -v s="$start" -v e="$(date +%s.%N)" 'BEGIN {printf "%.0f", e - s}') s"
  total=0
  for run in "${runs[@]}"; do
    name=verilator_$(log_name "$run")
    log=$build/logs/$name.log
    t0=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$build/verilator/mce_top_tb" $run +period_ns=1.25 > "$log" 2>&1
    status=$?
    seconds=$(awk -v s="$t0" -v e="$(date +%s.%N)" 'BEGIN {printf "%.1f", e - s}')
    total=$(awk -v a="$total" -v b="$seconds" 'BEGIN {printf "%.1f", a + b}')
    grep -h '^FIGURE' "$log" | sed 's/^/      /'
    judge "$name (${seconds} s)" "$log" "$status"
  done
  echo "verilator runs: $total s in all"
else
  echo "FAIL  verilator build ($build/logs/verilator_build.log)"
  failed=$((failed + ${#runs[@]}))
fi

# ==========================================================================
# Project simulator
# ==========================================================================

# tools/simulate.sh takes a file list, the top, a seed and plusargs
if [ -x tools/simulate.sh ]; then
  for run in "${runs[@]}"; do
    name=sim_$(log_name "$run")
    log=$build/logs/$name.log
    seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    # shellcheck disable=SC2086
    timeout 900 tools/simulate.sh "$build/files.f" mce_top_tb "${seed:-1}" $run +period_ns=1.25 \
      > "$log" 2>&1
    judge "$name" "$log" $?
  done
else
  echo "project simulator hook tools/simulate.sh not found: its runs were not made"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
