#!/bin/sh
# Runs one run of the top-level bench on a copy of the RTL with a fault
# patched in, and passes only when the bench fails with the given error text.
#
#   scripts/bench_bad.sh NAME PATCH "PLUSARGS" "ERROR TEXT"
#
# The patch is applied with -p1 inside the copy, so its paths start with
# a/rtl/. The bench is built with Verilator from the files that design.json
# lists, with the kit's models of its cells and memories.
set -eu

name=$1
patch_file=$2
plusargs=$3
expected=$4

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/bench_bad/$name"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"

for tool in verilator patch python3; do
  command -v "$tool" >/dev/null || { echo "FAIL $name: $tool not found"; exit 1; }
done
test -f "$root/$patch_file" || { echo "FAIL $name: missing $patch_file"; exit 1; }

models=""
for file in "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v \
            "$kit"/sg13g2_io/verilog/sg13g2_io.v "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
            "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
            "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
  test -f "$file" || { echo "FAIL $name: missing kit model $file"; exit 1; }
  models="$models -v $file"
done

rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
patch -s -p1 -d "$work" < "$root/$patch_file" || { echo "FAIL $name: $patch_file does not apply"; exit 1; }
if diff -r -q "$root/rtl" "$work/rtl" > /dev/null; then
  echo "FAIL $name: $patch_file changes nothing"
  exit 1
fi

# RTL and bench files in the order that design.json gives
sources=$(python3 - "$root" "$work" <<'EOF'
import json, sys
root, work = sys.argv[1], sys.argv[2]
design = json.load(open(f"{root}/design.json"))
files = [f"{work}/{path}" if path.startswith("rtl/") else f"{root}/{path}" for path in design["files"]]
files += [f"{root}/{path}" for path in design["bench"]["files"]]
print(" ".join(files))
EOF
)

# shellcheck disable=SC2086
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
       --top-module rsr_tb --Mdir "$work/obj" -o bench -I"$root/tb" -I"$work/rtl" \
       "$root/tests/unit/infra/lint.vlt" $sources $models > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL $name: the bench does not build"
  exit 1
fi

# The bench reads its cases relative to the project's root.
cd "$root"
# shellcheck disable=SC2086
"$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=10 > "$work/run.log" 2>&1 || true
if grep -q '^BENCH PASS' "$work/run.log"; then
  echo "FAIL $name: the bench passed with $patch_file"
  exit 1
fi
if ! grep -q '^BENCH FAIL' "$work/run.log"; then
  tail -20 "$work/run.log"
  echo "FAIL $name: the run ended without a verdict"
  exit 1
fi
if ! grep -F -q "$expected" "$work/run.log"; then
  grep -m 5 '^ERROR' "$work/run.log" || true
  echo "FAIL $name: the bench failed, but not with '$expected'"
  exit 1
fi
grep -F -m 3 "$expected" "$work/run.log"
echo "PASS $name: the bench fails with $patch_file"
