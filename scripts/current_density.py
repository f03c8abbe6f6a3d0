#!/usr/bin/env python3
"""Supply-grid current density against the technology LEF's DC limits."""

import argparse
import collections
import csv
import pathlib
import re
import sys

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0
VIA_REACH = 5.0


def fail(message):
    print(f"CURRENT FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Layer order, types and limits
def read_technology(path):
    text = read_text(path)
    layers = {}
    order = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append(name)
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body, re.M)
        value = None
        if limit:
            try:
                value = float(limit.group(1))
            except ValueError:
                fail(f"{name}: DCCURRENTDENSITY is given as a table ({limit.group(1).strip()}), which this check does not read")
        layers[name] = {"type": kind.group(1), "limit": value}
    if not layers:
        fail(f"{path} defines no routing or cut layer")
    return layers, order, text


def read_rects(body):
    shapes = []
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
        for numbers in re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.\s]+);", line):
            x0, y0, x1, y1 = (float(value) for value in numbers.split())
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return shapes


# Pins of every cell, pad and macro, in microns
def read_macros(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1(?=\s)", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                fail(f"{path}: macro {name} has no size")
            pins = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                pins += [(pin, layer, box) for layer, box in read_rects(pin_body)]
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def placed_box(box, orient, width, height, x, y):
    x0, y0, x1, y1 = box
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        px, py = {
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orient]
        corners.append((px + x, py + y))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


class Shapes:
    """Rectangles per layer, found by the buckets that they cover."""

    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, layer, box, item):
        for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                self.buckets[layer, i, j].append((box, item))

    def nearest(self, layer, points, reach):
        """The item whose box lies closest to the points, summed, within reach of each."""
        def gap(box, point):
            return max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3])
        found = {}
        for x, y in points:
            for i in range(int((x - reach) // BUCKET), int((x + reach) // BUCKET) + 1):
                for j in range(int((y - reach) // BUCKET), int((y + reach) // BUCKET) + 1):
                    for box, item in self.buckets.get((layer, i, j), []):
                        found[item] = box
        ranked = sorted((sum(gap(box, point) for point in points), item) for item, box in found.items()
                        if all(gap(box, point) <= reach for point in points))
        return ranked[0][1] if ranked else None

    def holding(self, layer, points):
        x, y = points[0]
        slack = 1e-3
        return [(box, item) for box, item in self.buckets.get((layer, int(x // BUCKET), int(y // BUCKET)), [])
                if all(box[0] - slack <= px <= box[2] + slack and box[1] - slack <= py <= box[3] + slack
                       for px, py in points)]


def section(text, name):
    found = re.search(rf"^{name}\b.*?;\s*\n(.*?)^END {name}\b", text, re.M | re.S)
    return found.group(1) if found else ""


# Supply wires, vias and pins
def read_layout(path, nets, technology_text, macros, cut_layers):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M)
    if not units:
        fail(f"{path} gives no units")
    scale = 1.0 / int(units.group(1))

    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1(?=\s)", technology_text, re.M | re.S | re.I):
        vias[name] = read_rects(body)
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "VIAS"), re.M | re.S):
        fields = dict((key, value.split()) for key, value in re.findall(r"\+\s*([A-Z]+)\s+([^+]*)", body))
        if "VIARULE" in fields:
            cut_x, cut_y = (float(value) * scale for value in fields["CUTSIZE"])
            bottom, cut, top = fields["LAYERS"]
            space_x, space_y = (float(value) * scale for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (float(value) * scale for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (float(value) * scale for value in fields.get("ORIGIN", ["0", "0"]))
            offsets = [float(value) * scale for value in fields.get("OFFSET", ["0"] * 4)]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            shapes = [(cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y))] * (rows * columns)
            for layer, (ex, ey), (dx, dy) in ((bottom, (bottom_x, bottom_y), offsets[0:2]),
                                              (top, (top_x, top_y), offsets[2:4])):
                shapes.append((layer, (origin_x + dx - half_x - ex, origin_y + dy - half_y - ey,
                                       origin_x + dx + half_x + ex, origin_y + dy + half_y + ey)))
            vias[name] = shapes
        else:
            vias[name] = [(layer, tuple(float(value) * scale for value in box))
                          for layer, *box in re.findall(r"RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", body)]

    wires = {net: Shapes() for net in nets}
    cuts = {net: Shapes() for net in nets}
    joined = collections.defaultdict(set)
    via_count = 0
    found_nets = set()
    for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", section(text, "SPECIALNETS"), re.M | re.S):
        if net not in nets:
            continue
        found_nets.add(net)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]):
            joined[instance, pin].add(net)
        if re.search(r"\+\s*(RECT|POLYGON|VIA)\b|\bDO\b", body):
            fail(f"{path}: {net} holds shapes given as RECT, POLYGON, VIA or DO, which this check does not read")
        for layer, width, route in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+)(.*?)(?=\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|SHIELD|USE|SOURCE|WEIGHT)\b|$)", body, re.S):
            half = int(width) * scale / 2
            point = None
            for token in re.findall(r"\([^)]*\)|[A-Za-z_][\w.\[\]$]*", route):
                if token.startswith("("):
                    values = token.strip("()").split()
                    x = point[0] if values[0] == "*" else float(values[0]) * scale
                    y = point[1] if values[1] == "*" else float(values[1]) * scale
                    if point is not None and half > 0:
                        box = (min(point[0], x) - half, min(point[1], y) - half, max(point[0], x) + half, max(point[1], y) + half)
                        wires[net].add(layer, box, None)
                    point = (x, y)
                elif token in vias and point is not None:
                    via_count += 1
                    shapes = [(shape_layer, (box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1]))
                              for shape_layer, box in vias[token]]
                    metal = [(shape_layer, box) for shape_layer, box in shapes if shape_layer not in cut_layers]
                    cut_shapes = [(shape_layer, box) for shape_layer, box in shapes if shape_layer in cut_layers]
                    if not metal or not cut_shapes:
                        fail(f"{path}: via {token} has no cut or no metal")
                    for shape_layer, box in metal:
                        wires[net].add(shape_layer, box, None)
                    outline = tuple(f(box[k] for _, box in metal) for k, f in ((0, min), (1, min), (2, max), (3, max)))
                    cuts[net].add(cut_shapes[0][0], outline, (token, point, len(cut_shapes), cut_shapes[0][0]))
                elif not re.fullmatch(r"[A-Z]+", token):
                    fail(f"{path}: via {token} of {net} is defined in neither the DEF nor the technology LEF")

    # Block pins of the supply nets
    for body in re.findall(r"^\s*-\s+\S+(.*?);", section(text, "PINS"), re.M | re.S):
        net = re.search(r"\+\s*NET\s+(\S+)", body)
        if not net or net.group(1) not in nets:
            continue
        for port in re.split(r"\+\s*PORT\b", body):
            placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not placed:
                continue
            for layer, *corners in re.findall(r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x0, y0, x1, y1 = (int(value) * scale for value in corners)
                box = placed_box((x0, y0, x1, y1), placed.group(3), 0, 0, int(placed.group(1)) * scale, int(placed.group(2)) * scale)
                wires[net.group(1)].add(layer, box, None)

    # Pins that the supply nets name, bond pads among them
    for instance, master, placement in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        found = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", placement)
        if not found or master not in macros:
            continue
        width, height, shapes = macros[master]
        for pin, layer, box in shapes:
            for net in joined.get(("*", pin), set()) | joined.get((instance, pin), set()):
                wires[net].add(layer, placed_box(box, found.group(3), width, height,
                                            int(found.group(1)) * scale, int(found.group(2)) * scale), None)
    if nets - found_nets:
        fail(f"{path} has no special net {', '.join(sorted(nets - found_nets))}")
    if via_count == 0:
        fail(f"{path} holds no via of {', '.join(nets)}")
    return wires, cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("currents", nargs="+", help="NET.current.csv of the sign-off's ir folder")
    options = parser.parse_args()

    layers, order, technology_text = read_technology(options.tech_lef)
    cut_layers = {name for name, layer in layers.items() if layer["type"] == "CUT"}
    nets = {pathlib.Path(path).name.split(".")[0]: path for path in options.currents}
    macros = read_macros([options.tech_lef] + options.lef)
    wires, cuts = read_layout(options.layout, set(nets), technology_text, macros, cut_layers)

    worst = {}
    faults = 0
    for net, path in nets.items():
        via_current = collections.defaultdict(float)
        try:
            stream = open(path, newline="")
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        with stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None or [column.strip() for column in header] != COLUMNS:
                fail(f"{path}: the columns are {header}, not {COLUMNS}")
            rows = 0
            for line, row in enumerate(reader, start=2):
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row
                    points = [(float(x0), float(y0)), (float(x1), float(y1))]
                    amperes = abs(float(amperes))
                except ValueError:
                    fail(f"{path} line {line} cannot be read: {','.join(row)}")
                rows += 1
                if layer0 == layer1:
                    middle = ((points[0][0] + points[1][0]) / 2, (points[0][1] + points[1][1]) / 2)
                    held = wires[net].holding(layer0, [middle])
                    if layer0 not in layers or not held:
                        fail(f"{path} line {line}: no {layer0} shape of {net} holds the segment {points}")
                    # The solver meshes the union of a layer's shapes, so a segment may run from a cell's
                    # pin into the rail. The widest shape under its middle sets the width.
                    along_x = points[0][1] == points[1][1]
                    along_y = points[0][0] == points[1][0]
                    width = max((box[3] - box[1]) if along_x else (box[2] - box[0]) if along_y
                                else min(box[2] - box[0], box[3] - box[1]) for box, _ in held)
                    density = 1e3 * amperes / width
                    if density > worst.get(layer0, (-1,))[0]:
                        worst[layer0] = (density, points[0], net)
                else:
                    if layer0 not in order or layer1 not in order or abs(order.index(layer0) - order.index(layer1)) != 2:
                        fail(f"{path} line {line}: no cut layer lies between {layer0} and {layer1}")
                    cut = order[(order.index(layer0) + order.index(layer1)) // 2]
                    # The solver joins a via to nearby nodes of each layer, which may lie outside it, and
                    # splits an array into several resistors, whose currents add up.
                    site = cuts[net].nearest(cut, points, VIA_REACH)
                    if site is None:
                        fail(f"{path} line {line}: no {cut} via of {net} lies within {VIA_REACH} um of {points[0]} and {points[1]}")
                    via_current[site] += amperes
            if rows == 0:
                fail(f"{path} holds no segment")
        for (_, point, count, cut), amperes in via_current.items():
            density = 1e3 * amperes / count
            if density > worst.get(cut, (-1,))[0]:
                worst[cut] = (density, point, net)

    print(f"Current density of {', '.join(nets)} against the technology LEF's DC average limits")
    print(f"{'layer':<10} {'limit':>14} {'worst':>17}  {'net':<5} at (um)")
    for layer in order:
        if layer not in worst:
            continue
        density, (x, y), net = worst[layer]
        unit = "mA/um" if layers[layer]["type"] == "ROUTING" else "mA/cut"
        limit = layers[layer]["limit"]
        if limit is None:
            verdict = "FAIL (no limit)"
            faults += 1
        elif density > limit:
            verdict = "FAIL"
            faults += 1
        else:
            verdict = "PASS"
        limit_text = f"{limit:.3f}" if limit is not None else "none"
        print(f"{layer:<10} {limit_text:>7} {unit:<6} {density:>10.4f} {unit:<6}  {net:<5} ({x:.2f}, {y:.2f})  {verdict}")
    print("Supply pads: the kit's IO LEF and documents give no current limit, so only the layer limits apply.")
    if faults:
        print(f"CURRENT FAIL: {faults} layers over their limit")
        sys.exit(1)
    print("CURRENT PASS")


if __name__ == "__main__":
    main()
