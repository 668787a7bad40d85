#!/usr/bin/env bash
# each step runs even when an earlier one failed, so that one landing shows every miss
set -u
cd "$(dirname "$0")/.."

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
}

threads=${THREADS:-8}

step function signoff run signoff/potto_mfi.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step flow make THREADS="$threads" place reports
step stitch make THREADS="$threads" spares
# the early run reads the stitched placement with its spare cells, since the scan paths that some
# exceptions bound exist only once the chains are stitched
step early signoff run signoff/potto_mfi.toml --early build/flow/spares.def --out build/ci/early
step floorplan make THREADS="$threads" floorplan_check
step route make THREADS="$threads" final gds
step final make final_check
step equiv make THREADS="$threads" EQUIV_NETLIST=build/flow/final/potto_mfi.v equiv
step shift make shift_sim
step reset_x make reset_xcheck

if [ "$failed" -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
