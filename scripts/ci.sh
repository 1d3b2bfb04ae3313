#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: ${name}: $*"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: ${name}: passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "ci: ${name}: FAILED in $((SECONDS - started)) s"
  fi
}

step model-tests make unit
step function make function
step reset-xcheck make xcheck
step placement make place
step placement-gate make place-gate
step placed-def make placed-def
step equivalence make equiv NETLIST=build/flow/placed/rop_blender.v EQUIV_DIR=build/equiv-placed
step early make early
step floorplan make floorplan-check

# Compact outline through placement
step placement-compact make place OUTLINE=compact
step placement-gate-compact make place-gate OUTLINE=compact
step floorplan-compact make floorplan-check OUTLINE=compact

if [ ${failed} -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
