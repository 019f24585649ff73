#!/bin/sh
# Transaction miter of rtl/top/l2_arbiter.v (or ARBITER) against the arbiter at the RTL freeze (FROZEN, a commit).
# Each arbiter runs with its own slice and L2 models on one random script. The L2 requests, grants, evict credits
# and fill beats of both buses must match in order and content, each within a bounded lag behind the frozen one's.
# Passes only if every seed's summary line is read and reports 0 mismatches.
set -eu
cd "$(dirname "$0")/.."
FROZEN=${FROZEN:-ed91407}
ARBITER=${ARBITER:-rtl/top/l2_arbiter.v}
SEEDS=${SEEDS:-1 2 3 4 5}
OUT=build/arbiter_miter
mkdir -p $OUT
git show "$FROZEN:rtl/top/l2_arbiter.v" | sed 's/^module l2_arbiter (/module l2_arbiter_frozen (/' > $OUT/frozen.v
grep -q '^module l2_arbiter_frozen (' $OUT/frozen.v || { echo "arbiter_miter: FAIL: no arbiter at $FROZEN"; exit 1; }
echo "arbiter_miter: building $ARBITER against $FROZEN"
iverilog -g2012 -o $OUT/sim tb/arbiter_miter/arbiter_miter_tb.v $OUT/frozen.v "$ARBITER" rtl/common/clock_gate.v
status=0
for seed in $SEEDS; do
    vvp -n $OUT/sim +seed=$seed > $OUT/seed$seed.log 2>&1 || true
    line=$(grep "^arbiter_miter: seed $seed: [0-9]* mismatches in " $OUT/seed$seed.log || true)
    if [ -z "$line" ]; then
        echo "arbiter_miter: FAIL: seed $seed gave no summary (see $OUT/seed$seed.log)"
        status=1
    elif echo "$line" | grep -q ": 0 mismatches "; then
        echo "$line"
        grep "^arbiter_miter: seed $seed lag " $OUT/seed$seed.log || true
    else
        grep "mismatch at" $OUT/seed$seed.log | head -3
        echo "$line"
        status=1
    fi
done
[ $status -eq 0 ] && echo "arbiter_miter: PASS against $FROZEN" || echo "arbiter_miter: FAIL against $FROZEN"
exit $status
