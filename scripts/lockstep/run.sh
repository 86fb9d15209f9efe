#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

rtl=rtl
patch_file=""
commit=4f3101d
out=build/lockstep
runs=""
seeds=""
taps_held=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --commit) commit=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --taps-held) taps_held=1; shift ;;
    *) echo "usage: run.sh [--rtl DIR] [--patch FILE] [--commit REF] [--out DIR] [--runs 'PLUSARGS ...'] [--seeds 'N ...'] [--taps-held]" >&2; exit 2 ;;
  esac
done

# Exit 1 is a difference or a failed run, exit 2 a check that could not run
broken() {
  echo "lockstep: ERROR: $*" >&2
  exit 2
}

[ -n "${PDK_ROOT:-}" ] || broken "PDK_ROOT is not set"
[ -d "$rtl" ] || broken "no RTL folder $rtl"
rtl=$(cd "$rtl" && pwd)

# TESTBENCH TREE
# Against release 1.1 the testbench, its models and cases are this checkout's. With --taps-held the design is
# release 1.3, whose result words differ in bit 30, so they come from the tree around its RTL folder.
bench_root=$root
prefix=r11_
defines=""
if [ $taps_held -eq 1 ]; then
  bench_root=$(cd "$rtl/.." && pwd)
  prefix=r12_
  defines=-DLOCKSTEP_TAPS_HELD
  [ -f "$bench_root/design.json" ] || broken "no design.json beside $rtl"
  [ -f "$bench_root/tb/marengo_tjd_tb.sv" ] || broken "no testbench $bench_root/tb/marengo_tjd_tb.sv"
  [ -d "$bench_root/tests/cases" ] || broken "no case folder $bench_root/tests/cases"
fi
command -v verilator > /dev/null || broken "verilator is not installed"
[ -n "${VERILATOR_OPTIONS:-}" ] || broken "no build options in VERILATOR_OPTIONS"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sizes="512x64 512x16 64x64 256x64"

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# REFERENCE SOURCES
mkdir -p "$out/reference-src"
git archive "$commit" rtl design.json | tar -x -C "$out/reference-src" || broken "cannot export $commit"

# DESIGN SOURCES
# The design's file list comes from the design.json beside its RTL folder, else from this checkout's
mkdir -p "$out/design-src/rtl"
cp -r "$rtl/." "$out/design-src/rtl/" || broken "cannot copy $rtl"
if [ -f "$rtl/../design.json" ]; then
  cp "$rtl/../design.json" "$out/design-src/"
else
  cp design.json "$out/design-src/"
fi
if [ -n "$patch_file" ]; then
  patch -s -d "$out/design-src" -p1 < "$patch_file" || broken "patch $patch_file does not apply"
fi

# RENAMED COPIES
# The reference takes the kit's plain models alone: the bench's own 512x64 model records tap writes,
# which only the design's copy may do
reference_models="$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for size in $sizes; do
  reference_models="$reference_models $sram_models/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done
reference_models="$reference_models $root/tb/cells/sg13g2_slgcp_1.sv"
# shellcheck disable=SC2086
python3 scripts/lockstep/prepare.py --reference "$out/reference-src" --reference-models $reference_models \
  --prefix $prefix --design "$out/design-src" --out "$out/src" || broken "sources not prepared"

# BUILD
# The design binds to the bench's own models, as in the top testbench
design_models="$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for size in $sizes; do
  own=$bench_root/tb/models/RM_IHPSG13_1P_${size}_c2_bm_bist.sv
  if [ -f "$own" ]; then design_models="$design_models $own"; else design_models="$design_models $sram_models/RM_IHPSG13_1P_${size}_c2_bm_bist.v"; fi
done
design_models="$design_models $bench_root/tb/cells/sg13g2_slgcp_1.sv"
# shellcheck disable=SC2086
verilator --binary --timing $VERILATOR_OPTIONS $defines --top-module marengo_tjd_tb \
  -Mdir "$out/obj" -o marengo_tjd_tb +incdir+"$out/src" $design_models -f "$out/src/sources.f" \
  "$root/scripts/lockstep/lockstep_top.sv" "$bench_root/tb/marengo_tjd_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; broken "build failed, see $out/build.log"; }

