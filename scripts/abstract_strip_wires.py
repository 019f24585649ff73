#!/usr/bin/env python3
# Wires of a routed top on M2 to M5 inside the slices' outlines where the routed slice's abstract obstructs these
# layers and the placed slice's abstract did not: the strips along a slice's south and north edges between the
# placed abstract's obstruction (y 0.768 to 106.403 um in the slice) and the outline. Prints the segments by layer
# and the nets they belong to. Used by runs record 024; it measures, and judges nothing.
import argparse
import collections
import re
import sys

SLICE_WIDTH = 204.12
SLICE_HEIGHT = 107.46
LAYERS = ("M2", "M3", "M4", "M5")


def main():
    parser = argparse.ArgumentParser(description="Top wires in the slices' edge strips")
    parser.add_argument("def_file", help="DEF of the routed top")
    parser.add_argument("--low", type=float, default=0.768, help="placed abstract's obstruction starts here (um)")
    parser.add_argument("--high", type=float, default=106.403, help="and ends here (um)")
    parser.add_argument("--slice", action="store_true", help="the DEF is the slice itself, at the origin")
    arguments = parser.parse_args()

    try:
        definition = open(arguments.def_file).read()
    except OSError as error:
        print(f"abstract_strip_wires: FAIL {error}")
        return 1
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", definition)
    places = re.findall(r"- \S+ depth_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", definition)
    if arguments.slice:
        places = [("0", "0")] if re.search(r"^DESIGN depth_slice ;", definition, re.M) else []
    if units is None or len(places) != (1 if arguments.slice else 8) or "\nNETS " not in definition:
        print(f"abstract_strip_wires: FAIL expected units, the slices and a NETS section in {arguments.def_file}")
        return 1
    scale = float(units.group(1))
    strips = []
    for x, y in places:
        x, y = int(x) / scale, int(y) / scale
        strips.append((x, y, x + SLICE_WIDTH, y + arguments.low))
        strips.append((x, y + arguments.high, x + SLICE_WIDTH, y + SLICE_HEIGHT))

    start = definition.index("\nNETS ")
    nets = definition[start:definition.index("END NETS", start)]
    segments = collections.Counter()
    names = set()
    net = None
    for line in nets.split("\n"):
        header = re.match(r"\s*- (\S+)", line)
        if header:
            net = header.group(1)
        wire = re.search(r"(?:ROUTED|NEW) (M\d+)\s+(?:\d+\s+)?((?:\( [\d*]+ [\d*]+(?: \d+)? \)\s*(?:\S+\s*)?)+)", line)
        if not wire or wire.group(1) not in LAYERS:
            continue
        points = []
        last_x = last_y = None
        for text_x, text_y in re.findall(r"\( ([\d*]+) ([\d*]+)", wire.group(2)):
            last_x = last_x if text_x == "*" else int(text_x) / scale
            last_y = last_y if text_y == "*" else int(text_y) / scale
            points.append((last_x, last_y))
        for (x0, y0), (x1, y1) in zip(points, points[1:]) if len(points) > 1 else [(points[0], points[0])]:
            low_x, high_x, low_y, high_y = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
            if any(low_x < sx1 and high_x > sx0 and low_y < sy1 and high_y > sy0 for sx0, sy0, sx1, sy1 in strips):
                segments[wire.group(1)] += 1
                names.add(net)
    listed = ", ".join(f"{layer} {segments[layer]}" for layer in LAYERS)
    print(f"abstract_strip_wires: {sum(segments.values())} segments ({listed}) of {len(names)} nets "
          "lie in the slices' edge strips")
    return 0


if __name__ == "__main__":
    sys.exit(main())
