#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL
# usage: tools/equiv.sh LEVEL NETLIST "CLOCKS" "BLACKBOXES"

set -euo pipefail
level=$1
netlist=$2
clocks=$3
boxes=${4:-}
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib")
for box in $boxes; do
    libs+=("$root/build/$box/final/${box}_slow.lib")
done

# Work in the real folder, since eqcheck refuses a path through a link
work=$(realpath -m build/equiv/$level)
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# Write the reference from the RTL, without the scan outputs that only the layout drives
mapfile -t files < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/$level.json")
lib_options=()
for lib in "${libs[@]}"; do lib_options+=(--lib "$lib"); done
box_options=()
for box in $boxes; do box_options+=(--blackbox "$box"); done
echo "equiv: reference of $level from its RTL"
gatesyn ref --top "$level" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
    --findings in/ref.findings -o in/ref.v "${files[@]/#/$root/}" > ref.log 2>&1 || { tail -5 ref.log; exit 2; }

# Copy the netlist with scan_out turned into a wire
echo "equiv: netlist $netlist"
python3 - "$root/$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r",\s*scan_out\);", ");", text, count=1)
text, more = re.subn(r"\boutput (\[\d+:0\]) scan_out;", r"wire \1 scan_out;", text, count=1)
if count != 1 or more != 1:
    sys.exit("equiv: scan_out not found in the netlist's port list")
open(sys.argv[2], "w").write(text)
PY

# Write the job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    printf "clock: ["
    printf "'%s', " $clocks | sed 's/, $//'
    echo "]"
    echo "hints: ['$root/build/$level/synth/stages']"
    echo "constants: {scan_en: 0}"
    # Glitch checks on clocks and resets are off: the clock gates are kit cells that the RTL
    # instantiates, and the crossings are judged by the sign-off command's crossing check.
    echo "control_rule: off"
    echo "budget_wall_s: 1200"
} > job.yaml

# Prove; only exit 0 is a proof
echo "equiv: proving"
set +e
eqcheck --config job.yaml > equiv.log 2>&1
status=$?
set -e
grep -m1 "Verdict" equiv.log | sed 's/.*Verdict/equiv: verdict/'
if [ $status -ne 0 ]; then
    echo "equiv: $level not proved (exit $status), see $work/equiv.log"
    exit 1
fi
echo "equiv: $level equal to its RTL"
