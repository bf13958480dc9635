#!/bin/bash
set -euo pipefail

database=${1:?usage: scripts/clock_report.sh DATABASE [OUTPUT_FOLDER]}
output=${2:-$(dirname "$database")/clock_report}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$output"

# PARASITICS
cat > "$output/extract.tcl" <<'EOF'
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
EOF
DATABASE=$database SPEF=$output/nominal.spef openroad -exit "$output/extract.tcl" > "$output/extract.log" 2>&1
if ! grep -q '^\*D_NET' "$output/nominal.spef"; then
  echo "clock report: no routed net in $database, see $output/extract.log"
  exit 1
fi

# CORNERS AND MODES
# The extraction rules are nominal, so each corner takes the kit's spread of
# wire capacitance, as sign-off does.
status=0
for corner in slow typ fast; do
  case $corner in
    slow) scale=1.12 ;;
    typ) scale=1 ;;
    fast) scale=0.88 ;;
  esac
  sed "s/^\*C_UNIT 1 PF/*C_UNIT $scale PF/" "$output/nominal.spef" > "$output/$corner.spef"
  for mode in func shift; do
    if ! CORNER=$corner MODE=$mode DATABASE=$database SPEF=$output/$corner.spef \
        openroad -exit "$here/clock_report.tcl" > "$output/${mode}_$corner.log" 2>&1; then
      status=1
    fi
    sed -n '/^Clock report,/,$p' "$output/${mode}_$corner.log" | tee "$output/${mode}_$corner.txt"
    if ! grep -q '^Clock report: every limit met' "$output/${mode}_$corner.txt"; then
      status=1
      grep -m3 '^Error\|^\[ERROR' "$output/${mode}_$corner.log" || true
    fi
    echo
  done
done
exit $status
