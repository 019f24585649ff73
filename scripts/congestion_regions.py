#!/usr/bin/env python3
# Top congestion by region
import argparse
import re
import sys


def region_of(x, y, slices, west_edge, east_edge):
    for x0, y0, x1, y1 in slices:
        if x0 <= x < x1 and y0 <= y < y1:
            return "over slices"
    if x < 16.0:
        return "west strip"
    if y < 12.0:
        return "south strip"
    if west_edge <= x < east_edge:
        return "spine"
    if x >= 436.0:
        return "east strip"
    if y >= 589.0:
        return "north strip"
    if x >= east_edge and y >= 354.0:
        return "notch-south strip"
    return "row channels"


def main():
    parser = argparse.ArgumentParser(description="Overflow of a global route report by region of the top")
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("def_file", help="DEF of the same top, for the slices' places")
    arguments = parser.parse_args()

    # Read the slices' boxes from the DEF
    units = None
    slices = []
    try:
        definition = open(arguments.def_file).read()
    except OSError as error:
        print(f"congestion_regions: FAIL {error}")
        return 1
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", definition)
    if match:
        units = float(match.group(1))
    for place in re.finditer(r"- (\S+) depth_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", definition):
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        slices.append((x, y, x + 204.12, y + 107.46))
    if units is None or len(slices) != 8:
        print(f"congestion_regions: FAIL expected 8 slices in {arguments.def_file}, found {len(slices)}")
        return 1
    west_edge = min(box[2] for box in slices)
    east_edge = max(box[0] for box in slices)

    # Read every overflowing cell of the report
    try:
        lines = open(arguments.report).read().splitlines()
    except OSError as error:
        print(f"congestion_regions: FAIL {error}")
        return 1
    overflow = {}
    cells = {}
    worst = {}
    entry = None
    for line in lines:
        text = line.strip()
        if not text or text.startswith("violation type:") or text.startswith("srcs:"):
            continue
        comment = re.match(r"comment: capacity:(\d+) usage:(\d+) overflow:(\d+)$", text)
        if comment:
            entry = tuple(int(value) for value in comment.groups())
            continue
        box = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer", text)
        if box and entry:
            x0, y0, x1, y1 = (float(value) for value in box.groups())
            region = region_of((x0 + x1) / 2, (y0 + y1) / 2, slices, west_edge, east_edge)
            capacity, usage, excess = entry
            cells[region] = cells.get(region, 0) + 1
            overflow[region] = overflow.get(region, 0) + excess
            ratio = usage / capacity if capacity else float("inf")
            worst[region] = max(worst.get(region, 0.0), ratio)
            entry = None
            continue
        print(f"congestion_regions: FAIL unparsed line: {text}")
        return 1

    # Report each region
    regions = ["west strip", "south strip", "spine", "row channels", "east strip", "notch-south strip",
               "north strip", "over slices"]
    failures = 0
    for region in regions:
        if region in cells:
            failures += 1
            print(f"congestion_regions: FAIL {region}: {cells[region]} overflowing cells, "
                  f"overflow {overflow[region]} tracks, worst cell at {100 * worst[region]:.0f}% of capacity")
        else:
            print(f"congestion_regions: pass {region}: no overflowing cell")
    listed = sum(cells.values())
    print(f"congestion_regions: {listed} overflowing cells read; the report lists overflowing cells only, "
          "so the mean usage of a region is not measured here")
    if listed >= 20000:
        print("congestion_regions: the router lists at most 20,000 cells, so these counts are lower bounds")
    if failures:
        print(f"congestion_regions: FAIL ({failures} regions overflow)")
        return 1
    print("congestion_regions: PASS (no region overflows)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
