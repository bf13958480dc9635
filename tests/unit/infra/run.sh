#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/infra"
work="$root/build/infra/unit"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"

command -v verilator >/dev/null || { echo "FAIL verilator not found"; exit 1; }
mkdir -p "$work"

models=""
for file in "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v \
            "$kit"/sg13g2_io/verilog/sg13g2_io.v "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
            "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
            "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
  test -f "$file" || { echo "FAIL missing kit model $file"; exit 1; }
  models="$models -v $file"
done

# Builds one bench from the listed RTL with the kit models. The waiver file
# lets the kit's inout pad pin meet the input of rsr_pad_in.
build() {
  top=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "$top" --Mdir "$work/$top" -o "$top" -I"$here" "$here/lint.vlt" \
    "$@" "$here/$top.sv" $models > "$work/$top.build.log" 2>&1 \
    || { tail -20 "$work/$top.build.log"; echo "FAIL build of $top"; exit 1; }
}

# Runs one bench and insists on PASS as its last word.
run() {
  top=$1
  log=$2
  shift 2
  if "$work/$top/$top" "$@" > "$log" 2>&1 && grep -q '^PASS$' "$log"; then
    grep -v '^-' "$log" | grep -v '^PASS$' || true
    echo "PASS $top $*"
  else
    cat "$log"
    echo "FAIL $top $*"
    exit 1
  fi
}

# UNIT BENCH
build rsr_infra_tb \
  "$root/rtl/rsr_pkg.sv" \
  "$root/rtl/rsr_sync.sv" \
  "$root/rtl/rsr_reset_sync.sv" \
  "$root/rtl/rsr_clock_gate.sv" \
  "$root/rtl/rsr_clock_mux.sv" \
  "$root/rtl/rsr_clocks.sv" \
  "$root/rtl/rsr_spi.sv" \
  "$root/rtl/rsr_metal_bit.sv" \
  "$root/rtl/rsr_regs.sv" \
  "$root/rtl/rsr_capture.sv" \
  "$root/rtl/rsr_timebase.sv"

for seed in 1 2 3; do
  run rsr_infra_tb "$work/rsr_infra_tb.$seed.log" +verilator+seed+$seed
done

# CHECKER SELF TEST
# The same bench with one wrong expectation must fail, or its checks are blind.
if "$work/rsr_infra_tb/rsr_infra_tb" +wrong_expectation > "$work/wrong.log" 2>&1; then
  cat "$work/wrong.log"
  echo "FAIL rsr_infra_tb passed with a wrong expectation"
  exit 1
fi
grep 'ERROR' "$work/wrong.log"
echo "PASS rsr_infra_tb fails with a wrong expectation"

# FOUR-STATE RUN
# Icarus keeps X and Z, so a flop that misses its reset shows up here.
command -v iverilog >/dev/null || { echo "FAIL iverilog not found"; exit 1; }
iverilog -g2012 -gsupported-assertions -s rsr_infra_tb -I"$here" -o "$work/rsr_infra_tb.vvp" \
  "$root/rtl/rsr_pkg.sv" \
  "$root/rtl/rsr_sync.sv" \
  "$root/rtl/rsr_reset_sync.sv" \
  "$root/rtl/rsr_clock_gate.sv" \
  "$root/rtl/rsr_clock_mux.sv" \
  "$root/rtl/rsr_clocks.sv" \
  "$root/rtl/rsr_spi.sv" \
  "$root/rtl/rsr_metal_bit.sv" \
  "$root/rtl/rsr_regs.sv" \
  "$root/rtl/rsr_capture.sv" \
  "$root/rtl/rsr_timebase.sv" \
  "$here/rsr_infra_tb.sv" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  > "$work/iverilog.log" 2>&1 || { grep -v sorry "$work/iverilog.log" | head -20; echo "FAIL iverilog build"; exit 1; }
if vvp -n "$work/rsr_infra_tb.vvp" > "$work/rsr_infra_tb.four_state.log" 2>&1 \
   && grep -q '^PASS$' "$work/rsr_infra_tb.four_state.log"; then
  echo "PASS rsr_infra_tb four-state"
else
  cat "$work/rsr_infra_tb.four_state.log"
  echo "FAIL rsr_infra_tb four-state"
  exit 1
fi

# CHIP SMOKE BENCH
packages=$(grep -l '^package' "$root"/rtl/*.sv)
modules=$(grep -L '^package' "$root"/rtl/*.sv)
build rsr_top_smoke_tb $packages $modules
run rsr_top_smoke_tb "$work/rsr_top_smoke_tb.log"
