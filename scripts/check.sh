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

# Checks that run in the background, each with its summary line in its own file
background() {
  local name="$1"
  shift
  ( step "$name" "$@" > "build/check/$name.summary" 2>&1 ) &
  pids+=("$!")
  names+=("$name")
}
pids=()
names=()

# The function checks (7 threads) run beside the flow (8 threads)
make macro-views > build/check/macro-views.log 2>&1 || { cat build/check/macro-views.log; exit 1; }
background function make function JOBS=7
background test-check-floorplan make -f flow.mk test-check-floorplan
background test-check-lef-clocks make test-check-lef-clocks
background test-route-gate make -f flow.mk test-route-gate

step synth make -f flow.mk synth
step global-place make -f flow.mk global-place

# Both read the placed database only
background early make -f flow.mk early PLACED="$PWD/build/flow/results/asap7/umq/base/3_3_place_gp.odb"
background check-floorplan make -f flow.mk check-floorplan-global

for index in "${!pids[@]}"; do
  wait "${pids[$index]}"
  summary="build/check/${names[$index]}.summary"
  cat "$summary"
  if grep -q "^PASS ${names[$index]} " "$summary"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
