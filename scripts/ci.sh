#!/bin/bash
# Landing checks: model tests, bench sign-off, the flow through placement, early sign-off and the floorplan check.
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
threads=${THREADS:-4}

# Each check runs in the background, logs to build/ci/NAME.log and leaves its exit code in NAME.rc.
launch() {
    local name=$1
    shift
    ( start=$(date +%s)
      "$@" > build/ci/$name.log 2>&1
      echo "$? $(( $(date +%s) - start ))" > build/ci/$name.rc ) &
}

placed_level() {
    make place LEVEL=$1 THREADS=$threads &&
    signoff run signoff/$1.toml --early build/$1/place.odb -j $threads --out build/signoff/ci_early_$1 &&
    make check-floorplan LEVEL=$1
}

# Each planted defect must make the floorplan check fail.
planted_faults() {
    for fault in pin_side utilization scan_cell chain_break signal_layer; do
        if FAULT=$fault make check-floorplan LEVEL=$1 > build/ci/fault_$fault.log 2>&1; then
            echo "the floorplan check passed with the planted defect $fault"
            return 1
        fi
        echo "planted defect $fault: $(grep -m1 '^FAIL' build/ci/fault_$fault.log)"
    done
}

# BENCH AND MODEL
launch model /usr/bin/python3 -m pytest -q -p no:cacheprovider model
for level in hsc_asap7 hsc_sg13g2; do
    launch bench_$level signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j $threads --out build/signoff/ci_bench_$level
done

# FLOW THROUGH PLACEMENT
for level in hsc_asap7 hsc_sg13g2; do
    launch place_$level placed_level $level
done
wait
launch floorplan_faults planted_faults hsc_asap7
wait

# SUMMARY
passed=0
failed=0
for rc in build/ci/*.rc; do
    name=$(basename $rc .rc)
    read code seconds < $rc
    if [ "$code" = 0 ]; then
        passed=$((passed + 1))
        echo "pass  $name  ${seconds} s"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ${seconds} s"
        tail -40 build/ci/$name.log | sed 's/^/      /'
    fi
done
echo "ci: $passed passed, $failed failed"
[ $failed = 0 ]
