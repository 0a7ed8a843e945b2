#!/bin/bash
set -u
caller=$PWD
cd "$(dirname "$0")/.."
check_name=read_views
source scripts/check_common.sh
views=${VIEWS:-$(dirname "$db")/views}
case $views in
    /*) ;;
    *) [ -e "$caller/$views" ] && views=$caller/$views ;;
esac
threads=${THREADS:-2}
corners="slow typical fast"
modes="func shift"

for name in braintree_hsc.lef braintree_hsc.gds braintree_hsc.v braintree_hsc_power.v \
            $(for corner in $corners; do echo braintree_hsc_$corner.lib braintree_hsc_$corner.spef; done) \
            $(for mode in $modes; do echo braintree_hsc_$mode.sdc; done); do
    [ -s "$views/$name" ] || item FAIL "view $name: missing or empty in $views"
done
[ $kit = asap7 ] && { [ -s "$views/braintree_hsc_vt_mix.txt" ] || item FAIL "view braintree_hsc_vt_mix.txt: missing or empty"; }
[ -f "$db" ] || item FAIL "database $db not found"
[ $failed = 0 ] || finish

# PLANTED DEFECTS
# A defect is planted in a copy of the views in the work folder, never in the views themselves.
case $fault in
    "") ;;
    liberty_pin|liberty_setup|sdc_source|lef_pin)
        cp -r "$views" $work/views
        views=$work/views
        case $fault in
            liberty_pin) $PYTHON_EXE scripts/read_views.py drop-pin $views/braintree_hsc_slow.lib 's_axis_tdata[5]' ;;
            # three times the comparison's tolerance, in the kit's time unit
            liberty_setup) $PYTHON_EXE scripts/read_views.py shift-setup $views/braintree_hsc_slow.lib s_axis_tvalid \
                               $([ $kit = asap7 ] && echo 75 || echo 0.45) ;;
            sdc_source) echo "source constraints/hsc_ports.sdc" >> $views/braintree_hsc_shift.sdc ;;
            lef_pin) $PYTHON_EXE scripts/read_views.py drop-pin $views/braintree_hsc.lef 'hop_start[3]' ;;
        esac ;;
    *) item FAIL "unknown fault $fault"; finish ;;
esac

# NETLISTS
# The netlist's own port list gives the wrapper that reads each model and the count that the LEF must match.
run_tool "netlists" $work/netlists.log \
    $PYTHON_EXE scripts/read_views.py netlists $views/braintree_hsc.v $views/braintree_hsc_power.v $work
items_from $work/netlists.log

# LEF AND GDS
run_tool "LEF session" $work/lef.log env LEVEL=$level LEF=$views/braintree_hsc.lef PORTS=$work/ports.txt \
    PIN_TABLE=$work/pin_table.rst openroad -no_init -exit scripts/read_views_lef.tcl
items_from $work/lef.log
run_tool "GDS reading" $work/gds.log $PYTHON_EXE scripts/read_views_gds.py $views/braintree_hsc.gds $kit
items_from $work/gds.log
lef_size=$(sed -n 's/^figure LEF outline \([0-9.]*\) x \([0-9.]*\) um.*/\1 \2/p' $work/lef.log)
gds_size=$(sed -n 's/^figure GDS outline \([0-9.]*\) x \([0-9.]*\) um.*/\1 \2/p' $work/gds.log)
if [ -z "$lef_size" ] || [ -z "$gds_size" ]; then
    item FAIL "outline: not read from both the LEF and the GDS"
elif [ "$lef_size" = "$gds_size" ]; then
    item pass "outline: LEF and GDS agree at ${lef_size/ / x } um"
else
    item FAIL "outline: LEF ${lef_size/ / x } um against GDS ${gds_size/ / x } um"
fi

# SDC OF EACH MODE
# Each is read alone against the netlist, with the slow corner's cells and SPEF, and must source nothing.
for mode in $modes; do
    sdc=$views/braintree_hsc_$mode.sdc
    sourced=$(grep -nE '^\s*(source|read_sdc|include)\b' "$sdc" | head -1)
    if [ -n "$sourced" ]; then
        item FAIL "SDC $mode: sources another file, line $sourced"
    else
        item pass "SDC $mode: sources nothing"
    fi
    run_tool "SDC session $mode" $work/sdc_$mode.log env LEVEL=$level CORNER=slow MODE=$mode \
        NETLIST=$views/braintree_hsc.v SDC=$sdc SPEF=$views/braintree_hsc_slow.spef \
        sta -no_init -exit scripts/read_views_sdc.tcl
    items_from $work/sdc_$mode.log
    # Fill, decap and tap cells have no Liberty on ASAP7 and are read as black boxes.
    physical=$(grep -cE '^Warning 198: .* module (DECAP|FILLER|TAPCELL)[A-Za-z0-9_]* not found' $work/sdc_$mode.log)
    [ "$physical" = 0 ] || echo "note SDC $mode: $physical fill, decap and tap masters read as black boxes"
    warnings=$(grep -E '^(Warning|Error)' $work/sdc_$mode.log |
        grep -cvE '^Warning 198: .* module (DECAP|FILLER|TAPCELL)[A-Za-z0-9_]* not found')
    if [ "$warnings" = 0 ] && grep -q '^figure SDC' $work/sdc_$mode.log; then
        item pass "SDC $mode: read against the netlist with no warning or error"
    else
        item FAIL "SDC $mode: $warnings warnings or errors, see $work/sdc_$mode.log"
    fi
done

# TIMING MODELS AGAINST THE BLOCK
# The block is timed from the database with the corner's SPEF and the functional SDC, one session a corner. The
# model is judged against the block timed as it was written, without the SDC's derates; the derates' share and
# the port driver's effect are figures.
for corner in $corners; do
    run_tool "model session $corner" $work/model_$corner.log env LEVEL=$level CORNER=$corner \
        LIB=$views/braintree_hsc_$corner.lib WRAPPER=$work/wrapper.v OUT=$work/model_$corner.tsv \
        sta -no_init -exit scripts/read_views_model.tcl
    items_from $work/model_$corner.log
    run_tool "block session $corner" $work/block_$corner.log env LEVEL=$level CORNER=$corner THREADS=$threads \
        DB="$db" SPEF=$views/braintree_hsc_$corner.spef SDC=constraints/${level}_func.sdc OUT=$work/block_$corner.tsv \
        openroad -no_init -exit scripts/read_views_block.tcl
    items_from $work/block_$corner.log
    run_tool "comparison at $corner" $work/compare_$corner.log $PYTHON_EXE scripts/read_views.py compare \
        $kit $corner $work/model_$corner.tsv $work/block_$corner.tsv
    items_from $work/compare_$corner.log
    run_tool "comparison at $corner with the port driver" $work/compare_${corner}_driven.log \
        $PYTHON_EXE scripts/read_views.py compare $kit $corner $work/model_$corner.tsv.driven $work/block_$corner.tsv.driven driven
    items_from $work/compare_${corner}_driven.log
    run_tool "comparison at $corner with the derates" $work/compare_${corner}_derated.log \
        $PYTHON_EXE scripts/read_views.py compare $kit $corner $work/model_$corner.tsv $work/block_$corner.tsv.derated derated
    items_from $work/compare_${corner}_derated.log
done

# VT MIX
if [ $kit = asap7 ]; then
    sed 's/^/note Vt mix: /' "$views/braintree_hsc_vt_mix.txt"
fi
echo "note pin table in $work/pin_table.rst"
finish
