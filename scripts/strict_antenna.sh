#!/bin/bash
# Antenna check of a merged GDS on a stricter reading of the kit's antenna rules
#
# The kit's deck takes a diode anywhere on a net as protecting every layer of it, also where only a higher metal
# joins the diode to the gate. The top's router sees the slices through their abstracts, with no gate areas, so a
# wire into a slice pin can reach a gate inside the slice on a low metal while its diode joins only higher up. This
# reading counts a diode for a layer only once the layers up to it join diode and gate, and then judges every net by
# the limits without a diode. The deck is made from the kit's at run time in the output folder.
#
# Usage: scripts/strict_antenna.sh GDS TOPCELL OUTDIR
# Exit status: 0 no marker, 1 markers (listed by rule), 2 the check did not run.

set -u
if [ $# -ne 3 ]; then echo "strict_antenna: usage: $0 GDS TOPCELL OUTDIR"; exit 2; fi
gds=$(realpath -e "$1") || { echo "strict_antenna: cannot: no GDS $1"; exit 2; }
top=$2
out=$(realpath -m "$3")
decks=${PDK_ROOT:?}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || { echo "strict_antenna: cannot: no antenna deck in $decks"; exit 2; }
command -v klayout > /dev/null || { echo "strict_antenna: cannot: no klayout"; exit 2; }
mkdir -p "$out"
rm -f "$out/strict_antenna.lyrdb"

# Make the stricter deck: no net-wide diode flag, and a ratio of 0 where the layers so far join a diode
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict_antenna.drc"
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "put('has_diode', 0)" "script_dir = '$decks'"; do
    grep -qF "$pattern" "$out/strict_antenna.drc" || { echo "strict_antenna: cannot: the kit's deck has changed ($pattern)"; exit 2; }
done

start=$(date +%s)
klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/strict_antenna.lyrdb" \
    -rd threads="${THREADS:-4}" -rd log="$out/strict_antenna_deck.log" > "$out/strict_antenna.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/strict_antenna.lyrdb" ]; then
    tail -5 "$out/strict_antenna.log"
    echo "strict_antenna: cannot: KLayout ended with status $status or wrote no report"
    exit 2
fi
echo "strict_antenna: $top read in $(( $(date +%s) - start )) s"

# Count the markers by rule; a report without the rules' categories means the deck did not run them
python3 - "$out/strict_antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as ET
from collections import Counter

try:
    root = ET.parse(sys.argv[1]).getroot()
except ET.ParseError as error:
    print(f"strict_antenna: cannot: unreadable report: {error}")
    sys.exit(2)
categories = {c.findtext("name") for c in root.iter("category")}
needed = {f"Ant.b_{layer}" for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")}
if not needed <= categories:
    print(f"strict_antenna: cannot: the report lacks {sorted(needed - categories)}")
    sys.exit(2)
items = root.find("items")
markers = Counter((item.findtext("category") or "").strip("'") for item in (items if items is not None else []))
if markers:
    for rule, count in sorted(markers.items()):
        print(f"strict_antenna: FAIL {rule}: {count} markers")
    sys.exit(1)
print(f"strict_antenna: PASS no marker in {len(categories)} categories")
PY
