#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: pass"
    tail -n 3 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL"
    tail -n 40 "build/ci/$name.log"
  fi
}

# MODEL
step model python3 -m pytest -q tests/model

# SPECIFICATION, DESIGN AND BENCH
step signoff-function signoff run signoff/marengo_tjd_compact.toml --only lock,design,bench,mutants --out build/ci/signoff-function

# FUNCTION AGAINST RELEASE 2.0
step lockstep make lockstep
step lockstep-bad make lockstep-bad

# RESET IN FOUR STATES
step reset-xcheck make reset-xcheck
step reset-xcheck-bad make reset-xcheck-bad

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow
step floorplan-check make check-floorplan
step lef-bad make check-lef-bad
step area-survey-bad make area-survey-bad
step early signoff run signoff/marengo_tjd_compact.toml --early build/flow/placed.def --out build/ci/signoff-early
step equivalence make equivalence

if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
