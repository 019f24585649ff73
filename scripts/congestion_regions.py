#!/usr/bin/env python3
# Top congestion by region
import argparse
import re
import sys

# Raw tracks per um of width by layer, and the layers of each routing direction
TRACKS = {"M2": 25.9, "M3": 27.8, "M4": 20.8, "M5": 20.8, "M6": 15.6, "M7": 15.6}
VERTICAL = ("M3", "M5", "M7")
HORIZONTAL = ("M2", "M4", "M6")
LIMIT = 0.60


def region_of(x, y, slices, west_edge, east_edge, notch):
    if notch and notch[0] <= x < notch[2] and notch[1] <= y < notch[3]:
        return "notch, outside the die"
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


def die_notch(definition, units):
    """The notch of a DEF's DIEAREA, None for a rectangle; ValueError without an outline or for one that is
    neither a rectangle nor an L"""
    match = re.search(r"DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", definition)
    if not match:
        raise ValueError("no DIEAREA")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", match.group(1))]
    notch = notch_of(points)
    if len(points) > 2 and notch is None:
        raise ValueError(f"the outline {points} is neither a rectangle nor an L")
    return notch


def notch_of(points):
    """The box cut out of the die's bounding box: from the outline's inner corner to the box corner that is not a
    vertex of the outline; None for a rectangle"""
    xs, ys = [x for x, _ in points], [y for _, y in points]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    inner = [(x, y) for x, y in points if left < x < right and bottom < y < top]
    if len(points) <= 4 or len(inner) != 1:
        return None
    (x, y), = inner
    corner = [(cx, cy) for cx in (left, right) for cy in (bottom, top) if (cx, cy) not in points]
    if len(corner) != 1:
        return None
    (cx, cy), = corner
    return (min(x, cx), min(y, cy), max(x, cx), max(y, cy))


def usable_tracks(width, layers, with_cells):
    """Usable tracks across a region, as the floorplan document's track budget counts them: cell pins take half of
    M2 and M3 where cells stand, 75% of the rest is usable, and the power straps take 10% of M7."""
    total = 0.0
    for layer in layers:
        share = 0.5 if with_cells and layer in ("M2", "M3") else 1.0
        if layer == "M7":
            share *= 0.9
        total += TRACKS[layer] * share
    return 0.75 * total * width


def read_guides(path, units):
    """Each net's guide boxes in um, by layer; None on a line that is not understood."""
    boxes = []
    net = None
    with open(path) as guide:
        for line in guide:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0]
            elif len(words) == 5 and net is not None:
                try:
                    x0, y0, x1, y1 = (int(word) / units for word in words[:4])
                except ValueError:
                    print(f"congestion_regions: FAIL unparsed guide line: {line.strip()}")
                    return None
                boxes.append((net, words[4], x0, y0, x1, y1))
            elif words[0] not in ("(", ")"):
                print(f"congestion_regions: FAIL unparsed guide line: {line.strip()}")
                return None
    return boxes


def crossing_demand(boxes, layers, vertical, across, along, step=1.0):
    """Most nets that cross one cut of a region, and where: for a vertical region each cut is a horizontal line at
    one height, and a net crosses it with a guide on a vertical layer that spans it with its centre inside the
    region's width (across); along is the span of cuts."""
    spans = {}
    for net, layer, x0, y0, x1, y1 in boxes:
        if layer not in layers:
            continue
        middle, low, high = ((x0 + x1) / 2, y0, y1) if vertical else ((y0 + y1) / 2, x0, x1)
        if across[0] <= middle < across[1]:
            spans.setdefault(net, []).append((low, high))
    worst, where = 0, along[0]
    cut = along[0] + step
    while cut < along[1] - step:
        count = sum(1 for pieces in spans.values() if any(low < cut < high for low, high in pieces))
        if count > worst:
            worst, where = count, cut
        cut += step
    return worst, where


