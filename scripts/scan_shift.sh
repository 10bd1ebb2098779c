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

# Chain lengths as the final netlists wire them
# scripts/scan_chains.py traces every chain from its scan_in to its scan_out
# in the netlist that is simulated (through the partitions' chains at the
# top) and writes each chain's order to chains_LEVEL.txt. SCAN_PROBE (a
# regular expression over cell names) names flops that the bench must see
# holding shifted bits, each at the position that the trace gives it.
probe=${SCAN_PROBE:-}

status=0
for level in "${levels[@]}"; do
  sources=("$models/eye_lane.v")
  defines=()
  trace=(python3 scripts/scan_chains.py "$build/$level/final.v" --list "$work/chains_$level.txt" --lengths)
  if [[ $level == eye_lane ]]; then
    defines+=(-DSCAN_LANE)
  else
    sources+=("$models/travertine_eye.v")
    trace+=(--lane "$build/eye_lane/final.v")
  fi
  if [[ -n $probe && $level != eye_lane ]]; then
    trace+=(--probe "$probe" --probes-svh "$work/probes.svh")
    defines+=(-DSCAN_PROBES "-I$work")
  fi
  if ! read -r -a lengths < <("${trace[@]}" 2> "$work/chains_$level.log" | tail -n 1) || [[ ${#lengths[@]} -eq 0 ]]; then
    cat "$work/chains_$level.log"
    echo "FAIL scan_shift: no chains traced in $build/$level/final.v"
    exit 1
  fi
  cat "$work/chains_$level.log"

  # Build and run
  echo "scan shift of $level: ${lengths[*]}"
  model=$work/$level
  verilator --binary --timing -j "$threads" --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -Mdir "$model" "${defines[@]}" \
    tests/scan_shift_tb.sv "$models/cells.v" "$models/clock_gates.v" "rtl/model/${MEMORY:-fakeregfile_128x64}.sv" "${sources[@]}" \
    > "$work/build_$level.log" 2>&1 || { tail -n 20 "$work/build_$level.log"; echo "FAIL scan_shift: $level does not build"; exit 1; }
  if "$model/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 "${lengths[@]}" > "$work/run_$level.log" 2>&1 \
     && grep -q '^SCAN PASS' "$work/run_$level.log"; then
    grep '^chain\|^probe\|^SCAN' "$work/run_$level.log"
  else
    grep "^chain\|^probe\|^SCAN\|Fatal\|Error" "$work/run_$level.log" || tail -n 20 "$work/run_$level.log"
    status=1
  fi
done

if [[ $status -ne 0 ]]; then
  echo "FAIL scan_shift: $*"
  exit 1
fi
echo "PASS scan_shift: $*"
