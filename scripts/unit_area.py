#!/usr/bin/env python3
"""Cell area by unit of a netlist whose units were kept, with flops counted as scan flops."""

import argparse
import os
import re
import sys
from collections import defaultdict

# The layout swaps every flop for this scan flop, pin for pin
SCAN_FLOP = "sg13g2_sdfrbpq_1"


def read_areas(liberty_paths):
    areas = {}
    for path in liberty_paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*area\s*:\s*([\d.]+)', line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_modules(netlist):
    text = open(netlist).read()
    text = re.sub(r'//.*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    modules = {}
    for match in re.finditer(r'\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b', text, flags=re.S):
        name = match.group(1).lstrip('\\')
        body = match.group(2)
        instances = []
        for statement in body.split(';'):
            statement = statement.strip()
            found = re.match(r'(\\\S+|[\w$]+)\s*(#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]\.]+)\s*\(', statement, flags=re.S)
            if not found:
                continue
            master = found.group(1).lstrip('\\')
            if master in ('module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'logic', 'supply0', 'supply1'):
                continue
            instances.append((master, found.group(3).lstrip('\\')))
        modules[name] = instances
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('top')
    parser.add_argument('--lib', action='append', required=True)
    args = parser.parse_args()

    areas = read_areas(args.lib)
    if SCAN_FLOP not in areas:
        sys.exit(f'unit_area: {SCAN_FLOP} not in the Liberty files')
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f'unit_area: no module {args.top} in {args.netlist}')

    unknown = set()

    def totals(module):
        cells = 0
        flops = 0
        latches = 0
        area = 0.0
        for master, _ in modules[module]:
            if master in modules:
                sub = totals(master)
                cells += sub[0]
                flops += sub[1]
                latches += sub[2]
                area += sub[3]
            elif master in areas:
                cells += 1
                if master.startswith('sg13g2_df') or master.startswith('sg13g2_sdf'):
                    flops += 1
                    area += areas[SCAN_FLOP]
                elif master.startswith('sg13g2_dl') and not master.startswith('sg13g2_dlygate'):
                    latches += 1
                    area += areas[master]
                else:
                    area += areas[master]
            else:
                unknown.add(master)
        return cells, flops, latches, area

    # Report each instance of the top, then the cells of the top itself
    print(f'# {args.netlist}: cell area with flops as {SCAN_FLOP}')
    print(f'{"unit":32s} {"cells":>8s} {"flops":>7s} {"latches":>8s} {"area_um2":>11s}')
    rows = defaultdict(lambda: [0, 0, 0, 0.0])
    for master, name in modules[args.top]:
        if master in modules:
            key = name
            sub = totals(master)
        elif master in areas:
            key = '(own cells)'
            sub = totals_of_cell(master, areas)
        else:
            unknown.add(master)
            continue
        for k in range(4):
            rows[key][k] += sub[k]
    grand = [0, 0, 0, 0.0]
    for key in sorted(rows, key=lambda k: -rows[k][3]):
        cells, flops, latches, area = rows[key]
        print(f'{key:32s} {cells:8d} {flops:7d} {latches:8d} {area:11.0f}')
        for k in range(4):
            grand[k] += rows[key][k]
    print(f'{"total":32s} {grand[0]:8d} {grand[1]:7d} {grand[2]:8d} {grand[3]:11.0f}')
    if unknown:
        print('# not counted (no area): ' + ' '.join(sorted(unknown)))


def totals_of_cell(master, areas):
    if master.startswith('sg13g2_df') or master.startswith('sg13g2_sdf'):
        return 1, 1, 0, areas[SCAN_FLOP]
    if master.startswith('sg13g2_dl') and not master.startswith('sg13g2_dlygate'):
        return 1, 0, 1, areas[master]
    return 1, 0, 0, areas[master]


if __name__ == '__main__':
    main()
