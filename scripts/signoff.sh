#!/usr/bin/env bash
# Runs the sign-off command on one level's built layout, then each of the project's own checks, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
level=${1:-marengo_tjd_compact}

# LEVELS
# Release 3.0, the 130 MHz grade on the compact outline, is built in build/flow and build/backend
case $level in
  marengo_tjd_compact)
    backend=build/backend
    overrides=()
    ;;
  *)
    echo "signoff.sh: unknown level $level" >&2
    exit 2
    ;;
esac

own=build/signoff-own/$level
mkdir -p "$own" "$backend/logs"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $level $name: $*"
  if "$@" > "$own/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $level $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $level $name: FAIL"
  fi
  tail -n 25 "$own/$name.log"
}

# SIGN-OFF COMMAND
# SIGNOFF_ARGS=--record renews the level's rows of runs/signoff.csv after a change that moves the main figures.
# OWN_ONLY=1 runs the own checks alone, on a build that the command has judged already.
if [ -z "${OWN_ONLY:-}" ]; then
  step signoff signoff run "signoff/$level.toml" -j 8 ${SIGNOFF_ARGS:-}
fi

# OWN CHECKS ON THE FINAL LAYOUT
step clocks make "${overrides[@]}" check-clocks
step trunks make "${overrides[@]}" check-trunks
step scan-shift make "${overrides[@]}" scan-shift-sim
step reset-shift make "${overrides[@]}" reset-shift-sim
step reset-xcheck make "${overrides[@]}" reset-xcheck-netlist NETLIST=$backend/eco.v
step grid-report make "${overrides[@]}" grid-report GRID_DEF=$backend/eco.def GRID_IR=build/signoff/$level/ir
step tie-report make "${overrides[@]}" tie-report TIE_NETLIST=$backend/eco.v TIE_DEF=$backend/eco.def
step tie-slew make "${overrides[@]}" tie-slew TIE_SIGNOFF_RUN=build/signoff/$level
step equivalence make "${overrides[@]}" equivalence-final
step lef make "${overrides[@]}" check-lef
step lockstep make "${overrides[@]}" lockstep

# EACH CHECK ON ITS PLANTED BAD INPUT
step checks-bad make "${overrides[@]}" backend-checks-bad
step reset-shift-bad make "${overrides[@]}" reset-shift-sim-bad
step reset-xcheck-bad make "${overrides[@]}" reset-xcheck-bad
step grid-report-bad make "${overrides[@]}" grid-report-bad
step tie-report-bad make "${overrides[@]}" tie-report-bad
step lef-bad make "${overrides[@]}" check-lef-bad
step lockstep-bad make "${overrides[@]}" lockstep-bad

if [ "$failed" -ne 0 ]; then
  echo "$level failed steps:$failures"
fi
echo "$level: $passed passed, $failed failed" | tee "$own/verdict"
[ "$failed" -eq 0 ]
