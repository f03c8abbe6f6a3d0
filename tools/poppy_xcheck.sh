#!/usr/bin/env bash
# Four-state check of the top in Poppy, run from the project root:
#   tools/poppy_xcheck.sh [DESIGN_FOLDER]      DESIGN_FOLDER defaults to rtl
set -euo pipefail

cd "$(dirname "$0")/.."
design=${1:-rtl}
folder=${XCHECK_FOLDER:-build/bench/xcheck}
seed=${XCHECK_SEED:-1}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$folder"

# packages ahead of the modules that import them
{
  ls "$design"/*_pkg.sv
  ls "$design"/*.sv | grep -v '_pkg\.sv$'
  ls sim/*.v
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo tools/poppy_xcheck.sv
} > "$folder/files.f"

status=0
poppy sim -f "$folder/files.f" --top trg_xcheck --seed "$seed" -DFUNCTIONAL -nospecify \
  > "$folder/xcheck.log" 2>&1 || status=$?
tail -n 3 "$folder/xcheck.log"
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$folder/xcheck.log"; then
  echo "four-state check failed (exit $status); see $folder/xcheck.log"
  exit 1
fi
