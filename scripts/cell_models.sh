#!/bin/bash
# Simulation models of the kit's RVT and SLVT cells from their typical Liberty, for the netlist benches.
# Usage: scripts/cell_models.sh OUT.v
set -euo pipefail

out=$1
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$(dirname "$out")"

libs=()
for vt in RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || { echo "cell_models: FAIL missing $lib"; exit 1; }
done

# The clock gate has no function in Liberty, so the project's model serves. Taps have no pins.
yosys -q -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $out.tmp"
echo 'module TAPCELL_ASAP7_75t_R (); endmodule' >> "$out.tmp"
if grep -q '^module ICG' "$out.tmp"; then
  echo "cell_models: FAIL the Liberty now models a clock gate; drop the project's model"
  exit 1
fi
mv "$out.tmp" "$out"
echo "cell_models: $(grep -c '^module' "$out") cells in $out"
