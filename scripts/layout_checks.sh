#!/bin/bash
set -u
caller=$PWD
cd "$(dirname "$0")/.."
check_name=layout_checks
source scripts/check_common.sh
gds=${GDS:-${db%.odb}.gds}

if [ ! -f "$db" ]; then
    item FAIL "database $db not found"
    finish
fi

# CLOCK TREES, UTILIZATION AND VT MIX
# One session per corner, as sign-off times them; the slow one also measures the layout.
layout_fault=""
case $fault in
    vt_mix|utilization) layout_fault=$fault ;;
    ""|topmetal2) ;;
    *) item FAIL "unknown fault $fault"; finish ;;
esac
for corner in slow fast typical; do
    layout=0
    [ $corner = slow ] && layout=1
    start_tool $work/$corner.log \
        env LEVEL=$level DB="$db" CORNER=$corner MODE=func LAYOUT=$layout TREES=1 SLEW=0 FAULT=$layout_fault \
        openroad -no_init -exit scripts/clock_figures.tcl &
done
wait
for corner in slow fast typical; do
    tool_ended "timing session at $corner" $work/$corner.log
    items_from $work/$corner.log
    if [ $(grep -c '^figure clock tree\|^FAIL clock tree' $work/$corner.log) != 2 ]; then
        item FAIL "clock trees at $corner: not both clocks were measured, see $work/$corner.log"
    fi
done
[ $level = hsc_asap7 ] && ! grep -qE '^(pass|FAIL) Vt mix' $work/slow.log && item FAIL "Vt mix: not measured, see $work/slow.log"
grep -qE '^(pass|FAIL) utilization' $work/slow.log || item FAIL "utilization: not measured, see $work/slow.log"

# TOPMETAL2
if [ $kit = sg13g2 ]; then
    if [ -f "$gds" ]; then
        $PYTHON_EXE scripts/topmetal2.py "$gds" ${fault:+--fault $fault} > $work/topmetal2.log 2>&1
        items_from $work/topmetal2.log
        [ $(grep -cE '^(pass|FAIL) ' $work/topmetal2.log) = 2 ] || item FAIL "TopMetal2 check did not finish, see $work/topmetal2.log"
    else
        item FAIL "TopMetal2 and TM2.bR: GDS $gds not found"
    fi
else
    echo "n/a  TopMetal2 and TM2.bR: IHP SG13G2 only"
fi
finish
