#!/bin/bash
# Four-state simulation of trk_top after reset, on the RTL and on the synthesized netlists from X.
# Usage: SIM="simulator command" [DESIGN=designs/NAME.json] scripts/four_state_sim.sh [BUILD]
set -uo pipefail

build=${1:-build}
out=$build/checks/four_state
mkdir -p "$out"
[ -n "${SIM:-}" ] || { echo "four_state: FAIL no simulator given in SIM"; exit 1; }
scripts/cell_models.sh "$build/checks/cells/asap7_cells.v" > /dev/null || { echo "four_state: FAIL no cell models"; exit 1; }

# file lists
design=${DESIGN:-designs/trk_top.json}
rtl=$(python3 -c "import json; print('\n'.join(json.load(open('$design'))['files']))") \
  || { echo "four_state: FAIL no design file list"; exit 1; }
printf '%s\n' tb/cells/ICGx1_ASAP7_75t_R.sv models/*.sv $rtl tb/trk_four_state_tb.sv > "$out/rtl.f"
printf '%s\n' "$build/checks/cells/asap7_cells.v" tb/cells/ICGx1_ASAP7_75t_R.sv models/*.sv \
  "$build/trk_cluster/synth.v" "$build/trk_top/synth.v" tb/trk_four_state_tb.sv > "$out/synth.f"

failures=0
for view in rtl synth; do
  for file in $(cat "$out/$view.f"); do
    [ -f "$file" ] || { echo "four_state: $view FAIL missing $file"; failures=$((failures + 1)); continue 2; }
  done
  timeout 1800 $SIM -f "$out/$view.f" --top trk_four_state_tb --seed 1 -nospecify > "$out/$view.log" 2>&1
  status=$?
  sed "s/^four_state: /four_state: $view /" "$out/$view.log" | grep '^four_state'
  if [ $status -ne 0 ] || ! grep -q '^four_state: PASS' "$out/$view.log"; then
    echo "four_state: $view FAIL exit $status, see $out/$view.log"
    failures=$((failures + 1))
  fi
done
echo "four_state: $failures failing views"
[ $failures -eq 0 ]
