#!/usr/bin/env python3
# Splice of a patch's routes into the patched layout

import sys

# Replace the entries of the touched nets with those of the routing session
layout, routes, touched_file, output = sys.argv[1:5]
touched = {line.strip().replace("\\", "") for line in open(touched_file) if line.strip()}


def entries(path):
    found, section, entry, name = {}, None, [], None
    for line in open(path):
        text = line.strip()
        if text.startswith("NETS "):
            section = "nets"
            continue
        if text.startswith("END NETS"):
            section = None
        if section != "nets":
            continue
        if text.startswith("- "):
            name = text.split()[1].replace("\\", "")
            entry = [line]
        else:
            entry.append(line)
        if text.endswith(";") and name is not None:
            found[name] = "".join(entry)
            name = None
    return found


routed = entries(routes)
missing = sorted(touched - set(routed))
if missing:
    print(f"patch routes: {len(missing)} touched nets are missing from {routes}, first {missing[0]}")
    sys.exit(2)

spliced = 0
with open(output, "w") as handle:
    section, name, kept = None, None, None
    for line in open(layout):
        text = line.strip()
        if text.startswith("NETS "):
            section = "nets"
        elif text.startswith("END NETS"):
            section = None
        if section == "nets" and text.startswith("- "):
            name = text.split()[1].replace("\\", "")
            kept = [] if name in touched else None
        if kept is None:
            handle.write(line)
            continue
        kept.append(line)
        if text.endswith(";"):
            handle.write(routed[name])
            spliced += 1
            kept = None
if spliced != len(touched):
    print(f"patch routes: {spliced} of {len(touched)} touched nets found in {layout}")
    sys.exit(2)
print(f"patch routes: {spliced} nets spliced into {output}")
