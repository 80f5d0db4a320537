#!/bin/bash
# Scan shift simulation of one level's placed or routed netlist with the kit's cell models.
# Usage: scripts/scan_shift_sim.sh trk_cluster|trk_top [BUILD]
set -uo pipefail

level=$1
build=${2:-build}
out=$build/checks/scan/$level
mkdir -p "$out"

fail() {
  echo "scan_shift: $level FAIL $*"
  exit 1
}

# the routed netlist where it exists, else the placed one
netlist() {
  if [ -f "$build/$1/final.v" ]; then
    echo "$build/$1/final.v"
  elif [ -f "$build/$1/orfs/results/asap7/$1/base/3_place.v" ]; then
    echo "$build/$1/orfs/results/asap7/$1/base/3_place.v"
  else
    fail "no placed netlist of $1"
  fi
}

# Chain lengths as the flow stitched them, from its report of global placement, one line for
# each scan_in pin from 0 to the last, 0 where the level stitched no chain on that pin.
chain_lengths() {
  local report=$build/$1/global.rpt
  [ -f "$report" ] || fail "no stitching report $report"
  sed -n 's/^scan chain [0-9]* on [a-z_]*: scan_in\[\([0-9]*\)\] to scan_out\[[0-9]*\], \([0-9]*\) flops$/\1 \2/p' "$report" \
    | awk '{length_of[$1] = $2; if ($1 > last) last = $1} END {for (pin = 0; pin <= last; pin++) print length_of[pin] + 0}'
}

scan_flops() { grep -c '^ *SDFH' "$1"; }

cluster_netlist=${CLUSTER_NETLIST:-$(netlist trk_cluster)} || exit 1
cluster_lengths=($(chain_lengths trk_cluster)) || exit 1
[ ${#cluster_lengths[@]} -eq 8 ] || fail "partition report lists ${#cluster_lengths[@]} chains, not 8"
files=("$cluster_netlist")

# The partition's chains run in series through the four placements from scan_in[7:0] to
# scan_out[7:0] of the top. The top's own flops sit on chains of their own, on scan_in[11:8].
if [ "$level" = trk_top ]; then
  top_netlist=${TOP_NETLIST:-$(netlist trk_top)} || exit 1
  files+=("$top_netlist")
  top_lengths=($(chain_lengths trk_top)) || exit 1
  [ ${#top_lengths[@]} -eq 12 ] || fail "top report reaches scan_in[$((${#top_lengths[@]} - 1))], not scan_in[11]"
  expected=()
  for chain in $(seq 0 11); do
    if [ "$chain" -lt 8 ]; then
      [ "${top_lengths[chain]}" -eq 0 ] || fail "top report puts top flops on scan_in[$chain], which the partitions use"
      expected+=($((4 * cluster_lengths[chain])))
    else
      [ "${top_lengths[chain]}" -gt 0 ] || fail "top report has no chain on scan_in[$chain]"
      expected+=("${top_lengths[chain]}")
    fi
  done
  flops=$(($(scan_flops "$top_netlist") + 4 * $(scan_flops "$cluster_netlist")))
  defines=(-DTRK_SCAN_TOP)
else
  expected=("${cluster_lengths[@]}")
  flops=$(scan_flops "$cluster_netlist")
  defines=()
fi
echo "scan_shift: $level on ${files[*]}"

# every scan flop on exactly one chain
sum=0
longest=0
for length in "${expected[@]}"; do
  sum=$((sum + length))
  [ "$length" -gt "$longest" ] && longest=$length
done
misses=0
if [ "$sum" -ne "$flops" ]; then
  echo "scan_shift: $level MISS chains hold $sum flops, the netlists $flops"
  misses=$((misses + 1))
fi

# build and shift
scripts/cell_models.sh "$build/checks/cells/asap7_cells.v" > /dev/null || fail "no cell models"
rm -rf "$out/obj"
verilator --binary --timing -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module trk_scan_tb "${defines[@]}" \
  --Mdir "$out/obj" -o Vscan "$build/checks/cells/asap7_cells.v" tb/cells/ICGx1_ASAP7_75t_R.sv models/*.sv \
  "${files[@]}" tb/trk_scan_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "bench did not build"; }
timeout 1200 "$out/obj/Vscan" +cycles=$((longest + 200)) +verilator+rand+reset+2 > "$out/sim.log" 2>&1 \
  || { tail -5 "$out/sim.log"; fail "simulation stopped"; }

# measured against stitched lengths
for chain in "${!expected[@]}"; do
  measured=$(sed -n "s/^scan_shift: chain $chain length \(-\?[0-9]*\)$/\1/p" "$out/sim.log")
  [ -n "$measured" ] || fail "no result for chain $chain"
  if [ "$measured" -eq "${expected[chain]}" ]; then
    verdict=pass
  else
    verdict=MISS
    misses=$((misses + 1))
  fi
  echo "scan_shift: $level chain $chain length $measured, stitched ${expected[chain]} $verdict"
done
echo "scan_shift: $level ${#expected[@]} chains, $flops scan flops, $misses misses"
[ "$misses" -eq 0 ]
