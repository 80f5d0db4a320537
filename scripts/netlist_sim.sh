#!/bin/bash
# One own bench on the netlists of both levels, synthesized and, where they exist, routed.
# Usage: scripts/netlist_sim.sh epoch|reset [BUILD]
set -uo pipefail

name=$1
build=${2:-build}
bench=trk_${name}_netlist_tb
out=$build/checks/$name
tag=${name}_netlist
mkdir -p "$out"
[ -f "tb/$bench.sv" ] || { echo "$tag: FAIL no bench tb/$bench.sv"; exit 1; }
scripts/cell_models.sh "$build/checks/cells/asap7_cells.v" > /dev/null || { echo "$tag: FAIL no cell models"; exit 1; }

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
      echo "$tag: synth FAIL missing netlists ${netlists[$stage]}"
      failures=$((failures + 1))
    else
      echo "$tag: final not run, no routed netlists yet"
    fi
    continue
  fi

  rm -rf "$out/$stage"
  verilator --binary --timing -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style -DNETLIST -Itb --top-module $bench \
    --Mdir "$out/$stage" -o Vbench "$build/checks/cells/asap7_cells.v" tb/cells/ICGx1_ASAP7_75t_R.sv models/*.sv \
    ${netlists[$stage]} tb/$bench.sv > "$out/$stage.build.log" 2>&1 \
    || { tail -20 "$out/$stage.build.log"; echo "$tag: $stage FAIL bench did not build"; failures=$((failures + 1)); continue; }
  timeout 1200 "$out/$stage/Vbench" +verilator+rand+reset+2 > "$out/$stage.log" 2>&1
  status=$?
  sed "s/^$tag: /$tag: $stage /" "$out/$stage.log" | grep "^$tag"
  if [ $status -ne 0 ] || ! grep -q "^$tag: PASS$" "$out/$stage.log" || grep -q "^$tag: FAIL" "$out/$stage.log"; then
    [ $status -ne 0 ] && echo "$tag: $stage FAIL simulation exited $status"
    failures=$((failures + 1))
  fi
done
echo "$tag: $failures failing netlist runs"
[ $failures -eq 0 ]
