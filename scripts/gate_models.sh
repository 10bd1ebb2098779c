#!/usr/bin/env bash
# Cell models and simulation copies of final netlists: scripts/gate_models.sh FOLDER LEVEL...
set -euo pipefail

build=${BUILD:-build}
platform=${PLATFORM_DIR:?}
work=$1
shift
mkdir -p "$work"

# Cells from their Liberty functions
# The kit's Verilog models use UDP tables, which Verilator cannot read, so
# the cells are built from their Liberty functions at the typical corner.
libraries=()
for vt in RVT LVT SLVT; do
  for name in AO_${vt}_TT_nldm_211120 INVBUF_${vt}_TT_nldm_220122 OA_${vt}_TT_nldm_211120 \
              SIMPLE_${vt}_TT_nldm_211120 SEQ_${vt}_TT_nldm_220123; do
    file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_$name.lib*)
    zcat -f "$file" > "$work/$name.lib"
    libraries+=("read_liberty -ignore_miss_func $work/$name.lib;")
  done
done
yosys -q -p "${libraries[*]} write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1

# Netlists without fillers, decaps and tap cells, which hold no logic
copies=()
for level in "$@"; do
  netlist=$build/$level/final.v
  if [[ ! -r $netlist ]]; then
    echo "missing $netlist" >&2
    exit 1
  fi
  grep -vE '^ (FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$' "$netlist" > "$work/$level.v"
  copies+=("$work/$level.v")
done

# Clock gates
# Their Liberty has a state table that Yosys leaves out, so they get a latch
# model here.
: > "$work/clock_gates.v"
for cell in $(grep -ohE '^ ICG[A-Za-z0-9_]+ ' "${copies[@]}" | sort -u); do
  cat >> "$work/clock_gates.v" <<EOF
module $cell (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK, ENA, SE;
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
done
