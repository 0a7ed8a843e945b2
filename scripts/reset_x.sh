#!/bin/bash
set -u
caller=$PWD
cd "$(dirname "$0")/.."
check_name=reset_x
source scripts/check_common.sh

if [ ! -f "$db" ]; then
    item FAIL "database $db not found"
    finish
fi

# NETLIST
run_tool "netlist from $db" $work/netlist.log \
    env LEVEL=$level DB="$db" OUT=$work FAULT="$fault" openroad -no_init -exit scripts/sim_netlist.tcl || finish

# SIMULATION
# Icarus keeps X and Z, which Verilator cannot, so it is the simulator here.
run_tool "cell models" $work/models.log env LEVEL=$level OUT=$work yosys -q -c scripts/cell_models.tcl || finish
run_tool "compile" $work/compile.log \
    iverilog -g2012 -o $work/reset.vvp -s reset_x_tb scripts/reset_x_tb.sv $work/netlist.v $work/cells.v \
    scripts/clock_gate_models.v || finish
run_tool "simulation" $work/simulation.log vvp -n $work/reset.vvp +clk_ns=$clk_ns +ring_ns=$ring_ns || finish
grep -q '^RESET DONE' $work/simulation.log || item FAIL "simulation ended early, see $work/simulation.log"
items_from $work/simulation.log
finish