def usage_by_region(boxes, slices, west_edge, east_edge):
    """Demand against usable tracks for each region of the track budget, the worst channel of each kind"""
    west = sorted(box for box in slices if box[0] < west_edge)
    east = sorted(box for box in slices if box[0] >= east_edge)
    west_x0, west_x1 = west[0][0], west[0][2]
    east_x0, east_x1 = east[0][0], east[0][2]
    notch_y, top, right = east[-1][3] + 42.0, west[-1][3] + 88.15, east_x1 + 11.99
    regions = [
        ("west strip", True, (0.0, west_x0), (12.0, top), True),
        ("spine, below the notch", True, (west_x1, east_x0), (12.0, notch_y), True),
        ("spine, beside the notch", True, (west_x1, east_x0), (notch_y, top), True),
        ("east strip", True, (east_x1, right), (12.0, notch_y), True),
        ("south strip", False, (0.0, 12.0), (0.0, right), True),
        ("notch-south strip", False, (east[-1][3], notch_y), (east_x0, right), True),
        ("north strip", False, (west[-1][3], top), (0.0, east_x0), True),
    ]
    for (_, y0, _, y1), (_, next_y0, _, _) in zip(west, west[1:]):
        regions.append((f"row channel, west column, y {y1:.0f} to {next_y0:.0f}", False, (y1, next_y0),
                        (west_x0, west_x1), True))
    for (_, y0, _, y1), (_, next_y0, _, _) in zip(east, east[1:]):
        regions.append((f"row channel, east column, y {y1:.0f} to {next_y0:.0f}", False, (y1, next_y0),
                        (east_x0, east_x1), True))
    for x0, y0, x1, y1 in slices:
        column = "west" if x0 < west_edge else "east"
        regions.append((f"M7 over the {column} slice at y {y0:.0f}", True, (x0, x1), (y0, y1), False))
    results = []
    for name, vertical, across, along, with_cells in regions:
        layers = ("M7",) if not with_cells else (VERTICAL if vertical else HORIZONTAL)
        usable = usable_tracks(across[1] - across[0], layers, with_cells)
        demand, where = crossing_demand(boxes, layers, vertical, across, along)
        results.append((name, demand, usable, where, "y" if vertical else "x"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Overflow and usage of a global route by region of the top")
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("def_file", help="DEF of the same top, for the slices' places")
    parser.add_argument("--guide", help="route guides of the same global route, for the usage by region")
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

    # Read the outline. The router's grid covers the die's bounding box, and the notch of an L has no capacity but
    # still takes wires that cut the corner, which count apart from the strips beside it.
    try:
        notch = die_notch(definition, units)
    except ValueError as error:
        print(f"congestion_regions: FAIL {error} in {arguments.def_file}")
        return 1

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
            region = region_of((x0 + x1) / 2, (y0 + y1) / 2, slices, west_edge, east_edge, notch)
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
               "north strip", "over slices", "notch, outside the die"]
    failures = 0
    for region in regions:
        if region in cells:
            failures += 1
            print(f"congestion_regions: FAIL {region}: {cells[region]} overflowing cells, "
                  f"overflow {overflow[region]} tracks, worst cell at {100 * worst[region]:.0f}% of capacity")
        else:
            print(f"congestion_regions: pass {region}: no overflowing cell")
    listed = sum(cells.values())
    print(f"congestion_regions: {listed} overflowing cells read")
    if listed >= 20000:
        print("congestion_regions: the router lists at most 20,000 cells, so these counts are lower bounds")

    # Count the nets across each region against its usable tracks
    if arguments.guide:
        try:
            boxes = read_guides(arguments.guide, units)
        except OSError as error:
            print(f"congestion_regions: FAIL {error}")
            return 1
        if boxes is None:
            return 1
        if not boxes:
            print(f"congestion_regions: FAIL no guide read from {arguments.guide}")
            return 1
        print(f"congestion_regions: {len(boxes)} guide boxes read; usable tracks as the floorplan document's "
              f"track budget counts them, limit {100 * LIMIT:.0f}%")
        for name, demand, usable, where, axis in usage_by_region(boxes, slices, west_edge, east_edge):
            verdict = "pass" if demand <= LIMIT * usable else "FAIL"
            failures += verdict == "FAIL"
            print(f"congestion_regions: {verdict} {name}: {demand} nets across {axis} = {where:.0f} um against "
                  f"{usable:.0f} usable tracks, {100 * demand / usable:.0f}%")
    else:
        print("congestion_regions: no guides given, so the usage by region against 60% is not measured")

    if failures:
        print(f"congestion_regions: FAIL ({failures} regions overflow or exceed their tracks)")
        return 1
    print("congestion_regions: PASS (no region overflows)" if not arguments.guide else
          "congestion_regions: PASS (no region overflows, every region under 60% of its usable tracks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
