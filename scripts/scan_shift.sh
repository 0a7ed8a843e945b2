#!/bin/bash
set -u
caller=$PWD
cd "$(dirname "$0")/.."
check_name=scan_shift
source scripts/check_common.sh

if [ ! -f "$db" ]; then
    item FAIL "database $db not found"
    finish
fi

# NETLIST AND CHAINS
run_tool "netlist from $db" $work/netlist.log \
    env LEVEL=$level DB="$db" OUT=$work FAULT="$fault" openroad -no_init -exit scripts/sim_netlist.tcl || finish
while read -r kind rest; do
    [ "$kind" = broken ] && item FAIL "trace: $rest"
done < $work/chains.txt
lengths=$(awk '$1 == "chain" { printf "+length%d=%d +invert%d=%d ", $2, $3, $2, $4 }' $work/chains.txt)

# SIMULATION
run_tool "cell models" $work/models.log env LEVEL=$level OUT=$work yosys -q -c scripts/cell_models.tcl || finish
run_tool "compile" $work/compile.log \
    iverilog -g2012 -o $work/scan.vvp -s scan_shift_tb scripts/scan_shift_tb.sv $work/netlist.v $work/cells.v \
    scripts/clock_gate_models.v || finish
run_tool "simulation" $work/simulation.log vvp -n $work/scan.vvp $lengths || finish
grep -q '^SHIFT DONE' $work/simulation.log || item FAIL "simulation ended early, see $work/simulation.log"
items_from $work/simulation.log
finish
