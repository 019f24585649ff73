#!/bin/bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
source_dir=rtl

# Plant a lost reset in a copy when asked
if [ "${1:-}" = "--fault" ]; then
    out=build/fourstate_fault
    rm -rf "$out"
    mkdir -p "$out"
    cp -r rtl "$out/rtl"
    sed -i '/^ *count <= 3.d0;$/d' "$out/rtl/top/mask_merge.v"
    ! grep -q 'count <= 3.d0;' "$out/rtl/top/mask_merge.v"
    source_dir="$out/rtl"
    echo "fourstate: planted a mask buffer count without reset"
fi
mkdir -p "$out"

# List the RTL from the design description
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$source_dir/#g")

echo "fourstate: compiling with Icarus"
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb tb/fourstate_tb.v tb/models/fakeregfile_128x64.v $files
echo "fourstate: simulating"
vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"
grep -q "^FOURSTATE PASS" "$out/fourstate.log"
