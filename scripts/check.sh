#!/usr/bin/env bash
# Landing checks: function on the RTL, the flow to global placement, early sign-off and floorplan
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export TERM="${TERM:-xterm}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

mkdir -p build/check
passed=0
failed=0

step() {
  local name="$1"
  shift
  local started=$SECONDS
  if "$@" > "build/check/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - started)) s)"
  fi
  tail -n 25 "build/check/$name.log"
}

# The function checks (6 threads) run beside the flow (8 threads)
make macro-views > build/check/macro-views.log 2>&1 || { cat build/check/macro-views.log; exit 1; }
( step function make function JOBS=6 > build/check/function.summary 2>&1 ) &
function_pid=$!

step synth make -f flow.mk synth
step global-place make -f flow.mk global-place
step early make -f flow.mk early PLACED="$PWD/build/flow/results/asap7/umq/base/3_3_place_gp.odb"
step check-floorplan make -f flow.mk check-floorplan-global
step test-check-floorplan make -f flow.mk test-check-floorplan

wait "$function_pid"
cat build/check/function.summary
if grep -q '^PASS function' build/check/function.summary; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
