#!/usr/bin/env bash
# each step runs even when an earlier one failed, so that one landing shows every miss
set -u
cd "$(dirname "$0")/.."

# the function checks need only the sources and run beside the flow, which takes 8 threads to
# their 7 cores, so that both fit a machine of 15 cores
threads=8
function_cores=7
ci_dir=build/ci

passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "== $name FAILED in $((SECONDS - start)) s"
  fi
  report_function_checks
}

# function checks beside the flow
function_steps() {
  step function signoff run signoff/potto_mfi.toml --only lock,design,bench,coverage,mutants -j "$function_cores" --out "$ci_dir/function"
}

# flow steps, in order
flow_steps() {
  step flow make THREADS="$threads" place reports
  step stitch make THREADS="$threads" spares
  # the early run reads the stitched placement with its spare cells, since the scan paths that some
  # exceptions bound exist only once the chains are stitched
  step early signoff run signoff/potto_mfi.toml --early build/flow/spares.def -j "$threads" --out "$ci_dir/early"
  step early_6400 signoff run signoff/potto_mfi_6400.toml --early build/flow/spares.def -j "$threads" --out "$ci_dir/early_6400"
  step floorplan make THREADS="$threads" floorplan_check
  step route make THREADS="$threads" final gds
  step final make final_check
  step equiv make THREADS="$threads" EQUIV_NETLIST=build/flow/final/potto_mfi.v equiv
  step shift make shift_sim
  step reset_x make reset_xcheck
  step abstract make THREADS="$threads" views abstract_check abstract_case
}

# the function checks' log is printed and their verdicts counted once they have ended, and a run
# that ends without its tally, killed or crashed, counts as one failed step
function_pid=
report_function_checks() {
  [ -n "$function_pid" ] || return 0
  [ "${1:-}" = wait ] || [ -f "$ci_dir/function_checks.tally" ] || return 0
  wait "$function_pid"
  function_pid=
  echo "== function checks ended, their log $ci_dir/function_checks.log follows"
  cat "$ci_dir/function_checks.log"
  local tally_passed tally_failed tally_missed
  if [ -f "$ci_dir/function_checks.tally" ] && read -r tally_passed tally_failed tally_missed < "$ci_dir/function_checks.tally"; then
    passed=$((passed + tally_passed))
    failed=$((failed + tally_failed))
    if [ -n "$tally_missed" ]; then
      missed+=($tally_missed)
    fi
  else
    failed=$((failed + 1))
    missed+=(function_checks)
  fi
}

mkdir -p "$ci_dir"
rm -f "$ci_dir/function_checks.tally"
(
  function_steps
  echo "$passed $failed ${missed[*]}" > "$ci_dir/function_checks.tally"
) > "$ci_dir/function_checks.log" 2>&1 &
function_pid=$!
echo "== function checks started beside the flow, log $ci_dir/function_checks.log"

flow_steps
report_function_checks wait

if [ "$failed" -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "ci: wall time $SECONDS s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
