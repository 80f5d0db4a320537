#!/bin/bash
# Reset loads of one level's routed netlist in functional mode, judged by scripts/reset_cone.py.
# Usage: scripts/reset_cone.sh trk_cluster|trk_top [BUILD]
set -uo pipefail

level=$1
build=${2:-build}
out=$build/checks/reset/$level
netlist=$build/$level/final.v
rules=scripts/reset_cone.$level.txt
mkdir -p "$out"

fail() {
  echo "reset_cone: $level FAIL $*"
  exit 1
}

[ -f "$netlist" ] || fail "no routed netlist $netlist"
[ -f "$rules" ] || fail "no rules $rules"
scripts/cell_models.sh "$build/checks/cells/asap7_cells.v" > /dev/null || fail "no cell models"

# The partition is a black box at the top, as sign-off reads it.
boxes="read_verilog -sv -lib models/*.sv"
if [ "$level" = trk_top ]; then
  view=$build/trk_cluster/abstract/trk_cluster_tt.lib
  [ -f "$view" ] || fail "no partition view $view"
  boxes="$boxes; read_liberty -lib $view"
fi

# Functional mode: scan_en low, as the SDC's case analysis holds it. The gate-level rebuild then
# drops logic that this constant or plain redundancy leave without effect.
constants="connect -set scan_en 1'b0"

TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_verilog $build/checks/cells/asap7_cells.v
  read_verilog -sv tb/cells/ICGx1_ASAP7_75t_R.sv
  $boxes
  read_verilog $netlist
  hierarchy -top $level
  flatten
  proc
  $constants
  techmap
  opt
  abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
  opt
  opt_clean
  write_json $out/netlist.json" > /dev/null 2>&1 || { tail -5 "$out/yosys.log"; fail "netlist did not read"; }

python3 scripts/reset_cone.py "$out/netlist.json" "$level" "$rules"
