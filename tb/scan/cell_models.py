#!/usr/bin/env python3
# Standard cell models from the Liberty files
import argparse
import glob
import os
import re
import subprocess
import sys

GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]


def liberty_files(library_dir):
    files = []
    for threshold in THRESHOLDS:
        for group in GROUPS:
            found = sorted(glob.glob(f"{library_dir}/asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                sys.exit(f"cell_models: no {group} {threshold} Liberty file in {library_dir}")
            files.append(found[0])
    return files


def cell_names(path):
    opener = "zcat" if path.endswith(".gz") else "cat"
    text = subprocess.run([opener, path], check=True, capture_output=True, text=True).stdout
    return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--library-dir", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    here = os.path.dirname(os.path.abspath(__file__))

    # Translate the cells with a function or an ff group
    files = liberty_files(arguments.library_dir)
    generated = arguments.output + ".yosys.v"
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    commands += f"write_verilog -noattr {generated}"
    print(f"cell_models: translating {len(files)} Liberty files with Yosys", flush=True)
    subprocess.run(["yosys", "-q", "-p", commands], check=True)
    with open(generated) as handle:
        models = handle.read()
    modeled = set(re.findall(r"^module (\w+)\(", models, re.MULTILINE))

    # Add the clock gates, which Yosys leaves out, from the hand-written model
    with open(os.path.join(here, "icg_cell.v")) as handle:
        template = handle.read()
    template = template[template.index("module"):]
    missing = []
    gates = []
    for path in files:
        for name in cell_names(path):
            if name in modeled:
                continue
            if name.startswith("ICG"):
                gates.append(template.replace("module icg_cell", f"module {name}", 1))
            else:
                missing.append(name)
    if missing:
        sys.exit(f"cell_models: no model for {' '.join(sorted(missing))}")

    with open(arguments.output, "w") as handle:
        handle.write(models)
        handle.write("\n")
        handle.write("\n".join(gates))
    os.remove(generated)
    print(f"cell_models: {len(modeled)} cells from Liberty, {len(gates)} clock gates, in {arguments.output}", flush=True)


if __name__ == "__main__":
    main()
