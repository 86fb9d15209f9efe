#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

netlist=""
patch_file=""
out=build/checks/xcheck
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: reset_xcheck.sh [--netlist FILE] [--patch FILE] [--out DIR]" >&2; exit 2 ;;
  esac
done

# Exit 1 is a failed check, exit 2 a check that could not run
fail() {
  echo "reset_xcheck: FAIL: $*" >&2
  exit 1
}

broken() {
  echo "reset_xcheck: ERROR: $*" >&2
  exit 2
}

# The simulator command comes from the tools make include, and must fail the run on $error
[ -n "${XSIM:-}" ] || broken "no four-state simulator command in XSIM"
[ -n "${PDK_ROOT:-}" ] || broken "PDK_ROOT is not set"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
list=$out/files.f

# SOURCES
echo "+define+FUNCTIONAL" > "$list"
echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" >> "$list"
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  echo "$sram_models/$macro.v" >> "$list"
done

if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || broken "no netlist $netlist"
  echo "-v $cell_models/sg13g2_udp.v" >> "$list"
  echo "-v $cell_models/sg13g2_stdcell.v" >> "$list"
  realpath "$netlist" >> "$list"
else
  source_root=$root
  if [ -n "$patch_file" ]; then
    # A patched copy of the RTL stands in for the working tree
    source_root=$out/source
    mkdir -p "$source_root"
    cp -r rtl "$source_root/"
    patch -s -d "$source_root" -p1 < "$patch_file" || broken "patch $patch_file does not apply"
  fi
  echo "$root/tests/xcheck/sg13g2_slgcp_1.sv" >> "$list"
  python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' \
    "$source_root" >> "$list"
fi
echo "$root/tests/xcheck/reset_xcheck_tb.sv" >> "$list"

while read -r entry; do
  file=${entry#-v }
  case $file in +define+*) continue ;; esac
  [ -f "$file" ] || broken "missing source $file"
done < "$list"

# RUN
status=0
(cd "$out" && $XSIM -f "$list") > "$out/sim.log" 2>&1 || status=$?

# VERDICT
grep 'XCHECK' "$out/sim.log" | head -n 40 || true
summary=$(grep '^XCHECK cycles' "$out/sim.log" || true)
[ -n "$summary" ] || broken "the testbench did not finish (simulator exit $status), see $out/sim.log"
grep -qx 'XCHECK PASS' "$out/sim.log" || fail "unknown or wrong outputs after reset, see $out/sim.log"
[ "$status" -eq 0 ] || fail "simulator exit $status, see $out/sim.log"
echo "reset_xcheck: PASS ($summary)"
