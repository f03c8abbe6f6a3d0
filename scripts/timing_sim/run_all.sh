#!/bin/bash
# Gate-level runs with delays of several bench runs at the slow and the fast corner, JOBS at a time,
# each run and judged by tools/timing_sim.sh; prints every judgement and fails if any run fails.
# usage: scripts/timing_sim/run_all.sh NETLIST SDF_DIR OUT_DIR JOBS RUN...
#   SDF_DIR  holds slow.sdf (its longest delays are taken) and fast.sdf (its shortest)
#   RUN      a test and its own plusargs joined by '+', such as workload or shower+seed=2; an
#            element start=random:SEED gives the run a random start of the registers
# Environment: as tools/timing_sim.sh, and TSIM_ARGS, the plusargs of every run.
set -u

netlist=$1
sdf_dir=$2
out=$3
jobs=$4
shift 4
[ $# -gt 0 ] || { echo "TSIM no run given"; exit 1; }
mkdir -p "$out"

names=()
run_one() {
  local run=$1 corner=$2 delays=$3 name=$4
  local test=${run%%+*}
  local elements=() plusargs=() start=0
  [ "$run" != "$test" ] && IFS='+' read -r -a elements <<< "${run#*+}"
  for element in "${elements[@]}"; do
    case $element in
      start=*) start=${element#start=} ;;
      *) plusargs+=("+$element") ;;
    esac
  done
  TSIM_INITREG=$start tools/timing_sim.sh "$netlist" "$sdf_dir/$corner.sdf" "$delays" "$out/$name" "$test" \
    "${plusargs[@]}" ${TSIM_ARGS:-} > "$out/$name.txt" 2>&1
  echo $? > "$out/$name.status"
}

for run in "$@"; do
  for corner in slow fast; do
    delays=max
    [ "$corner" = fast ] && delays=min
    name=$(echo "$run" | tr '+=:' '___')-$corner
    names+=("$name")
    rm -f "$out/$name.status"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_one "$run" "$corner" "$delays" "$name" &
  done
done
wait

status=0
for name in "${names[@]}"; do
  echo "== $name"
  cat "$out/$name.txt"
  code=$(cat "$out/$name.status" 2> /dev/null || echo none)
  if [ "$code" != 0 ]; then
    echo "TSIM $name ended with $code"
    status=1
  fi
done
exit $status
