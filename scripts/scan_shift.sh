#!/bin/bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift.sh slice|top [--db FILE] [--slice-db FILE] [--fault cut|capture] [--sim verilator|icarus]"
level=${1:-}
shift || true
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
slice_results=build/flow/slice/results/asap7/depth_slice/base
top_results=build/flow/top/results/asap7/depth_unit/base
database=""
slice_database=""
fault=""
simulator=verilator
while [ $# -gt 0 ]; do
    case "$1" in
        --db) database=$2; shift 2 ;;
        --slice-db) slice_database=$2; shift 2 ;;
        --fault) fault=$2; shift 2 ;;
        --sim) simulator=$2; shift 2 ;;
        *) echo "$usage"; exit 2 ;;
    esac
done

# Level settings
case "$level" in
    slice)
        design=depth_slice
        chains=4
        database=${database:-$slice_results/3_place.odb}
        ;;
    top)
        design=depth_unit
        chains=39
        database=${database:-$top_results/3_place.odb}
        slice_database=${slice_database:-$slice_results/$(basename "$database")}
        ;;
    *)
        echo "$usage"
        exit 2
        ;;
esac
case "$fault" in
    ""|cut|capture) ;;
    *) echo "$usage"; exit 2 ;;
esac
case "$simulator" in
    verilator|icarus) ;;
    *) echo "$usage"; exit 2 ;;
esac

out=build/scan/$level${fault:+_$fault}
if [ "$simulator" = icarus ]; then
    out=${out}_icarus
fi
rm -rf "$out"
mkdir -p "$out"
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
started=$(date +%s)

# Check every input before the first step
inputs="$database tb/scan/scan_shift_tb.sv tb/scan/${design}_dut.v tb/scan/icg_cell.v tb/models/fakeregfile_128x64.v"
if [ "$level" = top ]; then
    inputs="$inputs $slice_database"
fi
for file in $inputs; do
    if [ ! -f "$file" ]; then
        echo "scan_shift: FAIL missing $file"
        exit 1
    fi
done
if [ ! -d "$library_dir" ]; then
    echo "scan_shift: FAIL missing $library_dir"
    exit 1
fi

# Write the netlists, with the fault in the level under test
echo "scan_shift: $design from $database${fault:+, fault $fault}"
SCAN_DB=$database SCAN_NETLIST=$out/$design.v SCAN_FAULT=$fault \
    openroad -no_init -exit scripts/scan_netlist.tcl > "$out/netlist_$design.log" 2>&1 \
    || { cat "$out/netlist_$design.log"; echo "scan_shift: FAIL netlist of $design"; exit 1; }
grep '^scan_netlist' "$out/netlist_$design.log"
netlists=$out/$design.v
if [ "$level" = top ]; then
    echo "scan_shift: depth_slice from $slice_database"
    SCAN_DB=$slice_database SCAN_NETLIST=$out/depth_slice.v \
        openroad -no_init -exit scripts/scan_netlist.tcl > "$out/netlist_depth_slice.log" 2>&1 \
        || { cat "$out/netlist_depth_slice.log"; echo "scan_shift: FAIL netlist of depth_slice"; exit 1; }
    grep '^scan_netlist' "$out/netlist_depth_slice.log"
    netlists="$out/depth_slice.v $netlists"
fi

# Generate the cell models
python3 tb/scan/cell_models.py --library-dir "$library_dir" --output "$out/cells.v"

# Trace the chains
block_options=""
if [ "$level" = top ]; then
    block_options="--block depth_slice --block-netlist $out/depth_slice.v --block-chains 4"
fi
status=0
python3 tb/scan/scan_chains.py --netlist "$out/$design.v" --top $design --chains $chains $block_options \
    --json "$out/chains.json" --hex "$out/chains.hex" | tee "$out/chains.log" || status=1
if [ ! -f "$out/chains.hex" ]; then
    echo "scan_shift: FAIL $design, chains not traced ($(( $(date +%s) - started )) s)"
    exit 1
fi
traced_at=$(date +%s)

# Build and run the simulation
sources="tb/scan/scan_shift_tb.sv tb/scan/${design}_dut.v $out/cells.v tb/models/fakeregfile_128x64.v $netlists"
if [ "$simulator" = verilator ]; then
    echo "scan_shift: compiling with Verilator"
    verilator --binary --timing -j 4 -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module scan_shift_tb -GCHAINS=$chains --x-assign unique --x-initial unique \
        -CFLAGS -O1 -Mdir "$out/obj" -o scan_shift_sim $sources > "$out/compile.log" 2>&1 \
        || { tail -40 "$out/compile.log"; echo "scan_shift: FAIL compile"; exit 1; }
    built_at=$(date +%s)
    echo "scan_shift: compiled in $(( built_at - traced_at )) s, simulating"

    # Verilator has no unknown value, so start every flop, latch and memory from zeros, from ones and from
    # random values: a scan output that the shift does not set then differs from the pattern in one of the runs
    starts=(zeros ones random)
    for start in 0 1 2; do
        echo "scan_shift: run with initial values ${starts[$start]}"
        "$out/obj/scan_shift_sim" +chains="$out/chains.hex" +verilator+rand+reset+$start +verilator+seed+1 \
            > "$out/simulation_$start.log" 2>&1 || status=1
        if [ $start -eq 0 ]; then
            grep -v '^scan_shift: cycle' "$out/simulation_$start.log"
        else
            grep -E 'FAIL|PASS' "$out/simulation_$start.log" || true
        fi
        grep -q "^SCAN SHIFT PASS" "$out/simulation_$start.log" || status=1
    done
    cat "$out"/simulation_?.log > "$out/simulation.log"
else
    echo "scan_shift: compiling with Icarus"
    iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -Pscan_shift_tb.CHAINS=$chains $sources \
        > "$out/compile.log" 2>&1 || { tail -40 "$out/compile.log"; echo "scan_shift: FAIL compile"; exit 1; }
    built_at=$(date +%s)
    echo "scan_shift: compiled in $(( built_at - traced_at )) s, simulating"
    vvp -n "$out/scan_shift.vvp" +chains="$out/chains.hex" 2>&1 | tee "$out/simulation.log" || status=1
fi
finished=$(date +%s)
echo "scan_shift: simulated in $(( finished - built_at )) s, $(( finished - started )) s in all"
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$out/simulation.log"; then
    echo "scan_shift: FAIL $design, see $out/chains.log and $out/simulation.log"
    exit 1
fi
echo "scan_shift: PASS $design, $chains chains"
