#!/bin/bash
# Gate-level run of the testbench on the final netlist with the cell and wire delays of one
# corner, then the judgement of its log and timing-check report (tools/timing_checks.py).
# usage: tools/timing_sim.sh NETLIST SDF min|max OUT_DIR TEST [PLUSARG...]
#   SDF      the corner's SDF from tools/timing_sdf.tcl; its checks are prepared first
#   min|max  which delays of the SDF's triples the run takes
# Environment: TSIM_START_NS (first release of rst_n in the bench), TSIM_WINDOW_NS (how long after
# a reset assertion or a fast pix_clk stretch the judgement allows timing checks), TSIM_TIMEOUT_S,
# TSIM_SIMULATOR (default poppy), TSIM_STOP_NS (end the run early; for the check's own test),
# TSIM_INITREG (the registers' start: 0, the default, or random:SEED).
set -u

netlist=$1
sdf=$2
delays=$3
out=$4
test=$5
shift 5

simulator=${TSIM_SIMULATOR:-poppy}
start_ns=${TSIM_START_NS:?TSIM_START_NS is not set}
window_ns=${TSIM_WINDOW_NS:?TSIM_WINDOW_NS is not set}
limit_s=${TSIM_TIMEOUT_S:-1800}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

case $delays in
  min|max) ;;
  *) echo "TSIM the delays must be min or max, not $delays"; exit 1 ;;
esac
initreg=${TSIM_INITREG:-0}
case $initreg in
  0|random:[0-9]*) ;;
  *) echo "TSIM the start must be 0 or random:SEED, not $initreg"; exit 1 ;;
esac
echo "TSIM start: $initreg"

# The kit's SRAM models are used, not the project's own in sim/: they carry the kit's timing
# checks with the conditions of its Liberty (an address check only at an edge where the port
# reads or writes, and so on), which the SDF cannot state.
files=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v" scripts/timing_sim/bondpad.v
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$netlist" tb/trg_model.sv tb/llucmajor_trg_tb.sv
  scripts/timing_sim/events.v)
for file in "${files[@]}" "$sdf"; do
  [ -s "$file" ] || { echo "TSIM missing $file"; exit 1; }
done
command -v "$simulator" > /dev/null || { echo "TSIM no simulator $simulator"; exit 1; }

rm -rf "$out"
mkdir -p "$out"
python3 scripts/timing_sim/prepare_sdf.py "$sdf" "$out/checks.sdf" > "$out/prepare.log" 2>&1 \
  || { cat "$out/prepare.log"; echo "TSIM the SDF could not be prepared"; exit 1; }
cat "$out/prepare.log"
printf '%s\n' "${files[@]}" > "$out/files.f"

stop=()
if [ -n "${TSIM_STOP_NS:-}" ]; then
  stop=(-timeout "$((TSIM_STOP_NS * 1000))")
fi

# Every register starts at 0 unless TSIM_INITREG draws a random start. Notifiers act, so a missed
# check makes the register unknown.
timeout "$limit_s" "$simulator" sim --timescale 1ns/1ps --threads 4 --seed 1 -I tb -f "$out/files.f" \
  --top llucmajor_trg_tb --top tsim_events -sdf "$delays:llucmajor_trg_tb.dut=$out/checks.sdf" -sdf_macro none \
  -tchk_report "$out/checks.txt" -initreg "$initreg" "${stop[@]}" "+test=$test" "$@" > "$out/run.log" 2>&1
code=$?
echo "$code" > "$out/exit"

python3 tools/timing_checks.py --log "$out/run.log" --exit "$code" --report "$out/checks.txt" \
  --sdf "$out/checks.sdf" --netlist "$netlist" --start-ns "$start_ns" --srams 8 \
  --window-ns "$window_ns"
