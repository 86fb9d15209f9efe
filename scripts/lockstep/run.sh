#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

rtl=rtl
patch_file=""
commit=ed31fe0
eco_patch=""
out=build/lockstep
runs=""
seeds=""
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --commit) commit=$2; shift 2 ;;
    --eco-patch) eco_patch=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    *) echo "usage: run.sh [--rtl DIR] [--patch FILE] [--commit REF] [--eco-patch REF:PATH] [--out DIR] [--runs 'PLUSARGS ...'] [--seeds 'N ...']" >&2; exit 2 ;;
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
command -v verilator > /dev/null || broken "verilator is not installed"
[ -n "${VERILATOR_OPTIONS:-}" ] || broken "no build options in VERILATOR_OPTIONS"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sizes="512x64 512x16 64x64 256x64"

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# REFERENCE SOURCES
# The reference is the export of a release's commit (release 2.0 at ed31fe0 by default). A release made by an
# ECO patch (release 1.3: 4b42220 with eco/marengo_tjd_eco2.patch) takes the patch with --eco-patch, applied
# as its own build made the copy; a patch that seems applied already is refused rather than reversed.
reference_tree=$out/reference-tree
mkdir -p "$reference_tree"
git archive "$commit" | tar -x -C "$reference_tree" || broken "cannot export $commit"
if [ -n "$eco_patch" ]; then
  git show "$eco_patch" > "$out/reference.patch" || broken "no patch $eco_patch"
  patch -s -d "$reference_tree" -p1 --fuzz=0 --forward < "$out/reference.patch" > "$out/reference-patch.log" 2>&1 \
    || { head -n 20 "$out/reference-patch.log"; broken "$eco_patch does not apply to the export of $commit"; }
  echo "lockstep: reference $commit with $eco_patch applied"
else
  echo "lockstep: reference $commit"
fi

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
  patch -s -d "$out/design-src" -p1 --fuzz=0 --forward < "$patch_file" || broken "patch $patch_file does not apply"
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
python3 scripts/lockstep/prepare.py --reference "$reference_tree" --reference-models $reference_models \
  --design "$out/design-src" --out "$out/src" || broken "sources not prepared"

# BUILD
# The design binds to the bench's own models, as in the top testbench
design_models="$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for size in $sizes; do
  own=$root/tb/models/RM_IHPSG13_1P_${size}_c2_bm_bist.sv
  if [ -f "$own" ]; then design_models="$design_models $own"; else design_models="$design_models $sram_models/RM_IHPSG13_1P_${size}_c2_bm_bist.v"; fi
done
design_models="$design_models $root/tb/cells/sg13g2_slgcp_1.sv"
# shellcheck disable=SC2086
verilator --binary --timing $VERILATOR_OPTIONS --top-module marengo_tjd_tb \
  -Mdir "$out/obj" -o marengo_tjd_tb +incdir+"$out/src" $design_models -f "$out/src/sources.f" \
  "$root/scripts/lockstep/lockstep_top.sv" "$root/tb/marengo_tjd_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; broken "build failed, see $out/build.log"; }

# RUNS
# Every difference is an $error, so the error limit is raised to let a run count them all and finish.
# Each run starts once from zeros, as the top testbench does, and once from each random seed given.
if [ -z "$runs" ]; then
  runs=$(python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
fi
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
status=0
count=0
for run in $runs; do
  for start in zeros $seeds; do
    name=$(echo "$run" | tr -d '+' | tr '=,' '__')
    label=$(echo "$run" | tr -d '+')
    options=""
    if [ "$start" != zeros ]; then
      name=${name}_seed$start
      label="$label seed $start"
      options="+verilator+rand+reset+2 +verilator+seed+$start +lockstep_after_reset"
    fi
    log=$out/$name.log
    count=$((count + 1))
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
    echo "$verdict $label: ${summary#LOCKSTEP }, bench: ${bench:-nothing}"
    grep -m 5 'LOCKSTEP DIFF' "$log" | sed 's/^/  /'
  done
done
[ $count -gt 0 ] || broken "no runs"
exit $status
