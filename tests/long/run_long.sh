#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_long.sh   Build and run the long-job bench
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

build=build/long
mkdir -p "$build/logs"

# ==========================================================================
# Job shape and plusargs
# ==========================================================================

paths=8192
steps=50
jobs=2
seed=1
check=model
dt=one-year
for arg in "$@"; do
  case "$arg" in
    +paths=*) paths=${arg#+paths=} ;;
    +steps=*) steps=${arg#+steps=} ;;
    +jobs=*)  jobs=${arg#+jobs=} ;;
    +seed=*)  seed=${arg#+seed=} ;;
    +check=*) check=${arg#+check=} ;;
    +dt=*)    dt=${arg#+dt=} ;;
  esac
done

# ==========================================================================
# Sources
# ==========================================================================

model=(model/mce_table_pkg.sv model/mce_num_pkg.sv model/mce_model_pkg.sv)
rtl=($(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$') tb/models/*.sv)
bench=(tb/mce_tb_pkg.sv tests/long/long_tb.sv)
printf '%s\n' "${model[@]}" "${rtl[@]}" "${bench[@]}" > "$build/files.f"

# ==========================================================================
# Run
# ==========================================================================

# The simulator wrapper asks for more threads than a shared run may take, so
# the run is held to two CPUs instead.
cpus=${LONG_CPUS:-0,1}
limit=${LONG_TIMEOUT:-1200}
log=$build/logs/long.log

start=$(date +%s.%N)
# shellcheck disable=SC2086
nice -n 10 taskset -c "$cpus" timeout "$limit" \
  tools/simulate.sh "$build/files.f" long_tb "$seed" \
  +paths=$paths +steps=$steps +jobs=$jobs +seed=$seed +check=$check +period_ns=1.25 "$@" \
  > "$log" 2>&1
status=$?
seconds=$(awk -v s="$start" -v e="$(date +%s.%N)" 'BEGIN {printf "%.1f", e - s}')

# ==========================================================================
# Verdict
# ==========================================================================

problems=()

if [ "$status" -eq 124 ]; then
  problems+=("run did not finish within $limit s")
elif [ "$status" -ne 0 ]; then
  problems+=("simulator exit code $status")
fi
if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] \
   || grep -q -E 'BENCH FAIL|%Error|^ERROR' "$log"; then
  problems+=("bench did not pass")
fi

figure() {
  sed -n "s/^FIGURE $1 \([0-9][0-9.]*\)\$/\1/p" "$log" | tail -n 1
}

names=(jobs_sent results_received results_matched path_steps
       steady_window_cycles steady_path_steps_per_kcycle
       job_cycles job_path_steps_per_kcycle counter_path_steps_per_kcycle
       uncontended_latency_mean uncontended_latency_max
       steady_latency_mean steady_latency_max
       job_latency_mean job_latency_max cycles)
declare -A value
for name in "${names[@]}"; do
  value[$name]=$(figure "$name")
  # No step of a 1-step job reads its state, so its loaded latency is none
  if [ "$steps" = 1 ] && [ -z "${value[$name]}" ] \
     && grep -q -x "FIGURE $name none" "$log" \
     && { [ "$name" = steady_latency_mean ] || [ "$name" = job_latency_mean ]; }; then
    value[$name]=none
    continue
  fi
  if [ -z "${value[$name]}" ]; then
    problems+=("figure $name missing or not a number")
  fi
done

# Every job of the run, the short one ahead of the long ones included
expect_check() {
  if [ -n "${value[$1]}" ] && [ "${value[$1]}" != "$2" ]; then
    problems+=("$1 is ${value[$1]}, expected $2")
  fi
}
expect_check jobs_sent $((jobs + 1))
expect_check results_received $((jobs + 1))
expect_check path_steps $((jobs * paths * steps))
if [ "$check" = model ]; then
  expect_check results_matched $((jobs + 1))
fi

# ==========================================================================
# Report
# ==========================================================================

echo "long run: $jobs job(s) of $paths paths x $steps steps (step $dt), seed $seed, check $check"
echo "wall time ${seconds} s, ${value[cycles]:-?} core cycles ($log)"
grep -h '^FIGURE' "$log" | sed 's/^/  /' | tee "$build/figures.txt"

if [ ${#problems[@]} -gt 0 ]; then
  for problem in "${problems[@]}"; do
    echo "FAIL  $problem"
  done
  exit 1
fi
echo "PASS  long run"
