#!/bin/bash
set -u
caller=$PWD
cd "$(dirname "$0")/.."
check_name=clock_slew
source scripts/check_common.sh

# APPLICABILITY
# The check applies only where the constraints limit slew on clock paths.
case $fault in
    ""|clock_slew) ;;
    *) item FAIL "unknown fault $fault"; finish ;;
esac
if ! ls constraints/*.sdc > /dev/null 2>&1; then
    item FAIL "clock-path slew: no constraints/*.sdc to read"
    finish
fi
limits=$(grep -l -E '^[^#]*set_max_transition.*-clock_path' constraints/*.sdc | tr '\n' ' ')
if [ -z "$limits" ] && [ -z "$fault" ]; then
    echo "n/a  clock-path slew: no constraints/*.sdc sets set_max_transition -clock_path"
    echo "$check_name $level: not applicable, 0 passed, 0 failed"
    exit 0
fi
echo "note clock-path limits set in: ${limits:-none, the planted defect adds one}"

if [ ! -f "$db" ]; then
    item FAIL "database $db not found"
    finish
fi

# SESSIONS
# Every corner of every mode; three at a time.
for mode in func shift; do
    for corner in slow fast typical; do
        start_tool $work/${mode}_$corner.log \
            env LEVEL=$level DB="$db" CORNER=$corner MODE=$mode LAYOUT=0 TREES=0 SLEW=1 FAULT=$fault \
            openroad -no_init -exit scripts/clock_figures.tcl &
    done
    wait
done
for mode in func shift; do
    for corner in slow fast typical; do
        log=$work/${mode}_$corner.log
        tool_ended "timing session $mode at $corner" $log
        items_from $log
        grep -qE '^(pass|FAIL|n/a) .*clock-path slew' $log || item FAIL "clock-path slew in $mode at $corner: no result, see $log"
    done
done
finish
