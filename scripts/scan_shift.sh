#!/bin/bash
# usage: scan_shift.sh DATABASE WORK_DIR
set -euo pipefail
database=$1
work=$2
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# netlist and chains of the database
DATABASE=$database NETLIST=$work/netlist.v CHAINS=$work/chains.txt \
  openroad -no_init -threads 4 -exit scripts/scan_netlist.tcl >"$work/netlist.log" 2>&1 || {
  tail -n 5 "$work/netlist.log"
  echo "scan_shift: FAIL, the chains of $database could not be walked"
  exit 1
}
grep '^chain' "$work/netlist.log"

# shift through every chain with the kit's cell models
tests/cells/map_cells.sh "$work/netlist.v" "$work/netlist_cells.v"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  tests/scan/scan_shift_tb.sv tests/cells/delayed_flops.v "$work/netlist_cells.v" tb/models/*.sv \
  "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v" >"$work/compile.log" 2>&1 || {
  tail -n 20 "$work/compile.log"
  echo "scan_shift: FAIL, the netlist does not compile"
  exit 1
}
vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" >"$work/simulation.log" 2>&1 || true
grep -E '^chain|^SCAN' "$work/simulation.log" || tail -n 20 "$work/simulation.log"
if ! tail -n 3 "$work/simulation.log" | grep -q '^SCAN PASS'; then
  echo "scan_shift: FAIL on $database"
  exit 1
fi
echo "scan_shift: every chain shifts on $database"
