#!/bin/bash
# Epoch strobe simulation on the netlists of both levels, synthesized and, where they exist, routed.
# Usage: scripts/epoch_netlist_sim.sh [BUILD]
set -uo pipefail

build=${1:-build}
out=$build/checks/epoch
mkdir -p "$out"
scripts/cell_models.sh "$build/checks/cells/asap7_cells.v" > /dev/null || { echo "epoch_netlist: FAIL no cell models"; exit 1; }

declare -A netlists=(
  [synth]="$build/trk_cluster/synth.v $build/trk_top/synth.v"
  [final]="$build/trk_cluster/final.v $build/trk_top/final.v"
)

failures=0
for stage in synth final; do
  missing=0
  for file in ${netlists[$stage]}; do [ -f "$file" ] || missing=1; done
  if [ $missing -eq 1 ]; then
    if [ $stage = synth ]; then
      echo "epoch_netlist: synth FAIL missing netlists ${netlists[$stage]}"
      failures=$((failures + 1))
    else
      echo "epoch_netlist: final not run, no routed netlists yet"
    fi
    continue
  fi

  rm -rf "$out/$stage"
  verilator --binary --timing -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style --top-module trk_epoch_netlist_tb \
    --Mdir "$out/$stage" -o Vepoch "$build/checks/cells/asap7_cells.v" tb/cells/ICGx1_ASAP7_75t_R.sv models/*.sv \
    ${netlists[$stage]} tb/trk_epoch_netlist_tb.sv > "$out/$stage.build.log" 2>&1 \
    || { tail -20 "$out/$stage.build.log"; echo "epoch_netlist: $stage FAIL bench did not build"; failures=$((failures + 1)); continue; }
  timeout 1200 "$out/$stage/Vepoch" +verilator+rand+reset+2 > "$out/$stage.log" 2>&1
  status=$?
  sed "s/^epoch_netlist: /epoch_netlist: $stage /" "$out/$stage.log" | grep '^epoch_netlist'
  if [ $status -ne 0 ] || ! grep -q '^epoch_netlist: PASS$' "$out/$stage.log" || grep -q '^epoch_netlist: FAIL' "$out/$stage.log"; then
    [ $status -ne 0 ] && echo "epoch_netlist: $stage FAIL simulation exited $status"
    failures=$((failures + 1))
  fi
done
echo "epoch_netlist: $failures failing netlist runs"
[ $failures -eq 0 ]
