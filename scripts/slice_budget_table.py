"""Slice budget margins over modes and corners"""

import csv
import sys

# Keep the worst margin of each group, slice and side
worst = {}
for path in sys.argv[1:]:
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            side = row["check"].split()[-1]
            key = (row["group"], row["slice"], side)
            margin = float(row["margin_ns"])
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, f"{row['mode']} {row['corner']} {row['pin']}")
if not worst:
    sys.exit("slice_budgets: no margins to tabulate")

# Print one row per group and slice
print(f"{'group':<12} {'slice':<9} {'late (ns)':>9}  {'where':<28} {'early (ns)':>10}  where")
for group, slice_name in sorted({key[:2] for key in worst}):
    cells = []
    for side in ("late", "early"):
        margin, where = worst.get((group, slice_name, side), (None, "-"))
        cells += ["-" if margin is None else f"{margin:.3f}", where]
    print(f"{group:<12} {slice_name:<9} {cells[0]:>9}  {cells[1]:<28} {cells[2]:>10}  {cells[3]}")
