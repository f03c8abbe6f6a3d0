#!/usr/bin/env bash
# Top-level bench in Verilator, run from the project root:
#   tb/run_bench.sh [WORD...]    only the runs whose names contain a WORD
# RTL_FOLDER gives another copy of the design, BENCH_FOLDER another build folder.
set -euo pipefail

cd "$(dirname "$0")/.."
folder=${BENCH_FOLDER:-build/bench/verilator}
design=${RTL_FOLDER:-rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$folder"

runs=(
  "+test=workload"
  "+test=shower +seed=1"
  "+test=shower +seed=2 +verilator+rand+reset+2 +verilator+seed+7"
  "+test=directed"
  "+test=overload +seed=3"
  "+test=framing"
  "+test=reuse"
  "+test=ring"
  "+test=resets"
  "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+11"
)

# The kit's own cell models stand in for the pads, clock gate and muxes that the RTL instantiates.
rtl=("$design"/trg_pkg.sv $(ls "$design"/*.sv | grep -v '/trg_pkg.sv$') sim/*.v)
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_io/verilog/sg13g2_io.v")

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module llucmajor_trg_tb -Itb -I"$design" \
  --Mdir "$folder/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "${rtl[@]}" "${models[@]}" tb/trg_model.sv tb/llucmajor_trg_tb.sv > "$folder/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$folder/build.log"; exit 1; }

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  if [ $# -gt 0 ]; then
    wanted=0
    for word in "$@"; do
      case "$name" in *"$word"*) wanted=1 ;; esac
    done
    [ $wanted = 1 ] || continue
  fi
  log="$folder/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$folder/obj/bench" +verilator+seed+1 $run +period_ns=7.407 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  printf '%-70s %6.1f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
  grep -E '^FIGURE' "$log" || true
  [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
done
echo "$failed runs failed"
[ $failed = 0 ]
