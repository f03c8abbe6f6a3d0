#!/usr/bin/env python3
"""Track fill of a routed layout, per gcell edge and routing layer.

Reads the routed DEF of the flow and counts, for each global-routing gcell edge, the signal
wires that the detailed router ran across it on each layer: vertical layers across the edges
between gcell rows, horizontal layers across the edges between gcell columns. Edges whose two
gcells both hold a cell row are counted apart from the others (SRAM halos, channels without
rows, the ring between core and pads). The largest share of a layer's tracks taken on an
edge is what the detailed router showed it can use; one minus that share is the least loss,
which the global router's layer adjustments are set against.

Usage: track_fill.py ROUTED.def [--gcell UM] [--layers Metal2,Metal3,Metal4,Metal5]

Fails (exit 1) when the DEF holds no rows, no tracks for a layer or no routed wires.
"""

import argparse
import re
import sys
from collections import Counter


def parse(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"track_fill: no UNITS line in {path}")
    rows = []
    for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, nx, ny, sx, sy = map(int, m.groups())
        rows.append((x, y, x + nx * sx, y + max(ny, 1) * max(sy, 0)))
    ys = sorted({r[1] for r in rows})
    steps = [b - a for a, b in zip(ys, ys[1:]) if b > a]
    if not rows or not steps:
        sys.exit(f"track_fill: no cell rows in {path}")
    height = min(steps)
    rows = [(x0, y0, x1, y0 + height) for x0, y0, x1, _ in rows]
    tracks = {}
    for m in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = m.groups()
        tracks[(layer, axis)] = (int(start), int(count), int(step))
    if "\nNETS " not in text or "END NETS" not in text:
        sys.exit(f"track_fill: no NETS section in {path}")
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    return int(units.group(1)), rows, tracks, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--layers", default="Metal2,Metal3,Metal4,Metal5")
    args = parser.parse_args()
    units, rows, tracks, nets = parse(args.def_file)
    g = round(args.gcell * units)
    layers = args.layers.split(",")

    # Direction of each layer from its wires: a layer's wires run mostly one way
    runs = {layer: Counter() for layer in layers}
    crossings = {layer: Counter() for layer in layers}
    segments = 0
    for net in nets.split(";"):
        for path in re.split(r"\n\s*(?:\+ ROUTED|NEW)\s+", net)[1:]:
            layer = path.split()[0]
            if layer not in crossings:
                continue
            prev = None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
                x = prev[0] if px == "*" else int(px)
                y = prev[1] if py == "*" else int(py)
                if prev and prev[0] == x and prev[1] != y:
                    runs[layer]["V"] += abs(y - prev[1])
                    lo, hi = sorted((prev[1], y))
                    for k in range(lo // g + 1, (hi - 1) // g + 1):
                        crossings[layer][("V", x // g, k)] += 1
                    segments += 1
                elif prev and prev[1] == y and prev[0] != x:
                    runs[layer]["H"] += abs(x - prev[0])
                    lo, hi = sorted((prev[0], x))
                    for k in range(lo // g + 1, (hi - 1) // g + 1):
                        crossings[layer][("H", k, y // g)] += 1
                    segments += 1
                prev = (x, y)
    if segments == 0:
        sys.exit("track_fill: no routed wires on the layers asked for")

    covered = set()
    for x0, y0, x1, y1 in rows:
        for c in range(x0 // g, (x1 - 1) // g + 1):
            for r in range(y0 // g, (y1 - 1) // g + 1):
                covered.add((c, r))

    print(f"# track fill of {args.def_file}, gcell {args.gcell} um, written by scripts/track_fill.py")
    print("layer   dir  tracks  edges in rows: most taken (share, edges)   other edges: most taken (share, edges)")
    for layer in layers:
        if not runs[layer]:
            sys.exit(f"track_fill: no wires on {layer}")
        direction = "V" if runs[layer]["V"] >= runs[layer]["H"] else "H"
        axis = "X" if direction == "V" else "Y"
        if (layer, axis) not in tracks:
            sys.exit(f"track_fill: no {axis} tracks for {layer}")
        step = tracks[(layer, axis)][2]
        per_gcell = g // step
        inside, outside = Counter(), Counter()
        for (d, c, k), n in crossings[layer].items():
            if d != direction:
                continue
            pair = ((c, k - 1), (c, k)) if d == "V" else ((c - 1, k), (c, k))
            (inside if pair[0] in covered and pair[1] in covered else outside)[n] += 1

        def top(counter):
            if not counter:
                return "none"
            most = max(counter)
            return f"{most} ({100.0 * most / per_gcell:.0f}%, {counter[most]})"

        print(f"{layer:7s} {direction:3s}  {per_gcell:6d}  {top(inside):42s} {top(outside)}")


if __name__ == "__main__":
    main()
