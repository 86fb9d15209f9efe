#!/usr/bin/env bash
# Runs the sign-off command on one level's built layout, then each of the project's own checks, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
level=${1:-marengo_tjd}

# LEVELS
# Release 1.2 is built in build/flow and build/backend; the metal-only ECO of release 1.3 in build/eco2
# from release 1.2's routed layout
case $level in
  marengo_tjd)
    backend=build/backend
    overrides=()
    ;;
  marengo_tjd_eco2)
    backend=build/eco2/backend
    rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("build/eco2/design.json"))["files"]))') || exit 2
    # The used spare flops are on no scan chain, which the reset check must be told
    flops=$(make -s eco2-flops) && [ -n "$flops" ] || exit 2
    # make -o keeps the release stages from remaking the ECO's database under the release's rules
    overrides=(-o "$backend/eco.odb" BACKEND_DIR="$backend" FLOW_DIR=build/eco2/flow CHECKS_DIR=build/eco2/checks
               RTL_FILES="$rtl_files" LEF_BUILT="$backend/views/marengo_tjd.lef" LEF_REFERENCE=views/marengo_tjd.lef
               RESET_SHIFT_ARGS="--off-chain $flops")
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
if [ "$level" = marengo_tjd_eco2 ]; then
  step lockstep make "${overrides[@]}" lockstep-eco2
  step gds-layers make "${overrides[@]}" eco2-gds-layers
else
  step lockstep make "${overrides[@]}" lockstep
fi

# EACH CHECK ON ITS PLANTED BAD INPUT
step checks-bad make "${overrides[@]}" backend-checks-bad
step reset-shift-bad make "${overrides[@]}" reset-shift-sim-bad
step reset-xcheck-bad make "${overrides[@]}" reset-xcheck-bad
step grid-report-bad make "${overrides[@]}" grid-report-bad
step tie-report-bad make "${overrides[@]}" tie-report-bad
step lef-bad make "${overrides[@]}" check-lef-bad
if [ "$level" = marengo_tjd_eco2 ]; then
  step lockstep-bad make "${overrides[@]}" lockstep-eco2-bad
  step gds-layers-bad make "${overrides[@]}" eco2-gds-layers-bad
  step reset-shift-off-chain-bad make "${overrides[@]}" eco2-reset-shift-bad
fi

if [ "$failed" -ne 0 ]; then
  echo "$level failed steps:$failures"
fi
echo "$level: $passed passed, $failed failed" | tee "$own/verdict"
[ "$failed" -eq 0 ]
