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
step placed-def-compact make placed-def OUTLINE=compact
step early-compact make early OUTLINE=compact
step floorplan-compact make floorplan-check OUTLINE=compact

# Fast grade, synthesized at its own clock, through placement
step placement-fast make place GRADE=fast
step placement-gate-fast make place-gate GRADE=fast
step placed-def-fast make placed-def GRADE=fast
step early-fast make early GRADE=fast
step floorplan-fast make floorplan-check GRADE=fast

if [ ${failed} -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