# RUNS
# Every difference is an $error, so the error limit is raised to let a run count them all and finish.
# Each run starts once from zeros, as the top testbench does, and once from each random seed given.
run_design=design.json
cases=""
if [ $taps_held -eq 1 ]; then
  run_design=$out/design-src/design.json
  cases=+cases=$bench_root/tests/cases
fi
if [ -z "$runs" ]; then
  runs=$(python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$run_design'))['bench']['plusargs']))")
fi
period=$(python3 -c "import json; print(json.load(open('$run_design'))['clocks'][0]['period_ns'])")
status=0
quality_beats=(0 0)
flag_differences=(0 0)
for run in $runs; do
  for start in zeros $seeds; do
    name=$(echo "$run" | tr -d '+' | tr '=,' '__')
    options="$cases"
    label=$(echo "$run" | tr -d '+')
    if [ "$start" != zeros ]; then
      name=${name}_seed$start
      label="$label seed $start"
      options="$options +verilator+rand+reset+2 +verilator+seed+$start +lockstep_after_reset"
    fi
    log=$out/$name.log
    # shellcheck disable=SC2046,SC2086
    "$out/obj/marengo_tjd_tb" $(echo "$run" | tr ',' ' ') +period_ns="$period" +verilator+error+limit+1000000000 \
      $options > "$log" 2>&1
    code=$?
    summary=$(grep '^LOCKSTEP ' "$log" | tail -n 1)
    bench=$(grep -v '^- \|^LOCKSTEP \|LOCKSTEP DIFF' "$log" | tail -n 1)
    if [ -z "$summary" ]; then
      echo "ERROR $label: no lockstep summary (exit $code), see $log"
      status=2
      continue
    fi
    differences=$(echo "$summary" | sed -n 's/.* \([0-9]*\) differences$/\1/p')
    if [ $code -eq 0 ] && [ "$bench" = "BENCH PASS" ] && [ "$differences" = "0" ] && ! grep -q '%Error' "$log"; then
      verdict=PASS
    else
      verdict=FAIL
      [ $status -ne 0 ] || status=1
    fi
    if [ $taps_held -eq 1 ]; then
      quality=$(grep '^LOCKSTEP QUALITY ' "$log" | tail -n 1)
      counts=$(echo "$quality" | sed -n 's/^LOCKSTEP QUALITY user 0 \([0-9]*\) beats \([0-9]*\) .* user 1 \([0-9]*\) beats \([0-9]*\) .*/\1 \2 \3 \4/p')
      if [ -z "$counts" ]; then
        echo "ERROR $label: no quality beat count, see $log"
        status=2
        continue
      fi
      read -r beats0 flags0 beats1 flags1 <<< "$counts"
      quality_beats=($((quality_beats[0] + beats0)) $((quality_beats[1] + beats1)))
      flag_differences=($((flag_differences[0] + flags0)) $((flag_differences[1] + flags1)))
      summary="$summary, ${quality#LOCKSTEP QUALITY }"
    fi
    echo "$verdict $label: ${summary#LOCKSTEP }, bench: ${bench:-nothing}"
    grep -m 5 'LOCKSTEP DIFF' "$log" | sed 's/^/  /'
  done
done

# A user whose bit 30 never differed leaves the set-aside bit untested
if [ $taps_held -eq 1 ]; then
  echo "TAPS HELD bit 30 differed in ${flag_differences[0]} of ${quality_beats[0]} quality beats of user 0 and ${flag_differences[1]} of ${quality_beats[1]} of user 1"
  for user in 0 1; do
    if [ "${flag_differences[$user]}" -eq 0 ]; then
      echo "FAIL: bit 30 of user $user never differed from release 1.2"
      [ $status -ne 0 ] || status=1
    fi
  done
fi
exit $status
