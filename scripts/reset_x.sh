#!/bin/bash
# usage: reset_x.sh NETLIST WORK_DIR
set -euo pipefail
netlist=$1
work=$2
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# the synthesized netlist with the kit's cell models, four-state
tests/cells/map_cells.sh "$netlist" "$work/netlist_cells.v"
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb \
  tests/reset/reset_x_tb.sv tests/cells/delayed_flops.v "$work/netlist_cells.v" tb/models/*.sv \
  "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v" >"$work/compile.log" 2>&1 || {
  tail -n 20 "$work/compile.log"
  echo "reset_x: FAIL, the netlist does not compile"
  exit 1
}
vvp -n "$work/reset_x.vvp" >"$work/simulation.log" 2>&1 || true
grep -E '^edge|^every|^RESET' "$work/simulation.log" || tail -n 20 "$work/simulation.log"
if ! tail -n 3 "$work/simulation.log" | grep -q '^RESET PASS'; then
  echo "reset_x: FAIL on $netlist"
  exit 1
fi
echo "reset_x: no control output is unknown after reset in $netlist"
