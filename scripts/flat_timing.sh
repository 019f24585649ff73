#!/bin/bash
# Flat timing and skew runs of the depth unit
set -uo pipefail
cd "$(dirname "$0")/.."

check=${1:-timing}
out=${FLAT_OUT:-build/hiertiming/$check}
corners=${FLAT_CORNERS:-slow fast typ}
jobs=${FLAT_JOBS:-2}
threads=${FLAT_THREADS:-2}
limit=${FLAT_TIMEOUT:-7200}
export FLAT_OUT=$out
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

case $check in
timing)
    name=flat_timing
    modes=${FLAT_MODES:-func shift}
    ;;
skew)
    name=hierarchy_skew
    modes=func
    ;;
*)
    echo "flat_timing: unknown check $check (timing or skew)"
    exit 2
    ;;
esac

# Check the inputs before any session starts
missing=0
for variable in SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF; do
    if [ ! -r "${!variable:-}" ]; then
        echo "flat_timing: FAIL missing $variable: ${!variable:-unset}"
        missing=1
    fi
done
if [ $missing = 1 ]; then
    exit 2
fi

# Run one session a mode and corner, at most $jobs at a time
runs=()
for mode in $modes; do
    for corner in $corners; do
        runs+=("$mode $corner")
    done
done
for run in "${runs[@]}"; do
    read -r mode corner <<< "$run"
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    log=$out/${check}_${mode}_$corner.log
    echo "flat_timing: starting $check $mode $corner, log $log"
    (
        start=$(date +%s)
        FLAT_MODE=$mode FLAT_CORNER=$corner timeout "$limit" sta -no_init -no_splash -threads "$threads" -exit scripts/$name.tcl > "$log" 2>&1
        status=$?
        echo "session exit $status after $(( $(date +%s) - start )) s" >> "$log"
        echo "flat_timing: finished $check $mode $corner, exit $status after $(( $(date +%s) - start )) s"
    ) &
done
wait

# Collect one summary line a run; a run without one failed
failed=0
echo "flat_timing: summary"
for run in "${runs[@]}"; do
    read -r mode corner <<< "$run"
    log=$out/${check}_${mode}_$corner.log
    if [ $check = timing ]; then
        line=$(grep -E "^flat_timing: $mode $corner .*(PASS|FAIL)" "$log" | tail -n 1)
    else
        line=$(grep -E "^hierarchy_skew: $corner .*(PASS|FAIL)" "$log" | tail -n 1)
    fi
    if [ -z "$line" ]; then
        line="$name: $mode $corner FAIL no result, see $log"
    fi
    if ! grep -q "^session exit 0 " "$log" || [[ $line != *PASS ]]; then
        failed=1
    fi
    echo "$line"
done
exit $failed
