#!/usr/bin/env python3
# Splice of a patch's routes into the patched layout

import sys

# Replace the entries of the nets routed anew with those of the routing session, and add to each joined net the wire
# of its branch
layout, routes, touched_file, joins_file, output = sys.argv[1:6]
touched, joined = set(), {}
for line in open(touched_file):
    if line.strip():
        name, kind = line.split()[:2]
        (touched.add if kind == "anew" else lambda net: None)(name.replace("\\", ""))
for line in open(joins_file):
    if line.strip():
        branch, name = line.split()
        joined[name.replace("\\", "")] = branch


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
missing = sorted((touched | set(joined.values())) - set(routed))
if missing:
    print(f"patch routes: {len(missing)} touched nets are missing from {routes}, first {missing[0]}")
    sys.exit(2)

# The old entry with its wire, and the branch's wire as further paths
def join(name, old, branch):
    if "+ ROUTED" not in old:
        print(f"patch routes: the joined net {name} has no wire in the layout")
        sys.exit(2)
    if "+ ROUTED" not in branch:
        print(f"patch routes: the branch of {name} has no wire")
        sys.exit(2)
    paths = branch[branch.find("+ ROUTED"):].rstrip().rstrip(";").rstrip().replace("+ ROUTED", "NEW", 1)
    return old.rstrip().rstrip(";").rstrip() + "\n      " + paths + " ;\n"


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
            kept = [] if name in touched or name in joined else None
        if kept is None:
            handle.write(line)
            continue
        kept.append(line)
        if text.endswith(";"):
            if name in touched:
                handle.write(routed[name])
            else:
                handle.write(join(name, "".join(kept), routed[joined[name]]))
            spliced += 1
            kept = None
expected = len(touched) + len(joined)
if spliced != expected:
    print(f"patch routes: {spliced} of {expected} touched nets found in {layout}")
    sys.exit(2)
print(f"patch routes: {len(touched)} nets routed anew and {len(joined)} joined nets spliced into {output}")
