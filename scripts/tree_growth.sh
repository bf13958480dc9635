#!/bin/bash
set -euo pipefail

build=${1:?usage: scripts/tree_growth.sh BUILD_FLOW_FOLDER OUTPUT_FOLDER}
output=${2:?usage: scripts/tree_growth.sh BUILD_FLOW_FOLDER OUTPUT_FOLDER}
here=$(cd "$(dirname "$0")" && pwd)
openroad="openroad -exit -no_init -threads ${THREADS:-4}"
mkdir -p "$output"

# Each step must leave the line that its figures come from.
expect() {
  grep -q "$2" "$1" || { echo "tree growth: no '$2' in $1"; exit 1; }
}

# ROUTES OF THE FEEDS' INPUT NETS, STEP BY STEP
BUILD=$build $openroad "$here/net_route_steps.tcl" > "$output/net_route_steps.log"
expect "$output/net_route_steps.log" '^final '

# THE GAP AT GLOBAL ROUTE, AFTER ROUTING, AND WITH GUIDES BUILT AGAIN
DATABASE=$build/6_grt.odb $openroad "$here/gap_capacity.tcl" > "$output/gap_grt.log"
DATABASE=$build/6_route.odb $openroad "$here/gap_capacity.tcl" > "$output/gap_route.log"
DATABASE=$build/6_grt.odb REROUTE=1 $openroad "$here/gap_capacity.tcl" > "$output/gap_reroute.log"
for log in gap_grt gap_route gap_reroute; do
  expect "$output/$log.log" '^Non-default rules'
done

# EXTRACTED WIRES OF THE ROUTED DATABASE
# As the first ECO round extracts them, with the same spread per corner.
cat > "$output/extract.tcl" <<'EOF'
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
EOF
DATABASE=$build/6_route.odb SPEF=$output/nominal.spef $openroad "$output/extract.tcl" > "$output/extract.log" 2>&1
expect "$output/nominal.spef" '^\*D_NET'
sed 's/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/' "$output/nominal.spef" > "$output/slow.spef"
sed 's/^\*C_UNIT 1 PF$/*C_UNIT 0.88 PF/' "$output/nominal.spef" > "$output/fast.spef"
expect "$output/slow.spef" '^\*C_UNIT 1.12 PF'

# SINK ARRIVALS AND LEAF LIFTS
DATABASE=$build/6_route.odb SPEF_DIR=$output DUMP=$output/sinks.csv \
  $openroad "$here/leaf_lifts.tcl" > "$output/leaf_lifts.log"
DATABASE=$build/5_cts.odb DUMP=$output/sinks_estimated.csv \
  $openroad "$here/leaf_lifts.tcl" > "$output/leaf_lifts_estimated.log"
for log in leaf_lifts leaf_lifts_estimated; do
  expect "$output/$log.log" '^Latest ordinary sink'
done
python3 "$here/lift_table.py" "$output/sinks.csv" "$output/sinks_estimated.csv" > "$output/lift_table.txt"

# CLOCK TREE CELLS
for stage in 5_cts 8_final; do
  DATABASE=$build/$stage.odb $openroad "$here/tree_cells.tcl" > "$output/cells_$stage.log"
  expect "$output/cells_$stage.log" '^total'
done
echo "tree growth: results in $output"
