#!/usr/bin/env bash
# Runs the sign-off command on the built layout, then each of the project's own checks, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-own
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/signoff-own/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL"
  fi
  tail -n 25 "build/signoff-own/$name.log"
}

# SIGN-OFF COMMAND
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures
step signoff signoff run signoff/marengo_tjd.toml -j 8 ${SIGNOFF_ARGS:-}

# OWN CHECKS ON THE FINAL LAYOUT
step clocks make check-clocks
step trunks make check-trunks
step scan-shift make scan-shift-sim
step reset-shift make reset-shift-sim
step reset-xcheck make reset-xcheck-netlist NETLIST=build/backend/eco.v
step grid-report make grid-report GRID_DEF=build/backend/eco.def GRID_IR=build/signoff/marengo_tjd/ir
step tie-report make tie-report
step tie-slew make tie-slew
step equivalence make equivalence-final

# EACH CHECK ON ITS PLANTED BAD INPUT
step checks-bad make backend-checks-bad
step reset-shift-bad make reset-shift-sim-bad
step reset-xcheck-bad make reset-xcheck-bad
step grid-report-bad make grid-report-bad
step tie-report-bad make tie-report-bad

if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
