#!/usr/bin/env python3
# DC current density of the supply grid

import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

# Metal widths are looked up in square buckets of this size, in um
BUCKET = 20.0


class Unreadable(Exception):
    """Mark an input that the check cannot read."""


def read_text(path):
    """Read a whole file, or mark it unreadable."""
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def read_technology(path):
    """Return the layer order, the kind of each layer and its DC limit in mA."""
    text = read_text(path)
    order = []
    kinds = {}
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        body = re.sub(r"#.*", "", body)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind:
            continue
        kinds[name] = kind.group(1)
        if kinds[name] in ("ROUTING", "CUT"):
            order.append(name)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]+);", body)
        if not density:
            continue
        # A cut layer's figure is taken per cut, which is how the kit's layout rules state it.
        # Tables by width or cut area are not used by this kit, so only a single figure is read.
        try:
            limits[name] = float(density.group(1))
        except ValueError:
            raise Unreadable(f"{path}: layer {name} gives its limit as a table, which this check does not read")
    if not order:
        raise Unreadable(f"{path}: no routing or cut layers")
    return order, kinds, limits


def read_macros(paths):
    """Return the size and supply pin boxes of each macro, in um."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, size, boxes = words[1], None, []
            elif macro is None or not words:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, supply, layer = words[1], False, None
            elif words[0] == "USE" and pin:
                supply = words[1].rstrip(";") in ("POWER", "GROUND")
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and supply and layer:
                boxes.append((layer, *map(float, words[1:5])))
            elif words == ["END", pin or ""]:
                pin = None
            elif words == ["END", macro] and size:
                macros[macro] = (*size, boxes)
                macro = None
    return macros


def place_box(box, origin, orientation, width, height):
    """Move a macro's box to its placement in the die."""
    layer, x1, y1, x2, y2 = box
    turn = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }[orientation]
    (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
    return (layer, origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


def read_layout(path, order, kinds, macros):
    """Return the supply metal boxes and supply vias of a DEF, in um."""
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units or "SPECIALNETS" not in text:
        raise Unreadable(f"{path}: no units or special nets")
    scale = float(units.group(1))

    # Read the cut count and extent of each generated via
    vias = {}
    section = re.search(r"^VIAS\b(.*?)^END VIAS", text, re.M | re.S)
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:] if section else []:
        name = entry.split()[0]
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if layers:
            rows, columns = 1, 1
            grid = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", entry)
            if grid:
                rows, columns = int(grid.group(1)), int(grid.group(2))
            size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", entry)
            spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", entry)
            span_x = columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1))
            span_y = rows * int(size.group(2)) + (rows - 1) * int(spacing.group(2))
            vias[name] = (layers.group(2), rows * columns, span_x / scale, span_y / scale)
        else:
            cuts = defaultdict(list)
            for layer, *corners in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                if kinds.get(layer) == "CUT":
                    cuts[layer].append([int(value) for value in corners])
            for layer, boxes in cuts.items():
                span_x = max(box[2] for box in boxes) - min(box[0] for box in boxes)
                span_y = max(box[3] for box in boxes) - min(box[1] for box in boxes)
                vias[name] = (layer, len(boxes), span_x / scale, span_y / scale)

    # Trace the special wiring into boxes and via placements
    metal = []
    placed = []
    section = re.search(r"^SPECIALNETS\b(.*?)^END SPECIALNETS", text, re.M | re.S)
    for piece in re.split(r"\b(?=ROUTED|NEW|FIXED|COVER)\b", section.group(1)):
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 3 or words[0] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            continue
        layer, width = words[1], words[2]
        if not width.isdigit():
            continue
        half = int(width) / 2
        points = []
        at = 3
        while at < len(words) and words[at] not in (";", "-"):
            if words[at] == "(" and at + 3 < len(words):
                x, y = words[at + 1], words[at + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                at += 4
            elif words[at] in vias and points:
                cut, count, span_x, span_y = vias[words[at]]
                placed.append((cut, points[-1][0] / scale, points[-1][1] / scale, count, span_x, span_y))
                at += 1
            else:
                at += 1
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            metal.append((layer, (min(ax, bx) - half) / scale, (min(ay, by) - half) / scale,
                          (max(ax, bx) + half) / scale, (max(ay, by) + half) / scale))

    # Add the supply pins of the placed cells and macros
    section = re.search(r"^COMPONENTS\b(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, master, x, y, orientation in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
            section.group(1) if section else "", re.M):
        if master not in macros:
            continue
        width, height, boxes = macros[master]
        for box in boxes:
            metal.append(place_box(box, (int(x) / scale, int(y) / scale), orientation, width, height))
    return metal, placed


def bucket_range(low, high):
    """List the buckets that a span touches."""
    return range(math.floor(low / BUCKET), math.floor(high / BUCKET) + 1)


def index_boxes(metal):
    """Sort the boxes into buckets by layer and place."""
    index = defaultdict(list)
    for box in metal:
        layer, x1, y1, x2, y2 = box
        for i in bucket_range(x1, x2):
            for j in bucket_range(y1, y2):
                index[(layer, i, j)].append(box)
    return index


def contains(box, x, y, slack=0.002):
    """Tell whether a point lies in a box, up to rounding in the current file."""
    return box[1] - slack <= x <= box[3] + slack and box[2] - slack <= y <= box[4] + slack


def wire_width(index, layer, x0, y0, x1, y1):
    """Width across the current of the widest box that holds the segment."""
    def holding(x, y, *others):
        candidates = index.get((layer, math.floor(x / BUCKET), math.floor(y / BUCKET)), [])
        return [box for box in candidates if contains(box, x, y) and all(contains(box, *other) for other in others)]

    along_x = abs(x1 - x0) >= abs(y1 - y0)
    boxes = holding(x0, y0, (x1, y1)) or holding((x0 + x1) / 2, (y0 + y1) / 2)
    if boxes:
        return max((box[4] - box[2]) if along_x else (box[3] - box[1]) for box in boxes)

    # A segment from a cell's pin to its rail crosses two boxes, so it gets the narrower side of either.
    boxes = holding(x0, y0) + holding(x1, y1)
    if boxes:
        return min(min(box[3] - box[1], box[4] - box[2]) for box in boxes)
    return None


def via_cuts(index, cut, x0, y0, x1, y1):
    """Cut count of the via that the solver put between two nodes, or None."""
    # The solver's nodes on two layers need not stand on one point: where a strap's nodes fall off the other
    # layer's strap, the via lies between them, so look for it within the span of the two nodes.
    low_x, high_x = min(x0, x1) - 0.5, max(x0, x1) + 0.5
    low_y, high_y = min(y0, y1) - 0.5, max(y0, y1) + 0.5
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    best = None
    for i in bucket_range(low_x - BUCKET / 2, high_x + BUCKET / 2):
        for j in bucket_range(low_y - BUCKET / 2, high_y + BUCKET / 2):
            for _, vx, vy, count, span_x, span_y in index.get((cut, i, j), []):
                if vx + span_x / 2 < low_x or vx - span_x / 2 > high_x:
                    continue
                if vy + span_y / 2 < low_y or vy - span_y / 2 > high_y:
                    continue
                distance = abs(vx - middle_x) + abs(vy - middle_y)
                if best is None or distance < best[0]:
                    best = (distance, vx, vy)
    if best is None:
        return None

    # Vias placed on one point are one connection to the solver, so their cuts add up.
    _, vx, vy = best
    return sum(via[3] for via in index[(cut, math.floor(vx / BUCKET), math.floor(vy / BUCKET))]
               if abs(via[1] - vx) < 0.001 and abs(via[2] - vy) < 0.001)


def index_vias(placed):
    """Sort the vias into buckets by cut layer and place."""
    index = defaultdict(list)
    for via in placed:
        index[(via[0], math.floor(via[1] / BUCKET), math.floor(via[2] / BUCKET))].append(via)
    return index


def main():
    parser = argparse.ArgumentParser(description="DC current density of supply segments and vias against the technology LEF")
    parser.add_argument("output", help="output folder of a sign-off run, holding ir/NET.current.csv and layout/final.def")
    parser.add_argument("--current", action="append", help="current file to judge in place of ir/*.current.csv")
    parser.add_argument("--def", dest="layout", help="layout DEF; default OUTPUT/layout/final.def")
    parser.add_argument("--lef", help="technology LEF; default the flow platform's sg13g2_tech.lef")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro whose supply pins carry current, beside the kit's cells and SRAMs")
    arguments = parser.parse_args()

    # Find the inputs
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    technology = arguments.lef or f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    layout = arguments.layout or os.path.join(arguments.output, "layout", "final.def")
    currents = arguments.current or sorted(glob.glob(os.path.join(arguments.output, "ir", "*.current.csv")))
    macro_lefs = arguments.macro_lef + [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    macro_lefs += sorted(glob.glob(f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"))

    try:
        # Check that there is something to judge
        if not currents:
            raise Unreadable(f"{arguments.output}: no ir/*.current.csv")

        # Read the limits of each layer
        print(f"current_density: limits from {technology}")
        order, kinds, limits = read_technology(technology)
        cut_between = {}
        for position, name in enumerate(order[1:-1], 1):
            if kinds[name] == "CUT":
                cut_between[(order[position - 1], order[position + 1])] = name
        for name in order:
            unit = "mA a cut" if kinds[name] == "CUT" else "mA/um"
            print(f"current_density:   {name:10s} {limits.get(name, 'none')} {unit}")

        # Read the supply wiring and the supply pins of cells and macros
        # The solver carries current through the cells' own supply pins, so their shapes count as wires.
        print(f"current_density: reading {layout}")
        metal, placed = read_layout(layout, order, kinds, read_macros(macro_lefs))
        metal_index = index_boxes(metal)
        via_index = index_vias(placed)
        print(f"current_density: {len(metal)} supply boxes, {len(placed)} supply vias")

        # Judge every segment and via of each net
        worst = {}
        over = []
        unlimited = defaultdict(int)
        unknown = []
        for path in currents:
            net = os.path.basename(path).split(".")[0]
            print(f"current_density: judging {path}")
            try:
                with open(path, newline="") as handle:
                    rows = list(csv.reader(handle))
            except OSError as error:
                raise Unreadable(f"{path}: {error.strerror}")
            if len(rows) < 2 or len(rows[0]) != 7:
                raise Unreadable(f"{path}: no segments, or not 7 columns")
            # Find each row's width or cut count
            for row in rows[1:]:
                try:
                    lower, x0, y0, upper, x1, y1, amperes = row[0], *map(float, row[1:3]), row[3], *map(float, row[4:7])
                except ValueError:
                    raise Unreadable(f"{path}: unreadable row {row}")
                milliamperes = abs(amperes) * 1e3
                if lower == upper:
                    layer = lower
                    size = wire_width(metal_index, layer, x0, y0, x1, y1)
                    unit = "um"
                else:
                    layer = cut_between.get((lower, upper)) or cut_between.get((upper, lower))
                    size = via_cuts(via_index, layer, x0, y0, x1, y1) if layer else None
                    unit = "cuts"
                if layer is None or size is None:
                    unknown.append(f"{net} {lower}-{upper} ({x0}, {y0}) to ({x1}, {y1})")
                    continue
                if layer not in limits:
                    if milliamperes > 0:
                        unlimited[layer] += 1
                    continue
                # Compare the current with the limit
                ratio = milliamperes / (size * limits[layer])
                place = f"{net} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}), {milliamperes:.4f} mA over {size:g} {unit}"
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, place)
                if ratio > 1:
                    over.append(f"{layer} {ratio:.2f} times the limit at {place}")
    except Unreadable as error:
        print(f"current_density: cannot run: {error}")
        return 2

    # Report the worst ratio of each layer
    print(f"current_density: {'layer':10s} {'worst':>8s}  where")
    for name in order:
        if name in worst:
            print(f"current_density: {name:10s} {worst[name][0]:8.4f}  {worst[name][1]}")
    for line in over[:20]:
        print(f"current_density: FAIL {line}")
    for layer, count in unlimited.items():
        print(f"current_density: FAIL {count} segments carry current on {layer}, which has no limit")
    for line in unknown[:10]:
        print(f"current_density: no layout found for {line}")
    if unknown:
        print(f"current_density: cannot run: {len(unknown)} segments have no width or cut count in the layout")
        return 2

    # Fail on any miss
    failures = len(over) + sum(unlimited.values())
    print(f"current_density: {failures} over their limits")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
