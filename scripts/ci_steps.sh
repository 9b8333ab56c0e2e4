#!/bin/bash
# Runs each CI step, keeps going after a failure, and prints the tally
set -uo pipefail

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: pass"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL"
    failed=$((failed + 1))
  fi
}

# A signoff run passes only on an exit of 0 with a verdict line that is
# not FAIL or ERROR.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local code=${PIPESTATUS[0]}
  [ "$code" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

step "reference model and cases" make --no-print-directory model-test cases-check
step "unit testbenches" make --no-print-directory reorder-unit unit-front unit-datapath unit-cipher
step "reset X check" make --no-print-directory reset-xcheck
step "layout check tests" make --no-print-directory metal-gaps-bad eco-corner-case tech-lef-bad
step "sources and bench" signoff_step build/ci/bench.log signoff/gmundena_rra.toml \
  --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff-bench
step "flow through placement" make place
step "floorplan and scan targets" make check-floorplan
step "early sign-off on the placed database" signoff_step build/ci/early.log signoff/gmundena_rra.toml \
  --early build/flow/results/asap7/gmundena_rra/base/3_place.odb -j 8 --out build/ci/signoff-early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
