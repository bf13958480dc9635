#!/bin/bash
set -euo pipefail

database=${1:?usage: scripts/base_fingerprint.sh DATABASE GDS OUTPUT}
gds=${2:?usage: scripts/base_fingerprint.sh DATABASE GDS OUTPUT}
output=${3:?usage: scripts/base_fingerprint.sh DATABASE GDS OUTPUT}
here=$(cd "$(dirname "$0")" && pwd)

DATABASE=$database LISTING=$output.instances openroad -exit -no_init "$here/base_fingerprint.tcl" > "$output.log" 2>&1 || {
  echo "base fingerprint: the instance listing of $database failed, see $output.log"; exit 1; }
"${PYTHON_EXE:-python3}" "$here/base_fingerprint.py" "$output.instances" "$gds" > "$output.new"
mv "$output.new" "$output"
