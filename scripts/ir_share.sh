#!/bin/bash
set -u
caller=$PWD
cd "$(dirname "$0")/.."
check_name=ir_share
source scripts/check_common.sh

# The specification sizes the ASAP7 grid for a chip's bumps 50 um apart and gives the block half of the 2%.
limit_pct=2.0
share_pct=1.0
if [ $kit != asap7 ]; then
    echo "n/a  drop at 50 um bumps: the specification sizes only the hsc_asap7 grid for a chip's bumps"
    exit 0
fi
power=${POWER_TSV:-build/signoff/$level/power/instances.tsv}
config=signoff/$level.toml
if [ ! -f "$db" ]; then
    item FAIL "database $db not found"
    finish
fi
if [ ! -f "$power" ]; then
    item FAIL "workload power $power not found (sign-off's power check writes it)"
    finish
fi

# WORKLOAD POWER
# The table's total is in its sixth column, in watts.
scale=1
case $fault in
    "") ;;
    power_x4) scale=4 ;;
    *) item FAIL "unknown fault $fault"; finish ;;
esac
awk -F'\t' -v scale=$scale 'NR > 1 { print $1, $6 * scale }' "$power" > $work/power.txt
power_mw=$(awk '{ sum += $2 } END { printf "%.6f", sum * 1e3 }' $work/power.txt)
if ! awk -v mw="$power_mw" 'BEGIN { exit !(mw > 0) }'; then
    item FAIL "no workload power in $power"
    finish
fi

# PHASE SWEEP
# Sign-off's solver leaves out the M9 resistance between two node rows of every strap, so the sweep runs
# on the project's own network of the same shapes and resistances (grid_drop.py). One session each net.
for net in VDD VSS; do
    (run_tool "grid dump of $net" $work/$net.dump.log env DB="$db" NET=$net OUT=$work/$net.grid \
        openroad -no_init -exit scripts/grid_dump.tcl &&
     run_tool "bump sweep of $net" $work/$net.log python3 scripts/grid_drop.py $work/$net.grid $work/power.txt --every) > $work/$net.items &
done
wait
for net in VDD VSS; do
    cat $work/$net.items
    grep -q . $work/$net.items && { failed=$((failed + 1)); continue; }
    read -r x y millivolts percent < <(sed -n "s/^worst phase \(\S*\) \(\S*\) $net \(\S*\) mV \(\S*\)%$/\1 \2 \3 \4/p" $work/$net.log)
    every=$(sed -n "s/^every strap $net \(.*\)$/\1/p" $work/$net.log)
    if [ -z "${percent:-}" ] || [ -z "$every" ]; then
        item FAIL "drop at 50 um bumps, $net: no worst phase or every-strap line in $work/$net.log"
        continue
    fi
    echo "figure drop at 50 um bumps, $net: $millivolts mV, $percent% at $power_mw mW, worst phase ($x, $y) um"
    echo "figure drop with every M9 strap fed, $net: $every"
    if awk -v p=$percent -v limit=$limit_pct 'BEGIN { exit !(p <= limit) }'; then
        item pass "drop at 50 um bumps, $net: $percent% within the limit of $limit_pct%"
    else
        item FAIL "drop at 50 um bumps, $net: $percent% over the limit of $limit_pct%"
    fi
    if awk -v p=$percent -v limit=$share_pct 'BEGIN { exit !(p <= limit) }'; then
        item pass "drop at 50 um bumps, $net: $percent% within the block's share of $share_pct%"
    else
        item FAIL "drop at 50 um bumps, $net: $percent% over the block's share of $share_pct%"
    fi

    # Sign-off's own drop figure must come from the same points.
    found=$(grep -m1 "^sources.$net = " $work/$net.log)
    if grep -qxF "$found" $config; then
        item pass "sign-off feeds $net at the worst phase: $found"
    else
        item FAIL "sign-off's $config does not feed $net at the worst phase, which is: $found"
    fi
    percent=""
done
finish
