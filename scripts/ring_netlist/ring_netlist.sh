#!/bin/bash
# Ring run of the testbench on a gate-level netlist, from random starts and from all ones
# usage: scripts/ring_netlist/ring_netlist.sh NETLIST CELL_MODELS OUT_DIR
set -u

netlist=$1
cells=$2
out=$3

for file in "$netlist" "$cells"; do
  [ -s "$file" ] || { echo "RING missing $file"; exit 1; }
done
rm -rf "$out/obj"
mkdir -p "$out"

# Build
# The simulator's data-flow optimization is switched off. On a flattened netlist it kept
# (test_mode & rst_n), shared by the reset bypass muxes, in a temporary computed only at time
# zero, so in test mode the ring and core resets never released and the ring read zero.
timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -fno-dfg \
  --top-module llucmajor_trg_tb --Mdir "$out/obj" -o bench -j 2 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Itb \
  "$cells" scripts/ring_netlist/cell_models.v \
  sim/RM_IHPSG13_2P_256x32_c2_bm_bist.v sim/RM_IHPSG13_2P_256x16_c2_bm_bist.v "$netlist" \
  tb/trg_model.sv tb/llucmajor_trg_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "RING the build failed, see $out/build.log"; exit 1; }

# Runs
status=0
for start in "ones +verilator+rand+reset+1" "seed1 +verilator+rand+reset+2 +verilator+seed+1" \
  "seed2 +verilator+rand+reset+2 +verilator+seed+2"; do
  name=${start%% *}
  log=$out/ring.$name.log
  timeout 300 "$out/obj/bench" +test=ring ${start#* } +period_ns=7.407 > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && [ "$(grep -c '^BENCH ' "$log")" -eq 1 ] && grep -q '^BENCH PASS' "$log"; then
    echo "RING $name pass"
  else
    grep -m 3 -E 'error|BENCH' "$log"
    echo "RING $name FAIL (exit $code), see $log"
    status=1
  fi
done
exit $status
