#!/bin/bash
# Gate-level run of the scan-shift bench (scripts/scan_shift/scan_shift_tb.sv) on the final netlist
# with the cell and wire delays of one corner, then the judgement of its log and timing-check
# report (tools/timing_checks.py --verdict SCAN): every chain must shift its pattern at 25 MHz, and
# no timing check may fail after the bench releases rst_n. With +capture, the bench also takes one
# capture edge and prints the captured bits, which must equal those of the same run without
# delays (the same models with their timing left out), unknown bits included.
# usage: tools/timing_scan.sh NETLIST SDF min|max CHAINS_DIR OUT_DIR [PLUSARG...]
#   SDF         the corner's SDF, written from the scan-mode constraints by tools/timing_sdf.tcl
#   CHAINS_DIR  holds scan_chains.svh and scan_order.txt, the chains traced by make scan-shift
# Environment: TSIM_START_NS (the bench's release of rst_n), TSIM_TIMEOUT_S, TSIM_SIMULATOR.
set -u

netlist=$1
sdf=$2
delays=$3
chains=$4
out=$5
shift 5

simulator=${TSIM_SIMULATOR:-poppy}
start_ns=${TSIM_START_NS:?TSIM_START_NS is not set}
limit_s=${TSIM_TIMEOUT_S:-1800}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

case $delays in
  min|max) ;;
  *) echo "TSIM the delays must be min or max, not $delays"; exit 1 ;;
esac

files=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v" scripts/timing_sim/bondpad.v
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$netlist" scripts/scan_shift/scan_shift_tb.sv)
for file in "${files[@]}" "$sdf" "$chains/scan_chains.svh" "$chains/scan_order.txt"; do
  [ -s "$file" ] || { echo "TSIM missing $file"; exit 1; }
done
command -v "$simulator" > /dev/null || { echo "TSIM no simulator $simulator"; exit 1; }

rm -rf "$out"
mkdir -p "$out"
# In shift mode the scan-data pins are sampled, so their checks stay in.
python3 scripts/timing_sim/prepare_sdf.py --keep-scan-data "$sdf" "$out/checks.sdf" > "$out/prepare.log" 2>&1 \
  || { cat "$out/prepare.log"; echo "TSIM the SDF could not be prepared"; exit 1; }
cat "$out/prepare.log"
printf '%s\n' "${files[@]}" > "$out/files.f"

# The reference for the captured bits: the same run without delays or timing checks
capture=()
for argument in "$@"; do
  if [ "$argument" = +capture ]; then
    mkdir -p "$out/reference"
    timeout "$limit_s" "$simulator" sim --timescale 1ns/1ps --threads 4 --seed 1 -I "$chains" -f "$out/files.f" \
      --top scan_shift_tb -nospecify -initreg 0 "$@" > "$out/reference/run.log" 2>&1
    reference=$?
    if [ $reference -ne 0 ] || ! grep -q '^SCAN PASS' "$out/reference/run.log"; then
      grep -E '^chain |SCAN|rror' "$out/reference/run.log" | head -20
      echo "TSIM FAIL: the run without delays, the reference of the capture, failed ($reference)"
      exit 1
    fi
    capture=(--capture-reference "$out/reference/run.log" --scan-order "$chains/scan_order.txt")
  fi
done

# Every register starts at 0. Notifiers act, so a missed check makes the register unknown.
timeout "$limit_s" "$simulator" sim --timescale 1ns/1ps --threads 4 --seed 1 -I "$chains" -f "$out/files.f" \
  --top scan_shift_tb -sdf "$delays:scan_shift_tb.dut=$out/checks.sdf" -sdf_macro none \
  -tchk_report "$out/checks.txt" -initreg 0 "$@" > "$out/run.log" 2>&1
code=$?
echo "$code" > "$out/exit"
grep -E '^chain ' "$out/run.log"

python3 tools/timing_checks.py --log "$out/run.log" --exit "$code" --report "$out/checks.txt" \
  --sdf "$out/checks.sdf" --netlist "$netlist" --start-ns "$start_ns" --srams 8 --verdict SCAN "${capture[@]}"
