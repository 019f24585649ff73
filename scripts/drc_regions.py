#!/usr/bin/env python3
# Detailed-route violations of the top by region of the floorplan, by type and layer, and, over the slices, by
# distance from the slice's pin edge (inside the M6 band or past its inner edge). A report line that is not read
# fails the script.
import argparse
import collections
import re
import sys

from congestion_regions import die_notch, region_of

SLICE_WIDTH = 204.12
SLICE_HEIGHT = 107.46


def main():
    parser = argparse.ArgumentParser(description="Detailed-route violations of the top by region")
    parser.add_argument("report", help="violation report of the detailed router (5_route_drc.rpt)")
    parser.add_argument("def_file", help="DEF of the same top, for the slices' places")
    parser.add_argument("--band", type=float, default=30.0, help="width of the slices' M6 band (um)")
    arguments = parser.parse_args()

    try:
        definition = open(arguments.def_file).read()
        lines = open(arguments.report).read().splitlines()
    except OSError as error:
        print(f"drc_regions: FAIL {error}")
        return 1
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", definition)
    slices = []
    for place in re.finditer(r"- (\S+) depth_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", definition):
        x, y = int(place.group(2)) / float(match.group(1)), int(place.group(3)) / float(match.group(1))
        # N puts the pin edge east, FN west
        slices.append((place.group(1), x, y, place.group(4)))
    if match is None or len(slices) != 8:
        print(f"drc_regions: FAIL expected 8 slices in {arguments.def_file}, found {len(slices)}")
        return 1
    try:
        notch = die_notch(definition, float(match.group(1)))
    except ValueError as error:
        print(f"drc_regions: FAIL {error} in {arguments.def_file}")
        return 1
    boxes = [(x, y, x + SLICE_WIDTH, y + SLICE_HEIGHT) for _, x, y, _ in slices]
    west_edge = min(box[2] for box in boxes)
    east_edge = max(box[0] for box in boxes)

    kind = None
    count = 0
    by_region = collections.Counter()
    by_type = collections.Counter()
    past_edge = collections.Counter()
    for line in lines:
        text = line.strip()
        if not text or text.startswith("srcs:"):
            continue
        violation = re.match(r"violation type: (.+)$", text)
        if violation:
            kind = violation.group(1)
            continue
        box = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$", text)
        if box and kind:
            x0, y0, x1, y1 = (float(value) for value in box.groups()[:4])
            layer = box.group(5)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            region = region_of(x, y, boxes, west_edge, east_edge, notch)
            if region == "over slices":
                for name, sx, sy, orient in slices:
                    if sx <= x < sx + SLICE_WIDTH and sy <= y < sy + SLICE_HEIGHT:
                        depth = (sx + SLICE_WIDTH - x) if orient == "N" else (x - sx)
                        if depth < arguments.band:
                            region = "over slices, in the band"
                        else:
                            region = "over slices, past the band"
                            if depth < arguments.band + 5.0:
                                past_edge[name] += 1
            by_region[region] += 1
            by_type[(kind, layer)] += 1
            count += 1
            kind = None
            continue
        print(f"drc_regions: FAIL unparsed line: {text}")
        return 1

    print(f"drc_regions: {count} violations in {arguments.report}")
    for region, number in by_region.most_common():
        print(f"  region  {region}: {number}")
    for (kind, layer), number in by_type.most_common():
        print(f"  type    {kind} on {layer}: {number}")
    if past_edge:
        listed = ", ".join(f"{name} {number}" for name, number in sorted(past_edge.items()))
        print(f"  within 5 um past the band's inner edge: {sum(past_edge.values())} ({listed})")
    if count:
        print(f"drc_regions: FAIL ({count} violations)")
        return 1
    print("drc_regions: PASS (no violation)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
