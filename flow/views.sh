#!/bin/bash
# HAND-OFF VIEWS
# From the final database: the netlist and GDS that finish.tcl wrote, an
# abstract LEF, SPEF at each corner, a Liberty timing model at each corner
# in a session of its own (with several corners loaded, a view takes the slow
# corner's clock latency), and the two mode SDCs.
set -euo pipefail

build=${FLOW_BUILD:?}
views=$build/views
flow=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$views"

# PARASITICS
cat > "$views/extract.tcl" <<EOF
read_db $build/8_final.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/donegal_rsr_nominal.spef
write_abstract_lef -bloat_occupied_layers $views/donegal_rsr.lef
EOF
openroad -exit -no_init "$views/extract.tcl" > "$views/extract.log" 2>&1
grep -q '^\*D_NET' "$views/donegal_rsr_nominal.spef" || { echo "views: no routed net extracted"; exit 1; }

# The extraction rules are nominal; the corners take the kit's spread of
# wire capacitance, as sign-off does.
for corner in slow typ fast; do
  case $corner in
    slow) scale=1.12; cells=slow_1p08V_125C; pads=slow_1p08V_3p0V_125C; memories=slow_1p08V_125C ;;
    typ) scale=1; cells=typ_1p20V_25C; pads=typ_1p2V_3p3V_25C; memories=typ_1p20V_25C ;;
    fast) scale=0.88; cells=fast_1p32V_m40C; pads=fast_1p32V_3p6V_m40C; memories=fast_1p32V_m55C ;;
  esac
  sed "s/^\*C_UNIT 1 PF/*C_UNIT $scale PF/" "$views/donegal_rsr_nominal.spef" > "$views/donegal_rsr_$corner.spef"
  cat > "$views/model_$corner.tcl" <<EOF
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/\${sram}_$memories.lib
}
read_db $build/8_final.odb
read_spef $views/donegal_rsr_$corner.spef
set ::clock_tree_built 1
read_sdc $flow/constraints/func.sdc
write_timing_model $views/donegal_rsr_$corner.lib
EOF
  openroad -exit -no_init "$views/model_$corner.tcl" > "$views/model_$corner.log" 2>&1
  grep -q 'cell *(' "$views/donegal_rsr_$corner.lib" || { echo "views: no timing model at $corner"; exit 1; }
done

cp "$build/8_final.v" "$views/donegal_rsr.v"
cp "$build/8_final.gds" "$views/donegal_rsr.gds"
cp "$flow/constraints/func.sdc" "$views/donegal_rsr_func.sdc"
cp "$flow/constraints/shift.sdc" "$views/donegal_rsr_shift.sdc"
cp "$flow/constraints/common.tcl" "$views/common.tcl"
ls -l "$views" | grep -v '\.tcl$\|\.log$'
