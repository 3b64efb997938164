#!/usr/bin/env python3
# Wire of a patch's nets by layer

import re
import sys
from collections import defaultdict


def fail(message):
    print(f"wires: {message}")
    sys.exit(2)


# Sum each listed net's path lengths by layer, with its vias by cut
def wires(path, names):
    lengths = defaultdict(lambda: defaultdict(float))
    units, section, name = None, None, None
    for line in open(path):
        text = line.strip()
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
        if found:
            units = int(found.group(1))
        if text.startswith("NETS "):
            section = "nets"
            continue
        if text.startswith("END NETS"):
            break
        if section != "nets":
            continue
        if text.startswith("- "):
            name = text.split()[1].replace("\\", "")
        if name not in names:
            continue
        for piece in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
            words = piece.replace(";", " ").split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    lengths[name][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            via = re.search(r"\)\s+(\S*Via\S*)\s*$", piece.strip()) or re.search(r"\)\s+(\S*Via\S*)\b", piece)
            if via:
                lengths[name][re.match(r"\D*\d", via.group(1)).group(0)] += 1
    if units is None:
        fail(f"no units in {path}")
    return lengths


start, final, nets_file = sys.argv[1:4]
names = {line.strip().replace("\\", "") for line in open(nets_file) if line.strip()}
before = wires(start, names)
after = wires(final, names)
layers = sorted({layer for table in (before, after) for net in table.values() for layer in net},
                key=lambda layer: (("Via" in layer), layer))
print(f"{'net':<34} " + " ".join(f"{layer:>14}" for layer in layers))
totals_before, totals_after = defaultdict(float), defaultdict(float)
for name in sorted(names):
    row = []
    for layer in layers:
        old = before[name][layer]
        new = after[name][layer]
        totals_before[layer] += old
        totals_after[layer] += new
        row.append(f"{old:6.0f}>{new:<7.0f}" if old or new else f"{'':>14}")
    print(f"{name:<34} " + " ".join(f"{cell:>14}" for cell in row))
print(f"{'all':<34} " + " ".join(f"{totals_before[layer]:6.0f}>{totals_after[layer]:<7.0f}" for layer in layers))
print("wires: um of wire (vias counted) before > after, on each layer, over the nets listed")
