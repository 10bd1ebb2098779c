#!/usr/bin/env bash
# Scan shift simulation of the final netlists: scripts/scan_shift.sh LEVEL...
set -euo pipefail

build=${BUILD:-build}
threads=${THREADS:-4}
work=$build/checks/scan
models=$work/models
levels=("$@")
if [[ " ${levels[*]} " == *" travertine_eye "* ]]; then
  scripts/gate_models.sh "$models" eye_lane travertine_eye
else
  scripts/gate_models.sh "$models" eye_lane
fi

# Chain lengths as the stitching logged them
chain_length() {
  local log=$1 chain=$2
  local length
  length=$(sed -n "s/^Chain $chain on [a-z_]*: \([0-9]*\) flops.*/\1/p" "$log" | tail -n 1)
  if [[ -z $length ]]; then
    echo "FAIL scan_shift: no length of chain $chain in $log" >&2
    exit 1
  fi
  echo "$length"
}

lane_log=$build/eye_lane/logs/stitch.log
top_log=$build/travertine_eye/logs/stitch.log

status=0
for level in "${levels[@]}"; do
  sources=("$models/eye_lane.v")
  defines=()
  lengths=()
  if [[ $level == eye_lane ]]; then
    defines+=(-DSCAN_LANE)
    lengths+=("+length0=$(chain_length "$lane_log" 0)" "+length1=$(chain_length "$lane_log" 1)")
  else
    sources+=("$models/travertine_eye.v")
    lengths+=("+length0=$(chain_length "$top_log" 0)" "+length1=$(chain_length "$top_log" 1)")
    for lane in 0 1 2 3; do
      lengths+=("+length$((2 + 2 * lane))=$(chain_length "$lane_log" 0)")
      lengths+=("+length$((3 + 2 * lane))=$(chain_length "$lane_log" 1)")
    done
  fi

  # Build and run
  echo "scan shift of $level: ${lengths[*]}"
  model=$work/$level
  verilator --binary --timing -j "$threads" --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -Mdir "$model" "${defines[@]}" \
    tests/scan_shift_tb.sv "$models/cells.v" "$models/clock_gates.v" rtl/model/fakeregfile_128x64.sv "${sources[@]}" \
    > "$work/build_$level.log" 2>&1 || { tail -n 20 "$work/build_$level.log"; echo "FAIL scan_shift: $level does not build"; exit 1; }
  if "$model/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 "${lengths[@]}" > "$work/run_$level.log" 2>&1 \
     && grep -q '^SCAN PASS' "$work/run_$level.log"; then
    grep '^chain\|^SCAN' "$work/run_$level.log"
  else
    grep "^chain\|^SCAN\|Fatal\|Error" "$work/run_$level.log" || tail -n 20 "$work/run_$level.log"
    status=1
  fi
done

if [[ $status -ne 0 ]]; then
  echo "FAIL scan_shift: $*"
  exit 1
fi
echo "PASS scan_shift: $*"
