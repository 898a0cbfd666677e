#!/usr/bin/env bash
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

step model-selftest make model-selftest
step order-check make order-check
step check-cases make check-cases
step bench make bench
step coverage make coverage
step mutants make mutants
step column-budget make column-budget
step flow make place
step early make early
step check-floorplan make check-floorplan
step check-floorplan-faults make check-floorplan-faults
step check-wide-space-fault make check-wide-space-fault

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
